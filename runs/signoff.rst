Sign-off runs
=============

Release 2.2
-----------

Release 2.2 is release 2.1 with the register port's repair across a core reset, 17-bit edge
distances for pictures 4095 blocks wide, and the release of ``rst_n`` timed against ``clk``
(``runs/release22.rst``). ``make signoff`` ran on commit ``35fc89d`` from a clean clone and
an empty build folder (run 162, sign-off 1.6d, with CI running beside it for its first
hour), with the bench's twelve runs in both sign-off configurations. Both levels end
SIGNOFF PASS and all 21 project checks pass. The GDS digests (SHA-256) are ``20d1412c`` for
the lane and ``55144091`` for the top, as in run 161 (commit ``356d382``), whose sign-off
ran eleven of the bench's runs and ``wide_picture`` alone. The recorded figures
(``runs/signoff.csv``) are run 161's, unchanged; of the draws, the lane's control draw caught
18 of 20 in run 161 and 17 of 20 now (survivor 97, the latency monitor's start pointer, as
in release 1.1).

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.157 ns (slow), hold +0.056 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed      28.5 mW on the workload
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        15 of 15 items passed    12 runs
    PASS  gatesim      24 of 24 items passed    12 runs on the synthesised and final netlists
    PASS  coverage     3 of 3 items passed      lines 500 of 500, branches 114 of 115
    PASS  mutants      2 of 2 items passed      all 28 of 30 (93 %), control 17 of 20 (85 %)
    PASS  drc          3 of 3 items passed, 982 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, 30 checks::

    PASS  slack        42 of 42 items passed    setup +0.058 ns (slow), hold +0.090 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed      193.4 mW on the workload
    PASS  ir           2 of 2 items passed      drop 0.351 %
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed    12 runs
    PASS  gatesim      24 of 24 items passed    12 runs on the synthesised and final netlists
    PASS  coverage     3 of 3 items passed      lines 1465 of 1465, branches 516 of 520
    PASS  mutants      2 of 2 items passed      all 27 of 30 (90 %), control 20 of 20
    PASS  lvs          12 of 12 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 4417 s
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

Recovery of the release of ``rst_n`` at the core reset synchroniser's stages
(``timing/func/CORNER/setup.rpt``, input delay 5.060 ns from the mean clock arrival)::

    fast_1p32V_m40C   stages[0] +0.633 ns   stages[1] +0.637 ns
    typ_1p20V_25C     stages[0] +0.555 ns   stages[1] +0.559 ns
    slow_1p08V_125C   stages[0] +0.405 ns   stages[1] +0.410 ns

Project checks of run 162 (``build/checks/summary.txt``)::

    pass supply-lane 65s            pass supply-rfc 195s            pass flat-timing 34s
    pass flat-skew 25s              pass flat-clock-parts 26s       pass sram-offsets 22s
    pass trunks-lane 2s             pass trunks-rfc 1s              pass spares-lane 1s
    pass spares-rfc 3s              pass equivalence-final-lane 29s pass equivalence-final-rfc 33s
    pass handoff 123s               pass scan-shift-lane 2s         pass scan-shift-rfc 10s
    pass four-state-rtl 3s          pass four-state-final 11s       pass sim 37s
    pass slow-nets 5s               pass doc-pins 6s                pass exit-report 2s

Flat timing (``build/flat/timing_summary.txt``) and spread (``build/flat/skew_summary.txt``)::

    setup_wns_func_slow_ns 0.064     hold_wns_func_fast_ns 0.062
    clk_spread_slow_ns 0.622         clk_spread_typ_ns 0.450         clk_spread_fast_ns 0.357

