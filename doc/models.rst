Protocol models
===============

Two Murphi models check the rules of the retransmit window and of the
bearer_ctx pipeline before their RTL is written. ``window.m`` follows the
messages between the card and one DU. ``pipeline.m`` follows the state that
lives outside the serialized context engine: the write path, the idle-port
bypass, the egress reads, the trim walker, the release path, flush and the
SDRAM-down abort. Both are in
``murphi/`` and run with ``make -C murphi``. Each is translated by rumur with deadlock detection in ``stuck``
mode, compiled with ``cc -O2 -mcx16`` and run on four verifier threads under
a five-minute time-out. A run passes only if it exits cleanly and reports no
error.

Every fix below has a switch at the top of its model (``FIX_...: true``).
``make -C murphi bad`` turns each one off in a copy under the build folder and
passes only if rumur reports the expected violation for every switch but those
listed in ``murphi/equivalent.txt``, each with its reason, and for those it
must not.

Window model
------------

The card side holds one bearer context with its ring positions, credit, run
history and lost-range queue. The DU side detects lost frames from gaps in the
NR-U SN and reports. Both links are FIFOs that can lose and repeat a message.
Packets have unit length, so credit and desired buffer size are counted in
PDUs. The model has a start state for each RLC mode and for each kind of
discard timer (infinite or finite), and every run explores all four:

* RLC UM: h is the highest COUNT the DU has received.
* RLC AM: h is the highest COUNT the UE holds in sequence. The DU keeps the
  highest COUNT it holds in sequence, and a separate step hands everything up
  to it to the UE, so a report can name a lost frame before the UE has the
  COUNTs below it and a later report then confirms them.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Card
   * - PDCP SN length
     - 2 bits (COUNT modulo 4)
     - 12 or 18 bits
   * - window cap
     - 2
     - 2,048 or 131,072
   * - packets offered
     - 5 (COUNT wraps the SN once)
     - unbounded
   * - run-history records
     - 2
     - 16
   * - lost-range queue
     - 2 ranges
     - 256 ranges per DU
   * - lost ranges per report
     - 2
     - up to 255
   * - COUNT pieces per report
     - 4
     - up to 256 queued
   * - frames or reports on a link
     - 2 each way
     -
   * - desired buffer size
     - 2 PDUs
     -
   * - losses, repeats
     - 2 and 1 in total
     -
   * - supervision freezes, flushes or aborts
     - 1 and 1 (RLC UM), 1 and 0 (RLC AM)
     -
   * - discard steps (finite timer)
     - 1, of any leading run of the window
     - one per timer expiry
   * - repeats with a finite timer
     - none
     -

The card follows these rules, which are the ones the RTL must implement.

* Every frame takes the next NR-U SN, a resend too. A frame whose COUNT is not
  the previous frame's COUNT plus one writes a run-history record (NR-U SN,
  COUNT). When the history is full the oldest record is dropped.
* A report's h is mapped to the one COUNT in window low − 1 to next new − 1
  with that PDCP SN. If there is one, confirmed becomes max(confirmed, h + 1)
  and the credit is the desired buffer size less the PDUs sent past h.
* After a flush or abort, until an h in range arrives, a report with an h out
  of range (or without h) sets the credit to the desired buffer size less the
  PDUs sent since window low, which is the flush point. It does not move
  confirmed. Outside that period a report with an out-of-range h is counted
  and ignored, ranges included.
* Lost NR-U SNs are mapped through the newest record at or below each SN.
  Each lost range gives one COUNT piece for every record it covers, in the
  order of the report's ranges and of the SNs. Every piece is clipped to
  window low up to next new − 1 and queued on its own, so a COUNT named by
  two frames of one report is queued twice. A range that starts below every
  kept record queues the whole window instead of its pieces, and the later
  ranges of the report are not mapped. If the pieces do not fit, they are
  queued while two entries are free and the rest goes into the last free
  entry as one range from the lowest to the highest COUNT left.
* RLC UM: window low is max(window low, min(confirmed, lowest first COUNT in
  the lost-range queue)), and the ranges are mapped before window low moves.
  RLC AM: window low is confirmed, and it moves before the ranges are mapped,
  so they are clipped to the report's own h. Only the part below window low is
  released.
