SDRAM budget
============

The controller (``sdram_ctrl``) drives one 32-bit SDR SDRAM at 125 MHz for
five client ports in ``clk_pkt``. It runs the part with burst length 1 and
closes every access with auto precharge on its last column, so an access of
1 to 64 words is one ACTIVE and one READ or WRITE per word. We chose burst
length 1 over full page for two reasons:

* a full-page burst cannot end with auto precharge, so every access would
  need a BURST TERMINATE and a PRECHARGE of its own;
* with one column per word, the ACTIVE of the next access can go in
  between two columns of the current one.

The port contract is in ``units.rst``.

Engine
------

The part is a 512 Mbit SDR SDRAM, 16 M words of 32 bits in 4 banks of 8,192
rows of 512 columns, with 3.3 V LVCMOS I/O and 8,192 refreshes in 64 ms
(``specification.rst``, section SDRAM). The card addresses it with BA[1:0],
A[12:0] for the row and A[8:0] for the column, and A10 selects auto precharge.
The figures a part must meet are collected under Part limits below.

The engine keeps a state machine per bank (open or closed, and the wait
before its next ACTIVE) and a queue of two accesses, each of which counts the
age of the bank it has opened. Slot A owns the column commands. Slot B opens its own bank by taking one column slot from A, so by
the time A ends, B is past tRCD and its first column follows A's last. Every
access ends with its bank closed, so B can only wait on a bank when it goes
to the bank that A has just used.

.. list-table:: SDRAM figures used by the engine (assumed, typical CL3 part)
   :header-rows: 1

   * - Figure
     - Value
     - Clocks at 125 MHz
   * - tRCD, tRP
     - 20 ns
     - 3
   * - tWR
     - 14 ns
     - 2
   * - tRAS
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 8
   * - tRRD
     - 14 ns
     - 2
   * - tRFC
     - 70 ns
     - 9
   * - tMRD
     -
     - 2
   * - Refresh
     - 8,192 in 64 ms
     - one every 960 clocks
   * - Power-up wait
     - 200 µs
     - 25,000

A READ with auto precharge is taken to start its precharge one clock after
the command, so the last READ of an access is issued no earlier than 5 clocks
after its ACTIVE. The last WRITE goes no earlier than 4 clocks after it. The
refresh timer runs free at 960 clocks (7.68 µs), so a refresh held back
behind the accesses in flight does not delay the next one, and 8,192 still
fit in 63 ms.

The init sequence is the usual one: the power-up wait with DQM high, PRECHARGE
ALL, two AUTO REFRESH and LOAD MODE REGISTER with 0x030 (CL3, sequential,
burst length 1). A controller reset runs all of it again.

Cycles per access
-----------------

With the banks interleaved, an access of n words holds the command bus for
``max(n, 3) + 2`` clocks: its ACTIVE, its n columns, and the one or two
clocks that the tRAS rule and the queue add to short accesses. A WRITE that
follows a READ waits 5 clocks after the last READ (see the I/O timing below),
which costs 4 clocks per change of direction. A READ can follow a WRITE
without a gap. An access that goes to the bank just used waits for it to
close.

.. list-table:: Cycles per access
   :header-rows: 1

   * - Access
     - Words
     - Interleaved
     - Measured
     - Same bank, ACTIVE to ACTIVE
   * - Ring entry or run-history record, read
     - 2
     - 5
     - 4.5
     - 9
   * - Ring entry or run-history record, write
     - 2
     - 5
     - 10 on port 0 alone
     - 9
   * - Trim read (eight entries)
     - 16
     - 18
     - 17
     - 22
   * - Run-history read
     - 32
     - 34
     - 33
     - 38
   * - Slot write at 64-byte frames
     - 6
     - 8
     - 9
     - 13
   * - Slot grant, read
     - 64
     - 66
     - 65
     - 70
   * - Slot grant, write
     - 64
     - 66
     - 67, 68 after a read
     - 71

The measured column is the spacing of the ACTIVEs with the arbiter and the
engine alone in a bench outside the repository, fed one kind of access back to
back on rotating banks, refresh left out. A write waits two clocks after the
write before it for its first data word, which the turnaround after a read
overlaps, so a 64-word write takes 67 clocks after a write and 68 after a
read. Two-word writes on port 0 alone take 10 clocks, because a port 0 request
reaches the head of its crossing only once the data of the write before it has
gone (section Arbiter order). Other ports' accesses go in between, so this is
port 0's own rate and not the engine's.