The top's worst setup path is the data SRAM ``g_data[4]``'s read into ``g_capture[1]``.
Run 159 (commit ``370a9f4``) ended SIGNOFF PASS for the lane and SIGNOFF FAIL for the top on
one ``sdc`` item (no port entry for the new input delay of ``rst_n``). Run 160 (commit
``492248f``, the same GDS as run 159) ended SIGNOFF PASS at both levels (top +0.050 ns setup,
+0.076 ns hold, 193.2 mW), but the project's flat timing failed on the synchroniser's
recovery check (-0.005 ns), which the tree stage of run 161 mends.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells at both levels (``runs/spares.rst``) and the top's
clock tree evened out on its global routes. ``make signoff`` ran on commit ``bf0de98`` from a
clean clone and an empty build folder (run 153, 66 minutes at 8 threads, sign-off 1.6d, with
CI running beside it). Both levels end SIGNOFF PASS and all 21 project checks pass. The GDS
digests (SHA-256) are ``28f6de17`` for the lane (as in run 142) and ``8106db1d`` for the top.

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.145 ns (slow), hold +0.106 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed      28.3 mW on the workload
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 591 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, 30 checks::

    PASS  slack        42 of 42 items passed    setup +0.096 ns (slow), hold +0.092 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed      192.2 mW on the workload
    PASS  ir           2 of 2 items passed      drop 0.346 % (4.151 mV)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2341 s
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks of run 153 (``build/checks/summary.txt``)::

    pass supply-lane 44s            pass supply-rfc 134s            pass flat-timing 18s
    pass flat-skew 12s              pass flat-clock-parts 16s       pass sram-offsets 16s
    pass trunks-lane 1s             pass trunks-rfc 1s              pass spares-lane 0s
    pass spares-rfc 2s              pass equivalence-final-lane 10s pass equivalence-final-rfc 15s
    pass handoff 67s                pass scan-shift-lane 1s         pass scan-shift-rfc 4s
    pass four-state-rtl 1s          pass four-state-final 5s        pass sim 18s
    pass slow-nets 2s               pass doc-pins 4s                pass exit-report 1s

Flat timing (``build/flat/timing_summary.txt``) and spread (``build/flat/skew_summary.txt``)::

    setup_wns_func_slow_ns 0.094     hold_wns_func_fast_ns 0.082
    clk_spread_slow_ns 0.564         clk_spread_typ_ns 0.429         clk_spread_fast_ns 0.358
    clk_earliest_pin_slow u_block_cache.g_data[7].u_data_sram.u_macro/A_CLK
    clk_latest_pin_slow u_block_cache.u_tag_pipeline.write_word[26]$_DFF_P_/CLK

The top's setup slack is 22 ps below release 2.0's +0.118 ns; its worst path is the tag SRAM's
read into its capture flop ``captured_word[1]`` (5.596 ns of access time with the late derate),
whose SRAM clock now counts from that earliest capture flop. Flat hold at fast is worst on the
input port ``axi_rdata[120]`` into ``u_read_master.rdata_q[120]`` (+0.082 ns), a port budget
path. The hand-off's ``MANIFEST`` names release 2.1 and commit ``bf0de980ac09`` as built,
with ``runs/signoff.csv`` as the file that the sign-off record rewrote.