* Resends go before new data, and a queued COUNT below window low is skipped.
  New data needs credit above zero and next new − min(window low, confirmed)
  below the cap.
* If sent data is unconfirmed (window low below next new), no resend is
  queued and nothing has been heard for ``STALL_TIMEOUT``, the PDU at window
  low is resent regardless of credit. An RLC AM DU is quiet only once the UE
  has everything the DU holds in sequence.
* On flush or abort every slot from window low up is freed, the queue is
  emptied, next to assign is set back to next new and window low to next new,
  and the credit is set to 0.
* Supervision freezes the DU while committed differs from window low and the
  DU is silent. A frozen bearer sends nothing and drops arriving packets.
  Reports are still applied while frozen. The host thaws or flushes.

With a finite timer the card also follows the rules of the specification's
section PDCP discard timer:

* A discard step drops any leading run of the window, frozen or not, since
  COUNTs expire in COUNT order and every COUNT is committed on arrival here.
  Window low moves to its end, next new skips the COUNTs never sent, and if a
  sent COUNT was dropped, flushed becomes the highest of them and DL Flush is
  pending with a flush frame due. When the window is then empty and a COUNT
  above flushed was assigned, the positions roll back to flushed + 1.
* A packet is refused once next to assign − confirmed reaches CAP − 1.
* Every frame carries DL Flush with flushed while it is pending. A frame
  without a PDU goes when a flush frame is due, no lost range is queued and no
  new data may go. It takes an NR-U SN, and the run history records it as a
  frame of COUNT flushed. The stall time-out sets the flush frame due again
  when nothing else can carry the flush.
* h is taken from min(window low, confirmed) − 1 outside the time after a
  flush, and an h at or above flushed clears DL Flush pending. The credit is
  the desired buffer size less the PDUs sent from max(h + 1, window low).
* A flush or an abort sets flushed to next new − 1 and, with that above the
  last confirmed COUNT, DL Flush pending.
* On DL Flush the DU drops everything up to flushed and counts it as passed,
  so its h moves at least to flushed. It detects the NR-U SN of a frame
  without a PDU like any other.

The checks are:

* ownership: a slot is held exactly for the COUNTs from window low up to next
  to assign, it is never freed twice, a frame is never sent from a free slot,
  and none is held at the end;
* data: the run history maps every lost NR-U SN to the COUNT that was sent
  with it, h maps to the COUNT the DU meant, and a COUNT never reaches the DU
  with two different PDUs;
* delivery: a PDU is released only when the DU has it, a frame with it is in
  flight, or its loss could not be reported (see below);
* order: new data leaves in consecutive COUNT order and within the cap, and
  every frame has the next NR-U SN;
* unexpected messages: a report naming an NR-U SN never sent, an old NR-U SN
  at the DU that is not a repeat of the last frame, and an h that matches two
  COUNTs are errors;
* discard timer: a lost NR-U SN of a frame without a PDU maps to a COUNT below
  window low, flushed lies between the last confirmed COUNT and next new and
  below window low while DL Flush is pending, and a refusal is never left that
  no report can lift (window empty, nothing sent unconfirmed, next to assign
  at the refusal point);
* RLC AM: a resend of a COUNT below confirmed, which the UE already has, is an
  error;
* reach: a report that queues one COUNT twice, a roll back, an h accepted
  below window low − 1 and a report that names a frame without a PDU must
  each occur in the run (``cover`` properties, which fail the run if never
  hit);
* deadlock, and liveness: from every reachable state the bearer can reach the
  end state (everything confirmed or flushed, links empty, not frozen), or the
  state in which the cap blocks after a flush and the host must install the
  bearer again.

A PDU counts as excused when the only report naming its loss was lost, or when
a frame carrying it is lost after it left the window (a lost resend). The card
cannot recover either case.

