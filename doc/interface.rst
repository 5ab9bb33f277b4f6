Interface
=========

This page lists what is seen at the block's ports and registers. The
function behind them, the request and block formats and the reset
outcomes are given in the specification (doc/spec.rst).

Ports
-----

All ports but the register port are synchronous to ``clk``. Every output
comes from a flop, and every input is registered at the pin except
``pred_ready`` and ``axi_arready``: a held valid must fall in the cycle
after its transfer, so each of these two drives the load enable of its
output register through one gate level.

============== ===== ====== ========== ===================================
port           width dir    clock      meaning
============== ===== ====== ========== ===================================
clk            1     in                core clock, 165 MHz
rst_n          1     in     async      core and AXI reset, active low
scan_en        1     in                scan shift enable
test_mode      1     in                scan test; bypasses the reset
                                       synchronisers
scan_in        16    in     clk        scan chain inputs (0 to 3 top,
                                       4+3k to 6+3k lane k)
scan_out       16    out    clk        scan chain outputs, same order
mc_valid       1     in     clk        a request is offered
mc_ready       1     out    clk        the request is taken when both are
                                       high
mc_data        64    in     clk        request word
pred_valid     1     out    clk        a predicted row is offered
pred_ready     1     in     clk        the row is taken when both are high
pred_data      128   out    clk        row, column ``c`` in bits
                                       ``8c+7:8c``
axi_araddr     32    out    clk        read address, 16-byte aligned
axi_arvalid    1     out    clk        AXI4 AR valid
axi_arready    1     in     clk        AXI4 AR ready
axi_rdata      128   in     clk        read data, one block
axi_rresp      2     in     clk        read response
axi_rlast      1     in     clk        last beat, expected high
axi_rvalid     1     in     clk        AXI4 R valid
axi_rready     1     out    clk        AXI4 R ready
cfg_clk        1     in                register port clock, at most
                                       50 MHz, asynchronous to ``clk``
cfg_rst_n      1     in     async      register port reset, active low
cfg_req        1     in     cfg_clk    access request (four-phase)
cfg_ack        1     out    cfg_clk    access done
cfg_write      1     in     cfg_clk    1 write, 0 read
cfg_addr       8     in     cfg_clk    register word address
cfg_wdata      32    in     cfg_clk    write data
cfg_rdata      32    out    cfg_clk    read data, valid while ``cfg_ack``
============== ===== ====== ========== ===================================

AXI fields that would be constant are not ports and take these values:
ARID 0, ARLEN 0 (one beat), ARSIZE 4 (16 bytes), ARBURST INCR, ARLOCK 0,
ARCACHE 0, ARPROT 0. Reads complete in order.

Handshakes
----------

``mc_*``, ``pred_*`` and both AXI channels transfer in a cycle where
valid and ready are both high. ``mc_ready`` and ``axi_rready`` may be
high without valid. ``pred_valid`` and ``axi_arvalid``, once high, stay
high with their data unchanged until the transfer. ``mc_ready`` is low
while ``CONTROL.enable`` is 0, during a sweep and while the core is in
reset.

Registers
---------

Registers are 32 bits wide, addressed by word on ``cfg_addr``. Reads of
unlisted addresses and bits return 0 and writes to them are ignored. All
reset to 0 with the core, and a register-port reset alone leaves them as
they are. ``CONTROL.stop_on_error`` exists from release 1.2, the top with
its ECO; release 1.1 reads that bit as 0.

======== ================== ====== ======================================
address  name               access meaning
======== ================== ====== ======================================
0x00     CONTROL            rw     bit 0 ``enable``: requests are taken;
                                   bit 1 ``invalidate``: write 1 to
                                   invalidate the cache, reads 1 until
                                   the sweep has ended; bit 2
                                   ``stop_on_error``: a read beat that
                                   sets ``ERROR.axi_response`` or
                                   ``ERROR.rlast`` also clears
                                   ``enable``
0x01     STATUS             ro     bit 0 ``sweeping``; bit 1 ``busy``, a
                                   request or read is in flight
0x02     ERROR              w1c    bit 0 ``request``, an invalid request;
                                   bit 1 ``axi_response``, a read beat
                                   with ``axi_rresp`` not OKAY; bit 2
                                   ``rlast``, a beat with ``axi_rlast``
                                   low; bit 3 ``unexpected_beat``, a beat
                                   with no read outstanding
0x03     REQUEST_COUNT      rc     valid requests taken
0x04     HIT_COUNT          rc     lookups that hit
0x05     MISS_COUNT         rc     lookups that missed
0x06     LANE_WAIT_CYCLES   rc     cycles of lane intake intervals
                                   with a block waiting throughout
0x07     LANE_WAIT_BLOCKS   rc     number of such intervals
0x08     LANE_LATENCY       ro     bits ``4k+3:4k``, the longest lane
                                   latency lane ``k`` has seen, in
                                   cycles
0x10+4p  PICTURE_BASE[p]    rw     bits 31:4 of picture ``p``'s base
                                   byte address; bits 3:0 read 0
0x11+4p  PICTURE_STRIDE[p]  rw     bits 31:4 of the byte distance between
                                   block rows; bits 3:0 read 0
0x12+4p  PICTURE_SIZE[p]    rw     bits 11:0 width and bits 27:16 height,
                                   in blocks
======== ================== ====== ======================================

``p`` runs from 0 to 15. ``rc`` counters wrap at 32 bits and are cleared
by a write of any value. A request is counted in ``REQUEST_COUNT`` at the
second ``clk`` edge after it is taken, and a clearing write removes what
was counted before the edge at which it is performed. ``w1c`` bits are
set by their event and cleared by writing 1; an event in the cycle of
the clearing write sets the bit.

Requests that meet
------------------

- Two requests that read one block: each gets the block. The second is a
  hit if the first's allocation came before it, whether or not the read
  data has returned.
- Two blocks of one set in flight: a fill is written into its way only
  after every lookup queued before it has read that way. A hit queued
  before a miss that evicts its way reads the old block.
- One slot shared by two lanes of a side: both lanes write the same block
  into it and read it for the same request; the slot is released only
  after both have reported done.
- A picture table write and requests: a request reads the table when the
  footprint mapper takes it, so an entry must not change while a request
  that uses it is queued or in flight; software waits for
  ``STATUS.busy`` low, writes the entry and invalidates.
- An invalidate and requests: requests taken up to the edge at which the
  write is performed, which lies between ``cfg_req`` rising and
  ``cfg_ack``, are served from the old contents, and later ones from the
  new. ``mc_ready`` falls at the next edge and stays low until the sweep
  ends.
- A register access and a reset: see Resets in the specification.
- A read beat and a core reset: beats in flight are lost with the reset,
  and the fabric is reset with the block. A beat that still arrives is
  dropped and flagged ``ERROR.unexpected_beat``.
- A bad read beat and requests, with ``CONTROL.stop_on_error`` set: the
  beat clears ``enable``, ``mc_ready`` falls a fixed number of cycles
  later, and no request is taken after that until software writes
  ``enable`` again. Every request taken before is served in full, its
  reads included. A ``CONTROL`` write in the cycle of the beat's pulse
  loses to it only if ``stop_on_error`` was already set. The cycles and
  the rule are given in the specification (Cache, Stop on a read error).