Run 142 (``make signoff`` of commit ``883b830``, before the top's tree was evened out) ended
with the lane SIGNOFF PASS and the top SIGNOFF FAIL on ``electrical``; it is kept below.

Run 142
~~~~~~~

Release 2.1 is release 2.0 with spare cells at both levels (``runs/spares.rst``). ``make
signoff`` ran on commit ``883b830`` from a clean clone and an empty build folder (run 142, 55
minutes at 8 threads, sign-off 1.6d). The lane ends SIGNOFF PASS; the top ends SIGNOFF FAIL on
``electrical``, and 19 of the 21 project checks pass. The GDS digests (SHA-256) are
``28f6de17`` for the lane and ``959a6f46`` for the top.

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.145 ns (slow), hold +0.106 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed      28.3 mW on the workload
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 568 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

    PASS  slack        42 of 42 items passed    setup +0.031 ns (slow), hold +0.083 ns (fast)
    FAIL  electrical   13 of 19 items passed, 130 s
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_lane0/outer_res_data[26] 0.9519 ns
             (at most 0.8721), u_lane0/outer_res_data[29] 0.9532 ns (at most 0.9025)
        (the same 8 pins at typical and fast, and in the shift mode)
    PASS  power        4 of 4 items passed      193.3 mW on the workload
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2044 s
    SIGNOFF FAIL rfc (not signed off): 29 passed; failed: electrical; not applicable: frozen,
    rebuilt, faults, record

Project checks of run 142 (``build/checks/summary.txt``)::

    pass supply-lane 32s            pass supply-rfc 92s             pass flat-timing 17s
    FAIL flat-skew 11s              pass flat-clock-parts 13s       pass sram-offsets 12s
    pass trunks-lane 1s             pass trunks-rfc 0s              pass spares-lane 1s
    pass spares-rfc 1s              pass equivalence-final-lane 9s  pass equivalence-final-rfc 14s
    pass handoff 58s                pass scan-shift-lane 0s         pass scan-shift-rfc 3s
    pass four-state-rtl 1s          pass four-state-final 4s        pass sim 16s
    pass slow-nets 2s               pass doc-pins 3s                FAIL exit-report 1s

    flat: clock arrival spread over 0.7 ns at slow: clk 0.741 ns
    (latest u_register_file.picture_base[360] at 2.732 ns; 0.466 and 0.300 ns at typical and fast)

Flat timing (``build/flat/timing_summary.txt``)::

    setup_wns_func_slow_ns 0.092     hold_wns_func_slow_ns 0.219
    setup_wns_func_fast_ns 1.327     hold_wns_func_fast_ns 0.033

Release 2.0
-----------

Release 2.0 is the block at 165 MHz (6.060 ns), built again from RTL at both levels
(``runs/closure.rst``). ``make signoff`` ran on commit ``b0cac80`` from a clean clone and an
empty build folder (run 115, 57 minutes at 8 threads): it built both levels, ran ``signoff
run --record`` on the lane and the top (sign-off 1.6d) and then the project's checks. Both
levels end SIGNOFF PASS and all 16 project checks pass. The GDS digests (SHA-256) are
``4ed67b45`` for the lane and ``05a43a0b`` for the top.

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.148 ns (slow), hold +0.101 ns (fast)
    PASS  electrical   19 of 19 items passed    the 1.0 ns transition limit included
    PASS  clocks       10 of 10 items passed    slew 66 ps
    PASS  power        3 of 3 items passed      27.8 mW on the workload
    PASS  ir           2 of 2 items passed      0.123 % at the workload
    PASS  mutants      2 of 2 items passed      all 28 of 30 (93 %), control 18 of 20 (90 %)
    PASS  drc          3 of 3 items passed, 571 s
    PASS  goals        2 of 2 items passed      period 6.06 ns, die area
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, 30 checks::

    PASS  slack        42 of 42 items passed    setup +0.118 ns (slow), hold +0.064 ns (fast)
    PASS  electrical   19 of 19 items passed    the 1.0 ns transition limit included
    PASS  clocks       16 of 16 items passed    11,883 clock pins, port skew 0.108 ns, slew 63 ps
    PASS  power        4 of 4 items passed      192.2 mW on the workload
    PASS  ir           2 of 2 items passed      VDD 0.345 %, VSS 0.365 % at the workload
    PASS  mutants      2 of 2 items passed      all 27 of 30 (90 %), control 20 of 20
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2132 s
    PASS  goals        5 of 5 items passed      period 6.06 ns, die area, the bench's three
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

The survivors of the top's draw are release 1.1's (9, 11 and 19). The lane's are three
mutants of the latency monitor's pointers (0, 28 and 97), which cannot change its reading
while every block takes 7 cycles, and the walker's parity flag without reset (108), whose
start value no output shows.

Project checks of run 115 (``build/checks/summary.txt``)::

    pass supply-lane 41s            pass supply-rfc 131s            pass flat-timing 18s
    pass flat-skew 16s              pass flat-clock-parts 17s       pass trunks-lane 1s
    pass trunks-rfc 0s              pass handoff 72s                pass scan-shift-lane 1s
    pass scan-shift-rfc 3s          pass four-state-rtl 2s          pass four-state-final 4s
    pass sim 20s                    pass slow-nets 2s               pass doc-pins 3s
    pass exit-report 1s

Flat timing (``build/flat/timing_summary.txt``)::

    setup_wns_func_slow_ns 0.107     hold_wns_func_slow_ns 0.190
    setup_wns_func_fast_ns 1.389     hold_wns_func_fast_ns 0.032
    setup_wns_shift_slow_ns 27.211   hold_wns_shift_slow_ns 0.191
    setup_wns_shift_fast_ns 28.701   hold_wns_shift_fast_ns 0.032

The flat clock spread is 0.640, 0.374 and 0.235 ns at slow, typical and fast. The supply
check, at 1.25 times the peak (192.2 + 11.9 mW) with the cells' rails as drawn::

    drop VDD 0.736 %, VSS 0.771 % (lane 0.221 % and 0.168 %); Metal1 0.222 of 0.35 mA/um
    (63 %); Metal5 80 %, TopMetal1 56 %, vias within 20.4 % of their limits
    sign-off's own currents, reported and not judged: Metal1 0.820 (VDD, 234 %) and 0.497 mA/um (VSS)

Release 1.2
-----------

Release 1.2 is release 1.1 with the ECO ``CONTROL.stop_on_error`` on the routed top
(``runs/eco.rst``). ``make signoff`` ran on commit ``0df1bcc`` from a clean clone and an empty
build folder (run 96, 108 minutes at 8 threads): it built release 1.1's two levels, the
patched sources and the ECO, ran ``signoff run --record`` on the lane, the top and the
ECO'd top (sign-off 1.6d) and then the project's checks on both tops. Every level ends
SIGNOFF PASS and all 27 project checks pass. Release 1.1's GDS came out as before (top
``57322f71``, lane ``233dbaa0``); the ECO'd top's is ``9614c94d``. The lane and the top
gave release 1.1's figures again (below, run 90), the lane's control draw with the same
three survivors.