The model leaves out the poll flag, PDUs of different lengths, the DU asking
for a zero buffer, more than one bearer and DU, and ring size (the pipeline
model covers the ring). With a DU that asks for a zero buffer, the model
before the discard timer had 13,689,357 states and took 282 s, too close to
the limit. A host flush and an SDRAM-down abort are one event here, which may
happen at any time, frozen or not, but only in the RLC UM runs. An RLC AM DU
would need to resynchronize its in-sequence count after a flush, which the
model does not have, so the AM runs leave out flush and abort and with them
the stale-h, COUNT-reassignment and cap-after-flush rules. The card's RLC UM
hold is coarser than the model's: the card keeps window low where it is until
no resend of the bearer is queued, while the model lets each COUNT leave the
hold as its resend goes. A packet is committed the moment it arrives, so the
idle-port bypass and the report wait for a bypassed commit are not in this
model (the pipeline model has them). A periodic report is offered only when
the card is waiting for credit, after a flush, and once at start, because a DU
that could always report would hide a deadlock.

For the discard timer the model has no time, so any leading run may expire
whenever a step is left in the budget, and it has no ageing scan, stamps or
accuracy bound. With a 2-bit SN the refusal lets one COUNT past the last
confirmed one, so the model cannot reach the cases that need a longer run past
it: a data frame sent after a skip, which would need the rule that every frame
carries DL Flush, and an h more than one below window low that is not after a
flush. Both rules are in the model without a switch, because turning them off
changes nothing at this size. The testbench cases of rows D2 and D5 of
``design_review.rst`` cover them. DL Flush after a flush of a bearer with an
infinite timer is in the model too. Without it the RLC UM runs find nothing,
and an RLC AM run with flush, outside the limit (54,260,643 states, 685 s on
five threads), ends in stall resends of window low that the DU already has.
The testbench cases of the flush faults cover it. Supervision with DL Flush
pending (D4) is in the freeze rule but not checked, because the model's freeze
is a free choice. The finite-timer runs have one discard step, repeat no frame
or report and have a budget of 14 NR-U SNs, which keeps the model inside its
time. With two steps, repeats and a budget of 12 they ran out of NR-U SNs
after 26 million states (107 s).

Pipeline model
--------------

Two bearers, each carried by its own DU, share three slots. Each step of the
model is one action of a unit that can be delayed by any amount: a reserve, a
reserve that also sends the PDU at once, an SDRAM write of slot and ring
entry, a commit, a dequeue, a meta-port completion, a slot-read completion, a
trim read issue, a report, a stall time-out, a release and the flush and abort
steps. Context operations are atomic, as the engine serializes them. The meta
port is one in-order queue for egress ring reads and
trim reads. Each DU's egress completes its slot reads in order.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Bearer 1 (DU 1)
     - Bearer 2 (DU 2)
   * - packets offered
     - 3
     - 2
   * - ring entries
     - 2
     - 1
   * - slot quota of the DU
     - 2
     - 2
   * - packets in egress
     - 2
     - 2

The builder holds two packets, the meta port two requests, and the NR-U SN is
kept modulo 2. Every run picks one special event at its start state: a host
flush of either bearer, an SDRAM-down abort, DU 1's transmitter held in reset
for good, or one discard step of either bearer with an SDRAM-down abort
allowed at any time. Reports may confirm any point of the window. Once per run
a report or the stall time-out asks for one resend.

The rules are:

* Reserve needs a free slot, a free ring entry counted from walked (assign −
  walked below the ring size) and the DU's quota. Commits of a bearer come in
  COUNT order.
* A reserve may also send the PDU at once (the idle-port bypass) when next
  new equals next to assign, no resend is queued and the DU's port is idle (no
  packet of the DU in egress). Next new moves past the COUNT, which may leave
  it above committed. The PDU takes the next NR-U SN and a read ticket, and
  its result goes to egress with the slot at once. It does not pass the meta
  port, because nothing of the DU can be queued there ahead of it. The egress
  takes the words from the builder, so the frame can leave before or after
  the slot is written. The slot write, ring entry and commit follow as for any
  reserve. Credit is not modelled, so a reserve that could bypass may also
  take the ordinary path.
* A report of a bearer waits while next new is above committed, that is while
  a PDU sent at its reserve is not committed. No report can then confirm or
  name as lost a COUNT whose slot and ring entry are not written.
