Downlink user-plane offload card
================================

The card sits in a 5G central unit between the core and three DUs. It takes
N3 GTP-U traffic on one gigabit port, turns every packet into a ciphered PDCP
PDU of one of 2,048 radio bearers, keeps the PDU in SDRAM until the DU confirms
it, and sends it over F1-U as an NR-U DL USER DATA frame on one of three
gigabit DU ports. Each DU's DL DATA DELIVERY STATUS reports move the bearer's
window, set its credit and name lost frames, which are sent again ahead of new
data. A host installs sessions, bearers and keys and reads counters through a
QSPI register port. There is no processor in the fabric.

The device is the LFE5U-85F, speed grade 8, CABGA381. We cite the protocol
specifications by title and section: GTP-U (TS 29.281), the PDU session
container (TS 38.415), the NR user plane protocol (TS 38.425), PDCP (TS
38.323), SDAP (TS 37.324), 128-NEA2 (TS 33.501 and the algorithm annex of TS
33.401, with the EEA2 test data of TS 33.401 Annex C). The unit signals and
SDRAM layout are in ``units.rst``, and what the host and the wire see is in
``interface.rst``.

Data path
---------

A packet moves through the units in this order:

#. MAC 0 receives the frame in its own RXC domain, checks the FCS and hands it
   to ``clk_pkt`` only when it is complete and good.
#. ``n3_parser`` checks Ethernet, IPv4, UDP and GTP-U and finds the QFI in the
   PDU session container. The SDU (the inner packet) goes to the parser's FIFO.
#. ``session_table`` maps the TEID to a session and the QFI to a bearer.
#. ``bearer_ctx`` reserves: it assigns the bearer's next COUNT and takes a free
   slot, or refuses the packet.
#. ``pdcp_builder`` adds the PDCP header and the SDAP header, ciphers the SDU
   with 128-NEA2 on two AES engines, and writes the PDU into the slot and the
   ring entry into the bearer's ring.
#. ``bearer_ctx`` commits the packet once both writes are done. Only then can a
   scheduler see it.
#. ``scheduler`` k picks an eligible bearer of DU k. ``bearer_ctx`` dequeues a
   COUNT, numbers the frame with the bearer's next NR-U SN, reads the ring
   entry and takes a read ticket.
#. ``nru_encap`` k reads the slot, wraps the PDU in Ethernet, IPv4, UDP and
   GTP-U with the NR RAN container, and writes the frame into MAC k's TX FIFO.
   The ticket returns when the slot read is done.

Reports travel the other way. ``report_parser`` k checks a report from DU k
and passes h, the desired buffer size and the lost NR-U SN ranges to
``bearer_ctx``, which maps the ranges to COUNTs, queues them for the
scheduler, moves window low, frees the confirmed slots through the trim walker
and sets the credit.

Every packet of a bearer is numbered once, at reserve, with its PDCP COUNT,
ciphered once and written once. Every later transmission reads the same slot.
The NR-U SN belongs to the frame, so every DL USER DATA frame of a bearer takes
the next NR-U SN, a retransmission too (TS 38.425 section 5.4.1), and a
retransmission also carries the retransmission flag.

Rates and cycle budgets
-----------------------

The N3 port and each DU port run at 1 Gb/s. A frame of L bytes takes L + 20
bytes on the wire (preamble and gap), so it lasts (L + 20) x 8 ns. ``clk_pkt``
is 83.33 MHz (12 ns), which sets the cycle budget of every unit on the path.

.. list-table:: Frame rate and cycle budget per packet at N3 line rate
   :header-rows: 1

   * - N3 frame (bytes)
     - Packets per second
     - ``clk_pkt`` cycles per packet
     - SDU (bytes)
     - DU frame (bytes)
   * - 64
     - 1.488 M
     - 56
     - 2
     - 72
   * - 128
     - 845 k
     - 98.7
     - 66
     - 136
   * - 256
     - 453 k
     - 184
     - 194
     - 264
   * - 512
     - 235 k
     - 355
     - 450
     - 520
   * - 1,518
     - 81.3 k
     - 1,025
     - 1,456
     - 1,526

The N3 headers take 62 bytes with the FCS (Ethernet 14, IPv4 20, UDP 8, GTP-U
8 and 4 optional bytes, a 4-byte PDU session container and the FCS), so the
SDU is L - 62 bytes without a VLAN tag. The DU frame adds 70 bytes to the SDU
(Ethernet 14, IPv4 20, UDP 8, GTP-U 12, the 8-byte NR RAN container, the PDCP
and SDAP headers of up to 4 bytes and the FCS), so it is L + 8 bytes. A
1,518-byte N3 frame therefore gives a 1,526-byte DU frame, or 1,530 bytes
with the discard SN of DL Flush, and the DU links must carry frames of up to
1,530 bytes. The DU MACs accept and send them.

At 64-byte frames the DU traffic is 1.488 M x 92 x 8 = 1.095 Gb/s, which is
more than one DU port, so ingress holds line rate at every frame size only
while the load is spread over two or more DUs. At 1,518 bytes one bearer's DU
traffic is 81.3 k x 1,546 x 8 = 1.005 Gb/s, so one bearer alone can fill its
port to 95% or more when the DU grants enough credit.

Every unit on the path must take one packet per 56 cycles at 64-byte frames:

* The MAC hands over 15 words of a 60-byte frame, one per cycle.
* The parser reads the same 15 words and gives its descriptor after the
  header, about 20 cycles.
* The session table answers one lookup per cycle from its pipeline and keeps
  host inserts and displacement in idle cycles.
* bearer_ctx spends three operations of 6 cycles on a packet (reserve, commit
  and dequeue), 18 cycles, and shares the rest with reports.
* The builder ciphers one counter block. The key schedule runs alongside the
  rounds, so a packet costs one pass of about 22 cycles.
* The scheduler of each DU picks one bearer per DU packet, at most once per 28
  cycles when two DUs share the load.
* The encapsulator writes 18 header words and the PDU words, 20 cycles.

AES engines
-----------

Each engine runs ten rounds over two interleaved counter blocks. A round takes
two cycles (the S-box read with the EBR output register, then MixColumns and
AddRoundKey), so the two blocks alternate and every S-box port is busy every
cycle. Ten rounds with loading and unloading take about 22 cycles for two
blocks, which is 16 bytes per 11 cycles or 0.97 Gb/s per engine at 83.33 MHz.
The two engines take the even and the odd counter blocks of one packet in
lockstep under one key, 1.94 Gb/s together.

The key-expansion unit derives round key r + 1 during round r for both engines
and needs four S-box lookups per round. Its own dual-port S-box EBR gives four
lookups in the two cycles of a round.

The N3 SDU rate is at most 1 Gb/s x 1,456 / 1,538 = 0.95 Gb/s, half of what
the engines give. A 1,456-byte SDU is 91 counter blocks, 23 passes of four
blocks, 506 cycles or 6.1 µs.

bearer_ctx operation rate
-------------------------

bearer_ctx serializes every operation on a context. An operation reads the
context, computes for four cycles and writes it back in its seventh cycle, and
the next operation starts in the cycle after. At 83.33 MHz the engine gives
83.33 M / 7 = 11.9 M operations per second.

The completion of a new-data ring read is an operation of its own, because it
counts the PDU's bytes as sent. Each new-data dequeue therefore costs two
operations.

.. list-table:: Operations per second at 64-byte frames, 2,048 bearers reporting every millisecond
   :header-rows: 1

   * - Operation
     - Rate
   * - reserve, commit, dequeue (3 x 1.488 M)
     - 4.46 M
   * - completion of the new-data ring read (1 x 1.488 M)
     - 1.49 M
   * - report
     - 2.05 M
   * - credit after the trim walker's read (at most one per report)
     - 2.05 M
   * - end of a report's range mapping, resends, flush, host, timer kicks
     - under 0.1 M
   * - total
     - 10.1 M of 11.9 M (85%)

The architecture quotes 6.7 M of 13.9 M, for a 6-cycle operation and without
the credit and read-completion operations. The 7-cycle engine with both still
leaves 15% spare at the worst load. An eighth cycle would give 10.4 M and
leave 3%, so the decision logic is kept to four compute cycles.

Report intake
~~~~~~~~~~~~~

The reports of 2,048 bearers every millisecond reach bearer_ctx over the DUs
that carry those bearers. A report without lost ranges is a 70-byte frame, 90
bytes on the wire, so one DU port carries at most 1.39 M reports a second and
2,048 bearers on a single DU cannot all report every millisecond. The rate per
DU and the spacing of its reports in ``clk_pkt`` cycles are:

.. list-table::
   :header-rows: 1

   * - Bearers spread over
     - Reports per DU (per second)
     - Cycles between two reports of a DU
   * - three DUs
     - 683 k
     - 122
   * - two DUs
     - 1.02 M
     - 81
   * - one DU
     - 1.39 M (the port's limit)
     - 60

Each DU has its own path of three stages: the MAC's receive FIFO (31
frames), the two halves of the report parser's buffer and the parser's
header register. A DU can therefore hold 34 reports, and the MAC drops a
report only when all of them are taken. The parser walks a report without
lost ranges in about 18 cycles and frees its half as soon as the header is in
the register, so it walks the next report while the header waits for
bearer_ctx. Its own time then stays below the spacing of the reports in every
row of the table, and a DU's reports leave at the rate bearer_ctx takes them.

The engine picks in this order: abort, host, a report that has waited
through four picks, reserve, scan, commit, completion of a ring read, credit,
end of a range mapping, the timer kick (which also starts discard steps), then
dequeue and report. While
both a dequeue and a report wait, they alternate. The DUs' reports are taken
in turn, starting after the DU taken last.

Share. At 64-byte line rate a packet arrives every 56 cycles, which is 8
operations of the engine. Reserve and commit take one each, and the credit
steps one for each of the 1.38 reports that arrive in that time, 3.4 in all.
Every dequeue of new data brings a completion, which goes ahead of reports.
While dequeues are backed up, each turn of a dequeue and a report therefore
costs three operations, and reports get at least a third of the 4.6 that
are left, 1.5 every 56 cycles against the 1.38 that arrive. In normal running
dequeues follow the packets (one every 56 cycles), and reports have 2.6.

Wait. The engine counts the picks made while a report waits and is not
taken. After four, the next pick is a report, ahead of everything but an
abort step and a host command. A waiting header therefore sees the operation
under way and, before each of at most three report picks (the other two DUs'
and its own), at most four other operations and one host command. That is
1 + 2 + 3 x 5 = 18 operations before its own, whatever arrives in bursts, so
it is taken within 19 operations, 133 cycles (1.60 µs), as long as the meta
queue has six free places and, for a report with lost ranges, the range
mapper is free. Only a report that can be taken is forced, so the forced pick
never holds the engine on a report that waits for the mapper or the meta
queue. An abort sweep and a host command are outside the count. A report
whose bearer has a PDU sent at its reserve and not yet committed is put back
at the head of its DU's queue, which costs one operation each time it comes
round, for at most the 8.3 µs of a commit (section Latency). The meta queue frees a place with each port-0 access, which
goes first in the controller. In 133 cycles a DU receives at most two reports
when the bearers are spread over two or three DUs, and with all of them on
one DU at most three. That is far below the 34 places, so the buffer needs no
more depth. The forced pick also bounds the wait of reports during a host
flush scan (2,048 operations, 172 µs).

The DUs are taken in turn and reports are forced because a fixed order
starves the DU taken last. When traffic starts, every bearer's first report
gives credit to packets that were held, and the dequeues then take most of
the operations for about a millisecond. With the DUs' reports taken DU 1
first and after every dequeue, a report of the DU taken last waits up to
1,009 cycles and that DU's MAC drops reports (design review F2).

SDRAM
-----

The part is 4 banks of 8,192 rows of 512 columns of 32 bits at 125 MHz, CL3.
A row is 2 KB and holds one slot. Rows 0 to 991 of every bank hold the rings
(1,015,808 entries of 8 bytes), rows 992 to 1,023 the run history (256 KB,
2,048 bearers of 16 records), and rows 1,024 to 8,191 the 28,672 slots.

The architecture puts the rings in the lowest 1,024 rows and the run history
in a further 256 KB, which does not fit beside 28,672 slots in 64 MB. We keep
the 28,672 slots, which the requirements' throughput rests on, and give the
run history the top 32 ring rows of each bank. Ring space is 1,015,808 entries
instead of 1,048,576, and the host must allocate rings inside it.

The access and bit budgets for 64 to 1,518-byte frames and the I/O timing of
the interface are derived in ``sdram_budget.rst``.

Latency
-------

A 1,500-byte packet (a 1,518-byte N3 frame with a 1,456-byte SDU) whose bearer
has credit must start out on an idle DU port within 20 µs of its last byte in,
whatever the other two ports are doing. DU port k is idle when scheduler k has
no dequeue open and no lost range waiting, its TX FIFO is empty, its
transmitter is idle and no injected frame waits for it. The bound below holds
for a probe whose bearer has no earlier PDU still to send, is not at the
window cap and is not being flushed, whose DU is not frozen, and whose port
stays idle until the probe's reserve. A probe that finds its port busy takes
the SDRAM path, which the requirement does not cover.

A probe whose SDRAM write, commit, ring read and slot read stay on its path
waits on the other ports at each of them, and urgent grants do not bound
that wait within 20 µs. With the slot read of an idle port sent cut-through
on urgent grants, the bound is 23.7 µs when both other ports restart on idle
ports while the probe is written and read, because their cut-through reads
share the urgent grants and take one before each of the probe's writes
(``runs/04-r3-latency``, ``runs/06-r3-egress``,
``runs/11-idle-port-bypass``).

Idle-port bypass
~~~~~~~~~~~~~~~~

The card takes the SDRAM off the probe's path. A PDU that can go at once
is sent from the builder while it is written, and the SDRAM copy serves only
the window.

* bearer_ctx decides at the reserve. The PDU is sent at once when the reserve
  is accepted, next new equals next to assign, no resend of the bearer is
  queued or being mapped, the credit and the window cap allow new data as for
  a dequeue, the port is idle and a read ticket is free. The reserve then
  also does the work of a new-data dequeue in the same compute cycles. Next
  new moves past the COUNT, the NR-U SN is assigned, the run history is
  written, the poll bit is worked out, the PDU's bytes count as sent, a
  ticket is taken, and scheduler k counts an open dequeue (``bp_take[k]``),
  so the port is no longer idle.
* The result goes to egress k at the write-back, with ``eg_bypass`` set, the
  slot and the PDU length. It does not pass the meta queue, because the port
  had no dequeue open, so no result of DU k can be ahead of it. The run
  history write takes one place in the meta queue. The trim walker leaves six
  places to the engine and no operation takes more than two, so that place
  is always free.
* The builder streams. It gets ``rv_bypass`` and ``rv_du`` with the reserve
  and puts every PDU word into egress k's bypass FIFO (512 words) in the
  cycle it writes the word into its write buffer. The slot and the ring entry
  are written to SDRAM and the packet is committed as for any other.
* The encapsulator reads no slot for a bypass result. It sends the header at
  once, then moves the PDU's words from its bypass FIFO into its data FIFO as
  they come, and retires the ticket after the last one. Later results of the
  port issue no slot read until then, so their data and tickets stay in
  order. A port has at most one bypass frame at a time, so the FIFO never
  holds more than one PDU (365 words at most).
* A report waits at the head of its DU's queue while its bearer has a PDU
  sent at its reserve and not yet committed. No report can then confirm or
  name as lost a COUNT whose slot and ring entry are not written, so window
  low and walked never pass committed. The wait is at most the commit time
  derived below.
* A resend of a COUNT at or above committed is refused at the dequeue like
  one outside the window. Reports cannot ask for one, and a stall time-out
  starts only after the PDU went out, far later than its commit.
* While SDRAM is down the builder pushes no bypass word for a packet marked to
  fail, and it stops a packet's words once ``sd_down`` rises. A reserve result
  not yet taken by the builder loses its bypass at the abort. The egress
  empties its bypass FIFO and drops the result with its ``eg_free``, so the
  port becomes idle again.

Every frame starts on the wire only when its last word is in the TX FIFO, so
no frame can underrun. The controller grants port 0 first, then builder
writes, then refills in turn between the ports.

Write buffer and commit
~~~~~~~~~~~~~~~~~~~~~~~

The builder's write buffer holds 512 words (one EBR) so that the cipher does
not wait for the SDRAM while it builds the probe. Builder writes go before
every refill, so a write request waits for at most the two accesses ahead and
a refresh (1.28 µs) and for what port 0 asks in that time. Port 0 moves at
most 1.44 µs of accesses in one burst before it waits for bearer_ctx. Unwritten
words are then at most the 64 of the chunk being filled, the 64 of the grant
being written, and what the cipher makes in 2.72 µs at one word per
``clk_pkt`` cycle (227 words), 355 in all. Words left from the packet before
are already inside this count, because the same wait applies to them. Up to
13 earlier write requests without ``wr_done`` are accesses the engine has
already taken and do not hold the buffer. Once a write request is always
pending the builder gets 64 words every 70 clocks less port 0 and refresh.
With 1,518-byte frames and three DU ports draining, port 0 takes 4.7 M clocks
a second and refresh 2.6 M, which leaves more than 106 M words a second
against the cipher's 83.3 M (``sdram_budget.rst``, section Builder writes), so
the backlog falls. Smaller packets make far fewer cipher words a second, and
the cipher runs at its full rate only for the length of one packet. The
builder checks in simulation that the buffer never fills while SDRAM is up.

