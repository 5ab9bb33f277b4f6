Layout runs
===========

These are the runs that built the flow and placed both levels, at the slow corner
(1.08 V, 125 C), with scan flops, clock gates, 5 % derates and the SDC's uncertainty,
before clock tree synthesis. All ran at 4 threads. Setup slack is given three ways: with
the flow's SDC, which leaves ``scan_en`` and ``test_mode`` free (flow); with both held at
0, as sign-off's functional mode does (func); and the same without paths from ``scan_in``
(func, no scan_in). TNS is the flow's, hold the functional worst hold slack with ideal
clocks (recorded from run 14 on). Cells are the level's whole standard-cell area;
utilisation counts cells over the core less the macros, at the top over the top centre.
Overflow is the last global placement's; before run 12 it was 0.0985 to 0.1000 in every
run, the placer's stopping point, and is given as 0.10 where no closer figure was kept.

=== ===== ============================== ======= ======== ======== ======== ====== ====== ======== ======= =====
run level input                          reached flow     func     func, no flow   hold   overflow cells   util
                                                 WNS ns   WNS ns   scan_in  TNS ns ns              um2 (k) %
=== ===== ============================== ======= ======== ======== ======== ====== ====== ======== ======= =====
1   lane  stand-in RTL, 1150 x 1070      placed  -0.607   --       --       -4.43  --     0.10     185     22.4
2   lane  RTL, 1150 x 1070               placed  -0.124   --       --       -1.42  --     0.10     408     49.4
3   lane  980 wide, capture flops fixed  placed  -3.548   --       --       -1519  --     0.10     410     63.5
4   lane  scan_en tree                   placed  -0.023   --       --       -0.05  --     0.10     414     64.1
5   lane  990 wide                       placed  -0.018   +0.063   --       -0.05  --     0.10     414     63.0
6   lane  RTL of 16:55                   placed  +0.220   +0.432   +0.432   0      --     0.0996   404     61.7
7   rfc   top centre 2090 wide           failed  --       --       --       --     --     --       --      --
8   rfc   capture flops kept off lanes   placed  -6.379   -4.219   +0.394   -885   --     0.10     1107    62.2
9   rfc   lanes' timing views read       placed  -5.990   -4.146   +0.210   -898   --     0.10     1105    62.0
10  rfc   SDC of 17:23                   placed  -4.143   -4.143   -0.115   -44.3  --     0.10     1107    62.1
11  rfc   keep-outs round the lanes      placed  -4.149   -4.149   +0.294   -15.7  --     0.0985   1106    62.1
12  lane  976.32 wide                    placed  -0.194   +0.336   +0.336   -0.39  --     0.0998   404     63.0
13  rfc   6061.44 x 1145.34, RTL of      placed  -2.660   +0.103   +0.103   -36.8  --     0.0983   1062    61.7
          17:50, SDC with chain 3 on
          cfg_clk
14  lane  scan_en tree through inverter  placed  +0.073   +0.321   +0.321   0      -0.157 0.0998   404     63.0
          pairs
15  rfc   lanes' scan_en branch          placed  -1.746   -0.013   -0.013   -7.04  --     0.0988   1063    61.8
16  rfc   lanes' scan ports at the near  placed  -1.888   +0.297   +0.297   -6.45  -0.509 0.0994   1062    61.7
          ends of the north gap
17  lane  region for unpacker and        placed  +0.010   +0.245   +0.245   0      -0.334 0.0989   406     63.2
          reconstruction, whole band
18  rfc   lane of run 17                 placed  -1.960   +0.377   +0.377   -12.8  -0.554 0.0985   1061    61.7
19  lane  region cut to 65 %             placed  +0.017   +0.461   +0.461   0      -0.184 0.0982   406     63.3
=== ===== ============================== ======= ======== ======== ======== ====== ====== ======== ======= =====

Runs 14 and 16 were built again from an empty build folder, as CI builds them, and came
out the same, figure for figure. The lane's current layout is run 33 (lane floorplan for
routing, below; pictures ``lane_placed.png`` and ``lane_routed.png``). The top's picture
``rfc_placed.png`` is the top placed with run 33's lane, as CI built it at commit
``8f7e40e``; it gives a flow WNS of
-2.326 ns, a func WNS of +0.186 ns (no scan_in paths alike), hold -0.562 ns, 45,404 cells and
61.7 % in the top centre. Runs 17 to 19 tried
the placement regions and are not kept (record below). Over the whole core less macros
the top's utilisation is 46.2 %.

=========== ====================== ================ ============= ========== ========
level       die (um)               area (mm2)       aspect        util (%)   cells
=========== ====================== ================ ============= ========== ========
lane        976.32 x 1070.00       1.045            1 : 1.10      63.0       23,354
top         6061.44 x 1145.34      6.942            5.29 : 1      61.7       45,507
=========== ====================== ================ ============= ========== ========

Cell counts
-----------

========= ================= ========== ============ ===============
level     first synthesis   registers  placed cells planned cells
========= ================= ========== ============ ===============
lane      20,606            3,418      23,399       about 28,000
top       37,116            12,376     47,055       about 18,000
========= ================= ========== ============ ===============

