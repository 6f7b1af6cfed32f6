Unit interfaces
===============

This note fixes the signals between the units of the card, the SDRAM layout
and the formats that more than one unit reads. Every unit is written against
it, and a change to it is made here first. The external ports and the host
register map are in ``interface.rst``.

Conventions
-----------

All RTL is Verilog-2005 with ``default_nettype none``. Resets are active high,
synchronous, and already synchronized into the clock domain of the logic they
reset (``rst_pkt`` for ``clk_pkt``, ``rst_tx`` for ``clk_125`` and so on).
Memories are inferred from plain arrays so that Yosys maps them to DP16KD and
Verilator simulates the same source.

Frame streams use a valid and ready handshake. A beat moves when both are
high. ``data[31:24]`` holds the first byte on the wire. ``last`` marks the last
beat of a frame, and on that beat ``empty`` gives the number of unused bytes at
the end of ``data`` (0 to 3). Side fields that belong to a whole frame are held
stable from its first beat to its last.

.. list-table:: Stream signals (prefix ``x``)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``x_valid``
     - 1
     - source to sink
   * - ``x_ready``
     - 1
     - sink to source
   * - ``x_data``
     - 32
     - source to sink
   * - ``x_last``
     - 1
     - source to sink
   * - ``x_empty``
     - 2
     - source to sink

Descriptor channels use the same ``valid`` and ``ready`` pair around a group of
fields. Event outputs named ``ev_*`` are single-cycle pulses in ``clk_pkt``
that the host port counts (see the counter table in ``interface.rst``).

Where a channel crosses the die, ``hirta_top`` may register it with a
``stream_slice``, which keeps the handshake and adds one cycle. It refuses
transfers during ``rst_pkt`` and in the cycle after. The SDU stream from the
parser to the builder and each ``eg_*`` channel from bearer_ctx to its egress
pass through one. No slice is placed on a channel whose answer must come in
the cycle of the transfer (``rp_*`` with ``rp_foreign``).

Clocks and resets
-----------------

``hirta_top`` holds the EHXPLLL, the reset block and every unit. The reset
block (``reset_ctrl``) makes one reset per domain from ``reset_n``, PLL lock
and the soft-reset bits of the host port. For ``clk_pkt`` it also gives out a
registered copy of ``rst_pkt`` for each unit, and a unit's ``rst_pkt`` port
takes its copy (``clocks.rst``, Packet-domain reset tree).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
   * - ``rst_rx[k]``
     - ``rxc k``
     - ``reset_n``, PLL lock, ``SOFT_RESET.RX[k]``
   * - ``rst_tx[k]``
     - ``clk_125``
     - ``reset_n``, PLL lock, ``SOFT_RESET.TX[k]``
   * - ``rst_sdram``
     - ``clk_125``
     - ``reset_n``, PLL lock, ``SOFT_RESET.SDRAM``
   * - ``rst_pkt``
     - ``clk_pkt``
     - ``reset_n``, PLL lock, ``SOFT_RESET.PKT`` (a pulse stretched to 16 cycles)
   * - ``por_*``
     - each of the above
     - ``reset_n`` and PLL lock only

The ``por_*`` resets clear the pointers of clock-crossing FIFOs and the state
of toggle synchronizers. A soft reset of one side never clears them, because
the other side keeps running. The ``por_*`` resets are asserted asynchronously,
so a domain whose clock has stopped is cleared too, and the crossing primitives
use them as asynchronous clears. Every release, and the assertion of every soft
reset, is synchronous to the clock of the domain. There is one ``por_tx`` for
``clk_125``, also given out as ``por_sdram``. A write side in soft reset drops
only its uncommitted frame. A read side loads its pointer from the synchronized
write pointer on release, which drops whatever was stored. A toggle receiver
loads its last-seen value from its synchronizer on release. Until that reload
is done the port refuses transfers.

The clock-crossing primitives live in ``rtl/cdc/``: ``cdc_sync`` (two-flop
level), ``cdc_reset`` (reset release), ``cdc_pulse`` (toggle handshake for
single events) and ``cdc_fifo`` (gray-pointer FIFO with commit and drop on the
write side). A commit given with a beat takes effect only if that beat is
accepted. The read side of ``cdc_fifo`` also gives ``rd_length``, the byte
count of the frame on ``rd_data``, with every beat. It is formed from the word
count and the tail when the frame is opened, so it adds no read latency. Every
crossing of the design goes through one of them, so the
crossing checker finds them by instance name.

MAC (``mac``, four instances)
-----------------------------

Port 0 faces the core (N3). Ports 1 to 3 face DU 1 to DU 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``rgmii_rxc``
     - 1
     - RXC pin, the receive clock
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - 8, 2
     - from the IDDRX1F of each pin, rising-edge half in ``[3:0]`` and ``[0]``
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - 8, 2
     - to the ODDRX1F of each pin, rising-edge half in ``[3:0]`` and ``[0]``
   * - ``clk_125``, ``clk_pkt``
     - 1
     -
   * - ``rst_rx``, ``rst_tx``, ``rst_pkt``, ``por_rx``, ``por_tx``, ``por_pkt``
     - 1
     - see the reset table
   * - ``rx_*``
     - stream
     - ``clk_pkt``, good frames only, preamble and FCS removed
   * - ``rx_length``
     - 12
     - ``clk_pkt``, bytes of the frame on ``rx_*`` without its FCS, with every
       beat
   * - ``tx_*``
     - stream
     - ``clk_pkt``, frame without FCS; padded to 60 bytes and FCS added
   * - ``tx_idle``
     - 1
     - ``clk_pkt``, TX FIFO empty and transmitter idle
   * - ``rx_alive``
     - 1
     - ``clk_pkt``, RXC seen toggling in the last 16 µs or so
   * - ``ev_rx_good``, ``ev_rx_fcs``, ``ev_rx_drop``, ``ev_tx_frame``
     - 1
     - counted events (``ev_rx_fcs``: bad FCS or RX_ER; ``ev_rx_drop``: FIFO
       full, runt or over 1,522 bytes)

The RX FIFO (4 KB) commits a frame only on a good FCS. The TX FIFO
(``mac_tx_fifo``, 1,024 words) is store and forward: a frame starts only
once its last word is in, so the transmitter never waits for a word inside
a frame. Every word carries its own end mark. The block RAM output goes
straight into an output register, and the read side fetches the next word
of a frame while the transmitter sends the current one, at most one word
every two ``clk_125`` cycles against one every four on the wire. A
``stream_slice`` between the FIFO and the transmitter adds a cycle, so the
block RAM can be placed away from the transmitter at its pins. The FIFO's read
side and the transmitter with its slice take separate copies of ``rst_tx``,
registered on the same edge. ``tx_ready`` is low while the transmitter is in
reset.

A ``clk_pkt`` reset drops the frame being written, which the transmitter
has not seen. A transmitter reset drops every frame committed before the
reset ended, the one on the wire included. Under Verilator ``mac_tx`` stops
the run with an error when its FIFO is empty inside a frame, and
``mac_tx_fifo`` when it reads a word of a frame whose last word is not yet
written.
Each ``tx_*`` input is driven by a ``tx_merge`` (see the inject buffer),
which hands the port between encapsulator and injected frames only at frame
boundaries.

The DDR registers of the RGMII pins sit in ``mac_rgmii_io``, one per PHY,
which ``hirta_top`` places beside each MAC. TXC leaves through an ODDRX1F
with constant inputs. Each RXD and RX_CTL pin passes through a DELAYF
(``DEL_VALUE`` 0) before its IDDRX1F, and ``mac_rx_delay`` (instance
``delay_control``) drives LOADN and MOVE of the five cells from ``clk_pkt``.
It keeps the applied tap count itself. When the target is below it, it holds
LOADN low for 4 cycles, which returns the cells to tap 0, and waits 4 cycles.
While the target is above it, it raises MOVE for 4 cycles, counts the step
as MOVE falls and waits 5 cycles, 9 cycles a tap. It is reset by
``por_pkt`` alone, which loads tap 0 at once. The MAC itself holds no I/O
primitive, because an out-of-context build has no I/O buffers to pack them
into.

.. list-table:: ``mac_rgmii_io`` receive delay ports
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``clk_pkt``, ``por_pkt``
     - 1
     - sequencer clock and its only reset
   * - ``tap_target``
     - 7
     - ``RXk_DELAY[6:0]``
   * - ``tap_count``, ``tap_busy``
     - 7, 1
     - ``clk_pkt``, applied taps and busy, ``RXk_DELAY[15:8]``
   * - ``tap_limit``
     - 5
     - CFLAG of RXD0 to RXD3 and RX_CTL through ``cdc_delay_limit``,
       ``RXk_DELAY[20:16]``

N3 parser (``n3_parser``)
-------------------------

The parser takes the ``rx_*`` stream and ``rx_length`` of MAC 0 on its
``in_*`` ports, with the card's N3 addresses from ``cfg_n3_mac`` and
``cfg_n3_ip``. It accepts a frame when all of the following hold:

* the destination MAC is ``cfg_n3_mac``, and at most one 802.1Q tag (0x8100)
  comes before ethertype 0x0800;
* IPv4 has version 4, an IHL of 5 or more (options are skipped), a total
  length of at least the header, a good header checksum, MF clear, fragment
  offset 0, destination ``cfg_n3_ip`` and protocol 17;
* UDP goes to port 2152;
* GTP-U has version 1, PT 1, E set and message type 255, and its extension
  chain (TS 29.281 section 5.2) holds exactly one PDU session container (type
  0x85) of PDU type 0, the DL PDU SESSION INFORMATION of TS 38.415 section
  5.5.2.1, which gives QFI and RQI;
* the lengths agree and the SDU is 1 to 1,456 bytes.

Other extension headers, before or after the container, are skipped by their
length field, whatever their type. The SDU is the T-PDU after the chain. The
lengths must satisfy:

* ``in_length`` = Ethernet header (14 or 18) + IPv4 total length, except
  that a frame of at most 60 bytes (64 with a tag) may carry padding after the
  datagram;
* UDP length = IPv4 total length − 4 × IHL;
* GTP-U length = UDP length − 16;
* SDU length = GTP-U length − 4 − the bytes of all extension headers.

The UDP checksum is not checked (see the specification).

.. list-table:: Outputs
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``desc_valid``, ``desc_ready``
     - 1
     - one descriptor per accepted frame
   * - ``desc_teid``
     - 32
     - GTP-U TEID
   * - ``desc_qfi``, ``desc_rqi``
     - 6, 1
     - from the PDU session container
   * - ``desc_len``
     - 11
     - SDU (inner packet) bytes, 1 to 1,456
   * - ``sdu_*``
     - stream
     - the SDU, realigned so its first byte is in ``data[31:24]``
   * - ``punt_valid``, ``punt_data``, ``punt_last``, ``punt_empty``
     - 1, 32, 1, 2
     - every frame as taken from ``in_*``, no ready
   * - ``punt_keep``
     - 1
     - with ``punt_last``, 1 when the frame is kept for the host
   * - ``ev_accept``, ``ev_punt``, ``ev_ip_csum``, ``ev_malformed``,
       ``ev_fifo_drop``, ``ev_short``, ``ev_length``, ``ev_long``
     - 1
     - one of them per frame, see below

Every descriptor is followed by exactly one SDU frame on ``sdu_*``, in the same
order. The IPv4 header starts two bytes into a word with or without a tag, and
every later header is a multiple of four bytes long, so one fixed shift of two
bytes aligns the SDU.

Descriptor timing
~~~~~~~~~~~~~~~~~

The descriptor is queued as soon as the extension chain has been parsed, before
the T-PDU arrives. The SDU's words are reserved in the SDU FIFO at that moment,
so a descriptor is never given for an SDU that cannot be stored, and the
builder may start on an SDU that is still being written. We do not wait for
the last SDU word because frames reach the parser at 32 bits per ``clk_pkt``
cycle. Holding a 1,500-byte SDU until its end would add about 4.5 µs, which the
worst case of the 20 µs latency budget cannot absorb.

``in_length`` comes with the first beat, so the frame length is compared with
the IPv4 total length once the first IPv4 word is in, and the UDP and GTP-U
lengths are compared as their words arrive. All of it is settled before the
chain ends, so the length checks do not delay the descriptor. A frame that
fails a length check gets no descriptor and writes nothing into the SDU FIFO,
because SDU words are written only after admission. An admitted frame holds
its whole datagram, so its SDU always ends with the frame.

Buffers and rate
~~~~~~~~~~~~~~~~

* The SDU FIFO holds 2,048 words (8 KB, four EBRs), enough for five SDUs of
  1,456 bytes. Each word carries its own ``last`` and ``empty``.
* The descriptor FIFO holds 32 descriptors in distributed RAM.
* A frame that would be accepted while the SDU FIFO has fewer free words than
  its SDU needs, or while the descriptor FIFO is full, is dropped and counted by
  ``ev_fifo_drop`` (counter 52). The input is never stalled for lack of room.
* The parser holds one frame at a time. ``in_ready`` is high while a frame
  comes in and low for 4 or 5 cycles after its last beat. A 64-byte frame
  takes about 21 cycles, against 56 at line rate.

Events
~~~~~~

Every frame raises exactly one event, from the first row that matches.

.. list-table::
   :header-rows: 1

   * - Frame
     - Event
     - Kept
   * - ARP (0x0806) to broadcast or to ``cfg_n3_mac``
     - ``ev_punt``
     - yes
   * - another destination, or not IPv4 after at most one tag
     - ``ev_malformed``
     - no
   * - descriptor given
     - ``ev_accept``
     - no
   * - G-PDU that passes every check but finds no room
     - ``ev_fifo_drop``
     - no
   * - complete IPv4 header (version 4, IHL 5 or more) with a bad checksum
     - ``ev_ip_csum``
     - no
   * - good IPv4 header to ``cfg_n3_ip``, frame shorter than the datagram
     - ``ev_short``
     - no
   * - good IPv4 header to ``cfg_n3_ip``, frame longer than the datagram and
       than the minimum frame
     - ``ev_long``
     - no
   * - UDP to port 2152 whose UDP length disagrees with the IPv4 header, or
       GTP-U (version 1, PT 1) whose length disagrees with the UDP length
     - ``ev_length``
     - no
   * - IPv4 that is not a fragment, carrying ICMP, or GTP-U echo request (1),
       echo response (2), error indication (26) or end marker (254)
     - ``ev_punt``
     - yes
   * - anything else
     - ``ev_malformed``
     - no

A punt needs only the checks that come before the field that decides it, so an
ICMP frame needs a good IPv4 header to ``cfg_n3_ip`` and a frame length that
agrees, and a GTP-U punt also needs UDP port 2152, version 1, PT 1 and lengths
that agree. A frame that ends inside its headers, or right after the extension
chain, is malformed.

Every word the parser takes goes out on ``punt_*`` in order. All words but the
last leave one cycle after they are taken. The last word is held until the
frame's event is known and leaves 5 or 6 cycles after it was taken, with
``punt_last`` and ``punt_keep``. The input stays closed in that time, so the
next frame's first word always follows it.

A reset of ``clk_pkt`` empties both FIFOs and drops the frame in progress
without a ``punt_last``. The parser refuses input and offers nothing while
``rst_pkt`` is high, and takes input again one cycle after it falls.

