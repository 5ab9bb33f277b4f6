Reference-frame decompressor and resampler: specification
==========================================================

The block sits between the decoder core (north) and the memory fabric
(south) of an HD broadcast decoder. The decoder keeps its reference
pictures in DRAM as 8x4 blocks of 8-bit samples, each coded to exactly
128 bits. For every motion-compensation request the block finds the
compressed blocks under the request's footprint, reads those it does not
hold through an AXI4 read port, decodes them and resamples them with a
4-tap, 16-phase separable filter into the predicted rows.

It is built in IHP SG13G2 at 165 MHz as one top level (``rfc_top``) and
four identical hardened lanes (``rfc_lane``, instances ``u_lane0`` to
``u_lane3`` from west to east). The ports and registers are tabled in the
interface description (doc/interface.rst); this page gives the function,
the arithmetic, the ordering rules, and the floorplan, clock and supply
plans. It describes release 2.0, the 165 MHz speed grade of release 1.2
with the same function, cycle behaviour, outline, pins and taps. Release
1.2 was release 1.1 at 150 MHz with one change made to the top as an ECO,
``CONTROL.stop_on_error`` (Read errors, below), which release 2.0 carries
in its sources.

Data flow
---------

A request passes these units in order:

========================= ===== ==========================================
unit                      level job
========================= ===== ==========================================
request queue             top   registers ``mc_*`` at the pins, checks the
                                fields, holds four requests
footprint mapper          top   turns one request into its block rectangle
                                per side, the lane masks and the commands
block sequencer           top   takes line-buffer slots, then issues one
                                lookup per block and one command marker per
                                lane, in order
tag pipeline              top   one lookup a cycle in the 256x48 tag SRAM,
                                2-way LRU, allocation on miss, the sweep
AXI read master           top   one 16-byte read per miss, in order, up to
                                32 outstanding, read beats into a FIFO
fill and data path        top   writes returned blocks into the data SRAMs,
                                reads hits, keeps lookup order
lane dispatcher           top   one queue per lane, paces launches, builds
                                command beats, drives the two side buses
output assembler          top   one result queue per lane, joins the shares
                                into 128-bit rows on ``pred_*``
register port and file    top   ``cfg_*`` handshake in ``cfg_clk``,
                                registers in ``clk``
unpacker                  lane  splits a block into base, steps, residuals
                                and refinement bits
row reconstruction        lane  one row a cycle, dequantize, add the row
                                above, clip
line buffer               lane  two 64-bit banks, each two 256x32 two-port
                                SRAMs
resampler                 lane  horizontal then vertical 4-tap filter,
                                ``RESAMPLER_COLUMNS`` columns a cycle
feedthrough               lane  forwards the bus outward and the outer
                                lane's results inward, one register each
========================= ===== ==========================================

The output row of a prediction is at most 16 samples wide. Lane ``k``
makes output columns ``4k`` to ``4k+3``. A 16-wide request uses all
lanes, an 8-wide one lanes 0 and 1, and a 4-wide one lane 0 alone. Lanes
0 and 1 form the west side and lanes 2 and 3 the east side; each side has
its own dispatch bus from the top, which enters the inner lane (1 or 2)
and is forwarded to the outer lane (0 or 3).

Request word
------------

``mc_data`` carries one request. Positions are in 1/16 sample, two's
complement, in the coordinates of the reference picture.

============= ====== ========================================================
field         bits   meaning
============= ====== ========================================================
x             15:0   horizontal position of output column 0, signed
y             31:16  vertical position of output row 0, signed
width code    33:32  0: 4 columns, 1: 8, 2: 16, 3: invalid
height code   35:34  0: 4 rows, 1: 8, 2: 16, 3: invalid
picture       39:36  index into the reference picture table
step          45:40  position step between output samples, 16 (scale 1) to
                     32 (scale 1/2), in both directions
reserved      63:46  zero
============= ====== ========================================================

A request is invalid when a code is 3, the step lies outside 16 to 32, a
reserved bit is set, or the picture's width or height in the table is
zero. An invalid request is accepted, looks nothing up, produces no row,
sets ``ERROR.request`` and is not counted in ``REQUEST_COUNT``.

Output sample ``(i, j)`` (row ``i``, column ``j``) sits at
``px = x + j*step`` and ``py = y + i*step``. Its integer positions are
``ix = px >>> 4`` and ``iy = py >>> 4`` (arithmetic shift, so rounding is
towards minus infinity), and its phases ``fx = px & 15``, ``fy = py & 15``.

Picture and block addressing
----------------------------