Access and bit budget
---------------------

We budget line rate on N3 at each frame size, with 2,048 bearers each
reporting every millisecond (2.048 M reports per second). The counts per
packet are:

* SDU = frame − 62 bytes (Ethernet 14, IPv4 20, UDP 8, GTP-U 8 with its
  optional 4 and the PDU session container 4, FCS 4);
* PDU = SDU + 3 (12-bit PDCP header and SDAP header);
* slot write: the 16-byte header and the PDU, in grants of up to 64 words;
* ring entry write, 2 words;
* ring read at dequeue, 2 words, and slot read of the PDU from word 4;
* trim reads: a report moves window low at most once per packet, and the
  walker reads eight entries per access, so at most ``min(reports, packets)
  + packets / 8`` accesses a second, 2 words per packet trimmed;
* resends, a tenth of the packets, each taken as a lost range of its own:
  a ring read, a slot read, two run-history records written (2 words each)
  and one run-history read (32 words);
* refresh, 128,000 a second at up to 20 clocks each (closing the last bank,
  the command, tRFC, and a tRCD that the next access cannot hide), 2.6 M
  clocks a second;
* 4 clocks of turnaround for every write grant, as if each followed a read.

.. list-table:: Per packet
   :header-rows: 1

   * - Frame (bytes)
     - Packets (M/s)
     - Slot write (words, grants)
     - Slot read (words, grants)
     - Accesses
     - Words
     - Clocks
   * - 64
     - 1.488
     - 6, 1
     - 2, 1
     - 5.62
     - 18.0
     - 42.8
   * - 128
     - 0.845
     - 22, 1
     - 18, 1
     - 5.62
     - 51.6
     - 75.3
   * - 256
     - 0.453
     - 54, 1
     - 50, 1
     - 5.62
     - 118.8
     - 142.5
   * - 512
     - 0.235
     - 118, 2
     - 114, 2
     - 7.72
     - 253.2
     - 285.1
   * - 1,518
     - 0.081
     - 369, 6
     - 365, 6
     - 16.12
     - 780.3
     - 845.0

.. list-table:: Per second, against 125 M clocks and 4.0 Gb/s
   :header-rows: 1

   * - Frame (bytes)
     - Accesses (M/s)
     - Data (Gb/s)
     - Clocks (M/s)
     - Budget
     - Measured busy
   * - 64
     - 8.37
     - 0.86
     - 66.3
     - 53%
     - 54%
   * - 128
     - 4.75
     - 1.39
     - 66.2
     - 53%
     - 51%
   * - 256
     - 2.55
     - 1.72
     - 67.1
     - 54%
     - 51%
   * - 512
     - 1.82
     - 1.90
     - 69.6
     - 56%
     - 54%
   * - 1,518
     - 1.31
     - 2.03
     - 71.3
     - 57%
     - 54%

At 64-byte frames the load is in accesses (8.4 M a second, 0.86 Gb/s) and at
1,518 bytes it is in bits (2.03 Gb/s, 51% of the raw rate). Every size stays
near 55% of the SDRAM clocks. The measured column comes from a development
testbench outside the repository, which issues every stream above at its rate
for 100 µs. Busy counts the clocks in which an access is queued or in the
engine. No stream fell more than 0.15 µs behind its schedule at any size.

The crossings set two more limits. Read data goes to ``clk_pkt`` through
one crossing at one word per ``clk_pkt`` clock, 83.3 M words or 2.67 Gb/s,
against 1.1 Gb/s of reads in the budget. Each of ports 1 to 4 has a request
crossing of two entries of its own, so the arbiter sees every port's oldest
request at once.

The budget above is the load we expect. A bypassed PDU reads no slot, so its
slot read is counted here although it never happens.

Capacity
--------

The controller has 125 M clocks a second. Refresh takes at most 20 clocks in
every 960, 2.60 M clocks a second, which leaves 122.4 M clocks for accesses.
We charge each access its interleaved figure from the table above,
``max(n, 3) + 2`` clocks, and a write 4 clocks more for the turnaround, as if
it followed a read:

* a 64-word read grant 66 clocks and a 64-word write grant 70;
* a ring entry or run-history record 5 clocks read and 9 written;
* a trim read of eight entries 18 clocks, a run-history read 34.

These charges are at or above the engine's measured figures above, where
the 10 clocks of back-to-back port 0 writes are port 0's own rate. An access
to the bank just used costs up to 4 clocks more.
Slot ``n`` is in bank ``n mod 4`` and consecutive grants mostly belong to
different ports, so that case is rare under load. We do not charge it, and
the charges stand one to three clocks above the measured figures for every
64-word grant.