ECO'd top, 31 checks::

    PASS  frozen       7 of 7 items passed      ports, pins, pin order, outline, clock tree,
                                                placement as release 1.1's routed top
    PASS  equiv        6 of 6 items passed      against the patched synthesis
    PASS  rtl          6 of 6 items passed      against the patched RTL
    PASS  bench        16 of 16 items passed    the patched bench
    PASS  slack        42 of 42 items passed    setup +0.143 ns (slow, clk), hold +0.057 ns (fast)
    PASS  clocks       16 of 16 items passed    11,867 clock pins, port skew 0.065 ns, slew 75 ps
    PASS  power        4 of 4 items passed      173.2 mW on the workload
    PASS  ir           2 of 2 items passed      VDD 0.316 %, VSS 0.341 % at the workload
    PASS  mutants      2 of 2 items passed      all 27 of 30 (90 %), control 20 of 20
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed      cells added 77, removed 6, resized 0, moved 0,
                                                nets routed again 197
    SIGNOFF PASS rfc_eco: 31 passed; not applicable: rebuilt, faults, record

The register port's read crossing has +0.436 ns at its worst (``hold_addr[3]`` to
``read_data[10]``), and ``hold_addr`` to ``read_data[11]`` +0.936 ns, against +0.123 ns in
release 1.1. The top's worst setup path is now ``pin_data[36]`` to ``mc_ready`` in the
request queue, on ``clk``, untouched by the ECO (+0.143 ns in release 1.1 too). The
survivors of the top's draw are release 1.1's (9, 11 and 19).

Project checks of run 96 (``build/checks/summary.txt``)::

    pass supply-lane 30s            pass supply-rfc 84s             pass supply-rfc-eco 86s
    pass flat-timing 14s            pass flat-timing-eco 14s        pass flat-skew 12s
    pass flat-skew-eco 11s          pass flat-clock-parts 12s       pass flat-clock-parts-eco 11s
    pass trunks-lane 1s             pass trunks-rfc 0s              pass trunks-rfc-eco 1s
    pass handoff-base 52s           pass handoff-eco 51s            pass scan-shift-lane 1s
    pass scan-shift-rfc 2s          pass scan-shift-rfc-eco 2s      pass four-state-rtl 2s
    pass four-state-rtl-eco 1s      pass four-state-final 3s        pass four-state-final-eco 4s
    pass sim 15s                    pass eco-sim 14s                pass equivalence-eco 5s
    pass slow-nets 3s               pass doc-pins 2s                pass exit-report 1s

