Path inventory of release 1.2 at 6.060 ns
==========================================

Release 1.2 of ``rfc_top`` closes at a clk period of 6.666 ns. This record lists every endpoint
that fails when the same routed layouts are timed at 6.060 ns (165 MHz), so that the fixes can be
planned by cause. Uncertainty (0.2 ns setup, 0.05 ns hold) and the 5% derates are unchanged.

Layouts
-------

The run read the routed layouts of release 1.2, built from its commit ``0df1bcc`` with ``make
final-rfc eco-src eco-rfc`` in a build folder of the reader's choice (``REL12`` below). Release 1.2's
top is the ECO'd top (``eco/rfc/`` in that folder), an ECO of release 1.1's top (``rfc/``), and
release 1.1's top was not timed.

========= ===================================================== ===================================
level     netlist and wires                                     timing views
========= ===================================================== ===================================
lane      ``lane/final.v``, ``lane/final.spef``                 ``lane/rfc_lane_{slow,typ,fast}.lib``
top       ``eco/rfc/final.v``, ``eco/rfc/final.spef``           none
========= ===================================================== ===================================

The constraints are ``constraints/lane_func.sdc`` and ``constraints/rfc_func.sdc`` with every
``6.666`` replaced by ``6.060``. That changes the clk period and the five ``set_max_delay`` bounds of
one period in the top's SDC. Nothing else was changed.

Views
-----

Three views were timed, each in functional mode:

* lane: ``rfc_lane`` alone with the lane's SDC.
* macro: ``rfc_top`` with the four lanes as macros from their timing views and the top's SDC, as in
  the top's sign-off. The 10% derates on ``u_lane*`` apply.
* flat: ``rfc_top`` with the lane's netlist and SPEF linked into ``u_lane0`` to ``u_lane3``, as in
  ``scripts/flat_timing.tcl``. The lane derates and the case analysis on the lane pins are left out,
  and the tie cells are checked to hold those pins.

Setup is taken at the slow corner and hold at the fast corner, both for every view.

How it was run
--------------

.. code-block:: sh

   git clone . ../rel12 && git -C ../rel12 checkout 0df1bcc
   make -C ../rel12 final-rfc eco-src eco-rfc
   REL12=$(realpath ../rel12/build)
   make -f tools/inventory.mk path-inventory INV_OUT=$REL12/inventory \
     INV_LANE_BUILD=$REL12/lane INV_TOP_BUILD=$REL12/eco/rfc

The first two lines build release 1.2 as the README gives, and can be left out where such a
build exists (``REL12`` then names its build folder). The inventory runs from this commit's
``tools/inventory.mk`` and scripts, which time the layouts that the two folder settings name.

``scripts/path_inventory.tcl`` times one view at one corner. It writes the worst path of every
endpoint with negative slack to ``VIEW_CORNER_setup.tsv`` and ``VIEW_CORNER_hold.tsv``, the totals to
``VIEW_CORNER_summary.txt``, and at slow the nets over 1.0 ns to ``VIEW_CORNER_slow_nets.txt``.
``scripts/path_groups.py`` reads the slow setup files and the fast hold files and writes
``groups.txt``. All six sessions took 14 s in total at 4 threads.

Each path goes to the first group that matches, in this order:

============================ ===============================================================
group                        rule
============================ ===============================================================
SRAM read                    the startpoint is an SRAM pin
SRAM input                   the endpoint is an SRAM pin
port path                    start or end is a port or a lane's pin, or the path crosses a
                             lane's edge in the flat view
register-port crossing       cfg_clk launches or captures, or a ``set_max_delay`` bounds it
long wire                    one wire over 0.3 ns, or wires over a third of the data path
weak driver                  a pin over 1.0 ns transition, or a size-1 cell driving over 30 fF
unit logic                   the rest, by the RTL module of the endpoint
============================ ===============================================================

The stage that costs most is the largest of the launch (clock to output, or the input delay at a
port), each cell arc and each wire. Skew is the capture clock latency less the launch latency.
The parser stops on any line it cannot read. Given a copy of ``flat_slow_setup.tsv`` cut at 30000
bytes, it stopped with ``truncated.tsv:45: 25 fields where 33 are expected``, and given the first 40
lines it stopped with ``no end line, the file is cut off after 38 paths``.

Results
-------

================ ========== ========== ========== =========== =========
view             setup WNS  setup TNS  failing    hold WNS    failing
                 slow (ns)  slow (ns)  endpoints  fast (ns)   endpoints
================ ========== ========== ========== =========== =========
lane             -0.223     -12.052    104        0.102       0
macro            -0.201     -12.129    184        0.081       0
flat             -0.223     -60.288    598        0.065       0
================ ========== ========== ========== =========== =========