The lane's RTL later synthesised to 19,710 cells (3,472 registers), which runs 6 and 11
use, so the block holds 4 x 19,710 + 37,116 = 115,956 cells at synthesis against about
130,000 planned. The counts include the SRAMs and clock gates. The top's very first
synthesis, with the test pins left free in its SDC, gave 37,293; synthesis now runs in
the functional mode. ``RESAMPLER_COLUMNS`` is 4, the top of its range, so raising it
cannot bring the block nearer 130,000. The top's own logic is twice its plan, mostly the lane dispatcher (3,629 registers), the register file (1,535),
the output assembler (1,508), the dispatch queue (1,472) and the read master (1,326).
With four command records in the lane dispatcher (runs 13 on) the top synthesises to
36,034 cells, 11,853 of them registers (36,048 with the 990 um lane's abstract, which
synthesis reads for its wire estimate), and places as 45,507 cells (run 16).

Records
-------

Run 2, lane size. At the planned 1150 x 1070 um the lane held 407,756 um2 of cells,
49.4 %. For 63 % the width became 980 um, then 990 um after run 4 (floorplan
description). Its worst path ran from an SRAM's read data, 5.525 ns after the clock,
over a long wire (0.13 pF) to its capture flop::

    u_line_buffer.g_bank[1].g_half[0].u_sram.u_macro/B_DOUT[15]   5.525
    max_cap6669/X (sg13g2_buf_2)                                   5.889
    u_resampler.u_window.read_data_q[1][15]$_DFF_P_/D              6.257   slack -0.124

From run 3 on, every flop that an SRAM output drives alone is fixed in the pin channel in
front of its pin before global placement; these paths then met.

Run 3, scan_en. With ``scan_en`` stitched straight to 3,551 flops, repair built a chain
of about 30 buffers to the fixed capture flops, and ``scan_en`` reached their SCE pins
3.5 ns late. The stitching script now builds a tree by location, at most eight loads a
net (run 4: -0.023 ns). At 990 um the worst path (-0.185 ns) still ran through
synthesis's own buffer from ``scan_en`` to 31 clock gates; the tree now takes those gates
as its own loads and removes that buffer (run 5: -0.018 ns).

Run 7, top. Detailed placement failed (DPL-0033): capture flops of the data SRAMs had
been fixed in rows over the lanes, which existed before the rows were cut. They now keep
off every macro and its keep-out.

Run 8, top supply. The floorplan check's ``check_power_grid`` found ``u_lane1`` and
``u_lane3`` unconnected (PSM-0069): the risers of a lane were skipped when another lane
of the same orientation had drawn the same shape. Fixed before run 9; the check passes.

Run 9, top timing. The top had read no timing view of the lanes until this run, so the
lane pins were unconstrained in runs 7 and 8. The functional worst path is a scan path::

    scan_in[3] (in, clk)                                          23.220
    u_register_port.cfg_wdata_q[30]$_DFF_P_/SCD (cfg_clk)         23.507   slack -4.146

``scan_in[3]`` feeds the ``cfg_clk`` chain but is constrained on ``clk``, and the scan
input is timed even with ``scan_en`` held at 0. The flow's worst paths (-5.99 ns) are
likewise ``test_mode`` and ``scan_en`` reaching ``cfg_clk`` registers' reset and scan
enable pins with a ``clk`` budget. Without paths from ``scan_in``, the functional worst
slack is +0.210 ns. Both are for the constraints, not the RTL. The SDC of 17:23 bounds
``scan_en`` and ``test_mode`` into ``cfg_clk`` by a delay limit instead, which took the
flow's worst slack to -4.15 ns (runs 10 and 11); the ``scan_in[3]`` path remains. In
run 10 the next one was lane 3's ``scan_out[0]`` to the top's ``scan_out[13]``, about 2 mm of
wire behind two buffers, at -0.115 ns; in run 11 it met, and the functional worst slack
without ``scan_in`` is +0.294 ns, with nothing else failing.

Run 10, top check. With a new SDC from the constraints, the check failed twice: 68
repair buffers stood in the channels within 5 um of a lane, since only the SRAMs had
keep-outs, and pdngen had left supply pins where the top centre's straps met the die's
edge, which dangled once the straps were cut back (``check_power_grid``, PSM-0038 and
PSM-0069). The lanes now have keep-outs, and the taps are the only supply pins (run 11).

Determinism. The lane was placed twice from the same inputs at 4 threads; every
database and the DEF had the same SHA-256. Runs 14 and 16 were built once in the
working build folder and once from an empty one; both DEFs and the lane's typical view
compared equal byte for byte.

Run 12, lane at 63 %. The lane was sized from run 6's 404,455 um2 to 976.32 um (floorplan
description) and held 404,297 um2, 63.0 %. Its flow slack fell to -0.194 ns, on
``scan_en`` reaching the resampler's window flops (SCE); the functional slack was
+0.336 ns.

Run 13, top under 7 mm2. With the lanes at 976.32 um, the top centre at 2036 um, the north
corridor at 49.34 um and the south corridor at 26 um, the block measured 6061.44 x
1145.34 um, 6,942,410 um2, with the top centre at 61.7 %. The functional worst slack was
+0.103 ns. The flow's was -2.660 ns, on the lanes' ``scan_en`` pins::

    u_lane3/scan_en (rfc_lane)              3.60    6.26   -2.66 (VIOLATED)
    u_lane0/scan_en (rfc_lane)              3.58    5.97   -2.38 (VIOLATED)