The commit of a packet follows its last word into the buffer by at most the
drain of 355 words after one 2.72 µs wait (6.1 µs), the ring entry's write
behind two accesses and a refresh (1.4 µs), the ``wr_done`` crossing (0.1 µs)
and the commit's turn in bearer_ctx (0.7 µs), 8.3 µs in all. A report of the
bearer waits at most that long.

Bound
~~~~~

The probe's path is the MAC's receive FIFO, the parser, the lookup, the
reserve, the builder and the egress. None of them waits for an SDRAM grant.

.. list-table::
   :header-rows: 1

   * - Step
     - Unloaded (µs)
     - Worst (µs)
   * - FCS check, commit and crossing into ``clk_pkt``
     - 0.2
     - 0.2
   * - parse and lookup
     - 0.3
     - 0.3
   * - reserve, behind other operations of bearer_ctx
     - 0.1
     - 0.4
   * - key read, cipher of 1,456 bytes, the builder's earlier packets
     - 5.8
     - 6.1
   * - last word through the bypass FIFO, the encapsulator and the TX FIFO
       crossing
     - 0.1
     - 0.2
   * - TX FIFO start, preamble
     - 0.1
     - 0.2
   * - total against 20 µs
     - 6.6
     - 7.4

The columns are estimates from the units; the measured latencies are in
``rates.rst`` (Latency). The worst terms come from these counts:

* Reserve. A reserve goes after an abort step, a host command and a report
  forced after four picks, and before everything else. Descriptors come at
  most one per 21 cycles, the time the parser takes for a frame, and a
  reserve and a forced report take 7 cycles each, so the probe finds at most
  the operation under way, one forced report and one earlier reserve ahead of
  it (28 cycles, 0.34 µs).
* Earlier packets. The builder needs less than a frame's own wire time for
  any packet (a 1,518-byte frame takes 508 of the 1,025 cycles it spends on
  the wire, and full-rate runs at 64 bytes hold no backlog). Its lag behind a
  packet's arrival is then at most the longest wire time of a frame ahead of
  it, so a largest-size probe finds the builder free by the time its SDU
  arrives.
* Cipher. The write buffer never fills (above), so the cipher runs at its own
  rate whatever the SDRAM does.
* Egress. The result reaches egress k at the reserve's write-back, long
  before the cipher ends. The encapsulator sends the 15 header words (16 with
  DL Flush) and then the PDU words as they come from the bypass FIFO, one a
  cycle, faster than the cipher makes them. The frame's last word reaches
  the TX FIFO a few cycles after the cipher's last word, and its start
  crosses to ``clk_125`` in 0.1 µs.

The bound does not depend on the other two ports, on resends, refresh or port
0, so the adversarial cases with both other ports restarting on idle ports
are covered by the same 7.4 µs.

The parser gives the descriptor as soon as the extension chain has been
checked and reserves the SDU's words in its FIFO at that moment, so the parse
step does not wait for the SDU, which streams through the builder while it is
ciphered. The MAC hands over only complete frames with a good FCS, and its
receive FIFO gives the frame's length with the first word, so every check,
the frame length included, is made before the descriptor goes and costs no
time.

Retransmit window
-----------------

Every context keeps five positions in COUNT space:

.. list-table::
   :header-rows: 1

   * - Position
     - Meaning
   * - walked
     - oldest ring entry not yet read by the trim walker
   * - window low
     - oldest COUNT whose slot the window still holds
   * - next new
     - next COUNT to send for the first time
   * - committed
     - COUNTs below it are in SDRAM and visible to the scheduler
   * - next to assign
     - COUNT given to the next reserve

They are ordered walked <= window low <= next new <= next to assign and
window low <= committed <= next to assign. Next new passes committed only by
a PDU sent through the idle-port bypass, and until that PDU is committed the
bearer's reports wait (section Latency), so window low never passes
committed. The bearer has new data to send while next new is below
committed. The window is window low up to next new. The ring holds next to assign
minus walked entries, so reserve refuses a packet when that reaches the ring
size, or when the DU's slot quota is full, or when no slot is free. Ring space
is measured from walked, not from window low, because an entry must survive
until the trim walker has read it. Walked advances only after the walker's
read and any earlier egress ring reads of those entries have finished.

New data is sent only while next new is less than 2,048 (12-bit SN) or
131,071 (18-bit SN) past both window low and the first unconfirmed COUNT. A
bearer therefore has at most 2,048 or 131,071 unconfirmed PDUs, the last of
them at the last confirmed COUNT + 2,048 or + 131,071. A PDCP SN in a report
then maps to exactly one COUNT and the UE's receive window is never overrun.
At the cap the bearer takes no new data, but its resends still go. A flush
moves window low up to next new and leaves the last confirmed COUNT, so it
cannot move the cap.

Reports
~~~~~~~

A report's h is the highest delivered PDCP SN for an RLC AM bearer and the
highest transmitted PDCP SN for an RLC UM bearer. It is mapped to the one
COUNT in the window with that SN and accepted from window low - 1 up to next
new - 1, or from confirmed - 1 once a discard has moved window low past
confirmed (section PDCP discard timer). The desired buffer size and the lost
ranges are applied even when
window low does not move (design review R1). A report with h outside that
range is counted and ignored, except after a flush as described below.

A bearer's run history in SDRAM records each point where the COUNT of a sent
frame is not the previous COUNT plus one, as a pair (NR-U SN, COUNT). Between
those points NR-U SN and COUNT advance together, so new data in order writes
nothing and a resent range writes at most two records. A lost NR-U SN range
maps through the history to one COUNT range for each run it covers. These
pieces are taken in the order of the report's ranges, and within a range in
NR-U SN order. Each is clipped to the window as described under Queued resends
and, if anything is left, takes one of the 256 places in the DU's lost-range
queue. Pieces are never combined, so two pieces that hold the same COUNT take
two places and the COUNT can be sent twice. A report whose pieces do not all
fit queues the rest as one range from the lowest to the highest COUNT left. A
range that reaches past the 16 records queues the whole window from window low
instead of its pieces, and the later ranges of that report are not mapped.
Both cases are counted.

The desired buffer size counts from h (TS 38.425 section 5.4.2.1). The context
keeps the desired buffer size of the last report and the outstanding byte
count, the bytes of PDUs sent and not yet walked. The credit is the desired
buffer size less the outstanding bytes. When a report moves window low, the
trim walker reads the ring entries below it anyway and adds up their lengths,
so a report never costs a ring read of its own. The walker returns the sum in a
second operation, credit, which takes it off the outstanding count. Until then
the credit is lower than the report allows, never higher. A bearer is eligible
while credit is above zero, so credit may go negative by at most one PDU.

Queued resends
~~~~~~~~~~~~~~

A lost range names frames, not PDUs. The DU finds a lost NR-U SN from a gap in
the sequence (TS 38.425 section 5.4.2.1), and one COUNT can travel in several
frames: its first transmission, resends for lost ranges and stall resends,
each with its own NR-U SN and the later ones with the retransmission flag (TS
38.425 section 5.5.2.1). A lost range therefore shows only that one copy is
missing. Whether the PDU itself is missing follows from what h means, which
depends on the RLC mode (TS 38.425 section 5.4.2.1):

* For RLC AM, h is the highest NR PDCP SN successfully delivered in sequence
  to the UE, so every COUNT up to h has reached the UE. A lost range that maps
  to a COUNT at or below h named a copy the UE no longer needed, typically a
  lost stall resend of a PDU whose first transmission arrived.
* For RLC UM, h is the highest NR PDCP SN transmitted to the lower layers. UM
  delivers out of sequence, so h says nothing about the COUNTs below it, and a
  COUNT that a lost range names is still missing whatever h a later report
  carries.

The card follows this rule:

* RLC AM: window low follows confirmed and is never held by a queued resend.
  A report applies its h first and clips its lost ranges to the window that
  results, so a COUNT that the same report confirms is not queued.
* RLC UM: a report's lost ranges are clipped to the window before its h is
  applied. Window low does not move while any resend of the bearer is queued
  or a report of it is being mapped, and then moves up to confirmed. A report
  that names a lost frame therefore never frees that frame's slot.
* A queued resend whose COUNT is below window low when it is dequeued is
  dropped. It takes neither a read ticket nor an NR-U SN, and no frame goes.
  For RLC AM this drops every resend that a later report has confirmed. For
  RLC UM it happens only after a flush or an abort.

A report can name two frames of the same COUNT, for example its first
transmission and a stall resend that were both lost. The two NR-U SNs lie in
different runs, so the COUNT is queued once for each and can go out twice. For
RLC AM the second copy is dropped at dequeue if a later report has confirmed
the COUNT by then. We accept the duplicate because the UE's PDCP receiver
discards a PDU whose COUNT it has already received (TS 38.323 section
5.2.2.1), and because the cost is bounded. Every frame carries one COUNT, so a
report adds at most one extra copy for each resend frame it names. Queueing the
union instead would need the mapper to keep a set of up to 256 ranges per
report and merge every piece into it.

