Floorplan, supply and clock plan
================================

The block is a strip 6.06 mm long and 1.15 mm high between the decoder core
(north) and the memory fabric (south). From west to east it holds lane 0, lane 1, the
top centre, lane 2 and lane 3, with a plain 30 um channel between neighbours. A north
corridor runs the full length above the lanes and a south corridor below them. The
lanes are one hardened macro, ``rfc_lane``, placed four times: lanes 0 and 1 as drawn
(R0), with their inner edge east, and lanes 2 and 3 mirrored (MY), so that every inner
edge faces the top centre and the dispatch bus and the results pass from lane to lane
straight across a channel.

The scripts that build it are in ``flow/`` (settings in ``flow/LEVEL/config.mk``), and
``scripts/check_floorplan.tcl`` holds a placed level to what this page states.

Main sizes
----------

=============================== ================= =============================================
item                            size (um)         from
=============================== ================= =============================================
lane                            976.32 x 1070     SRAM pairs, mid band, measured cell area at 63 %
top centre                      2015.84 x 1070    measured cell area at 62 %
channels                        30                between all neighbours
end margins                     10.08             outside lanes 0 and 3
north corridor                  49.34             wires along it, two 12 um spines, three rows
south corridor                  26                two 10 um spines
block                           6061.44 x 1145.34 sum of the above, whole sites and rows
=============================== ================= =============================================

The block covers 6.94 mm2 (6,942,410 um2), under the 7 mm2 that it may take, and its
sides are 5.29 to 1.

Lane height. The four two-port SRAMs (702.83 x 136.97 um) stand in two back-to-back
pairs around 40 um pin channels, so each pair is 2 x 136.97 + 40 = 313.94 um high and
both take 627.9 um. The mid band between them holds the resampler and the 217 pins of
the inner edge, which need 217 x 1.26 = 273 um at three Metal3 tracks each. With the
core one row inside the die at the top and the bottom, 1070 um leaves a mid band of
431 um.

Lane width. Utilisation counts standard cells over the core less the macros, on the placed
design before the clock tree, and the lane is held at 63 %. Placed at 990 um, the lane
held 404,455 um2 of cells (scan flops and repair included), 61.7 %. At 63 % the core less
macros must be 404,455 / 0.63 = 641,992 um2, so with the SRAMs' 385,067 um2 the core is
1,027,059 um2 and, at 1062.44 um of core height, 966.70 um wide. With 2 x 4.8 um of
margin that is 976.30 um, or 976.32 um in whole 0.48 um sites. Placed at that width the
lane holds 404,236 um2, 63.0 %.

Top centre width. The top centre is held at 62 %. With four command records in the lane
dispatcher, synthesis gives about 811,000 um2 of logic besides the SRAMs, against
841,400 um2 before; the last placement turned 841,400 um2 into 1,099,668 um2 in the top
centre (scan, repair and the capture flops), a factor of 1.307, so we expect
1,060,000 um2. At 62 % that needs 1,709,700 um2 besides the nine SRAMs' 466,764 um2,
2,176,500 um2 in all, which over the lanes' height of 1070 um is 2034 um. The top centre
was 2036 um wide and measured 1,056,661 um2 of cells, 61.7 %. It gave 20.16 um to the end
margins (below) and is now 2015.84 um wide; placed so, it holds 1,063,855 um2 of cells,
62.9 %.

Corridors. The north corridor carries every wire that runs along the block, since the
lanes block Metal1 to Metal5 and TopMetal1 runs upright. Its busiest section is just west
of the top centre:

============================================ ======= ===============================
wires                                        count   Metal3 tracks (0.42 um)
============================================ ======= ===============================
register port (``cfg_*``) but ``cfg_clk``    76      76
lanes 0 and 1: ``rst_n``, ``scan_en``,       16      16
three ``scan_in``, three ``scan_out``
``clk`` trunk to lanes 0 and 1               1       3
``cfg_clk`` trunk to the register port       1       3
total                                                98
============================================ ======= ===============================

A trunk on the double-width (0.40 um), double-spacing (0.42 um) rule takes its own track
and one on each side. Flat wires run on Metal3 across the whole corridor, since the
spines above are TopMetal1 over Metal5 bars and leave Metal3 free, and on Metal5 in the
band of rows between the spines. We plan for 70 % of those tracks, which leaves room for
the pin access of the band's cells and for detours, so the 98 tracks need 140: at a
corridor of h um with a band of h - 31.28 um that means (2 h - 31.28) / 0.42 >= 140, or
h >= 45.0 um. The east half carries only lanes 2 and 3 (16 wires and the ``clk`` trunk).

