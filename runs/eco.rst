ECO of release 1.2: CONTROL.stop_on_error
=========================================

Release 1.2 adds ``CONTROL.stop_on_error`` (doc/spec.rst, Control) to release 1.1's
routed top as a functional ECO. The sources of release 1.1 stay as they are, so ``make
final-rfc`` still rebuilds its databases (top GDS ``57322f71``, lane ``233dbaa0``). The
RTL, model and bench changes are one patch, ``eco/stop_on_error.patch``, which ``make
eco-src`` applies to a copy in ``build/eco/src``. ``make eco-rfc`` then synthesises the
patched RTL with the top's own script, copies the changed registers' cones into release
1.1's routed database, places and routes what changed, and fills, extracts and merges the
GDS as the top's final stage does. The lanes are not touched. The base has no spare
cells, so this is an all-layer ECO, not a metal-only one: new cells take free sites
between the placed ones, and their nets are routed on every layer that signals use.

The cone
--------

``flow/eco/cone.py`` gives every net of the three netlists (release 1.1's synthesis, the
patched synthesis and the routed netlist) a signature: its value under 65,536 patterns at
the registers, macros and ports, half of them with ones one time in eight so that address
decodes fire. A register whose next state or reset differs between the two syntheses has
changed. For run 96 that gives:

============================================ ==========================================
register                                     change
============================================ ==========================================
``u_register_file.stop_on_error``            new, ``sg13g2_sdfrbpq_1`` on the clock leaf
                                             and scan enable of ``enable``, after it on
                                             scan chain 0
``u_register_file.enable``                   next state (cleared by a bad beat)
``u_register_file.read_data[2]``             next state (``CONTROL`` reads the new bit)
============================================ ==========================================

Each changed register's new cone is copied gate by gate from the patched synthesis, and
each net of it that the routed netlist already carries, by signature, is taken from there
instead (11 nets, among them the reset of the new register from a reset buffer with room
under the fanout limit of 8). That leaves 14 new gates and the register, and 6 gates of the
old cones of ``enable`` and ``read_data[2]`` without loads, which are removed. The proofs
decide, not the signatures: the sign-off command proves the routed netlist equal to the
patched synthesis and to the patched RTL, and the equivalence checker the patched
synthesis equal to the patched RTL.

Placement and routing
---------------------

``flow/eco/eco.tcl`` runs in one laypnr session set up as the flow's own route stage (its
variables from the flow's ``vars`` target) on release 1.1's ``route.odb``. Each new cell
starts at the middle of the cells that its signal nets reach, and every other cell is
locked while the detailed placer makes the new ones legal; the script then checks that no
start cell moved. The touched nets lose their wires, the global route is updated
incrementally and the detailed route goes on from what is left. The new register takes the
clock leaf of ``enable`` (``clknet_leaf_253``, ungated like ``enable``) and its scan enable,
and follows it on scan chain 0, which grows from 3,905 to 3,906 flops.

The register port's read crossing
---------------------------------

Release 1.1's worst setup path at sign-off was the register port's read crossing: +0.123 ns
from ``u_register_port.hold_addr[2]`` to ``u_register_file.read_data[11]`` under its
6.666 ns maximum delay, against +0.376 ns in release 1.0. Run 91 rebuilt run 84's top and
timed both tops the same way (laypnr, ``final.spef``, slow corner): the crossing has
+0.958 ns in run 84 and +0.483 ns in release 1.1, so run 87, which holds the register
port's registers in a placement region beside the north-west SRAM pair, cost the margin,
and run 84's four-cut via stacks did not. The region holds all 123 port registers,
``hold_addr`` among them, in a strip 60 um wide (x 2445 to 2504 um, y 824 to 1085 um), and
the ``read_data`` registers follow the port's ``cfg_rdata`` multiplexer north (mean y 752
to 882 um), while the read decode and multiplexer stay with the register file's 1,505
storage registers near (2340, 610) um. Each read path therefore runs about 390 um south
to the decode and back north to ``read_data``: the mean wire of a path grows from 1,662 to
1,968 um, and its long legs hang on weak gates, such as the ``a221oi_1`` at (2133, 493) um
that drives 64 fF with a 1.29 ns transition into a ``nand3_1`` whose delay then grows to
0.58 ns.