Every range in a lost-range queue carries the generation of its bearer, a
two-bit count of the bearer's accepted installs, taken when the report that
named it or the stall time-out was applied. A resend whose generation is not
the bearer's is dropped at dequeue like one below window low. It takes
neither a read ticket nor an NR-U SN, no frame goes and the bearer's count of
queued resends is left alone. The end of a range mapping of an older
generation changes nothing either. A bearer installed straight after a
remove, or installed again while idle, therefore never sends a range queued
for the bearer before it, whatever COUNT the new install starts from. The
count wraps, so a range that waits through four installs of its bearer (or a
multiple of four) is taken as current again. That needs the range to stay
queued across those installs, which happens only while its DU is frozen or
its queue is backed up.

A lost resend is recovered through the DU's gap detection while h has not
passed its COUNT. That always holds for RLC AM, whose h never passes a COUNT
the UE lacks. For RLC UM window low can pass a resent COUNT once the queue is
empty, and its loss is left to the upper layers.

The card does not read the highest successfully delivered retransmitted NR
PDCP SN or the highest retransmitted NR PDCP SN (TS 38.425 section 5.5.2.2).
The AM rule relies on the DU counting h in sequence over every COUNT, resent
ones included, as our DUs and the testbench's DU model do. A DU that let h pass
a PDU lost on F1-U would make the card drop a resend that the UE still needs.

Trim and release
~~~~~~~~~~~~~~~~

The trim walker reads the ring entries between walked and the new window low,
eight entries per SDRAM access, and frees their slots. A read ticket is taken
at dequeue and retired when that slot read completes. Tickets are kept per DU,
and a released slot returns to the free map only after every ticket of its
bearer's DU taken before the release has retired. A PDU waiting for its slot
read therefore never sees its slot reused, and a DU whose transmitter is held
in reset holds back only its own slots.

Stall recovery
~~~~~~~~~~~~~~

If the last frames that credit allowed are lost, the DU sees no gap and keeps
reporting the same h with no lost range. When sent data of a bearer has stayed
unconfirmed for ``STALL_TIMEOUT`` µs with no resend queued, the card resends
the PDU at window low regardless of credit. Its new NR-U SN shows the gap to
the DU, whose next report names the lost frames. The resend is counted.

Rules fixed by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of ``models.rst`` settled the points the architecture left
open. The card follows them:

* The cap counts from the lower of window low and the first unconfirmed COUNT.
* A report without h, or with an h taken as window low - 1 after a flush, sets
  only the credit. It never moves window low or the last confirmed COUNT.
* A flush or an abort sets the credit to 0 until the next report.
* A report with lost ranges waits while the DU's lost-range queue is full,
  because the merge needs one free entry, and new data of the DU waits while
  that queue holds anything.
* A stall resend is an ordinary resend with the next NR-U SN and the
  retransmission flag.
* Reports are applied while the DU is frozen. Only the host thaws it.
* A flush waits for the bearer's pending reserves, walks the window up to
  committed, then sets every position to next new. Reserve is refused and
  dequeue stopped for the bearer meanwhile.
* An abort first retires every meta request, egress packet, ticket, release
  wait and resend in one step. Once the builder is empty it frees every slot
  and sets the positions.
* Trim reads and egress ring reads share one in-order queue on the meta port,
  because walked relies on that order. Slot reads of one DU complete in
  dequeue order.

Supervision, freeze, flush and thaw
-----------------------------------

Each DU's supervision timer runs while any of its bearers has committed data
that is not confirmed (committed differs from window low) or has DL Flush
pending, or a discard step has dropped a COUNT of the DU since its last valid
report (section PDCP discard timer). It starts from a full interval whenever
it starts to run and at every valid report from that DU. Three report
intervals (``DUk_REPORT_INTERVAL``) after the later of the two, the DU's
bearers freeze: no dequeue, and reserve drops their packets (counted). IRQ_N
is raised. A host flush command
empties the frozen bearers and a thaw command restarts them. The other DUs are
not touched. This is the resync timer with its clear-queue directive of the
Proximity-1 implementation paper, moved to the host.

A flush empties a bearer's window and queue through the release path. Pending
reserves of the bearer finish first. The COUNTs from next new up were never
sent, so next to assign returns to next new and the next packet takes that
COUNT. No COUNT is skipped, because a skip of 2,048 or more would break the
UE's HFN inference. A packet reserved before the flush and committed after it
frees its slot at commit. A walk job that the trim walker hands back for want
of release room is offered again by the timer scan, and the flush goes on
walking meanwhile, so every slot of the window returns.

Sent COUNTs that no report has confirmed are dropped with the window. Their DU
is told with DL Flush of next new − 1 whatever the discard timer (section DL
Flush and frames without a PDU). Without it, a PDU lost on F1-U before the
flush would hold the DU's h below window low for good, and the bearer's credit
would end after one desired buffer size.

A dequeue that scheduler k has offered when DU k freezes is kept. bearer_ctx
takes no dequeue of a frozen DU and leaves ``dq_ready[k]`` low, and a dequeue
picked just before the freeze whose operation then reads the DU as frozen is
put back the same way. After the thaw the scheduler's offer is taken like any
other. A resend offered as its DU freezes therefore goes out after the thaw
with the next NR-U SN and the retransmission flag, unless a flush or an abort
has emptied the window in between, in which case it is dropped at dequeue
without a frame. A dequeue whose operation reads the frozen flag before the
freeze goes out as usual.

Two things are not kept across a freeze. A stall time-out that falls while the
DU is frozen queues no resend and restarts the bearer's stall timer, so the
stall resend follows within one time-out after the thaw. The merged rest of a
report (section Reports) waits for a free place in the DU's queue, which
cannot drain while the DU is frozen, so it is dropped when the DU freezes. It
is not kept because the range mapper serves all three DUs and would otherwise
hold every report with lost ranges for the length of the freeze. It is counted
in counters 37 to 39 when it is formed.

After a flush, until an h inside the accepted range arrives, an older h is
taken as window low - 1, and its desired buffer size counts only the bytes
sent since the flush. A DU that recovers from a freeze therefore gets credit
back although its reports still name the COUNTs that were flushed.

PDCP discard timer
------------------

The card has the PDCP discard timer (TS 38.323 section 5.2.1). The host
gives each bearer one timer value at install, every SDU of the bearer ages from
its reserve, and an SDU whose timer has run out is dropped from the window with
its slot. The DU is told in DL USER DATA with DL Flush and the highest PDCP SN
that was sent and then discarded (TS 38.425 section 5.5.2.1). A bearer whose
timer is infinity has no discard steps and no refusal, and shares only the
DL Flush that ends a flush or an abort.

The ageing is kept out of the context engine. An ageing RAM holds, per bearer,
the timer and the deadline of the oldest COUNT still in the window. It has a
memory of its own beside the stall timer RAM and shares that RAM's address and
scan, which compares one bearer per cycle without engine operations. Only a
bearer found expired costs engine operations: a discard step, which reads the
bearer's ring entries through the trim walker and drops the leading run of
expired ones.

Timer values
~~~~~~~~~~~~

The host writes a four-bit code with the install (``interface.rst``, Bearer
install and read). The codes follow the order of the ``discardTimer`` values
of TS 38.331 (section 6.3.2, ``PDCP-Config``), with infinity moved to 0.

.. list-table::
   :header-rows: 1

   * - Code
     - Timer T (ms)
     - Limit L (ticks)
   * - 0
     - infinity
     - none
   * - 1 to 6
     - 10, 20, 30, 40, 50, 60
     - 10, 20, 30, 40, 49, 59
   * - 7 to 10
     - 75, 100, 150, 200
     - 74, 98, 147, 196
   * - 11 to 15
     - 250, 300, 500, 750, 1,500
     - 245, 293, 489, 733, 1,465

L is T in ticks rounded up, ceil(T / 1.024 ms). The shorter values that later
releases added (``discardTimerExt``, 0.5 ms to 8 ms) are not supported. A
tick alone is 1.024 ms and the accuracy bound below is above 2 ms, so such a
timer could not be kept, and the queueing of this card is sized for bearers
whose reports come every 1 ms or so.

Ticks and stamps
~~~~~~~~~~~~~~~~

A tick is 1,024 µs, taken from the card's microsecond count: the tick count is
``now_us[21:10]``. ``now_us`` steps by 3 every 250 cycles of ``clk_pkt`` (25
MHz × 10 / 3), so three ticks are exactly 256,000 cycles and no error
accumulates. Stamps are 12 bits and compared modulo 4,096 ticks (4.19 s).

The ring entry carries the enqueue tick of its SDU, the six high bits in word
0 ``[5:0]`` and the six low bits in word 1 ``[5:0]`` (``units.rst``, SDRAM
layout). The builder writes the tick in which it takes the reserve result,
which is the reserve's handshake. The SDU's timer starts there.

Accuracy
~~~~~~~~

A discard step drops an SDU with stamp s at tick n only when
(n − s) mod 4,096 > L. Let t_e be the enqueue time and T the timer.

