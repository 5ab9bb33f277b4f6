Edge and position arithmetic: range audit
=========================================

We went through every expression of the lane and the front that combines a request
position, the picture size or the picture's base and stride, and took the exact range of
each operand and result from the request fields at their ends (``x`` and ``y`` from -32768
to 32767, steps 16 to 32, width and height codes 0 to 2, pictures 0 to 15) and from picture
sizes of 1 to 4095 blocks. The audit finds one overflow, the right edge distance of the
resample setup, which commit 3bebb76 had already mended. Every other width holds its range,
and the narrow fields that wrap do so on purpose and are safe. No RTL changed after 3bebb76.

Ranges that drive the rest
--------------------------

Only valid requests reach the datapath. The request queue rejects a width or height code
of 3, a step outside 16 to 32, a reserved bit, and a picture whose table width or height is
0 (``picture_sized`` in the register file), with ``ERROR.request``. A lane's column 0 sits
at ``x0 = x + 4k*step``, from -32768 to 33151, so its integer positions reach -2048 to 2071
and the windows reach samples -2049 to 2079. Rows reach -2049 to 2079 in the same way. Block
columns of any window therefore stay at or below 259 and block rows at or below 519, far
inside 12 bits. The wide values are the picture's last sample ``8*PW - 1`` (up to 32759)
and last row ``4*PH - 1`` (up to 16379), which appear only in the lane's edge comparisons.

Width 0 never reaches the datapath. If it did, by a table write while a request is queued
(which the interface forbids), the lane would take it as 4096 blocks without an overflow,
and the mapper's clamp would return block 4095.

The fault
---------

