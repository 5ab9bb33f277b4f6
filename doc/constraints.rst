Timing constraints
==================

The block runs on two clocks that are asynchronous to each other: ``clk``
(165 MHz, the speed grade of release 2.0) for the core and ``cfg_clk`` (50 MHz) for the register port.
Both levels, the top (``rfc_top``) and the hardened lane (``rfc_lane``),
are timed in a functional mode and a scan shift mode. Each level and mode
has one self-contained SDC file in ``constraints/``, arranged by clock and
then by edge of the floorplan.

=================== ======== =======
file                level    mode
=================== ======== =======
``rfc_func.sdc``    top      func
``rfc_shift.sdc``   top      shift
``lane_func.sdc``   lane     func
``lane_shift.sdc``  lane     shift
=================== ======== =======

Clocks and modes
----------------

===== ========== =========== =========== =============
mode  ``clk``    ``cfg_clk`` ``scan_en`` ``test_mode``
===== ========== =========== =========== =============
func  6.060 ns   20 ns       0           0
shift 40 ns      40 ns       1           1
===== ========== =========== =========== =============

``scan_en`` and ``test_mode`` are held by case analysis. The lane has no
``test_mode`` pin, since the reset bypass sits at the top. No scan chain
mixes the two clocks, so in shift they still need no common timing. An
inner lane forwards the dispatch mask shifted down, so bit 1 of its
``outer_disp_mask`` is tied low and its timing view has no arc there. The
top holds that pin of ``u_lane1`` and ``u_lane2`` at 0 by case analysis,
which keeps the outer lanes' ``disp_mask[1]`` from counting as an
unconstrained endpoint.

Every clock has 0.2 ns of setup and 0.05 ns of hold uncertainty. On-chip
variation is a 5% derate, early and late, on cell and net delays. The kit
SRAMs have slow, typical and fast views. Sign-off counts the lanes'
abstract views as typical-only, even with a separate view for each corner,
so the top derates the four lane instances by 10% each way. This costs
little, because a lane's arcs at its ports are short.

Port budgets at the top
-----------------------

An input or output delay counts from the mean arrival of its clock at the
registers, not from the clock port. The SDC gets this from the sign-off
helper: ``at_mean_arrival`` returns ``-clock clk`` before the clock tree,
and adds a ``-reference_pin`` on the register nearest the mean once
``clock_tree_built`` is set. The flow must therefore read the SDC again
after clock tree synthesis. Minimum delays are 0 on every port.

=================================== ========= ============ ============
ports                               clock     func (ns)    shift (ns)
=================================== ========= ============ ============
``mc_*``, ``pred_*`` (north)        clk       3.0          3.0
``scan_in``, ``scan_out`` (north)   clk       3.0          10.0
``scan_en``, ``test_mode`` (north)  clk       3.0          3.0
``axi_*`` (south)                   clk       3.6          3.6
``cfg_*`` data (west)               cfg_clk   8.0          8.0
=================================== ========= ============ ============

The north, south and west budgets are the specification's and apply to
inputs and outputs alike. In shift the functional ports keep them, which
is easy at 40 ns. The scan ports get a quarter of the shift period on each
side for the tester and the chip's scan routing, and in func the north
edge's 3.0 ns, since the chain tails still drive ``scan_out`` there.
``scan_en`` and ``test_mode`` carry a delay only so that the flow can time
them when it leaves them free (see below). Every input is driven by
``sg13g2_buf_4`` and every port is loaded with 20 fF.

Lane port budgets
-----------------

Every lane port is registered at both ends. Three kinds of path cross the
lane boundary:

- top to the inner lane, from a top flop over up to 1.2 mm of wire,
- the inner lane to the top, over the same distance,
- lane to lane, from a feedthrough register of the inner lane to a
  register of the outer lane, across a channel of at most 30 um.

We took the figures of a 1.2 mm connection from the kit's slow Liberty in
OpenSTA, with the platform's wire estimate of 2.07 ohm/um and 0.173 fF/um
(2.49 kohm and 0.21 pF in all). The wire is split into two 600 um
segments, each driven by ``sg13g2_buf_8``.

=================================================== ==========
item                                                delay (ns)
=================================================== ==========
clock to Q of ``sg13g2_dfrbp_1``                    0.31
two ``sg13g2_buf_8`` repeaters, 0.10 pF each         0.38
wire, two segments, 1.24 kohm x (0.05 + 0.005) pF    0.14
setup of ``sg13g2_dfrbp_1``                         0.23
=================================================== ==========

A top flop therefore delivers its data to a lane pin 0.83 ns after its
clock (0.88 ns with the late derate), and a lane output needs 0.52 ns of
wire and 0.23 ns of setup at the top (0.79 ns derated). Adding the 0.7 ns
of skew that the clock plan allows across the block gives 1.6 ns for an
input and 1.5 ns for an output.

The lane-to-lane path sets the larger bound. Each lane closes its own
share against its budgets, so the path meets the period only if the
output budget of the inner lane and the input budget of the outer lane
add up to at least the period less the setup uncertainty (5.86 ns), plus
the channel wire and the offsets that sign-off allows between a port
register and the mean clock arrival (up to 0.3 ns in each lane). We take
3.6 ns for every input and every output. The sum of 7.2 ns leaves 1.34 ns
for the wire and the offsets, and each budget is 2 ns above what the top's
own paths need. The budgets were set at 150 MHz and stand at 165 MHz, since
they only grew in relation to the period.

Inside the lane this leaves 6.060 - 0.2 - 3.6 = 2.26 ns between a pin and
its register. That is enough, because each port has a register at the pin.
The longest such path is the forwarded dispatch bus, whose registers sit
at the inner edge and drive the outer edge 1.15 mm away (about 0.9 ns).