* Never early. s ≤ t_e / 1.024 ms < s + 1 and n × 1.024 ms ≤ t, so at a
  discard t − t_e > L × 1.024 ms ≥ T.
* Never late by more than the bound. The test holds from tick s + L + 1,
  which begins before t_e + (L + 1) × 1.024 ms < t_e + T + 2 ticks. The
  SDU is then dropped by the first step that reaches it: within one pass of
  the scan and the time the step takes.

One pass reads all 2,048 bearers in 2,389 cycles (28.7 µs), because the
engine reads the same RAM in one cycle of each seven-cycle operation. Each
bearer offered holds the scan until the engine picks its kick. Six request
sources go ahead of the kick (reserve, commit, ring read completion, credit,
range end and a forced report; host commands are rare). Each holds one request
at a time and, at 64-byte frames, brings at most one per frame time of eight
operations, so the kick is picked within six operations (0.5 µs). This is
derived from the request rates and is not a cycle-exact bound. The scan offers
a bearer only while the walker has a free job place, so a full walker queue
holds the scan for at most one walk, which the walker term below contains. The
scan drops the two words it has in flight when it offers a bearer, as it does
for a stall kick, so a bearer can miss one pass and is reached within two. A
step walks at most eight entries behind at most 30 walks of up to 64 entries
in the walker's queue, 50 µs in all. So:

* with at most 64 bearers offered in one pass, an SDU is dropped within
  T + 2 ticks + 2 × 28.7 µs + 64 × 0.5 µs + 50 µs, which we round to
  T + 2.2 ms;
* when every bearer is offered, a pass takes up to 28.7 µs + 2,048 × 0.5 µs,
  and the bound is T + 2 ticks + 2 × 1.05 ms + 50 µs, T + 4.2 ms.

These figures are derived from the unit's timing and are not measured. A long
run of expired entries of one bearer is dropped by steps that follow each other
at once, eight entries each, and at most about 1,520 SDUs of a bearer share one
tick at N3 line rate, which takes 190 steps of about 0.3 µs each.

The comparison wraps after 4,096 ticks, so an expired entry that no step
reached for 4.19 s − T would look young again. A step waits for a trim walk of
the same bearer and for a PDU still in the builder, each of which ends in
microseconds, for a flush or an abort, which empty the window anyway, and for
release room of its DU. Release room comes back as DU k's egress retires its
read tickets, which it does not do while its ``rxc`` domain or its transmitter
is held in reset. The host must therefore hold such a reset for less than
4.19 s − T − 2.2 ms, or flush the DU's bearers first. A frozen DU's bearers
keep ageing. The same wrap applies to a timer change: an SDU queued for more
than 4.19 s under an infinite timer can be taken as young when the timer
becomes finite, and it is dropped only once the entries behind it expire.

Positions
~~~~~~~~~

A step drops a leading run of the window, so it moves window low, and the
architecture's discarded position is window low itself: every COUNT below it
has been confirmed or has expired. We keep no separate field, because no rule
needs a COUNT that is discarded but still above window low. Three fields are
added to the context:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - flushed
     - low 18 bits of the highest COUNT that was sent and later discarded,
       flushed or confirmed; it never falls below the last confirmed COUNT
   * - flush pending
     - DL Flush with SN flushed is still to be confirmed by the DU
   * - flush frame due
     - a frame carrying DL Flush has still to be sent for the current flushed
       value

The last confirmed COUNT is confirmed − 1, which only reports move. With the
discard timer the positions are ordered

* walked ≤ window low ≤ next new ≤ next to assign, and window low ≤ committed ≤
  next to assign, as in section Retransmit window;
* confirmed − 1 ≤ flushed < next new, and flushed < window low while DL Flush
  is pending;
* next to assign < confirmed + 2^(SN length − 1) for a bearer with a finite
  timer (the refusal below). It holds from the install or from the timer
  change that made the timer finite, because table 3 op 8 refuses a finite
  code while next to assign is that far ahead.

With the discard timer, window low can pass confirmed without a flush. The cap
on new data counts from the lower of the two (section Retransmit window), so
every h that the card accepts names exactly one COUNT.

The UE does not derive the HFN from the last confirmed COUNT but from its own
RX_DELIV (TS 38.323 section 5.2.2.1). A discarded COUNT that never reached the
UE holds RX_DELIV there until the UE's t-Reordering runs out, while reports
move confirmed past it. A COUNT sent 2^(SN length − 1) or more past such a hole
within t-Reordering is taken with the wrong HFN and dropped by the UE, and the
DU's acknowledgement hides the loss. The card does not see RX_DELIV and does
not guard against this. The host must give a bearer with a finite timer 18-bit
SNs whenever its PDU rate times the UE's t-Reordering (plus the F1 delay) can
reach 2,047 PDUs. For 18-bit SNs the limit is 131,071 PDUs, 1.6 s at 80,000 PDUs
a second. A bearer with an infinite timer has the same exposure for RLC UM
PDUs lost on the air.

Ageing scan
~~~~~~~~~~~

The ageing RAM keeps one word per bearer: the timer code, a live flag, a
deadline and a step flag. Live means the window holds a COUNT (window low
differs from next to assign) and the timer is finite. The deadline is a stamp
+ L + 1, the first tick at which an SDU with that stamp may be dropped, and it
is never later than the deadline of the COUNT at window low:

* a reserve that finds the window empty sets it from the current tick;
* a step that stops at an entry that has not expired sets it from that
  entry's stamp;
* a timer change sets it to the next tick, so that the queued SDUs are tested
  against the new timer at once;
* every other operation leaves it as it is, so after a report has moved window
  low the deadline is older than the one of the new front.

The timer scan reads the word with the stall timer's and kicks a bearer when
it is live, has no step under way, the walker has a free job place and the
deadline has come, that is (n − deadline) mod 4,096 is below 2,048. An old
deadline only makes the scan kick a bearer early. The step then reads the
front entry, finds it young and takes its deadline, so a bearer whose front
keeps moving costs at most one such step per timer period.

Discard step
~~~~~~~~~~~~

A step is a walk of the trim walker whose entries are tested. The timer kick
starts it when the bearer is installed, not flushed, has no walk under way and
the trim walker has reached window low (walked = window low). It gives the
walker a job of the entries from window low up to committed, at most eight.
No entry at or above committed is read, because it may still hold the contents
of the COUNT one ring size below (design review D3). A PDU still in the
builder is dropped by a later step after its commit. A kick that finds a walk
of the bearer under way does nothing, and the credit operation of that walk
kicks the bearer again.

Trim and discard reads share the meta queue in order with the egress ring
reads, as trim reads do. Each entry of the discard part is tested on its word 1
(which completes the stamp). An expired entry has its slot released through the
release path of its DU, so the slot returns to the free map only after every
read ticket taken before the release has retired. The first entry that has not
expired ends the discard part, and the entries read after it are ignored.

The credit operation that completes the walk moves walked past the discarded
entries (to D), and then:

* window low becomes the higher of window low and D, even while resends are
  queued for an RLC UM bearer. A queued resend below window low is dropped at
  dequeue, so a COUNT that was sent is no longer resent;
* next new becomes the higher of next new and D, so a COUNT that was never sent
  is skipped;
* if any discarded COUNT had been sent, flushed becomes the highest of them
  (unless a report has already confirmed past it), DL Flush is pending and a
  flush frame is due;
* the deadline is set as above, and if the walk ended without meeting an entry
  that has not expired, the bearer goes into the kick register at once, so a
  long run costs two operations per eight entries;
* the discarded COUNTs are counted per DU, sent ones in 82 to 84 and the others
  in 79 to 81.

While a step of a bearer is under way (from the kick that starts it to the
credit operation that completes it, including any wait for release room):

* its new-data dequeues give ``eg_ok`` = 0 and it is not eligible for new
  data, so next new stays where it was when the walk started and the walker
  can tell sent entries from skipped ones;
* its resends of COUNTs below window low + 8 are refused at the dequeue like a
  resend below window low (no frame, no ticket, no NR-U SN). The step walks
  at most eight entries from window low, so only these COUNTs can be dropped
  by it. A resend of one of them dequeued then would queue its ring read
  behind the step's reads, and once the step has moved walked a reserve can
  write a new COUNT into that entry before the read is served (found by the
  pipeline model, ``resend_during_discard_step``). An RLC AM bearer gets the
  COUNT back through the stall resend, and for RLC UM the resend is lost, as a
  lost UM resend is. Resends of higher COUNTs go, because their ring reads
  are queued ahead of every read of a later step;
* frames without a PDU and PDUs sent at their reserve still go. Neither reads
  a ring entry, and a PDU sent at its reserve is above committed, outside the
  walk.

Credit. The outstanding byte count holds the bytes of PDUs sent and not yet
walked, and the walker takes the bytes of every entry it walks off it. For a
discard job it takes off only the entries below next new, so the bytes of
skipped COUNTs count neither as sent nor as credit used. A sent PDU that is
discarded leaves the count when it is walked, as if confirmed. The DU drops it
on DL Flush, so it no longer takes room in the DU's buffer.