* The stall time-out resends window low whenever the window holds a PDU and
  no resend is queued. The model has no time, so the time-out can also reach
  a bypassed PDU before its commit. The card's time-out cannot, because it
  starts when the PDU goes out and is far longer than a commit.
* Dequeue takes a resend before new data, drops a resend below window low or
  at or above committed, takes the next NR-U SN, takes a read ticket of its DU
  and queues a ring read on the meta port. New data needs next new below
  committed.
* The trim walker queues a trim read for each entry from walked up to window
  low. Walked advances when that read completes. Because trim reads share the
  in-order meta port with egress ring reads, every earlier ring read of the
  same entries has finished by then.
* A released slot records the number of its own DU's tickets still out, and
  returns to the free map when they have all retired.
* Flush refuses new reserves for the bearer, waits until none is pending,
  moves window low to committed, lets the walker release every entry, and then
  sets all ring positions to next new and clears the ring.
* SDRAM down, in one step, drops every meta request and every packet in
  egress, retires every ticket, clears every release wait and every queued
  resend, and refuses reserves. Commits still in the builder are discarded and
  free their slots. When the builder is empty, every slot is freed and every
  bearer's ring positions are set to next new.
* A discard step starts once the walker has read up to window low, queues a
  read of the entry at window low on the meta port, in order with the other
  reads, and never reads at or above committed. The walker and new-data
  dequeues of the bearer wait until it completes, and a resend of the COUNT
  it reads is dropped at the dequeue. At completion the entry has expired or not, a free choice.
  An expired entry has its slot released through the tickets of its DU, walked
  and window low move past it and next new skips it if it was never sent. When
  the window is then empty with nothing of the bearer in the builder and a
  COUNT above the last one sent was assigned, every position rolls back to one
  past the highest COUNT sent and then discarded, flushed or confirmed.

The checks are:

* ownership: a slot is never released twice, never freed or reserved while a
  slot read is outstanding, never released or cleared while the builder holds
  it, and every slot of a DU that is not stalled is free at the end. The quota
  is never exceeded;
* bypass: the trim walker never reads a ring entry that is not yet written,
  no slot is released before its commit, and a resend never reads a ring
  entry or slot that is not yet written;
* discard: a step never reads a ring entry that is not the one written for
  its COUNT, and its reads stay in walked order;
* data: a ring entry read on the meta port is the one written for that COUNT,
  a ring entry is never overwritten before the walker has read it, and a slot
  read returns the bearer, COUNT and PDU that were dequeued;
* order: commits in COUNT order, new data out of egress in COUNT order
  (bypassed or not, with the COUNTs a step skipped left out), NR-U SNs out of egress consecutive (restarted after an
  abort), outstanding tickets equal to the packets in egress, and the ring
  positions ordered walked <= window low <= next new <= next to assign and
  window low <= committed <= next to assign. During a flush walk window low is
  at committed and may pass next new. Window low <= committed is not checked
  with ``FIX_REPORT_WAITS_FOR_COMMIT`` off, because it restates that rule;
* deadlock: the idle rule is enabled only when everything of every DU that is
  not stalled is done and released.

The model leaves out credit, the window cap, the run history and report
contents, which the window model covers. It does not combine two special
events in one run, nor a flush with a lost COUNT queued. Before the bypass and
the discard timer, the model with three packets and two ring entries for each
bearer and every special event in one run did not finish in 300 s (19 million
states explored), nor with two packets for bearer 2 and the NR-U SN modulo 2
(14 million). The walker reads one entry per access instead of eight. For the
bypass it leaves out the DU freeze, the ticket limit other than the model's
own sizes, the bypass FIFO and its words, and the builder stopping a bypass
stream when SDRAM goes down (the abort drops the egress packet in one step).
The run-history write that a bypass puts into the meta queue is left out with
the run history. It touches neither a ring entry nor egress, so the order on
the meta port does not depend on it. A waiting report is a report whose rule
is not enabled yet. The model does not show the report being put back at the
head of its DU's queue, the reports behind it, or what the wait costs in the
engine's picks. A step reads one entry, as the walker does here, so a step of
the card that drops a run of entries is several steps of the model. The run
with discards has one step, because two made the model twice as large
(26,738,784 states, 336 s on four threads). The model has no stamps, the frame
without a PDU or DL Flush, which the window model covers, and no credit, so
the bytes the step takes off the outstanding count are not checked. Its step
ends at the read completion, where the card's ends at the credit operation, so
the operations between the two are not modelled. The run with discards has no
host flush, no stall time-out and no transmitter reset, so the rows of
``interface.rst`` for a flush, a stall resend or held release room against a
step rest on testbench cases alone.