Figures of the ECO'd top's supply check, at 1.25 times the peak, with the cells' rails as
drawn, the same to the shown digits as release 1.1's::

    drop VDD 0.653 %, VSS 0.725 %; Metal1 0.196 of 0.35 mA/um (56 %); Metal5 73 %,
    TopMetal1 51 %, vias within 18.7 % of their limits; every segment matched
    sign-off's own currents, reported and not judged: Metal1 0.561 (VDD, 160 %) and 0.509 mA/um (VSS)

Release 1.1
-----------

Release 1.1 is commit ``d586ea8``. ``make signoff`` ran on it once, from an empty build
folder (71 minutes): it built both levels at the pinned 8 threads, ran ``signoff run
signoff/lane.toml --record`` and ``signoff run signoff/rfc.toml --record`` (sign-off 1.6d,
``runs/signoff.csv``) and then the project's own checks. Both levels end SIGNOFF PASS and
every project check passes. A CI run of the same commit from a clean clone (34 passed, 0
failed, 12 minutes) built the layouts from scratch and got the same GDS bytes at both
levels (top ``57322f71``, lane ``233dbaa0``; the lane's is release 1.0's). An earlier
``make signoff`` at ``f40e759`` (run 89), before the scan shift bench's test pin check and
the comments in the functional SDC that refer to it, gave the same GDS and netlists, the
same recorded figures and the same verdicts; the check times below are those of
``d586ea8`` (run 90).

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.390 ns (slow), hold +0.109 ns (fast)
    PASS  clocks       10 of 10 items passed    clock skew 0.200 ns, port skew 0.064 ns, clock slew 62 ps
    PASS  power        3 of 3 items passed      25.01 mW on the workload, typical corner
    PASS  ir           2 of 2 items passed      VDD 0.111 %, VSS 0.102 % at the workload
    PASS  mutants      2 of 2 items passed      all 28 of 30 (93 %), control 17 of 20 (85 %)
    PASS  drc          3 of 3 items passed, 645 s   862 KLayout rules, 0 markers
    PASS  goals        1 of 1 items passed      die_area_um2 1,044,662 (at most 1,045,000)
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lane's survivors are the latency monitor's end pointer (0 stuck at 0, 28 inverted) in
all, and in control the resampler's pass flag and the walker's parity flag without reset
(94, 108) and the monitor's start pointer (97). Every block takes 7 cycles, so the monitor's
pointers cannot change its reading, and neither flag's start value reaches an output
before it is written; the bars are met. Mutant 94 is caught or not according to the
random start state of the gate-level run that judges it; runs 90 and 96 missed it. The lane's bench is locked with release 1.1, so a test that catches it
from every start could only come with a patched bench.

Top (the lanes as hardened blocks), 30 checks::

    PASS  slack        42 of 42 items passed    setup +0.123 ns (slow), hold +0.057 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed    clock skew 0.224 ns, port skew 0.065 ns, clock slew 54 ps
    PASS  power        4 of 4 items passed      173.14 mW on the workload
    PASS  ir           2 of 2 items passed      VDD 0.315 %, VSS 0.341 % at the workload
    PASS  mutants      2 of 2 items passed      all 27 of 30 (90 %), control 20 of 20
    PASS  lvs          12 of 12 items passed, 1033 s   122101 instances, 51261 nets, 478 ports
    PASS  drc          3 of 3 items passed, 2907 s   862 KLayout rules, 0 markers
    PASS  levels       1 of 1 items passed      build/signoff/lane/report.json says PASS
    PASS  goals        4 of 4 items passed      die_area_um2 6,942,410 (at most 6,943,000)
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst setup path is now the register port's read crossing, ``cfg_clk`` to
``clk`` under its 6.666 ns maximum delay, from ``u_register_port.hold_addr[2]`` to
``u_register_file.read_data[11]`` (+0.123 ns). The read-data register stands near the
register port's region, at (2479, 809) um; the read multiplexer's ``a221oi_1`` at
(2131, 491) um drives 71 fF back to it with a 1.43 ns transition. In release 1.0 the top's
worst path had +0.376 ns (on ``clk``), so this path has lost at least 0.25 ns with the
layout changes of runs 84 and 87; run 91 later found run 87's placement region for the
register port to be the cause, and release 1.2's ECO repairs the path (``runs/eco.rst``). The flat ``clk`` timing is +0.383 ns, as in run 87. The
worst hold is the data SRAMs' address at the fast corner (``u_block_cache.access_set[0]``
to ``g_data[3].u_data_sram``, +0.057 ns). The survivors are release 1.0's (9, 11 and 19,
below).

