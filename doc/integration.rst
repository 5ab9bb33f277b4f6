Integration notes
=================

The block is one hard macro, ``rfc_top``, 6061.44 um wide and 1145.34 um high. It sits
between the decoder core on its north side and the memory fabric on its south side.
Inside it, four hardened lanes (``u_lane0`` to ``u_lane3``, west to east) flank the top
centre, which holds the cache SRAMs, and corridors along the north and south edges carry
the supply spines. The function, ports and registers are given in the specification
(doc/spec.rst) and the interface description (doc/interface.rst). This page gives what
the chip must provide and respect around the macro.

Every figure of the current layout below comes from a generated include, which names the
DEF or the runs and the commit that it was read from. The exit criteria of the same build
are in doc/signoff.rst.

Release 2.2
-----------

The hand-off is release 2.2 (commit ``35fc89d``, run 162), signed off at both levels: ``make
signoff`` from a clean clone ends SIGNOFF PASS for the lane and the top, with all twelve bench
runs in sign-off's bench, gate-level, coverage and mutant checks, and every project check
passes (``runs/signoff.rst``). Release 2.2 is release 2.1 with three repairs: the register port
completes an access pending across a core reset, a picture 4095 blocks wide takes its right
edge's samples correctly, and the release of ``rst_n`` is timed against ``clk``
(``runs/release22.rst``); in run 162, as in run 161 (commit ``356d382``), the top's GDS is
``55144091`` and the lane's ``20d1412c``.
Release 2.1 (commit ``bf0de98``, run 153) is release 2.0, the 165 MHz speed grade (``clk`` at
6.060 ns at the slow corner), built again with spare cells at both levels for metal-only fixes,
with release 1.2's function and cycle behaviour at every port. ``make handoff`` delivers both
levels' views into ``build/handoff``: the merged GDS, the LEF, Liberty at the slow, typical and
fast corners, the power-connected netlist, SPEF at each corner, the SDC of each mode at each
corner, the taps with their currents from the supply check, and each level's spare list
(``rfc_lane_spares.csv``, ``rfc_top_spares.csv``); its ``MANIFEST`` names the release and the
commit that built the views, and gives the SHA-256 of every file (in run 153 the top's GDS is
``8106db1d`` and the lane's ``28f6de17``).

Each release's open items (``signoff/pending``) are:

========= ==================================================================================
release   open items
========= ==================================================================================
1.2       lane global-route overflow (1 track); the top's Metal1 current density (a sign-off
          tool item); the routed top's equivalence, undecided but not listed then
2.0       top global-route overflow (1 track); lane overflow (4 tracks); the routed top's
          equivalence, undecided; the Metal1 tool item
2.1       top global-route overflow (5 tracks in run 153); lane overflow (4 tracks); the
          Metal1 tool item
2.2       top global-route overflow (1 track in run 162); lane overflow (4 tracks); the
          Metal1 tool item; the place-stage recovery of ``rst_n`` at ideal clocks
========= ==================================================================================

Release 2.2 is the hand-off because it is the latest release signed off at both levels. Its
top's setup slack at sign-off is +0.058 ns, 38 ps below release 2.1's, on a data SRAM's read
path.

Release 2.1 is the hand-off because it is the latest release signed off at both levels, and
the first with spare cells. It carries release 2.0's open items less the routed top's
equivalence (its routed netlists are proved equal to the RTL at both levels, run 153). Its top
overflow item is at 5 tracks against release 2.0's 1, a global-route figure whose detailed route
ends with no violation; the release's bar of no more tracks than release 2.0's is not met there.
Its top's setup slack at sign-off is +0.096 ns, 22 ps below release 2.0's, on the tag SRAM's
read path. Release 2.0 (commit ``b0cac80``, run 115) stays buildable from its commit for a chip
that wants no spares; a chip that runs the block at 150 MHz and wants release 1.2's shorter list
can take release 1.2, which has the same outline, pins and taps.