The window model has no step under way, so the rules that block new data
during a step and let frames without a PDU go then are not checked there. It
sends a frame without a PDU only while no resend is queued, which is the
normal order in the card (a queued resend goes first and carries DL Flush). It
does not reach a report between a frame without a PDU and the next frame with
one step. Neither model has the UE's RX_DELIV and t-Reordering, a timer
change or supervision timing.

A report is one atomic step of the model, like every context operation. The
model therefore has no range mapper shared by the DUs, no pick between the
reports of two DUs and no cycle in which a pick sees a request older than the
mapper's state. It cannot show a report with ranges taken while the mapper is
about to start on another (design review F1). That case is covered by
``loss_ranges_two_dus_together`` and by the check in ``bearer_report`` that
fails on a start while the mapper is busy. The model has no rates either, so
the order in which the engine serves the DUs' reports and the overflow of a
report parser (design review F2) are outside it.

Results
-------

``make -C murphi`` runs both models and ``make -C murphi bad`` every planted
fault, with rumur v2025.02.02-1, four verifier threads for the models and two
for the planted faults (``BAD_THREADS``). On two threads the pipeline model
does not finish within 300 s (12.5 million states). The states, times and
verdicts of the release are in the README's Status table with their commit.
Times depend on the load of the machine, so they are upper figures.

Counterexamples
---------------

Each row is a fix turned off. The name is the one the testbench case should
carry.