At the budget's mix the capacity is 16.1 M accesses a second (1.65 Gb/s) at
64-byte frames and 2.34 M accesses a second (3.62 Gb/s) at 1,518 bytes,
against the 8.37 M and 1.31 M that the budget needs. The requirements' 70%
efficiency (2.8 Gb/s) is therefore cautious for large frames and far too
generous for small ones, where the load is in accesses and not in bits.

Two more limits apply whatever the clocks: the read crossing's 83.3 M words
a second, and the DU wires, each of which carries at most one frame of
L + 8 bytes per (L + 28) × 8 ns.

Discard timer
-------------

A discard step reads its bearer's ring entries through the trim walker, in
accesses of up to eight entries on port 0 (specification, section PDCP
discard timer). Its discard part is at most eight entries, so a step makes one
access, or two when its entries cross a group of eight, and reads entries
behind the first one that has not expired within that access only. A
discarded PDU needs no trim read of its own, because the step's read releases
it. The accesses the discard timer adds are:

* per step, one read of 2 to 16 words, 5 to 18 clocks. An entry that is
  discarded would have cost a share of a trim read in the budget above, which
  the step takes over;
* an early step, when the ageing RAM's stamp is older than the front after a
  report, at most once per bearer per timer period: 2,048 bearers and a 10 ms
  timer give 0.205 M reads of 2 words, 1.0 M clocks a second;
* a frame without a PDU writes a run-history record (2 words, 9 clocks) when
  flushed is not the COUNT of the bearer's previous frame + 1, and reads no ring
  entry and no slot.

At 64-byte frames in the worst mix of the operation budget (specification,
section PDCP discard timer: DU 1's every PDU sent once and then discarded, each
step followed by a frame without a PDU), DU 1 has 0.744 M steps and 0.596 M
frames without a PDU a second. Its PDUs still take their slot write, ring
entry write, ring read and slot read. The steps cost at most 0.744 M × 18 =
13.4 M clocks, the records 0.596 M × 9 = 5.4 M clocks and the early steps of
DU 2's bearers 1.0 M clocks, against DU 1's share of the trim reads that they
replace (one read of one entry per PDU, 0.744 M × 5 = 3.7 M clocks). The load
rises from 66.3 M to at most 82.4 M clocks a second (66%), below the capacity
derived below.

A bearer whose DU is silent sends nothing, so each of its PDUs costs its slot
write, its ring entry write and its share of a step, at most 36 clocks against
the 42.8 of a PDU that is sent.

Loss
----

A DU that loses a fraction p of its frames loses resends at the same rate,
so the card resends p / (1 − p) frames for every packet, 0.111 at p = 10%.
The budget charges every resend as a lost range of its own: a ring read, the
slot read, two run-history records and one run-history read. That is 5
accesses and 62 clocks at 64 bytes, and 10 accesses and 434 clocks at
1,518 bytes. Without resends a packet takes 36.6 clocks at 64 bytes and
801.6 clocks at 1,518 bytes.

.. list-table:: Highest DU frame loss at N3 line rate
   :header-rows: 1

   * - Frame (bytes)
     - Clocks per packet available
     - Resends per packet at most
     - Loss, SDRAM clocks
     - Loss, read crossing
     - Loss, three DU wires
   * - 64
     - 82.3
     - 0.74
     - 42%
     - 58%
     - 64%
   * - 1,518
     - 1,506
     - 1.62
     - 62%
     - 62%
     - 66%

The SDRAM therefore carries line rate up to a loss of 42% at 64-byte frames
and 62% at 1,518 bytes. Stall resends, which repeat a COUNT that a report
also names, come on top of p / (1 − p). The 64-byte loss run, whose DU
models lose about a tenth, resends about a fifth more than p / (1 − p)
(``rates.rst``, Loss under load), and with resends a fifth above
p / (1 − p) the limit at 64 bytes is 38%.

At 64 bytes bearer_ctx reaches its 11.9 M operations a second at about the
same point. ``loss_rate_64`` used 10.39 M against 10.05 M without loss, about
1.7 operations per resend, so the 1.85 M left without loss allow about
1.06 M resends a second, 0.71 per packet or a loss of 42%. The lost-range
queue and the report intake are not part of this limit.

