Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
row gives the failing case, its severity, the fix that the plan or the
specification now carries, and the test or run that covers it. Row E1 is the change of release 1.2 rather than a review finding, with
its cases and the bench runs that cover them. Rows C1 to C12 come from the
review of the 165 MHz clock and constraints plan of release 2.0, by a
reader who had only the requirements and the changed plan. Rows S1 to S9
come from the review of release 2.1's spare cell plan (``doc/floorplan.rst``,
Spare cells), by a reader who had only the requirements and that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 16x16 request at x = 17.5, scale 1: lanes 1 and 3 need 10 blocks
       each, 40 cycles of intake for 16 rows, so rows streamed as blocks
       arrive come at 0.4 a cycle. An 8-wide request leaves lanes 2 and 3
       idle, and an assembler that waits for four shares hangs.
     - high
     - A lane loads a whole request into its slots before resampling it,
       then emits a row a cycle. The assembler waits only for the lanes
       that the width uses. Sustained rates per size and scale are
       derived in the specification.
     - goals ``bench_scale1_row_cycles`` and ``bench_lane_block_cycles``;
       bench runs with widths 4, 8 and 16
   * - O2
     - Set S: A hits way 0 and waits; B misses into way 1; C misses into
       way 0. C's data, written on arrival, overwrites the block that A
       still has to read.
     - high
     - One AXI ID, in-order data, and a fill written only when its miss is
       at the head of the dispatch queue.
     - Murphi tag pipeline model; bench ordering case with ``pred_ready``
       low
   * - O3
     - A miss takes two tag SRAM cycles, so read data every cycle cannot be
       sustained; power at the reachable peak lacks the missing fills.
     - medium
     - The specification states the rate. The power figure adds the
       missing fills by calculation from sign-off's per-instance power,
       marked as an estimate.
     - workload run's power window; supply script on both levels' sign-off
       runs (``runs/signoff.rst``)
   * - O4
     - Request P puts five blocks in lane 0's even bank and none in lane
       1's; request Q then sends a block to both lanes with one slot
       number, free in one and live in the other.
     - medium
     - One slot ring per side and bank, shared by the side's two lanes;
       released when both lanes are done.
     - bench slot-sharing case; sequencer assertion that a ring never
       hands out a live slot
   * - O5
     - With one credit the outer lane's loop is 6 cycles; with two, beats
       queue inside the lane and a block's last row lands 11 cycles after
       acceptance.
     - medium
     - The top paces launches to one block per lane every 4 cycles and
       only with free slots; the lane input is one register.
     - goal ``bench_lane_latency_cycles``; ``LANE_LATENCY`` read by the
       bench
   * - O6
     - Two lanes of a side whose pacers expire in the same cycle but whose
       next blocks differ: the shared bus sends one and delays the other,
       so a lane with blocks waiting takes 5 cycles and the mean intake
       rises above 4.
     - medium
     - The inner lane takes beats only in even cycles and the outer lane
       in odd ones; a block needed by both is sent once for each. Each
       lane has its own queue at the top.
     - goal ``bench_lane_block_cycles``
   * - R1
     - A core reset with 20 reads outstanding: stale beats from an
       unreset fabric answer new reads.
     - high
     - ``rst_n`` is the AXI port's reset, as AXI4 requires; the fabric
       port is reset with it; ``axi_arvalid`` and ``axi_rready`` are low
       in reset; a beat with no read outstanding is dropped and flagged.
     - bench core-reset run with reads outstanding and a late beat during
       the sweep
   * - R2
     - As O2, found with ``pred_ready`` held low.
     - high
     - As O2.
     - As O2.
   * - R3
     - A core reset clears the acknowledge while ``cfg_req`` is still
       high, and the write is performed again; a register-port reset
       after the core has seen a write aborts an access that landed.
     - medium-high
     - The core side serves a request only after seeing it low since its
       reset; a write the core side has seen lands; holding registers are
       never cleared while an access crosses.
     - bench runs with each reset alone in mid-access and an access in
       the first cycle after each reset
   * - R4
     - Reset pipeline flops on a scan chain assert the lanes' resets while
       shifting and clear the lane chains.
     - medium-high
     - The pipeline stages belong to the reset synchroniser, have no scan
       and assert asynchronously; the ``test_mode`` bypass follows the
       last stage.
     - scan shift simulation through all 16 chains of the placed netlists
       with ``rst_n`` high, and of the final netlists (pass); crossings check
       at both levels (pass)
   * - R5
     - Tag valid bits live in the SRAM, which reset does not clear; the
       first request after reset hits a stale or random tag.
     - medium
     - A 256-cycle sweep after every core reset with ``mc_ready`` low.
     - bench request in the first cycle after reset; four-state runs of
       the synthesized and placed netlists from X (pass); sign-off's
       gate-level runs from random and all-ones starts at both levels (pass)
   * - R6
     - A request reads block X of a picture; the picture buffer is
       rewritten; a later request hits the stale X.
     - high
     - ``CONTROL.invalidate`` drains the dispatch queue and outstanding
       reads and sweeps the tags; software invalidates after a rewrite.
     - bench invalidate run
   * - R7
     - ``cfg_req`` is held high across a core reset; the core side waits
       for it low, the host waits for ``cfg_ack``, and the port hangs.
     - high
     - The front end watches ``core_ready``, drops its internal request
       while the core is in reset and resends the access once the core
       side is ready, unless it was already acknowledged.
     - bench run with an access pending across a core reset
   * - R8
     - ``axi_rvalid`` is registered, so ``axi_rready`` falls a cycle late
       and a second beat is accepted; written on arrival, it overwrites a
       victim that a queued hit still needs.
     - high
     - An 8-entry read FIFO behind the pins, ``axi_rready`` from its free
       space with a margin of three; a beat is written and forwarded only
       when its miss is at the head of the dispatch queue.
     - Murphi models with the read FIFO; bench ordering case with back to
       back beats
   * - B1
     - A TopMetal1 strap at the 35% density limit drops 59 mV (4.9%) over
       a lane fed from one end, whatever the strap count.
     - high
     - Straps are sized for drop first; lanes route no signals on
       TopMetal1; lanes are fed at both ends.
     - sign-off ir at both levels (pass); supply script at 1.25 times peak
       (``runs/signoff.rst``)
   * - B2
     - With VSS fed only from a 30 um south spine, the spine alone drops
       0.40% between taps.
     - medium-high
     - Both corridors carry both rails; the 2% is split 1.0% lane, 1.0%
       top at 1.25 times peak, locked as 0.80% each at peak.
     - sign-off ir at both levels (pass)
   * - B3
     - Clock buffers in the north corridor had no VSS within 1.8 mm.
     - medium
     - Both rails in both corridors.
     - sign-off grid check at the top (pass)
   * - B4
     - SRAM groups without pin channels, lane clock pins landing on an SRAM
       pair, and SRAM read data arriving 5.1 to 5.4 ns after the clock.
     - medium-high
     - Back-to-back pairs around 40 um pin channels with capture flops;
       read data straight into a flop; lane north pins beside the inner
       end of the north pair.
     - placed timing at the slow corner; floorplan check script
   * - M1
     - Found by the message model: a lookup taken just before an invalidate
       is still in the tag pipeline when the dispatch queue drains; its
       miss writes the set word read before the sweep and revives an old
       tag.
     - high
     - The invalidate also waits for an empty tag pipeline with no
       allocation write pending.
     - Murphi message model (planted ``idle_ignores_pipeline`` fails it);
       bench invalidate run
   * - M2
     - Found by the message model: after a core reset, a stale beat that
       arrives once a new read has been sent is taken as that read's data.
     - medium
     - The fabric's port is reset with the block and returns no beat for a
       read sent before the reset; only beats with no read awaiting data
       are dropped and flagged. Stated in the integration notes.
     - Murphi message model (planted ``late_stray_beat``); bench core-reset
       run with a late beat during the sweep
   * - E1
     - A read beat with a bad response or with ``axi_rlast`` low is used as
       received and intake goes on; software learns of it only by polling
       ``ERROR``, after more requests have been taken.
     - release 1.2 change
     - ``CONTROL.stop_on_error``: while it is set, such a beat clears
       ``CONTROL.enable`` at the edge that sets its ``ERROR`` bit, and a
       ``CONTROL`` write in that cycle loses to the beat only if the bit
       was set before it. A core reset clears the bit and a register-port
       reset alone leaves it. Made as an ECO of the top in release 1.2
       (a patch over the frozen sources) and folded into ``rtl/`` and
       ``tb/`` in release 2.0.
     - bench ``axi_errors``: with the bit clear, error responses and beats
       with ``axi_rlast`` low leave ``enable`` at 1; with it set, an error
       response and then a beat with ``axi_rlast`` low in mid-traffic,
       requests taken at edges 1 to 3 after the beat and none later, all
       rows checked, intake resumed by a write; a beat with no read
       outstanding leaves ``enable``; a ``CONTROL`` write in the pulse's
       cycle with the bit 0 and with it 1 before. ``core_reset``: the bit
       set before a reset in mid-traffic reads 0 in the first access after
       it. ``cfg_reset``: the bit reads 1 after each register-port reset.
       ``invalid``: ``CONTROL`` bits 31:3 read 0. The same bench
       failed on release 1.1's RTL (``make eco-sim-unpatched`` at commit
       ``0df1bcc``).
   * - C1
     - With the SRAMs 0.25 ns ahead of the registers' mean, the plan's own
       items (0.014 ns short with balanced clocks, 0.05 ns of clock derate,
       0.02 ns of wire, capture flops up to 0.15 ns early) leave 0.016 ns,
       and the tag SRAM (5.576 ns derated) ends at -0.006 ns.
     - must fix
     - The offset counts from each SRAM's own capture flops, which takes
       out their spread about the mean, and is 0.30 ns: the tag SRAM keeps
       about 0.13 ns after 0.1 ns of derate and the wire.
     - every SRAM read path in the flow's routed timing, flat timing and
       sign-off's ``slack`` at the slow corner (``runs/README.rst``,
       runs 100 on)
   * - C2
     - A driver hung on a net that splits from the capture flops' branch
       high in the tree leaves about 2.2 ns of unshared clock path, 0.11 ns
       of derate, twice the allowance.
     - must fix
     - The driver's net reaches within 400 um of the SRAM's pins, where its
       capture flops are fixed, and the timer removes the shared part's
       pessimism; the plan now allows up to 0.1 ns for the derate.
     - as C1, on the routed and extracted layouts
   * - C3
     - An SRAM behind a clock gate, moved onto an ungated net, would clock
       every cycle.
     - must fix
     - The walk starts at the net that the SRAM's clock pins were on and
       passes only buffers, inverters and delay cells, so a gated SRAM
       stays behind its gate. Every SRAM here is on the ungated ``clk``.
     - sign-off's ``equiv`` and ``rtl`` checks and gate-level bench run
       (``gatesim``) on the final netlist
   * - C4
     - The top's clock match delays the centre buffer after the SRAMs'
       drivers are chosen; an SRAM on a net above it would end 0.15 ns
       further ahead.
     - must fix
     - Trunk nets are passed over, so every top SRAM hangs below the centre
       buffer and moves with the top's registers.
     - ``make flat-skew`` and the SRAM read and input paths in flat timing,
       both after the match
   * - C5
     - The choice is made on the placed tree; a stub can break the fanout
       limit, repair can resize the driver, and nothing stops an SRAM that
       ends 0.1 ns off.
     - must fix
     - Nets at eight loads are passed over, the drivers are kept from the
       repairs, and the stage fails if an SRAM ends more than 0.1 ns from
       the plan. The routed figures judge the result; no re-selection is
       made after routing.
     - the stage's offset report; sign-off's ``electrical`` (fanout);
       routed timing as C1
   * - C6
     - A weak driver through a long stub can pass 150 ps at the SRAMs'
       clock pins at the typical corner while meeting 0.2 ns at slow.
     - should fix
     - The choice takes at most 0.15 ns at the slow corner.
     - sign-off's ``clocks`` (clock-pin slew at typical)
   * - C7
     - At the fast corner the offset changes, so hold into the SRAMs need
       not get easier, and hold at the capture flops depends on the fast
       corner's least clock to output.
     - should fix
     - The plan no longer claims either; both are judged by the timer.
     - hold at the fast corner in the flow, flat timing and sign-off's
       ``slack``
   * - C8
     - The SRAM input paths were judged with balanced SRAM clocks only.
     - should fix
     - Timed again with the offset in: 3.67 ns to spare in the lane
       (run 99).
     - as C1, into the SRAM pins
   * - C9
     - The lane's ``rst_n`` bound ignores clock latency and has no hold
       check, so a late lane clock and a fast reset path could release a
       lane flop a cycle early.
     - must fix
     - The release is timed where both ends are seen: flat timing links
       the lanes' netlists to the top's reset pipeline and checks recovery
       and removal at every lane flop at the slow and fast corners. The
       lane's bound only keeps its reset tree short.
     - ``make flat-timing`` (recovery and removal at slow and fast)
   * - C10
     - The transition limit names no corner and covers clock nets, which
       need 150 ps.
     - should fix
     - The constraints document states that the 1.0 ns limit holds at
       every corner and binds at the slow one, and that clock nets are
       held far tighter by the tree and sign-off's clock-pin slew limit;
       Liberty's own pin limits stay in force where tighter.
     - sign-off's ``electrical`` and ``clocks``; ``make slow-nets``
   * - C11
     - A crossing path missing from the table would be timed as
       synchronous, with edges 0.02 ns apart.
     - note
     - Such a path fails at once in slack, and sign-off's ``crossings``
       and ``constrained`` checks look for it.
     - sign-off's ``crossings``, ``constrained`` and ``slack``
   * - C12
     - The lanes' latency spread now includes their SRAMs' clock pins, so
       the top's match aims at a middle about 0.03 ns early.
     - note
     - Kept as it is: the match centres the spread that flat skew
       measures, which counts SRAM clock pins (8 of 3,382 clock pins in a
       lane).
     - ``make flat-skew``
   * - S1
     - The top's share does not add up if its cells are taken from the
       plan's 18,000: 102 clusters would then be 6 to 7 % of the top.
     - high
     - The share's denominator is defined as the level's placed standard
       cells (fill, decap and antenna diodes aside, spares included) and
       measured on the routed DEF. The top places about 53,000 cells
       (1.08 mm2), twice its plan, so its clusters come to under 2 %.
     - ``make spares-rfc`` and ``spares-lane`` (share checked against 1 to 2 %)
   * - S2
     - The 150 um reach leaves almost nothing for moves: 128 um planned,
       12 um of cluster size and 8 um of cluster displacement that
       nothing bounds.
     - medium
     - The cluster's distance from its planned centre is bounded by
       ``SPARE_MOVE_LIMIT`` (15 um) and the placement stage fails beyond
       it. The planner keeps centres half a cluster clear of every
       keep-out and of the core's edge, which took the largest move from
       12.4 um to under 5 um in the lane. The reach is measured on the
       routed DEF, where it counts.
     - placement stage's check; ``make spares-lane``, ``spares-rfc``
   * - S3
     - A two-bit state machine beside the register file needs two flops,
       and the second is in the next cluster some 250 um away.
     - medium
     - The clusters of the units where fixes are likeliest hold a second
       flop (and a third low tie); every such unit gets at least one.
     - ``make spares-*`` (mix per cluster); the hand-off spare list
   * - S4
     - A fix that needs a gated clock would move a spare flop onto a
       gated leaf, which is the unbalanced join the plan rejects, and
       the leaf already has its eight sinks.
     - medium
     - An enabled register takes the cluster's ``mux2`` as a
       hold-or-load enable driven by the gate's enable net. The plan
       states that no spare flop runs on ``cfg_clk`` and what a fix
       among the register port's registers must check.
     - plan text; the metal-only stage's timing on the fixed layout
   * - S5
     - Centres moved onto registers put clusters among the SRAM capture
       flops and at the channels' mouths, where the read paths and the
       global route are tightest.
     - medium
     - Clusters keep 40 um from every macro corner, which covers the
       channels' mouths. Clusters inside the channels stay, since the
       capture flops need spares within reach; the SRAM read paths'
       slack and the overflow are compared with release 2.0.
     - closure runs (``runs/spares.rst``)
   * - S6
     - A fix's long wire to a spare input can break the antenna rule,
       and a metal-only fix cannot add a diode.
     - medium
     - Such a net is repaired with metal bridges alone (the router's
       antenna repair can do so), and sign-off's antenna check judges the
       fixed layout. No spare diode is carried, for area.
     - the metal-only stage
   * - S7
     - A fixed cluster is never flipped later, so a cell in the wrong
       row orientation would stay wrong.
     - low
     - Each cell takes its own row's orientation when it is placed.
     - sign-off's DRC and LVS
   * - S8
     - A measuring script that finds spares by cell, counts clock gates
       as registers or reads an undefined area could pass without
       proving anything.
     - medium
     - Spares are found by name and left out of the registers, registers
       are the flip-flops, the distance is centre to centre, the share's
       denominator is defined, and each cluster's mix is checked. The
       script fails on a truncated DEF, a missing cell, a far register
       and a share out of its limits.
     - ``make spares-cases``
   * - S9
     - The scan checks and the equivalence runs could trip on flops that
       no chain holds and whose outputs are open.
     - low
     - The scan checks count scan cells only, and the spare flops are not
       scan cells. The equivalence runs are reported with the spares in.
     - ``make check-*``, ``scan-shift-*``, ``equivalence-*``; sign-off's
       ``equiv`` and ``rtl``