What stays as in release 2.0, so a chip floorplan made for release 1.2 or 2.0 takes release
2.1 unchanged:

- the outline (6061.44 x 1145.34 um, lanes 976.32 x 1070 um), orientation and the four
  lane partitions with their 25 SRAMs;
- every pin, its layer, shape and place, and the pin order on each edge, and the 24
  supply taps and their places: the pin and tap tables below are generated from release
  2.1's routed top and equal release 2.0's line for line (only the signal wire lengths by
  layer differ);
- the port budgets in ns, the register port and its handshake, the resets and the
  software sequence, and ``clk`` at up to 165 MHz (6.060 ns) at the slow corner.

What changes for the chip:

- Netlist, timing views and SPEF are new. Each level holds spare clusters
  (``spare_NNN_CELL_K``): flops, a multiplexer, NAND, NOR, AND-OR and OR-AND gates, an XOR,
  inverters and a buffer, with their inputs tied and their outputs open
  (doc/floorplan.rst, Spare cells). The power-connected netlist carries them on both rails.
  The lane's spare flops are sinks of its ``clk`` tree; the top's have their clocks tied.
- A later logic fix can be made in metal and via masks alone, by rewiring spares
  (``flow/eco/metal_only.tcl``); the spare lists give each spare's place for it.
- The spares add to the cell area and, through the lane's clock tree, a little to power;
  the workload power below is release 2.1's, and the supply limits apply at 1.25 times it.
- The top's clock tree is built anew and evened out on its global routes (doc/floorplan.rst,
  Clock); the clock spread over the whole block is 0.564 ns at the slow corner (run 153), and
  the top's SRAMs are clocked ahead of their earliest capture flops.
- Scan chains are stitched afresh and hold no spare, so test patterns take the new chain
  lists (``build/rfc/scan_chains.txt`` and ``build/lane/scan_chains.txt``).

Outline and orientation
-----------------------

The macro is placed unrotated (R0): its north edge, with the request and prediction
ports, faces the decoder core, its south edge, with the AXI read port, faces the memory
fabric, and the register port enters at the west end, beside the north corridor. The
origin is the lower-left corner, and every coordinate on this page is in um from it.
Only R0 puts each port group on the side of the unit it talks to.

Pins
----

Signal pins sit on the die's edge, 0.20 um wide and 0.72 um deep, on Metal4 on the north
and south edges and on Metal3 on the west edge. The east edge has no pins. A bus takes one
row of the table below, with its bit range, and the span of its pin centres along the
edge. Bits of a bus run in order from west to east (north and south) or from north to
south (west), with the chains of ``scan_in`` and ``scan_out`` interleaved.

.. include:: pins_rfc.rst

For example, the row of ``pred_data`` gives the x of its westmost pin (bit 0) and of its
eastmost pin (bit 127), all on the north edge at the same y.

Routing layers
--------------

Signals inside the macro run on Metal2 to TopMetal1, and the supply grid uses Metal1 to
TopMetal1. The macro's abstract (LEF) blocks Metal1 to TopMetal1 over the whole outline,
so the chip may route over the block only on TopMetal2, which the macro leaves empty.

.. include:: pins_rfc_layers.rst

Supply
------

There is one supply, ``VDD`` and ``VSS`` at 1.2 V. Each rail has two TopMetal1 spines along
the whole block, one in each corridor: from the die's edge inwards, VDD (12 um) and VSS
(12 um) in the north corridor, VSS (10 um) and VDD (10 um) in the south corridor. The
block's supply pins are 24 taps, six of each rail on each of its spines, each a piece of
the TopMetal1 spine 10 um long, centred near x = (k + 1/2) W / 6 (k = 0 to 5, W = 6061.44 um) where
a whole tap fits between the gaps of the spine. The chip's TopMetal2 grid must land a
TopVia2 array on every tap. The same points feed the sign-off drop analysis
(``[power]`` in ``signoff/rfc.toml``), so a tap left unconnected invalidates the block's
drop figures.