The floorplan's timing repair had put inverter pairs on ``scan_en``, which the stitching
script did not follow, so the lanes' pins and hundreds of flops stayed behind them while
the script built its own tree for the rest. It now takes inverter pairs off with the
buffers (run 14: the lane's flow slack went to +0.073 ns), and at the top it hangs the
lanes' pins on a buffer of their own at the port (run 15: -1.746 ns). ``scan_out[13]``,
lane 3's chain, then missed by 0.013 ns in the functional mode, since its top pin stood
in the west half of the north gap; the lanes' scan ports now sit at the end of the gap
nearer their lane (run 16: functional +0.297 ns).

Run 16, what is left. The flow's worst paths all start at ``scan_en`` or ``test_mode``,
which its SDC gives a 3.0 ns input delay on ``clk``: the lanes' ``scan_en`` (-1.89 to
-0.65 ns, 2 to 2.5 mm of wire against the lanes' 3.6 ns budget), ``test_mode`` through
the reset bypass to the lanes' ``rst_n`` and their reset stages (-0.39 ns) and to the tag
pipeline's resets (-0.2 ns). Sign-off's modes hold both pins by case analysis, so none of
these is timed there; placement has not run timing repair yet, which comes after the
clock tree. Hold (-0.509 ns) is into the tag SRAM's data pins, with ideal clocks.

Runs 17 to 19, placement regions. The floorplan plan keeps the unpacker and the row
reconstruction by the inner edge and the resampler in the mid band, where the placer had
put them the other way round (run 14: unpacker registers centred at x = 164 um,
resampler at x = 707 um). Only registers keep their module's name, so a region holds
registers alone, and the placer closes every region to all other cells.
Regions for both groups over the whole mid band and inner column left the rest no room
(GPL-0303). A region for the unpacker's and reconstruction's 1,134 registers over the
free column at mid-band height (run 17) put them at x = 836 and 769 um and the resampler
at x = 466 um, as planned, and timing held. Cut to hold them at 65 % (run 19, 242 um high)
it held better still. The clock tree and global route of each told against it (stock
tree, ``CTS_CLUSTER_SIZE`` 8, ``HOLD_SLACK_MARGIN`` 0.1, about a minute each):

=================== ============ ================ ============ ============== ==========
lane                wire (um)    overflow tracks  over 100 %   worst spot     flow slack
                                                               (um)           after tree
=================== ============ ================ ============ ============== ==========
no region (run 14)  1,858,293    699              0.4 % of die (0, 749)       +0.486
region, whole band  2,159,078    4887             3.2 %        (0, 259)       +0.067
region at 65 %      2,043,151    2631             1.0 %        (0, 187)       +0.126
=================== ============ ================ ============ ============== ==========

The regions stay off (``LANE_REGIONS`` = 0 in the lane's settings). Even without them the
lane's global route overflows on Metal2 and Metal3, worst at the west edge, and the
detailed route has not been tried.

Clock tree and global route of the lane
---------------------------------------

These runs take the lane of run 14 through the clock tree (``make cts-lane``) and the global
route (``make grt-lane``), at 4 threads in a build folder of their own. Slacks are the
functional mode's worst, each corner in a session of its own, on wires estimated from the
placement; the global route's line also gives the flow's slack on the global routes
(routes). Overflow is in tracks, from the first full route and after the repairs.

The tree takes leaves of at most 8 sinks and no rule of its own; after it the SDC is read
again with the tree built, timing is repaired with a hold margin of 0.1 ns, and the 165
trunk nets above the leaf buffers (of 665 clock nets) get a rule of double width and
spacing. It built 625 buffers, 937.7 to 1308.2 ps of latency and 370.5 ps of skew, with
the largest slew at a register 100.9 ps (slow corner). The SRAMs' clocks were left to the
tree, since the read paths met with 0.69 ns to spare. Before the global route each of the
lane's 185 inputs gets an antenna diode.

=== =============================== ====== ======= ======= ======= ======= ======== ====== ====== ======
run stage and change                setup  hold    setup   hold    cells   overflow wire   util   time
                                    slow   slow    fast    fast            first /  (mm)   %      (s)
                                    ns     ns      ns      ns              after
=== =============================== ====== ======= ======= ======= ======= ======== ====== ====== ======
20  tree                            +0.687 +0.261  +2.035  +0.108  23,843  --       --     64.0   23
21  global route, 30 rounds         +0.698 +0.144  +2.035  +0.060  24,239  865/637  1.855  64.5   26
22  global route, 150 rounds        +0.698 +0.088  +2.035  +0.061  24,245  714/594  1.858  64.6   40
    (routes)                        +1.392 +0.282  +2.320  +0.100
=== =============================== ====== ======= ======= ======= ======= ======== ====== ====== ======

Cause of the overflow. The congestion report of run 21 puts it in two places. At the east
mouths of the two SRAM pin channels (x = 600 to 700 um, y = 144 to 180 and 886 to 926 um)
the wires run flat and overflow Metal3 and Metal5. All along the west edge, in the 4.8 um
strip between the die's edge and the SRAM pairs (x = 0 to 7.2 um), they run upright over
the pairs' height; the tightest gcell there is at 133 %. The nets in both places are the
SRAMs' data: write data and masks from the row reconstruction, and the capture flops'
outputs to the resampler window. Their logic stands in the west half of the mid band
(x = 80 to 400 um), straight across an SRAM from the channel that it serves, for
example::

    net4778  rebuffer4779/Y (102, 336)  ->  rebuffer4780/A (105, 911), rebuffer4778/A (104, 166)
    u_resampler.u_window.read_data_q[1][34]  flop Q (34, 147)  ->  _20838_/B1 (380, 378)

The SRAMs block Metal1 to Metal4 and their pins span 700 um of the channel, so such a net
can only leave the channel by its east mouth, 1 mm round, or by the 4.8 um strip at the
die's edge, which has about 11 tracks. From the SRAMs' pins we estimate about 200 such nets
a channel, against about 128 flat tracks in a 40 um mouth at the flow's layer adjustments.

Fixes tried, each judged at the global route (the same stages from synthesis on, with the
changes named; runs 23 to 26 with 30 rounds of the router):

=== =================================== =========== ======== ======== ==========================
run change                              overflow    setup    hold     where the overflow stays
                                        first/after slow ns  fast ns
=== =================================== =========== ======== ======== ==========================
23  core 24.96 um from the west edge    786/732     +0.559   +0.114   west strip, upright
    (strip of 20 um without rows)
24  channels 60 um                      521/333     +0.662   +0.104   west strip, upright
25  channels 60 um, core 15.36 um in    1209/958    +0.413   +0.110   west strip, upright
26  channels 50 um, core 24.96 um in,   1501/1028   +0.578   +0.104   west strip, upright
    strip without upright capacity
27  channels 60 um, placement regions,  4816/4723   +0.298   +0.099   mid band by the free
    150 rounds                                                        column, flat
28  channels 80 um, 150 rounds          250/173     +0.364   +0.071   west strip and beside
                                                                      the north mouth, upright
=== =================================== =========== ======== ======== ==========================

A wider strip at the west edge takes the flat overflow away from the mouths, but the router
then sends more nets round the west end than the strip holds, the wider the more (runs 23
and 25), and utilisation rises to 65.4 % at placement. Taking the strip's upright capacity
away (run 26, ``set_global_routing_region_adjustment`` at 1.0 on Metal2 and Metal4) left the
nets there, so the overflow rose. Wider channels help most: at 80 um, with 150 rounds of
the router, 250 tracks overflow at first and 173 after repair, with the mid band still
351 um high against the 273 um that the inner pins need. A global route of run 24's
placement without timing, alone, gave 214 tracks after 150 rounds against 521 in the flow
with 30. None reached zero, so the detailed route was not started. The lane's settings
keep 40 um channels and the 4.8 um margin, and take the 150 rounds (run 22).

What is left, in our reading: the channels' logic must stand by the mouths, or the
channels must get a second mouth that the router can use. Each SRAM pair could also face its
inner SRAM's pins to the mid band (the south pair's upper SRAM MX, the north pair's lower
one R0), so that only the outer SRAM's pins lie in a channel; that changes the pair
orientations that the floorplan description and its check fix, so it was not tried.

Not run in runs 20 to 28: the detailed route, the final stage and its GDS, the routed
picture and the views from a routed lane (``route-lane`` and ``final-lane`` first ran on
run 33, below), and
``abstract-lane`` still writes the views from the placement (``ABSTRACT_STAGE`` = place),
so ``ci-flow`` is unchanged.

Lane floorplan for routing
--------------------------

Runs 29 to 57 change the lane's floorplan so that its global route closes, each from
synthesis in a build folder of its own at 4 threads, judged at the global route with the
columns of the table above (slacks here from the global-route stage's own report, on wires
estimated from the placement). The cause found in runs 21 and 22 holds: no wire crosses an
SRAM upright, so every net between a channel and the logic leaves by a mouth. On the
placement of run 33, 174 nets join the south channel's pins and cells to cells outside it
(166 on run 14's). A 40 um mouth has 95 Metal3 and 95 Metal5 tracks, of which the router
counts 47 and 81 at the shared adjustments (0.5 and 0.15), so one mouth cannot carry them
and two can.

Centring the pairs across the lane opens both mouths. On its own (run 29) it gave 1108
tracks, worse than run 22, crowding both mouths of the south channel; that run also lacked
the keep-out at the SRAMs' west ends, and, as run 54 shows, the placer puts logic of the
mid band into the channels' free rows, whose nets must leave by the mouths too. Soft blockages over the
channels keep that logic out. With the pairs flush west they change little (run 30, 616
tracks, all in the west strip); with the pairs centred they leave 106 tracks (run 31), no
longer at the channels but in crowded spots of the mid band and where the columns meet it.
Taken out of run 33 (run 54), the two channels hold 367 cells besides the capture flops and
tie cells, against 134 with them, 260 nets leave the south channel against 174,
and 42 tracks overflow against 1. A target density of 0.75 and the global route's Metal2
and Metal3 adjustments at 0.4 and 0.3, in placement and routing alike, bring run 31 down
to 3 tracks at first and 1 after repair (run 33, kept):

=== ===================================== =========== ======== ======== ============================
run change                                overflow    setup    hold     tightest spot (um), fill
                                          first/after slow ns  fast ns
=== ===================================== =========== ======== ======== ============================
22  before: pairs flush west, 150 rounds  714/594     +0.698   +0.061   west strip, east mouths
29  pairs centred                         1156/1108   +0.587   +0.100   (778, 158), 126 %, both
                                                                        mouths of the south channel
30  pairs flush west, channels closed     794/616     +0.654   +0.045   (0, 187), 133 %, west strip
31  pairs centred, channels closed        112/106     +0.607   +0.111   (202, 504), 104 %, mid band
32  31 and target density 0.75            43/35       +0.691   +0.108   (245, 518), 101 %
33  32 and adjustments 0.4 and 0.3        3/1         +0.750   +0.110   (187, 533), 102 %
=== ===================================== =========== ======== ======== ============================

The single track left after repair lies on one gcell edge; the router reports every such
edge with free tracks (GRT-9010), and the detailed route of run 33 has no violation:

    [INFO DRT-0199]   Number of violations = 366.   (first pass; then 24, 16, 9, 5)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.

It took 17 s, and the final stage (fill, GDS) and the router's check of the filled layout
(0 violations) followed. The picture ``lane_routed.png`` shows it. After the detailed route,
on extracted wires, setup is +0.776 ns (slow) and +2.022 ns (fast), hold +0.147 ns (slow)
and +0.069 ns (fast); the lane holds 24,691 cells, 64.9 % after the tree and repairs. The
tree built 679 clock cells, 1167.2 to 1546.0 ps of latency and 378.8 ps of skew.

The rest of the sweep, on run 31 (density, Metal2 and Metal3 adjustments, Metal4 and Metal5
at 0.15 unless named; ``router`` means the global route alone, with placement at 0.65 and
0.5):

=== =================================================== =========== ======== ======== ===============
run change                                              overflow    setup    hold     tightest spot
                                                        first/after slow ns  fast ns  (um)
=== =================================================== =========== ======== ======== ===============
34  0.68, 0.55 and 0.45                                 47/45       +0.449   +0.103   (202, 504)
35  0.68, 0.5 and 0.4                                   42/26       +0.596   +0.110   (130, 590)
36  0.75, 0.55 and 0.45                                 25/21       +0.621   +0.097   (230, 518)
37  0.75, 0.5 and 0.4                                   13/11       +0.566   +0.107   (72, 302)
38  0.75, 0.45 and 0.35                                 9/6         +0.632   +0.106   (72, 302)
39  0.75, 0.35 and 0.25                                 9/8         +0.200   +0.107   (72, 302)
40  0.75, 0.4 and 0.3, Metal4 and Metal5 0.1            6/4         +0.620   +0.092   (230, 533)
41  0.80, 0.5 and 0.4                                   32/31       +0.435   +0.102   (86, 461)
42  0.72, 0.4 and 0.3                                   9/7         +0.671   +0.110   (850, 302)
43  as 33, channels closed to 30 um past the SRAMs      5/4         +0.575   +0.106   (850, 288)
44  as 38, channels closed to 30 um past the SRAMs      4/4         +0.327   +0.102   (29, 504)
45  0.75, router 0.4 and 0.3                            3/5         +0.634   +0.121   (230, 518)
46  0.75, router 0.45 and 0.35                          7/5         +0.576   +0.108   (230, 518)
47  0.75, router 0.4 and 0.3, Metal4 and Metal5 0.1     3/3         +0.565   +0.114   (230, 518)
48  as 45 with 300 rounds                               3/5         +0.634   +0.121   (230, 518)
49  placement of 33, router 0.35 and 0.25               1/1         +0.750   +0.110   (187, 533)
50  placement of 33, router 0.35, 0.25 and 0.1          2/1         +0.749   +0.110   (187, 533)
51  placement of 33, router 0.4, 0.3 and 0.1            3/3         +0.750   +0.110   (202, 533)
52  as 45, SRAMs 3.36 um further east (east ends on a   10/12       +0.567   +0.098   (878, 288)
    gcell edge)
53  as 37, partial blockages (50 %) in the columns      failed      --       --       north channel
54  as 33, channels open to the placer                  42/42       +0.201   +0.088   (850, 288)
55  as 33, signals on TopMetal1 too                     3/3         +0.540   +0.059   (230, 518)
56  as 33, placer's routability target 1.05            9/6         +0.781   +0.103   (202, 533)
57  as 33, placer's inflation coefficient 5             5/1         +0.353   +0.102   (86, 547)
=== =================================================== =========== ======== ======== ===============

Run 53 stopped at the first global route (GRT-0116), 650 nets across the north channel's
edge against 273 tracks: with the partial blockages the placer filled the channels again
(678 cells besides the capture flops and tie cells, against 134 in run 33).
What is left after run 33 is a few tracks at a time, in spots that move from run to run:
the resampler window's read multiplexer in the mid band west (291 a22oi and nand4 cells
within 100 by 70 um) and the gcells where the columns meet the mid band beside the inner
SRAMs' ends. Routing signals on TopMetal1 as well, which crosses the SRAMs upright (run
55), does not clear them either. None of the settings reached zero, and those near it
differ by a track or two in either direction, so we keep the simplest (run 33). Run 33 was built again from an empty
folder and came out the same, figure for figure.