Project checks on the same build (``build/checks/summary.txt``)::

    pass supply-lane 52s       pass supply-rfc 148s       pass flat-timing 19s
    pass flat-skew 16s         pass flat-clock-parts 18s  pass trunks-lane 1s
    pass trunks-rfc 1s         pass handoff 71s           pass scan-shift-lane 1s
    pass scan-shift-rfc 3s     pass four-state-rtl 2s     pass four-state-final 5s
    pass sim 20s               pass doc-pins 3s           pass exit-report 1s

Figures of the supply checks, at 1.25 times the peak, with the cells' rails as drawn::

    lane  drop VDD 0.202 %, VSS 0.175 %; Metal1 0.179 of 0.35 mA/um (51 %); vias within 6.1 %
    top   drop VDD 0.653 %, VSS 0.725 %; Metal1 0.196 of 0.35 mA/um (56 %); Metal5 73 %,
          TopMetal1 51 %, vias within 18.7 % of their limits; every segment matched
    sign-off's own currents, reported and not judged: Metal1 lane 0.149 (VDD) and 0.141 (VSS),
          top 0.561 (VDD, 160 %) and 0.509 mA/um (VSS)

Earlier runs
============

Release 1.0
-----------

Release 1.0 is commit ``8b62756``. ``make signoff`` ran on it once (111 minutes). Its layout
stages were up to date, built at the pinned 8 threads in the same folder from the same
files, and it ran ``signoff run signoff/lane.toml --record`` and ``signoff run
signoff/rfc.toml --record`` (``runs/signoff.csv``), then the project's own checks. Both
levels end SIGNOFF PASS. A CI run of the same commit from a clean clone (34 passed, 0
failed, 1651 s) built the layouts from scratch and got the same GDS bytes at both levels
(top ``73c5cfb1``, lane ``233dbaa0``).