The ECO's cones add loads on ``hold_addr`` and the decode, and took that crossing to
-0.099 ns at the flow's corners before repair (run 92). The flow's own setup repair on a
shortened maximum delay fixed it with 432 to 493 buffers, mostly new trees on the decode's
high-fanout nets (run 93), which is far more than the fault needs. The ECO's repair
instead takes each path of the crossing with under ``ECO_CROSSING_TARGET`` (0.8 ns) in hand
at the flow's corners, and gives every net on it whose transition exceeds
``ECO_CROSSING_SLEW`` (0.5 ns) a ``sg13g2_buf_4`` beside its driver, which then drives only
that buffer. In run 95 that put 62 buffers on the crossing, among them one after the
``a221oi_1`` above (1.43 ns at the flow's corners, the net's transition after it like its
neighbours'). Only buffers are added, so no start cell changes size or place.

Figures
-------

The figures are those of run 96, ``make signoff`` from a clean clone of commit ``0df1bcc``
(108 minutes at 8 threads), which built release 1.1 and then the ECO, and ran the whole
sign-off of the lane, the top and the ECO'd top and every project check on both tops.
Release 1.1's top came out with the same GDS bytes as before (``57322f71``), and the
ECO'd top's GDS is ``9614c94d`` in that run and in the working folder's.

``signoff run signoff/rfc_eco.toml`` ends SIGNOFF PASS with 31 checks: the 30 of the top and
``frozen``. Its frozen check holds ports, pin shapes, pin order, outline, clock tree and
placement to release 1.1's routed top (``build/rfc/final.def``); the one added clock tree
sink and the six removed gates are listed under ``except`` with their reason::

    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed   cells_added 77 (at most 100), cells_removed 6 (at
                                             most 8), cells_resized 0, cells_moved 0,
                                             nets_rerouted 197 (at most 260)
    SIGNOFF PASS rfc_eco: 31 passed; not applicable: rebuilt, faults, record

=============================================== ======================== ========================
figure                                          release 1.1 (run 96)     release 1.2 (run 96)
=============================================== ======================== ========================
cells added, removed, resized, moved            --                       77, 6, 0, 0
nets routed again (sign-off's count)            --                       197
router violations, ECO stage and final          0                        0
setup at sign-off, slow (worst path)            +0.123 ns, read crossing +0.143 ns, ``pin_data[36]``
                                                ``read_data[11]``        to ``mc_ready`` (clk)
register port read crossing at sign-off, slow   +0.123 ns                +0.436 ns (``read_data[10]``)
``hold_addr`` to ``read_data[11]`` at sign-off  +0.123 ns                +0.936 ns
hold at sign-off, fast                          +0.057 ns                +0.057 ns
flat setup and hold (``make flat-timing``)      +0.383, +0.065 ns        +0.383, +0.065 ns
flat clock spread, slow, typical, fast          0.373, 0.268, 0.208 ns   0.373, 0.268, 0.208 ns
clock pins, slowest clock slew (typical)        11,866, 54 ps            11,867, 75 ps
                                                                         (``stop_on_error``)
power on the workload, typical                  173.1 mW                 173.2 mW
drop at 1.25 times peak, rails as drawn         VDD 0.653 %, VSS 0.725 % VDD 0.653 %, VSS 0.725 %
sign-off's drop at the workload                 VDD 0.315 %, VSS 0.341 % VDD 0.316 %, VSS 0.341 %
Metal1 current, rails as drawn                  0.196 mA/um (56 %)       0.196 mA/um (56 %)
Metal5, TopMetal1, vias (share of limit)        73 %, 51 %, 18.7 %       73 %, 51 %, 18.7 %
Metal1 current, sign-off's drop run             0.561 mA/um (160 %)      0.561 mA/um (160 %)
nets over 1.0 ns transition, slow               243                      239
scan chain 0                                    3,905 flops              3,906 flops
=============================================== ======================== ========================

The top's worst setup path at sign-off is now a ``clk`` path in the request queue that the
ECO does not touch (+0.143 ns in release 1.1 as well). The count of nets over 1.0 ns is
read by ``make slow-nets`` (laypnr, ``final.spef``, slow corner); the ECO's buffers took
four off it, and its worst nets are the same as release 1.1's (an ``o21ai_1`` driving a tag
SRAM address over 680 um at 1.857 ns, then ``nand4_1`` and lane outputs on long nets).

Checks
------

Besides the sign-off run, ``make signoff`` ran every project check on the ECO'd top, and
each passed: the supply check (density and drop), flat timing, flat skew and the clock
parts with the lanes, the trunk rule, the hand-off views with their read-back, scan shift
through all 16 chains (chain 0 with the new register, test pins 4 changes and no fault),
the four-state runs on the patched RTL and on the final netlists, the patched bench's 12
runs (``make eco-sim``), the equivalence checker's proof of the patched synthesis against
the patched RTL, and the count of slow nets. The hand-off manifest names the ECO
(``rfc_top: release 1.2, release 1.1 with the ECO stop_on_error``). CI runs the ECO stage
after the top's route, holds its stage figures, proves it (``signoff --only equiv,rtl`` for
the routed netlist, the equivalence checker for the patched synthesis, and release 1.1's
synthesis against the patched RTL as a bad input) and runs the patched bench and its bad
input.

The picture of the ECO'd top (``runs/rfc_eco_routed.png``) is drawn by the top's picture
target from run 96's final DEF (``PICTURE_STAGE=final`` in the ECO's build); at 3 um a
pixel it looks as release 1.1's does (``runs/rfc_routed.png``).

Not checked, and open
---------------------

- The equivalence checker leaves both releases' routed netlists undecided behind the
  clock tree's copies of the clock gates (``tools/README.rst``), so CI's proof of the ECO's
  routed netlist is the sign-off command's.
- The ECO leaves 239 nets over 1.0 ns at the slow corner. They meet timing and the
  specification sets no transition limit; buffering them all would have widened the ECO
  several times over.
- The lane's overflow row and the Metal1 ``tool:`` row of release 1.1 stay open
  (``signoff/pending``); the ECO changes neither.