Not run or not checked: ``make grt-lane`` still stops on run 33's one track (exit 2, as the
stage is written), so the detailed route and final stage ran with ``ALLOW_OVERFLOW=1``; the
views are still written from the placement; the final GDS has not been through the kit's
DRC or sign-off.

Floorplan check
---------------

``make check-lane`` and ``make check-rfc`` run ``scripts/check_floorplan.tcl`` on the
placed DEF. Both pass on runs 14 and 16. It now also holds each scan chain to the clock
that ``SCAN_CLOCK_CHAINS`` gives it; with that setting reversed for the top it exits 1::

    FAIL scan chains on the wrong clocks: {chain 0 on clk, not cfg_clk} {chain 3 on cfg_clk, not clk}
    check_floorplan: 1 failures

On a copy of the lane's DEF with the lower north SRAM turned from MX to R0 and
``outer_disp_data[5]`` moved 26 um, it exits 1::

    FAIL north pair orientations R0 over R0, not R0 over MX
    FAIL 1 feedthrough pins off their edge, band or twin height: {outer_disp_data[5]}
    check_floorplan: 2 failures

Since run 33 it holds the pairs at ``SRAM_OFFSET`` from the core's west edge (centred by
default) and each channel under a soft blockage. Given ``SRAM_OFFSET`` = 0 on run 33's
placement, and run 54's placement (channels open), it exits 1::

    FAIL south pair at x 136.32 and 136.32, not 4.80
    FAIL north pair at x 136.32 and 136.32, not 4.80
    check_floorplan: 2 failures

    FAIL pin channels without a soft blockage: south north
    check_floorplan: 1 failures

