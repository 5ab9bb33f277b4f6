# Reference-frame decompressor and resampler

This block of an HD broadcast decoder turns motion-compensation requests
into predicted rows. It finds the 2:1-compressed 8x4 reference blocks under
each request's footprint, reads those it does not cache over AXI4, decodes
them and resamples them with a 4-tap, 16-phase separable filter at scales
from 1 to 1/2. It is built in IHP SG13G2 as one top level (`rfc_top`, with
a 512-block two-way cache) and four identical hardened lanes (`rfc_lane`),
with 25 SRAMs. Release 2.0 is its 165 MHz speed grade: `clk` at 6.060 ns at
the slow corner, with release 1.2's function, cycle behaviour, outline,
pins and taps. Release 2.1 is release 2.0 built again with spare cells at
both levels, so that a later logic fix costs only metal and via masks.
Release 2.2 is release 2.1 with three repairs: the register port no longer
hangs when a core reset meets a `cfg_clk` edge, a picture 4095 blocks wide
takes its right edge's samples correctly, and the release of `rst_n` is
timed against `clk` (`runs/release22.rst`).

![Routed block, release 2.2: lanes 0 and 1, the top centre with its cache SRAMs, lanes 2 and 3](runs/rfc_routed_release22.png)

**Hand-off: release 2.2 (commit `35fc89d`, run 162), signed off at both
levels: `make signoff` from a clean clone ends SIGNOFF PASS for the lane
(29 checks: setup +0.157 ns slow, hold +0.056 ns fast, 28.5 mW) and the
top (30 checks: setup +0.058 ns slow, hold +0.090 ns fast, 193.4 mW,
drop 0.351 %), and all 21 project checks pass; sign-off's bench,
gate-level, coverage and mutant checks take all twelve bench runs.** Run
162 built run 161's layouts (commit `356d382`) again byte for byte;
between the two commits only the bench, the sign-off configurations' run
lists, the open-item list and the records changed. The release of `rst_n`
has a recovery slack of +0.405 ns slow, +0.555 ns typical and +0.633 ns fast at the core reset synchroniser, counted from
the mean clock arrival like every port budget. Its open items are below.
Run 159 (commit `370a9f4`) failed the top's `sdc` check for want of a port
entry for `rst_n`, and run 160 (commit `492248f`, the same GDS) passed both
levels but failed the project's flat timing on that recovery check
(-0.005 ns); `runs/release22.rst` gives both. Release 2.1 (commit
`bf0de98`, run 153), the hand-off before it, has the same outline, pins,
taps and spare cells; it builds again from its commit (`git checkout
bf0de98`, then `make signoff` repeats run 153), as release 2.0 does from
`b0cac80` (run 115). The table gives release 2.1's figures (run 153) and
release 2.2's (run 162); release 2.0's are in `runs/signoff.rst`. Every
layout stage runs at 8 threads whatever the command line says
(`flow/threads.mk`).

