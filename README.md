# Reference-frame decompressor and resampler

This block of an HD broadcast decoder turns motion-compensation requests
into predicted rows. It finds the 2:1-compressed 8x4 reference blocks under
each request's footprint, reads those it does not cache over AXI4, decodes
them and resamples them with a 4-tap, 16-phase separable filter at scales
from 1 to 1/2. It is built in IHP SG13G2 at 150 MHz as one top level
(`rfc_top`, with a 512-block two-way cache) and four identical hardened
lanes (`rfc_lane`), with 25 SRAMs.

![Routed block, release 1.2: lanes 0 and 1, the top centre with its cache SRAMs, lanes 2 and 3](runs/rfc_eco_routed.png)

**Status: release 1.2 (commit `0df1bcc`), the hand-off. It is release 1.1 with one functional
ECO on the routed top, `CONTROL.stop_on_error` (`runs/eco.rst`), and its
figures come from run 96, `make signoff` of commit `0df1bcc` from a clean
clone. Every sign-off run ends SIGNOFF PASS, but the design is not signed
off: release 1.1's two items stay open in `signoff/pending`, the lane's 1
track of global-route overflow and a `tool:` row on the top's Metal1
current density (below).** Run 96 built release 1.1's lane and top, the
patched sources and the ECO, and ended SIGNOFF PASS at every level:
`signoff run signoff/lane.toml` (29 checks), `signoff/rfc.toml` (30, release
1.1's top) and `signoff/rfc_eco.toml` (31, the ECO'd top, with DRC and LVS of
the merged GDS and the frozen check against release 1.1's routed top).
All 27 project checks pass on both tops: supply, flat timing, the clock
spread and its parts, the trunk rule, the hand-off views with their
read-back, scan shift, the four-state runs, both benches, the equivalence of
the patched synthesis and the count of slow nets. Release 1.1's GDS came out
unchanged (top `57322f71`, lane `233dbaa0`); the ECO'd top's is `9614c94d`.
The ECO added 77 cells (the patch's cones need 15, and 62 buffers repair the
register port's read crossing), removed 6, resized none, moved no start cell
and routed 197 nets again. `signoff/rfc_eco.toml` is the hand-off
configuration, and `make handoff` delivers the ECO'd top's views beside the
lane's. Every layout stage runs at 8 threads whatever the command line says
(`flow/threads.mk`).

| target | specification | measured | state |
|---|---|---|---|
| lane intake, cycles per block (bench) | at most 4.0 | 4.000 | met (bench workload) |
| scale-1 output, cycles per row (bench) | at most 1.0 | 1.000 | met (bench workload) |
| lane latency, cycles (bench) | at most 8 | 7 | met (bench workload) |
| clock | 150 MHz at 1.08 V, 125 C, every mode and corner | ECO'd top: setup +0.143 ns (slow, a `clk` path in the request queue), hold +0.057 ns (fast); its register port read crossing +0.436 ns (release 1.1: +0.123); lane: setup +0.390 ns, hold +0.109 ns; flat across both levels: setup +0.383 ns, hold +0.065 ns in both modes | met |
| outline | within 7 mm2, about 5:1 | 6061.44 x 1145.34 um, 6,942,410 um2 (goal at most 6,943,000), 5.29:1; lane 976.32 x 1070 um, 1,044,662 um2 (goal at most 1,045,000) | met |
| cells | about 130,000 (28,000 a lane, 18,000 top) | 112,965 at synthesis (19,236 a lane, 36,021 top); routed 24,276 a lane and 51,161 top, 71 more in the ECO'd top | see below |
| utilization at placement | 63% lane, 62% top centre | 61.4% (the lane's queue lost an entry after its outline was fixed at 63%), 62.7% | met |
| static drop per rail | 2% at 1.25 times peak, 1.0% a level | lane 0.202% VDD, 0.175% VSS; ECO'd top 0.653% VDD, 0.725% VSS; sum 0.855% and 0.900% (the larger of sign-off's drop and the rails-as-drawn solve's, at 1.25 x (173.2 + 10.8) mW) | met |
| supply current density | 70% of the derated limit (35% of the Process Specification's, section 2.15) | rails as drawn: lane Metal1 0.179 of 0.35 mA/um (51%), other layers and vias within 7%; ECO'd top Metal1 0.196 of 0.35 mA/um (56%), Metal5 73%, TopMetal1 51%, vias within 19%. Sign-off's own currents read 0.561 mA/um on the top's Metal1 | met on the stand-in; `tool:` row open |
| clock skew across the block | at most 0.7 ns | flat arrival spread 0.373, 0.268 and 0.208 ns (slow, typical, fast) | met |
| trunk nets on the double rule | every trunk net | lane 181 of 181, top 1174 of 1174 (`clk`) and 10 of 10 (`cfg_clk`), the same in the ECO'd top | met |
| DRC and LVS | clean | lane, top and ECO'd top: pass (862 KLayout rules, 0 markers) | met |
| ECO (goals of `signoff/rfc_eco.toml`) | ports, pins, outline, clock tree and placement of release 1.1's routed top kept | frozen check passes; 77 cells added (at most 100), 6 removed (at most 8), 0 resized, 0 moved, 197 nets routed again (at most 260) | met |
| global route | no overflow | top 0 tracks; lane 1 track after repair (3 at the first route), beside its south SRAM pair's north-east corner; both detailed routes clean | open (lane) |

At synthesis the block has 112,965 cells (19,236 a lane, 36,021 at the
top); placement adds scan, buffers and repair. The sizing parameter
`RESAMPLER_COLUMNS` is 4, the top of its range and the setting nearest the
plan. A lane is about 30% under its planned 28,000 cells and the top's own
logic about twice its 18,000 (mostly flops of the queues and records that
hold blocks and commands in flight); nothing was padded or cut. The bench,
coverage and mutant draws pass at both levels (the top's draw catches 27 of
30 and its control draw 20 of 20, the lane's 28 of 30 and 17 of 20), and
both levels' netlists are proved equal to the RTL. The flow's own mode
gives the paths from `scan_en` and `test_mode` the tester's 40 ns cycle by
a multicycle (six `clk` periods); the scan shift bench moves both pins into
shift mode and round a capture edge and asserts that timing at each change
(`tests/scan/README.rst`), and a bench that shifts 30 ns after the change
fails it.

### RTL freeze

The RTL was frozen at commit `49d88ce`. One change followed, with its
reason from a review: commit `8d47aa5` sizes the lane's command queue to
three entries, since the fourth never filled (the dispatcher counts a
command until its `res_done`, and the resampler takes the head when it
starts it). From here an RTL change needs a reason from a report, a review
or a failing test. Release 1.2's change, `CONTROL.stop_on_error`, leaves
`rtl/` and `tb/` as frozen: it is a patch in `eco/` that the build applies
to a copy, and an ECO on release 1.1's routed top. The outlines at the freeze are goals of the locked
limits: `die_area_um2` at most 6,943,000 um2 for the block and 1,045,000
um2 for the lane.

### Open

- Current density on Metal1, a sign-off tool item (`tool:` row
  `supply-rfc-density-metal1`). Sign-off's drop run lets each cell's supply
  pin bridge the rail under it (the grid solver joins the pin to every rail
  node it covers through 1 mOhm), so its currents crowd the strap-to-strap
  current into the few rail segments that no pin spans and read up to 0.561
  mA/um on the top centre's rails in release 1.1 (0.745 in release 1.0),
  against 0.35. The project's own solve of the same netlist with the rails
  as drawn (`scripts/rail_solve.py`, which first reproduces sign-off's
  currents) stands in and reads 0.196 mA/um; the supply check judges its
  figures and passes. Sign-off 1.6d, run again for release 1.1, reads the
  same way, so the row stays open.
- Global-route overflow in the lane: 1 track after repair beside the south
  SRAM pair's north-east corner, where the SRAMs' edge cuts a gcell that a
  strap's via stack shares. The detailed route ends with no violation, and
  the lane's build lets the track through (`ALLOW_OVERFLOW` in
  `flow/lane/config.mk` only). Three attempts missed it: leaf buffers of
  their own for the SRAMs' clock pins, via stacks four cuts wide, and the
  SRAM pairs moved 3.36 um east onto a gcell boundary, which cleared the
  lane but moved the top's placement into 19 to 42 tracks of overflow round
  its tag SRAM (runs 82 and 88). The top's route, 18 tracks in release 1.0,
  now ends with none (runs 84 and 87).
- Three mutants of the top's draw survive (27 of 30 caught, above the 85%
  bar): the sequencer's done counter, which no bench run can reach before
  the real done (the RTL's own assertion catches it), the read master's fill
  flag without reset, whose next value in reset is already 0, and the
  latency monitor's saturation at 15 (the latency is always 7). Of the
  lane's draw, two survive in all and three in control: three in the latency
  monitor's timers and pointers, which cannot change its reading while every
  block takes 7 cycles, and two flags without reset whose start value no
  output can show. The reasons are in `runs/signoff.rst`.
- The lane's unpacker and reconstruction are not placed by its inner edge
  as planned; placement regions raised routing congestion and are off.
- The register port's read crossing, the top's worst path in release 1.1
  (+0.123 ns), lost its margin to run 87's placement region for the
  register port, which pulled `hold_addr` and `read_data` about 400 um from
  the read multiplexer (run 91 rebuilt run 84's top to show it). The ECO
  buffers the slow nets of the crossing's paths and takes it to +0.436 ns;
  the region itself stays, since the ECO keeps release 1.1's placement.
- The equivalence checker leaves routed tops undecided (release 1.1's too):
  it relates no register behind the clock tree's copies of the clock gates.
  The ECO's routed netlist is proved by the sign-off command's `equiv` and
  `rtl` checks, in CI as well, and the checker proves the patched
  synthesis (`tools/README.rst`).
- 239 nets of the ECO'd top (243 in release 1.1) have over 1.0 ns of
  transition at the slow corner (`make slow-nets`), weak drivers on long
  nets that meet timing; the specification sets no transition limit, and
  the ECO buffers only those of the read crossing.

## Running

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes both levels from RTL to GDS at full size, and
holds the results to the floorplan, constraints, equivalence, stage
figures, trunk rule, goals, scan shift, four-state runs, flat timing and
flat skew and clock parts, the hand-off views and the checks' bad inputs.
It also builds release 1.2's ECO on the routed top, holds its stage
figures, proves its routed netlist with the sign-off command's `equiv` and
`rtl` checks and the patched synthesis with the equivalence checker, and
runs the patched bench with its bad inputs (44 steps, 13.5 minutes for
commit `17c9a1d` on 15 cores).
`make eco-rfc` builds the ECO alone (`tools/README.rst`), in 96 seconds in
that CI run once release 1.1's top was built.
Other targets: `make sim` (the testbench in Verilator), `make lint`,
`make eco-sim` and `make eco-lint` (release 1.2: the frozen RTL and bench
with `eco/stop_on_error.patch` applied in a copy under `build/eco/`, which
`make eco-src` writes with its own design JSON), `make eco-sim-unpatched`
(the patched bench must fail on release 1.1's RTL),
`make model` (the Murphi models of the cache ordering, outside CI),
`make final-lane final-rfc` (the flow; see `tools/README.rst`),
`make handoff` (GDS, LEF, Liberty at three corners, the power-connected
netlist, SPEF and stand-alone SDC by mode and corner, and the taps with
their currents, beside the lane's views, each view read back, with a
manifest), and `make signoff`, which builds both levels of release 1.1 and
the ECO'd top of release 1.2, runs the whole sign-off of the lane, the top
and the ECO'd top with `--record`, the project's supply, flat timing, skew
and clock-parts, trunk, hand-off, scan and simulation checks on both tops
with the ECO's bench and equivalence runs (`eco-sim`, `equivalence-eco`),
and writes the pin tables and the exit criteria (`doc/signoff.rst`) from
release 1.1's build. Run 96 took 108 minutes.

`make handoff` hands off release 1.2's ECO'd top into `build/handoff/eco/`;
`make handoff HANDOFF_TOP=base` hands off release 1.1's top into
`build/handoff/base/` (CI hands off that one, the top it builds). The
project's checks of the top run on the ECO'd top (`build/eco/rfc`, from
`make eco-rfc`) through targets ending in `-eco`. These are release 1.1's
recipes with the ECO's top, sign-off run and patched sources, and they
write beside release 1.1's results:

| check | release 1.1 | ECO'd top |
|---|---|---|
| supply | `supply-rfc`, `build/supply/rfc` | `supply-rfc-eco`, `build/supply/rfc_eco` (sign-off's run in `build/signoff/rfc_eco`) |
| flat timing, skew and clock parts | `flat-timing`, `flat-skew`, `flat-clock-parts`, `build/flat` | the same with `-eco`, `build/flat_eco` |
| trunk rule | `trunks-rfc`, `build/rfc/clock_trunks.txt` | `trunks-rfc-eco`, `build/eco/rfc/clock_trunks.txt` |
| scan shift | `scan-shift-rfc`, `build/scan/rfc` | `scan-shift-rfc-eco`, `build/scan_eco/rfc` |
| four-state runs | `four-state-rtl`, `four-state-final`, `build/four_state` | the same with `-eco`, `build/four_state_eco` (RTL and bench from `build/eco/src`) |
| hand-off and read-back | `handoff-base`, `build/handoff/base` | `handoff-eco`, `build/handoff/eco` |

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
| `eco/` | release 1.2's change (`CONTROL.stop_on_error`) as a patch over `rtl/` and `tb/`, and its make targets |
| `model/` | Murphi models of the cache ordering |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, routing and repair scripts; `flow/eco/`, the ECO stage |
| `tools/` | synthesis script, the tools' make includes and notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, sign-off excerpts and layout pictures |
| `scripts/` | CI driver and project checks (floorplan, flow, stages, taps, scan, flat timing and skew, supply, trunks) |
| `tests/` | scan shift bench and the checks' bad-input cases |