Flow check
----------

``make check-flow-LEVEL`` runs ``scripts/check_flow.tcl`` on the placed database in the
modes func, shift and flow. Its first run found 1,168 supply pins of the lane open
(``flow-lane-place-supply``), on the ``scan_en`` tree's buffers, which the stitching script
made after the last ``global_connect``; the script now connects them. On run 14 the lane
passes. On run 16 the top fails two items that the open items list does not name::

    FAIL flow-rfc-place-unconstrained-shift: 4 unconstrained endpoints   (u_lane0..3/rst_n)
    FAIL flow-rfc-place-setup-flow: worst slack -1.888 ns, total -6.447 ns

With ``flow-rfc-place-setup-flow`` in a trial list (``CHECK_PENDING``) that item reads
``pending`` and the flow mode passes. On a copy of the lane's database with one SRAM moved
onto its neighbour and unfixed, one buffer's VDD pin disconnected, and an extra SDC line
naming a port that does not exist, it exits 1::

    FAIL flow-lane-place-unmatched: 1 constraints matched nothing
    FAIL flow-lane-place-macros: 2 macro faults
    FAIL flow-lane-place-supply: 1 supply pins unconnected
    check_flow lane func: 3 failures

On run 33 the lane fails one item, in the flow mode (``scan_en`` free), which nothing in
the open items list names::

    FAIL flow-lane-place-setup-flow: worst slack -0.422 ns, total -1.073 ns