Roll back (design review D1). When a step leaves window low at next to assign
with nothing of the bearer in the builder, every COUNT from flushed + 1 up was
never sent. Next to assign, next new, window low and walked then all return to
flushed + 1, as a flush would, because that keystream never left the card. The
next packet takes COUNT flushed + 1. A bearer whose DU was silent through a
long outage therefore sends again as soon as it gets credit. No COUNT that was
sent is ever assigned again: flushed + 1 is one past the highest COUNT that was
sent, since every COUNT that was sent is by then confirmed or discarded.

Reserve refusal (design review D2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a bearer with a finite timer, of either SN length, a reserve is refused
once next to assign reaches the last confirmed COUNT + 2^(SN length − 1), that
is when next to assign − confirmed ≥ 2^(SN length − 1) − 1. It is counted in
22 (ring full). The ring alone does not bound this gap, because a step moves
walked and frees ring space while the last confirmed COUNT stays. With
confirmed at 1,000 and a 12-bit SN, reserves take COUNTs 1,000 to 3,046 and
the next is refused. Every COUNT assigned can then be sent within the cap. A
bearer with an infinite timer has no such refusal, and only its ring, its
DU's quota and the free slots bound its reserves.

Reports and lost ranges
~~~~~~~~~~~~~~~~~~~~~~~

Outside the time after a flush or an abort, a report's h is accepted from the
lower of window low and confirmed, less one, up to next new − 1. An h below
window low therefore still sets the last confirmed COUNT and the credit (its
desired buffer size less the outstanding bytes), and its lost ranges are
mapped. For a bearer with an infinite timer window low never passes
confirmed outside that time, so the range starts at window low − 1 as in
section Reports. After a flush or an abort the rules of section Supervision,
freeze, flush and thaw apply: until an h at or above window low − 1 arrives,
an older h is taken as window low − 1.

An accepted h at or above flushed clears DL Flush pending and sets flushed to
h. An h below flushed leaves it pending, and so does an h that is taken as
window low − 1 after a flush, so that a lost flush frame is still repeated.

Lost ranges are mapped through the run history as in section Reports and
clipped to the window, so a piece below window low is dropped. This includes
every piece that names discarded COUNTs and every lost frame without a PDU.
Such pieces are not counted on their own, because the clip drops pieces below
window low for other reasons too (a confirmed COUNT, a flush).

DL Flush and frames without a PDU (design review D5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While DL Flush is pending, every DL USER DATA frame of the bearer carries it:
new data, resends, stall resends, frames sent at their reserve and frames
without a PDU. bearer_ctx gives ``eg_flush`` and ``eg_flush_sn`` with the
result, and the SN is the low SN-length bits of flushed. The encapsulator sets
DL Flush in octet 1 and puts the 3-octet DL discard NR PDCP PDU SN after the
NR-U SN (TS 38.425 section 5.5.2.1, with the field descriptions of section
5.5.3). The byte layout is in ``interface.rst``, Frames on the wire. A lost
frame therefore loses no indication, because the next frame of the bearer
repeats it.

A frame without a PDU is sent when a flush frame is due and the bearer has no
new data that may go: no committed COUNT above next new, no credit, the window
cap reached or a step under way. The bearer is then eligible for scheduler k
as for new data, without credit or cap, and its dequeue gives a result with
``eg_nopdu`` set, no ring read and no slot read, ``eg_len`` 0, no report
polling, no retransmission flag and the flush fields. The DU's periodic
reports confirm the flush, and a poll on every such frame would add up to
0.37 M reports a second to the worst mix below. The frame takes the next NR-U
SN, a read ticket and an ``eg_free`` like any result. The dequeue of any frame
that carries DL Flush clears flush frame due. A frame that is dropped later
(``eg_ok`` 0 at the encapsulator, a transmitter reset) does not set it again,
and the repeat below covers the loss.

A queued resend of the bearer is dequeued ahead of its new data and carries DL
Flush itself, so a frame without a PDU normally goes only with no resend
queued. Either order sends the indication.

Bound. The flush reaches the DU with the bearer's next frame in scheduler k's
round robin, so behind at most one frame of every other eligible bearer of the
DU and the resends queued before it, as any frame of the bearer. The step sets
flush frame due in its credit operation, and the eligibility update follows
three cycles after it.

Run history. A frame without a PDU is recorded as a frame of the COUNT that
flushed has at its dequeue, and it sets the last frame's COUNT to that value.
Every frame, with or without a PDU, writes a record when its COUNT is not the
last frame's COUNT + 1. A report that moves flushed between a frame without a
PDU and the next frame therefore changes nothing in the history. A lost NR-U
SN of such a frame maps to the COUNT it was recorded as, which lies below
window low, and the clip drops it, so it maps to no COUNT that could be sent.
Without the record the frame after it would map one COUNT too high.

Repeat. If the stall time-out (``STALL_TIMEOUT``) passes while DL Flush is
pending, no resend is queued and the window holds no sent data, flush frame
due is set again, so a lost frame without a PDU is repeated. The stall timer
restarts at the frame. With ``STALL_TIMEOUT`` at 0 there is no repeat, so a
lost frame that carried only DL Flush is not sent again.

We assume that the DU, on DL Flush with SN f, drops the PDUs up to f and
counts them as passed, so that its next report's h is at least f, also when f
itself never reached it (after a host flush f is next new − 1, which may be a
skipped COUNT). Skipped COUNTs above f leave no gap at the DU, because its h
counts in-sequence delivery among the PDUs it received (TS 38.425 section
5.4.2.1). Our DUs and the testbench's DU model do so. A DU that keeps h at the
last PDU it delivered clears the flush with the first report that confirms a
later PDU, and until then the bearer repeats DL Flush. Until such a report comes, the flush stays
pending and, through the refusal above, the bearer can assign at most 2^(SN
length − 1) − 1 COUNTs past the last confirmed one.

Supervision (design review D4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DU is busy while any of its bearers has window low below the higher of
committed and next new, or has DL Flush pending, that is a sent COUNT above
the last confirmed one that the DU has not confirmed. A report with h at or
above flushed ends the busy state of that bearer. A DU is also busy from a
step that drops any COUNT of its bearers, sent or not, until its next report
that is not refused (counted in 20 to 22 as accepted). A DU whose data is all
discarded, even before it is sent, therefore still freezes when its reports
stop. A removed bearer is not installed and is never busy, whatever its DL
Flush state, and the end of a remove clears its DU's drop flag, because the
removed bearer's reports are no longer valid. A later drop of another bearer
of that DU sets the flag again.

A step starts only while no new-data ring read of its bearer is open, because
it counts an entry below next new as sent, and the bytes of such an entry join
the outstanding count only when its read resolves. A kick that finds a read
open is dropped, and the scan offers the bearer again within a pass. Every
place of release room that a step sets aside for an entry it keeps is given
back when that entry is read, so a step that stops early holds no room.

Flush, freeze, thaw, remove, abort and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Ageing state
   * - host flush of the bearer
     - no step starts while the flush runs, and a step under way completes
       with its walk; at the end the positions return to next new (skipped
       COUNTs stay unused, the gap being inside the refusal limit), flushed
       becomes next new − 1 and, whatever the timer, DL Flush is pending and a
       flush frame due if that is at or above confirmed; the window is empty,
       so the bearer is not live
   * - remove
     - as a flush, then the bearer is not installed, never offered and not
       busy
   * - freeze, thaw
     - no change: a frozen DU's bearers keep ageing and their slots return to
       the free map; frames carrying DL Flush wait for the thaw like any frame
   * - SDRAM abort
     - every walk and meta request is dropped, and each bearer's abort step
       clears its step flag and does what a flush end does
   * - ``clk_pkt`` reset
     - the ageing RAM is cleared with the contexts, so no bearer is installed
   * - install
     - timer code as given, not live, flushed = first COUNT − 1, nothing
       pending
   * - timer change (table 3 op 8)
     - the new code applies from the next comparison to every queued SDU and to
       the refusal; a pending DL Flush stays until h reaches it; a finite code
       is refused with result 4 (retry) while next to assign − confirmed ≥
       2^(SN length − 1) − 1, and the host waits for reports that move
       confirmed, or removes and installs the bearer again (a flush leaves
       next to assign at next new, which can stand at the cap)

The other domain resets reach the ageing state only through these events. An
``rxc`` or transmitter reset of DU k holds back its releases, and steps of its
bearers wait for release room.

Operation budget with discard steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step costs two operations: the kick that starts the walk and the credit
operation that completes it. A frame without a PDU costs one dequeue. At
64-byte frames (1.488 M packets a second) with 1,024 bearers on each of two
DUs, the worst case is one DU whose every PDU is sent once and then discarded,
each step dropping one PDU and followed by a frame without a PDU, with that
DU's bearers still reporting every millisecond without confirming (so their
reports cause no walks and no credit operations).

.. list-table:: Operations per second at 64-byte frames, bearers spread over two DUs, every PDU of DU 1 discarded after sending
   :header-rows: 1

   * - Operation
     - DU 1
     - DU 2
   * - reserve and commit
     - 1.488 M
     - 1.488 M
   * - dequeue and completion of its ring read
     - 1.488 M
     - 1.488 M
   * - report
     - 1.024 M
     - 1.024 M
   * - credit after a trim
     - none
     - 1.024 M
   * - discard step (two operations each)
     - 1.488 M
     - 0.205 M (one early step per bearer per 10 ms)
   * - frame without a PDU, up to DU 1's port limit
     - 0.596 M
     - none
   * - range ends, host, timer kicks
     - under 0.1 M
     -
   * - total
     - 11.41 M of 11.9 M (96%)
     -

With all 2,048 bearers on DU 1 the port carries at most 1.302 M data frames a
second with DL Flush, and the total is 2.976 M (reserve, commit) + 2.604 M
(dequeue and completion) + 2.976 M (steps) + 2.048 M (reports) = 10.60 M
(89%). A DU that
is silent gives no credit and no reports, and its bearers cost 4 operations a
packet (5.95 M). The spare left at the worst mix is 4%. The report wait (133
cycles) and the reserve's place in the latency bound do not change, because
the forced report and the reserve go ahead of the timer kick.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of ``models.rst`` settle these points:

* A step stops at committed. With the stop off, the pipeline model reads a
  ring entry that is not written yet (design review D3).
* A discarded slot is released through the tickets of its DU, as a trimmed
  one. Freed at once, it is reserved again while a slot read of it is out.
* A bearer's resends of COUNTs that its step under way may drop are refused,
  or a resend's ring read can find its entry written for a later COUNT.
* The refusal is needed for either SN length, and the roll back is needed with
  it, or a bearer whose COUNTs all expire unsent can never send again.
* A frame without a PDU must appear in the run history, or a lost frame after
  it maps to the wrong COUNT.

Two rules are in the window model but are not shown there, because with a
2-bit SN the refusal lets only one COUNT past the last confirmed one: DL Flush
on every frame until h reaches flushed, and an h below window low − 1 accepted
outside the time after a flush. The testbench cases of rows D2 and D5 of
``design_review.rst`` cover them.

Decisions
~~~~~~~~~

The architecture left these points open. We settled them as follows:

* The timer is a four-bit code in the install word, with 0 for infinity, so
  that an install that leaves the field at 0 gives a bearer without a timer.
  It can be changed in place with table 3 op 8, as an RRC reconfiguration of
  ``PDCP-Config`` may.
* The timer starts when the builder takes the reserve result, whose tick goes
  into the ring entry. The ageing RAM takes the tick of the reserve operation,
  which is never later.
* The discarded position is window low, as shown under Positions.
* The ageing RAM holds one deadline per bearer that may be older than the
  front's, at the cost of at most one early step per bearer per timer period,
  instead of a ring read for every report that moves window low. It keeps the
  deadline rather than the stamp, so the scan compares it with the tick count
  alone and needs no limit.
* The ageing RAM shares the stall timer RAM's address, scan and kick. A second
  scan with its own address, offers and operation cost about 150 logic cells
  more, which the growth limit does not leave. The kick is therefore picked
  ahead of dequeues and reports, so that a step never waits behind them.
* A step is a trim walk of at most eight entries whose entries are tested, so
  it uses the walker's release room, its in-order place on the meta port and
  its credit operation. It starts only once the walker has reached window
  low, so a job never mixes trimmed and tested entries.
* A bearer dequeues no new data while its step is under way, so the walker can
  tell sent entries from skipped ones by next new at the start.
* A sent PDU that is discarded leaves the outstanding byte count. A skipped
  COUNT never enters it.
* The card keeps flushed, the highest discarded or flushed COUNT that was sent,
  and not the discarded position. The roll back target and the DL Flush SN both
  follow from it.
* The refusal is counted in 22 with the ring-full refusals.
* Pieces of lost ranges below window low are dropped by the clip and not
  counted on their own, where the architecture asked for a count, because the
  clip cannot tell them from pieces that a report or a flush left below window
  low.
* A frame without a PDU is dequeued by the scheduler like new data, so it keeps
  the port's order, its tickets and the scheduler's count of open dequeues. It
  carries no report polling, and the run history records it as a frame of
  COUNT flushed.
* A lost frame without a PDU is repeated through the stall time-out.
* A host flush or an abort of a bearer with any timer leaves DL Flush
  pending for the COUNTs it dropped after sending, as a discard would.
* A discard operation is picked after the end of a range mapping and before
  dequeues and reports.
* Each of counters 79 to 84 is fed from a 16-bit pending count that gives one
  pulse every 12 cycles. The six counts share one small RAM and one adder.
  Every discarded COUNT held a slot, so no more than 28,672 and those reserved
  meanwhile can wait, and 16 bits never fill.
* The card does not follow the UE's RX_DELIV. A hold of the lowest dropped
  COUNT for the UE's t-Reordering would cost about 31 context bits and stall
  a discarding bearer after every discard, so the SN length rule under
  Positions is left to the host.
* Table 3 op 8 refuses a finite code while next to assign is as far past
  confirmed as the refusal allows, rather than letting steps move next new
  that far.
* Supervision keeps one drop flag per DU, set by a step that drops a COUNT and
  cleared by the DU's next valid report or by the end of a remove on that DU,
  rather than one per bearer.
* A long ``rxc`` or transmitter reset is limited by the host (under Accuracy)
  instead of retiring DU k's tickets during the reset.
* The cumulative byte count of the ring entry (word 1 ``[31:6]``) is written as
  zero. No unit reads it, because the credit comes from the outstanding byte
  count, and dropping its 26 context bits pays for the new ones.

Resets
------

Each clock domain has its own reset from ``reset_n``, PLL lock and the host's
soft-reset bits. A port whose logic is in reset refuses transfers. A reset of
one side of a crossing never leaves the two sides disagreeing: a reset read
side loads its pointer from the synchronized write pointer on release, a reset
write side drops only its uncommitted frame, and every toggle receiver loads
its last-seen value from its synchronizer. The port refuses transfers until
that reload is done.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Effect
     - After release
   * - ``rxc`` k (``SOFT_RESET.RX[k]``)
     - the frame being received is dropped; frames already committed to the RX
       FIFO are still delivered
     - the next frame that starts after release is received
   * - transmitter k (``SOFT_RESET.TX[k]``)
     - the frame being sent is cut (TX_EN falls without TX_ER), so the link
       partner sees a bad FCS. Frames in the TX FIFO are dropped; the FIFO
       refuses transfers, so egress k stalls and its slot reads wait, and a
       frame injected for port k waits in the inject buffer; the other DUs
       carry on
     - the read side reloads its pointer, the FIFO reopens, and egress k goes on
       with the next frame
   * - SDRAM controller (``SOFT_RESET.SDRAM``)
     - every queued packet is lost. ``clk_pkt`` sees "SDRAM down" and aborts
       the data plane in one step without reading SDRAM: outstanding requests
       complete as failed, every read ticket retires, pending reserves commit
       as discarded, every ring is emptied with its COUNTs reassigned from next
       new, the free map is set to all free, and the host is interrupted
     - the ports reopen after the controller's init; bearers keep their
       configuration and take new packets, and each bearer with a sent COUNT
       that no report confirmed sends its DL Flush frame once they reopen,
       whether or not its DU reports
   * - ``clk_pkt`` (``SOFT_RESET.PKT``)
     - the data plane is cleared to "no bearers installed": sessions, bearers,
       keys, counters and registers return to their reset values, and the
       punt and inject buffers are emptied; the QSPI read status says "not
       ready". The receive delays keep their taps (``interface.rst``,
       Receive delay)
     - the host installs everything again
   * - host (``qspi_sck``)
     - a transfer is ended by CS_N high; a partial transfer is ignored
     - the next transfer is decoded from its first clock

``reset_n`` or a loss of PLL lock resets every domain together.

A commit with ``cm_ok`` = 0 comes only for a packet that was in flight when
SDRAM went down. bearer_ctx stops picking operations the cycle SDRAM goes
down and takes every commit without an operation from then until its abort
sweep is done. The sweep starts only once no reserved packet is left
uncommitted, so every failed commit arrives while the engine aborts, and the
sweep then resets the bearer's window. No commit operation starts on a failed
commit, which ``bearer_engine`` checks in simulation at every pick, and
``sdram_abort_alone`` drives an SDRAM abort on its own under traffic.

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - sessions (TEIDs)
     - 2,048, in 4,096 cuckoo places and a four-entry stash
   * - QFI map entries
     - four per session plus a default bearer
   * - bearers
     - 2,048
   * - UE keys
     - 1,024
   * - slots (PDUs queued on the card)
     - 28,672
   * - ring size per bearer
     - a power of two from 16 to 32,768 entries
   * - ring entries in all
     - 1,015,808
   * - unconfirmed PDUs per bearer
     - 2,048 (12-bit SN) or 131,071 (18-bit SN), and the ring size
   * - COUNTs assigned past the last confirmed one, finite discard timer
     - 2,047 (12-bit SN) or 131,071 (18-bit SN)
   * - discard timer
     - 10 ms to 1,500 ms in the 15 steps of TS 38.331, or infinity
   * - lost-range queue
     - 256 COUNT ranges per DU
   * - run history
     - 16 records per bearer
   * - read tickets
     - 64 per DU
   * - N3 frame
     - 64 to 1,522 bytes with one VLAN tag
   * - SDU
     - 1 to 1,456 bytes
   * - DU frame
     - up to 1,530 bytes
   * - punt buffer
     - per port 1,024 words and 32 frames, frames up to 511 words
   * - injected frame
     - one at a time, 60 to 1,518 bytes without FCS

Frames
------

N3 frames
~~~~~~~~~

The parser accepts a frame to the card's N3 MAC with at most one VLAN tag,
IPv4 (version 4, IHL 5 or more with any options, header checksum good, not a
fragment, destination ``N3_IP``, protocol UDP), UDP to port 2152, and a GTP-U
G-PDU (version 1, PT 1, message type 255, TS 29.281 section 5.1) with the E
flag set and an extension header chain (TS 29.281 section 5.2) that holds a
PDU session container (type 0x85) of PDU type 0 (DL PDU SESSION INFORMATION,
TS 38.415 section 5.5.2.1). Headers of other types in the chain, before or
after the container, are skipped by their length. The QFI and the RQI are
taken from the container. Every outcome and its counter are listed in
``interface.rst`` under the frames the card takes. ARP, ICMP and the GTP-U
echo, error indication and end marker messages go to the host through the
punt buffer.

The frame length, the IPv4 total length, the UDP length and the GTP-U length
must agree. The MAC's receive FIFO knows the length of a frame when it hands
over its first word, so the parser compares the four lengths while the
headers come in and never gives a descriptor for a frame that fails. Such a
frame takes no COUNT and no slot, and because SDU words are written only
after admission, none of its bytes can reach the builder.

A frame is short when it holds fewer bytes than its Ethernet header and IPv4
total length. A short frame is a truncated datagram, so it is dropped and
counted in 53. A frame is over-long when it holds more bytes than that and is
also longer than the minimum frame, 60 bytes without FCS or 64 with a tag. A
sender pads only up to the minimum, so bytes beyond it mean that the IPv4
header does not describe the frame, and the frame is dropped and counted in
55. A UDP length other than the IPv4 payload, or a GTP-U length other than the
UDP length less 16, is counted in 54.

The UDP checksum of an N3 frame is not checked. The descriptor goes before
the T-PDU has arrived, which the 20 µs budget needs, so a checksum known only
at the last byte could not stop the packet. The core may also send 0, which
means no checksum. The Ethernet FCS covers the link, and the IPv4 header has
its own checksum.

DL USER DATA
~~~~~~~~~~~~

The card sets these fields of DL USER DATA (TS 38.425 section 5.5.2.1):

* PDU type 0, and the other optional indications 0 (no discard blocks, no
  assistance polling, no user data existence flag, no report delivered, no
  out-of-sequence report request).
* DL Flush, set on a frame that carries a discard indication, with the DL
  discard NR PDCP PDU SN field after the NR-U SN. The field holds the
  bearer's PDCP SN of 12 or 18 bits, and the padding grows from one octet to
  two.
* Report polling, set when the bearer's unconfirmed window, counting the PDU
  of the frame being sent, exceeds the ring size shifted right by
  ``DUk_POLL_SHIFT``, so the DU reports in time. With a ring of 64 and a shift
  of 2 the 17th unconfirmed PDU is the first polled. A frame without a PDU
  never sets it (section PDCP discard timer).
* Retransmission flag, set on every frame that carries a COUNT sent before.
* NR-U SN, the bearer's next, 24 bits, starting at 0 when the bearer is
  installed.

A DL USER DATA frame can also go without a PDCP PDU, to carry a discard
indication. Its G-PDU then ends after the NR RAN container, and its lengths
are those of a PDU of 0 bytes. The user data existence flag stays 0 on such a
frame too. TS 38.425 section 5.5.3 gives the flag as whether the sending node
holds user data for the bearer, which the egress does not know, and the DU
tells a frame without a PDU from its GTP-U length.

The PDCP PDU is a data PDU (TS 38.323 section 6.2.2) with a 12-bit or 18-bit
SN and no MAC-I, followed by the SDAP data PDU header for DL (TS 37.324 section
6.2.2.2) when the bearer is configured with one, with RDI 0 and the RQI and QFI
of the packet. The SDU is ciphered with 128-NEA2 under the UE's key with the
bearer's COUNT, the BEARER value installed by the host and DIRECTION 1. The
PDCP and SDAP headers are not ciphered.

DL DATA DELIVERY STATUS
~~~~~~~~~~~~~~~~~~~~~~~

The card reads these fields of DL DATA DELIVERY STATUS (TS 38.425 section
5.5.2.2):

.. list-table::
   :header-rows: 1

   * - Field
     - Use
   * - Highest delivered NR PDCP SN (with its indication)
     - h of an RLC AM bearer
   * - Highest transmitted NR PDCP SN (with its indication)
     - h of an RLC UM bearer
   * - Desired buffer size for the data radio bearer
     - credit from h
   * - Lost packet report, number of ranges, start and end of each range
     - lost NR-U SN ranges, mapped to COUNTs and resent
   * - Final frame indication, desired data rate, cause value, highest
       retransmitted and highest delivered retransmitted NR PDCP SN
     - parsed and skipped

A report may come with one VLAN tag, IPv4 options and extension headers of
other types before or after the NR RAN container, like an N3 frame. A report
with a fault in any layer is refused, counted once by the layer of its first
fault, and not applied in any part (see ``interface.rst`` for the checks and
counters).

The UDP checksum of a report is checked when it is not 0. A report is applied
only after its container has been walked, and the walk starts only when the
frame has ended, so the checksum can decide without holding anything back.
The container is written into a free half of the report buffer as it arrives,
and that half is committed at the end of the frame only when the checksum and
the other header checks are good. A refused report leaves the half free, so
nothing of it reaches bearer_ctx.

Punt and inject
---------------

The card keeps the frames that the core, the DUs and their networks send to
the card itself (ARP, ICMP, GTP-U echo request, error indication and end
marker on N3, and on the DU ports ARP, ICMP and every frame that is not a
delivery status report), so the host can answer them. The host's answers and
its own requests go out through the inject buffer. Without them the core
could not resolve the card's MAC address or keep its GTP-U path up (TS 29.281
section 7.2). The register view is in ``interface.rst`` and the units are in
``units.rst``.