Across the corridor, from the lanes up, lie 2 um of margin, the VSS spine, 1.64 um of
spacing, the band, 1.64 um, the VDD spine and 2 um to the die's edge. The band holds the
trunk's buffers, the lanes' reset stages (two a lane) and the repeaters of the 2 mm wires
to the register port. The top's placements put 4,900 to 6,200 um2 of cells outside the
top centre, corridors and channels together, and one row of the west half alone offers
7,700 um2, so three rows (11.34 um) leave room to spare. The rows lie on the die's 3.78 um
grid, so with 12 um spines three whole rows need a corridor of 49.34 um, above the 45 um
that the wires need; the band is then 18.06 um high and the corridor offers 160 tracks,
61 % of them taken.

The south corridor carries no signal, since the AXI pins sit on the south edge in the top
centre's gap. It holds the two south spines, 2 um apart and 2 um from the lanes and the
die's edge: 3 x 2 + 2 x 10 = 26 um. The spines' widths come from the drop budget (Supply).

Channels. Each channel holds one TopMetal1 strap of each rail and the 5 um keep-outs of the
lanes on both sides, and lets repeaters of the lane-to-lane and lane-to-centre wires be
legalised in its middle. Beside the north SRAM pairs the two channels next to the top
centre hold no rows: the SRAMs close Metal2 to Metal4 over the columns, so every upright
wire between the north corridor and the centre's west and east parts runs there, and the
rails' via stacks had left those wires 8 tracks a gcell. The top's SRAM pin channels are
kept from global placement by soft blockages, as the lane's are, so that they hold the
capture flops and what repair legalises there. The straps stand 2 um from the keep-outs' outer edges and 4 um
apart, since the vias that join them to the SRAMs' Metal5 straps widen them by about
1 um, so at 30 um each strap is (30 - 2 x 2 - 4) / 2 = 11 um wide; the channels stay at
30 um.

End margins. Lanes 0 and 3 stand 10.08 um in from the die's ends. Their outer edges face
the ends, and the top ties their outer inputs idle: with the lanes flush against the ends,
the global route found no track to reach those pins. The margins hold no rows and carry
only those wires. Pins of one lane tied to the same value share a tie cell, eight
neighbours at most (``flow/rfc/ties.tcl``), and the repairs leave the tie nets alone: with
a tie cell a pin, and repair buffers on some of them, each margin carried some 30 wires
and the global route overflowed there at 6.060 ns.

Block width. 4 x 976.32 + 2015.84 + 4 x 30 + 2 x 10.08 = 6061.28 um, rounded up to
6061.44 um of whole sites. The height is 26 + 1070 + 49 = 1145 um, rounded up to 303 rows of 3.78 um,
1145.34 um, which leaves the north corridor 49.34 um.

Lane
----