Picture ``p`` has a base byte address ``B``, a stride ``S`` in bytes
between block rows and a size of ``PW`` by ``PH`` blocks (registers
``PICTURE_BASE``, ``PICTURE_STRIDE`` and ``PICTURE_SIZE``). It is
``8*PW`` samples wide and ``4*PH`` rows high. Block ``(r, c)`` (block row
``r``, block column ``c``) holds samples ``8c`` to ``8c+7`` of rows
``4r`` to ``4r+3`` and lies at byte address ``B + r*S + 16*c``, 16-byte
aligned. Its 28-bit block address is that byte address shifted right by
4. Address arithmetic wraps at 32 bits.

Samples outside the picture repeat the edge: the sample read for position
``(u, v)`` is the one at ``(clamp(u, 0, 8*PW-1), clamp(v, 0, 4*PH-1))``.

Block format
------------

Each block is one 128-bit word (one AXI beat; bit 0 is bit 0 of
``axi_rdata``, byte 0 at the lowest address). Every 128-bit value is a
valid block.

=========== ========= ========================================================
field       bits      meaning
=========== ========= ========================================================
base        7:0       predictor of row 0, an unsigned sample value
step[r]     8+3r+:3   quantizer shift ``s[r]`` of row ``r``, 0 to 7
residual    20+3n+:3  residual code ``q[n]`` of sample ``n = 8r + c``, signed
                      (-4 to 3)
refinement  116+n+:1  refinement bit ``b[n]`` of sample ``n``, for n = 0 to 11
                      (row 0 and columns 0 to 3 of row 1); other samples
                      have ``b[n] = 0``
=========== ========= ========================================================

Decoding runs row by row. The prediction of row 0 is ``base`` in every
column, and the prediction of row ``r > 0`` is the reconstructed row
``r-1``, column by column. With ``s = s[r]``, the dequantized residual of
sample ``n`` is ::

    d[n] = (q[n] << s) + (s > 0 ? (b[n] << (s - 1)) : 0)

and the sample is ``clip(prediction + d[n], 0, 255)``. A refinement bit
with ``s = 0`` has no effect. The writer's rate control picks, row by
row, the smallest shift whose residuals all fit the 3-bit code (after
prediction from the reconstructed row above), then spends the 12
refinement bits on the first twelve samples.

