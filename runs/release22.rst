Release 2.2: the register port across a core reset, the widest pictures, the reset release
==========================================================================================

Release 2.2 is release 2.1 with three repairs. Two change the RTL (the top's register
port, the lane's resample setup) and one the top's constraints. Both levels were laid out
again from synthesis, with the flow of release 2.1 and the changes that the layouts called
for: the top's clock sizing, the core reset synchroniser's clock, and a second repair of
slew and load limits after routing.

Register port across a core reset
---------------------------------

The core reset cleared the front end's acknowledge and ``core_ready`` synchronisers at
once, so that an acknowledge in flight was discarded. Their outputs were data inputs of
``state``, ``request``, ``cfg_ack``, ``cfg_rdata`` and the holding registers, which only
the port reset clears. A clear close to a ``cfg_clk`` edge could let ``state[1]`` take
the new value and ``state[0]`` the old one, which leaves the front end in DONE with
``cfg_ack`` low, or leave ``request`` high in IDLE or RESEND, where the register file
waits for it to fall. Either hangs the port until ``cfg_rst_n``.

A zero-delay simulation at the ports cannot show this, so ``tests/reset_split`` runs the
front end twice: one copy sees every input at once, the other 0.4 ns late, and after each
``cfg_clk`` edge every bit of every front-end flop takes one copy's value or the other's,
at random. Two of every four core resets are asserted within 0.4 ns before an edge. The
bench checks that every access completes, that the core side serves only the access the
host has pending, that ``cfg_ack`` rises only for an access served since the last core
reset, and that a read returns what the core side read. The copy of the front end and
register file from release 2.1 is kept in ``tests/cases/reset_split_before``.

=========== ===================================================== =========================
seeds 1-6   release 2.1's front end and register file             release 2.2
=========== ===================================================== =========================
outcome     fails every seed, after 1 to 16 core resets: five     600 accesses each, 220
            accesses hang (front end in IDLE or RESEND with       to 243 core resets, 166
            ``request`` high), one access is served with the      to 200 edges with a
            previous access's address                             split, no error
=========== ===================================================== =========================

A front end that learns of the core reset only through a synchroniser was tried first
(the front end's synchronisers cleared by the port reset alone). It fails the bench's
``core_reset`` run (four checks), whose reset lands 17 ns before the edge at which ``cfg_ack`` would rise, after
the acknowledge has reached the synchroniser's output: ``cfg_ack`` rose while the core
was in reset, and the write performed before the reset was lost. So the core reset still
clears the first synchroniser pair at once, but only ``cfg_ack`` takes that pair's
outputs. The state machine sees a second pair that only the port reset clears, and sees
``cfg_ack`` one cycle after it rises (``taken``). ``cfg_rdata`` follows the second pair,
so it is whole whenever ``cfg_ack`` rises.

``scripts/reset_crossings.py`` lists, from the RTL, every path from a flop that one reset
clears into a flop that this reset does not clear. In release 2.1 fourteen groups of such
paths had a destination that keeps running across the reset (the front end's state,
``request``, ``cfg_ack``, ``cfg_rdata`` and holding registers behind the two cleared
synchronisers). In release 2.2 two remain, the two cleared synchronisers into ``cfg_ack``,
by design. The listing also names the two places where a destination without a reset is
read in the other clock: the holding registers and the register file's ``read_data``.
Both loaded on a term that rose as its reset cleared the flops behind it (``start`` from
``state == IDLE`` and ``!acknowledge_sync``, ``serve`` from ``!request_low`` and
``!acknowledge``), so an asserting reset could load them. Every term of both now falls
as its reset asserts: ``start`` uses an ``idle`` flop that resets to 0 and an inverted
acknowledge synchroniser, and ``serve`` a non-inverted request synchroniser and an
``armed`` flop. The listing has 2,657 more groups whose destination has no reset, in the
core's clock and under the core reset (datapath registers, SRAM inputs and clock-gate
enables), and 12 in the front end (the pin and holding registers). The core is reset as a whole, so none of those
values is read across a core reset by logic that keeps running; what qualifies each one
after a reset was not examined group by group.

The bench's thirteen runs pass, and so do the sign-off command's bench, coverage and
mutant checks (top 27 of 30 and 20 of 20 in control logic, lane 28 of 30 and 17 of 20).

A picture 4095 blocks wide
--------------------------

``rfc_resample_setup`` formed ``right_distance = width_last - window_low_q`` in 16 signed
bits. At a width of 4095 blocks ``width_last`` is 32759, and with a lane window from
sample -9 the distance 32768 wrapped to -32768, so the window's sample 0 was read from
the right edge's index, a sample outside the window. Both distances are now 17 bits. The
bench's ``wide_picture`` run fails on release 2.1's RTL (304 checks, column 3 of every
lane) and passes on release 2.2's. Every other edge distance, clamp and address sum was
checked against the full ranges of ``PICTURE_SIZE`` and the request fields in
``runs/edge_ranges.rst``; none other overflows.

The release of ``rst_n``
------------------------

The constraints now time the release of ``rst_n`` against ``clk`` (``doc/constraints.rst``):
an input delay of one period less 1 ns gives a recovery check at both stages of the core
reset synchroniser. Like every port budget it counts from the mean clock arrival at the
registers (``at_mean_arrival``), so the release is taken 1 ns before the edge as the
block's registers see it. The first form counted from the clock pin, with sign-off's port
entry set to pin timing; sign-off's lock check refuses that setting outside the locked
limits, since it moves the locked budgets, and CI failed on it.

Counted from the mean, the check had +0.119 ns at sign-off's slow corner on run 159's
layout (``signoff run --only slack``), but the project's flat timing, whose mean takes in
the lanes' registers, read -0.005 ns: the tree clocked the synchroniser's stages 0.39 ns
ahead of the whole block's mean. The top's clock tree stage now puts delay cells ahead of
the stages' clock pins until they are clocked no earlier than the later of the top's own
mean and the lanes' (``flow/rfc/post_cts.tcl``). Its slack at sign-off is in
``runs/signoff.rst`` (Release 2.2).

Layout
------

Both levels were built again from synthesis. The lane met timing at once (its flow gives
+0.172 ns setup at the slow corner and +0.065 ns hold at the fast one, 4 tracks of overflow as
before). The top took five runs to its layout. The figures are the flow's own, at 6.060 ns,
on extracted wires (slow 1.12 times, fast 0.88 times the capacitance), and the offsets are
``make sram-offsets`` (capture flops' mean less the SRAM clock, slow corner).

=== ============================================== ========= ======== ============ ========
run top                                            setup ns  hold ns  SRAM offsets overflow
                                                   (slow)    (fast)   ns           tracks
=== ============================================== ========= ======== ============ ========
154 release 2.1's flow                             -0.137    +0.103   -0.081 to    5
                                                                      0.182
155 clock sizing through gated subtrees            -0.061    +0.096   0.002 to     1
                                                                      0.215
156 155, SRAM driver moved up after routing        +0.001    -0.009   --           --
    (route stage only, not kept)
157 spread bound 0.62 ns, re-choice at 0.03 ns     --        --       --           --
    (tree stage stopped: g_data[5] 0.118 ns
    short of its target)
158 spread bound 0.65 ns, re-choice at 0.03 ns     +0.084    +0.095   0.129 to     2
                                                                      0.320
161 158, the core reset synchroniser clocked no    +0.089    +0.094   0.134 to     1
    earlier than the block's mean, a second                           0.309
    post-route repair of slew and load limits
=== ============================================== ========= ======== ============ ========

Run 154 missed on the data SRAMs' read paths (``g_data[4]`` into ``g_capture[1]``). The SRAMs
may be clocked no more than the spread bound ahead of the top's latest register, and that
register sat behind the lane dispatcher's record clock gates, 2.726 ns on the tree's global
routes against 2.061 ns for the earliest. The tree builder makes a gated subtree of
inverters, and the clock sizing walked buffers only, stopped at the first inverter and sized
nothing. With the sizing taking in inverters and passing through clock gates (run 155) the
latest register came to 2.565 ns, but the targets were still held by the 0.55 ns bound, and
``g_data[6]``, built 0.047 ns short of its target (under the 0.05 ns re-choice threshold),
came out of routing 0.002 ns ahead of its capture flops. Moving its driver one buffer up the
tree after routing (run 156) gained 0.06 ns of a predicted 0.20 ns, and the new load on the
upper net moved the read master's flops into a hold miss, so that step was taken out again.
Run 158 keeps the top's SRAMs within 0.65 ns of the latest register and chooses again any
SRAM 0.03 ns off its target on the global routes. Its flat spread is 0.640 ns at the slow
corner (0.7 ns bound), 0.495 ns typical and 0.417 ns fast, and flat timing gives +0.084 ns
setup (slow) and +0.040 ns hold (fast); the top's tree stage takes 23 minutes,
against about 6 in release 2.1, for its SRAM trials on global routes.

Run 159 was ``make signoff`` of run 158's commit, and run 160 that of the commit that
counts the release of ``rst_n`` from the mean clock arrival; both built run 158's layout
again, byte for byte (GDS ``20d1412c`` for the lane, ``a85c748d`` for the top). Run 160 ends
SIGNOFF PASS at both levels, but the project's flat timing failed on the synchroniser's
recovery check (-0.005 ns, above). The stage that fixed it (run 161) also changed the
top's placement, and the router then took one net of three loads, moved by the hold
repair's placement, on a path twice as long as its global route: 0.192 pF and 1.42 ns of
transition at sign-off's slow corner, against the 1.0 ns limit (``signoff run --only
electrical`` on that layout). The route stage now extracts the routed wires again and
repairs slew and load limits once more, with no timing repair; in run 161 that routes 4
nets again at the top and none in the lane, whose GDS is unchanged. Run 161's flat
spread is 0.622 ns at the slow corner, 0.450 typical and 0.357 fast; flat timing gives
+0.064 ns setup (slow) and +0.062 ns hold (fast), and the synchroniser's recovery
+0.272 ns.


The bench's twelve runs in sign-off (run 162)
---------------------------------------------

The bench had thirteen runs once ``wide_picture`` came in, one over the twelve that the
sign-off command's design check takes, so runs 159 to 161 ran ``mixed`` seed 2 only on the
RTL, in CI. The locked bench now runs ``test_wide_picture`` after ``test_ordering`` in the
``ordering`` run (seed 9), with an invalidate after its table entry is rewritten, and
``runs.txt`` has twelve entries again; both sign-off configurations list all twelve
(commit ``35fc89d``). No RTL, constraint or layout file changed.

With the new bench on release 2.1's RTL (``rtl/`` of ``bf0de98``) the ``ordering`` run fails
with 304 checks, in column 3 of each lane's rows, as ``wide_picture`` did alone; on release
2.2's RTL all twelve runs pass in Verilator (``sh tb/run.sh``, 47 s with the build).

Run 162 was ``make signoff`` of ``35fc89d`` from a clean clone (146 minutes at 8
threads, with CI of the same commit beside it for its first hour). It built both layouts
again byte for byte (GDS ``20d1412c`` for the lane, ``55144091`` for the top, as in run 161)
and ends SIGNOFF PASS at both levels, with all 21 project checks passing. The sign-off
command's bench, gate-level (synthesised and final netlists, four start states each),
coverage and mutant checks now take all twelve runs at both levels. Their figures:

===== ========================= ========================== ======================
level bench and gate-level runs coverage (lines, branches) mutants (all, control)
===== ========================= ========================== ======================
lane  12 of 12; 24 of 24        500 of 500; 114 of 115     28 of 30; 17 of 20
top   12 of 12; 24 of 24        1465 of 1465; 516 of 520   27 of 30; 20 of 20
===== ========================= ========================== ======================

The top's survivors are those of every earlier release (9, 11 and 19). The lane's control
draw catches 17 of 20 (18 in run 161): its survivors are the resampler's pass flag and the
walker's parity flag without reset (94, 108) and the latency monitor's start pointer (97),
the same three as in release 1.1 (``runs/signoff.rst``); the bar is 70 %. Slack, power,
drop and the flat figures equal run 161's, on the same layouts.

The top's hand-off manifest in runs 161 and 162 named release 2.1, the release setting of
the hand-off rules not having been moved on; from commit ``d6c018c`` it names release 2.2.
``make handoff`` at ``d146b90`` on run 162's build wrote the same views (top GDS
``55144091``) under a manifest that names release 2.2, and its read-back checks passed.