The requirements give the SDRAM 2.8 Gb/s against 1 Gb/s written, 1 Gb/s read
and a tenth more for resends and descriptors. The budget takes that tenth as
a tenth of the packets resent and counts the descriptors in full. A
10% loss and the tenth agree in bits but not in accesses:

* at 1,518 bytes the card writes 0.97 Gb/s and reads 0.96 Gb/s. A 10% loss
  adds 0.12 Gb/s of resends and the descriptors 0.02 Gb/s, together 0.13 of
  the 0.19 Gb/s that a tenth of the writes and reads allows, and
  ``loss_rate_1518`` moved 1.53 of the 2.03 Gb/s (``rates.rst``);
* in accesses the descriptors alone (ring entry write, ring read, trim) are
  3.1 of the 15.1 accesses per packet at 1,518 bytes and 3.1 of 5.1 at
  64 bytes, before any resend;
* a 10% loss needs 11.1% of the packets resent, not 10%, so even with the
  descriptors counted in full the budget's 16.12 accesses per packet at
  1,518 bytes become 16.24.

In the loss runs of 4258fe7 ``loss_rate_1518`` took 13.20 accesses per
packet and 1.07 M a second, against 16.12 and 1.31 M. A PDU that goes out
through the idle-port bypass needs no ring read and no slot read, so only
resends and PDUs for busy ports read their slots:

.. list-table:: Accesses per packet in the loss runs of 4258fe7, budget against measured
   :header-rows: 1

   * - Access
     - 64 bytes, budget
     - 64 bytes, measured
     - 1,518 bytes, budget
     - 1,518 bytes, measured
   * - slot write grants
     - 1
     - 1.000
     - 6
     - 6.001
   * - ring entry writes
     - 1
     - 1.000
     - 1
     - 1.001
   * - ring reads (dequeue, resend, trim)
     - 2.225
     - 1.727
     - 2.225
     - 1.567
   * - run-history writes
     - 0.2
     - 0.225
     - 0.2
     - 1.098
   * - run-history reads
     - 0.1
     - 0.097
     - 0.1
     - 0.087
   * - slot read grants
     - 1.1
     - 0.857
     - 6.6
     - 3.441
   * - all
     - 5.625
     - 4.906
     - 16.125
     - 13.195
   * - clocks, refresh included (M/s)
     - 66.3
     - 60.9
     - 71.3
     - 55.5

The first frame of a bearer after install always starts a run-history record
(``no run`` in the context, ``units.rst``). The 1,518-byte run sends 1,790
packets to 2,048 bearers, so every packet is its bearer's first and writes a
record, one per packet, and each resend writes one more. Where every PDU
reads its slot, as on the RTL without the bypass (73957bf), these records
take the run to 16.87 accesses per packet, over the budget. We keep the
requirements' tenth as the sizing figure. What decides whether the card
carries a loss is the capacity, and at 10% loss the loss runs take 49% and
44% of the clocks (``rates.rst``).

Each loss case charges every access the SDRAM model sees as above, adds 20
clocks for every REFRESH, and fails when a 5 ms slice or the window needs
more than 125 M clocks a second or reads more than 83.3 M words a second
(``rates.rst``).

Arbiter order
-------------

The arbiter in ``clk_125`` makes a grant only when the engine can load it in
the next clock, that is while slot B is free. A request therefore never waits
behind a choice made before it arrived, and at most two accesses of any
class are ahead of it: the one on the column bus and the one opening its
bank. The choice itself is registered a clock ahead of the grant. At each
grant the order is:

#. port 0 (ring, trim and run-history accesses);
#. builder writes;
#. slot reads (refills), in turn between ports 2 to 4.

Port 0 can hold the engine for at most 180 clocks (1.44 µs) in one burst: 7
reads of 96 words in all, with their ACTIVEs, and 14 two-word writes. After
that it waits for bearer_ctx to take its words at one a ``clk_pkt`` cycle.
A port 0 write keeps its data at the head of the shared crossing until the
engine takes it, so the next port 0 request is not seen before then, and the
other ports get grants in between.

Builder writes
--------------

A builder write request waits for at most the two accesses ahead of it
(70 clocks each), a refresh (20 clocks) and one port 0 burst (180 clocks),
340 clocks or 2.72 µs. The cipher makes at most one word per ``clk_pkt``
cycle, 227 words in that time. The 512-word write buffer then holds at most
the 64 words of the chunk being filled, the 64 of the grant being written
and those 227, 355 words in all.