The SRAM pairs stand against the north and south sides of the core and are centred across
the lane, so that a column 131.52 um wide stays free on each side of them (from the core's
edge to the SRAMs). In each pair the upper SRAM is R0 and the lower one MX, so that all
pins (on the SRAM's lower edge as drawn) face the channel, and each channel opens at both
ends onto a column.

Every SRAM blocks Metal1 to Metal4 over its whole area, and Metal5, the only routing layer
left over it, runs flat, so no wire crosses an SRAM upright. The wires between a channel
and the logic (write data, masks, addresses, and the capture flops' outputs) leave by the
channel's ends, about 170 nets a channel, and a 40 um mouth offers 95 tracks on each of
Metal3 and Metal5, part of which the router keeps for pin access. With the pairs flush
against the outer edge only the east mouth was open, and the global route overflowed by
about 600 tracks there and in the 4.8 um strip by the die's edge. Centred, both mouths
carry the channel's wires, which turn into the mid band through the columns.

The channels themselves are closed to global placement by soft blockages, from the
keep-out at one end of the pair to the keep-out at the other. Otherwise the placer fills
their free rows with logic of the mid band, whose nets must then also leave by the mouths.
They hold the capture flops, the SRAMs' tie cells and the buffers that repair legalises
there. The logic then fills about 68 % of the rows left, so the lane places at a target
density of 0.75, and its global route keeps 40 % of the Metal2 tracks and 30 % of the
Metal3 tracks for pin access (the top keeps 65 % and 50 %).

No region binds the logic. ``flow/lane/regions.tcl`` holds the unpacker's and the
reconstruction's registers in a region by the inner edge at the inner pins' height, sized
to hold them at 65 %, when ``LANE_REGIONS`` is 1; it was tried only with the pairs flush
against the outer edge, where it made the global route worse.

========================= =============================================
SRAM (lane, by name)      place (lower-left, um), orientation
========================= =============================================
``g_bank[0].g_half[0]``   (136.32, 926.10) R0, north pair
``g_bank[0].g_half[1]``   (136.32, 749.13) MX, north pair
``g_bank[1].g_half[0]``   (136.32, 180.75) R0, south pair
``g_bank[1].g_half[1]``   (136.32, 3.78) MX, south pair
========================= =============================================

Each SRAM keeps a 5 um keep-out (a hard placement blockage) on its open sides. The
read data arrive 5.2 to 5.5 ns after the clock at the slow corner, which leaves well
under a nanosecond of wire, so each flop that captures an SRAM output is fixed in the
first free row in front of its pin before global placement (128 in a lane, 298 at the
top).

========================= ============ ========= ================================================
pins                      edge         layer     place
========================= ============ ========= ================================================
``fwd_res_*``,            inner (east) Metal3    mid band, one every 1.26 um from the top:
``disp_*``, ``res_*``                            forwarded results, dispatch bus, own results
``outer_disp_*``,         outer (west) Metal3    each at the height of its inner twin
``outer_res_*``                                  (``outer_disp_x`` at ``disp_x``,
                                                 ``outer_res_x`` at ``res_x``)
``clk``, ``rst_n``,       north        Metal4    from x = 854.4 um, every 1.92 um, just east
``scan_*``                                       of the north pair's inner end
``VDD``, ``VSS``          north, south TopMetal1 a stub at both ends of every strap
========================= ============ ========= ================================================

The lane routes signals on Metal2 to Metal5 and has no signal on TopMetal1.

Top
---

The top centre holds the eight 256x32 data SRAMs (416.64 x 118.78 um) as four
back-to-back pairs, R0 over MX around 40 um pin channels: way 0 in a north group and
way 1 in a south group, each group a pair in a west column (x = 2022.72 um) and one in
an east column (x = 3621.92 um). Between the columns is a gap of 1182.56 um. The tag SRAM
(596.48 x 118.78 um) stands in the middle band, centred between the columns; the tag
pipeline's registers gather south of it, centred about 280 um below its lower edge.
The lanes' scan ports sit at the end of the north gap nearer their lane (chains 4 to 9
west, 10 to 15 east), since their wires run along the north corridor.

========================= ============ ========= ================================================
pins                      edge         layer     place
========================= ============ ========= ================================================
``mc_*``, ``clk``,        north        Metal4    spread over the north gap between the columns
``rst_n``, ``test_mode``,
``scan_*``, ``pred_*``
``axi_*``                 south        Metal4    spread over the south gap
``cfg_*``                 west         Metal3    beside the north corridor; their wires run
                                                 along it to the top centre
``VDD``, ``VSS``          on spines    TopMetal1 the chip's taps (below)
========================= ============ ========= ================================================

Every macro, the lanes included, keeps a 5 um keep-out. Soft blockages cover the
corridors and the channels, so global placement keeps logic in the top centre while
buffers and repeaters can still be legalised there. Each lane's two reset pipeline
stages are fixed in the north corridor's band above that lane's ``rst_n`` pin. The top
routes signals on Metal2 to TopMetal1 and leaves TopMetal2 to the chip.

The register port's registers, its reset synchroniser's among them, are held by a
placement region (``flow/rfc/regions.tcl``) 60 um wide beside the north-west SRAM pair's
east end, from under the corridor down about 245 um, at half density. Placed by wire
length alone, the port sat south of that pair at the top centre's west edge, and the 76
wires of its pins other than ``cfg_clk`` climbed the channel between the pair and lane 1,
which then carried one track more than its capacity over 120 um of its height; from the
region they rise straight into the corridor. The held address and write flag stay out of
the region and go with the read decode that they feed in ``clk``. With them in it (release
1.2), each read path ran about 390 um from the region to the decode and multiplexer and
back to ``read_data``, inside one ``clk`` cycle. Placed by its data flow, the path's long
wires fall on ``cfg_addr`` into the held address, in the port's 20 ns cycle, and on
``read_data`` into ``cfg_rdata``, whose bound is 20 ns.

The tag SRAM's pins line its lower edge, and the wires of those near its ends turn round
its lower corners, the west one past the register file's picture table and its 1,280
outputs to the footprint mapper. The global route overflowed at the south-west corner in
every run at 6.060 ns until cells were held to half the density in a band 60 um wide
beside each end of the tag SRAM, from 60 um below it to 60 um above it
(``flow/rfc/macros.tcl``); the capture flops in front of its pins keep out of the bands.

Supply
------

There is one supply, ``VDD`` and ``VSS``. Drop is budgeted at 0.8 % of 1.2 V, 9.6 mV,
for each level at peak power; the peak is about 0.33 W for the block (275 mA) and
70 mA for a lane. Current density is held to 35 % of the technology LEF's DC limits.

Lane grid. Metal1 rails follow the rows. TopMetal1 straps 4 um wide run the full height,
one of each rail every 50 um (19 a rail), and end in pin stubs at both edges. Over each
SRAM, Metal5 straps 2 um wide every 20 um cross its upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1 straps.

A strap carries 70 mA / 19.8 = 3.5 mA, drawn evenly along its length and fed from both
ends, so its largest drop, at mid-height, is I R / 8 with R = 0.021 x 1070 / 4 = 5.6 ohm:

    3.5 mA x 5.6 ohm / 8 = 2.5 mV (0.21 %)

A Metal1 rail between two straps 50 um apart carries about 0.4 uA/um and drops under
0.1 mV, and each rail's via stack carries about 20 uA, so the lane stays near 3 mV,
a third of its budget. A strap end carries 1.8 mA, 0.46 mA/um against 5.25 mA/um.

Top grid. Each corridor carries a TopMetal1 spine of each rail along the whole block: in
the north corridor VSS next to the lanes (12 um) and VDD at the die's edge (12 um), in
the south corridor VDD next to the lanes (10 um) and VSS at the edge (10 um). Each
spine stands 2 um from the lanes or the die's edge, and the south ones 2 um apart. Every upright TopMetal1 wire reaches its own
rail's spine in both corridors: the lanes' strap ends, carried on as risers; the top centre's straps (3.2 um,
one of each rail every 25 um); and one strap of each rail in every channel. A wire of the
outer rail crosses the inner rail's spine through a gap in it, 1.64 um clear on each
side, where the spine's current passes in a Metal5 bar and a Metal4 piece under the
gap; the bar reaches 10 um past each end of the gap. The first global route of the top,
with a Metal5 bar under the whole of each spine, left the north corridor short of flat
tracks west of the top centre, so the bars were cut back to the gaps. A channel's rails
join its straps through via stacks four cuts wide, which leave the channel's Metal2 to
Metal5 to the wires between the top centre and the lanes. Rows lie only in the north corridor's band between its spines (three rows), since a
rail under a spine could reach only its own rail. The chip's TopMetal2 grid lands six
taps of each rail on each of that rail's spines, at x = (k + 1/2) W / 6 (k = 0 to 5,
W = 6061.44 um), moved to the nearest place where a whole 10 um tap fits between gaps;
the flow writes them to ``build/rfc/power_taps.txt`` and makes them the block's supply
pins.

