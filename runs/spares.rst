Release 2.1: spare cells and closure
====================================

Release 2.1 is release 2.0 built again with spare cells at both levels for metal-only fixes
(``doc/floorplan.rst``, Spare cells). The RTL changes only where the footprint mapper stops
storing five bits that cannot reach its outputs (``rtl/top/rfc_footprint_mapper.sv``); the
bench passes 12 of 12 with release 2.0's figures. Runs 116 to 140 took both levels from
RTL to GDS at 6.060 ns with 8 threads, each in about 7 to 15 minutes, and runs 136 and 139
went on into sign-off. Where a row does not name sign-off, its slacks are the flow's own
(``build/LEVEL/*_summary.txt``, setup at the slow corner, then hold at the fast one), which
differ from sign-off's by up to about 0.02 ns either way; release 2.0's flow figures, on the
same basis, are top +0.107 and +0.067 ns, lane +0.125 and +0.099 ns, with 1 and 4 tracks of
global-route overflow.

Runs
----

=== ================================================== ==========================================
run change                                             result
=== ================================================== ==========================================
116 spare clusters planned from the registers after    lane: the SRAM clock driver choice kept
    global placement, fixed as blocks of the mix        one SRAM 0.122 ns off, on the capture
                                                        flops' branch; the stage stopped
117 a driver more than 0.08 ns off taken only when     lane routed, 8 tracks of overflow at the
    none comes nearer                                   north pair's south-east corner with a
                                                        cluster 20 um from it (release 2.0: 4
                                                        there); top: a cluster planned inside
                                                        the register port's region found no
                                                        place
118 clusters kept from macro corners (40 um),          lane 3 tracks, +0.188/+0.112 ns; top: a
    regions and partial blockages                       cluster 12.4 um from its centre
119 centres kept half a cluster from every keep-out,   lane 5 tracks, +0.119/+0.108 ns (SRAM
    on free sites near the registers                    offsets 0.246 to 0.251 ns); top: 11 um
120 move limit 15 um, fixed cells as keep-outs         top: 27 um in the north corridor, which
                                                        has three rows only
121 rows' gaps as keep-outs and centres on row         lane 2 tracks, +0.189/+0.105 ns; top: 4
    middles; the flops' clock pins connected (left     registers without a free site within
    open until then), data tied low, tie nets named    15 um
    apart from their cells
122 free sites up to 30 um from a register; the top's  lane: a centre outside the die
    clock gates whole
123 centres inside the die                             lane +0.137/+0.104 ns, 3 tracks (5 first),
                                                        share 1.90 %, reach 133.4 um; the lane's
                                                        sign-off passed (30 checks, +0.133 and
                                                        +0.103 ns); top: the tag SRAM's driver
                                                        0.112 ns early
124 delay cells in the driver choice                   lane: another SRAM 0.107 ns off
125 delay cells only where no buffer comes within      lane as run 123; top: the tag SRAM as
    0.05 ns                                             before
126 a weak buffer or delay cell ahead of a buffer      top: the tag SRAM as before, though each
                                                        choice had been within 0.05 ns
127 the target taken again with each driver in place   lane +0.130/+0.101 ns, 3 tracks; top: its
                                                        latest register 2.425 ns, so the spread
                                                        bound held the SRAMs to 0.04 to 0.10 ns
                                                        ahead; setup -0.270 ns on the SRAM reads
128 run 127 with the clock gates copied                top: latest register 2.456 ns, setup
                                                        -0.191 ns
129 spare flops in the top's corridors with their      top: latest register 2.304 ns, offsets
    clocks tied                                         0.117 to 0.206 ns, setup -0.023 ns
130 every spare flop of the top with its clock tied     top: latest register 2.126 ns, offsets
                                                        0.272 to 0.307 ns, setup +0.038 ns, hold
                                                        +0.084 ns, 3 tracks
131 clusters kept 40 um from the tag SRAM's           top: 2 tracks, latest register 2.239 ns,
    half-density bands                                  offsets 0.06 to 0.11 ns
132 the bands at 40 % density                          top: latest register 2.400 ns, offsets
                                                        -0.06 to 0 ns; two ``buf_16`` SRAM
                                                        drivers on a net of a ``buf_1``, whose
                                                        edge they took to 0.49 ns
133 no SRAM driver that slows its net's edge past      lane +0.157/+0.106 ns, 4 tracks; top
    0.2 ns                                              latest register 2.036 ns, offsets 0.278
                                                        to 0.325 ns, +0.171/+0.062 ns, 1 track;
                                                        flat +0.157/+0.061 ns, spread 0.566 ns;
                                                        both routed netlists proved equal to the
                                                        RTL
134 run 133 without the keep-out round the bands       top +0.001/+0.095 ns, 3 tracks
135 run 133 with the top's spare flops as sinks        top latest register 2.005 ns, offsets
                                                        0.274 to 0.342 ns, +0.173/+0.094 ns, 2
                                                        tracks
136 ``make signoff`` of run 133's commit from a clean  stopped after the lane's sign-off, since
    clone                                               CI's placement check failed on the top:
                                                        -0.556 ns before the tree on the
                                                        footprint mapper's row logic, which the
                                                        placer had split round the tag SRAM's
                                                        west band at 40 %
137 the bands back at 50 %                             placement check +0.190 ns; a data SRAM's
                                                        eight nearest nets all arrived 0.32 ns
                                                        late, and the tree stage stopped
138 the sixteen nearest nets within 800 um tried       lane as run 133; top +0.110/+0.018 ns,
    where no pair comes within 0.08 ns                  1 track (1 first); flat +0.110/+0.018 ns
139 ``make signoff`` of run 138's commit from a clean  lane: SIGNOFF PASS (29 checks); top:
    clone                                               hold -0.005 ns at sign-off on a data
                                                        SRAM's address (+0.018 ns in the flow);
                                                        CI of that commit failed the scan shift
                                                        and clock parts checks on the top's
                                                        spares (open buffer outputs, tied
                                                        clocks), which the checks now take
140 the top's post-route hold repair to 0.08 ns        top at sign-off (slack check alone):
                                                        +0.061/+0.059 ns; the worst setup path
                                                        is ``axi_arready``'s input, which took a
                                                        delay cell
141 ``make signoff`` of run 140's commit from a      lane: SIGNOFF PASS (29 checks); top: the
    clean clone                                         rtl check failed 92 next states: it read
                                                        the footprint mapper's halved sample
                                                        registers, declared [12:1], one bit off;
                                                        they are now declared from bit 0 with an
                                                        explicit sign bit (bench 12 of 12)
142 ``make signoff`` of commit ``883b830`` from a     lane: SIGNOFF PASS (29 checks), +0.145/
    clean clone (55 minutes)                            +0.106 ns; top: SIGNOFF FAIL on
                                                        ``electrical``: 8 of lane 0's
                                                        ``outer_res_data`` pins at 0.95 ns
                                                        against the lane view's 0.87 to 0.90 ns;
                                                        top +0.031/+0.083 ns, 2 tracks (2 first);
                                                        flat +0.092/+0.033 ns, spread 0.741 ns
                                                        at slow (the register file's
                                                        ``picture_base`` at 2.732 ns), which
                                                        fails the flat skew check and CI
143 the outer lanes' shared ties held to 1.0 pF of      top: no slew violator against the lane
    lane inputs each (``TIE_RUN_CAP_PF``), 14 ties      view's pin limits (slow corner, read in a
    for 10 (flow only, from a clean build folder)       timing session); flow +0.114/+0.075 ns;
                                                        7 tracks (7 first) at the tag SRAM's west
                                                        edge; flat spread 0.847 ns at slow, the
                                                        latest register in the tag pipeline; CTS
                                                        itself reports 1.035 ns of skew
144 run 143's commit (``6bc3f00``) built again on a    top: flat spread 0.847 ns at slow, as in
    new machine from an empty build folder             run 143; the top's own registers 2.218 to
                                                       2.838 ns after routing, 0.62 ns apart
145 each clock net limited to 1.3 times its pins' half flat spread 0.831 ns; the clock nets round
    perimeter plus 20 um in the global route           the tag SRAM still went round its ends
                                                       (not kept)
146 the top's tree evened out on global routes by the  flat spread 0.701 ns; flow setup +0.016 ns
    router's tree repair, before the SRAM drivers      (the tag SRAM's read path); 5 tracks
147 the SRAM drivers and the clock match timed on      0.743 ns (the tag pipeline latest); +0.089
    global routes as well (targets moved by the miss)  ns; 4 tracks
148 the latest branches sized up on global routes      0.759 ns; +0.075 ns; 5 tracks
    (``flow/common/clock_sizing.tcl``)
149 the trunk rule given before the evening, so that   0.547 ns; +0.005 ns: the tag SRAM's read
    the global routes round the tag SRAM carry it      path into its earliest capture flop; 6
                                                       tracks
150 the top's SRAM offsets counted from each SRAM's    0.572 ns; +0.071 ns (the same path); hold
    earliest capture flop                              +0.087 ns; 4 tracks
151 the top's SRAM spread bound 0.55 ns                stopped at the tree: the tag SRAM 0.217 ns
                                                       off its target on global routes, since the
                                                       moved targets swung between choices
152 SRAMs off target on global routes chosen again     0.564 ns (0.429 typical, 0.358 fast);
    with each trial timed on fresh global routes       +0.094/+0.100 ns; 5 tracks (5 first); the
    (the flow of ``ec07534``)                          SRAMs 0.228 to 0.309 ns ahead
153 ``make signoff`` of commit ``bf0de98`` from a      lane: SIGNOFF PASS (29), +0.145/+0.106 ns;
    clean clone (66 minutes)                           top: SIGNOFF PASS (30), +0.096/+0.092 ns;
                                                       21 of 21 project checks; flat
                                                       +0.094/+0.082 ns, spread 0.564 ns; top 5
                                                       tracks, lane 4; CI of ``77a2187``: 43 of
                                                       43 steps, 20.4 minutes
=== ================================================== ==========================================

Run 142 is the first build of the top from the mapper's RTL as changed after run 141. The lane's
flow figures are those of runs 133 to 141 (+0.157/+0.106 ns). The top's placement moved with
the changed netlist: its tree's latest register went from 2.04 ns (run 133) to 2.732 ns, on a
``picture_base`` register of the register file (where the cause lies in the tree is not yet
read), its global route kept 2 tracks (1 in runs 133 to 140), and the post-route repair left lane 0's ``outer_res_data`` inputs at 0.95 ns, which the
flow's own slew check (1.0 ns, the constraints' limit) passes but the lane view's pin limits do
not. Of the checks after sign-off, 19 of 21 pass; ``flat-skew`` and the exit report fail on the
0.741 ns spread. The slew failure's cause is the shared tie: one tie cell, kept from the repairs,
drove eight lane inputs of 0.14 to 0.19 pF each (1.50 pF with its wire) and gave them 0.95 ns.
Run 143 bounds each shared tie's load by capacitance and clears it. The clock spread is not
fixed: the tree builder itself reports 1.14 ns (run 142) and 1.04 ns (run 143) of skew at the
top, the SRAMs' intended 0.30 ns offset included, so each change of the top's placement moves its latest register by up to 0.7 ns (the
register file in run 142, the tag pipeline in run 143), and the global route's overflow at the
tag SRAM's west edge moves with it (1, 2 and 7 tracks in runs 141 to 143).

The top's clock tree
--------------------

Runs 144 to 152 found the cause and cured it. Built again (run 144), the top's tree read
0.14 ns of spread among the top's own registers right after the tree builder, on the
placement's wires; 0.34 ns on global routes of the same design; and 0.62 ns after routing.
The tree builder balances on wires drawn straight between pins. Clock nets with pins on
both sides of the tag SRAM (its obstructions close Metal1 to Metal4) were routed round its
ends, at 1.5 to 4 times their pins' half perimeter: ``clknet_7_15__f``, from a driver south
of the SRAM to a leaf buffer north of it, had 367 um of half perimeter and 964 um of wire,
and its registers (the tag pipeline's ``older_word`` and ``write_word``) were the latest of
the block. No route crossed the SRAM on TopMetal1, even with the net held to Metal5 and
TopMetal1 in a trial global route, and a length limit on every clock net changed nothing
(run 145). Long branches of ``buf_2`` cells, as to the register file's picture table, came
0.3 to 0.4 ns late for the same reason. The trunk nets' double rule, given only after the
tree, lengthened such routes further: evened out on global routes without it (runs 146 to
148), the tree still came out 0.7 to 0.76 ns wide; with the rule given first (run 149), the
block's spread fell to 0.547 ns. The read path of the tag SRAM into its earliest capture flop
then bound setup (+0.005 ns), since the offset counted from the capture flops' mean; from
the earliest one (run 150) it has +0.071 ns. Timed on global routes, the SRAM drivers first
moved their targets by the miss, which swung between choices (runs 147 and 151); run 152
times each trial on fresh global routes, and its SRAMs stand 0.228 to 0.309 ns ahead of
their earliest capture flops, each within the stage's 0.1 ns of its target.
The global route's overflow at the tag SRAM's south-west corner stays at 4 to 6 tracks in
these runs. The global route stage's report reads the global routes' own wires from commit
``41d636b`` on; on the placement's wires it had read -0.054 ns on the tag SRAM's read path
(run 152), and CI of ``bf0de98`` failed its stage check on it; on the global routes it reads
+0.026 ns.

Placing the clusters
--------------------

Runs 116 to 123 found what a cluster must keep clear of. A cluster is fixed on free sites
before detailed placement, so whatever the planner does not know about turns up as a cluster
far from its centre: the register port's region (run 117), the core's edges and the rows'
gaps (runs 118 to 121), fixed cells, and the north corridor's three rows, which the lanes'
reset stages share (runs 120 and 121). The planner now reads all of them as keep-outs and
puts centres on row middles, and the largest move of a cluster from its centre is under
5 um at both levels. Run 121 also found that the flops' clock pins had been left open (the
pin is a clock pin, which the connection loop passed over) and that tie nets named like
their tie cells stop sign-off's equivalence check, whose netlist reader refuses a cell and
a net of one name.

The SRAM clock drivers
----------------------

The spare cells move the placement, and with it the tree on which each SRAM's clock driver
is chosen (doc/floorplan.rst, SRAM clock offset). Five rules came of it. A driver more than
0.08 ns off is taken only when none comes nearer (run 117). Weak buffers and delay cells are
tried where no buffer comes within 0.05 ns (runs 124 to 126). The target is taken again with
each trial driver in place (run 127), since a driver on the capture flops' own branch loads
their clock. No driver may slow its net's own edge past 0.2 ns (run 133). And where nothing
comes within 0.08 ns, sixteen nets within 800 um are tried instead of eight within 400 um
(run 138).

The last rule settled runs 127 to 132. In them the top's latest register came 0.2 to 0.4 ns
after its SRAMs' capture flops, and the spread bound, which holds each SRAM's clock within
0.5 ns of that register, cut the SRAMs' offset from 0.30 ns to as little as 0 and the SRAM
reads lost as much. Runs 129 and 130, which tied the spare flops' clocks, moved that register
earlier and looked like the cure; run 132 showed the cause instead. Two SRAM drivers of
strength 16 had been hung on a net driven by a ``buf_1``, which took its edge to 0.49 ns and
delayed the clock gate below it by 0.4 ns, so that gate's registers (a queue of the block
cache) became the top's latest. With such drivers refused, the top's latest register fell to
2.04 ns and every SRAM came within 0.05 ns of its 0.30 ns offset, whether the spare flops
were sinks (run 135) or tied (run 133).

The top's global route
----------------------

Every top run with spares ended its global route with 2 or 3 tracks of overflow until run
133, at the tag SRAM's north-west corner, where release 2.0 had its one track, and at the
west data SRAM column's inner end. The spare cells add 1.8 % to the top's cells, and some
clusters stood just outside the tag SRAM's half-density bands. Keeping clusters 40 um from
those bands and holding the bands at 40 % instead of 50 % brought it to 1 track (run 133);
without the keep-out it was 3 (run 134), and with the spare flops as sinks 2 (run 135), so the
top's spare flops have their clocks tied (doc/floorplan.rst, Spare cells). The bands at 40 %
then failed CI's placement check (run 136): the placer had strung the footprint mapper's row
logic along both sides of the west band, and that path read -0.556 ns before the tree
(+1.519 ns in release 2.0). With the bands back at 50 % and the clusters' keep-out round them
kept, the placement check reads +0.190 ns and the global route ends at 1 track (run 138).

Clock gates whole
-----------------

The top's clock gates are left whole (``CLOCK_GATE_SPLIT=0``), so that its routed netlist's
clock gates match the RTL's one to one. The equivalence checker then proves the routed top
equal to the RTL (run 133; ``make equivalence-final-rfc``), which it could not decide with
the tree's copies of the gates. The copies had been made for the dispatcher's wide gates,
whose records had come 0.7 ns late. With the driver rule above, the whole gates' latest
register is 2.04 ns at the tree and the flat spread 0.566 ns (run 133). Run 128 built the top
with copies for comparison, before that rule, and its latest register was no earlier
(2.456 ns).

The metal-only stage
--------------------

``flow/eco/metal_only.tcl`` is the stage for the next fix. It reads an edit list, rewires
only spare cells (and the loads of a net that the fix cuts), routes again only the nets it
touched, with the router's antenna repair held to metal bridges, and refuses to write a
database in which any cell or fill differs from its start. It was run on release 2.1's
routed lane (the same DEF, SHA-256 ``4182f390``, as run 141's) with
``tests/cases/metal_only/lane_inverter_pair.txt``, which puts the two inverters of spare
cluster 013 in series on a resampler filter register's output, 91 um from its driver:

====================================== =============================================
figure                                 value
====================================== =============================================
edits, loads moved, spare pins changed 13, 2, 6
nets routed again                      4 (the cut net, two new ones, a tie net)
router and antenna violations          0, 0
cells unchanged                        47,146 of 47,146
stage time                             20 s
sign-off's ``frozen`` (keeps logic,    PASS 7 of 7, cells added, removed, resized and
placement, base layers, pins, pin      moved 0
order, outline, clock tree)
sign-off's ``equiv``                   PASS 6 of 6
====================================== =============================================

The eight refused lists of ``tests/cases/metal_only`` are each refused with their own
message. CI runs the demonstration, the two sign-off checks and the refused lists on the
lane that it builds. The stage has not been run on the top, whose spare flops would need a
clock net joined by metal (doc/floorplan.rst, Spare cells).