.. include:: pins_rfc_supply.rst

The specification allows 2 % of the supply per rail, at 1.25 times the peak power, from
the taps to the cells: 1.0 % in the lanes and 1.0 % in the top. The drop analysis takes
every tap as an ideal source, so the drop of the chip's own grid up to the taps is not
part of this budget, and the chip must hold the taps at the supply within its own plan.
The block's own drop against its 2 % is:

.. include:: signoff.rst
   :start-after: .. drop-start
   :end-before: .. drop-end

Power
-----

Power is taken at the typical corner over the bench's workload run, in which all four
lanes are busy and every block misses the cache. The peak adds the cache fills that the
requirements' peak has on top of that run (estimated in the specification, Supply
estimate), and the supply limits apply at 1.25 times that peak. The rail current is the
power at 1.25 times the peak divided by the supply, shared by the twelve taps of the rail.
The hand-off's ``taps.csv`` gives each tap's share, which the supply check takes from the
current that its grid solve feeds at the tap, so the twelve shares of a rail add up to the
rail's current. The shares are far from even (``build/supply/rfc/taps.csv`` of
``make signoff``), so the chip's grid must size each tap's connection for the largest.

.. include:: signoff.rst
   :start-after: .. power-start
   :end-before: .. power-end

Clocks
------

``clk`` (165 MHz) enters on the north edge and ``cfg_clk`` (50 MHz) on the west edge (pin
table above). They are asynchronous to each other, and the block needs no phase relation
between them. ``cfg_clk`` may stop while no access is in progress.
Inside, ``clk`` is carried by a buffered trunk along the north corridor to
the four lanes' clock pins and the top's own tree, and ``cfg_clk`` runs along the same
corridor to the register port in the top centre.

The table gives the latency from the ``clk`` pin to the block's register and SRAM clock
pins at each corner, from the flat timing of the routed top and lanes. Each arrival is
taken midway between the early and late derated values, and includes the delay of the
input driver that the constraints assume at the pin. "Port registers' mean" is the mean
arrival at the registers behind the ports, from which the port budgets below are counted,
and the last column is the lane's own latency from its pin. The spread from the earliest
to the latest pin is the block's clock arrival spread, held to 0.7 ns (doc/signoff.rst,
Clock arrival spread).

.. include:: signoff.rst
   :start-after: .. clock-latency-start
   :end-before: .. clock-latency-end

Port budgets
------------

Each input and output delay is counted from the mean clock arrival at the block's port
registers, not from the clock pin. Every minimum delay is 0. In the functional mode the
chip's share of each path is:

============================================= ===== =========== ===========
ports                                         edge  clock       budget (ns)
============================================= ===== =========== ===========
``mc_*``, ``pred_*``                          north ``clk``     3.0
``scan_in``, ``scan_out`` (but bit 3)         north ``clk``     3.0
``scan_in[3]``, ``scan_out[3]``               north ``cfg_clk`` 3.0
``axi_*``                                     south ``clk``     3.6
``cfg_req``, ``cfg_write``, ``cfg_addr``,     west  ``cfg_clk`` 8.0
``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
============================================= ===== =========== ===========

Every input is assumed to be driven by ``sg13g2_buf_4``, and every port, input or output,
to see a load of 20 fF. In scan shift both clocks run at 40 ns, the scan ports get 10 ns
and every other port keeps its functional budget.

For example, ``mc_data`` is launched by a flop of the decoder core. If the chip's clock
reaches that flop when it reaches the block's port registers (the "port registers'
mean" column above), the flop's clock-to-output and the wire to the pin may take up to
3.0 ns, and the block takes the remaining 3.060 ns less its setup and uncertainty. A
chip clock that reaches the launching flop later eats into the 3.0 ns.