Hold at slow is 0.340 ns (lane), 0.275 ns (macro) and 0.247 ns (flat). Setup at fast passes in
every view. No hold endpoint fails, so the hold inventory is empty.

Failing setup endpoints by group (TNS summed from slacks rounded to 0.1 ps):

========= ====================== ======= ========== ==========
view      group                  count   worst (ns) TNS (ns)
========= ====================== ======= ========== ==========
lane      SRAM read              98      -0.223     -11.743
lane      weak driver            6       -0.115     -0.308
macro     SRAM read              162     -0.201     -11.202
macro     port path              2       -0.032     -0.049
macro     weak driver            17      -0.182     -0.597
macro     unit logic             3       -0.198     -0.281
flat      SRAM read              554     -0.223     -58.174
flat      weak driver            41      -0.182     -1.831
flat      unit logic             3       -0.198     -0.281
========= ====================== ======= ========== ==========

No path fell into SRAM input, register-port crossing or long wire in any view. The three unit-logic
failures are all in ``rfc_block_sequencer`` (``u_request_side.u_block_sequencer``), worst -0.198 ns,
TNS -0.281 ns, in both top views. The lane has none.

The SRAM reads in the lane are the line buffer's 2P macros into ``read_data_q`` of
``rfc_resample_window``, with about 5.56 ns of access time. Their skew runs from -0.11 ns to
-0.24 ns in the lane view and from -0.18 ns to -0.32 ns in the flat view, so the capture clock is
earlier than the macro's. At the top they are the tag SRAM into ``captured_word`` of
``rfc_tag_pipeline`` (42 endpoints, worst -0.201 ns, TNS -5.872 ns) and the data SRAMs
(``g_data[*].u_data_sram``) into ``g_capture[*].captured`` of ``rfc_block_cache`` (120 endpoints,
worst -0.099 ns, TNS -5.330 ns).

Worst paths
-----------

=========== ======= ============================ ==========
view        slack   costliest stage              start, then end
=========== ======= ============================ ==========
lane, flat  -0.223  SRAM access 5.558 ns         ``u_line_buffer.g_bank[0].g_half[1].u_sram.u_macro/B_DOUT[26]``
                                                 ``u_resampler.u_window.read_data_q[0][58]$_DFF_P_/D``
macro       -0.201  SRAM access 5.600 ns         ``u_block_cache.u_tag_pipeline.u_tag_sram.u_macro/A_DOUT[41]``
                                                 ``u_block_cache.u_tag_pipeline.captured_word[41]$_DFF_P_/D``
macro, flat -0.198  clock to output 0.486 ns     ``u_request_side.u_block_sequencer.row_address[3]$_DFFE_PP_/Q``
                                                 ``u_request_side.u_block_sequencer.row_address[27]$_DFFE_PP_/D``
macro, flat -0.182  ``sg13g2_o21ai_1`` 0.994 ns  ``u_request_side.u_request_queue.read_pointer[1]$_DFFE_PP0P_/Q``
                                                 ``u_request_side.u_footprint_mapper.map_picture_width[10]$_DFFE_PP_/D``
macro, flat -0.164  clock to output 0.838 ns     ``u_request_side.u_request_queue.pin_data[36]$_DFF_P_/Q``
                                                 ``u_request_side.u_request_queue.mc_ready$_DFF_PP0_/D``
lane        -0.115  clock to output 0.484 ns     ``u_resampler.vertical_coefficients_q[6]$_DFF_P_/Q``
                                                 ``u_resampler.g_unit[0].u_filter.vertical_inner_right_q[17]$_DFF_P_/D``
macro       -0.032  input delay 6.037 ns         ``axi_arready``
                                                 ``u_block_cache.u_read_master.request_count[2]$_DFF_PP0_/D``
=========== ======= ============================ ==========

The cell of the -0.182 ns path is ``_30967_``. In the flat view the lane path is listed once but fails in
all four lanes (``u_lane0/`` to ``u_lane3/``). The ten worst of each view, with skew, are in ``groups.txt``.

Slow nets
---------

Nets whose worst transition at slow is over 1.0 ns, counted once by their driver:

============ ======
view         nets
============ ======
lane         79
macro        258
flat         570
============ ======

``scripts/slow_nets.tcl`` counts 239 for the same top from its ``final.odb``. The difference was
not traced. The inventory reads ``final.v``, which lacks the antenna cells that the SPEF names, and
``output12231/X`` (``cfg_rdata[25]``) is at 1.607 ns here but is not among the 20 worst there.

Not run
-------

The typical corner, shift mode, path-based analysis and the DEF files were not used. Hold was
inventoried at the fast corner only, and it had no failing endpoint. Release 1.1's top was not
timed.