| target | specification | release 2.1 (run 153) | release 2.2 (run 162) |
|---|---|---|---|
| lane intake, cycles per block (bench, `workload` run) | at most 4.0 | 4.000, met | 4.000, met |
| scale-1 output, cycles per row (bench) | at most 1.0 | 1.000, met | 1.000, met |
| lane latency, cycles (bench) | at most 8 | 7, met | 7, met |
| clock | 165 MHz (6.060 ns) at 1.08 V, 125 C, every mode and corner | top +0.096/+0.092 ns (setup 22 ps below release 2.0's: the tag SRAM's read path into its earliest capture flop); lane +0.145/+0.106 ns; flat +0.094/+0.082 ns; met | top +0.058 ns setup (slow), +0.090 ns hold (fast); lane +0.157/+0.056 ns; flat +0.064/+0.062 ns; `rst_n` recovery +0.405 ns (slow); met |
| data transitions | at most 1.0 ns at every corner (the constraints) | sign-off's slew checks pass at both levels; 0 nets over 1.0 ns at the top (`make slow-nets`); met | sign-off's slew checks pass at both levels; 0 nets over 1.0 ns at the top; met |
| outline | within 7 mm2, about 5:1 | 6061.44 x 1145.34 um, 6,942,410 um2 (goal at most 6,943,000), 5.29:1; lane 976.32 x 1070 um, 1,044,662 um2 (goal at most 1,045,000); pin and tap tables equal release 2.0's line for line; met | as release 2.1's; met |
| cells | about 130,000 (28,000 a lane, 18,000 top) | 113,040 at synthesis (19,250 a lane, 36,040 top); spares 638 a lane (1.90 % of its cell area) and 1,679 at the top (1.78 %) | 113,266 at synthesis (19,299 a lane, 36,070 top); spares 653 a lane (1.95 %) and 1,679 at the top (1.80 %) |
| utilization at placement | 63% lane, 62% top centre | 63.4%, 64.4% | 63.4%, 64.4% |
| static drop per rail | 2% at 1.25 times peak, 1.0% a level | top 0.760% VDD, 0.715% VSS (rails as drawn, at 1.25 x (192.2 + 11.9) mW; sign-off's drop 0.346%); the supply checks pass at both levels (`make supply-lane supply-rfc`) | top 0.698% VDD, 0.734% VSS (rails as drawn, at 1.25 x (193.4 + 11.9) mW; sign-off's drop 0.351%); the supply checks pass at both levels |
| supply current density | 70% of the derated limit (35% of the Process Specification, section 2.15) | stand-in passes (`make supply-rfc`); sign-off's own currents read 0.705 mA/um on the top's Metal1; `tool:` row open | stand-in passes; sign-off's own currents read 0.565 (VDD) and 0.656 mA/um (VSS) on the top's Metal1; `tool:` row open |
| clock skew across the block | at most 0.7 ns | 0.564, 0.429, 0.358 ns; met | 0.622, 0.450, 0.357 ns; met |
| trunk nets on the double rule | every trunk net | trunk checks pass at both levels | trunk checks pass at both levels |
| DRC and LVS | clean | lane and top: pass; met | lane and top: pass; met |
| global route | no overflow | top 5 tracks, lane 4; detailed routes clean; open | top 1 track, lane 4; detailed routes clean; open |
| spare cells (since release 2.1) | 1 to 2 % of each level's cell area, every register within 150 um of each spare type | lane 42 clusters, 638 spares, 7,936 um2 (1.90 %), largest 133.4 um, 95th percentile 121.2 um; top 104 clusters, 1,679 spares, 20,603 um2 (1.78 %), 136.0 and 125.7 um; met (`make spares-lane spares-rfc`) | lane 43 clusters, 653 spares, 8,119 um2 (1.95 %), largest 137.6 um, 95th percentile 125.5 um; top 104 clusters, 1,679 spares, 20,603 um2 (1.80 %), 136.1 and 125.5 um; met |

