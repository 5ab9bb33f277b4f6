Closure of release 2.0 at 6.060 ns
==================================

Release 2.0 is the block at 165 MHz: ``clk`` at 6.060 ns at the slow corner, with
release 1.2's function and cycle behaviour, outline, pins and taps. Both levels are built
again from RTL. The path inventory of release 1.2's layouts at 6.060 ns
(``runs/inventory.rst``, run 97) showed what had to change: the SRAMs' read paths failed
in every view (lane worst -0.223 ns, 554 endpoints flat), beside a few weak drivers, two
port paths and one adder path in the block sequencer. No path into an SRAM, crossing or
long wire failed. Each run below was judged at global route and on the routed layout; all
of them ran the flow at 8 threads.

Changes, each at its cause
--------------------------

================================= ========================================================
group                             change
================================= ========================================================
SRAM read (inventory: all views)  SRAM clocks 0.30 ns ahead of their capture flops at both
                                  levels (doc/floorplan.rst, SRAM clock offset)
unit logic, request queue         a size bit per picture written with the table, and the
(``pin_data`` to ``mc_ready``,    room test with both sums formed ahead of ``push``
-0.164 ns in run 97)              (``rfc_request_queue``, ``rfc_register_file``)
weak drivers (258 nets over       a 1.0 ns transition limit on every net in the
1.0 ns at the top)                constraints, which the repairs meet
register port crossing            each crossing bounded by one period of its capturing
                                  clock, derived from the handshake (doc/constraints.rst)
register port placement           the held address and write flag go with the read decode,
                                  out of the port's region (``flow/rfc/regions.tcl``)
global route at the tag SRAM      half density beside the tag SRAM's ends
                                  (``flow/rfc/macros.tcl``)
global route at the die's ends    ties of the outer lanes' idle inputs kept from the
                                  repairs and shared eight pins a cell
                                  (``flow/common/post_cts.tcl``, ``flow/rfc/ties.tcl``)
================================= ========================================================

The block sequencer's adder (``row_address`` plus ``stride``, -0.198 ns in the inventory)
needed no change: synthesis at 6.060 ns builds it fast enough, and its registers have
+0.701 ns in run 115's routed top. There, the request queue's ``mc_ready`` has 3.0 ns to
spare, and the register port's read crossing, from ``hold_addr`` to ``read_data``, +0.690
ns against its 6.060 ns bound (release 1.2: +0.436 ns against 6.666 ns after the ECO's
buffers).

Runs
----

Slack is the flow's at the slow corner (setup) and the fast corner (hold) on the routed,
extracted layout, and overflow the global route's after repair, in tracks.

=== ====================================== ============ ============ ============ ===========
run change                                 lane setup / top setup /  overflow     SRAM offset
                                           hold ns      hold ns      lane / top   ns
=== ====================================== ============ ============ ============ ===========
98  request queue, constraints at 6.060    -0.105 /     (stopped at  3 / 2        none
    ns, no offset                          +0.104       global
                                                        route,
                                                        -0.189)
99  offset 0.25 ns against the registers'  +0.080 /     +0.181 /     6 / 2        0.24-0.25,
    mean                                   +0.109       +0.094                    0.27-0.35
100 0.30 ns against each SRAM's capture    --           (stopped at  --           0.29-0.43
    flops, drivers kept from repair, 0.1                the 0.1 ns
    ns window; register port region by                  window)
    data flow
101 drivers chosen again when 0.05 ns off  +0.094 /     +0.070 /     5 / 3        0.25-0.31,
                                           +0.105       +0.073                    0.27-0.32
102 ties kept from repair; drivers on the  --           (stopped at  --           --
    capture flops' branch                               global
                                                        route)
103 antenna diodes join kept ties          +0.125 /     +0.225 /     4 / 10       0.22-0.40,
                                           +0.099       +0.082                    0.30-0.31
104 half density round the tag SRAM's      --           (stopped in  --           --
    lower corners                                       placement)
105 bands beside its ends only             --           (stopped in  --           --
                                                        placement)
106 capture flops kept out of the bands    +0.125 /     +0.102 /     4 / 7        as 103
                                           +0.099       +0.091
107 outer lanes' ties shared (the placement as 106         as 106       as 106       as 106
    stage did not rerun, see below)
108 107 with placement rerun               +0.125 /     +0.148 /     4 / 7        as 103
                                           +0.099       +0.087