Each spine feeds half its rail's 275 mA, 22.7 uA/um along the block. Between taps
s = W / 6 = 1010 um apart, and on the end pieces of s / 2, which drop alike, the largest
drop is lambda s^2 rho / (8 w). TopMetal1 alone gives 0.021 ohm/sq (the estimate below
was made with a Metal5 bar along the whole spine, 0.0174 ohm/sq, and is a little low for
the outer spines); in the gaps, 14 % of an inner spine's length, Metal5 and Metal4 in
parallel give 0.052 ohm/sq, so an inner spine averages 0.0223 ohm/sq.

============ ========= ========== ===========
spine        width um  rho ohm/sq drop mV
============ ========= ========== ===========
north VDD    12        0.0174     4.2
north VSS    12        0.0223     5.4
south VDD    10        0.0223     6.5
south VSS    10        0.0174     5.0
============ ========= ========== ===========

Both spines of a rail feed it together, so the rail sees about 2 R1 R2 / (R1 + R2) of
drop: 5.1 mV on VDD and 5.2 mV on VSS. The peak figures leave the top centre almost no
current of its own (four lanes at 70 mA are already 280 mA), so we size its straps as if
it drew 100 mA: 40 straps a rail carry 2.5 mA each and drop 1.8 mV. The drop is not what
sets the straps' pitch. The workload showed the top centre burning about twice a lane's
power per area, and a Metal1 rail segment carries the current of the cells between two
straps, so at 50 um the rails reached 0.597 mA/um at 1.25 times the peak, against 0.35.
At 25 um they carry half that. Each strap's via stacks block Metal2 to Metal5 at every
rail of its own, so the straps were narrowed to 3.2 um, the narrowest at which every
Metal5 strap over the cache SRAMs still takes a TopVia1 (at 2 um none fitted), and the
rails join them through stacks four cuts wide, as in the channels, so that a stack closes
about 1.5 um of Metal2 to Metal4 instead of the strap's 3.2 um. The first strap stands 2.5 um
in from the top centre's west edge, clear of the channel's strap, which puts no strap right
beside an SRAM column's inner end, where the wires from the pin channels turn. The top thus takes
about 7 mV (0.6 %), which leaves 2.6 mV of the 9.6 mV budget for vias and uneven draw;
that margin is what sets the spines at 12 and 10 um, where the earlier 16 and 12 um took
6 mV. Next to a tap a spine carries 11.5 mA each way, at most 1.15 mA/um on TopMetal1
(limit 5.25) and, in a gap, 0.57 mA/um on Metal5 and on Metal4 of the south spines
(limit 0.7 each).

These figures assume evenly drawn current; sign-off's drop analysis, fed at the taps,
replaces them once the power of the workload is known.

Clock
-----