While a write request is always pending, every grant that port 0 leaves goes
to the builder, 64 words per 70 clocks. At 1,518 bytes, with three ports
draining and a tenth of their frames resent, port 0 takes 4.7 M clocks a
second and refresh 2.6 M, which leaves more than 106 M words a second against
the cipher's 83.3 M. The backlog falls, so the buffer never fills and the
cipher never waits for the SDRAM.

Three ports draining at once
----------------------------

The heaviest mix is three DU ports sending backlog back to back at wire rate
while N3 runs at line rate, with port 0 bursts and refresh. Each DU frame
takes its ring read, its slot read and a share of a trim, and each N3 packet
its slot write and ring entry write.

.. list-table:: Three DU ports at wire rate and N3 at line rate
   :header-rows: 1

   * - Frame (bytes)
     - DU frames per port (k/s)
     - DU reads (M clocks/s)
     - Builder (M clocks/s)
     - All, with refresh (M clocks/s)
     - Read words (M/s)
     - DU rate share
   * - 64
     - 1,359
     - 63.7
     - 31.2
     - 97.5 (78%)
     - 24.5
     - 100%
   * - 128
     - 801
     - 73.6
     - 31.2
     - 107.5 (86%)
     - 52.9
     - 100%
   * - 256
     - 440
     - 82.7
     - 31.2
     - 116.5 (93%)
     - 71.3
     - 100%
   * - 512
     - 232
     - 89.3
     - 32.7
     - 124.6 (99.7%)
     - 81.9
     - 100%
   * - 1,518
     - 80.9
     - 94.0
     - 33.6
     - 130.3 (104%)
     - 89.5
     - 93%

At 1,518 bytes the raw rate is already nearly spent before any ACTIVE,
turnaround or refresh. The three wires take 89.5 M words a second of slot,
ring and trim reads and the builder writes 30.2 M, together 119.7 M words
or 3.83 Gb/s of the 4.0 Gb/s raw (96%). Refills come last, so the three
ports' reads share what the builder and refresh leave, 88.8 M of the 94.0 M
clocks they ask for (94%), and the read crossing passes 83.3 M of the 89.5 M
words (93%), which is the tighter limit.

No frame underruns. The TX FIFO starts a frame only when its last word is
in, so a slow refill delays the start and lengthens the gap before it. At
93% each port sends 75.3 k frames a second instead of 80.9 k, and a
12.37 µs wire slot becomes 13.3 µs on average. A port 0 burst delays the
next frame of each port by at most 1.44 µs. The three ports together still
send 2.8 times the N3 packet rate, so the backlog drains and the mix does
not last. At 512 bytes and below the mix fits, at 512 bytes with 0.3% to
spare.

I/O timing
----------

Commands, address and write data leave from the I/O registers on
``clk_125``. The SDRAM CLK pin is ``clk_sdram`` through an ODDRX1F inside
``sdram_ctrl``, lagging ``clk_125`` by φ (4.0 ns nominal). A command
launched at a ``clk_125`` edge is sampled by the SDRAM at the ``clk_sdram``
edge φ later. Read data of a READ launched at edge 0 is captured by the
input register at ``clk_125`` edge 4 (32 ns, CL + 1) and reaches the fabric
one clock later. The ECP5 figures below are those of nextpnr's timing model
for speed grade 8 at LVCMOS33. They, the SDRAM figures and the board figures
are assumed and must be checked against the ECP5 family data sheet, section
External Switching Characteristics, the SDRAM data sheet and the routed
design.

.. list-table:: Assumed figures (ns)
   :header-rows: 1

   * - Figure
     - Min
     - Max
   * - ``clk_125`` to pad, output register
     - 2.84
     - 3.21
   * - ``clk_sdram`` to pad, ODDRX1F
     - 2.56
     - 2.94
   * - ``clk_125`` to pad, output enable register
     - 2.88
     - 3.31
   * - Pad to input register
     - 0.92
     - 0.97
   * - Input register setup, hold
     - 0.32, 0.26
     -
   * - Skew between ``clk_125`` and ``clk_sdram`` at the I/O
     - −0.30
     - 0.30
   * - Trace, each way
     - 0.30
     - 0.50
   * - CLK trace against the other SDRAM nets
     - −0.10
     - 0.10
   * - SDRAM input setup tIS, hold tIH
     - 1.5, 0.8
     -
   * - SDRAM access time tAC (CL3), output hold tOH
     - 5.4, 2.7
     -
   * - SDRAM output to high impedance tHZ
     -
     - 5.4

Write setup and hold at the SDRAM:

* setup: φ + 2.56 − 0.30 − 3.21 − 0.10 − 1.5 ≥ 0, so φ ≥ 2.55 ns;
* hold: 8 + 2.84 − φ − 2.94 − 0.30 − 0.10 − 0.8 ≥ 0, so φ ≤ 6.70 ns.

Read capture at ``clk_125`` edge 4. The data is valid at the FPGA pad from
φ + 2.94 + 0.30 + 0.50 + 16 + 5.4 + 0.50 = φ + 25.64 ns until
φ + 2.56 − 0.30 + 0.30 + 24 + 2.7 + 0.30 = φ + 29.56 ns, so:

* setup: φ + 25.64 + 0.97 + 0.32 ≤ 32, so φ ≤ 5.07 ns;
* hold: φ + 29.56 + 0.92 ≥ 32 + 0.26, so φ ≥ 1.78 ns.

Both hold for 2.55 ns ≤ φ ≤ 5.07 ns. In 250 ps steps that is 2.75 ns to
5.00 ns, ten settings, or −5 to +4 steps from the nominal 4.00 ns. The
nominal setting keeps 1.45 ns to the write setup limit and 1.07 ns to the
read setup limit. Above 5.07 ns reads need a later capture edge (``CAPTURE``
in ``sdram_engine``), and below 2.55 ns no capture edge helps the writes.

The DQ turnaround follows from the same figures. After a READ launched at
edge 0 the SDRAM releases DQ by φ + 2.94 + 0.30 + 0.50 + 24 + 5.4 =
φ + 33.1 ns at its pins. A WRITE launched at edge 5 drives them from
40 + 2.88 + 0.30 = 43.2 ns, which is later for any φ below 10 ns, while edge 4
would need φ below 2.0 ns. The first WRITE therefore goes 5 clocks after the
last READ. The FPGA releases DQ 3.3 ns after the edge that follows a WRITE,
long before the SDRAM drives data for a READ launched at that edge.

The development testbench checks these windows with the typical figures
(3.0 ns output, 2.75 ns ODDRX1F, 0.5 ns traces, 0.95 ns to the input
register). It passes from φ = 1.75 ns to 5.50 ns and fails at 1.50 ns
(command setup at the SDRAM) and 5.75 ns (read setup at the input register),
as the arithmetic with those figures predicts (1.75 ns to 5.58 ns). The
top-level testbench checks them with the minimum and maximum figures
(``testbench.rst``, Board figures). The routed I/O delays of the full design
have not been read yet.

Part limits
-----------

No part has been chosen. The board designer picks one that meets every limit
below at 125 MHz and CL3. The clock counts are fixed in ``sdram_engine``, so a
part must not need more than the count allows. The I/O figures are those the
working range of ``clk_sdram`` was derived from. A part that is slower in
any of them narrows that range, and the I/O timing above must then be worked
again with its figures.

.. list-table:: Limits a part must meet
   :header-rows: 1

   * - Figure
     - Engine
     - Limit
   * - organisation, I/O
     - 4 banks, 13 row and 9 column address bits, 32 DQ, 4 DQM
     - 512 Mbit x32 SDR, LVCMOS 3.3 V
   * - CAS latency at 8 ns clock
     - CL3 (mode 0x030)
     - CL3 supported at 125 MHz or faster
   * - tRCD, tRP
     - 3 clocks
     - 24 ns or less
   * - tRAS (minimum)
     - 6 clocks
     - 48 ns or less
   * - tRC
     - 8 clocks
     - 64 ns or less
   * - tRFC
     - 9 clocks
     - 72 ns or less
   * - tWR, tRRD
     - 2 clocks
     - 16 ns or less
   * - tMRD
     - 2 clocks
     - 2 clocks or less
   * - refresh
     - one AUTO REFRESH every 960 clocks (7.68 µs)
     - 8,192 in 64 ms, or fewer
   * - power-up wait
     - 200 µs with DQM high, then PRECHARGE ALL and two AUTO REFRESH
     - 200 µs or less
   * - tAC (CL3), tHZ (CL3)
     -
     - 5.4 ns or less
   * - tOH
     -
     - 2.7 ns or more
   * - tIS, tIH
     -
     - 1.5 ns and 0.8 ns or less

The testbench's SDRAM model checks the card against these clock counts, the
refresh interval and the I/O figures (``testbench.rst``, Board figures). It
checks the init order but not tMRD or the length of the power-up wait. The
board rules that the I/O timing
assumes, trace delays and the CLK match, are listed in ``pins.rst``.