109 shared ties kept from the repairs      +0.125 /     +0.196 /     4 / 0        as 103
                                           +0.099       +0.095
110 half density beside the lane's pairs'  +0.163 /     (not         4 / --       --
    east ends (trial, not kept)            +0.108       judged)
111 shared ties moved above their pins     +0.125 /     +0.171 /     4 / 1        as 103
                                           +0.099       +0.101
112 tag SRAM's bands along its whole ends  +0.125 /     +0.110 /     4 / 0        as 103
                                           +0.099       +0.092
113 SRAM clocks within 0.5 ns of the       +0.125 /     +0.107 /     4 / 1        0.22-0.40,
    latest register                        +0.099       +0.067                    0.26-0.33
114 tag SRAM's west edge on the 7.2 um     +0.125 /     +0.125 /     4 / 2        as 113
    grid (not kept)                        +0.099       +0.017
115 113 at ``b0cac80``, ``make signoff``    +0.125 /     +0.107 /     4 / 1        as 113
    from a clean clone                     +0.099       +0.067
=== ====================================== ============ ============ ============ ===========

Run 98 shows the SRAM reads as the only misses in the lane, and the top failing global
route before routing. Run 99 closed both levels in the flow with the offset; flat timing of
run 99 gave setup +0.080 ns and hold +0.067 ns, a clock spread of 0.536 ns at slow, and no
net over 1.0 ns (239 in release 1.2). Its offsets against the registers' mean had left the
tag SRAM 0.036 ns short before any derate, which the independent review of the plan showed
(doc/design_review.rst, C1); run 100 measures the offset against each SRAM's own capture
flops. Run 101's ``signoff run --only slack,electrical,clocks,sdc`` passed at both levels
(lane setup +0.080 ns, hold +0.106 ns; top +0.082 ns and +0.083 ns), with flat timing at
+0.070 ns and +0.078 ns and a spread of 0.576 ns. The tag SRAM's read path limited the
top there (+0.070 ns): its driver hung on a net that split from its capture flops high in
the tree, so the derates of about 2 ns of unshared latency cost it 0.13 ns. From run 102
the drivers prefer the capture flops' branch, and run 103's tag read path has +0.225 ns.

The global route at the top overflowed by 2 to 10 tracks up to run 108, at the tag SRAM's
south-west corner and in the die's end margins; the detailed route ended with no violation
each time. At the tag SRAM the wires of its westmost pins turn past the register file's
picture table. In the end margins each of the outer lanes' some 38 tied pins had its own
tie cell, and the repairs buffered or cloned some of them. Run 107 shared the ties, but its
placement hook is read at placement, which the build did not count among placement's
inputs, so placement did not run again (``tools/tools.mk`` now counts it); in run 108 the
repairs cloned the shared ties back to a cell a pin. Kept from the repairs (run 109), the
ties cleared the end margins and the top routed with no overflow, but global placement had
left one shared tie in the channel beside lane 0 with 2.9 mm of wire and 1.17 ns of
transition, which sign-off's slew check failed at twelve lane pins; run 111 moves the ties
above their pins. Run 112 routed with no overflow, with a clock spread of 0.711 ns, which
run 113 bounds (doc/floorplan.rst); its route leaves 1 track at the tag SRAM's north-west
corner, in the gcell that the SRAM's edge cuts. Run 114 put that edge on the global
route's grid, which moved 2 tracks to the north-west SRAM pair's channel mouth and took
the fast corner's hold to +0.017 ns, so it was not kept. The remaining track is an open
item (``flow-rfc-grt-overflow``), as the lane's 4 tracks beside its SRAM pairs' east
corners are (``flow-lane-grt-overflow``); run 110's half density there moved them to the
other corners.

The lane's worst path outside the SRAM reads is the resampler's vertical filter (+0.152 ns,
run 103), so the unpacker and reconstruction, which the plan put by the inner edge, are not
on a limiting path at 6.060 ns either, and their placement regions stay off.

Run 115 is ``make signoff`` of ``b0cac80`` from a clean clone (57 minutes). It repeats run
113's figures, and both levels end SIGNOFF PASS at 6.060 ns: the lane with setup +0.148 ns
and hold +0.101 ns, the top with +0.118 ns and +0.064 ns, flat timing with +0.107 ns and
+0.032 ns and a clock spread of 0.640 ns; all 16 project checks pass (``runs/signoff.rst``).