Lane, 29 checks::

    PASS  slack        36 of 36 items passed    setup +0.390 ns (slow), hold +0.109 ns (fast)
    PASS  power        3 of 3 items passed      25.01 mW on the workload, typical corner
    PASS  ir           2 of 2 items passed      0.111 % at the workload
    PASS  mutants      2 of 2 items passed      all 90 %, control 80 %
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  goals        1 of 1 items passed      die_area_um2 1,044,662 (at most 1,045,000)
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lane's draw leaves three survivors in all (the latency monitor's end pointer twice, a
walker stall term) and four in control (a resampler pass flag and the walker's parity flag
without reset, the latency monitor's start pointer twice); its bars are met, and none was
looked at further.

Top (the lanes as hardened blocks), 30 checks::

    PASS  slack        42 of 42 items passed    setup +0.376 ns (slow), hold +0.098 ns (fast)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed    clock skew 0.273 ns, port skew 0.067 ns, clock slew 89 ps
    PASS  power        4 of 4 items passed      173.03 mW on the workload
    PASS  ir           2 of 2 items passed      VDD 0.295 %, VSS 0.312 % at the workload
    PASS  mutants      2 of 2 items passed      all 27 of 30 (90 %), control 20 of 20
    PASS  lvs          12 of 12 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 4794 s   862 KLayout rules, 0 markers
    PASS  levels       1 of 1 items passed      build/signoff/lane/report.json says PASS
    PASS  goals        4 of 4 items passed      die_area_um2 6,942,410 (at most 6,943,000)
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's survivors are the sequencer's done counter, bit 0 of lane 1's count read as 1
(9), the read master's fill flag without reset (11) and the latency monitor's saturation
in lane 2 (19). No bench run can tell the first apart: a lane reports done only after its
last row has left it, so when lane 0 is done lane 1 is within about 8 output rows of its
own end, and a request that reuses the released slots writes them at most one block every
4 cycles and after every block of the requests between; a monitor on a copy of the RTL
with the mutant found no write into a released slot range before lane 1's real done over
the workload, backlog, stall, mixed and slot-sharing runs and five directed variants (the
first came 55 cycles after the early release). The RTL's own assertion
(``done_count != 15``) catches it in simulation; the netlist mutants carry no assertions.
The fill flag's next value in reset is 0 and its only reader is gated by a reset signal
that stays low for hundreds of cycles after reset; the latency path has a fixed length of
7 cycles, so the monitor never reaches 14. The two dispatcher mutants that survived the
earlier control draw (91 and 103) are caught by the backlog run's wait-counter checks.

Project checks on the same build (``build/checks/summary.txt``)::

    pass supply-lane 14s       pass flat-timing 27s       pass flat-skew 21s
    pass flat-clock-parts 22s  pass trunks-lane 1s        pass trunks-rfc 2s
    pass handoff 102s          pass scan-shift-lane 2s    pass scan-shift-rfc 6s
    pass four-state-rtl 2s     pass four-state-final 10s  pass sim 33s
    pass doc-pins 5s           FAIL supply-rfc 43s        FAIL exit-report 1s

supply-rfc fails on the top centre's Metal1 rails (0.745 mA/um against 0.35, open as
``supply-rfc-density-metal1``). exit-report stopped on its own staleness test (the lane's
latency files were older than a content-identical rebuild of its database); after the
lane's abstract stage ran again on that database, with byte-identical views, it wrote
``doc/signoff.rst`` (``runs/README.rst``, run 80). Figures of the supply checks::

    lane  drop VDD 0.139 %, VSS 0.128 %; worst Metal1 0.149 of 0.35 mA/um; worst via 3.5 % of its limit
    top   drop VDD 0.392 %, VSS 0.414 %; Metal1 0.745 of 0.35 mA/um on 760 segments; vias within 19 %;
          Metal5 65 %, TopMetal1 51 % of their limits; every segment matched to a wire or via pad


Lane
----

``signoff run signoff/lane.toml --record`` on the lane of layout run 58, first at commit
``1375790`` and again at commit ``e58fd01`` on the same layout with its GDS written
without timestamps (the figures came out the same; the second run took 25 minutes at 6
worker threads). The first run's check times, at 4 worker threads shared with other runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  crossings    3 of 3 items passed, 128 s
    PASS  placement    3 of 3 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  grid         7 of 7 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   19 of 19 items passed, 383 s
    PASS  corners      12 of 12 items passed, 384 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  routing      6 of 6 items passed, 531 s
    PASS  lvs          10 of 10 items passed, 779 s
    PASS  macros       7 of 7 items passed, 1085 s
    PASS  exceptions   3 of 3 items passed, 1206 s
    PASS  constrained  19 of 19 items passed, 1206 s
    PASS  clocks       10 of 10 items passed, 1206 s
    PASS  sdc          20 of 20 items passed, 1207 s
    PASS  bench        15 of 15 items passed, 1321 s
    PASS  coverage     3 of 3 items passed, 1327 s
    PASS  power        3 of 3 items passed, 1490 s
    PASS  gatesim      24 of 24 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  rtl          7 of 7 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  mutants      2 of 2 items passed, 1925 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Main items::

    setup/func/slow_1p08V_125C   0.72404 ns, SRAM B_DOUT[28] to u_resampler.u_window.read_data_q[0][28]
    hold/func/fast_1p32V_m40C    0.072379 ns        hold/shift/fast_1p32V_m40C  0.072406 ns
    setup/shift/slow_1p08V_125C  1.090749 ns        setup/func/typ_1p20V_25C     1.675566 ns
    power   25.33 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD 0.10525 % (at most 0.8), 1.26 mV      drop/VSS 0.098917 %, 1.19 mV
    rtl     3135 of 3467 registers' next states proved; the resampler's arrays
            ([[retimed]]) rest on random cycles
    clocks  port skew 0.076 ns (slow), clock slew 61 ps (typical)
    deck    862 KLayout rules, 0 markers; LVS 0 opens, 0 shorts

``record`` was written by this run (``runs/signoff.csv``), so it reads not applicable here.