At synthesis the block has 113,266 cells in release 2.2 (19,299 a lane,
36,070 at the top; 113,040 in release 2.1); placement adds scan, buffers
and repair. The sizing parameter
`RESAMPLER_COLUMNS` is 4, the top of its range and the setting nearest the
plan. A lane is about 30% under its planned 28,000 cells and the top's own
logic about twice its 18,000 (mostly flops of the queues and records that
hold blocks and commands in flight); nothing was padded or cut. Power on
the workload is 192.2 mW at 165 MHz in release 2.0 and again 192.2 mW in
release 2.1 (run 153, sign-off's figure for the top; the lane's own run
gives 28.3 mW; 173.2 mW at 150 MHz in release 1.2), and 193.4 mW in
release 2.2 (run 162; the lane's own run 28.5 mW). The spares' own share of it was not separated: their inputs are
tied and their outputs open, so they switch nothing but the lane's spare
flops' clock pins, which are counted in the lane's clock power (5.5 mW).
The bench, coverage and mutant draws pass at both levels on all twelve
bench runs (run 162: the top's draw catches 27 of 30 and its control draw
20 of 20, the lane's 28 of 30 and 17 of 20). The placed netlists are proved equal to the RTL by the equivalence
checker, and the routed ones by sign-off's `equiv` and `rtl` checks. The
flow's own mode gives the paths from `scan_en` and `test_mode` the tester's
40 ns cycle by a multicycle (six `clk` periods, 36.36 ns at 6.060 ns); the
scan shift bench moves both pins into shift mode and round a capture edge
and asserts that timing at each change (`tests/scan/README.rst`).

### Changes for release 2.1

Release 2.1 is release 2.0 with spare cells (`runs/spares.rst`):

- Spare clusters at both levels (`doc/floorplan.rst`, Spare cells; its
  review's findings S1 to S9 in `doc/design_review.rst`): per cluster two
  `dfrbp_1`, a `mux2_1`, two `nand2_1` and two `nor2_1`, an `a21oi_1`, an
  `o21ai_1`, an `xor2_1`, two `inv_2` and a `buf_4`, inputs on shared ties,
  outputs open, named `spare_NNN_CELL_K`, left out of the scan chains. The
  lane's spare flops are sinks of its tree; the top's have their clocks tied.
  `scripts/spare_cells.py` measures count, area and reach on the routed DEF.
- The metal-only stage for the next fix (`flow/eco/metal_only.tcl`), run on
  the routed lane with sign-off's `frozen` and `equiv` checks passing; not
  yet run on the top.
- The footprint mapper stops storing five bits that reach no output (the
  routed top's equivalence had stopped on them); the bench passes 12 of 12
  with unchanged figures, and the routed top is now proved equal to the RTL
  by the equivalence checker (`make equivalence-final-rfc`, run 142).
- The SRAM clock drivers' choice rules and a level's post-route hold margin
  (`POST_ROUTE_HOLD_MARGIN`, 0.08 ns at the top), and the SRAM offsets as
  routed reported against the plan (`make sram-offsets`).
- The top's clock tree evened out on its global routes (`doc/floorplan.rst`,
  Clock; `runs/spares.rst`, runs 144 to 152): the trunk nets' double rule
  first, the router's tree repair and the sizing of the latest branches on
  global-route wires, the SRAM drivers and the clock match timed there, and
  each top SRAM clocked 0.30 ns ahead of its earliest capture flop within
  0.55 ns of the latest register. The tree builder had balanced on straight
  wires over the tag SRAM, round which routing took its clock nets, and the
  flat spread had grown to 0.847 ns; it is 0.564 ns in run 153. The global
  route stage is reported on its own routes.

### Changes for release 2.0

The RTL was frozen at commit `49d88ce`; since then each change has a reason
from a report, a review or a failing test. Release 2.0 carries:

- `CONTROL.stop_on_error`, release 1.2's ECO, folded into `rtl/` and `tb/`
  (the locked bench is release 1.2's).
- In the request queue, a size bit per picture written with the table, and
  the room test formed ahead of `push`, for its path from `pin_data` to
  `mc_ready` (-0.164 ns at 6.060 ns on release 1.2's layouts, run 97). Every cycle count at
  the ports is as before; the bench's figures are the same at 6.666 ns.
- Constraints at 6.060 ns, a 1.0 ns data transition limit, and register
  port crossings bounded by one period of their capturing clock
  (`doc/constraints.rst`).
- The SRAMs clocked 0.30 ns ahead of their capture flops, built into the
  tree at both levels and held within 0.5 ns of each level's latest
  register (`doc/floorplan.rst`, SRAM clock offset), after an independent
  review of the plan (`doc/design_review.rst`, C1 to C12).
- Floorplan and placement: the register port's read path placed by its
  data flow, half density beside the tag SRAM's ends, and the outer lanes'
  tied pins sharing tie cells.

Release 1.2 stays buildable from its commit: `git checkout 0df1bcc`, then
`make final-rfc eco-src eco-rfc` builds release 1.1's layout and its ECO,
and `make signoff` there repeats run 96.

### Open

- Global-route overflow at both levels (`flow-lane-grt-overflow`,
  `flow-rfc-grt-overflow`). The top keeps 1 track after repair in release
  2.2 (runs 161 and 162; 2 in run 158). In release 2.1 it kept 5 tracks after repair in run 153
  at the tag SRAM's south-west corner (1 in release 2.0, 2 in run 142); the
  lane keeps 4 beside its SRAM pairs' east corners, where the pairs' edge
  cuts the gcells (4 in release 2.0, 1 in release 1.2). Both detailed
  routes end with no violation, and each level's build lets its item
  through (`ALLOW_OVERFLOW`). The top's figure is over release 2.0's, which
  the release's bar does not allow: the spares and the tree's changes moved
  the top's placement and clock routes round the tag SRAM, and no attempt
  since run 133 (1 track) has brought it back. In run 153 the congested
  gcells' nets include several of the top's clock nets that go round the
  tag SRAM's west end on the double rule; a tree that keeps its nets to one
  side of the SRAM is not yet tried. The attempts are in
  `runs/closure.rst`, `runs/spares.rst` and `signoff/pending`.
- Release 2.0 only: the equivalence checker leaves its routed top
  undecided (`equivalence-rfc-final`): it relates no register behind the
  clock tree's 142 copies of clock gates, and pairing registers one to
  one stops first on five registers that synthesis removed. Release 2.1
  builds the top's tree without copies of the gates and stores none of
  those bits, and its routed top is proved (run 142).
- Current density on Metal1, a sign-off tool item (`tool:` row
  `supply-rfc-density-metal1`). Sign-off's drop run lets each cell's supply
  pin bridge the rail under it, so its currents crowd into the few rail
  segments that no pin spans and read up to 0.820 mA/um on the top's Metal1
  in release 2.0 and 0.705 mA/um in release 2.1 (run 153), against 0.35.
  The project's solve of the same netlist with the rails as drawn
  (`scripts/rail_solve.py`) stands in and reads 0.222 and 0.209 mA/um; the
  supply check judges its figures and passes. Tried again in run 153:
  sign-off 1.6d's `ir` check judges the drop only (2 items) and reports no
  current density, so the row stays.
- Surviving mutants, none of a new kind: at the top the sequencer's done
  counter, which no bench run can reach before the real done, the read
  master's fill flag without reset, whose next value in reset is already
  0, and the latency monitor's saturation at 15 (the latency is always 7);
  in the lane three in the latency monitor's pointers, which cannot change
  its reading while every block takes 7 cycles, and the walker's parity
  flag without reset, whose start value no output shows. The bench is the
  locked one and takes no new test in this release.
- The lane's unpacker and reconstruction are not placed by its inner edge
  as planned. At 6.060 ns they are not on a limiting path (the lane's
  worst path outside the SRAM reads is the resampler's vertical filter,
  +0.152 ns in run 103), so their placement regions, which had raised the
  lane's congestion, stay off.
- The top's setup slack at sign-off is +0.058 ns in release 2.2 (runs
  161 and 162), 38 ps below release 2.1's +0.096 ns (the bar is 20 ps) and 60 ps
  below release 2.0's: its worst path is the data SRAM `g_data[4]`'s read
  into `g_capture[1]`, whose SRAM clock the tree stage holds within 0.65
  ns of the latest register (`runs/release22.rst`).
- The SRAMs' clock offset is chosen on global routes at the top and on the
  placed tree in the lane, and judged on the routed layouts
  (`make sram-offsets`, doc/design_review.rst C5). As routed (run 153,
  slow), the lane's SRAMs stand 0.284 to 0.333 ns ahead of their capture
  flops' mean and the top's 0.278 to 0.457 ns; one top SRAM (`g_data[7]`)
  is 0.014 ns outside the 0.55 ns spread bound. Flat hold at the fast
  corner is +0.082 ns (+0.032 ns in release 2.0), worst on the input port
  `axi_rdata[120]`.
- The metal-only stage has been run on the routed lane only, not on the
  top.
- CI took 20.4 to 22.7 minutes in release 2.1 (commits `77a2187`, `d09dd61`) and 51 minutes
  for commit `356d382` and 58 minutes for `35fc89d`, each beside a sign-off run, and 56 minutes for `9af7507` alone, far over the 15 minutes it is to stay near: the SRAM drivers' trials on global routes at the top's tree
  stage take about 6 minutes in release 2.1 and 23 minutes in release 2.2.
- Release 2.2: at placement the clocks are ideal and the path from
  `rst_n` to the core reset synchroniser is not yet repaired, so its
  recovery check reads -0.252 ns there (two place-stage rows in
  `signoff/pending`); the flow's own 1.0 ns bound on that path does not by
  itself imply the check, which the tree stage's delay cells and sign-off
  do. The core reset still clears the front end's first synchroniser pair
  at once, since the bench's `core_reset` run discards an acknowledge that
  has reached the synchroniser's output; only `cfg_ack` takes that pair's
  outputs (`runs/release22.rst`). Top SRAM offsets as routed are 0.134
  to 0.309 ns (runs 161 and 162, slow corner, `make sram-offsets`).

## Running

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes both levels from RTL to GDS at full size, and
holds the results to the floorplan, constraints, equivalence, stage
figures, trunk rule, goals (the period among them), scan shift, four-state
runs, flat timing and flat skew and clock parts, the spares' reach, the
metal-only stage on the lane, the hand-off views, the split-capture bench of the register port, the edge
testbenches, the whole bench and the checks' bad inputs (48 steps). For commit `35fc89d` it passed all
48 steps in 58 minutes on 15 cores beside a sign-off run (51 minutes for `356d382`), and for
`9af7507` in 56 minutes with nothing else running. For commits `77a2187` and `d09dd61` it
passed all 43 steps in 20.4 and 22.7 minutes, with nothing else running (23.2 minutes for
`f9f5a6d` beside other runs; 15.4 minutes for commit `883b830`, which
failed the flat skew check): the top's tree stage now takes about 6.5 minutes in
place of under 1, since each SRAM driver tried again is timed on a fresh
global route, so CI is no longer near 15 minutes (an open item); in release 2.2
that stage takes 23 minutes.
Other targets: `make sim` (the testbench in Verilator), `make lint`,
`make model` (the Murphi models of the cache ordering, outside CI),
`make final-lane final-rfc` (the flow; see `tools/README.rst`),
`make -f tools/inventory.mk path-inventory` (the path inventory's timing
sessions and grouping, on release 1.2's layouts as `runs/inventory.rst`
gives),
`make handoff` (GDS, LEF, Liberty at three corners, the power-connected
netlist, SPEF and stand-alone SDC by mode and corner, and the taps with
their currents, for both levels, each view read back, with a manifest that
names the release and carries the spare lists), and `make signoff`, which builds both levels, runs the
whole sign-off of the lane and the top with `--record`, the project's
supply, flat timing, skew and clock-parts, trunk, hand-off, scan,
simulation and slow-net checks, and writes the pin tables and the exit
criteria (`doc/signoff.rst`). Run 115 took 57 minutes, run 142 55, run 153
66, run 161 about 180 and run 162 146 (each of the last three with CI running beside it).

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick's `convert`, Python 3 with NumPy and SciPy (the supply check's
grid solve), the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`. `make signoff` first looks for the programs and the
Python packages (`make prerequisites`) and stops at once, naming each one
that is missing. The packages are installed as CI installs them:

    apt-get update -qq
    apt-get install -y -qq make python3 tcl imagemagick
    python3 -m pip install --quiet numpy scipy

The other programs come with the machine. Open items stand in
`signoff/pending`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the cache ordering |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, SRAM clocks, routing and repair scripts; `flow/eco/`, the ECO stage |
| `tools/` | synthesis script, the tools' make includes and notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, sign-off excerpts and layout pictures |
| `scripts/` | CI driver and project checks (floorplan, flow, stages, taps, scan, flat timing and skew, supply, trunks, path inventory) |
| `tests/` | scan shift bench and the checks' bad-input cases |