.. list-table::
   :header-rows: 1

   * - Name
     - Switch off
     - Reported
     - Trace
   * - ``trim_past_lost_range``
     - ``FIX_WINDOW_HOLD``
     - PDU freed before the DU had it
     - COUNT 0 and 1 are sent, frame 0 is lost, the DU reports h = 1 with
       NR-U SN 0 lost, and the card queues COUNT 0 but trims to h + 1, which
       frees it before the resend.
   * - ``tail_loss_never_reported``
     - ``FIX_STALL_RESEND``
     - deadlock
     - After a flush the one new PDU is sent and lost. No later frame shows
       the gap, the DU stays silent and the freeze has been used.
   * - ``flush_stale_h_no_credit``
     - ``FIX_STALE_H``
     - liveness violated
     - COUNT 2 is in flight at a flush and is lost, so the DU's h stays at 1
       while window low is 3. Every later report is out of range and ignored,
       and the credit stays at 0. Since every such flush ends with DL Flush,
       the model's DU drops up to it and the switch changes nothing at this
       size (``equivalent.txt``).
   * - ``flush_skips_counts``
     - ``FIX_COUNT_REASSIGN``
     - window cap failed
     - Three packets are committed and none sent. The flush moves next new to
       3, past the cap, and COUNT 0 to 2 are never sent.
   * - ``stale_h_aliases_after_flush``
     - ``FIX_CAP_FROM_CONFIRMED``
     - report h mapped to the wrong COUNT
     - With confirmed at 1 the flush puts window low at 3. The cap, counted
       from window low, lets COUNT 3 and 4 go, and a repeated report with
       h = 0 then maps to COUNT 4 (same PDCP SN).
   * - ``tail_loss_stall_resend``
     - ``FIX_AM_DROP_CONFIRMED``
     - resend of a COUNT the DU confirmed
     - RLC AM. COUNT 0 is sent and lost, and its stall resend arrives. The
       report h = 0 names NR-U SN 0, which maps back to COUNT 0. With the
       UM rule the card queues COUNT 0 before it applies h, holds window low
       at it and sends it a third time.
   * - ``ring_overwrite_before_walk``
     - ``FIX_RING_FROM_WALKED``
     - ring entry overwritten before the walker read it
     - Bearer 2 (one ring entry) commits and dequeues COUNT 0, a report
       confirms it, and the next reserve writes the ring entry before the
       trim read of COUNT 0.
   * - ``ticket_wait_across_dus``
     - ``FIX_TICKETS_PER_DU``
     - deadlock
     - DU 1's transmitter is held in reset with a ticket out. Bearer 2's
       confirmed slot then waits for DU 1's ticket and never returns.
   * - ``flush_before_bypassed_commit``
     - ``FIX_RESERVES_FIRST``
     - ring pointers in order failed
     - Bearer 1 reserves COUNT 0 and sends it at once. A flush that does not
       wait for the pending reserve sets next to assign back to committed
       (0), below next new (1), so COUNT 0 would be given again. The same
       switch guards the abort of ``abort_frees_reserved_slot`` (design
       review M8): a reserve followed at once by SDRAM down, whose abort
       clears the free map while the packet is still in the builder.
   * - ``report_before_bypassed_commit``
     - ``FIX_REPORT_WAITS_FOR_COMMIT``
     - trim walker read an unwritten ring entry
     - Bearer 1 reserves COUNT 0 and sends it at once. A report taken before
       the commit confirms COUNT 0, window low moves to 1, and the walker
       reads ring entry 0 before it is written. With the invariant on window
       low and committed left in, the same run fails on that invariant right
       after the report (36 states).
   * - ``stall_resend_before_commit``
     - ``FIX_RESEND_COMMITTED``
     - resend read an unwritten ring entry
     - Bearer 1 reserves COUNT 0 and sends it at once. The stall time-out
       resends window low (COUNT 0) before the commit, the resend is
       dequeued, and its ring read finds no entry for COUNT 0.
   * - ``d2_refusal_sn12``
     - ``FIX_DISCARD_REFUSAL``
     - window cap failed
     - An RLC UM bearer with a finite timer takes COUNT 0 to 3 with nothing
       confirmed. A step drops COUNT 0 to 2 unsent, next new skips to 3 and
       lies past the cap counted from confirmed (0). A COUNT sent there would
       be deciphered with the wrong HFN.
   * - ``d1_outage_roll_back``
     - ``FIX_ROLL_BACK``
     - refusal that no report can lift
     - COUNT 0 is assigned, expires unsent and is dropped, so next to assign
       stands at 1 with confirmed at 0. Every reserve is refused from then
       on and nothing was sent that a report could confirm.
   * - ``d5_flush_only_frame_lost``
     - ``FIX_NOPDU_RECORD``
     - run history maps an NR-U SN to the wrong COUNT
     - COUNT 0 is sent, and a flush leaves DL Flush pending with flushed at 0.
       The frame of COUNT 0 and the frame without a PDU at NR-U SN 1 are both
       lost, and the repeat goes at SN 2 without a record. The DU reports SN
       0 and 1 lost, and SN 1 maps to COUNT 1, which is in the window.
   * - ``d3_small_ring_wrap``
     - ``FIX_DISCARD_STOPS_AT_COMMITTED``
     - discard step read an unwritten ring entry
     - Bearer 1 reserves COUNT 0, and a step reads its ring entry before the
       builder has written it. With a small ring the entry holds the COUNT one
       ring size below.
   * - ``discard_slot_waits_ticket``
     - ``FIX_DISCARD_TICKETS``
     - slot reused while a read is outstanding
     - COUNT 0 of bearer 1 is dequeued and its ring read done, with the slot
       read still out. A step drops COUNT 0 and frees its slot at once, and
       the next reserve takes it.
   * - ``resend_during_discard_step``
     - ``FIX_NO_RESEND_IN_STEP``
     - resend read an unwritten ring entry
     - Bearer 2 (one ring entry) sends COUNT 0 at its reserve, and a report
       names it lost. A step reads entry 0, the resend is dequeued behind it,
       the step finds COUNT 0 expired and moves walked, COUNT 1 is reserved
       into entry 0, and the resend's ring read finds COUNT 1.