``clk`` enters in the north gap of the top centre. A script of the flow builds the top's
trunk before the tree builder runs: a root buffer on the die's centre line in the north
corridor's band, one arm to each side with a repeater halfway, a branch buffer midway
between the side's two lane pins, and a driver above each lane's ``clk`` pin, which sits
on the lane's north edge beside the inner end of its north SRAM pair. Lanes 2 and 3 are
mirrored, so the east arm is the west arm's mirror image; on the routed block the west
lanes see ``clk`` 80 ps after the east ones at the slow corner (the routes of the two arms
differ). A centre buffer under
the root takes every other ``clk`` load of the top. The tree builder then builds the trees
under the centre buffer and ``cfg_clk`` with a skew bound of 0.1 ns and leaves the trunk's
nets alone. Trunk nets, at both levels, are the clock nets above the leaf buffers, and a
lane's ``clk`` pin continues the trunk; they take the double-width, double-spacing rule
``clock_trunk``, which ``make trunks-LEVEL`` lists net by net.

Each lane builds its own tree from its pin. The lane's abstract step writes its latency
spread for the top. At the top, a clock gate whose registers the placer spread over more
than 250 um is split before the tree is built: a copy of the gate, on the same clock and
enables, for each group of at most 32 nearby registers, placed at the group's centre. The
dispatcher's records, 130 registers over 600 um behind one gate, had arrived 0.7 ns after
it, the latest sinks of the block. With ``CLOCK_GATE_SPLIT=0`` in the top's configuration
the gates stay whole, so that the routed netlist's clock gates match the RTL's one to one.
A build so of commit ``57c6513`` (release 2.0 with the gates whole) gave a block spread of 0.602, 0.393 and 0.299 ns at the
slow, typical and fast corners (release 2.0, with 142 copies: 0.640, 0.374 and 0.235 ns),
with a dispatcher record still the latest sink at the slow corner, and flat timing of
+0.125 ns setup at the slow corner and +0.087 ns hold at the fast one. With the gates split,
the same sources give release 2.0's routed netlist byte for byte. Only the uncopied netlist
is proved by the equivalence checker (``tools/README.rst``). After the top's
repair, delay cells ahead of the centre buffer (or ahead of every lane driver alike,
should the top be late) bring the middle of the top's own spread to the middle of the
lanes' spread, which keeps the spread over the whole block least. ``make flat-skew``
then reads every register and SRAM clock pin of the top and the four lanes at each
corner against 0.7 ns.

The tree builder balances on wires estimated from the placement, drawn straight between
pins, also over macros. At the top that hid two things (``runs/closure.rst``, top clock
tree). Clock nets whose pins lie on both sides of the tag SRAM are routed round its ends,
since its obstructions close Metal1 to Metal4 and no route crossed it on TopMetal1; they
came out of routing at 1.5 to 4 times their pins' half perimeter. And the trunk nets'
double rule, given only after the tree, made such nets longer still. Right after the tree
was built the top's own registers lay within 0.14 ns by the placement's wires, 0.34 ns by
global routes, and 0.62 ns after routing (run 143 rebuilt: the tag pipeline and the register
file latest). So at the top (``CLOCK_EVEN_ON_ROUTES``) the trunk nets take their rule first,
the design is routed globally, and on those routes the tree is evened out again (the router's
own ``repair_clock_tree`` without data paths), then each buffer on the latest register's
way from the root is tried one size up and the size that brings the latest register soonest
without moving the earliest is kept, until a round gains under 5 ps
(``flow/common/clock_sizing.tcl``). The SRAMs' drivers and the clock match are then also
timed on global routes (``::clock_parasitics``).

SRAM clock offset
~~~~~~~~~~~~~~~~~

At 6.060 ns the SRAMs' read paths do not fit a cycle with balanced clocks. Every SRAM
output goes straight into a capture flop fixed in front of its pin, so the path is the
SRAM's access time and the flop's setup, and no logic can be taken out of it. The line
buffer's path at the slow corner shows it:

=============================================== ==========
item                                            time (ns)
=============================================== ==========
period                                          6.060
setup uncertainty                               -0.200
setup of ``sg13g2_sdfrbpq_1``                   -0.320
``B_CLK`` to ``B_DOUT`` of the 2P 256x32, with  -5.554
the 5% late derate (5.290 in Liberty)
left with balanced clocks                       -0.014
=============================================== ==========

The tag SRAM (5.31 ns in Liberty, 5.576 ns derated) starts 0.036 ns short and the data
SRAMs (5.18 ns) 0.10 ns to spare. On top of this come the 5% derates on the clock paths
below the point that the SRAM and its capture flops share (about 0.05 ns where the two
split low in the tree, and up to 0.1 ns where they split higher) and the wire to the
capture flop (under 0.02 ns). So each SRAM is clocked 0.30 ns ahead of the mean arrival of
its own capture flops at the slow corner (``SRAM_CLOCK_OFFSET``), which leaves the tag
SRAM's read path about 0.13 ns after the larger derate and the wire. The offset counts from
the capture flops and not from the registers' mean, since the capture flops of one SRAM
can lie 0.15 ns either side of that mean.