The project's supply check on this run (``make supply-lane SUPPLY_LANE_RUN=...``), which
scales sign-off's drop and segment currents by 1.25 (the lane takes none of the fills'
power, which is spent in the top)::

    drop_VDD_pct 0.13156   drop_VSS_pct 0.12365   (limit 1.0 a level)
    density_Metal1_worst 0.183 mA/um of 0.35     density_Via1_worst 0.0054 mA a cut of 0.14
    density_Metal5_worst 0.042 mA/um of 0.70     density_TopMetal1_worst 0.209 mA/um of 5.25
    over the limits: 0

The kit's LEF gives the cut layers' DCCURRENTDENSITY without a unit; the check reads it
as mA a cut. Read as mA/um2 of cut area, as the LEF standard has it for cut layers, the
lane's Via1 to Via4 stand at 99 % of the 35 % limit.

Top
---

``signoff run signoff/rfc.toml --record`` on the block of layout run 68 (commit
``e58fd01``, the same layout as CI builds at ``9643e5e``), 8 worker threads, 101 minutes,
most of them one KLayout rule set of the DRC on a single core::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  placement    3 of 3 items passed, 170 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  antenna      1 of 1 items passed, 267 s
    PASS  crossings    7 of 7 items passed, 335 s
    PASS  grid         7 of 7 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  parasitics   3 of 3 items passed, 545 s
    PASS  electrical   19 of 19 items passed, 549 s
    PASS  slack        42 of 42 items passed, 571 s
    PASS  corners      12 of 12 items passed, 579 s
    PASS  coverage     3 of 3 items passed, 612 s
    PASS  macros       15 of 15 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 1125 s
    PASS  exceptions   3 of 3 items passed, 1142 s
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  constrained  19 of 19 items passed, 1147 s
    PASS  power        4 of 4 items passed, 1160 s
    PASS  sdc          21 of 21 items passed, 1167 s
    PASS  routing      6 of 6 items passed, 1256 s
    PASS  rtl          6 of 6 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1741 s
    PASS  lvs          12 of 12 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 6041 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, rebuilt, faults, record

Main items::

    setup/func  slow +0.2907 ns   typical +1.3044   fast +1.8508
    hold/func   slow +0.2424 ns   typical +0.1530   fast +0.0835
    setup/shift slow +27.291 ns   hold/shift fast +0.0835 ns
    power   173 mW on the run test=workload (each lane counts with its own 25.33 mW),
            clock 13.8 mW, macros 114.0 mW
    drop/VDD 0.32575 % (at most 0.8), 3.91 mV    drop/VSS 0.319 %, 3.83 mV
    clocks  top's own skew 0.665 ns, latency 2.371 ns, clock slew 87 ps
    deck    862 KLayout rules, 0 markers; LVS compared 124243 instances, 52651 nets and
            478 ports, 0 opens, 0 shorts
    levels  rfc_lane build/signoff/lane/report.json says PASS
    goals   die_area_um2 6.9424e+06 (at most 7e+06), aspect 5.29

The project's supply check on this run (``make supply-rfc``), at 1.25 times the workload's
173.0 mW plus the 10.8 mW of missing fills (factor 1.328)::

    drop_VDD_pct 0.43261   drop_VSS_pct 0.42364   (limit 1.0 a level)
    Metal1      511847   0.59671  0.3500 170.49 %  over 287  mA/um
    Via1..Via4           0.01501  0.1400  10.72 %  over 0    mA/cut
    Metal4                0.14882  0.7000  21.26 %  over 0    mA/um
    Metal5                0.46548  0.7000  66.50 %  over 0    mA/um
    TopVia1               0.07603  0.4900  15.52 %  over 0    mA/cut
    TopMetal1             2.69458  5.2500  51.33 %  over 0    mA/um
    ERROR 20 segments matched to no wire or via
    over the limits: 287, run time 61.2 s, verdict error

The drop is within its share, the Metal1 rails of the top centre are not (open), and the 20
TopMetal1 segments that the script cannot match join the channel straps where a via pad
stands 0.04 um past the strap (open, in the script).

History
-------

Mutants at the top
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