Example (generated by ``model/block_example.py`` and repeated by the
reference model's self-test): the rows ::

    row 0:  100 102 104 106 108 110 112 114
    row 1:  101 103 105 107 109 111 113 115
    row 2:  100 100 100 100 100 100 100 100
    row 3:  130 120 110 100  90  80  70  60

are coded as in the table below, and decode to the rows that follow it.

.. include:: block_example.rst

Resampling
----------

The filter has four taps and sixteen phases. Row ``f`` of the table gives
the weights of the samples at integer positions ``i-1``, ``i``, ``i+1``
and ``i+2`` for a position of phase ``f`` and integer part ``i``. Each row
sums to 64.

===== ===== ===== ===== =====
phase tap 0 tap 1 tap 2 tap 3
===== ===== ===== ===== =====
0     0     64    0     0
1     -2    64    2     0
2     -3    61    6     0
3     -4    59    10    -1
4     -4    56    14    -2
5     -5    51    20    -2
6     -5    47    25    -3
7     -4    41    30    -3
8     -4    36    36    -4
9     -3    30    41    -4
10    -3    25    47    -5
11    -2    20    51    -5
12    -2    14    56    -4
13    -1    10    59    -4
14    0     6     61    -3
15    0     2     64    -2
===== ===== ===== ===== =====

The table is normative. Its weights are a Catmull-Rom cubic scaled by 64
and rounded to the nearest integer, ties to even (phases 4 and 12 have
ties), with any remainder from 64 put on the larger middle tap.

The horizontal pass filters every reference row ``v`` at each output
column::

    H(v, j) = sum over t of C[fx][t] * P(ix - 1 + t, v)
    h(v, j) = (H(v, j) + 8) >>> 4

``P`` is the edge-clamped sample. ``H`` lies in -2040 to 18360, and ``h``
in -127 to 1148 (12 bits signed). The vertical pass then gives the output
sample::

    V(i, j) = sum over t of C[fy][t] * h(iy - 1 + t, j)
    out(i, j) = clip((V(i, j) + 128) >>> 8, 0, 255)

``V`` fits 18 bits signed. At phase 0 in both directions the output is
the reference sample itself.

Footprint
---------

Lane ``k`` (used when ``4k`` is less than the width) needs the samples
from ``u_lo = ((x + 4k*step) >>> 4) - 1`` to
``u_hi = ((x + (4k+3)*step) >>> 4) + 2`` and the rows from
``v_lo = (y >>> 4) - 1`` to ``v_hi = ((y + (H-1)*step) >>> 4) + 2``.
After clamping to the picture, its block columns are ``clamp(u_lo)>>3`` to
``clamp(u_hi)>>3`` and its block rows ``clamp(v_lo)>>2`` to
``clamp(v_hi)>>2``.

A side's rectangle is the union of its used lanes' columns (always one
run, since the lanes' windows touch) over the common rows. It has 1 to 4
block columns (four at scale 1/2) and 1 to 10 block rows. Every block in
it is needed by at least one lane of the side; its lane mask says which.

Line-buffer slots
-----------------

Each lane has two banks: bank 0 holds blocks of even block columns and
bank 1 of odd ones. A bank has 64 slots of one block (four 64-bit rows,
at addresses ``4*slot + row``). Slots are numbered from one ring for each
side and bank, shared by the side's two lanes, so a block taken by both
lanes of a side sits in the same slot in both.

For a side rectangle with first column ``C0`` and ``N`` columns, bank
``b`` holds ``n[b]`` of those columns (the count with parity ``b``),
starting at column ``first[b]`` (``C0`` or ``C0+1``). With ``R`` block
rows from ``R0``, the request takes ``R*n[b]`` slots from ring ``b``,
starting at ``base[b]``. Block ``(r, c)`` goes to slot ::

    (base[c & 1] + (r - R0) * n[c & 1] + (c - first[c & 1]) / 2) mod 64

The sequencer issues a request only when every ring it uses has enough
free slots, and takes them all at once. A side's slots of one request are
released together, once each used lane of that side has reported that
its resampler is done with the request (``res_done``). Releases come in
request order, so each ring is a plain counter pair. A slot is never
written while a resampler can still read it, which the two-port SRAMs
require since they have no read-write conflict handling.

Cache
-----

The cache holds 512 blocks in 256 sets of two ways. The set of block
address ``A`` is ``A[7:0] ^ A[15:8]`` and its tag is ``A[27:8]``. One
tag SRAM word holds a set: way 0 in bits 20:0 and way 1 in bits 41:21,
each as ``{valid, tag[19:0]}``; bits 47:42 are zero. The LRU bit of each
set is a flop. Way ``w`` of a set lives in data SRAMs ``4w`` to ``4w+3``
at the set's address, SRAM ``4w+m`` holding bits ``32m+31:32m`` of the
block.

Lookup. A request's blocks are looked up row by row from the top, each
row's west-side columns from left to right before the east side's, and
the command markers follow.
A hit makes its way the most recent. A miss takes an invalid
way if there is one (way 0 first), else the least recent, writes the new
tag as valid, makes that way the most recent, and sends one read. A hit
costs one tag SRAM cycle and a miss two (lookup, then allocation write),
so misses are sustained at one every two cycles. A lookup sees every
allocation made before it, including those whose SRAM write lands after
its SRAM read, through a bypass of the last two allocations. Two lookups
of one absent block in a row therefore give one miss and then a hit. An
allocation writes the whole set word as its lookup saw it, the word read
with the bypass applied, so that it never drops the other way's newer
tag.

Ordering. Every lookup and every command marker enters one dispatch
queue in issue order, and leaves it in that order. A hit reads its way
when it reaches the head; a miss writes its block into its way, and
forwards it, when it reaches the head and its read data is at the head of
the read FIFO. Reads use one AXI ID, so data returns in order, and the
read FIFO's head always belongs to the oldest miss in the queue. So a
fill lands only after every earlier reader of its way has read it, and a
victim is never overwritten under a queued hit.

Read FIFO. Read beats are registered at the pins and written into an
8-entry FIFO. ``axi_rready`` is a flop, high when the FIFO has at least
three free entries, so no beat is ever lost to the cycles that it takes
``axi_rready`` to fall. A beat is accepted whenever ``axi_rvalid`` and
``axi_rready`` are both high, whatever the state of the dispatch queue.

At most 32 reads are outstanding (sent on AR and not yet at the head of
the read FIFO's consumer). A miss waits in the tag pipeline while 32 are
outstanding. ``axi_arvalid`` and ``axi_araddr`` are flops, and
``axi_arvalid`` stays high until ``axi_arready``.

Read errors. A beat with ``axi_rresp`` other than OKAY sets
``ERROR.axi_response``; a beat with ``axi_rlast`` low sets
``ERROR.rlast``. The block is used and cached as received either way;
software recovers with an invalidate. A beat that arrives while no read
sent on AR awaits its data (for instance a late beat during the sweep
after a core reset) is dropped and sets ``ERROR.unexpected_beat``. Once a
new read has been sent, a stale beat cannot be told from its data, so
the fabric's port must be reset with the block, as AXI4 requires, and
return no beat for a read sent before the reset.

Stop on a read error. Release 1.2 adds ``CONTROL.stop_on_error`` (bit 2)
so that software can stop intake at the first bad beat instead of
learning of it by polling ``ERROR``. Release 1.1 has no such bit and
reads bit 2 as 0. While the bit is 1, a beat that sets
``ERROR.axi_response`` or ``ERROR.rlast`` also clears ``CONTROL.enable``,
at the clock edge that sets the ``ERROR`` bit. We count ``clk`` edges from
the one at which the beat is transferred at the pins (``axi_rvalid`` and
``axi_rready`` both high), edge 0. The read master registers the beat at
edge 0 and pulses the error at edge 1, the register file clears
``enable`` and sets the ``ERROR`` bit at edge 2, and ``mc_ready``, a flop
behind ``enable``, falls at edge 3. A request can therefore still be
taken at edge 3, and none is taken from edge 4 on until software writes
``CONTROL.enable`` 1 again. Requests taken up to edge 3 are served in
full, their reads included. A beat that sets only
``ERROR.unexpected_beat`` leaves ``enable`` as it is, and with the bit
at 0 a bad beat sets its ``ERROR`` bit and nothing else, as in release
1.1. The bench's ``axi_errors`` run offers requests back to back from
edge 1 after such a beat and sees them taken at edges 1, 2 and 3 only.

A ``CONTROL`` write is performed by a strobe in the cycle after the
register file serves it. When that cycle is the cycle of a bad beat's
pulse (from edge 1 to edge 2), the beat wins if ``stop_on_error`` was 1
before the write: ``enable`` ends 0, and ``stop_on_error`` and
``invalidate`` take the written values. If the bit was 0 before the
write, ``enable`` takes the written value, even when the same write sets
the bit.

Sweep. After every core reset, and after an invalidate, the tag
pipeline writes all 256 sets invalid, one a cycle, with ``mc_ready`` low
and ``STATUS.sweeping`` high. A bypass entry lives two cycles and no lookup
runs during a sweep, so no lookup after the sweep sees an allocation from
before it. The LRU bits are left as they are, since an allocation takes
an invalid way first. An invalidate (``CONTROL.invalidate`` written 1) first
stops the sequencer at a request boundary and waits until the tag
pipeline holds no lookup and no allocation write, the dispatch queue is
empty and no read is outstanding; requests
accepted before the write is performed are served from the old contents,
those after it from the new. ``CONTROL.invalidate`` reads 1 until the
sweep ends. A write of 1 while an invalidate is pending joins it, unless
it is performed in the cycle in which the sweep ends, when a second
sweep follows. Software must invalidate after rewriting a picture
buffer or changing a table entry, before the first request that reads it.

Lane dispatch
-------------

The dispatcher keeps one 4-entry queue per lane. A block whose mask names
two lanes of a side is written into both queues in one cycle. Each side
bus carries one beat a cycle; the inner lane may take a beat only in even
cycles of a free-running cycle counter and the outer lane only in odd
ones, so the two lanes of a side never contend, a lane takes the block at
the head of its queue at most every 4 cycles, and a command beat held by
the four-command limit holds the blocks behind it. A block is therefore
sent once for each lane that needs it, with a one-hot mask. Block beats
to a lane are at least 4 cycles apart; a command beat may go in any of
the lane's own cycles.

A lane holds at most four commands (``COMMANDS_PER_LANE``). The
dispatcher counts a command from its beat until the lane's ``res_done``
reaches the top, and keeps the lane's next command beat in its queue
while four are counted.

A beat on the bus:

============ ===== ==========================================================
signal       bits  meaning
============ ===== ==========================================================
disp_valid   1     a beat is on the bus
disp_command 1     1: command beat, 0: block beat
disp_bank    1     block beat: bank (block column parity)
disp_slot    6     block beat: slot
disp_mask    2     bit 0: the inner lane takes it, bit 1: forward outward
disp_data    128   block word, or command word
============ ===== ==========================================================

The inner lane takes a beat with ``disp_mask[0]`` set, and registers onto
its outer edge every beat with ``disp_mask[1]`` set, with the mask
shifted down (``{1'b0, disp_mask[1]}``). The outer lane therefore sees
its beats one cycle after the top sent them. The outermost lanes' outer
outputs are left open and their outer inputs are tied to zero at the top.

After the last block of a request for a lane, the dispatcher sends that
lane one command beat:

============ ======= ========================================================
field        bits    meaning
============ ======= ========================================================
x0           16:0    ``x + 4k*step``, the position of the lane's column 0,
                     signed
y            32:17   ``y``, signed
step         38:33   16 to 32
rows         43:39   4, 8 or 16
pic_width    55:44   ``PW``, blocks
pic_height   67:56   ``PH``, blocks
row_first    79:68   ``R0``
column_first 91:80   ``C0`` of the side rectangle
columns      94:92   ``N``, 1 to 4
even_slot    100:95  ``base[0]``
odd_slot     106:101 ``base[1]``
reserved     127:107 zero
============ ======= ========================================================

The dispatcher counts, for the lanes together, the intervals between two
blocks accepted by a lane during which that lane's queue held a block in
every cycle (``LANE_WAIT_CYCLES`` and ``LANE_WAIT_BLOCKS``). Their ratio
is the mean intake interval of a lane that has blocks waiting. Blocks
held behind a command beat count as waiting, so the ratio is 4.0 where
block intake sets the rate (the bench's workload run) and can be higher
where the resampler does.

Lane
----

Reconstruction. A block beat is registered at the lane's input
(cycle 0). Two unpack stages turn it into the base and, for each row, the
eight dequantized residuals ``d[n]``. Rows 0 to 3 are then reconstructed
in cycles 3 to 6, one a cycle, each by an add and a clip of eight samples
against the row before, which is the only logic in that loop. Each row is
written into its bank, at ``4*slot + row``, in the cycle after it is
reconstructed, samples 0 to 3 into the bank's first SRAM and 4 to 7 into
its second, sample ``c`` at bits ``8(c mod 4)+7:8(c mod 4)``. The last row
is written in cycle 7. The lane latency, from the cycle the block is
registered at the input to the write of its last row, is 7 cycles, within
the limit of 8; each lane keeps the longest latency it has seen in
``res_latency`` (a saturating 4-bit value, read as ``LANE_LATENCY``).

Command beats pass a delay line as long as the block path, so that a
command reaches the resampler after the last row of every block before it
is written. They wait in a three-entry queue. The resampler takes the
command at the head out of the queue when it starts walking it, which in
an idle lane is 10 cycles after the beat is registered, while the
dispatcher counts the command until its ``res_done``. Of the four
commands that the dispatcher lets a lane hold, one is therefore in the
resampler whenever four have arrived. Four commands could all wait only
if they reached an idle lane within 10 cycles, but each follows at least
one block beat of its own request, so with command and block beats
alternating in the lane's own cycles the fourth comes 12 cycles after
the first.

Resampling schedule. For a command the resampler walks the reference
rows ``v`` from ``iy(0) - 1`` to ``iy(H-1) + 2``, one after the other.
For each row it reads the bank rows that hold the row's samples from
``u_lo`` to ``u_hi`` (one read of each bank, or two of one bank when the
row spans three block columns, which can happen only below scale 1), and
filters them horizontally for its four columns. It keeps the last four
filtered rows. When row ``v`` equals ``iy(i) + 2`` for the next output
row ``i``, it filters those four rows vertically and emits row ``i``. A
reference row takes one cycle for each pass of the horizontal filter, and
one more when it spans three block columns. As ``step`` is at least 16,
at most one output row follows each reference row, and at scale 1 a lane
emits one row a cycle after three rows of start-up. With
``RESAMPLER_COLUMNS`` below 4 each reference row takes
``4 / RESAMPLER_COLUMNS`` passes, rounded up, so at scale 1 a lane emits
a row every that many cycles. The output cycles of Sustained rates are
therefore ``(iy(H-1) - iy(0)) * c + 1``, where ``c`` is the most cycles
that a reference row takes in one of the request's lanes.

Results. A lane sends its share of each row, four samples with column
0 in bits 7:0, on ``res_valid``/``res_data``. It needs a credit for each
share: it starts with 8 credits after reset and gets one back for each
``res_credit`` pulse. After the last row of a request it pulses
``res_done`` for one cycle. The inner lane registers the outer lane's
``res_*`` outputs onto its ``fwd_res_*`` outputs and its
``fwd_res_credit`` input onto ``outer_res_credit``.

Output assembly
---------------

The top keeps an 8-entry result queue for each lane and returns a credit
for each entry it removes. For each valid request, in request order, it
makes ``H`` rows; a row is complete when every lane that the width uses
has a share at the head of its queue. Row bytes ``4k`` to ``4k+3`` come
from lane ``k``, and columns at or beyond the width are zero. Rows leave
on ``pred_valid``/``pred_data`` top to bottom, each held until
``pred_ready``.

Resets
------

``rst_n`` resets the core domain, including the AXI port, as AXI4
requires of ARESETn. It is synchronised once at the top (two stages,
asserted asynchronously, released on ``clk``) and passed to the four
lanes and to the top's own registers through two more stages each, so
that the whole core leaves reset in one cycle. When ``rst_n`` rises at
least 1 ns before a rising edge of ``clk``, the core leaves reset at the
fourth edge, counting that edge as the first, and first acts at the
fifth, where ``axi_rready`` rises. A release closer to an edge may count
from the next edge. These stages belong to the synchroniser: they have no scan
and assert asynchronously. In ``test_mode`` a multiplexer after the last
stage gives each lane and the top tree ``rst_n`` directly. ``cfg_rst_n``
has its own synchroniser in ``cfg_clk``.

A core reset alone clears requests, rows in flight, the lanes, the
registers (so the picture table, ``CONTROL.enable`` and
``CONTROL.stop_on_error`` read zero) and,
through the sweep, the cache. While it is asserted ``mc_ready``,
``pred_valid``, ``axi_arvalid`` and ``axi_rready`` are low, and the
fabric's port is reset with it. After it, ``mc_ready`` stays low through
the 256-cycle sweep and until software sets ``CONTROL.enable``.

The register port is a four-phase handshake in ``cfg_clk``: the host
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
held, the block raises ``cfg_ack`` when the access is done (with
``cfg_rdata`` valid while ``cfg_ack`` is high, for a read), the host
lowers ``cfg_req``, and the block lowers ``cfg_ack``. The front end in
``cfg_clk`` copies the access into holding registers and hands it to the
core side over a request and acknowledge pair, each through a two-stage
synchroniser. The holding registers have no reset, so they are never
cleared while an access crosses. The core side also drives
``core_ready``, high once it is out of reset and has seen the internal
request low.

The front end synchronises the acknowledge and ``core_ready`` twice. The
first pair is also cleared by the core reset, through a reset
synchroniser in ``cfg_clk``, so that an acknowledge already in flight
when the core reset hits is discarded and the access is resent. Only
``cfg_ack`` takes that pair's outputs. The state machine sees the second
pair, which only the port reset clears, and sees ``cfg_ack`` one cycle
after it rises. A core reset that meets a ``cfg_clk`` edge can therefore
change only ``cfg_ack`` at that edge, and both of its values lead to a
completed access. ``cfg_rdata`` loads from the second pair, so it holds
the whole read value whenever ``cfg_ack`` rises. Every term that loads
the holding registers, or the core side's read data register, falls as
its reset asserts, so neither reset can load a register that it does not
clear.

- Core reset alone: an access that the front end has not yet
  acknowledged is resent once the core side is ready again, so it always
  completes. The front end sees ``core_ready`` fall, lowers its internal
  request, waits for ``core_ready`` and raises it again. A write that the
  core side performed before its reset is performed again after it, on
  the cleared registers, so it lands; a read returns the value after the
  reset. An access already acknowledged is never repeated, because the
  core side serves a request only after it has seen the internal request
  low since its own reset.
- Register-port reset alone: ``cfg_ack`` goes low, and an access that the
  core side has not yet seen is aborted. One that the core side has seen
  is performed and lands. After the reset the front end starts a new
  access only once the core side's acknowledge is low, so a stale
  acknowledge never answers it; a ``cfg_req`` that is still high is then
  served as a new access. The registers keep their values, with
  ``CONTROL.stop_on_error`` among them, since the register file runs in
  ``clk`` on the core reset and ``cfg_rst_n`` reaches only the front end.

No port accepts a transfer while the logic behind it is in reset.

Clocks and test
---------------

======== ========= ============================================ ============
clock    period    reaches                                      modes
======== ========= ============================================ ============
clk      6.060 ns  every core register, the SRAMs and the lanes func
cfg_clk  20 ns     the register port's front end                func
both     40 ns     as above, shifting the scan chains           shift
======== ========= ============================================ ============

``cfg_clk`` is asynchronous to ``clk``. The only signals that cross are
the register port's internal request, acknowledge and ``core_ready``
levels, each through a two-stage synchroniser, and the holding registers
that those levels qualify (address, write flag and write data towards
``clk``, read data towards ``cfg_clk``), which are stable while they are
sampled.

Every data net has at most 1.0 ns of transition at every corner, about a
sixth of the ``clk`` period at the slow corner. A weak gate on a long net
can meet timing with a slower edge only while its path has slack to
spare, and such an edge's delay grows fastest with load, so the limit
keeps every stage's share of the cycle small.

``clk`` enters at the north centre. A trunk on a double-width,
double-spacing rule runs from a root buffer east and west along the north
corridor as a balanced binary tree to the four lane clock pins and down
into the top's own tree. It is symmetric about the centre, and the east
lanes are mirrored, so equal lane pins see equal trunk delay. Each lane
builds its own tree from its pin, and the top's tree is matched to the
lanes' pin-to-register latency, so that skew across every register of the
block stays within 0.7 ns. The SRAMs are the planned exception: each is
clocked 0.30 ns ahead of its capture flops, because its access time and
a flop's setup fill the whole 6.060 ns cycle (doc/floorplan.rst, SRAM
clock offset), and the 0.7 ns counts their clock pins too. ``cfg_clk``
enters at the west end and runs
along the corridor to the register front end at the centre on the same
rule. Trunk nets are those above the leaf-cluster buffers, at both levels.

Full scan uses the kit's scan flops in 16 chains: four at the top and
three in each lane. No chain mixes ``clk`` and ``cfg_clk``, and none ends
on a synchroniser's first stage. The reset synchronisers and their
pipeline stages are kept off the chains. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper (``rfc_clock_gate``) with ``scan_en``
on the test enable. In ``shift`` both clocks run at 40 ns with
``scan_en`` and ``test_mode`` at 1; ``test_mode`` bypasses the reset
synchronisers. In ``func`` both are 0. The SRAMs' BIST pins are tied off
and their delay selects tied to 1.

Sustained rates
---------------

Lanes load a request's blocks before resampling it, with the next
request loading while the current one resamples, so the sustained rate
is set by block intake in the busiest lane, at one block every 4 cycles,
unless resampling or the footprint mapper takes longer.
A lane's window at scale 1 is 7 samples wide and ``H + 3`` rows high, so
it spans one or two block columns and ``(H + 3) / 4`` rounded up, or one
more, block rows. The table gives the busiest lane's blocks over every
position phase (counted by the footprint rules above), and the output
cycles, from the request's first row to its last on ``pred_data``, both
counted, over cached blocks, with ``pred_ready`` high (Resampling
schedule).

================= ================ ============== ========================
request           blocks, busiest  intake cycles  output cycles
                  lane
================= ================ ============== ========================
16x16, scale 1    10 to 12         40 to 48       16
8x8, scale 1      6 to 8           24 to 32       8
4x4, scale 1      2 to 6           8 to 24        4
16x16, scale 3/4  12 to 14         48 to 56       20 to 21
16x16, scale 1/2  18 to 30         72 to 120      31 to 61
================= ================ ============== ========================

A stream of 16x16 requests at scale 1 therefore sustains one request
every 40 to 48 cycles, or 0.33 to 0.4 rows a cycle, and within a request
the rows leave at one a cycle. Over cached blocks and with
``pred_ready`` high, a stream of requests of one shape leaves one
request every ``4*B`` cycles, where ``B`` is the number of blocks of the
busiest lane (its own block columns over the side's block rows), every
resampling time of the slowest lane (its reference rows times the cycles
of a row, Resampling schedule) or every 10 cycles, the footprint
mapper's time for a request, whichever is longest. A 16x16
request at scale 1 whose lanes each need two block columns over six
block rows, for example, leaves every 48 cycles. With every block a
miss, the tag SRAM allows one miss every two cycles; a 16x16 request at
scale 1 looks up 20 to 36 blocks over its two sides (a block in both
side rectangles is looked up once for each side, and the second lookup
hits), so misses then set the rate at one request every 40 to 72 cycles.

Supply estimate
---------------

The supply limits apply at 1.25 times the peak power. The requirements'
peak is the dual-stream bi-predicted workload, with all lanes busy and
read data every cycle. The cache cannot sustain that (a miss takes two
tag SRAM cycles, so fills come at most every second cycle), so the bench's
workload run keeps all lanes busy with every block a miss, which is the
highest load the design allows, and marks that window for sign-off's
power figure. The fills that the requirements' peak has on top are added
by calculation:

- A fill writes one way, four 256x32 single-port SRAMs. The kit's
  typical view gives 33.4 pJ per write (``A_CLK`` internal energy with
  ``A_MEN`` and ``A_WEN`` high, reads off), so 134 pJ per fill.
- The fill path moves one beat through the pin register, the read FIFO
  and the dispatcher: about 400 flops and their clock, taken as 10 pJ,
  to be replaced by the per-instance figure of sign-off's power report.
- Read data every cycle instead of every second cycle adds 0.5 fills a
  cycle, 82.5 million a second at 165 MHz, so 82.5 M/s x 144 pJ =
  11.9 mW.

The plan's first estimate of the peak is about 0.33 W (0.35 A at 1.25
times, about 70 mA a lane). The supply script reports drop and current
density at 1.25 times the workload's power plus these 11.9 mW, scaling
the currents of the grid solve described below. These figures are
estimates until sign-off's power runs on the routed block.

Sign-off's drop run (OpenROAD's grid solver) gives each cell's supply pin
a node of its own and joins it to every rail node under the pin through
1 mOhm. A cell's pin is the rail itself, so in that network each cell
shorts the stretch of rail it spans, and the current between two straps
crowds into the few rail segments that no pin spans. Its currents put up
to 0.745 mA/um on the top centre's Metal1 rails where the cells beside
them draw under 1 uW. So for each level and rail the project writes the
solver's own netlist, loaded and fed as sign-off's run is
(``scripts/rail_network.tcl``), solves it as written, which must give
sign-off's currents, and solves it again with each standard cell's pin
node taken out and its current drawn from the rail nodes that the pin
touched, in equal shares (``scripts/rail_solve.py``). Hardened blocks and
SRAMs keep their pin nodes, since their own grids join their pins. The
script judges the second solve's currents and drop, reports sign-off's
figures beside them, and takes each tap's current from the current that
the second solve's source nodes feed.

The current limits are those of the SG13G2 Process Specification,
section 2.15 "Maximum Current Densities", given there for 11 years at
105 C. A grid wire and a via may carry 35% of them (70% of a limit
derated to half):

========================= ================== ==================
layer                     table value        allowed
========================= ================== ==================
Metal1, wider than 0.36   1 mA/um            0.35 mA/um
Metal1, 0.16 to 0.36 um   0.36 mA a line     0.126 mA
Metal2 to Metal5          2 mA/um            0.7 mA/um
TopMetal1                 15 mA/um           5.25 mA/um
Via1 to Via4              0.4 mA a via       0.14 mA a cut
TopVia1                   1.4 mA a via       0.49 mA a cut
TopVia2                   10 mA a via        3.5 mA a cut
========================= ================== ==================

A via array carries its current over all of its cuts, so a via is
judged per cut. The kit's LEF repeats these values without a unit for
the cut layers, and the script stops if the two disagree. Where a via's
pad stands past the wire under it, the solver's link to the pad is
judged on the narrower of the pad and the wire.

For each level the script writes the worst wire of each grid layer and
the worst via of each cut layer (``worst.csv`` and ``worst.txt``, with
the drop per rail, the larger of sign-off's and the second solve's), and
the current of each supply tap (``taps.csv``).
The top's taps are the ``[power]`` sources of ``signoff/rfc.toml``. The
lane lists none, so its taps are its supply pins, as sign-off feeds the
lane over them.

Top-level units and their signals
---------------------------------

Inside ``rfc_top`` the units meet at these signals. All are in ``clk``
and active high; streams use valid and ready.

Lookup stream, block sequencer to cache (``lookup_*``):

============== ===== =======================================================
signal         bits  meaning
============== ===== =======================================================
valid, ready   1, 1  handshake
command        1     1: a command marker, which is queued in order but not
                     looked up
address        28    block address
tag            12    carried through unchanged: bits 3:0 lane mask, bit 4
                     bank, bits 10:5 slot, bit 11 last marker of the
                     request
============== ===== =======================================================

Block stream, cache to lane dispatcher (``block_*``): ``valid``,
``ready``, ``command``, ``tag`` (12) and ``data`` (128), in lookup order.
A command marker's data is zero.

Control and events:

=================== ============ ===========================================
signal              from, to     meaning
=================== ============ ===========================================
enable              registers    ``CONTROL.enable``
invalidate_pending  registers    ``CONTROL.invalidate`` is set
invalidate_done     cache        one-cycle pulse at the end of the
                                 invalidate sweep; clears the bit
sweeping            cache        a sweep runs; ``mc_ready`` low
sequencer_idle      sequencer    no request being issued and none started
                                 while ``invalidate_pending``
cache_idle          cache        dispatch queue empty, no read outstanding
front_idle          request side no request queued, mapped or in the
                                 dispatcher or output assembler
picture_*[p]        registers    table entries: base (28 bits), stride
                                 (28 bits), width and height (12 bits each)
request_taken       request q.   pulse per valid request taken
request_error       request q.   pulse per invalid request taken
hit, miss           cache        pulse per lookup result
axi_response_error  cache        pulse per beat with a bad response;
                                 clears ``enable`` while
                                 ``CONTROL.stop_on_error`` is set
rlast_error         cache        pulse per beat with ``axi_rlast`` low;
                                 clears ``enable`` likewise
unexpected_beat     cache        pulse per dropped beat
wait_cycles         dispatcher   amount to add to ``LANE_WAIT_CYCLES`` this
                                 cycle (8 bits)
wait_blocks         dispatcher   amount to add to ``LANE_WAIT_BLOCKS`` this
                                 cycle (3 bits)
lane_latency[k]     lanes        each lane's ``res_latency``
=================== ============ ===========================================

``STATUS.busy`` is ``!(front_idle && cache_idle)``.