The offset costs the paths into the SRAMs the same 0.30 ns. Those paths (address, write
data, write enables) start at registers and have several nanoseconds to spare: with the
offset in, the lane's worst one, a line buffer's memory enable, has 3.67 ns at the slow
corner. The capture flops keep their clock, so the stage after each of them loses
nothing. At the fast corner the SRAM branch, mostly one driver and its wire, shrinks less
than the registers' deeper branches, so the offset is smaller there; hold into the SRAMs
and at the capture flops is judged by the timer at the fast corner in the flow, in flat
timing and at sign-off. The flat spread counts the SRAMs' clock pins, so the SRAMs now
set its early end: it was 0.54 ns at the slow corner with a 0.25 ns offset (run 99), and
0.711 ns in run 112, where a data SRAM's capture flops sat early and a gated register of
the cache's queue late. The top's spread grew there by 0.107 ns from the tree (0.604 ns)
to the routed layout, mostly at that register. So the offset gives way where it would
take an SRAM more than 0.5 ns ahead of its level's latest register at the tree
(``SRAM_CLOCK_SPREAD``), which leaves 0.2 ns of the 0.7 ns for that growth.

The offset is built into the tree at both levels. The SRAMs' clock pins leave the clock
net before the tree is built, since the tree builder would otherwise put them on a
short tree of their own at whatever depth it gives. Once the tree stands, each SRAM gets
a driver of its own in front of its clock pins (``flow/common/sram_clock.tcl``). Its
input is hung on a tree net below the net that the SRAM's clock pins were on, reached
through buffers, inverters and delay cells only, so an SRAM behind a clock gate would
stay behind it (every SRAM of this design is on the ungated ``clk``). At the top, the
lane trunk's nets are passed over, so every top SRAM hangs below the centre buffer and
moves with the top's registers when the clock match delays that buffer. Of the nets that
reach within 400 um of the pins and have fewer than eight loads, the eight whose arrival
comes nearest to the target are tried on the placed tree with drivers of strength 16, 8,
4 and 2, and the net and strength whose arrival at the pins comes nearest to the
target is kept, as long as its edge there stays within 0.15 ns at the slow corner (the
limit is 150 ps at the typical corner). A net off the capture flops' own branch counts as
0.1 ns further from the target, since on such a net the SRAM and its capture flops share
less of the tree and the timer takes back less of its derates: in run 101 the tag SRAM's
driver on another branch left about 2 ns of unshared latency, whose derates cost its read
path 0.13 ns. Each driver loads nets that its neighbours were
measured on, so an SRAM more than 0.05 ns off its target once all stand is chosen again,
twice at most. The drivers are then kept from the repairs, and the stage fails if any
SRAM ends more than 0.1 ns from its target.

At the top the drivers are first chosen on the placement's wires as above, then checked on
global routes, and an SRAM more than 0.03 ns off its target there (``SRAM_CLOCK_RECHOOSE``)
is chosen again with each trial timed on fresh global routes, twice at most; the stage's check and its report use the
global routes. The top also counts the offset from each SRAM's earliest capture flop, not
from their mean (``SRAM_CLOCK_REFERENCE = earliest``): the tag SRAM's 42 capture flops lie on
several leaves, and with the offset from their mean its read path into the earliest of them,
``captured_word[1]``, was the top's worst setup path (+0.005 ns in the flow). The top's
spread bound is 0.65 ns (``SRAM_CLOCK_SPREAD``), since the growth from the tree to the routed
layout that the lane's 0.5 ns leaves room for is measured before the routes there. The top's
latest registers are the lane dispatcher's records, behind clock gates whose subtrees the
tree builder makes of inverters; at 0.55 ns they held the data SRAMs to 0.0 to 0.2 ns ahead
of their capture flops, and the tree's sizing of its latest branches now takes in inverters
as well as buffers (``flow/common/clock_sizing.tcl``).