``right_distance = {1'b0, width_last} - window_low_q`` in ``rfc_resample_setup`` spans -2063
to 34808 and was 16 bits signed. It wraps only at ``PW = 4095`` with ``window_low_q = -9``
(32759 + 9 = 32768), since for a window starting further left every tap is clamped by
``left_count`` first. ``right_start`` then fell to 0 and window position 9 took the
picture's last sample instead of sample 0. That position exists for step 27 and above at
the right phases. At 17 bits the distance holds (3bebb76), and the bench's ``wide_picture``
test shows it (since commit 35fc89d within the ``ordering`` run). The edge benches see it on the 16-bit copy::

    FAIL tap 3 of column 3 at 23, not 0: x0 -113 y -2161 step 29 width 4095 height 4095 side offset 1
    setup exhaustive: 5822148 passed, 52 failed
    FAIL row 0 column 3 is 184, not 178: width 4095 height 4 x -124 y 8 step 32 width code 2 height code 2 lane 0

=================================== ============================= =============================
bench (``make edge-ranges``)        16-bit ``right_distance``     RTL (17 bits)
=================================== ============================= =============================
setup, every lane position          52 of 5,822,200 failed        5,822,200 passed
resampler with line buffer          20 of 49,684 failed           49,684 passed
=================================== ============================= =============================

Expressions
-----------

Widths are the declared ones (s: signed). Where a mixed expression is unsigned, as in
``window_high`` and ``horizontal_sum``, its operands already have the result's width, so the
bits are those of the signed sum.

====================== ========================================= ================================ ================== ============= =================
module                 expression                                operands                         result             declared      verdict
====================== ========================================= ================================ ================== ============= =================
rfc_resample_setup     ``frac_q = x0[3:0] + j*step``             0..15, 16..96                    0..111             7             holds
rfc_resample_setup     ``window_low_q = (x0 >>> 4) - 1``         -2048..2071                      -2049..2070        14 s          holds
rfc_resample_setup     ``first_row_q = (y >>> 4) - 1``           -2048..2047                      -2049..2046        13 s          holds
rfc_resample_setup     ``width_last = {PW-1, 3'b111}``           PW 1..4095                       7..32759           15            holds
rfc_resample_setup     ``height_last = {PH-1, 2'b11}``           PH 1..4095                       3..16379           14            holds
rfc_resample_setup     ``window_high = window_low_q + f + 3``    -2049..2070, 0..6                -2046..2079        15 s          holds
rfc_resample_setup     ``16'(window_low_q) > width_last``,       -2049..2079, 7..32759            compare            16 s          holds
                       the same for ``window_high``
rfc_resample_setup     ``left_distance = -window_low_q``         -2049..2070                      -2070..2049        17 s          holds
rfc_resample_setup     ``right_distance = width_last -           7..32759, -2049..2070            -2063..34808       17 s (was 16) mended in 3bebb76
                       window_low_q``
rfc_resample_setup     ``14'(first_row_q) > height_last``        0..2046, 3..16379                unsigned compare   14            holds
rfc_resample_setup     ``clamped_row``, then ``[7:2] -           row 0..2046, R0                  true 0             8, 6          modulo 64, safe
                       row_first``
rfc_resample_setup     ``column_span = high - low``              low, high 0..259                 0..2               2             holds
rfc_resample_setup     ``column_distance = first_column -        both modulo 128                  true 0..3          7             modulo 128, safe
                       column_first``
rfc_resample_setup     ``low_offset = window_low[4:0] -          modulo 32                        true 0..7, or      5             modulo 32, safe
                       8*first_column[1:0]``                                                      23..31 left of 0
rfc_resample_setup     ``right_index``                           column difference modulo 4       7..15 where used   5             modulo 4, safe
rfc_resample_setup     ``position_index = low_offset +           0..9                             0..16              5             holds (17-sample
                       position``                                                                                                  window)
rfc_resample_setup     ``row_slot = slot_base + row_distance*n`` ring                             modulo 64          6             ring, safe
rfc_resample_walker    ``row_q + 1``                             -2049..2078                      -2048..2079        13 s          holds
rfc_resample_walker    ``row_q <= {last_block_row, 2'b10}``      0..2079, 2..16378                unsigned compare   14            holds
rfc_resample_walker    ``phase_sum = phase + step``              0..15, 16..32                    16..47             7             holds
rfc_resample_walker    ``row_slot``, ``read_slot`` sums          ring                             modulo 64          6             ring, safe
rfc_resample_window    tap index, mux to ``7 + 2j + t``          0..16                            sample 0..16       5             holds
rfc_resampler          ``first_phase = head_y[3:0]``             y                                0..15              4             holds
rfc_lane_edge          beat registers, no arithmetic             slot 0..63                       --                 6             holds
rfc_footprint_mapper   ``step * (4k + 3)``, ``step * (H - 1)``   16..32, 3..15                    48..480            10            holds
rfc_footprint_mapper   ``position_low = x + step*4k``            -32768..32767, 0..384            -32768..33151      17 s          holds
rfc_footprint_mapper   ``position_high``, ``position_bottom``    -32768..32767, 48..480           -32720..33247      17 s          holds
rfc_footprint_mapper   ``sample_low = position_low >>> 4``       as above                         -2048..2071        13 s          holds
rfc_footprint_mapper   ``sample_high``, ``sample_bottom``        as above                         -1023..1038        12 s          holds
                       (``>>> 5``)
rfc_footprint_mapper   clamp arguments ``sample_low - 1``,       as above                         -2049..2078        14 s          holds
                       ``2*sample_high + 2``
rfc_footprint_mapper   ``clamp_index``: ``index >= size``        index 0..519, size 1..4095       block 0..4094      12            holds
rfc_footprint_mapper   ``rows_next = row_last - row_first + 1``  0..519 each                      1..10              4             holds (asserted)
rfc_footprint_mapper   ``side_width = side_last - low + 1``      0..259 each                      1..4               3             holds (asserted)
rfc_footprint_mapper   ``column_low + j``                        0..259, 0..3                     0..262             12            holds
rfc_footprint_mapper   ``slots = rows * n``                      1..10, 1..2                      0..20              5             holds
rfc_footprint_mapper   ``base + row_first * stride``             28 bits, 0..519, 28 bits         modulo 2^28        28            wrap as specified
rfc_block_sequencer    ``column = C0 + offset``                  0..259, 0..3                     0..259             12            holds
rfc_block_sequencer    ``row_address + stride``,                 28 bits                          modulo 2^28        28            wrap as specified
                       ``row_address + column``
rfc_block_sequencer    ``ring_free - taken + returned``          0..64, 0..20                     0..64              7             holds (asserted)
rfc_block_sequencer    ``ring_next + 1``                         ring                             modulo 64          6             ring, safe
rfc_lane_dispatcher    ``x0 = x + step*4k``                      -32768..32767, 0..384            -32768..33151      17 s          holds
rfc_lane_dispatcher    ``rows = 4 << height_code``               0..2                             4..16              5             holds
rfc_lane_dispatcher    R0 and C0 into the command word           0..519, 0..259                   12 each            12            holds; the lane
                                                                                                                                   reads 6 and 7 bits
rfc_request_side       fields passed on, no arithmetic           --                               --                 as declared   holds
rfc_axi_read_master    ``axi_araddr = {address, 4'b0}``          28 bits                          32-bit byte        32            holds
                                                                                                  address
====================== ========================================= ================================ ================== ============= =================

The modulo cases are safe because each is used only in a difference whose true value is
small. The lane's clamped first row and the side's ``R0`` are the same block row, so their
6-bit difference is 0. A lane's first block column lies 0 to 3 columns right of its side's
``C0``. ``low_offset`` and ``right_index`` are taken only for window positions inside the
picture, where the true values are 0 to 16. The rings are counters by design
(``doc/spec.rst``, Line-buffer slots), and the block address wraps at 2^28 in 16-byte units,
which is the specification's 32-bit wrap of the byte address.

Checks
------

The ranges above come from reading the RTL. The benches of ``tests/edges`` hold the same
expressions against the specification's formulas, and each was seen to fail on a copy with
one width narrowed (``make edge-ranges-damaged``)::

    right_distance_16        setup exhaustive: 5822148 passed, 52 failed          pass (fails as it must)
    right_distance_16_lane   resampler edges: 49664 passed, 20 failed             pass (fails as it must)
    advance_12               resampler edges: 26340 passed, 200 failed            pass (fails as it must)
    position_high_16         front edges: 3443 passed, 13 failed                  pass (fails as it must)
    multiplier_8             front edges: 3641 passed, 200 failed                 pass (fails as it must)
    x0_16                    front edges: 0 passed, 200 failed                    pass (fails as it must)

At 40fa225, whose RTL is that of 3bebb76 (``make edge-ranges``, 12 s at 4 threads)::

    setup                    setup exhaustive: 5822200 passed, 0 failed           pass
    resampler                resampler edges: 49684 passed, 0 failed              pass
    front                    front edges: 34287 passed, 0 failed                  pass

The three benches built in Verilator 5.046 as well and gave the same counts with no
failure. The locked bench (``sh tb/run.sh``) passed all 13 runs, ``wide_picture`` (seed 12)
among them.

Not checked
-----------

- The front bench sends one request at a time, so requests that overlap in the mapper,
  the sequencer and the dispatcher were not run at the extremes. Their ranges do not depend
  on overlap, and the locked bench runs overlapping requests at ordinary sizes.
- The resampler bench checks one lane at a time, without the unpacker and reconstruction,
  and the column filter's sums (``H`` in 17 bits, ``h`` in 12, ``V`` in 20) only at the
  samples it happened to produce. Their ranges in the specification do not depend on the
  picture.
- No formal proof was made. The setup bench covers every lane position at every step for
  five widths and every width and height for the positions across each reachable edge, not
  the whole product.
- The synthesized netlists were not run on these benches.
- ``rfc_register_file.sv``, ``rfc_register_port.sv`` and ``rfc_top.sv`` were only read.
  The table's fields are stored in 28, 28, 12 and 12 bits as the interface gives them,
  ``picture_sized`` rejects a width or height of 0, and nothing there was found to overflow.