Punt buffer size
~~~~~~~~~~~~~~~~

We size the punt buffer so that each port can hold a full-size frame while the
host is still reading an earlier one from the same port. The four ports have
rings of their own, so a frame from one port never takes room from another.

* The MAC passes frames of up to 1,522 bytes with FCS, so the largest punted
  frame is 1,518 bytes, or 380 words.
* The host reads a word in one 32-clock read transfer, 0.64 µs at 50 MHz, so
  a full-size frame takes at least 380 reads plus the head and the pop, about
  245 µs.
* Two full-size frames take 760 words. The next power of two is 1,024 words
  (4 KB, two EBRs), which leaves 264 words for small frames behind them.
* The length queue holds 32 frames per port. 32 minimum frames (60 bytes, 15
  words) take 480 words, so below 128 bytes a port fills its queue before its
  ring.

That is 16 KB in eight EBRs. No size of buffer holds a flood. While the host
reads one full-size frame, a port at line rate delivers about 360 minimum
frames. The sizing is for control traffic of a few frames a second, and a
flood is dropped, counted per port and reported by ``IRQ_STATUS[11]``, without
touching the data path or the other ports.

Inject path
~~~~~~~~~~~

The inject buffer holds one frame of up to 1,518 bytes in one EBR of 512
words. The host writes a full-size frame in one multi-word write of 380 words
(about 61 µs at 50 MHz), so one injected frame at a time is far faster than
any control protocol needs.

The MAC adds the preamble and the FCS. It would pad a frame under 60 bytes,
but an injected frame is refused below 60 bytes, so its length on the wire is
always its length in ``INJECT_CMD`` plus the FCS.

An injected frame goes out at a frame boundary of its port. A DL USER DATA
frame can therefore wait for one injected frame of up to 1,542 bytes on the
wire with preamble and gap, 12.3 µs. The port is busy for that time, so the
20 µs latency target, which is for a packet bound for an idle port, does not
cover it. The multiplexer in front of the transmitter adds no cycle to the
data path.