Release 2.1 added these rules, each after a run in which the choice failed
(``runs/spares.rst``). A pair more than 0.08 ns off its target is taken only when no other
comes nearer, even off the capture branch (run 117). The target is taken again with each
trial driver in place, since a driver on the capture flops' branch loads their clock too
(run 127). And a driver may not slow its net's own edge past 0.2 ns at the slow corner: in
run 132 two drivers of strength 16 hung on a net of a ``buf_1`` took that net's edge to
0.49 ns and the clock gate below it 0.4 ns later, which made that gate's registers the top's
latest and, through the spread bound, held every top SRAM to an offset of 0 to 0.1 ns. Where
no pair comes within 0.05 ns, a ``buf_1`` and a weak buffer or delay cell ahead of a
``buf_8`` are tried as well, and where none comes within 0.08 ns, the sixteen nearest nets
within 800 um (run 137, where a data SRAM's eight nearest nets all arrived 0.32 ns late).

``cfg_clk`` enters on the west edge with the register port and runs along the north
corridor's band to the register port in the top centre, whose 121 scan flops and
synchroniser stages are its only loads.

Scan
----

There are 16 chains: chains 0 to 3 at the top, and three in each lane (4 + 3k to
6 + 3k in lane k), stitched inside the lane. Every flop becomes its scan twin after the
floorplan, except the reset synchronisers, their pipeline stages and the first stage of
each synchroniser. After the first global placement the flops of each clock are cut
into strips along the longer side of their spread and each strip is walked as a snake,
one chain a strip, so no chain mixes ``clk`` and ``cfg_clk``. Each level's settings fix
which chains a clock takes (``SCAN_CLOCK_CHAINS``), because the constraints time each scan
port against its chain's clock: at the top ``clk`` takes chains 0 to 2 (about 3900 flops
each) and ``cfg_clk`` chain 3 (121 flops), in the lane ``clk`` takes all three.
``scan_en`` reaches every scan flop and clock gate through a buffer tree of at most eight
loads a net. At the top the lanes' ``scan_en`` pins hang on a buffer of their own at the
port, beside the root of that tree, so that they do not wait behind its levels.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic fix after tape-out changes only
metal and via masks. A cluster holds what a small fix in this design needs, and every
cluster holds the whole mix:

================== ===== ==============================================================
cell               count use
================== ===== ==============================================================
``sg13g2_dfrbp_1`` 1     a new state bit or pipeline stage (release 1.2's fix added one
                         register); ``Q`` and ``Q_N`` give either polarity, so a bit that
                         resets to 1 is kept inverted, and the reset pin lets the bit join
                         the block's reset
``sg13g2_mux2_1``  1     a load enable for that bit, or a select between an old and a
                         new term
