Sign-off runs
=============

Sign-off has been run in part only: the function checks (lock, design,
bench, coverage, mutants, goals) at both levels, and the early run on each
placed level. No routed layout exists yet, so every layout, timing and
deck check is open and listed in ``signoff/pending``. The excerpts below
come from CI's run on a clean checkout of commit ``08bf379``.

Function checks of the top (``--only lock,design,bench,coverage,mutants,goals``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 328 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_lane_block_cycles=4 bench_scale1_row_cycles=1 bench_lane_latency_cycles=7 ...
    SIGNOFF PARTIAL rfc (not signed off): 6 passed; not run: gatesim, size, ...

Function checks of the lane, tested where it stands through the top's
bench (``--only lock,design,bench,coverage,mutants``)::

    PASS  bench        15 of 15 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 124 s
    SIGNOFF PARTIAL lane (not signed off): 5 passed; not run: gatesim, size, ...

Early runs on the placed DEFs (constraints at every mode and corner, ideal
clocks)::

    rfc:  PASS exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21
          timed_endpoints=64899 exceptions=27 excepted_endpoints=11502
    lane: PASS exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20
          timed_endpoints=19259 exceptions=5 excepted_endpoints=1860

Mutants
-------

The top's first mutant run caught 23 of the 30 mutants drawn over all
modules (76.7%, against 85%) and 18 of 20 in control logic. The
survivors pointed at behaviour that no run checked: a command beat
counted as a block by a lane's pacer, an extra block column sent to an
outer lane, and a core reset synchroniser one stage short. The bench
gained the backlog run (commands piled into every lane under slot-ring
pressure, intake counters checked exactly, request rates held to 4
cycles per block of the busiest lane) and an exact check of the clk edge
at which the core leaves reset. The draw then caught 26 of 30. Four
survivors remain: a done counter whose stuck bit we believe cannot be
reached (not proved), a fill flag without reset whose next value in reset
is already 0, the latency monitor's saturation at 15 (the latency is 7),
and a command-queue entry that a fifth queued command would use, which
the dispatcher's limit of four prevents.

Before that, the mutant draw could not read the RTL: the RTL's checks
stood in ``always_ff`` blocks with an asynchronous reset but no reset
branch. They are now concurrent assertions.

First whole run of the routed lane
----------------------------------

The lane was taken through its clock tree, global route (one track of
overflow left, listed as open), detailed route and GDS by CI's flow at
commit ``8f7e40e``, and ``signoff run signoff/lane.toml`` ran whole on
it. Every check that the layout decides passed, the kit's DRC (1158 s)
and LVS among them; the rows that listed them as open failed only as
rows under which nothing failed, and are removed::

    FAIL  placement    3 of 4 items passed   (only the stale open row failed)
    FAIL  routing      6 of 7 items passed   (likewise)
    FAIL  slack        36 of 37 items passed (likewise)
    FAIL  lvs          10 of 11 items passed (likewise)
    FAIL  drc          3 of 4 items passed, 1158 s (likewise)
    OPEN  rtl          error run: ... final.v:88617: ERROR: Cannot add cell
          `\scan_en_tree_0_136' because a signal with the same name was already created

The scan stitching had named each ``scan_en`` buffer and its output net
alike, which a Verilog netlist cannot hold, so every check that reads the
final netlist stopped. With the nets renamed (commit ``0451090``, CI
passed on it), those checks ran again on the rebuilt lane (``--only``
run)::

    PASS  structure, crossings, equiv, parasitics, gatesim, power, ir
    power: 25.09 mW on the run test=workload, mode func, corner typ_1p20V_25C,
           100 % of 87995 pins annotated
    drop/VDD: 0.10683 % (at most 0.8), 1.28 mV
    drop/VSS: 0.10525 % (at most 0.8), 1.26 mV
    OPEN  rtl  registers: 913 of 3180 registers' next states differ from the RTL
    OPEN  electrical  port_buffers: scan_in[1], scan_out[0], scan_out[1], scan_out[2]

The drop figures are at the lane's own supply pins with ideal sources,
at the workload's power; the 1.25 times margin and the missing fills of
the specification's supply estimate are not yet applied, and the top's
share of the drop is not yet measured. The ``rtl`` check pairs registers
by name and finds 289 on each side with no partner, since synthesis
renumbers some bus registers; the project's equivalence check proves the
placed netlist equal to the RTL. The four scan ports need a buffer at the
port. Neither the rename nor the DRC and LVS of the rebuilt lane has been
repeated in a whole run.