The path runs from ``scan_en`` (3.6 ns of input delay) through its buffer tree to
``u_reconstruct.enable_q[1]``: the north pins now stand at x = 854.4 um, 131 um further
east than in run 14, away from the west half of the mid band. The placement has no timing
repair yet; after the tree and its repair the same mode reads +0.750 ns at the slow corner
(and +0.776 ns after the detailed route), so we leave the check as it is.

Equivalence
-----------

``make equivalence-lane`` and ``make equivalence-rfc`` prove the placed netlists of runs 14 and
16 equal to the RTL (exit 0, 11 and 16 s), with ``scan_en`` and ``test_mode`` held at 0 and
the SRAMs and lanes compared at their pins; the log lines are in ``tools/README.rst``.

The lane's has 4 boxes (its SRAMs), the top's 13 (nine SRAMs and four lanes). With one
``and2`` of the lane's copy turned into an ``or2`` it ends NOT-EQUIVALENT (exit 1).

Early sign-off
--------------

``make early-lane`` gives SIGNOFF PARTIAL with lock, exceptions, constrained and sdc
passed. ``make early-rfc`` gives SIGNOFF FAIL::

    FAIL  exceptions   fail pending/run: nothing fails under the pending row early/rfc:exceptions:run: remove the row
    FAIL  constrained  fail pending/run: nothing fails under the pending row early/rfc:constrained:run: remove the row
    FAIL  sdc          fail input_delay/func: scan_en, test_mode: no [[timing.port]] gives input_ns
                       (the SDC has [0, 3] ns as written at slow_1p08V_125C)

The first two follow from the lane's typical view, which now exists. Both early runs were
made in a copy of the committed tree: in the working tree signoff stops at once because
there are two lists of open items (``SIGNOFF ERROR``).

CI time
-------

CI (``make ci``) on a clean checkout at 4 threads runs the function checks in the
background while the flow takes both levels from RTL to GDS. A clean run at commit
``9643e5e`` took 27 minutes and passed 32 steps; the flow to the placed top took 565 s, the
top's clock tree, routes and GDS 411 s, and the function checks of the top 427 s beside
them. At 4 threads it built the same top as the 8-thread build (setup +0.349 ns, hold
+0.079 ns, 51,206 cells, flat spread 0.952 ns), with 172 tracks of global-route overflow
against 189.

Lane, second pass
-----------------