``sg13g2_nand2_1`` 2     gating and decode terms in either sense, and with the inverters
``sg13g2_nor2_1``  2     any two-input function
``sg13g2_a21oi_1`` 1     set and clear terms of a flag in one stage, such as an enable
``sg13g2_o21ai_1`` 1     cleared by a bad beat
``sg13g2_xor2_1``  1     a compare, a parity or a polarity flip
``sg13g2_inv_2``   2     polarity, or the two as a buffer
``sg13g2_buf_4``   1     a long or heavily loaded net (release 1.2's fix needed buffers)
``sg13g2_tiehi``   1     the flop's reset and seven more inputs
``sg13g2_tielo``   2     the other inputs, eight each (the kit's fanout limit)
================== ===== ==============================================================

A cluster takes 183.3 um2, of which 21.8 um2 are its ties. The clusters of the units where
fixes are likeliest (below) hold a second ``sg13g2_dfrbp_1`` and a third ``sg13g2_tielo``,
248.6 um2 in all, so that a state machine of two bits needs one cluster. At the top, whose
spare flops have their clocks tied (below), one more ``sg13g2_tielo`` takes the clocks, and a
cluster takes 190.6 um2 (243.2 um2 with the second flop, whose pins the four ties still
cover). We left out the
``and2`` and ``or2`` cells and the second flop elsewhere: with them a cluster takes 261.3 um2
(with the four ties that its 30 inputs need), and the clusters that the reach below needs
would then cover about 2.6 % of a lane's cells. There is no spare antenna diode. A fix whose
long wire breaks the antenna rule is repaired with metal bridges alone, which the router's
antenna repair can do, and sign-off's antenna check judges the result.

Every register must lie within 150 um (Manhattan, centre to centre) of a spare of each
kind. The clusters are planned after the first global placement from the registers' places
(clock gates aside) by ``scripts/spare_plan.py``: it lays a diamond lattice of centres with
a reach of ``SPARE_REACH`` (128 um), tries 36 offsets of it, moves centres that stand away
from every register (over an SRAM, say) or inside a keep-out onto the nearest register
outside the keep-outs, adds centres for registers still out of reach and drops centres
that others make redundant, and keeps the offset with the fewest centres. The 22 um left
cover a cluster's own size (about 17 by 11 um, so a cell's centre lies up to about 12 um
from the cluster's), the cluster's distance from its planned centre (at most
``SPARE_MOVE_LIMIT``, 10 um, or the stage fails) and the registers' moves in legalisation.
The routed layout is measured, not the plan. Fixes are likeliest where the control is, so
each of these units gets one more cluster for every ``SPARE_UNIT_REGISTERS`` (400) of its
registers, and at least one, at the middle of its registers taken in groups along x:

========= ==================================================================================
level     units
========= ==================================================================================
top       register file, request queue, footprint mapper, block sequencer, tag pipeline, AXI
          read master
lane      unpacker, command queue, the resampler's walker
========= ==================================================================================

The lane has no sequencer of its own. Its command queue and the resampler's walker order
its work, so they take the lane's share.

``flow/common/spares.tcl`` builds each cluster in three (or four) abutting rows on free
sites near its centre, each cell in its row's orientation, and fixes it there (``FIRM``);
detailed placement then legalises the logic round it. Clusters keep clear of fixed cells,
macros, hard and partial blockages, placement regions, and a square of
``SPARE_CORNER_KEEPOUT`` (40 um) round each macro corner: the global route's worst spots
are at the SRAMs' corners, where the channels' wires turn, and in the first trial, with a
cluster 20 um from the north pair's south-east corner, the lane's overflow there grew from
release 2.0's 4 tracks to 8.
Soft blockages do not stop a cluster, since the registers in the top's corridors (the
lanes' reset stages) and in the lanes' SRAM channels (the capture flops) need spares
within reach.

Each spare's inputs go to its cluster's ties. The ties, their nets and the spare gates are
``dont_touch``, so the repairs neither clone a tie nor size or remove a spare. The flops
are not, since the tree builder stops on a ``dont_touch`` sink. Their ``D`` is tied low and
their ``RESET_B`` high, so they never reset and hold 0 after the first edge. All outputs
stay open.

In the lane the spare flops are sinks of ``clk``'s tree from the start. A metal-only fix
cannot add a clock buffer, and a flop whose clock was tied would have to join a leaf net by
metal, as an unbalanced load on a leaf that the tree builder filled to its eight sinks, and
as a new sink of the tree. As sinks they are balanced now, and the fix leaves the tree as it
is. They cost clock power, which the power report gives with the spares' share.

At the top the spare flops have their clocks tied low like their data
(``SPARE_FLOP_CLOCK``). The top's clusters are spread evenly over the top centre and the
corridors, up to 2 mm from the centre buffer that drives the top's own tree, while its
registers gather round the cache and the request side, so as sinks they would draw the
tree's branches out to places that hold few registers, and pay clock power at 165 MHz for
flops that hold 0. With the SRAM clock drivers chosen as they now are (SRAM clock offset,
below), both ways met timing at the top; the tied build's global route ended with 1 track
of overflow, release 2.0's figure, and the build with sinks with 2 (``runs/spares.rst``,
runs 133 and 135). A fix at the top that needs a spare flop connects its clock pin to the
nearest leaf net of the registers that it works with, which adds one load to that leaf,
and the fix's timing and the frozen check's ``clock_tree`` item (with the flop listed under
``except``) judge it.

A fix that needs an enabled register takes the cluster's ``mux2`` as a hold-or-load enable,
driven by the enable net of the clock gate that the fixed logic uses, rather than moving the
flop onto a gated leaf. No spare flop runs on ``cfg_clk``: a fix among the register port's
121 ``cfg_clk`` registers connects a spare flop to a ``cfg_clk`` leaf by metal, and the
20 ns of that clock leave room for the unbalanced load's delay, though its hold must then
be checked.

The spares are made after the scan chains are stitched and are not scan cells, so no chain
holds them, and the floorplan check and the scan shift check, which count scan cells
(``sg13g2_sdf*``), leave them out; the scan notes (``tests/scan/README.rst``) list them.
They are named ``spare_NNN_CELL_K`` (cluster, kit cell without its prefix, index in the
cluster), and their tie nets after their tie cells with ``_out`` added. ``global_connect`` joins each to both
rails when it is made, so the power-connected netlist carries them. The hand-off carries a
list of them per level (level, instance, cell, place and orientation).

``scripts/spare_cells.py`` measures the spares on each level's routed DEF: count, area, share
of the level's standard-cell area (every placed cell of the kit's cell library except
fill, decap and antenna diodes, spares included), and every register's distance to the
nearest spare of each kind, with the largest and the 95th percentile. Spares are found by
name, and registers are every flip-flop but the spares. It fails if a register is more
than 150 um from a spare of some kind, if a cluster lacks a kind, or if the share falls
outside 1 to 2 %.

Open points
-----------

- The block fits its 7 mm2 by 0.8 %. The top centre's logic is still about twice its plan
  (36,034 cells at synthesis against about 18,000), and its flops take 71 % of its placed
  cell area, so any growth of the top's registers comes straight out of that margin.
- The lane's logic is not placed as planned (unpacker and reconstruction by the inner
  edge, resampler in the mid band). A placement region does place it so and timing holds,
  but with the pairs flush west the lane's global route then overflowed about four times
  as much, so the region is off (``LANE_REGIONS``); it has not been tried with the pairs
  centred.
- Both detailed routes are clean, but the global routes exceed the router's adjusted
  capacity: one track in the lane, and 189 tracks at the top, upright in the channels
  beside the top centre's north SRAM columns and flat at the south gap.
- With ``scan_en`` and ``test_mode`` free, the placed levels miss setup (lane -0.49 ns, top
  -0.36 ns); sign-off's modes hold both pins, and the repairs after the tree close them.
- The block's clock arrival spread at the slow corner is 0.95 ns, over the 0.7 ns of the
  clock plan: the top's tree leaves the lane dispatcher's gated records up to 0.6 ns
  behind the rest of the top.