With ``FIX_RING_FROM_WALKED`` off and a ring as large as the quota (two
entries, two slots) the pipeline model finds nothing, because a DU cannot hold
more unwalked entries than slots. That is why bearer 2 has a ring of one
entry. In the card the quota is per DU and rings are per bearer, so the ring
check is what prevents the overwrite.

Decisions
---------

These points were open in the architecture and are fixed by the models.

* The cap counts from min(window low, confirmed). In normal operation that is
  window low, which also keeps the UE's receive window safe while a resend is
  pending. After a flush it is confirmed.
* An h treated as window low − 1 after a flush sets only the credit. It never
  moves confirmed or window low, because that would lift the cap base past
  what the UE has seen.
* A report without h sets the credit as if h were window low − 1.
* A flush or abort sets the credit to 0. The next report sets it again.
* RLC UM: a COUNT leaves the hold when its resend is dequeued, so a lost UM
  resend is not recovered by the card. RLC AM: no queued COUNT holds window
  low, and a queued COUNT that a report has confirmed is dropped at dequeue,
  whether that report named its loss or came later.
* A report with lost ranges waits while the lost-range queue is full, because
  the merge needs one free entry.
* New data waits while the lost-range queue holds anything for the DU.
* A stall resend is an ordinary resend. It takes the next NR-U SN, sets the
  retransmission flag and may write a run-history record.
* Reports are applied while the DU is frozen, but only the host thaws it.
* A flush has three phases: wait for pending reserves (their commits are
  normal), walk the whole window up to committed, then set every position to
  next new. Reserve is refused and dequeue stopped for the bearer meanwhile.
* An abort has two steps. The first is the one-step abort of every meta
  request, egress packet, ticket, release wait and resend. The second, once
  the builder is empty, frees every slot and sets the positions. This assumes
  the builder drains while SDRAM is down, because its writes complete locally.
* Trim reads and egress ring reads must stay in one in-order queue on the
  meta port. The walked position relies on that order.
* A slot read completes in dequeue order within each DU, and a ticket retires
  at that completion.
* A resend found below window low at dequeue takes neither a ticket nor an
  NR-U SN.
* With the idle-port bypass a report waits until every PDU of its bearer
  sent at its reserve is committed. Window low therefore never passes
  committed, and the trim walker needs no limit of its own. Without the wait
  the walker reads a ring entry that is not yet written (see the
  counterexamples).
* A resend at or above committed is dropped at the dequeue like one below
  window low. With the report wait no report can ask for one, and in the
  model only the untimed stall time-out reaches this drop. With the stall
  time-out taken out and ``FIX_RESEND_COMMITTED`` off, the pipeline model
  finds no error (4,231,192 states). In the card the
  time-out cannot reach it either, so the drop is a second guard there.
* Queued pieces of one report are not merged in the window model either. A
  COUNT named by two frames of one report is sent twice, which the model's
  checks accept.
* A discard step needs the refusal at the last confirmed COUNT + CAP, and the
  refusal needs the roll back, for either SN length.
* A frame without a PDU is recorded in the run history as a frame of COUNT
  flushed. The architecture's record at the frame after it is not enough on
  its own, because the lost SN of the frame without a PDU still maps to the
  COUNT after the last one sent.
* A discard step stops at committed, and its slots are released through the
  tickets.
* A bearer's resends of COUNTs that its step under way may drop are refused.
  The architecture leaves the meeting open, and the pipeline model finds the
  overwritten ring entry (``resend_during_discard_step``). The model's step
  reads one entry, so it refuses only a resend of that entry, and the card
  refuses those below window low + 8.

Open points
-----------

* A lost RLC UM resend is not recovered (see the decisions), and a loss named
  only by a lost report is not recovered either for RLC UM. Both are left to
  the upper layers. For RLC AM the stall resend recovers both, because an AM h
  stops below the missing COUNT.
* The models do not check the DU's buffer occupancy against the desired buffer
  size.
* That the card's stall time-out never fires for a bypassed PDU before its
  commit rests on the time-out being far longer than the commit bound. The
  models have no time and do not check it. If it did fire, the resend would
  be dropped at the dequeue.
* With ``FIX_RESERVES_FIRST`` off the run stops at the flush trace, so the
  models do not show the abort trace of ``abort_frees_reserved_slot``.