Run 58 takes run 33's lane through three changes, from synthesis at 8 threads. The scan
chains are stitched after the flow has buffered its ports, so ``scan_in`` and ``scan_out``
met logic with no buffer (sign-off's electrical check failed on four of them); the
stitching script now puts a buffer in front of each. The global route's Metal2 and Metal3
reserve, which leaves room for the cells' pin access, is lowered to 0.10 in the SRAMs'
5 um halos, where no cell stands, and Metal4 and Metal5 go from 0.15 to 0.10. The first
global route then ends with no overflow (3 to 5 tracks before); the repairs after it
leave one track on one gcell edge beside the upper south SRAM's north-east corner, with
free tracks. The detailed route is clean.

=== ===================================== =========== ======== ======== ====== =========
run stage                                 overflow    setup    hold     router  cells
                                          first/after slow ns  fast ns  viol.
=== ===================================== =========== ======== ======== ====== =========
58  global route                          0/1         +1.094   +0.100   --     --
    final, extracted                      --          +0.760   +0.092   0      24,626
=== ===================================== =========== ======== ======== ====== =========

The lane's views for the top are now written from this final stage, one corner a session,
with the clock latency from ``clk`` to its registers and SRAMs at each corner (slow:
0.852 ns at the earliest SRAM, 1.317 ns median, 1.416 ns at the latest register).

Top, clock tree and routing
---------------------------

Runs 59 to 66 take the top from its placement to GDS at 8 threads. The clock columns give
the spread of ``clk`` arrival over every register and SRAM clock pin of the block
(``make flat-skew``: the top's netlist of the stage with the lanes' final netlists and
parasitics; before run 66 the top's wires are estimated from the placement, or left out
where marked).

=== ============================================ =============== ================= =========
run change                                       flat spread ns  global route      router
                                                 slow/typ/fast   overflow          viol.
                                                                 first/after
=== ============================================ =============== ================= =========
59  trunk, trees on the centre net and each      0.918 (no top   --                --
    gated net by name, no skew bound             wires, slow)
60  the tree builder makes the centre's trees    0.728 (no top   --                --
    whole (gated branches balanced), trunk kept  wires, slow)
    by dont_touch, skew bound 0.1 ns
61  match after the repair, on late arrivals     0.574/0.359/    --                --
    of the slow corner                           0.233
62  first global route                           --              stopped (GRT-0116) --
63  lanes 0 and 3 10.08 um in from the die's     --              1818/1785         --
    ends, corridors' Metal2/3 reserve 0.15
64  Metal5 bars only at the spines' gaps, the    --              609/509           286
    lane's adjustments (0.4, 0.3, 0.10)
65  rows kept under their macros, channel via    --              192/126           7
    stacks four cuts wide
66  channel straps 4 um apart                    0.629/0.389/    207/189           0
                                                 0.275
=== ============================================ =============== ================= =========

Runs 59 and 60, the top's tree. The trunk script builds the architecture's trunk in the
north corridor (root on the die's centre line, an arm each way with a repeater halfway,
a branch buffer midway between each side's lane pins, a driver above each pin). With the
trees built only on nets named to the tree builder, the centre net's tree and each gated
net's tree came out apart, and the registers behind clock gates arrived about 0.5 ns after
the rest (top alone: 1.53 to 2.26 ns). Left to build everything under the centre buffer
(the trunk's nets kept from it) and bounded to 0.1 ns of skew, it balanced the gated
branches: the top's own spread fell to 0.19 ns.

Run 61, the match. The first match ran before the stage's repair and mixed the corners:
the flow's session holds both, so a pin's early arrival is the fast corner's. Its top
came out 0.36 ns later than the lanes in the flat analysis. The match now runs after the
repair and takes each pin's late arrival divided by the SDC's late derate, at the slow
corner; in run 66 it added one delay cell ahead of the centre buffer.

Run 62, the first global route of the top, stopped with congestion: 17 nets a side had to
reach the outer pins of lanes 0 and 3 along the die's ends, where the lanes stood flush
and the router counted no track (GRT-1285, 324 % at (0, 403)). The rest of its overflow
lay in the north corridor west of the top centre, where the spines' Metal5 bars took
Metal5 under 24 of the corridor's 49 um, and in the channels beside the top centre's
SRAM columns.

Runs 63 to 66. End margins cleared the ends (run 63); Metal5 bars only at the spines' gaps
and the lane's adjustments cleared the corridor (run 64). Run 64's 286 router violations
were shorts of Metal1 rails across the top centre's SRAMs: the row trimming for the
margins had rebuilt rows that the floorplan had cut round the macros. In the channels
beside the SRAM columns the full-width via stacks from the rails to the 12 um straps left
Metal2 to Metal5 three to five tracks a gcell; stacks four cuts wide (run 65) took the
overflow to 126 tracks. Its seven router violations were TopMetal1 spacing between a
channel's two straps, 2 um apart, where the vias to the SRAMs' Metal5 straps widen them;
at 4 um (run 66) the detailed route is clean. What stays is 189 tracks over 138 gcell edges,
all with free tracks, upright in the channels beside the north SRAM columns (the register
file's read data and the capture flops' wires to the north corridor) and flat at the south
gap's AXI pins; ``signoff/pending`` lists it.

=== ====================== ======== ======== ======== ======== ====== ======== =========
run stage                  setup    hold     setup    hold     cells  wire     time
                           slow ns  slow ns  fast ns  fast ns         (mm)     (s)
=== ====================== ======== ======== ======== ======== ====== ======== =========
66  placement (func)       +0.538   --       --       --       45,750 --       --
    clock tree             +0.309   +0.213   +1.799   +0.092   --     --       --
    global route (routes)  +2.992   +0.628   +5.063   +0.223   --     --       --
    final, extracted       +0.296   +0.180   +1.892   +0.049   50,330 3,933    123
=== ====================== ======== ======== ======== ======== ====== ======== =========

The placement of run 66 holds 62.9 % in the top centre; in the flow's own mode (test
pins free) it misses by 0.359 ns, on ``scan_en`` and ``test_mode`` to the lanes (listed
open). The final GDS merges the lane's GDS (255,943 instances in ``rfc_lane``) and the
kit's SRAMs.

Flat timing of run 66, with the same parasitics (``make flat-timing``: the top's final netlist and SPEF with the
four lanes', each mode and corner in a session of its own; the top SDC's derates and
case analysis on ``u_lane*`` are left out, since the lanes' cells are timed from their own
netlists)::

    setup_wns_func_slow_ns 0.296     hold_wns_func_slow_ns 0.180
    setup_wns_func_fast_ns 1.864     hold_wns_func_fast_ns 0.049
    setup_wns_shift_slow_ns 27.188   hold_wns_shift_slow_ns 0.180
    setup_wns_shift_fast_ns 28.730   hold_wns_shift_fast_ns 0.049

Flat skew of run 66 (``make flat-skew``, arrival midway between early and late), on
parasitics that the flow then extracted with the platform's via resistance (runs 67 to 70
correct that)::

    clk_spread_slow_ns 0.629   top 1.895-2.276   lane 0 1.678-2.242   lane 3 1.647-2.211
    clk_spread_typ_ns 0.389    clk_spread_fast_ns 0.275
    cfg_clk_spread_slow_ns 0.075

