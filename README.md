# Reference-frame decompressor and resampler

This block of an HD broadcast decoder turns motion-compensation requests
into predicted rows. It finds the 2:1-compressed 8x4 reference blocks under
each request's footprint, reads those it does not cache over AXI4, decodes
them and resamples them with a 4-tap, 16-phase separable filter at scales
from 1 to 1/2. It is built in IHP SG13G2 at 150 MHz as one top level
(`rfc_top`, with a 512-block two-way cache) and four identical hardened
lanes (`rfc_lane`), with 25 SRAMs.

![Routed block: lanes 0 and 1, the top centre with its cache SRAMs, lanes 2 and 3](runs/rfc_routed.png)

**Status: release 1.0 candidate.** This commit changes the layout to close
the project's own open checks (clock spread, top Metal1 rail current
density, the supply script's unmatched segments, the flow mode's test pins)
and is taken through `make signoff` from a clean checkout; its figures are
recorded in `runs/` by the commit that follows it. Until then the table
below gives the figures of commit `9643e5e`, where both levels passed their
whole sign-off runs (SIGNOFF PASS). Every layout stage now runs at 8 threads
whatever the command line says (`flow/threads.mk`), so CI, `make signoff`
and the records build the same layout.

| target | specification | measured | state |
|---|---|---|---|
| lane intake, cycles per block (bench) | at most 4.0 | 4.000 | met (bench workload) |
| scale-1 output, cycles per row (bench) | at most 1.0 | 1.000 | met (bench workload) |
| lane latency, cycles (bench) | at most 8 | 7 | met (bench workload) |
| clock | 150 MHz at 1.08 V, 125 C, every mode and corner | lane: setup +0.724 ns (slow), hold +0.072 ns (fast); top: setup +0.291 ns (slow), hold +0.084 ns (fast); flat across both levels: setup +0.409 ns, hold +0.091 ns in both modes | met |
| outline | within 7 mm2, about 5:1 | 6061.44 x 1145.34 um, 6,942,410 um2, 5.29:1 (goal `die_area_um2`) | met |
| cells | about 130,000 (28,000 a lane, 18,000 top) | 114,874 at synthesis; routed 24,626 a lane and 51,206 top | see below |
| utilization at placement | 63% lane, 62% top centre | 63.2%, 62.9% | met |
| static drop per rail | 2% at 1.25 times peak, 1.0% a level | lane 0.132% VDD, 0.124% VSS; top 0.433% VDD, 0.424% VSS at 1.25 x (173.0 + 10.8) mW (supply script) | met |
| supply current density | 70% of the derated limit (35% of the LEF's) | lane worst Metal1 0.183 of 0.35 mA/um, vias 4% of theirs; top Metal1 rails up to 0.597 of 0.35 mA/um on 287 segments, other layers within | open (top Metal1) |
| clock skew across the block | at most 0.7 ns | flat arrival spread 0.952, 0.672 and 0.498 ns (slow, typical, fast) | open at the slow corner |
| trunk nets on the double rule | every trunk net | lane 215 of 215, top 830 of 830 (`clk`) and 13 of 13 (`cfg_clk`) | met |
| DRC and LVS | clean | lane: pass; top: pass (862 KLayout rules, 0 markers; LVS of 124,243 instances) | met |

At synthesis the block has 114,874 cells (19,710 a lane, 36,034 at the
top); placement adds scan, buffers and repair. The sizing parameter
`RESAMPLER_COLUMNS` is 4, the top of its range and the setting nearest the
plan. A lane is about 30% under its planned 28,000 cells and the top's own
logic about twice its 18,000 (mostly flops of the queues and records that
hold blocks and commands in flight); nothing was padded or cut. The bench,
coverage and mutant draws pass at both levels, and both levels' netlists are
proved equal to the RTL.

### RTL freeze

The RTL was frozen at commit `49d88ce`. One change followed, with its
reason from a review: commit `8d47aa5` sizes the lane's command queue to
three entries, since the fourth never filled (the dispatcher counts a
command until its `res_done`, and the resampler takes the head when it
starts it). From here an RTL change needs a reason from a report, a review
or a failing test. The outlines at the freeze are goals of the locked
limits: `die_area_um2` at most 6,943,000 um2 for the block and 1,045,000
um2 for the lane.

### Open

- Clock arrival spread over the whole block: 0.952 ns at the slow corner
  against 0.7 (0.672 typical and 0.498 fast are within it). The lanes span
  1.743 to 2.372 ns; the top's own registers 2.089 to 2.695 ns, its tail
  the lane dispatcher's gated records. Two further attempts (the kit's via
  resistance in the flow's estimates, clock gate cloning) did not shorten
  it (`runs/README.rst`, runs 68 to 70).
- Current density on the top centre's Metal1 rails: up to 0.597 mA/um at
  1.25 times the peak, 170% of the 0.35 mA/um limit, on 287 segments in the
  south part of the top centre, between TopMetal1 straps 50 um apart. The
  supply script also matches 20 TopMetal1 segments at the channel straps'
  SRAM vias to no wire (a via pad stands 0.04 um past the strap) and exits
  2 on the top for it.
- Global-route overflow against the router's adjusted capacity: 1 track in
  the lane and 189 tracks at the top (all gcell edges with free tracks;
  both detailed routes end with no violation). The flow lets them through
  with `ALLOW_OVERFLOW=1`, and `signoff/pending` lists them.
- Four mutants of the top's draw survive (26 of 30 caught, above the 85%
  bar): a done counter bit believed unreachable (not proved), a fill flag
  whose next value in reset is already 0, the latency monitor's saturation
  at 15 (latency 7), and a fifth command-queue entry that the dispatcher's
  limit of four never fills.
- The lane's unpacker and reconstruction are not placed by its inner edge
  as planned; placement regions raised routing congestion and are off.

## Running

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes both levels from RTL to GDS at full size, and
holds the results to the floorplan, constraints, equivalence, stage
figures, trunk rule, goals, scan shift, four-state runs, flat timing and
flat skew, and the hand-off views (about 27 minutes at 4 threads).
Other targets: `make sim` (the testbench in Verilator), `make lint`,
`make model` (the Murphi models of the cache ordering, outside CI),
`make final-lane final-rfc` (the flow; see `tools/README.rst`),
`make handoff` (GDS, LEF, Liberty at three corners, the power-connected
netlist, SPEF and stand-alone SDC by mode and corner, and the taps with
their currents, into `build/handoff/` with a manifest, each view read back),
and `make signoff`, which builds both levels, runs the whole sign-off of the
lane and then of the top with `--record`, the project's supply, flat
timing, skew and clock-parts, trunk, hand-off, scan and simulation checks,
and writes the pin tables and the exit criteria (`doc/signoff.rst`).

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis, layout,
simulation and equivalence tools listed with their versions in
`tools/README.rst`. Open items stand in `signoff/pending`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the cache ordering |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, routing and repair scripts |
| `tools/` | synthesis script, the tools' make includes and notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, sign-off excerpts and layout pictures |
| `scripts/` | CI driver and project checks (floorplan, flow, stages, taps, scan, flat timing and skew, supply, trunks) |
| `tests/` | scan shift bench and the checks' bad-input cases |
