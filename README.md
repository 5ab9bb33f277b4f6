# Reference-frame decompressor and resampler

This block of an HD broadcast decoder turns motion-compensation requests
into predicted rows. It finds the 2:1-compressed 8x4 reference blocks under
each request's footprint, reads those it does not cache over AXI4, decodes
them and resamples them with a 4-tap, 16-phase separable filter at scales
from 1 to 1/2. It is built in IHP SG13G2 at 150 MHz as one top level
(`rfc_top`, with a 512-block two-way cache) and four identical hardened
lanes (`rfc_lane`), with 25 SRAMs.

![Routed block: lanes 0 and 1, the top centre with its cache SRAMs, lanes 2 and 3](runs/rfc_routed.png)

**Status: release 1.0 (commit `8b62756`), not signed off on the project's
own supply check.** `make signoff` on that commit ends SIGNOFF PASS at both
levels: `signoff run signoff/lane.toml` (29 checks) and `signoff run
signoff/rfc.toml` (30 checks, DRC and LVS of the merged GDS among them). Of
the project's own checks, the flat timing, the block's clock spread, the
trunk rule, the hand-off views with their read-back, scan shift, the
four-state runs and the lane's supply check pass. The top's supply check
fails: the top centre's Metal1 rails carry up to 0.745 mA/um at 1.25 times
the peak, against 0.35. The exit-criteria report stopped once on its own
staleness test, wrongly, and wrote `doc/signoff.rst` after the lane's
abstract views were written again, byte for byte the same. The figures below come from that run
(`runs/signoff.rst`, `runs/README.rst` run 80, `doc/signoff.rst`). Every
layout stage runs at 8 threads whatever the command line says
(`flow/threads.mk`), and CI's build of the commit from a clean clone gave
the same GDS bytes at both levels.

| target | specification | measured | state |
|---|---|---|---|
| lane intake, cycles per block (bench) | at most 4.0 | 4.000 | met (bench workload) |
| scale-1 output, cycles per row (bench) | at most 1.0 | 1.000 | met (bench workload) |
| lane latency, cycles (bench) | at most 8 | 7 | met (bench workload) |
| clock | 150 MHz at 1.08 V, 125 C, every mode and corner | lane: setup +0.390 ns (slow), hold +0.109 ns (fast); top: setup +0.376 ns (slow), hold +0.098 ns (fast); flat across both levels: setup +0.383 ns, hold +0.095 ns in both modes | met |
| outline | within 7 mm2, about 5:1 | 6061.44 x 1145.34 um, 6,942,410 um2 (goal at most 6,943,000), 5.29:1; lane 976.32 x 1070 um, 1,044,662 um2 (goal at most 1,045,000) | met |
| cells | about 130,000 (28,000 a lane, 18,000 top) | 112,965 at synthesis (19,236 a lane, 36,021 top); routed 24,276 a lane and 51,078 top | see below |
| utilization at placement | 63% lane, 62% top centre | 61.4% (the lane's queue lost an entry after its outline was fixed at 63%), 62.7% | met |
| static drop per rail | 2% at 1.25 times peak, 1.0% a level | lane 0.139% VDD, 0.128% VSS; top 0.392% VDD, 0.414% VSS; sum 0.531% and 0.541% (supply script at 1.25 x (173.0 + 10.8) mW) | met |
| supply current density | 70% of the derated limit (35% of the Process Specification's, section 2.15) | lane: worst Metal1 0.149 of 0.35 mA/um, vias 3.5% of their limit; top: Metal1 rails up to 0.745 of 0.35 mA/um on 760 segments, other layers and vias within 66% | open (top Metal1) |
| clock skew across the block | at most 0.7 ns | flat arrival spread 0.377, 0.250 and 0.169 ns (slow, typical, fast) | met |
| trunk nets on the double rule | every trunk net | lane 181 of 181, top 1046 of 1046 (`clk`) and 10 of 10 (`cfg_clk`) | met |
| DRC and LVS | clean | lane: pass; top: pass (862 KLayout rules, 0 markers) | met |
| global route | no overflow | lane 1 track, top 18 tracks after repair (every edge with free tracks); both detailed routes clean | open |

At synthesis the block has 112,965 cells (19,236 a lane, 36,021 at the
top); placement adds scan, buffers and repair. The sizing parameter
`RESAMPLER_COLUMNS` is 4, the top of its range and the setting nearest the
plan. A lane is about 30% under its planned 28,000 cells and the top's own
logic about twice its 18,000 (mostly flops of the queues and records that
hold blocks and commands in flight); nothing was padded or cut. The bench,
coverage and mutant draws pass at both levels (the top's draw catches 27 of
30 and its control draw 20 of 20), and both levels' netlists are proved
equal to the RTL.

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

- Current density on the top centre's Metal1 rails: up to 0.745 mA/um at
  1.25 times the peak, 213% of the 0.35 mA/um limit, on 760 segments.
  Halving the strap pitch from 50 to 25 um did not lower it. The worst
  segments carry about 0.24 mA where the cells beside them draw under 1 uW,
  starting at rail nodes whose other links carry a few uA, so the figure does
  not follow the cells' power, and sign-off's current file breaks Kirchhoff's
  current law at the ends of those runs. Whether the file or the rails are at
  fault is not settled. The best figure,
  0.597 mA/um, was the 50 um grid's. The drop is within its limit.
- Global-route overflow against the router's adjusted capacity: 1 track in
  the lane and 18 at the top (189 before), where wires turn round SRAMs.
  Both detailed routes end with no violation. The flow lets them through
  with `ALLOW_OVERFLOW=1`, and `signoff/pending` lists them.
- Three mutants of the top's draw survive (27 of 30 caught, above the 85%
  bar): the sequencer's done counter, which no bench run can reach before
  the real done (the RTL's own assertion catches it), the read master's fill
  flag without reset, whose next value in reset is already 0, and the
  latency monitor's saturation at 15 (the latency is always 7). The reasons
  are in `runs/signoff.rst`.
- The flow's own mode gives `scan_en` and `test_mode` the tester's 40 ns
  cycle by a multicycle; no bench moves the pins, so only that reasoning
  backs it.
- The supply script's tap table sums 70% of the top's VDD rail current and
  107% of its VSS current at the twelve taps, so the currents it gives a
  tap are not exact; the reason is not known.
- The lane's unpacker and reconstruction are not placed by its inner edge
  as planned; placement regions raised routing congestion and are off.

## Running

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes both levels from RTL to GDS at full size, and
holds the results to the floorplan, constraints, equivalence, stage
figures, trunk rule, goals, scan shift, four-state runs, flat timing and
flat skew and clock parts, the hand-off views and the checks' bad inputs
(about 28 minutes).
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