``pred_ready`` and ``axi_arready`` drive the load enables of their output registers
through one gate level, since a held valid must fall in the cycle after its transfer.
Every other input is registered at the pin, and every output comes from a flop.

Resets
------

``rst_n`` resets the core and the AXI port, and ``cfg_rst_n`` the register port. Both are
active low and asynchronous, each with its own synchroniser inside the block, so either
may be asserted at any time and released with no relation to the clocks. The clock of a
domain must run for its release to take effect.

At power-up we assert both, start both clocks and release them in either order. When
``rst_n`` rises at least 1 ns before a rising edge of ``clk``, the core leaves reset at the
fourth edge, counting that edge as the first; at the fifth, ``axi_rready`` rises. The
block's constraints time this release against ``clk`` at every corner, counting the edge,
like the port budgets, at the mean clock arrival at the block's registers, so the chip may
rely on that cycle when its reset controller meets the 1 ns. The
cache then sweeps its 256 tag sets, one a cycle, with ``mc_ready`` low. While ``rst_n`` is
low, ``mc_ready``, ``pred_valid``, ``axi_arvalid`` and ``axi_rready`` are low.

``rst_n`` is also the AXI reset (ARESETn). The fabric's port that serves the block must be
reset with it and must return no read data for a read sent before the reset. A beat that
arrives while no read awaits its data is dropped and flagged in
``ERROR.unexpected_beat``, but once a new read has been sent a stale beat cannot be told
from its data.

Either reset may be applied alone. A core reset clears the registers, so software writes
the picture table and ``CONTROL.enable`` again after it. An access on the register port
that is pending across a core reset completes after it. A register-port reset alone
aborts an access that the core side has not yet seen, and lets one that it has seen
complete.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. One access goes as follows:

===== ======================================================================
step  action
===== ======================================================================
1     The host drives ``cfg_write``, ``cfg_addr`` and, for a write,
      ``cfg_wdata``, and raises ``cfg_req``. It holds all of them until
      step 3.
2     The block raises ``cfg_ack`` when the access is done. For a read,
      ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3     The host lowers ``cfg_req``.
4     The block lowers ``cfg_ack``. The next access may start.
===== ======================================================================

The access crosses to ``clk`` and back through two-stage synchronisers, so it takes a few
cycles of each clock. For example, enabling the block is a write of 1 to ``CONTROL``
(``cfg_addr`` 0x00, ``cfg_wdata`` 0x00000001, ``cfg_write`` 1), and reading ``STATUS`` is
``cfg_addr`` 0x01 with ``cfg_write`` 0, whose bit 0 reads 1 during the tag sweep.

Software
--------

- After a core reset, write the picture table, then set ``CONTROL.enable``. Requests
  are taken only once the 256-cycle tag sweep has ended.
- Before a picture buffer is rewritten or a table entry changes, wait for ``STATUS.busy``
  low, change the entry, write 1 to ``CONTROL.invalidate`` and poll until it reads 0.
- Check ``ERROR`` after a read error on the fabric. Blocks that arrive with an error
  response are cached as received, so invalidate after such an error.
- To stop taking requests at the first bad read beat, set ``CONTROL.stop_on_error``
  (release 1.2 on) with ``enable``. Such a beat then clears ``enable``; requests taken before
  it are served in full. Clear ``ERROR``, invalidate if needed, and write ``enable`` again
  to resume.

Test
----

Scan uses 16 chains of the kit's scan flops, four at the top and three in each lane.
``scan_in[k]`` and ``scan_out[k]`` are the ends of chain ``k``, and no chain mixes the two
clocks. In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
40 ns; ``test_mode`` also bypasses the reset synchronisers, so ``rst_n`` and
``cfg_rst_n`` must be held inactive by the tester. In functional mode both are held at 0.
The SRAMs' BIST ports are tied off inside the block, so the SRAMs are not tested through
scan.

.. include:: signoff.rst
   :start-after: .. scan-chains-start
   :end-before: .. scan-chains-end