Trunk rule (``make trunks-rfc``, ``trunks-lane``)::

    rfc  # clk: 940 trunk nets, 940 on clock_trunk, 0 without, 1591 leaf nets
    rfc  # cfg_clk: 10 trunk nets, 10 on clock_trunk, 0 without, 21 leaf nets
    lane # clk: 215 trunk nets, 215 on clock_trunk, 0 without, 525 leaf nets

Scan shift of both final netlists (``make scan-shift-rfc``): all 16 chains, 64 bits each,
no mismatch; the damaged copies fail on their chain alone. The bench in four states on
both final netlists (``make four-state-final``): workload, core reset and register-port
reset pass.

Top, sign-off's corners
-----------------------

The first whole sign-off run of the top (run 66) failed only its slack and electrical
checks: setup -0.031 ns at the slow corner (one endpoint, a NAND4 of the picture table's
read driving 78 fF at 1.42 ns of slew), hold -0.039 ns at the fast corner (20 scan-shift
endpoints in the lane dispatcher, whose gated clocks arrive 0.28 ns apart), the slew
limit of two SRAM address pins by 1 % and one net's load limit by 1 %. The flow's own
report read +0.296 and +0.049 ns. Two causes. The flow's extraction took the via
resistance that the platform's RC script sets for estimates, 2 ohm a cut for Via1 to Via4,
where the kit's technology LEF gives 20 ohm; and sign-off times the slow corner on 1.12 times
the extracted capacitance and the fast one on 0.88 times.

=== ============================================== ============ ============ =========== =========
run change                                         flow setup / sign-off     flat spread cells
                                                   hold ns      slack,       slow/typ/   (top)
                                                   (final)      electrical   fast ns
=== ============================================== ============ ============ =========== =========
66  as above                                       +0.296/      fail 3, 4    --          50,330
                                                   +0.049
67  repair margins 0.2 ns setup and hold, 10 %     +0.048/      not run      --          58,807
    slew and load                                  +0.131
68  post-route repair on extracted wires scaled    +0.349/      pass 42, 19  0.952/0.672/ 51,206
    to sign-off's corners; the kit's via           +0.079                    0.498
    resistance in every extraction
69  68 and the kit's via resistance in the flow's  --           not run      1.000/0.667/ --
    estimates too                                                            0.475
70  68 and clock gate cloning                      --           not run      0.952/0.672/ --
                                                                             0.498
=== ============================================== ============ ============ =========== =========

Run 67 put 8,500 hold buffers in and lost setup; it was dropped. Run 68 is kept: after the
detailed route the top is extracted in a session of its own (extraction drops the router's
patches from the database it runs in), the capacitance is scaled for each corner, slew,
load, setup and hold are repaired with 0.05 ns of margin, and the 1,737 nets whose pins
changed are routed again, with no router violation after it::

    post-route before: setup slow -0.104 ns
    post-route before: hold fast 0.179 ns
    [INFO RSZ-0040] Inserted 64 buffers.
    [INFO RSZ-0032] Inserted 753 hold buffers.
    post-route: 1737 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

With the kit's via resistance the block's clock arrival spread at the slow corner is
0.952 ns (limit 0.7). The lanes span 1.743 to 2.372 ns, the top's own registers 2.089 to
2.695 ns; 10,900 of the top's 11,735 pins lie within 2.0 to 2.25 ns, and the tail is the
lane dispatcher's gated records (in run 69, one record's branch 1.12 ns behind its clock gate,
through six levels of inverters on 0.12 to 0.22 pF). The tree builder's report gives the
top's tree 0.79 to 2.14 ns despite its 0.1 ns bound. Neither the kit's via resistance in the
estimates (run 69) nor clock gate cloning (run 70, which made no copy) shortened the tail,
so the spread stays open at 0.952 ns (``signoff/pending``, ``flat-skew-clk-slow``). The lane
layout and its signed-off GDS are the same in runs 58 to 70: the GDS is now written
without timestamps, and two builds of the lane give the same bytes.

Flat timing of run 68 (``make flat-timing``)::

    setup_wns_func_slow_ns 0.409     hold_wns_func_slow_ns 0.232
    setup_wns_func_fast_ns 1.856     hold_wns_func_fast_ns 0.091
    setup_wns_shift_slow_ns 27.436   hold_wns_shift_slow_ns 0.232
    setup_wns_shift_fast_ns 28.721   hold_wns_shift_fast_ns 0.091

Trunk rule of run 68: the top's 830 ``clk`` and 13 ``cfg_clk`` trunk nets and the lane's 215
are all on ``clock_trunk``. The scan shift of both final netlists (16 chains) and the
four-state runs on them pass.
