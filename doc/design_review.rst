Design review
=============

Every fault in the table below was shown on a concrete case. R1 to R11 come
from a reading of the plan against the requirements, and S1 to S6 from a
second reading of the plan. M1 to M8 are the counterexamples that the Murphi
models found with one fix switched off (``models.rst``). U1 to U3 were found
while the units were built. C1 records a later change of the architecture with
the case it must survive. F1 and F2 were found by the full-size rate runs. V1
to V14 come from a reading of the idle-port bypass against the specification
alone, by a reader who took no part in it, and O1 to O5 from a reading of the
RTL for the ordering tables of ``interface.rst``. D1 to D5 come from a reading
of the plan for the PDCP discard timer by a reader with no part in it, M9 and
M10 from the discard rules of the Murphi models, DR1 to DR7 from a reading of
the discard timer specification, again by a reader with no part in it, and
DRR1 to DRR4 from a reading of its RTL by another such reader. T1 to T4 come
from directed cases at the top level.

A row is covered when the test or run that checks it is named, and open when
something is still missing. The README records which of them pass. A lower-case
name such as ``r1_no_progress_report`` is a testbench case, run with
``make sim SIM_ARGS="--case <name>"``. The two models run with ``make model``,
and the counterexamples with ``make -C murphi bad``, which turns each fix off in
a copy of its model and passes only if the model then fails with the expected
message.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 29 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A DU lost PDU 1,000 and kept reporting h = 999 with 1,000 lost. That h
       was below the window [1,000, 1,100), so every report was dropped.
       Credit stayed at 0, the PDU was never resent and the ring filled. With
       the window empty the supervision timer stopped, so a dead DU was never
       frozen.
     - high
     - h is accepted from window low − 1 to next new − 1, and its credit and
       ranges apply even when window low does not move. The context keeps the
       byte count at h. The timer runs while committed differs from window
       low.
     - ``r1_no_progress_report``, ``r1_dbs0_silent_du``
     - covered
   * - R2
     - Reading two ring entries per report for credit took 163 M of the 125 M
       SDRAM cycles per second at 64-byte frames with 2,048 bearers reporting
       every millisecond, and stalled bearer_ctx on each read.
     - high
     - No report reads SDRAM. The trim walker returns the byte count at h from
       its own read in a credit operation and reads eight entries per access.
       The controller opens the next bank during a transfer.
     - access budget in ``sdram_budget.rst`` for 64 to 1,518-byte frames, and
       a Verilator run at 64-byte line rate with that report rate showing
       SDRAM occupancy and no ingress drop (``line_rate_64`` to
       ``line_rate_1518``, ``rates.rst``)
     - covered, the runs pass
   * - R3
     - A 1,500-byte packet for an idle DU, with the other two DUs backlogged,
       waited behind 3 µs whole-slot grants before its ring read and again
       before its slot read, and left 21 to 24 µs after arrival.
     - high
     - No grant is longer than 64 words, port 0 goes first and each egress
       port has its own request crossing. The SDRAM is off the probe's path:
       a PDU for an idle port is sent from the builder while it is written
       (idle-port bypass), and its bound of 7.4 µs depends on no other port
       (specification, section Latency).
     - ``latency_1500_unloaded``, ``latency_1500_worst``,
       ``latency_1500_adversarial`` and ``latency_1500_restart``, in which
       both other ports restart on idle ports inside every probe's window
       (``rates.rst``)
     - covered, see ``rates.rst`` for the figures
   * - R4
     - A resend kept the NR-U SN of its first transmission. The DU, which
       finds losses from SN gaps, took the frames around a resend as lost,
       and a lost resend left no gap to report.
     - high
     - COUNT is assigned at reserve and the NR-U SN when a frame is sent,
       resends included. Rings are in COUNT space, and a per-bearer run
       history maps lost NR-U SN ranges back to COUNTs.
     - window model (``make model``), ``r4_lost_resend_recovered``
     - covered
   * - R5
     - A 12-bit bearer with an 8,192-entry ring and 7,900 PDUs unconfirmed
       held each PDCP SN twice. A report could free 4,096 undelivered slots,
       and the UE would decipher PDUs more than 2,048 ahead with the wrong
       HFN.
     - high
     - Next new stays within 2^(SN length − 1) of the lower of window low and
       the last confirmed COUNT. At the cap only resends go.
     - ``r5_window_cap_12bit``, ``r5_sn_wrap``
     - covered
   * - R6
     - A reset of the SDRAM controller alone hung the card. Writes never
       committed, tickets never retired, no slot was freed, the encapsulators
       waited for slot data and a flush walked rings that had lost refresh.
     - high
     - A synchronized "SDRAM down" level aborts the data plane in ``clk_pkt``
       in one step without reading SDRAM. The ports reopen after the
       controller's init.
     - ``r6_sdram_reset_mid_traffic``, pipeline model (``make model``)
     - covered
   * - R7
     - A transmitter reset set its FIFO read pointer to 0 with the write
       pointer at 1,700, so stale memory went out as frames with a good FCS.
       A ``clk_pkt`` reset left the host toggles out of step, so the last
       write replayed and the next access was lost.
     - high
     - On release a read side loads the synchronized write pointer, a write
       side drops only its uncommitted frame and a toggle receiver loads its
       synchronizer's value. The port refuses transfers until then.
     - ``r7_tx_reset_mid_traffic``, ``r7_pkt_reset_mid_traffic``,
       ``r6_sdram_reset_mid_traffic``
     - covered for receivers 0 and 2 (``rx_reset_mid_traffic``) and
       transmitters 1 and 2 (``du_tx_reset_other_dus_continue``,
       ``r7_tx_reset_mid_traffic``); receivers 1 and 3 and transmitter 3 are
       not reset alone
   * - R8
     - A resend dequeued while its port was busy waited 12 µs for its slot
       read. A report trimmed past it, the slot was reused for another UE,
       and the DU got one bearer's header around another UE's ciphertext. A
       host flush opened the same gap.
     - high
     - The read ticket is taken at dequeue and retired when the slot read
       completes. A released slot waits for the tickets taken before it.
     - pipeline model (``make model``), ``r8_duplicate_ranges_trim_busy``
     - covered
   * - R9
     - With controller, pins and SDRAM on one clock, grade-8 I/O delays and a
       CL3 part, write hold was −0.09 ns and read data was valid from 9.3 to
       14.1 ns after the edge. No capture edge worked, and moving the phase of
       that clock changed nothing.
     - high
     - Controller and I/O registers run on ``clk_125``. The SDRAM CLK pin alone
       runs on ``clk_sdram``, 4 ns later and trimmable by the host in 250 ps
       steps (``clocks.rst``).
     - SDRAM interface budget in ``sdram_budget.rst`` with its assumed
       datasheet figures marked, and the routed I/O delays of the full run
     - open until the full run
   * - R10
     - No unit produced the AES round keys. Every S-box port of both engines
       is busy in every cycle, and storing expanded keys would take about 79
       EBRs.
     - medium
     - One key-expansion unit with its own S-box EBR derives round key r + 1
       during round r for both engines in lockstep.
     - ``r10_nea2_annex_c_through_top``, round loop timing in
       ``make ooc UNIT=pdcp_builder``
     - covered
   * - R11
     - Two reports of about 150 ranges each, 8 µs apart, needed 289 queue
       entries against 256. Ranges would be dropped, or the parser would stall
       and other bearers would lose their credit.
     - medium
     - Ranges that do not fit are queued as one range from the first to the
       last lost COUNT, clipped to the window, and counted. The case also
       showed a lost stall resend of COUNT 0 whose NR-U SN mapped back to a
       COUNT the same report confirmed, which was then resent because window
       low was held. For RLC AM window low follows confirmed, ranges are
       clipped to the report's own h and a queued COUNT below window low is
       dropped at dequeue. RLC UM keeps the hold (specification, section
       Queued resends).
     - ``r11_two_long_range_reports``, ``tail_loss_stall_resend``, window
       model (``FIX_AM_DROP_CONFIRMED``, ``make -C murphi bad``)
     - covered
   * - S1
     - Ring space was measured from window low. A reserve could overwrite
       ring entries that the trim walker had not read yet, and the walker then
       freed slots that were still live.
     - high
     - A fifth ring position, walked, marks the oldest entry the walker has
       not read, and ring space is measured from it.
     - ``ring_entries_overwritten_before_walk``, and M1
     - covered
   * - S2
     - A report whose h lay above a lost frame moved window low past it, so
       the slot of the PDU that the same report asked to resend was freed.
     - high
     - Lost ranges are mapped before the trim. Window low is held at the
       lowest COUNT waiting to be resent, and h and its byte count are kept
       for the credit.
     - ``lost_frame_named_in_report_is_resent``, and M2
     - covered
   * - S3
     - The last frames that credit allowed were lost. The DU saw no gap and
       kept reporting the same h with no lost range, and the bearer stopped
       for good.
     - high
     - When sent data has been unconfirmed for ``STALL_TIMEOUT`` with no
       resend queued, the PDU at window low is resent regardless of credit.
     - ``tail_loss_stall_resend``, and M3
     - covered
   * - S4
     - After a flush the DU's reports still named flushed COUNTs. They fell
       outside the accepted range and were ignored, so credit never came
       back.
     - high
     - After a flush or abort, until an h in range arrives, an older h is
       taken as window low − 1 and its desired buffer size counts only the
       bytes sent since the flush.
     - ``flush_then_old_h_regains_credit``, and M4
     - covered
   * - S5
     - Flushing a long queue skipped its unsent COUNTs. A skip of 2,048 or
       more breaks the UE's HFN inference, so later PDUs cannot be
       deciphered.
     - high
     - Flush and abort reassign COUNTs from next new. The cap is measured from
       the last confirmed COUNT.
     - ``flush_long_queue_keeps_count``, and M5, M6
     - covered
   * - S6
     - One DU transmitter held in reset kept its read tickets out. A released
       slot waited for every earlier ticket, so slot release stopped for all
       three DUs.
     - high
     - Tickets are kept per DU, and a released slot waits only for the
       tickets of its own bearer's DU.
     - ``du_tx_reset_other_dus_continue``, and M7
     - covered
   * - M1
     - Bearer 2 (a one-entry ring) commits and sends COUNT 0, a report
       confirms it, and the next reserve overwrites the ring entry before the
       trim read of COUNT 0.
     - high
     - Ring space counted from walked (``FIX_RING_FROM_WALKED``).
     - ``make -C murphi bad``, ``ring_overwrite_before_walk``
     - covered
   * - M2
     - COUNT 0 and 1 are sent and frame 0 is lost. The report with h = 1
       names NR-U SN 0, and the card queues COUNT 0 but trims to 2, freeing
       it before the resend.
     - high
     - Window low held at the lowest queued COUNT (``FIX_WINDOW_HOLD``).
     - ``make -C murphi bad``, ``trim_past_lost_range``
     - covered
   * - M3
     - After a flush the one new PDU is sent and lost. No later frame shows
       the gap, the DU stays silent and the freeze has been used, so the
       model deadlocks.
     - high
     - Stall resend at window low (``FIX_STALL_RESEND``).
     - ``make -C murphi bad``, ``tail_loss_never_reported``
     - covered
   * - M4
     - COUNT 2 is in flight at a flush and is lost, so the DU's h stays at 1
       while window low is 3. Every later report is ignored and credit stays
       at 0.
     - high
     - An older h after a flush sets the credit as window low − 1
       (``FIX_STALE_H``).
     - ``make -C murphi bad``, ``flush_stale_h_no_credit``
     - covered
   * - M5
     - Three packets are committed and none sent. The flush moves next new to
       3, past the cap, and COUNT 0 to 2 are never sent.
     - high
     - Next to assign returns to next new at a flush
       (``FIX_COUNT_REASSIGN``).
     - ``make -C murphi bad``, ``flush_skips_counts``
     - covered
   * - M6
     - With confirmed at 1 a flush puts window low at 3. A cap counted from
       window low lets COUNT 3 and 4 go, and a repeated report with h = 0 then
       maps to COUNT 4, which has the same PDCP SN.
     - high
     - Cap counted from the lower of window low and confirmed
       (``FIX_CAP_FROM_CONFIRMED``).
     - ``make -C murphi bad``, ``stale_h_aliases_after_flush``
     - covered
   * - M7
     - DU 1's transmitter is held in reset with a ticket out. Bearer 2's
       confirmed slot waits for that ticket and never returns.
     - high
     - Tickets per DU (``FIX_TICKETS_PER_DU``).
     - ``make -C murphi bad``, ``ticket_wait_across_dus``
     - covered
   * - M8
     - A reserve is followed at once by SDRAM down, and the abort clears the
       free map while the packet is still in the builder.
     - high
     - The abort frees slots only once the builder is empty
       (``FIX_RESERVES_FIRST``).
     - ``make -C murphi bad``, ``abort_frees_reserved_slot``
     - covered
   * - U1
     - The architecture put the rings in the lowest 1,024 rows of each bank
       and the run history in a further 256 KB. With 28,672 slot rows the
       rings already fill the 64 MB part, so the run history had no room.
     - high
     - The run history takes the top 32 ring rows of each bank, and ring space
       drops to 1,015,808 entries (specification, section SDRAM).
     - layout in the specification, section SDRAM, and ``units.rst``, section
       SDRAM layout
     - covered: the SDRAM model checks every access against the ring,
       run-history and slot areas in every case, and the check fails on its
       own bad stream in ``sdram_model_rejects_bad_timing`` and on planted
       bug 7 (``testbench.rst``)
   * - U2
     - A 1,518-byte N3 frame gives a 1,526-byte DU frame, above the standard
       1,518-byte maximum, so a DU port limited to that size would drop every
       full-size packet.
     - high
     - The DU links carry frames of up to 1,530 bytes, and the DU MACs send
       and accept them (specification, section Rates and cycle budgets).
     - the R3 latency run, whose 1,500-byte packets give 1,526-byte DU frames
       (``latency_1500_unloaded``)
     - covered, the frames are delivered and checked
   * - U3
     - The architecture's bearer_ctx rate of 6.7 M operations per second left
       out the credit operation that follows each trim and the completion of
       each new-data ring read. With both, and the seven-cycle engine that was
       built, the load is 10.1 M of 11.9 M.
     - low
     - The budget counts both operations and still leaves 15% spare
       (specification, section bearer_ctx operation rate).
     - the R2 Verilator rate run (``line_rate_64``)
     - covered, the run passes with no ingress drop
   * - C1
     - The TX FIFO started a frame only when all of it was in, so the whole
       1,526-byte slot read (4.5 µs) stood on the latency path. The second
       latency design started such a frame cut-through after 143 words, and
       with three cut-through frames at once the third grant's bound was
       0.9 µs short, so a frame could go out broken with TX_ER.
     - high
     - The idle-port bypass keeps the slot read off the latency path, so the
       card has no cut-through start and no urgent grants. Every frame starts
       only when its last word is in the TX FIFO and cannot underrun. An
       over-subscribed SDRAM only lengthens the gaps between frames
       (``sdram_budget.rst``, Three ports draining at once).
     - the TX FIFO's check that no frame is read before its last word is in,
       seen to fire with a frame counted at its first word; the underrun
       check in ``mac_tx``; ``no_underrun_worst_mix``, whose 100 rounds each
       restart all three ports together from their measured idle points, and
       ``no_underrun_read_hold``; the PHY models fail on any TX_ER frame in
       every case
     - covered
   * - F1
     - DU 2 and DU 3 each sent a report with a lost range in the same
       microsecond. bearer_engine picks from requests registered a cycle
       earlier, so in the write-back of DU 2's report, before its
       ``map_start`` showed, it took DU 3's report with ranges. The range
       mapper, busy by then, ignored the second start, and DU 3's parser
       waited for ``rr_ready`` for good. Every later DU 3 report was dropped
       at its MAC and the lost PDU was never resent.
     - high
     - The mapper counts as taken from the pick of a report with ranges until
       its busy flag shows, for reports and for the timer kick. The mapper
       fails the simulation on a start while busy.
     - ``loss_ranges_two_dus_together``, and the check in ``bearer_report``,
       which fires on the RTL before the fix
     - covered
   * - F2
     - At 64-byte line rate with 2,048 bearers reporting every millisecond,
       the MAC of the DU whose reports came last dropped reports (27 in the
       run over three DUs, 24 over two). bearer_ctx took reports DU 1 first
       and only when no dequeue waited, and each parser walked its next
       report only after the previous header was taken. When traffic starts,
       the first reports give credit to held packets, the dequeues took
       most operations, and a report of the DU taken last waited up to
       1,009 cycles.
     - medium
     - The DUs' reports are taken in turn, reports and dequeues alternate
       while both wait, and the parser walks the next report while a header
       without ranges waits (specification, section Report intake). The
       probe's dequeue can find three more operations ahead, 0.25 µs on the
       latency bound.
     - ``full_rate_64``, ``two_du_rate_64``, ``host_races_line_rate``
     - covered, no report dropped in the three runs

   * - V1
     - The bypass took a port as idle when its scheduler had no dequeue open,
       but ``eg_free`` comes once a frame is in the TX FIFO, which can then
       still hold two frames (33 µs of wire), and an injected frame could go
       ahead of the bypass.
     - high
     - Idle also needs the TX FIFO empty, the transmitter idle and no
       injected frame waiting.
     - ``bypass_busy_port_in_order``, the latency cases (no probe may find
       its port busy)
     - covered
   * - V2, V3
     - The bypass result passed the meta queue, so a full queue sent the
       probe down the SDRAM path, and a queue of port-0 reads delayed its
       header.
     - high
     - The result goes to egress k at the reserve's write-back. Only the run
       history write takes a meta place, which the walker always leaves.
     - ``bypass_two_bearers_back_to_back``, the latency cases
     - covered
   * - V4
     - The reserve waited behind commits, completions, credit steps and
       range ends that keep arriving, up to about 8 µs under bursts.
     - high
     - The reserve goes after abort, host and a forced report only.
       Descriptors come at most one per 21 cycles, so it waits at most
       0.34 µs.
     - ``latency_1500_restart``, ``report_bursts_line_rate_64``
     - covered
   * - V5
     - Later results of the port could open slot reads while the bypass PDU
       still arrived, and their tickets could retire first.
     - medium
     - A bypass result holds the issue stage until its last word is in the
       data FIFO. The egress checks in simulation that no slot read data
       arrives during a bypass frame.
     - ``bypass_busy_port_in_order``
     - covered
   * - V6
     - New data of a DU never goes ahead of its lost ranges, but the bypass
       checked only the bearer's own resends.
     - medium
     - Idle also needs scheduler k's lost-range queue empty.
     - ``bypass_idle_port_resend``
     - covered
   * - V7
     - An SDRAM abort must give a bypass result back, or the port never
       becomes idle again.
     - medium
     - The egress drops the result with its ``eg_free`` and empties the
       bypass FIFO. A reserve result not yet taken loses its bypass.
     - ``bypass_sdram_abort_mid_cipher`` (a bypass after the abort)
     - covered
   * - V8
     - A report could confirm or name as lost a bypassed COUNT before its
       slot and ring entry were written, so the walker or a resend would read
       unwritten data.
     - high
     - A report of a bearer with a sent, uncommitted PDU waits at the head of
       its DU's queue until the commit (8.3 µs at most). A resend at or above
       committed is refused as a second guard.
     - Murphi pipeline model with ``FIX_REPORT_WAITS_FOR_COMMIT`` and
       ``FIX_RESEND_COMMITTED`` off (``models.rst``),
       ``bypass_idle_port_resend``
     - covered
   * - V9
     - A forced report that cannot be taken would hold every other pick.
     - medium
     - Only a report that can be taken is forced. The bound names its
       conditions (six meta places, mapper free) and leaves out an abort
       sweep and host commands.
     - ``report_bursts_line_rate_64``
     - covered
   * - V10
     - The write-buffer bound left out the packet before, earlier write
       requests and port 0 under other loads.
     - medium
     - Re-derived (specification, section Latency; ``sdram_budget.rst``,
       Builder writes). The builder checks in simulation that the buffer
       never fills while SDRAM is up.
     - the check in ``pdcp_builder`` in every case
     - covered
   * - V11
     - With next new above committed, "has new data" and the supervision
       test had to be restated, and the models assumed next new <= committed.
     - medium
     - New data means next new below committed. A DU is busy while window
       low is below the higher of committed and next new. Both models run
       with the bypass.
     - ``make model``, ``r1_no_progress_report``
     - covered
   * - V12 to V14
     - The bypass work per operation, the other documents, the exclusions of
       the requirement and a word count (368 for 365) were not stated or
       wrong.
     - low
     - The reserve does the dequeue work in the same compute cycles and
       takes one meta place. ``units.rst``, ``interface.rst`` and
       ``sdram_budget.rst`` follow the design. The exclusions are given once
       at the head of section Latency.
     - reading
     - covered
   * - O1
     - A command for tables 3, 4 or 6 given in the first 2,048 cycles after
       a ``clk_pkt`` reset was taken by the host port and lost while
       bearer_ctx cleared its contexts, and the host saw busy for 50 ms.
     - medium
     - bearer_ctx latches the command during the clearing and starts it
       after.
     - ``o1_table_command_in_clearing`` (install, key write and freeze from
       the first write the registers take to the last cycles of the
       clearing); it fails on the RTL before the fix
     - covered
   * - O2
     - A thaw in the same cycle as a supervision freeze lost the freeze.
     - low
     - A freeze requested in the same cycle wins over the thaw.
     - ``o2_thaw_meets_freeze`` (the two in one cycle, and a cycle either
       side); it fails on the RTL before the fix
     - covered
   * - O3
     - The event counters' pending counts held three events per 32-cycle
       sweep, and a run of commits one operation apart lost two counts.
     - medium
     - Seven pending events (``units.rst``, Event counters).
     - ``r5_window_cap_12bit``, ``full_rate_imix``, ``two_du_rate_imix``
     - covered
   * - O4
     - A bearer removed while a report of it was being mapped and installed
       again at once took the old report's pieces. Their dequeues dropped
       them before the mapping ended, and the end of the mapping then added
       them to the new bearer's count of queued resends, which never came
       back to 0. A new RLC UM bearer's window low stayed put and its ring
       filled, and no PDU of the new bearer went through the bypass.
     - medium
     - Ranges carry a two-bit generation that every install moves on, and a
       resend or a mapping end of another generation is dropped
       (specification, Queued resends).
     - ``install_after_remove_old_ranges``
     - covered
   * - O5
     - A resend dequeue offered to bearer_ctx as its DU froze was refused,
       and its COUNT left the lost-range queue unsent. After the thaw only
       the stall time-out sent the PDU again.
     - low
     - No dequeue of a frozen DU is taken, and one whose operation finds the
       DU frozen is put back, so it goes after the thaw (specification,
       Supervision, freeze, flush and thaw).
     - ``resend_kept_across_freeze``
     - covered
   * - D1
     - Last confirmed COUNT 999, a 10 ms timer, the UE out of coverage for 2 s.
       Reserve takes 1,000 to 3,046 and then refuses, every one expires
       unsent, and next new reaches 999 + 2,048, so the cap is shut with
       nothing sent that a report could confirm.
     - high
     - A step that leaves window low at next to assign with nothing of the
       bearer in the builder rolls next to assign, next new, window low and
       walked back to flushed + 1, the first COUNT never sent (specification,
       section PDCP discard timer).
     - window model (``FIX_ROLL_BACK``, ``make -C murphi bad``),
       ``d1_outage_roll_back`` (that outage, then credit, and the next
       packets delivered from COUNT 1,000)
     - covered
   * - D2
     - An 18-bit bearer with h held at 999 and 10,000 packets a second under a
       100 ms timer. Discards move walked, so the ring no longer bounds next to
       assign, next new passes 999 + 131,072 after 13 s, and a COUNT sent
       later is deciphered with the wrong HFN.
     - high
     - For every bearer with a finite timer, reserve is refused (counter 22)
       once next to assign reaches the last confirmed COUNT + 2^(SN length −
       1).
     - window model (``FIX_DISCARD_REFUSAL``), ``d2_refusal_sn12`` and
       ``d2_refusal_sn18`` (h held while the bearer's data expires; the first
       refused COUNT is confirmed + 2,047 and + 131,071)
     - covered
   * - D3
     - A ring of 16. Entry 5 still held COUNT 5 from tick 0 while COUNT 21 was
       in the builder, so a step reading up to next to assign took it as
       expired, released a slot that another bearer's PDU held, and moved
       walked past a COUNT not yet committed.
     - high
     - A step never reads or passes an entry at or above committed. A PDU still
       in the builder is dropped by a later step after its commit.
     - pipeline model (``FIX_DISCARD_STOPS_AT_COMMITTED``),
       ``d3_small_ring_wrap`` (a ring of 16 that wraps while a PDU is in the
       builder at expiry)
     - covered
   * - D4
     - One packet a second and a 10 ms timer. Each packet is discarded before
       three report intervals pass, window low then equals committed, the
       supervision timer is held, and a DU silent for minutes never freezes.
     - medium
     - A DU is also busy while any of its bearers has DL Flush pending, that is
       a sent COUNT above the last confirmed one that the DU has not confirmed.
     - ``d4_trickle_silent_du`` (the DU freezes and ``irq_n`` falls within
       three intervals); the window model has the rule but its freeze is a
       free choice
     - covered
   * - D5
     - A flush frame without a PDU took NR-U SN 505 with no COUNT. COUNT 105
       then went at SN 506 with no run-history record, so a loss of SN 506
       mapped to COUNT 106, and a lost flush frame was never repeated.
     - medium
     - DL Flush rides on every frame of the bearer until a report's h reaches
       flushed. A frame without a PDU is recorded as a frame of COUNT flushed,
       which lies below window low, so its lost SN maps to no COUNT that can be
       sent and the frame after it maps right. The stall time-out repeats a
       lost one.
     - window model (``FIX_NOPDU_RECORD``), ``d5_flush_only_frame_lost``
       (both the flush-only frame and the data frame after it are lost; the
       data frame is resent, nothing else is, and the flush is repeated),
       ``d5_flush_only_frame_repeated`` (a lost frame without a PDU and its
       lost repeat are sent again by the stall time-out, and not at
       ``STALL_TIMEOUT`` 0)
     - covered
   * - M9
     - A report names a lost frame of COUNT 0 of a bearer with a one-entry
       ring. A step reads entry 0, the resend is dequeued behind it, the step
       finds COUNT 0 expired and moves walked, a reserve writes COUNT 1 into
       entry 0, and the resend's ring read then finds COUNT 1.
     - high
     - A bearer's resends are refused at the dequeue while its step is under
       way (``FIX_NO_RESEND_IN_STEP``). An RLC AM bearer gets the COUNT back by
       the stall resend.
     - pipeline model (``make -C murphi bad``), ``resend_during_discard_step``
     - covered, the case passes in the coverage run of 835bc29
   * - M10
     - A step that frees a discarded slot at once, while a dequeue of that
       COUNT still has its slot read out, lets a reserve take the slot.
     - high
     - Discarded slots go through the release path and wait for the DU's
       tickets (``FIX_DISCARD_TICKETS``).
     - pipeline model (``make -C murphi bad``), ``discard_slot_waits_ticket``
       (a step drops a sent PDU while its port is held busy)
     - covered
   * - DR1
     - 12-bit SN, RLC AM, a 10 ms timer, the UE's t-Reordering 100 ms, 80,000
       PDUs a second. COUNTs 5,096 to 5,105 are sent and expire at the DU, the
       DU drops them on DL Flush and confirms up to 5,105, and the refusal
       then lets next to assign reach 7,152. The UE's RX_DELIV stays at 5,096
       until t-Reordering runs out, so COUNT 7,144 (SN 3,048), sent 25 ms
       later, is taken with the old HFN and dropped, as are about 6,000 more.
       The DU acknowledged them, so nothing is resent.
     - high
     - Not fixed in the card. A hold of the lowest dropped COUNT for a
       host-set time would cost about 31 context bits and stall a discarding
       bearer for t-Reordering after every discard. The specification
       (Positions) states what the refusal protects and gives the host
       rule: 18-bit SNs for a bearer with a finite timer whose rate times
       (t-Reordering + F1 delay) can reach 2,047 PDUs. A bearer with an
       infinite timer has the same exposure for RLC UM PDUs lost on the air.
     - ``dr1_ue_hole_12bit`` (needs a DU model with a TS 38.323 section 5.2.2.1
       receiver and t-Reordering; it is expected to fail and goes in
       ``tests/known_misses.txt``), ``dr1_ue_hole_18bit`` (within the host
       rule, passes)
     - open, the cases are not written yet
   * - DR2
     - 12-bit SN, ring 8,192, timer infinity, h held at 999. Reserves fill the
       ring to next to assign 9,192. Op 8 sets 10 ms, steps drop 1,000 to
       9,091 (1,000 to 3,047 sent), and the accepted h range then holds 8,093
       COUNTs, so a report of SN 3,047 names COUNTs 3,047 and 7,143.
     - medium
     - Table 3 op 8 with a finite code answers 4 (retry) while next to assign
       − confirmed ≥ 2^(SN length − 1) − 1 (specification, Positions and the
       event table).
     - ``d2_timer_change_far_ahead`` (the case above: op 8 answers 4, and
       after reports bring confirmed up it answers 0)
     - covered, the case passes in the coverage run of 835bc29
   * - DR3
     - DU 1 with a 10 ms report interval and timer and credit 0 dies. A
       packet every 50 ms is committed, expires unsent and is skipped, which
       leaves nothing unconfirmed, so the supervision timer returns to its
       start every time and the DU never freezes.
     - medium
     - A step that drops any COUNT of DU k keeps ``du_busy[k]`` high until the
       DU's next valid report (specification, Supervision).
     - ``d4_expired_unsent_silent_du`` (the case above: freeze and ``irq_n``
       within 30 ms of the first packet plus T)
     - covered
   * - DR4
     - Report polling on every frame without a PDU makes the DU send up to
       0.37 M more reports a second at the worst mix, 11.80 M of the engine's
       11.9 M operations, and overrides ``DUk_POLL_SHIFT`` = 0.
     - medium
     - A frame without a PDU carries no report polling. The DU's periodic
       reports clear the flush. The budget has 0.596 M such frames (the port
       at 76 and 70 bytes), 11.41 M in all.
     - ``d5_flush_only_frame_lost``, ``nopdu_frame_meets_report`` (check the
       poll bit is 0); the worst-mix Verilator run was not made
     - covered
   * - DR5
     - COUNTs 103 to 105 sent, a step drops 103 and 104, a frame without a
       PDU goes at SN 501 and records COUNT 104. A report with h = 105 moves
       flushed, and COUNT 106 goes at SN 502 without a record because it is
       flushed + 1. A loss of SN 502 maps to COUNT 105, below window low, and
       106 is never resent.
     - low
     - Text corrected, as the RTL and the window model already had it: a
       frame without a PDU sets the last frame's COUNT to the COUNT it is
       recorded as, and every frame writes a record when its COUNT is not
       that + 1 (specification, DL Flush and frames without a PDU).
     - ``nopdu_then_report_then_loss``
     - covered
   * - DR6
     - DU 1's transmitter held in reset for 5 s while its reports go on. Its
       release queue fills, steps wait, and after 4.19 s the stamps wrap, so
       SDUs about 5 s old look young and are sent after the reset.
     - low
     - The specification limits such a reset to 4.19 s − T − 2.2 ms and
       asks the host to flush the DU's bearers for a longer one. Retiring the
       tickets of a DU in reset is not built.
     - none at the top level (5 s is too long for Verilator); a unit test
       with a tick hook is not written
     - open
   * - DR7
     - RLC UM, 10 ms timer. An early step of a bearer waits in the walker
       queue while a resend of window low + 40 is dequeued. The resend was
       refused although the step reads only entries window low to window low
       + 7, and the UM PDU was lost.
     - low
     - Only resends of COUNTs below window low + 8 are refused while the
       bearer's step is under way. Resends of higher COUNTs have their ring
       reads queued ahead of every read of a later step. The pipeline model
       checks the rule with its one-entry step.
     - pipeline model (``make -C murphi bad``, ``FIX_NO_RESEND_IN_STEP``),
       ``resend_above_discard_step``
     - covered, the case passes in the coverage run of 835bc29
   * - DRR1
     - A step that stops at a young entry set aside release room for all the
       entries of its job and gave back none for the entries it kept. With a
       10 ms timer and reports every 1 ms, about nine early steps left DU 1's
       release room shut for good, so no walk of the DU ran again, its slots
       never returned and its rings and quota filled.
     - high
     - Every entry of a discard job that is kept gives its place back when it
       is read (``bearer_meta`` to ``bearer_tickets``).
     - the discard cases with early steps (``discard_expiry_10ms``,
       ``discard_product_mixed``)
     - covered by ``discard_expiry_10ms`` in the coverage run of 835bc29; ``discard_product_mixed`` had not run on it
   * - DRR2
     - A step could drop a sent COUNT whose ring read had not resolved. If the
       step's credit came before the resolve, the PDU's bytes were taken off
       the outstanding count and never added, which wrapped it and stopped the
       bearer's new data until a flush.
     - high
     - A step starts only while no new-data ring read of the bearer is open;
       the scan offers the bearer again within a pass.
     - ``discard_expiry_10ms``, ``discard_vs_resend``
     - covered by ``discard_expiry_10ms`` in the coverage run of 835bc29; ``discard_vs_resend`` is named ``resend_during_discard_step``, which passes
   * - DRR3
     - The per-DU drop flag outlived a remove, so a DU whose only bearer was
       removed right after a discard froze and raised ``IRQ_N`` three
       intervals later.
     - low
     - The end of a remove clears its DU's drop flag; a later drop of another
       bearer of the DU sets it again.
     - ``discard_vs_remove``
     - open: ``discard_remove_reinstall`` passes in the coverage run of
       eee7bbc but does not check that the DU stays unfrozen
   * - DRR4
     - The remedy for a refused timer change, a flush, does not lift the
       refusal when next new stands at the cap, because the flush leaves next
       to assign at next new and confirmed where it was.
     - low
     - Text corrected: the host waits for reports that move confirmed, or
       removes and installs the bearer again.
     - ``d2_timer_change_far_ahead``
     - open: the case passes in the coverage run of 835bc29 but does not yet
       try the flush
   * - T1
     - A flush of a bearer with 250 committed PDUs and no credit on a DU quota
       of 300 released 128 slots and ended. The trim walker hands a job back
       while the DU's release queue holds more than 64 entries, and the
       engine read the handed-back job as the end of the walk. DU 1 kept 122
       slots, and 102 of the next 280 packets were refused.
     - high
     - A handed-back job leaves the flush walking, and the timer scan offers
       the walk again once release room is back.
     - ``flush_long_queue_slots``, ``remove_long_queue_slots``
     - covered, both pass in the smoke set of eee7bbc
   * - T2
     - An RLC AM bearer with an infinite timer was flushed after the frame of
       one of its sent COUNTs was lost on F1-U. No DL Flush was sent, so the
       DU's h stayed below window low, the credit ran out after one desired
       buffer size and only stall resends went.
     - high
     - Every flush, remove or abort that drops a sent COUNT leaves DL Flush
       pending with next new − 1, whatever the timer.
     - ``flush_lost_frame_infinite_timer``,
       ``freeze_lost_frame_infinite_timer``
     - covered, both pass in the smoke set of eee7bbc
   * - T3
     - T-PDUs of 1,457 to 1,460 bytes in N3 frames of up to 1,522 bytes were
       accepted and sent in DU frames longer than 1,530 bytes.
     - medium
     - The parser's SDU limit is 1,456 bytes (counter 19).
     - ``n3_tpdu_over_limit``
     - covered, the case passes in the smoke set of eee7bbc
   * - T4
     - The transmitter's busy level was a decode of its state into
       ``cdc_tx_state``. Two state bits change at once from data or pad to
       FCS, so the decode could pulse idle and let a bypassed PDU wait behind
       the FCS and gap.
     - low
     - ``busy`` is a register of ``mac_tx``; ``check_crossings.py`` fails on
       logic before a synchronizer's first flop.
     - routed crossing check of every seed
     - covered, the check fails on the four busy nets of release 1.1 (seed 1)
       and passes on the four seeds of run 21

The first reading also recomputed these budgets and found them to hold: the
56-cycle budget per 64-byte frame in every unit on the path, the ring sizes
for 95% of one port, the pin and bank plan, and the device totals. U3
corrects the bearer_ctx operation rate that it also checked.