The lane's ``rst_n`` is released on ``clk`` by the last reset pipeline
stage at the top and drives only asynchronous clears inside the lane. Its
path to the lane pin is an input like any other, so the lane's reset tree
gets the rest of the cycle after the input budget, 6.060 - 3.6 = 2.46 ns,
rounded down to 2.4 ns, as a maximum delay.

Data transitions
----------------

Every net of both levels has a transition limit of 1.0 ns in every mode
(``set_max_transition``), about a sixth of the ``clk`` period at the slow
corner. A weak gate on a long net meets timing with such an edge only while
its path has slack to spare, and the edge's delay grows fastest with load,
so the limit keeps each stage's share of the cycle small and the repair
buffers such nets as it places them. It holds at every corner and binds
at the slow one. Liberty's own pin limits stay in force where they are
tighter, and clock nets are held far tighter by the tree and by
sign-off's 150 ps at the clock pins at the typical corner. Sign-off holds
the SDC to the limit (``max_slew_ns`` in both configurations).

Exceptions
----------

Every exception has its reason in a comment right above it. There are no
clock groups and no false paths but those that cut hold alone. Each
maximum delay is set with ``-ignore_clock_latency``, so it bounds the wire
and logic between the two registers whatever the clock trees do.

=============================== ===================== ======== ==========
exception                       objects               func     shift
=============================== ===================== ======== ==========
input delay 5.060 (recovery)    ``rst_n`` to the core 1 ns     held
                                reset synchroniser             high
maximum delay, hold cut         ``rst_n`` to          20.0     held
                                ``cfg_clk``                    high
maximum delay, hold cut         ``cfg_rst_n``         20.0     held
                                                               high
maximum delay, hold cut         ``cfg_clk`` to        6.060    40
                                synchroniser first
                                stages
maximum delay, hold cut         holding registers to  6.060    40
                                ``clk``
maximum delay, hold cut         ``clk`` to            20.0     40
                                synchroniser first
                                stages
maximum delay, hold cut         ``clk`` to            20.0     40
                                ``cfg_rdata``
maximum delay, hold cut         lane ``rst_n``        2.4      3.0
=============================== ===================== ======== ==========

The register port crosses in both directions. Its request, acknowledge
and ``core_ready`` are single levels, each through a two-stage
synchroniser (``rfc_sync``, whose first register is ``first_stage``). The
holding registers (``hold_write``, ``hold_addr``, ``hold_wdata``) are
loaded in ``cfg_clk`` together with the request and stay unchanged while
it is high. The core side reads them only after the synchronised request,
at least two ``clk`` cycles after their launch. ``read_data`` is loaded in
``clk`` together with the acknowledge, and ``cfg_rdata`` takes it only
after the synchronised acknowledge.

We bound every crossing by one period of the clock that captures it. A
level then reaches its first stage within a cycle of that clock and is
seen within two. Held data is read at least two cycles of the capturing
clock after its launch: the holding registers by ``clk``, at the edge after
the synchronised request, and ``read_data`` by ``cfg_rdata`` at the
``cfg_clk`` edge after the synchronised acknowledge. One period of that
clock therefore keeps the data settled a whole cycle before it is read.
Until release 1.2 every crossing took one ``clk`` period, which would
leave ``read_data`` to ``cfg_rdata`` 0.17 ns short at 6.060 ns, with two
``cfg_clk`` cycles of 20 ns in hand. No bus passes a
synchroniser, so no skew bound between bits is needed. Hold means nothing
at a first stage and cannot fail on held data, so it is cut. In shift both
clocks run at 40 ns and the bound follows. In func each reset
reaches only the clears of reset synchronisers. ``cfg_rst_n`` is an
asynchronous input with no input delay. The release of ``rst_n`` is timed
against ``clk``, because the specification promises the cycle in which the
core leaves reset when ``rst_n`` rises at least 1 ns before an edge. Its
input delay of one period less 1 ns counts, like every port budget, from
the mean clock arrival at the registers, so it puts the release 1 ns before
the edge there, and the recovery check at both stages of the core reset
synchroniser holds that margin at every corner. The path into
the synchroniser in ``cfg_clk`` keeps one ``cfg_clk`` period as its bound.
The flow, which leaves ``test_mode`` free, bounds every ``rst_n`` path by
one ``clk`` period and the path to the core reset synchroniser by 1 ns.
In shift ``test_mode`` bypasses the synchronisers, so the resets reach
every register of their domain and are held inactive by the tester, and
the release timing does not apply.

In the trial synthesis the longest bounded path runs from ``hold_addr``
through the register decode into the event counters (4.6 ns of a 6.666 ns period
before layout, slow corner, no wires).

Settings for the flow
---------------------

Two environment variables change the files for the flow. Sign-off sets
neither.

========================== ===============================================
variable                   effect when set to 1
========================== ===============================================
``RFC_TEST_PINS_FREE``     no case analysis on ``scan_en`` and
                           ``test_mode``, so that the flow also times and
                           repairs the shift paths and the reset bypass.
                           Paths from both pins get the tester's 40 ns
                           cycle, six ``clk`` periods (setup 6, hold 5),
                           and into ``cfg_clk`` registers a 39.996 ns
                           bound, since the pins change only between
                           test phases. The scan shift bench
                           (``tests/scan``) moves both pins and asserts
                           at each change that the next ``clk`` edge
                           comes 40 ns or more after the edge before it
``RFC_NO_PORT_DRIVERS``    no ``set_driving_cell``, for writing the lane's
                           timing views, which would otherwise count the
                           clock port's driver into every arc
========================== ===============================================

The files source the helper from ``/opt/signoff``, so synthesis must be
allowed to read that folder (see ``tools/``).
