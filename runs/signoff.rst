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
