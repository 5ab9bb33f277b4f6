# Reference-frame decompressor and resampler

This block of an HD broadcast decoder turns motion-compensation requests
into predicted rows. It finds the 2:1-compressed 8x4 reference blocks under
each request's footprint, reads those it does not cache over AXI4, decodes
them and resamples them with a 4-tap, 16-phase separable filter at scales
from 1 to 1/2. It is built in IHP SG13G2 at 150 MHz as one top level
(`rfc_top`, with a 512-block two-way cache) and four identical hardened
lanes (`rfc_lane`), with 25 SRAMs.

![Placed block: lanes 0 and 1, the top centre with its cache SRAMs, lanes 2 and 3](runs/rfc_placed.png)

**Status: not signed off.** The design is complete at full size and placed
at both levels. With its SRAM pairs centred so that each pin channel opens
at both ends, the lane has a clock tree (trunk on the double-width,
double-spacing rule), a global route that leaves one track of overflow,
and a detailed route with no violation, +0.776 ns setup and +0.069 ns hold
(`runs/README.rst`, run 33). The lane's first whole sign-off run passes
its placement, routing, grid, antenna, slack, clock, constraint, power,
drop, DRC and LVS checks; its rtl check and the buffers on four scan
ports are open (`runs/signoff.rst`). The top is not routed. The figures below come from commit `8f7e40e`, as CI ran it on a clean checkout.

| target | specification | measured | state |
|---|---|---|---|
| lane intake, cycles per block (bench) | at most 4.0 | 4.000 | met (bench workload) |
| scale-1 output, cycles per row (bench) | at most 1.0 | 1.000 | met (bench workload) |
| lane latency, cycles (bench) | at most 8 | 7 | met (bench workload) |
| clock | 150 MHz at 1.08 V, 125 C | lane routed: setup +0.776 ns (slow), hold +0.069 ns (fast); top placed: setup +0.186 ns | lane routed, top placed |
| outline | within 7 mm2, about 5:1 | 6061.44 x 1145.34 um, 6.94 mm2, 5.3:1 | met |
| cells as placed | about 130,000 (28,000 a lane, 18,000 top) | 139,096 (23,423 a lane, 45,404 top) | see below |
| utilization at placement | 63% lane, 62% top centre | 63.1%, 61.7% | met |
| static IR drop per rail | 2% at 1.25 times peak (0.80% a level at peak) | lane 0.107% VDD, 0.105% VSS at the workload's 25.1 mW, without the 1.25 factor or missing fills; top not measured | open |
| supply current density | 70% of the derated limit | not measured | open |
| clock skew | at most 0.7 ns | lane tree 0.379 ns; top tree not built | open |
| setup and hold, all modes and corners | no negative slack | lane: sign-off's slack check passes; top not routed | open |
| DRC and LVS | clean | lane: kit DRC and LVS pass (`runs/signoff.rst`); top not routed | open |

At synthesis the block has 114,874 cells (19,710 a lane, 36,034 at the
top); placement adds scan, buffers and repair. The sizing parameter
`RESAMPLER_COLUMNS` is 4, the top of its range and the setting nearest the
plan. A lane is about 30% under its planned 28,000 cells and the top's own
logic about twice its 18,000 (mostly flops of the queues and records that
hold blocks and commands in flight). The eleven bench runs and the
backlog run pass, coverage and the mutant draws pass at both levels, and
the placed netlists are proved equal to the RTL.

## Running

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at
both levels, synthesizes and places both levels at full size, and holds
the results to the floorplan, the constraints and the equivalence check.
Other targets: `make sim` (the testbench in Verilator), `make lint`,
`make model` (the Murphi models of the cache ordering, outside CI),
`make place-lane place-rfc` (the flow; see `tools/README.rst`), and
`make signoff`, the whole sign-off from a clean checkout, which today
stops at the lane's global route, whose gate refuses the last track of
overflow.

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
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | synthesis script, the tools' make include and notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records and layout pictures |
| `scripts/` | CI driver and project checks |
