Integration notes
=================

The block is a hard macro ``rfc_top`` that sits between the decoder core
on its north side and the memory fabric on its south side. These notes
list what the chip team must provide and respect around it. The ports
and registers are tabled in the interface description, and the outline,
pin sides and supply taps in the floorplan description.

Placement and edges
-------------------

========== ==================================================================
edge       pins
========== ==================================================================
north      ``mc_*``, ``pred_*``, ``clk``, ``rst_n``, ``scan_*``,
           ``test_mode``, in the gap of the top centre's north SRAM group
south      ``axi_*``, in the gap of the top centre's south SRAM group
west       ``cfg_*``, at the north corridor
========== ==================================================================

The macro uses Metal1 to TopMetal1. TopMetal2 is left to the chip, which
feeds each rail through six taps on the macro's TopMetal1 spines at
``x = (k + 1/2) W / 6`` for ``k`` from 0 to 5, in both corridors. The tap
positions file of the hand-off gives their exact coordinates.

Clocks and resets
-----------------

``clk`` (150 MHz) and ``cfg_clk`` (50 MHz) are asynchronous to each
other. The port budgets count from the mean clock arrival at the
block's registers: 3.0 ns on the north edge, 3.6 ns on the south edge
and 8 ns on the register port, for input and output alike.

``rst_n`` is also the reset of the AXI interface, as AXI4 requires of
ARESETn. The fabric's port that serves the block must be reset with it
and must return no read data for a read sent before the reset. A beat
that arrives while no read awaits its data is dropped and flagged in
``ERROR.unexpected_beat``, but once a new read has been sent a stale beat
cannot be told from its data.

Either reset may be applied alone. A core reset clears the registers, so
software rewrites the picture table and ``CONTROL.enable`` after it. An
access on the register port that is pending across a core reset
completes after the reset.

Software rules
--------------

- After a core reset, write the picture table, then set
  ``CONTROL.enable``. Requests are taken only once the 256-cycle tag
  sweep has ended.
- Before a picture buffer is rewritten or a table entry changes, wait for
  ``STATUS.busy`` low, change the entry, and write
  ``CONTROL.invalidate``; poll until it reads 0.
- Check ``ERROR`` after a read error on the fabric. Blocks that arrive
  with an error response are cached as received, so invalidate after
  such an error.

Test
----

Scan uses 16 chains: ``scan_in[0]`` to ``scan_in[3]`` are the top's own
(chain 3 holds the ``cfg_clk`` flops), and lane ``k`` uses chains
``4+3k`` to ``6+3k``. Shift runs both clocks at 25 MHz with ``scan_en``
and ``test_mode`` high; ``test_mode`` bypasses the reset synchronisers.
The SRAMs' BIST ports are tied off inside the block.