Session table (``session_table``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``lk_*``
     - descriptor
     - ``lk_valid``, ``lk_ready`` and ``lk_teid``, ``lk_qfi``, ``lk_rqi``,
       ``lk_len`` from the parser
   * - ``cl_valid``, ``cl_ready``
     - 1
     - one result per lookup, in order
   * - ``cl_hit``
     - 1
     - 0: unknown TEID, or unmapped QFI with no default bearer
   * - ``cl_bearer``
     - 11
     - 0 when ``cl_hit`` is 0
   * - ``cl_qfi``, ``cl_rqi``, ``cl_len``
     - 6, 1, 11
     - passed through
   * - ``tb_*``
     - host table port
     - tables 1 (cuckoo) and 2 (session records)
   * - ``ev_unknown_teid``, ``ev_no_bearer``
     - 1
     - one of them per result with ``cl_hit`` = 0

A miss still produces a result, so the builder can drain the SDU.

Lookup
~~~~~~

A TEID t sits in bucket h0(t) of way 0, in bucket h1(t) of way 1, in a
four-entry stash, or, while an insert displaces it, in the engine's in-flight
register. Each way has 1,024 buckets of two entries (valid, session, TEID) in
five EBRs. The hashes are XORs of TEID bits. h0[i] is t[i] ^ t[i+10] ^ t[i+20],
with t[30] and t[31] also in h0[0] and h0[1]. h1 is given below.

.. list-table::
   :header-rows: 1

   * - h1 bit
     - TEID bits
   * - 0
     - 21, 12, 8, 3
   * - 1
     - 29, 20, 14, 5
   * - 2
     - 23, 19, 18, 8
   * - 3
     - 31, 29, 10, 1
   * - 4
     - 23, 22, 11, 9
   * - 5
     - 24, 17, 16, 7
   * - 6
     - 27, 13, 7, 4
   * - 7
     - 30, 28, 15, 0
   * - 8
     - 25, 17, 6, 2
   * - 9
     - 26, 22, 19, 2

Together the two hashes are invertible on every window of 20 consecutive TEID
bits, so TEIDs handed out from one range of 2^20 never share both buckets.

A lookup reads both buckets on port A in one cycle and compares the stash and
the in-flight entry in that same cycle. The bucket entries are compared two
cycles later, and the session record is read on the cycle after that. The
records (2,048 of them in ten EBRs) have the layout of host table 2. The
bearer is that of the first valid pair whose QFI matches, or else the default
bearer if it is valid. The result is queued 5 cycles after the bucket read, so
a lookup takes 6 cycles from ``lk_*`` to ``cl_*`` when nothing waits. One lookup
can start per cycle, up to 8 are in flight or waiting for ``cl_ready``, and
results keep the order of ``lk_*``.

Insert engine
~~~~~~~~~~~~~

The engine runs one host command at a time on port B of the three memories.
An insert reads both buckets of the TEID, compares them and the stash, and
then does one of the following:

* if the TEID is present, it answers 3;
* if a slot is free in either bucket, it writes the entry there;
* if the stash is full, it answers 2 and changes nothing;
* otherwise it writes the entry over one of the four entries, picked at random,
  and at the same clock edge loads the evicted entry into the in-flight
  register. The in-flight entry is then written to its bucket in the other way,
  evicting again, for at most 32 displacements. An entry still homeless after
  that goes to the stash.

With no lookups competing, an insert that displaces nothing is answered in 7
cycles, and one that ends in the stash in about 170 cycles (2 µs). After each
delete the engine tries to move every stash entry into a free slot of one of
its buckets.

Port B of a memory is left idle in every cycle in which a lookup reads that
memory on port A, so the two ports never touch one bucket or record in one
cycle. After the engine has been held off for a cycle, the next lookup waits
one cycle, so neither side can starve the other.

.. list-table:: Host commands
   :header-rows: 1

   * - Table, op
     - Results
     - Returned
   * - 1, 1 insert
     - 0 placed (in a bucket or the stash), 2 both buckets and the stash full,
       3 already present
     -
   * - 1, 2 delete
     - 0 removed, 1 not found
     -
   * - 1, 3 lookup
     - 0 found, 1 not found
     - ``DATA0`` the TEID, ``DATA1[10:0]`` its session
   * - 2, 4 write
     - 0, or 4 when ``ADDR`` is 2,048 or more
     -
   * - 2, 5 read
     - 0, or 4 when ``ADDR`` is 2,048 or more
     - ``DATA0`` to ``DATA4`` as written, reserved bits 0
   * - 1 or 2, any other op
     - 4
     -

``tb_status`` and ``tb_rdata`` are zero outside the ``tb_done`` cycle. A
strobe for table 1 or 2 while one of their commands is still open is ignored,
because the host port keeps one command outstanding.

After ``rst_pkt`` falls the engine clears both ways and the records in 2,048
cycles. Meanwhile ``lk_ready`` is low and commands for tables 1 and 2 are
answered with 4. The stash and the in-flight register are cleared by the reset
itself.

Races between lookups and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every clock edge each installed entry lives in exactly one place, because
the engine removes an entry from one place and writes it to the next at the
same edge. A lookup samples the buckets, the stash and the in-flight register
at one edge, its bucket read, so it always sees the entry once. This gives the
following outcomes.

* A lookup of an installed TEID that no open command names always hits, however
  many entries are being displaced, the TEID itself included.
* A lookup racing an insert of the same TEID hits if its bucket read comes
  after the edge at which the entry is written, and misses otherwise. It hits
  if it enters ``lk_*`` after the insert's ``tb_done``, and misses if its result
  left ``cl_*`` before the insert's strobe. In between either outcome is
  correct.
* A lookup racing a delete of the same TEID is the mirror image. It misses if
  it enters ``lk_*`` after the delete's ``tb_done``.
* The session record is read three cycles after the buckets, so a record write
  that lands in between applies to that lookup. To remap a TEID with no window,
  the host writes the new record before it inserts the TEID, and deletes the
  TEID before it rewrites or reuses the record.

Bearer contexts (``bearer_ctx``)
--------------------------------

bearer_ctx owns the 2,048 contexts, the 1,024 UE keys, the slot free map, the
trim walker, the read tickets, the run history and the ageing RAM of the
discard timer. It has one SDRAM port
(``meta``, signals ``meta_req_valid`` and so on) for ring reads, trim reads and
run-history accesses.

A per-DU port ``x[k]`` is one packed vector with DU k in the k-th slice counted
from 1, as for the per-DU configuration, so one-bit ports are ``[3:1]`` and
``dq_bearer[10:0]`` belongs to DU 1. The events are ``ev_ring_full``,
``ev_quota``, ``ev_not_installed`` and ``ev_no_slot`` (counters 22 to 25) and
the per-DU ``ev_report_ok``, ``ev_h_range``, ``ev_range_merge``,
``ev_resend_low`` and ``ev_stall_resend`` (counters 28, 34, 37, 40 and 49
onwards), and ``ev_discard_unsent`` and ``ev_discard_sent`` (counters 79 and
82 onwards). ``ev_report_ok`` pulses for a report of a bearer of that DU whose h
is accepted or absent, including any report while the bearer is being
flushed. A report with h out of range gives ``ev_h_range`` alone.

.. list-table:: Reserve
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``cl_*``
     - descriptor
     - from the session table
   * - ``rv_valid``, ``rv_ready``
     - 1
     - one result per descriptor, in order
   * - ``rv_ok``
     - 1
     - 0: miss or refused; the SDU is drained
   * - ``rv_bearer``, ``rv_len``, ``rv_qfi``, ``rv_rqi``
     - 11, 11, 6, 1
     -
   * - ``rv_count``
     - 32
     - PDCP COUNT
   * - ``rv_slot``
     - 15
     - 0 to 28,671
   * - ``rv_ring_entry``
     - 20
     - ring entry index (``ring_base`` + COUNT mod ring size)
   * - ``rv_cum_bytes``
     - 26
     - bearer's enqueued PDU bytes after this PDU, modulo 2^26
   * - ``rv_sn18``, ``rv_sdap``, ``rv_bearer_id``
     - 1, 1, 5
     - PDCP SN length, SDAP header present, NEA2 BEARER input
   * - ``rv_key``
     - 128
     - UE key, byte 0 in ``[127:120]``
   * - ``rv_bypass``, ``rv_du``
     - 1, 2
     - sent at once on DU ``rv_du`` (specification, section Latency)

.. list-table:: Commit
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``cm_valid``, ``cm_ready``
     - 1
     - from the builder after every SDRAM write of the packet is done
   * - ``cm_ok``
     - 1
     - 0: SDRAM was down while the packet was in flight; slot returns
   * - ``cm_bearer``, ``cm_count``, ``cm_slot``
     - 11, 32, 15
     -

Commits of one bearer come in COUNT order because the builder keeps order.

.. list-table:: Dequeue (one port per DU, ``k`` = 1 to 3)
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``dq_valid[k]``, ``dq_ready[k]``
     - 1
     - from scheduler k
   * - ``dq_bearer[k]``
     - 11
     -
   * - ``dq_retx[k]``, ``dq_count[k]``
     - 1, 32
     - resend of this COUNT, otherwise next new
   * - ``dq_generation[k]``
     - 2
     - generation of the resend's range, 0 for new data
   * - ``eg_valid[k]``, ``eg_ready[k]``
     - 1
     - to egress k, one per dequeue
   * - ``eg_ok[k]``
     - 1
     - 0: nothing to send (left the window, capped, a resend of an earlier
       install or not yet committed)
   * - ``eg_bypass[k]``
     - 1
     - a PDU sent at its reserve; its words come from the builder
   * - ``port_idle[k]``, ``bp_take[k]``
     - 1, 1
     - from scheduler k, no dequeue open; to scheduler k, a reserve sent a
       PDU of DU k at once and holds a place
   * - ``eg_bearer[k]``, ``eg_slot[k]``, ``eg_len[k]``
     - 11, 15, 11
     - slot and PDU length from the ring entry
   * - ``eg_nru_sn[k]``, ``eg_retx[k]``, ``eg_poll[k]``
     - 24, 1, 1
     - NR-U SN of this frame and its flags
   * - ``eg_flush[k]``, ``eg_flush_sn[k]``
     - 1, 18
     - the frame carries DL Flush with this PDCP SN (flushed, zero-extended
       for a 12-bit bearer); also on a result sent at its reserve
   * - ``eg_nopdu[k]``
     - 1
     - a frame without a PDU: no slot read, ``eg_len`` 0, ``eg_slot`` don't
       care
   * - ``eg_ticket[k]``
     - 6
     - read ticket
   * - ``tk_valid[k]``, ``tk_id[k]``
     - 1, 6
     - from egress k, slot read of that ticket finished
   * - ``eg_free[k]``
     - 1
     - from egress k to scheduler k, one pulse per result it is done with

The ticket is taken at dequeue. Tickets are kept per DU, so a released slot
waits only for earlier tickets of the DU that owns its bearer. A result with
``eg_ok`` = 0 gets no ticket back, so bearer_ctx retires its ticket itself if
it took one.

Egress k holds eight results, and scheduler k never has more than eight
dequeues open between its ``dq_valid`` and the matching ``eg_free``. Egress k
can therefore always take a result, and bearer_ctx never has to hold a ring
read back for ``eg_ready[k]``. The count holds only if every accepted dequeue
gives exactly one result, with ``eg_ok`` = 0 when it is aborted because SDRAM
went down.

.. list-table:: Reports, eligibility and lost ranges
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``rp_valid[k]``, ``rp_ready[k]``
     - 1
     - report header from report parser k
   * - ``rp_bearer[k]``
     - 11
     -
   * - ``rp_has_hd[k]``, ``rp_hd[k]``
     - 1, 18
     - highest delivered PDCP SN, h of an RLC AM bearer
   * - ``rp_has_ht[k]``, ``rp_ht[k]``
     - 1, 18
     - highest transmitted PDCP SN, h of an RLC UM bearer
   * - ``rp_foreign[k]``
     - 1
     - to report parser k, valid while ``rp_ready[k]`` is high: the bearer
       belongs to another DU
   * - ``rp_dbs[k]``
     - 32
     - desired buffer size, bytes
   * - ``rp_nranges[k]``
     - 8
     - lost NR-U SN ranges that follow
   * - ``rr_valid[k]``, ``rr_ready[k]``, ``rr_start[k]``, ``rr_end[k]``
     - 1, 1, 24, 24
     - the ranges, in report order
   * - ``el_valid``, ``el_du``, ``el_bearer``, ``el_set``
     - 1, 2, 11, 1
     - eligibility update, broadcast to the three schedulers
   * - ``el_clear``
     - 1
     - SDRAM abort begins, every map word goes stale
   * - ``lr_valid[k]``, ``lr_ready[k]``, ``lr_bearer[k]``, ``lr_first[k]``, ``lr_last[k]``
     - 1, 1, 11, 32, 32
     - lost COUNT range for scheduler k's queue
   * - ``lr_generation[k]``
     - 2
     - the bearer's generation when the range was mapped
   * - ``du_busy[k]``, ``du_freeze[k]``, ``du_frozen[k]``
     - 1
     - supervision: committed data unconfirmed, a DL Flush pending or a
       COUNT discarded since the DU's last valid report; freeze
       request from the host port
       (a one-cycle pulse, ``du_freeze_req[k]`` there); state

Every operation on a context is serialized in one engine. It reads the
context, computes for four cycles and writes it back in the seventh, so no
operation overlaps another and no bypass is needed. That gives 11.9 M
operations per second. At 64-byte frames with 2,048 bearers reporting every
millisecond the load is about 10.1 M, because the completion of each new-data
ring read is an operation of its own. The operations are
reserve, commit, dequeue, report, the end of a report's range mapping, the
credit step after each trim walk, the completion of a new-data ring read
(which counts the PDU's bytes as sent), the timer kick, the host commands and
the abort sweep.

We make these choices where the ports leave room:

* A report with lost ranges is taken only while ``lr_ready[k]`` is high and
  the range mapper is free. If the queue fills while its ranges are pushed,
  the rest of the report goes into one range from its first to its last lost
  COUNT, pushed when one place frees (dropped if the DU is frozen meanwhile)
  and counted in ``ev_range_merge``. A report whose bearer is not installed is
  answered with ``rp_foreign``.
* The engine picks from requests registered one cycle earlier. The mapper
  therefore counts as taken from the pick of a report with ranges, through
  its ``map_start``, until its busy flag shows. A report with ranges picked in
  that gap would start the mapper a second time, which it ignores, and its
  parser would wait for ``rr_ready`` for good. ``bearer_report`` checks in
  simulation that no start comes while it is busy.
* Reports of the three DUs are taken in turn, starting after the DU taken
  last, and reports and dequeues alternate while both are waiting. The
  specification derives this order under Report intake.
* Every meta access (ring reads, trim reads, run-history reads and writes)
  goes through one in-order queue of 16 requests, and read data comes back in
  request order. A dequeue refused by the context still passes the queue, so
  the results of one DU leave in dequeue order.
* Each egress retires its tickets in dequeue order, so ``tk_id`` is only
  checked against that order.
* The trim walker reads at most 64 entries per walk, eight per access, and
  starts a walk only while the DU's release queue (128 slots) has room for
  it. A walk that does not fit, or that finds the walker queue full, is
  retried by the timer scan, so a DU whose transmitter is stuck holds back
  only its own slots.
* While SDRAM is down, and until the abort sweep is done and 256 cycles after
  ``sdram_down`` falls, reserves are refused (counter 24, as during a flush),
  reports wait, and dequeues give ``eg_ok`` = 0. ``rst_pkt`` leaves the
  engine in the same state with the sweep already done, because the contexts
  are cleared anyway.
* The sweep of an abort starts once the builder is empty and takes one
  operation per bearer (at least 172 µs). A bearer command waits only until its
  own bearer has been swept. If the sweep has not reached it, that bearer is
  swept out of turn first, which is harmless because a second abort step
  leaves the context as it is. A DU flush follows behind the sweep, and a DU
  freeze or thaw takes effect at once.
* A report whose lost ranges reach past the run history resends from the
  COUNT after its own h when that h moves window low, so the resend never
  repeats a COUNT that the same report confirms.
* Host read of a bearer (table 3, op 5) returns ``DATA0`` and ``DATA1`` as
  installed, with the discard timer code of the ageing RAM in ``DATA0[27:24]``,
  ``DATA2`` next to assign, ``DATA3`` window low and ``DATA4`` next new. A UE
  key index of 1,024 or more is refused.

.. list-table:: Context fields (2,048 words of 291 bits)
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - generation
     - 2
     - accepted installs, modulo 4
   * - installed, DU, 18-bit SN, SDAP, RLC AM
     - 1, 2, 1, 1, 1
     - configuration from ``DATA0``
   * - bearer ID, key, ring size
     - 5, 10, 4
     - NEA2 BEARER, UE key index, log2 of the ring size
   * - ring base
     - 16
     - ``DATA1`` divided by 16
   * - next to assign
     - 32
     - COUNT of the next reserve
   * - uncommitted
     - 8
     - next to assign less committed
   * - next new, window low, walked
     - 16 each
     - low bits of the COUNT, compared as distances below next to assign
   * - confirmed
     - 18
     - low bits of the last confirmed COUNT plus one
   * - walking, mapping
     - 1, 1
     - a trim walk or a report's range mapping is under way
   * - flush, remove
     - 2, 1
     - flush phase (idle, waiting for commits, walking) and remove at its end
   * - since flush
     - 1
     - no h in range since install, flush or abort
   * - no run
     - 1
     - the next frame starts a run-history record whatever its COUNT
   * - NR-U SN
     - 24
     - SN of the next frame
   * - last sent
     - 16
     - low bits of the COUNT of the last frame
   * - desired buffer size
     - 24
     - from the last report, saturated
   * - outstanding bytes
     - 26
     - PDU bytes sent and not yet walked; the credit is the desired buffer size
       less these
   * - pending new
     - 4
     - new-data dequeues whose ring read has not returned
   * - resends
     - 16
     - COUNTs queued for resend and not yet dequeued
   * - history head, history full
     - 4, 1
     - next run-history record and whether the 16 have wrapped
   * - unsent
     - 18
     - flushed + 1, where flushed is the low bits of the highest COUNT sent and
       then discarded, flushed or confirmed, never below the last confirmed
       COUNT
   * - flush pending, flush frame due
     - 1, 1
     - DL Flush goes on every frame; a frame carrying it is still to go

Window low of an RLC AM bearer follows confirmed. Window low of an RLC UM
bearer stays where it is while any resend of the bearer is queued, and moves
up to confirmed when the last one is dequeued. New data needs credit
above 2,048 bytes for every new-data ring read still open, so the credit goes
below zero by at most one PDU.

The stall timer of a bearer restarts when window low moves, when a frame is
sent into an empty window and at a stall resend. Reports and other frames do
not restart it. Stamps are kept in 64 µs units and the time-out is rounded
up, so a stall resend is due between ``STALL_TIMEOUT`` and ``STALL_TIMEOUT`` +
128 µs after the restart, and is made within one more pass of the timer scan.

Ageing RAM and scan
~~~~~~~~~~~~~~~~~~~

The ageing RAM holds one 18-bit word per bearer in two EBRs beside the stall
timer RAM in ``bearer_engine``. It shares that RAM's read address, write
port and scan: the engine reads a bearer's word in the first cycle of every
operation and writes it back with the context, and the scan reads both RAMs in
the other six cycles of each seven, so a pass of the 2,048 words takes 2,389
cycles when nothing is offered.

.. list-table:: Ageing word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[17]``
     - step under way, from the kick to the credit operation
   * - ``[16]``
     - live: the window holds a COUNT and the timer is finite
   * - ``[15:12]``
     - timer code (``interface.rst``, Bearer install and read)
   * - ``[11:0]``
     - deadline: stamp + L + 1, never later than the one of the COUNT at
       window low

The scan kicks a bearer, through the kick register that stall kicks use, when
its word is live, no step is under way, the walker has a free job place and
(``now_us[21:10]`` − deadline) mod 4,096 is below 2,048. The kick operation
starts the step when the bearer is installed, not flushed, not walking and
walked has reached window low. A credit operation that ends a step with more to
drop, or ends a trim walk of a bearer whose deadline has come, puts the bearer
into the kick register again.

A step gives the walker a job of the entries from window low up to committed,
at most eight, with the discard fields below. The walker reads them in one
access, or two when they cross a group of eight, as for a trim.
``bearer_meta`` tests each entry at word 1, when its stamp is complete,
against the job's limit and the current tick. An expired entry is released
and counted. The first one that has not expired stops the test, and its
deadline goes back with the completion.

.. list-table:: Walker job and completion fields added for the discard step
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - discard, limit
     - 1, 11
     - the job is a step, and the limit L in ticks its entries are tested with
   * - sent
     - 4
     - next new − walked at the start, capped at 8: entries from there up were
       never sent, so their bytes stay off the outstanding count
   * - discarded sent, discarded unsent
     - 4, 4
     - completion: COUNTs released by the test, split by the sent field
   * - stopped, stop deadline
     - 1, 12
     - completion: the test met an entry that had not expired, and that
       entry's stamp + L + 1

The completion's entry count is the number of discarded entries, so walked
stops at the first entry that has not expired. The meta queue's tag
grows to 81 bits, so that a ring read or a result without a read carries the
flush fields to the egress result.

Frame without a PDU
~~~~~~~~~~~~~~~~~~~

A dequeue of new data that finds no new data that may go, while the bearer
has DL Flush pending and a flush frame due, takes an NR-U SN and a ticket and
pushes a meta entry of kind 5 (no read). When that entry reaches the head of
the queue it gives egress k a result with ``eg_ok`` and ``eg_nopdu`` set, in
order with the DU's other results. The run history records the frame as one
of COUNT flushed.

SDRAM ports (``sdram_ctrl``)
----------------------------

The controller runs on ``clk_125`` and crosses every port into ``clk_pkt``
itself. Each port carries requests of 1 to 64 words inside one row. Port
signals take the prefix ``p<i>_`` (``p0_req_valid``, ``p4_rd_last``), and a
port has only the signals of its own directions. The access and timing
budget is in ``sdram_budget.rst``.

.. list-table:: SDRAM port signals (``clk_pkt``)
   :header-rows: 1

   * - Signal
     - Width
     - Ports
     - Notes
   * - ``req_valid``, ``req_ready``
     - 1
     - 0 to 4
     - ``req_ready`` may depend on ``req_write`` and ``req_words``
   * - ``req_write``
     - 1
     - 0
     - port 1 only writes, ports 2 to 4 only read
   * - ``req_addr``
     - 24
     - 0 to 4
     - word address: bank ``[23:22]``, row ``[21:9]``, column ``[8:0]``
   * - ``req_words``
     - 7
     - 0 to 4
     - 1 to 64
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - 1, 1, 32
     - 0, 1
     - write data, in request order; ``wr_ready`` stays low until the write
       request has been accepted
   * - ``wr_done``
     - 1
     - 0, 1
     - pulse per finished write request, in order
   * - ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``
     - 1, 1, 32, 1
     - 0, 2 to 4
     - read data, in request order; a read's words come once all of them
       have been read from the SDRAM
   * - ``sdram_ready``
     - 1
     -
     - init done and ports open
   * - ``sdram_down``
     - 1
     -
     - controller in reset or not yet initialized

.. list-table:: Other ports and parameters of ``sdram_ctrl``
   :header-rows: 1

   * - Name
     - Notes
   * - ``clk_125``, ``clk_sdram``, ``clk_pkt``
     - ``clk_sdram`` drives the SDRAM CLK pin through an ODDRX1F in
       ``sdram_ctrl`` and nothing else
   * - ``rst_sdram``, ``rst_pkt``, ``por_sdram``, ``por_pkt``
     - see the reset table
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``,
       ``sdram_dqm``, ``sdram_dq``
     - the SDRAM pins, wired straight to the ports of ``hirta_top``
   * - ``IO_REGISTERS``
     - 1 in ``hirta_top``: the pins are driven and sampled by the I/O
       registers. The default 0 puts fabric flip-flops in their place, so
       the unit can be placed out of context.
   * - ``INIT_WAIT``
     - power-up wait in ``clk_125`` cycles, 25,000 (200 µs)

.. list-table:: Ports and priority
   :header-rows: 1

   * - Port
     - Client
     - Class
   * - 0
     - bearer_ctx ``meta``
     - first
   * - 1
     - pdcp_builder (slot and ring entry writes)
     - second
   * - 2 to 4
     - egress 1 to 3 slot reads
     - last, in turn

Requests of one port complete in the order given. A read sees the data of a
write made on another port only when it is requested after that write's
``wr_done``. Each of ports 1 to 4 has a request crossing of two entries of
its own. A grant is made only when the engine can load it at once, so ahead
of a request there are at most the access in progress and the access
opening its bank behind it, besides the port's own earlier requests.

Each port reserves room for what it accepts, because the controller never
holds up a transfer in mid-row:

* a read is accepted while the port has fewer than 7 reads outstanding and
  enough free words: 16 for a read of up to 16 words, 64 for a longer one,
  out of 96 on port 0 and 128 on ports 2 to 4 (a word is free again once
  ``rd_ready`` has taken it);
* a write is accepted while the port has fewer than 14 writes without
  ``wr_done``, and only one write at a time collects its data.

A reset of the controller alone (``rst_sdram``) raises ``sdram_down`` in
``clk_pkt`` within four cycles, and every port refuses new requests while it
is high. Every request accepted before completes all the same: a write
with ``wr_done`` (its data may not have reached the SDRAM), a read with all
its words, with garbage where the SDRAM did not deliver them. This needs no
SDRAM and goes as fast as the clients give the write data still owed and
take their words, a few microseconds. ``sdram_down`` falls once the init has
run again. bearer_ctx sees ``sdram_down`` and aborts.

A reset of ``clk_pkt`` alone drops everything the ports had accepted: no
``wr_done`` and no read word of an earlier request reaches a client after
it. ``sdram_ready`` and every ``req_ready`` stay low after the reset until
the ``clk_125`` side has dropped what it still owed, which takes a few
microseconds at most. ``sdram_down`` does not change.

SDRAM layout
------------

The part is 4 banks of 8,192 rows of 512 words. Rows 0 to 991 of every bank
hold the rings, rows 992 to 1,023 the run history, and rows 1,024 to 8,191 the
28,672 slots.

* Ring entry ``e`` (0 to 1,015,807) is at word ``2e`` of the ring area. With
  ``w = 2e``, column is ``w[8:0]``, bank ``w[10:9]`` and row ``w[20:11]``, so
  256 consecutive entries share a row and the next 256 sit in the next bank.
* Slot ``n`` is in bank ``n mod 4``, row ``1,024 + n / 4``, from column 0.

The run history of bearer ``b`` occupies words ``32b`` to ``32b + 31`` of the
run area, mapped with the same column, bank and row split as the rings and
offset by row 992.

.. list-table:: Ring entry (two words)
   :header-rows: 1

   * - Bits
     - Field
   * - word 0 ``[31:17]``
     - slot
   * - word 0 ``[16:6]``
     - PDU length in bytes
   * - word 0 ``[5:0]``
     - enqueue tick, high bits, ``now_us[21:16]``
   * - word 1 ``[31:6]``
     - zero
   * - word 1 ``[5:0]``
     - enqueue tick, low bits, ``now_us[15:10]`` (ticks of 1,024 µs)

.. list-table:: Slot
   :header-rows: 1

   * - Words
     - Contents
   * - 0
     - ``[31:21]`` bearer, ``[20:10]`` PDU length, ``[5:0]`` QFI
   * - 1
     - COUNT
   * - 2
     - enqueue time in µs
   * - 3
     - zero
   * - 4 onwards
     - the PDU: PDCP header, SDAP header, ciphered SDU, byte 0 in ``[31:24]``

.. list-table:: Run-history record (two words)
   :header-rows: 1

   * - Bits
     - Field
   * - word 0 ``[23:0]``
     - NR-U SN of the first frame of the run
   * - word 1
     - COUNT of that frame

PDCP builder (``pdcp_builder``, with ``aes_ctr`` and ``aes_keyexp``)
--------------------------------------------------------------------

The builder takes ``rv_*`` and ``sdu_*``. For ``rv_ok`` it builds the PDU
(PDCP header, then the SDAP header if ``rv_sdap``, then the SDU ciphered with
128-NEA2 under ``rv_key``, COUNT, BEARER and DIRECTION 1), writes the slot
(header and PDU) and then the ring entry on SDRAM port 1, waits for the
``wr_done`` of every request of the packet, and commits. The slot is written
in requests of at most 64 words from column 0, and the ring entry in one
request of two words. A refused packet has its SDU drained and gets no commit.
Packets are committed in the order of their reserve results. Events are
``ev_commit`` (``cm_ok`` = 1) and ``ev_commit_fail`` (``cm_ok`` = 0).

A packet is in flight from its reserve result to its commit. If ``sd_down``
is high at any time in that interval, the requests it has not yet issued are
dropped and it commits with ``cm_ok`` = 0. The requests already accepted are
still counted off by their ``wr_done``.

A packet whose reserve result has ``rv_bypass`` set is also sent at once on
DU ``rv_du``. Every PDU word of it leaves on ``bypass_*`` in the cycle after
it enters the write buffer, unless the packet is marked to fail. Once
``sd_down`` rises, the rest of its words are held back. The write buffer
holds 512 words in one EBR, which the SDRAM never fills (specification,
section Latency), so the cipher does not wait for the SDRAM.

The two engines give 64 bytes of keystream every 20 cycles. A packet of n SDU
bytes therefore holds the cipher for 20 × ceil(n / 64) cycles, which is 480
cycles (5.8 µs) at 1,500 bytes and leaves the cipher at about 2.1 Gb/s.

.. list-table:: Builder ports
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``clk``, ``rst``, ``now_us``
     - 1, 1, 32
     - ``clk_pkt``, ``rst_pkt``, time base
   * - ``rv_*``
     - reserve
     - as in the reserve table, without ``cl_*``
   * - ``sdu_valid``, ``sdu_ready``, ``sdu_data``, ``sdu_last``, ``sdu_empty``
     - stream
     - from the parser; the end of the SDU is taken from ``rv_len``
   * - ``sd_req_valid``, ``sd_req_ready``, ``sd_req_write``, ``sd_req_addr``, ``sd_req_words``
     - 1, 1, 1, 24, 7
     - SDRAM port 1 requests, writes only
   * - ``sd_wr_valid``, ``sd_wr_ready``, ``sd_wr_data``, ``sd_wr_done``
     - 1, 1, 32, 1
     - write data and completions of port 1
   * - ``sd_down``
     - 1
     - ``sdram_down`` of the controller
   * - ``cm_*``
     - commit
     - as in the commit table
   * - ``bypass_valid``, ``bypass_du``, ``bypass_data``
     - 1, 2, 32
     - PDU words of a bypassed packet, to the egress of DU ``bypass_du``,
       one a cycle at most
   * - ``ev_commit``, ``ev_commit_fail``
     - 1
     -

Report parser and scheduler (``report_parser``, ``scheduler``, per DU)
----------------------------------------------------------------------

``report_parser`` takes the ``rx_*`` stream and ``rx_length`` of its DU's
MAC on its ``in_*`` ports and drives ``rp_*``, ``rr_*`` and ``punt_*``.
Frames to a MAC other than the port's own (``DUk_SRC_MAC``) or broadcast are
dropped without a count. A frame is a report candidate when it is IPv4
(ethertype 0x0800 behind zero, one or two tags of 0x8100 or 0x88A8) to
``DUk_SRC_IP`` with protocol 17 and UDP destination port 2152. The port is
read where the IHL puts it, so a frame whose version or IHL is broken, or that
ends before its UDP header, counts as a candidate when its address and
protocol match. Every other frame to the port's MAC or to broadcast is kept
for the host on ``punt_*`` and counted by ``ev_punt`` (counters 64 to 66).

The headers are parsed as in the N3 parser, on words shifted by two bytes, so
that a tag, IPv4 options and extension headers move every later field by whole
words. A candidate is applied when it passes every check below, and otherwise
it is refused. It is then counted by ``ev_report_bad`` and by the event of the
first group that has a fault, and nothing of it is applied.

.. list-table::
   :header-rows: 1

   * - Group
     - Event (counters)
     - Faults
   * - Ethernet and IPv4
     - ``ev_bad_ip`` (67 to 69)
     - broadcast destination, two tags, version other than 4, IHL under 5,
       total length under the header, bad header checksum, MF set or fragment
       offset, ``in_length`` other than Ethernet header + IPv4 total length
       (padding allowed up to 60 bytes, plus 4 per tag)
   * - UDP
     - ``ev_bad_udp`` (70 to 72)
     - UDP length other than IPv4 total length − 4 × IHL, or under 8; a
       checksum other than 0 that is wrong
   * - GTP-U
     - ``ev_bad_gtpu`` (73 to 75)
     - version other than 1, PT 0, E 0, message type other than 255, GTP-U
       length other than UDP length − 16 or under 4, ``TEID[31:11]`` other
       than ``REPORT_TEID_BASE[31:11]``; an extension header of length 0 or
       past the GTP-U length, no NR RAN container (0x84) or two of them, bytes
       after the chain (a T-PDU); a bearer that bearer_ctx answers with
       ``rp_foreign``
   * - NR RAN container
     - ``ev_bad_nru`` (76 to 78)
     - PDU type other than 1, a spare bit of octet 2 (``[7:4]``) set, fields
       that do not end 0 to 3 bytes before the container's last byte, a lost
       range whose ``(end - start) mod 2^24`` is 2^23 or more

Other extension headers are skipped by their length field, before or after
the container. The TEID selects the bearer (bearer ``TEID[10:0]``). A
container holds at most 1,020 bytes, so a report carries at most 168 ranges.

The UDP checksum, when it is not 0, is summed over the pseudo header and the
datagram as the words arrive. Bytes after the IPv4 total length (Ethernet
padding) are masked out. The container is written into a free half of the
report buffer while the frame comes in, but it is committed, and so walked and
applied, only at the end of the frame and only when the checksum and every
other check of the first three groups hold. A refused frame leaves its half
free for the next one.

The buffer is an EBR of two 1 KB halves. The parser walks the fields of a
committed report at one byte per cycle and gives it to bearer_ctx as one
``rp_*`` header followed by its ``rp_nranges`` ranges on ``rr_*``, in the order
of the report. The checks of the NR RAN container group are made during this
walk. ``rp_nranges`` is 0 when the lost packet report indication is 0.
``rp_hd`` and ``rp_ht`` are 0 when their indication is 0. If bearer_ctx
answers ``rp_foreign`` with ``rp_ready``, the ranges are dropped and the
report is refused in the GTP-U group. Only bearer_ctx knows whether h is in
range, so the valid report count (counters 28 to 30) and the supervision
restart come from its ``ev_report_ok``.

A report without lost ranges needs nothing more from the buffer once its
header is in the ``rp_*`` registers, so its half is freed at once and the next
report is walked while that header waits for bearer_ctx. A report with ranges
keeps its half until its last range is taken. The parser therefore holds up
to three reports, two in the buffer and one header.

The parser holds one frame at a time. ``in_ready`` is low for 5 or 6 cycles
after the last beat of a frame, while the checksums settle and the verdict is
taken, so a 64-byte frame takes about 22 cycles against 56 at line rate.
While both halves hold reports still to be walked, ``in_ready`` also stays low
at the first beat of the next frame, whatever it is, until the walk frees a
half. The punt stream follows the rule of the N3 parser: all words but the last
leave one cycle after they are taken, and the last leaves with ``punt_keep``
when the verdict is known.

``scheduler`` keeps the 2,048-bit eligibility map in an EBR with a 64-bit
summary of the nonzero map words, the lost-range queue (256 ranges in EBR),
and picks round robin after the bearer given new data last. Every queued
COUNT is dequeued with ``dq_retx`` = 1, one per dequeue and in queue order,
and no new data is dequeued while any range is queued. A pick takes 8
cycles, or 15 when it has to search twice. It is kept until its dequeue goes
out, unless its bearer is cleared in the map first, in which case the search
starts again. Besides the ports in the bearer_ctx tables, the scheduler
takes:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``eg_free``
     - 1
     - from the DU's egress, one pulse per finished result
   * - ``du_frozen``
     - 1
     - no dequeue while high; a dequeue already offered stays offered
   * - ``sdram_down``
     - 1
     - no dequeue while high; the lost-range queue is emptied and
       ``lr_ready`` stays high, dropping every range offered
   * - ``el_clear``
     - 1
     - the engine's abort pulse; every bearer's eligibility follows from its
       abort step

The map is cleared at once after ``rst_pkt`` and at the abort pulse
(``el_clear``): every word is marked stale, and the first update of a word
after that starts from zero. No pick is made for 64 cycles after
``rst_pkt``, nor from ``sdram_down`` until 64 cycles after it falls, but the
updates of that time are kept. The abort steps run while SDRAM is down, so
the DL Flush frames they leave due go out once SDRAM is back, whether or not
the DU reports.

Egress (``nru_encap``, per DU)
------------------------------

``nru_encap`` takes ``eg_*``, reads the slot from word 4 on its SDRAM port,
builds Ethernet, IPv4, UDP, GTP-U with the NR RAN container holding DL USER
DATA, and the PDU, and writes the frame to its MAC's ``tx_*``. It returns the
ticket when the last word of the slot read has arrived. It keeps the
2,048-entry DU TEID table (host table 5). Events: ``ev_frame``, ``ev_retx``,
``ev_flush_sent`` and ``ev_nopdu_sent``, one pulse each with the last word of
a frame.

Results are taken in order into eight places. A result with ``eg_ok`` = 0
is dropped. For the others the slot is read in requests of at most 64 words,
and several packets can have reads open at once. The reads go as fast as
the port has room. A result with ``eg_bypass`` reads no slot. Its PDU words
come from the builder on ``bypass_*`` into a 512-word bypass FIFO (one EBR),
often before the result itself, and are moved into the read data FIFO once
every earlier read has returned. Its ticket goes back after its last word.
A result with ``eg_nopdu`` has no PDU. It reads no slot, takes no word and
sends a frame without a PDU. Its ticket goes back once no earlier read or
bypass word of the port is still owed, so tickets keep retiring in dequeue
order, and later results of the port issue no read before that.
The SDRAM port signals carry the prefix ``sd_``
(``sd_req_valid`` to ``sd_rd_last``). Read data lands in a 32-word FIFO, and
``sd_rd_ready`` falls when it is full. A frame is started once its first read
is issued, so its header goes out while the PDU is fetched. ``eg_free``
pulses when a result's frame has gone into the MAC, or when the result is
dropped.

A result with ``eg_flush`` gets DL Flush in its container and the discard SN
``eg_flush_sn`` after its NR-U SN, one header word more (16). The PDU then
starts two bytes into a word as without DL Flush, so the payload path is the
same for every frame.

Only bearer_ctx knows which DU a bearer belongs to, so every instance stores
every table 5 write, and only the DU 1 instance answers the host. Operations
4 (write) and 5 (read) at an address below 2,048 give result 0, anything else
result 4. ``tb_done`` comes two cycles after ``tb_valid``. A frame whose
TEID is written while its header goes out carries the whole old or the whole
new TEID.

While ``sdram_down`` is high, every result held or arriving is dropped with
no frame and no ticket, the bypass FIFO is emptied and takes no word, and a
frame being sent ends at once with ``tx_last``.
That frame's IPv4 and UDP lengths no longer match, so the DU discards it.
Reads accepted before the controller went down are drained and thrown away,
and no new read is issued until they are.

Punt buffer (``punt_buffer``)
-----------------------------

The punt buffer takes the punt streams of the four receive parsers and holds
the frames that are kept until the host pops them. It runs in ``clk_pkt`` and
never stalls a parser, so its streams have no ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``punt_valid``, ``punt_last``, ``punt_keep``
     - 4 each
     - port k in bit k (0 N3 parser, k report parser k)
   * - ``punt_data``, ``punt_empty``
     - 128, 8
     - port k in ``[32k+31:32k]`` and ``[2k+1:2k]``
   * - ``pop``
     - 1
     - pulse, frees the head frame; ignored while no frame waits
   * - ``read``, ``read_index``
     - 1, 9
     - pulse and word of the head frame
   * - ``read_done``, ``read_data``
     - 1, 32
     - two cycles after ``read``
   * - ``head``
     - 32
     - ``PUNT_HEAD`` as the host reads it
   * - ``committed``
     - 1
     - pulse for each frame committed, sets ``IRQ_STATUS[10]``
   * - ``ev_overflow``
     - 4
     - ``CNT56`` to ``CNT59``

Each parser streams every word it takes from its MAC, and gives
``punt_keep`` with ``punt_last``. The buffer writes each word into its port's
ring as it comes, and at ``punt_last`` either commits the frame or moves the
write pointer back to the frame's first word. A port's ring is one memory of
1,024 words (two EBRs) with a 32-entry length queue in distributed RAM, so
the four ports never compete for a write port. A word that finds the ring full
(1,024 words written and not popped), a frame of more than 511 words or a full
length queue marks the frame as failed. A failed frame is discarded at its
last word and gives an ``ev_overflow`` pulse if ``punt_keep`` is 1. A frame
with ``punt_keep`` = 0 is discarded whatever its size and counts nothing.

The head frame is held in registers (port, length, first word) from the time
it is chosen until ``pop``. It is chosen in the first cycle with no head and
at least one committed frame, round robin over the ports after the one last
popped, so the next head is ready two cycles after a pop. Host accesses are at
least 13 cycles apart, so a read after a pop always sees the next frame.
``read`` takes the word at the head's first word plus ``read_index`` from the
head port's ring, and ``read_data`` has bytes past the frame's length set to
0. The rings are read on their second port, so host reads never delay a
parser. ``rst_pkt`` clears every pointer and the head, which empties the
buffer. The memories keep stale data, which is never read because reads are
limited to committed frames.

Inject buffer (``inject_buffer``) and transmit multiplexer (``tx_merge``)
-------------------------------------------------------------------------

The inject buffer holds one frame of up to 512 words in one EBR, written by
the host, and sends it to the ``tx_merge`` of the port its command names.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``write``, ``write_index``, ``write_data``
     - 1, 9, 32
     - ``INJECT_DATA`` word, dropped while the buffer is busy
   * - ``command``, ``command_word``
     - 1, 32
     - ``INJECT_CMD`` written
   * - ``status``
     - 3
     - ``INJECT_STATUS``
   * - ``out_valid``, ``out_ready``
     - 4 each
     - port k in bit k; only the named port's valid is ever high
   * - ``out_data``, ``out_last``, ``out_empty``
     - 32, 1, 2
     - shared by the four ports
   * - ``ev_sent``
     - 4
     - ``CNT60`` to ``CNT63``, given when the last word is taken

An accepted command makes the buffer busy. Words are then read ahead from the
EBR into a four-entry queue, at most three held or in flight, so the frame
goes out at one word per cycle for as long as the port is ready, with no gap
once it has started. When the port's ready falls, the queue has room for
every read in flight. The buffer is free again in the cycle after its last
word is taken.

``tx_merge`` sits in front of each MAC's ``tx_*`` input. It has a data input
(``in_*``, from ``nru_encap`` for a DU port, tied off for the N3 port) and an
inject input (``inject_*``). The owner of the port is a register, so the data
path passes through one multiplexer level and gains no cycle. A second
register tracks whether a frame is part way through. The owner changes only
at a frame boundary: to the inject input when it is valid, and back to the
data input after the injected frame's last word. A waiting injected frame
therefore goes out after at most the data frame that has started, and a data
frame waits for at most one injected frame (1,518 bytes, 12.3 µs at line
rate). The multiplexer does not change the words, so it adds no gap to a
frame whose source has none.

Host port (``host_port``)
-------------------------

``host_port`` runs the QSPI target in the ``qspi_sck`` domain and the
registers in ``clk_pkt``. Table commands go out on one table bus.

.. list-table:: Ports other than configuration and table bus
   :header-rows: 1

   * - Port
     - Width
     - Notes
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io_i``
     - 1, 1, 4
     - from the pins
   * - ``qspi_io_o``, ``qspi_io_oe``
     - 4, 1
     - ``qspi_sck``; the enable is high from clock 21 of a read until CS_N rises
   * - ``reset_n``
     - 1
     - the card reset pin, used as an asynchronous reset in ``qspi_sck``
   * - parameter ``IO_REGISTERS``
     -
     - 1 in the chip: the read nibble leaves from OFS1P3DX I/O registers; 0
       for out-of-context runs
   * - ``clk_pkt``, ``rst_pkt``, ``por_pkt``
     - 1
     -
   * - ``rst_mdio``
     - 2
     - copies of ``rst_pkt`` for the left and right MDIO masters
   * - ``irq_n``
     - 1
     - low while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a bit
   * - ``now_us``
     - 32
     - ``TIME_US``
   * - ``soft_rx``, ``soft_tx``, ``soft_sdram``
     - 4, 4, 1
     - levels of ``SOFT_RESET[8:0]``
   * - ``soft_pkt``
     - 1
     - one-cycle pulse on a write of ``SOFT_RESET[16]``
   * - ``pll_lock``
     - 1
     - asynchronous, synchronized inside
   * - ``phase_step``, ``phase_dir``
     - 1
     - one-cycle step pulse and the direction it applies to (1 earlier)
   * - ``rx_alive``, ``sdram_ready``, ``sdram_down``, ``du_frozen[3:1]``
     - 4, 1, 1, 3
     - ``STATUS`` inputs
   * - ``du_busy[3:1]``, ``du_freeze_req[3:1]``
     - 3
     - supervision, see below
   * - ``ev``
     - 128
     - counted events
   * - ``punt_pop``, ``punt_read``, ``punt_done``, ``punt_rdata``, ``punt_head``
     - 1, 1, 1, 32, 32
     - to and from ``punt_buffer``, strobes registered once
   * - ``punt_committed``
     - 1
     - sets ``IRQ_STATUS[10]``
   * - ``inject_write``, ``inject_command``, ``inject_status``
     - 1, 1, 3
     - to and from ``inject_buffer``, strobes registered once
   * - ``buffer_index``, ``buffer_wdata``
     - 9, 32
     - word index and data of the strobes above, held with them
   * - ``mdc_left``, ``mdio_left_o``, ``mdio_left_oe``, ``mdio_left_i``
     - 1
     - left MDIO master; ``mdio_left_i`` is synchronized inside
   * - ``mdc_right``, ``mdio_right_o``, ``mdio_right_oe``, ``mdio_right_i``
     - 1
     - right MDIO master
   * - ``phy_reset_left_n``, ``phy_reset_right_n``
     - 1
     - from ``PHY_RESET``
   * - ``rx_delay_target``
     - 28
     - ``RXk_DELAY[6:0]`` of port k in ``[7k+6:7k]``, cleared to 66 by
       ``por_pkt`` alone
   * - ``rx_delay_applied``, ``rx_delay_busy``, ``rx_delay_limit``
     - 28, 4, 20
     - read back in ``RXk_DELAY[20:8]``, from ``mac_rgmii_io`` k

.. list-table:: Table bus (``clk_pkt``)
   :header-rows: 1

   * - Signal
     - Width
     - Notes
   * - ``tb_valid``
     - 1
     - one-cycle command strobe
   * - ``tb_table``
     - 4
     - 1 cuckoo, 2 session records, 3 bearer, 4 UE key, 5 DU TEID, 6 DU command
   * - ``tb_op``
     - 4
     - see ``interface.rst``
   * - ``tb_addr``
     - 16
     -
   * - ``tb_wdata``
     - 256
     - ``TBL_DATA0`` in ``[31:0]``
   * - ``tb_done``, ``tb_status``, ``tb_rdata``
     - 1, 3, 256
     - from the addressed unit; the others hold 0, so the host port ORs them

``tb_table``, ``tb_op``, ``tb_addr`` and ``tb_wdata`` hold still from
``tb_valid`` until the answer. The addressed unit answers every command exactly
once, with ``tb_status`` and ``tb_rdata`` valid in its one-cycle ``tb_done``,
and within 2^22 cycles. After that the host port gives up with result 4, so a
later answer would be taken for the next command. ``tb_rdata`` is used only for
op 3 and op 5 with status 0.

Register access
~~~~~~~~~~~~~~~

``qspi_target`` decodes a transfer in the ``qspi_sck`` domain. Its framing
flops are cleared asynchronously while ``qspi_cs_n`` is high or ``reset_n`` is
low, so every transfer starts from a clean state although the clock stops
between transfers. A complete request (a read address, or a write address with
one data word) is held in ``qspi_sck`` flops and handed over with a toggle.
``host_link`` synchronizes the toggle into ``clk_pkt``, captures the request,
runs it against the register block and answers with an acknowledge toggle,
the read data and two flags (valid, write dropped). The answer is held until
the next request, which cannot come before ``qspi_cs_n`` has risen.

The target compares the synchronized acknowledge with its request toggle on
clock 21 and takes the answer only if they match. It also requires them to
match at clock 6, before the new request, so an acknowledge that is stuck
because ``clk_pkt`` has stopped gives 0xA0 and never stale data. At 50 MHz the
answer has 15 periods (300 ns) from clock 6. The ``clk_pkt`` side needs at most
3 cycles to see the toggle and answers a register read 5 cycles later, a
``PUNT_DATA`` read 7 cycles later and a counter read 10 cycles later (156 ns
in all), and the acknowledge needs 2
``qspi_sck`` periods to cross back.

While ``rst_pkt`` is high, and for 64 cycles after its release while the
counter and shadow memories are cleared, ``host_link`` answers every request at
once with valid low. The acknowledge follows the request toggle, which is how
the toggle receiver reloads, so the host reads 0xA2 and the first request after
the reload is served normally. A write answered this way sets the dropped flag,
which the next served read reports and clears. ``por_pkt`` clears the flag and
the toggle state. A soft reset of ``clk_pkt`` is requested by a write of
``SOFT_RESET[16]``, which is acknowledged before ``reset_ctrl`` asserts
``rst_pkt``. The ``SOFT_RESET[8:0]`` levels, the ``SDRAM_PHASE`` count,
``PHY_RESET`` and ``RXk_DELAY[6:0]`` are cleared only by ``por_pkt``, so a
reset of ``clk_pkt`` neither releases nor asserts the resets of the other
domains and does not move the receive delays.

The configuration words 0x010 to 0x04F are read back from a copy in one EBR,
which is cleared after every reset of ``clk_pkt`` and written with only the
defined bits of each register.

.. list-table:: Crossings of the host port
   :header-rows: 1

   * - Signals
     - From, to
     - Through
     - Rule
   * - ``req_toggle``
     - ``qspi_sck``, ``clk_pkt``
     - ``cdc_sync`` ``cdc_req_toggle``
     -
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - ``qspi_sck``, ``clk_pkt``
     - ``host_capture`` ``cdc_request``
     - still for at least 8 ``qspi_sck`` periods after the toggle, taken the
       cycle the synchronized toggle changes
   * - ``ack_toggle``
     - ``clk_pkt``, ``qspi_sck``
     - ``cdc_sync`` ``cdc_ack_toggle``
     -
   * - ``resp_valid``, ``resp_dropped``, ``resp_data``
     - ``clk_pkt``, ``qspi_sck``
     - ``qspi_readout`` ``cdc_response``
     - still until the next request, taken on clock 21 only if the
       acknowledge matches
   * - ``pll_lock``, ``mdio_left_i``, ``mdio_right_i``
     - pins, ``clk_pkt``
     - ``cdc_sync``
     -
   * - ``qspi_cs_n``, ``reset_n``
     - pins, ``qspi_sck``
     - asynchronous clear
     - ``qspi_sck`` is stopped when either is released

Event counters
~~~~~~~~~~~~~~

The counters sit in banks of 32, one EBR each. Counters 0 to 95 have three
banks. Counters 96 to 127 have no source, so their bank is left out
(``counter_bank`` parameter ``BANKS`` = 3) and they read 0. Each event bit
feeds a pending count of three bits (0 to 7) in flops. In each EBR a sweep visits
one counter per cycle, takes its pending count, reads the word and writes it
back increased two cycles later, so no word is read while its own update is in
flight. The first sweep after a reset writes the pending count alone, which
clears the memory. A host counter read stops every sweep, waits until no write
is in flight and reads the word in one access, 4 cycles in all. The banks run
side by side, so adding a bank leaves the sweep at 32 cycles.

A counter is visited at least once every 36 cycles: 32 for the sweep and 4 for
a host read, of which at most one falls between two visits, because host reads
are at least 32 ``qspi_sck`` periods apart. A source that pulses at most once
every 7 cycles gives at most 6 events in 36 cycles, which the pending count
holds. The operations of bearer_ctx come at that rate, so a run of commits
after a burst of reserves is the fastest source. A two-bit count, which holds
only 3, loses commits in such a run (``r5_window_cap_12bit``). Every unit must
keep each ``ev`` bit to one pulse in 7 cycles. Frame events come at most once
per minimum frame (56 cycles), so they have a wide margin. An event that
finds its pending count at 7 is lost and sets ``IRQ_STATUS[9]``.

Supervision
~~~~~~~~~~~

DU k's timer runs while ``du_busy[k]`` is high and ``DUk_REPORT_INTERVAL`` is
not 0. It counts ``TIME_US`` ticks and restarts on every valid report of DU k
(``ev[27+k]``). It is held at its start while ``du_busy[k]`` is low or
``du_frozen[k]`` is high. When three intervals pass without a restart, it gives one
``du_freeze_req[k]`` pulse and sets ``IRQ_STATUS[k-1]``, then waits for a
restart. Because ticks are whole microseconds, the pulse comes between 3I - 1
and 3I µs after the last restart for an interval of I µs.

Configuration and time base
---------------------------

``host_port`` drives every RW configuration register of ``interface.rst`` as a
level in ``clk_pkt`` named ``cfg_`` plus the register name in lower case
(``cfg_n3_ip``, ``cfg_report_teid_base``, ``cfg_stall_timeout``). The per-DU
registers are packed three wide with DU k in the k-th slice counted from 1
(``cfg_du_src_ip[31:0]`` is DU 1, ``[63:32]`` DU 2, ``[95:64]`` DU 3), and the
two MAC words are joined into one 48-bit field (``cfg_du_dst_mac[47:0]`` for
DU 1). It also drives ``now_us[31:0]``, the microsecond count of ``TIME_US``,
which every unit uses as its time base.

The event inputs of the host port are one 128-bit vector ``ev[127:0]``, bit i
counting into ``CNT<i>``. ``hirta_top`` wires each unit's ``ev_*`` outputs to
the bits of the counter table.
