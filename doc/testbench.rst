Top-level testbench
===================

The testbench runs the real top level, ``rtl/hirta_top.v``, in Verilator
with a model of the board around it, and checks everything the card does
against the reference model of ``refmodel/``. The board is the 25 MHz
oscillator, four RGMII PHYs with drifting receive clocks, their two MDIO
buses, the 64 MB SDRAM with its timing and area checks, and the QSPI host.
The peers of ``tb/proto`` play the core and the three DUs: the core builds
the N3 G-PDUs, each DU checks
its DL USER DATA frames, finds NR-U SN gaps, deciphers and delivers the
SDUs in order, and sends its DL DATA DELIVERY STATUS reports.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/sim/harness.*``
     - Verilator top level, event queue, reset pin, blocking QSPI access
   * - ``tb/sim/rgmii_phy.*``
     - one PHY: receive clock at 125 MHz with its own drift, RGMII receive
       symbols, decoding of TXD with preamble, FCS and TX_ER checks, a
       receive clock that can be lost and restarted at a new phase and
       frequency
   * - ``tb/sim/sdram_model.*``
     - 4 banks of 8,192 rows of 512 words, command decoding with setup,
       hold, tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC and refresh checks, read
       data window at the input register, DQ turnaround, access areas, a
       callback for every access
   * - ``tb/sim/slot_watch.*``
     - every slot access at the SDRAM pins, named by the bearer and COUNT
       of the slot header in its row
   * - ``tb/sim/bench.vlt``
     - Verilator configuration that keeps the card signals the harness
       forces or watches (see the rules below)
   * - ``tb/sim/mdio_phy.*``
     - one MDIO bus with its PHYs' Clause 22 management registers, frame,
       turnaround and MDC checks
   * - ``tb/sim/qspi_host.*``
     - SPI mode 0, four lines, 50 MHz, the framing of ``interface.rst``,
       transfers cut by CS_N or stopped with SCK high or low, a settable
       CS_N high time
   * - ``tb/sim/bench_top.*``
     - the glue: peers and model on one side, harness on the other
   * - ``tb/sim/cases_*.cpp``
     - the cases, each a ``HIRTA_CASE`` with a name, a summary and a smoke
       flag
   * - ``tests/cases/nea2_eea2_test_sets.txt``
     - the 128-EEA2 test data that ``r10_nea2_annex_c_through_top`` reads
   * - ``tb/units/tb_report_parser_counts.v``
     - report_parser alone in Icarus (``make units``, in CI): a foreign
       header answered 0 to 60 cycles after a report that the walk refuses,
       and a report refused on arrival swept across a long walk's refusal.
       Every refused report must count once in ``ev_report_bad`` and once
       in its group, and nothing else may count
   * - ``tb/units/tb_meta_abort.v``
     - bearer_meta, bearer_trim, bearer_tickets and bearer_freemap in Icarus
       (``make units``, in CI): an SDRAM abort at every cycle from 8 before
       the first word of a 16-word trim read to 4 after its last, for a trim
       job, an expired discard job and a discard job that stops. No release,
       unreserve or credit of the old read may follow the abort, the tickets
       and the walker must be empty after it, and a new job must walk and
       free exactly its own slots

The glue, ``TopBench``, feeds every event to the model at the moment the
card's ports show it:

* an N3 frame or a report at its last byte on RXD, taken from the PHY when
  the last FCS symbol is driven;
* a DU frame at its last byte on TXD, after the PHY has checked preamble,
  FCS and TX_ER;
* a register write at the end of its QSPI transfer, a register read with its
  value at the end of its transfer.

Every DU frame then goes to ``Card::check_frame`` and to the DU peer.
The model finds the bearer from the TEID and checks every header byte, the
NR-U SN, the retransmission and poll flags, and the PDU bit for bit, cipher
text included, against the PDU it built for the COUNT the frame carries. It
also checks that the frame was allowed to go (committed data, credit, the
window cap, lost ranges first). For a bearer with a discard timer it checks
the drop bounds of every SDU, DL Flush and its SN, and the frames without a
PDU (``refmodel/README.rst``, section Discard timer). Order across bearers is
free, so nothing is compared across bearers. The DU deciphers each PDU with its own key and the
glue matches every delivered SDU against the SDUs the core sent for that
bearer.

A periodic event, every microsecond of simulated time, makes the DUs' due
reports, collects deliveries and errors of the DUs and the model, and checks
IRQ_N against the model. It runs inside every blocking wait, so reports and
checks go on while a case waits for a register.

At the end of each case ``TopBench::finish`` waits until the core has sent
everything, every SDU that must arrive has arrived and no DU waits for a
resend, then reads all 128 counters and checks each one against the model.

Frames for the host are followed too. The model keeps every punted frame in
arrival order per port and checks each ``PUNT_HEAD`` and ``PUNT_DATA`` read
against them. It learns from those reads which punts found room, so the
punt-drop counters (56 to 59) are exact once a case has emptied the buffer.
A frame out of a port that equals the one waiting in the inject buffer is
checked against the model byte for byte and kept from the DU peer, and the
N3 PHY receives nothing else.

Board figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - PHY receive clocks
     - 125 MHz, each starting at a random offset within ±100 ppm and
       moving by up to ±2 ppm every 10 µs, clipped at ±100 ppm
   * - PHY transmit sampling
     - 2 ns after each TXC edge (the PHY's internal delay)
   * - QSPI clock
     - 50 MHz, two clock periods between transfers
   * - SDRAM I/O paths
     - the minimum and maximum figures of ``sdram_budget.rst`` (I/O timing):
       output register 2.84 to 3.21 ns, output enable 2.88 to 3.31 ns,
       ODDRX1F 2.56 to 2.94 ns, clock skew ±0.30 ns, traces 0.30 to 0.50 ns,
       CLK trace against the others ±0.10 ns, pad to input register 0.92 to
       0.97 ns, input register setup 0.32 ns and hold 0.26 ns
   * - SDRAM timing
     - CL3, tAC 5.4 ns, tOH 2.7 ns, tHZ 5.4 ns, setup 1.5 ns, hold 0.8 ns,
       tRCD 3, tRP 3, tRAS 6, tRC 8, tRRD 2, tWR 2, tRFC 9 cycles
   * - MDIO
     - PHY k at MDIO address k (left bus 0 and 1, right bus 2 and 3), read
       data driven 300 ns after MDC rises, line pulled up

The SDRAM model takes the phase of ``clk_sdram`` from the pins, as the
clock edge seen on ``sdram_clk`` against the last change of the command
pins, which only change at ``clk_125`` edges. Phase steps through
``SDRAM_PHASE`` reach it as the PLL model makes them. Each change of an
output is taken to reach the SDRAM anywhere in its delay range, and each
clock edge anywhere in its own, so a check fails as soon as the worst
combination of figures fails:

* command, address and write data must be stable from tIS before to tIH
  after the clock edge at the SDRAM;
* read data is valid at the input register from tAC after the SDRAM clock
  edge CL - 1 cycles after the READ, at its latest, to tOH after the edge
  CL cycles after it, at its earliest, and must cover the input register's
  setup and hold around the ``clk_125`` edge CL + 1 cycles after the one
  that launched the READ. Outside that interval the model drives the
  inverted word;
* the FPGA must not drive DQ at the SDRAM while the SDRAM drives it, from
  the edge CL - 1 cycles after a READ to tHZ after the edge CL cycles after
  it.

The working range that follows is the budget's, 2.55 ns to 5.07 ns.

Each MDIO PHY samples MDIO on MDC rising and checks the 32-bit preamble,
the start bits, the opcode, the turnaround (the card drives 10 in a write
and releases the line for both bits of a read, whose second bit the PHY
drives low) and that the card never drives MDIO during read data. It checks the MDC period against
``clk_pkt`` / 34 (408 ns ± 2 ns), the high and low times against 160 ns,
and the card's MDIO changes against 10 ns of setup and hold around MDC
rising. A PHY answers reads of its own address while its reset pin is high,
a write to its address sets the register, and its reset restores every
register to its initial value (0x5A00 + 32 × address + register).

Each PHY drives RXD and RX_CTL 2 ns before each RXC edge, the timing of a
PHY with its RX delay on. The model of DELAYF in ``tb/cells`` passes the data
through undelayed, so capture in simulation does not depend on the tap
count. Each cell keeps its tap count (``taps``), the loads and steps it has
taken (``loads``, ``steps``), the number of breaches of the control rule
of ``io_budget.rst``, Delay cell (``faults``), and the times in ns of its
last LOADN rise and MOVE fall (``load_rise``, ``move_fall``).
``tb/sim/bench.vlt`` makes these readable, with the sequencer's own count
(``applied``), and ``Harness::delay_port`` hands a case all five cells of a
port. A build without them fails the receive delay cases.

.. list-table:: Receive delay signals
   :header-rows: 1

   * - Instance below ``hirta_top``
     - Signals
   * - ``phyK_pins.rx_lane[i].rxd_delay`` (RXD i), ``phyK_pins.rx_ctl_delay``
     - ``taps``, ``loads``, ``steps``, ``faults``, ``load_rise``,
       ``move_fall``, and the pins ``LOADN``, ``MOVE``, ``DIRECTION``,
       ``CFLAG``
   * - ``phyK_pins.delay_control``
     - ``applied``, ``delay_load_n``, ``delay_move``, ``busy``

Every access the SDRAM sees, one ACTIVE and its columns up to the one with
auto precharge, is checked against the layout of ``units.rst``. The pins do
not say which client made an access, so it is judged by its row, direction,
length and first column:

.. list-table::
   :header-rows: 1

   * - Rows
     - Writes allowed
     - Reads allowed
   * - 0 to 991 (rings)
     - 2 words from an even column (ring entry)
     - 2 to 16 words from an even column inside one group of 16 words (ring
       and trim reads)
   * - 992 to 1,023 (run history)
     - 2 words from an even column (record)
     - 32 words from a multiple of 32 (a bearer's records)
   * - 1,024 to 8,191 (slots)
     - up to 64 words from a multiple of 64, at least 5 from column 0
     - up to 64 words from column 4 plus a multiple of 64

The columns of one access must also run on one by one in one direction.

The harness checks on every run that the drift is on: a case fails if the
drift limit is under 100 ppm, or if it has run for more than 100 µs and no
PHY clock has moved.

The model runs with its default latency bounds (reserve 20 µs and commit
40 µs after the N3 frame, frame out 100 µs after dequeue, report applied
100 µs after it arrives, host command 10 µs, timers 2 µs). Two cases with
small slot quotas use a reserve bound of 5 µs, see the note under Limits.

Rules of the harness
--------------------

These are the places where the harness models the board instead of the
FPGA, each for a stated reason.

* Verilator starts every flip-flop at a random value, while the FPGA loads
  each one's reset value at configuration. In the first clock cycles after
  PLL lock a transmitter can run one cycle from its random state. The PHYs
  share the card's reset, ignore TXD while ``reset_n`` is low and drop the
  frames they had queued for the card when it is asserted. The SDRAM
  ignores the pins until ``reset_n`` has been released once.
* IRQ_N is driven low or released, which Verilator folds to a constant 0 at
  the top-level output. The harness takes the level from the two registers
  that feed the pin's flip-flop (``irq_status & irq_enable`` in
  ``host_port``), one ``clk_pkt`` cycle ahead of the pin.
* A reset of the SDRAM controller, by ``SOFT_RESET[8]`` or ``reset_n``,
  loses the SDRAM contents. The SDRAM model inverts every word with 0xA5A5A5A5,
  suspends the refresh check until the next MODE REGISTER SET, and checks
  that PRECHARGE ALL and two REFRESH come before it.
* While the SDRAM goes down, a frame being sent ends early with lengths that
  no longer match, and the DU discards it. In the cases that reset the
  SDRAM such frames go only to the model, padded to their stated length,
  because they took an NR-U SN. Such a frame can also hold words read while
  the controller went down, or end before its PDCP header, so the header of
  a new PDU is written with the SN after the bearer's last new frame, since
  new data goes out in COUNT order. The model takes the frame as counted or
  not in counters 43 to 45, which ``interface.rst`` leaves open. Results
  dequeued before the abort and dropped by the egress leave their NR-U SNs
  unused, and the model allows that gap once per bearer after each abort.
* A lost PHY receive clock stops low at a byte boundary. The rest of a
  frame in progress is thrown away, and frames sent while the clock is lost
  never reach the card, as on a link that is down. The cut frame goes to the
  model as an FCS error at the first edge after the restart, because the
  receiver cannot see the frame end before then.
* The QSPI host fails a case if the card drives IO half a clock period after
  CS_N has risen.
* The random initial state can leave the phase step logic of
  ``clock_gen`` in mid sequence before its reset, so the PLL model takes one
  step at power-up that the FPGA, which loads every flip-flop at
  configuration, would not take. The card then starts at 3.75 ns or
  4.25 ns instead of 4.00 ns, depending on the seed (seeds 1 to 5 gave
  4.25, 4.25, 3.75, 3.75 and 4.00 ns after bring-up), while
  ``SDRAM_PHASE`` reads 0. The phase cases step to absolute phases as the
  SDRAM model measures them.
* An SDR SDRAM has no wait signal and returns every word at its CAS
  latency, so its read data cannot be held at the pins. To hold a slot read
  in its middle, ``Harness::hold_reads`` forces the read return of one
  egress port inside the card: ``egress_rd_valid[k]`` and
  ``egress_rd_ready[k]`` of ``hirta_top``, made forceable by
  ``tb/sim/bench.vlt``, are both held low, so the words wait in the
  controller's read buffer and none is lost or taken twice. The model
  checks every byte of the frames behind the hold.
* ``Harness::watch_report_headers`` reads ``rp_valid``, ``rp_ready`` and
  ``clk_pkt`` of ``hirta_top``, which the same file keeps public, and times
  each report header from its first cycle in the parser's register to the
  cycle bearer_ctx takes it. A build without these signals fails the cases
  that use them.
* ``Harness::watch_packet_domain`` hands a case, at every ``clk_pkt``
  rising edge, a few signals as that edge registered them and as it left
  them: the supervision freeze requests, the frozen DUs and the reports
  taken (``hirta_top``), each scheduler's dequeue handshake, the table
  command and bearer_ctx's answer, bearer_ctx's context clearing and its
  range mapper's busy flag, and the host port's microsecond tick. The same
  file keeps them readable, and a build without them fails
  ``o1_table_command_in_clearing``, ``o2_thaw_meets_freeze``,
  ``install_after_remove_old_ranges`` and ``resend_kept_across_freeze``.
* From its random initial state a delay sequencer can move LOADN and MOVE
  before the first reset reaches it, and the cell models then count
  breaches of the control rule while ``reset_n`` is still low (seeds 2 and
  3 give one on every cell of port 0 or port 1 at 0.62 µs). The harness
  keeps the cells' counts from the first release of ``reset_n``
  (``Harness::delay_port_at_power_up``), and the receive delay cases count
  breaches from there.
* The power-on reset holds the register side for 1,024 oscillator cycles
  (41 µs) after ``reset_n`` rises, in which a read returns 0xA0. Bring-up
  polls with raw reads for up to 200 µs, then waits for SDRAM ready.

Running it
----------

.. code-block:: sh

   make tb                                   # build/tb/Vhirta_top
   build/tb/Vhirta_top --list                # every case, smoke ones marked
   build/tb/Vhirta_top --smoke               # the CI set in one process
   make smoke                                # the CI set, CASE_JOBS cases side by side
   build/tb/Vhirta_top                       # every case
   build/tb/Vhirta_top --case smoke_path --seed 3
   make TRACE=1 tb && build/tb/Vhirta_top --case smoke_path --trace smoke.fst
   build/tb/Vhirta_top --case smoke_path --inject flip_du_byte
   make units                                # the unit testbench in Icarus
   make units REPORT_PARSER=old_parser.v     # the same on another copy of a unit
   make units BEARER_META=old_meta.v

The program is run from the repository root, because
``r10_nea2_annex_c_through_top`` reads its test data from ``tests/cases``.
It prints one line per case with the simulated and the wall time, and up to
20 failure notes, and exits 1 if any case failed. The seed sets the random
initial state, the PHY drift and the traffic sizes. ``--drift 0`` turns the
PHY drift off, which the drift check then reports in every case; it is only
there to show that check failing.

Cases
-----

Every case brings the card up, configures the ports over QSPI and ends with
``finish``, unless stated. "Checked" below lists what the case adds to the
checks every case makes (every DU frame, every delivered SDU, every
register read and counter, IRQ_N, PHY framing, SDRAM timing and drift).

Smoke set
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Checked in addition
   * - ``register_id``
     - bring-up only
     - ID, VERSION, PLL lock and SDRAM ready within 2 ms
   * - ``host_registers``
     - every RW register with three patterns, RO and unlisted addresses,
       ``TIME_US`` over 50 µs, an SDRAM phase step each way, every table
       with good and bad arguments
     - reserved bits read 0, every table result code
   * - ``smoke_path``
     - 12 bearers over three DUs (12- and 18-bit SN, SDAP on and off, RLC
       AM and UM, COUNT starting at 0, 7, 100, 4,090, 2^18 - 16 and
       2^32 - 8), two QFIs on two sessions, 84 SDUs of 1 to 1,456 bytes;
       the DUs ask for 4,000 bytes, so reports pace every bearer
     - a frame on every DU, every N3 frame in
   * - ``short_frames``
     - 240 N3 frames of 64 bytes back to back over six bearers on three DUs
     - no drop or refusal counted (counters 8, 22 to 25, 27, 52), CNT16
   * - ``frame_sizes_sample``
     - 25 N3 frames from 64 to 1,518 bytes back to back
     - as ``short_frames``
   * - ``lost_frames_and_reports``
     - 6% random loss on DU 1, NR-U SNs 1, 2 and 4 lost on an RLC UM bearer,
       a lost frame whose two reports are lost, repeated reports
     - at least five resends, three on the UM bearer
   * - ``n3_errors``
     - 16 kinds of bad or punted N3 frame, bad FCS, RX_ER, a cut frame, a
       runt, an over-long frame, an unknown TEID, an unmapped QFI without
       default bearer, a tagged frame
     - each counter exactly (4, 8, 17 to 21)
   * - ``n3_length_errors_mid_traffic``
     - N3 frames 20 bytes short of their IPv4 total length, 24 bytes past
       it, with the UDP or the GTP-U length 4 bytes under or over, tagged
       and untagged, each between good packets of one of three bearers;
       two frames cut to 90 and 60 bytes; a 1-byte SDU padded to 60 bytes
     - counters 53, 54 and 55, CNT19 at 0, CNT16, COUNTs 0 to n - 1
       delivered on every bearer with exactly n new PDUs
   * - ``report_formats``
     - per DU, six reports taken (a VLAN tag, IHL 7, an extension header
       before and one after the NR RAN container, a good UDP checksum, all
       of them together with a lost range naming an unconfirmed PDU on
       DU 1), eight refused (two in each of the header, UDP, GTP-U and
       container groups), an ARP and an ICMP echo request, and a report to
       another unicast MAC
     - CNT28 to 30 up by 6, CNT31 to 33 up by 8, each of 67 to 78 at 2,
       64 to 66 at 2, both punts of each DU read back in order, one resend
       for the lost range
   * - ``report_parser_back_to_back``
     - on DU 1, three rounds of four 160-range reports for a bearer that is
       not installed, then twelve pairs of a short report and an ARP
       request, all back to back at the PHY
     - CNT28 up by 36, CNT73 up by 12, CNT64 up by 36, 36 ARP requests read
       back; it catches planted bug 3, which shows only when frames reach
       the parser back to back
   * - ``punt_arp_reply_n3``
     - an ARP request from the core; the host reads it, writes the ARP
       reply to ``INJECT_DATA`` and ``INJECT_CMD``; then commands of 59 and
       1,519 bytes
     - the reply on the N3 PHY with a good FCS and the right fields,
       IRQ_STATUS[10] and [12], INJECT_STATUS refused for both lengths,
       CNT17, CNT60 and CNT12 at 1
   * - ``punt_gtp_echo_n3``
     - a GTP-U echo request, echo response, error indication and end
       marker between data; the host answers the echo request
     - all four read in order, the echo response on the N3 PHY carries the
       request's sequence number
   * - ``punt_mixed_line_rate``
     - 160 data frames of 64 to 512 bytes over six bearers on three DUs,
       queued back to back with an ARP, ICMP or GTP-U echo request after
       every 16th; the host reads punts while the traffic runs
     - every punt read in order, no data frame lost (counters 8, 16, 52, 56)
   * - ``punt_overflow_counted``
     - 24 ICMP echo requests of 1,442 bytes on N3, then 8 of 1,042 bytes
       from each DU, none read until all are in; then the buffer is emptied
       and an ARP request from DU 2 follows
     - IRQ_STATUS[11], on every port at least one drop counted and drops
       plus frames read equal to frames punted, the ARP request read whole
   * - ``inject_busy_du_ports``
     - 24 packets of 1,000 bytes queued for each DU without credit, then
       1 MB of credit; while each port drains its backlog a 512-byte frame
       is injected on it, and on DU 1 a second command follows at once
     - the injected frame between two data frames, no gap over 0.5 µs
       around it and the port busy 97% of the time, the second command
       refused, CNT61 to 63 at 1
   * - ``report_errors``
     - nine malformed reports on DU 1 (spare bits, PDU type, TEID base, IPv4
       checksum, backward range, cut ranges, bearer of DU 2, bearer not
       installed) and one with h half the SN space ahead
     - CNT31 = 9, CNT34 = 1, nothing on DU 2, traffic unharmed
   * - ``rx_reset_mid_traffic``
     - ``SOFT_RESET.RX[0]`` for 40 µs in a back-to-back burst, then
       ``RX[2]`` across two report intervals, a read at once after each
       release
     - frames after the release received
   * - ``r7_tx_reset_mid_traffic``
     - ``SOFT_RESET.TX[2]`` for 80 µs with 1,200-byte frames queued, a read
       and new traffic at once after the release
     - nothing sent on DU 2 while held, DUs 1 and 3 go on, DU 2's lost FIFO
       resent (CNT47)
   * - ``r6_sdram_reset_mid_traffic``
     - ``SOFT_RESET.SDRAM`` in traffic on all DUs, a bearer read during the
       abort, a read at once after the release
     - STATUS SDRAM down, the bearer read done within 20 µs, IRQ_STATUS[3],
       traffic after the init
   * - ``r7_pkt_reset_mid_traffic``
     - ``SOFT_RESET[16]`` again and again, each followed after a delay by a
       write and a read of N3_IP: delays of 0 to 1.56 µs in 120 ns steps,
       then 6 ns steps (half a ``clk_pkt`` cycle) between the last dropped
       and the first applied write; then everything installed again
     - 0xA2 while in reset, never 0xA0, a dropped write flagged and not
       applied, an accepted one applied, the sweep crossing the release
   * - ``host_reset_mid_transfer``
     - writes cut by CS_N after 0 to 7 data nibbles, each followed at once by
       a read
     - the register unchanged
   * - ``r1_no_progress_report``
     - hand-made reports: h = window low - 1 with 2,000 bytes, then three
       with 64 KB, then h = 3 naming NR-U SN 4 lost, repeated
     - credit applied, counted valid, not out of range, COUNT 4 resent
   * - ``r1_dbs0_silent_du``
     - DU 3 asks for 0 bytes, then falls silent (supervision 300 µs)
     - DU 3 frozen with IRQ_STATUS[2] and IRQ_N, its packets refused
       (CNT24), DUs 1 and 2 go on, flush and thaw bring it back
   * - ``r4_lost_resend_recovered``
     - NR-U SN 3 lost, and SN 10, which is the resend of COUNT 3
     - COUNT 3 resent twice, the first resend on NR-U SN 10
   * - ``r5_sn_wrap``
     - five bearers starting just below a wrap of the 12-bit SN, the 18-bit
       SN or COUNT, 100 SDUs each, with loss
     - every COUNT delivered
   * - ``r8_duplicate_ranges_trim_busy``
     - NR-U SN 2 lost and its report sent four times, the DU reporting again
       as soon as the first resend arrives, while 1,456-byte frames of another
       UE keep the port busy
     - every resend carries the right PDU
   * - ``r10_nea2_annex_c_through_top``
     - test sets 1, 2 and 4 (DIRECTION 1) as SDUs of 18-bit bearers
       installed with the test key, COUNT and BEARER
     - ciphertext bit for bit against the test data
   * - ``resend_past_run_history``
     - 40 PDUs, every first send and every resend with an odd NR-U SN below
       80 lost, so lost SNs fall past the 16 run-history records
     - CNT40, no resend below window low, everything recovered
   * - ``ring_overwrite_before_walk``
     - a full 16-entry ring confirmed as its last PDU arrives and refilled at
       once
     - delivered plus ring-full refusals equal 32
   * - ``trim_past_lost_range``
     - RLC UM, frame 0 lost, the DU reports h = 1 with NR-U SN 0
     - COUNT 0 resent once as the third frame, delivered
   * - ``flush_stale_h_no_credit``
     - COUNT 2 lost and the bearer flushed as it leaves
     - new PDUs go after the flush
   * - ``flush_skips_counts``
     - three PDUs committed without credit, flushed
     - the next packet carries PDCP SN 0
   * - ``abort_frees_reserved_slot``
     - SDRAM reset 1 µs after a 1,456-byte packet is in, then 30 packets
       per bearer with one bearer holding its slots
     - every later frame carries its own PDU
   * - ``lost_frame_named_in_report_is_resent``
     - RLC UM, COUNT 10 to 20 in flight, NR-U SN 12 lost, a report h = 20
       naming it
     - the next frame is COUNT 12 with the retransmission flag
   * - ``tail_loss_stall_resend``
     - 1,000 bytes of credit, the one 1,403-byte PDU it lets go is lost,
       the DU repeats the same report (STALL_TIMEOUT 400 µs)
     - exactly one PDU before the resend, a stall resend within 900 µs
   * - ``flush_then_old_h_regains_credit``
     - DU 1 silent with five frames lost, frozen, flushed, thawed; its
       reports still carry the old h
     - traffic after the thaw
   * - ``du_tx_reset_other_dus_continue``
     - slot quota 64 per DU, DU 1's transmitter held 500 µs while 240
       64-byte frames go to each DU
     - DUs 2 and 3 deliver all 240 while DU 1 is held
   * - ``flush_long_queue_slots``
     - DU 1's slot quota 300, no credit; 250 packets of 60 bytes committed
       on one bearer (ring of 1,024, no timer), flushed (table 3 op 6) and
       read until its positions are level; then 280 more
     - next to assign 250 past next new before the flush, every position at
       0 after it, none of the 280 refused (CNT23), next to assign 280 past
       next new
   * - ``remove_long_queue_slots``
     - as ``flush_long_queue_slots`` with a remove (op 7), read until it
       answers 1, and a fresh install
     - as ``flush_long_queue_slots``
   * - ``quota_full_after_traffic``
     - six RLC AM bearers of DU 1 (rings of 1,024, no timer), the DU
       reporting every 20 µs with 1 MB; 2 ms of N3 frames with SDUs of 1 to
       200 bytes spread over the six at 90% of the line rate; once every
       bearer reads level, reports stopped, a slot quota Q of 20 to 59 set
       by the seed, and Q + 10 packets of 30 bytes
     - CNT23 up by exactly 10, the first Q packets taken and sent as new
       PDUs (bearer reads and DU frames)
   * - ``flush_lost_frame_infinite_timer``
     - one RLC AM bearer without a timer, reports every 30 µs with 5,000
       bytes; COUNTs 0 to 3 confirmed, then reports stopped and COUNTs 4 to
       7 sent with the frame of COUNT 5 lost; flushed, reports again, 100
       packets of 200 bytes 10 µs apart
     - next new 8 after the flush, every frame with DL Flush naming SN 7,
       CNT85 up, the DU flushed to COUNT 7, all 100 packets delivered
   * - ``freeze_lost_frame_infinite_timer``
     - as ``flush_lost_frame_infinite_timer``, but DU 1 falls silent
       (supervision 100 µs) and freezes, then a DU flush (table 6 op 6) and
       a thaw; a bearer on DU 2 carries traffic beside it
     - as ``flush_lost_frame_infinite_timer``, and DU 1 running after the
       100 packets
   * - ``abort_dl_flush_without_reports``
     - six bearers on three DUs (RLC AM and UM, 12- and 18-bit SN, three
       with timers of 300 to 1,500 ms), four PDUs each confirmed; then every
       DU silent, three more PDUs on bearers 1, 2, 3 and 5, and
       ``SOFT_RESET.SDRAM`` held 400 µs, past the abort sweep; the DUs report
       again from 300 µs after SDRAM ready, and four packets follow on each
       bearer
     - one frame each on bearers 1, 2, 3 and 5 after the abort, without a PDU
       and with DL Flush of next new − 1, within 100 µs of SDRAM ready (the
       model's bound from dequeue to frame end); no frame on bearers 4 and 6;
       CNT85 to 90 up by the bearers owed on each DU; CNT1 to 3 and CNT28 to
       30 unchanged while the DUs are silent
   * - ``n3_tpdu_over_limit``
     - untagged G-PDUs of 1,519 to 1,522 bytes with FCS (T-PDU of 1,457 to
       1,460 bytes) for an installed bearer, between two with a T-PDU of
       1,456 bytes
     - CNT19 up by 4, CNT16 up by 2, two COUNTs taken and two frames sent
   * - ``rx_reset_alone_1``, ``rx_reset_alone_3``
     - ``SOFT_RESET.RX[k]`` across two report intervals in traffic, then 41
       more releases, each with a probe report started from 64 ns before to
       256 ns after the end of the release write in 8 ns steps and a read of
       CNTk 40 to 200 ns behind the write
     - every probe counted at most once, every probe from 200 ns on
       received, the sweep crossing the release
   * - ``tx_reset_alone_3``
     - as ``r7_tx_reset_mid_traffic`` on DU 3, then six more holds of 20 µs
       with a backlog, each release followed by a read of CNT15 40 to 240 ns
       behind it and new N3 frames for DU 3 at once
     - nothing sent while held, frames within 40 µs of each release, DU 3's
       lost FIFOs resent (CNT48)
   * - ``sdram_reset_release_access``
     - ``SOFT_RESET.SDRAM`` twice in traffic, each release followed at once
       by a STATUS or IRQ_STATUS read, a bearer read command and N3 frames
       that meet the controller's init
     - the table command done, traffic after SDRAM ready delivered
   * - ``pkt_reset_release_frames``
     - 31 ``SOFT_RESET[16]`` resets, each with an N3 frame and a DU 1 report
       whose last byte lands from 200 ns before to 1 µs after the end of the
       reset write in 40 ns steps (their outcome free); then everything
       installed again
     - a valid read after each reset, traffic after the reinstall
   * - ``qspi_sck_stops_mid_transfer``
     - SCK stopped for 1 to 50 µs with CS_N low, high after a rising edge or
       low after a falling one, in eight writes (opcode to the seventh data
       nibble) and eight reads (address to the last data nibble), and in the
       second word of a two-word write; CS_N rises after the stop
     - the cut write ignored, the first word of the two-word write applied,
       the next read 0xA1 with the right data, IO released after CS_N
   * - ``mdio_smoke``
     - bring-up, then a write and a read back of one register on each MDIO
       bus (PHY 1 register 4, PHY 2 register 9)
     - ``MDIO_*_DATA`` equal to the data on the line, the frame decoded by the
       PHY of the bus and none on the other, at least 126 MDC periods
       measured on each bus
   * - ``o1_table_command_in_clearing``
     - five ``SOFT_RESET[16]`` resets, each followed by one command while
       bearer_ctx clears its contexts: a bearer install at the first write
       the registers take, a DU 2 freeze 12 µs later, a bearer install and a
       key write timed to reach bearer_ctx 3 cycles before the clearing
       ends, and an install 3 cycles after it; then traffic ciphered with
       the key written in the clearing
     - the watch (rules of the harness) sees each command reach bearer_ctx
       inside or outside the clearing as planned and answered after it,
       result 0, the bearers read back as installed, ``STATUS`` shows DU 2
       frozen
   * - ``o2_thaw_meets_freeze``
     - DU 2 holds a committed PDU without credit, supervision 10 µs, its
       reports stopped; each attempt sends one report and starts a thaw
       command so that bearer_ctx runs it in the cycle that takes the
       timer's freeze request, predicted from the microsecond ticks after
       the report; then the same a cycle early and a cycle late
     - the thaw and the request in one cycle (seen by the watch), DU 2
       frozen after it and in ``STATUS``; frozen after the early thaw,
       running after the late one; ``IRQ_STATUS[1]`` every time
   * - ``rx_delay_taps``
     - ``RXk_DELAY`` of each port read after ``reset_n``, then written to
       90 (every reserved bit set), 40, 0, 127, 126 and 66, each read until
       busy clears; then per port a write of 127 replaced by 100 after
       2 µs, and one from 0 to 127 replaced by 20 after 4 µs
     - the five cells and the sequencer at the target, one load and the
       target's steps for a write below the applied count, no load and the
       difference above it, no breach of the control rule, the other ports'
       cells still; busy read during every change of 10 taps or more, the
       applied count never past the target and falling only at the load,
       idle with the target applied and ``[20:16]`` 0x1F at 127 and 0
       elsewhere; the last control edge within the bound below, and the
       power-on steps to 66 within 7.3 µs of the end of the reset, taken as
       4 cycles before LOADN rises
   * - ``rx_delay_write_under_traffic``
     - each port, in turn, written to 127 and back to 66 while N3 frames of
       1,000 bytes and reports of 62 bytes from every DU arrive back
       to back; on N3 the write lands in the third frame, and the third to
       fifth frames carry optional SDUs
     - the cells as in ``rx_delay_taps`` and frames still arriving on every
       port when the change ends; every SDU of the other frames delivered
       and every counter against the model, which takes a frame that meets
       a change as possibly lost, an FCS error or a drop
   * - ``rx_delay_across_pkt_reset``
     - the ports set to 23, 91, 127 and 5 and ``SOFT_RESET[16]`` written;
       RX2_DELAY written to 126 and the reset written 3 µs into its steps;
       then ``SOFT_RESET[16]`` again and again, each followed after a delay
       by a write of RX1_DELAY one tap up and a read of it, swept as in
       ``r7_pkt_reset_mid_traffic``; then everything installed again
     - every register read back unchanged after the reset and no cell
       loaded or stepped; the change through the reset ends at 126 with
       one load and 126 steps within 13.92 µs; a dropped write leaves
       register and cells as they were and an accepted one moves them one
       tap with no load; the sweep crosses the release; traffic after the
       reinstall

The receive delay cases bound the time from the end of a write to the last
control edge of its change, read from the cell models, by the interface's
108 ns a tap, where a load counts as one tap and 13.8 µs caps a write below
the applied count, plus 120 ns for the posted write to reach ``clk_pkt``
(about 8 cycles, ``interface.rst``, QSPI framing). On seeds 1 to 3 the
changes of port 0 took 2.600 µs for 24 taps up, 13.722 µs for 127 taps up and
13.732 µs for a load and 126 taps, and the power-on steps 7.176 µs. The delay model passes data through undelayed, so in simulation the
frames that meet a change all arrive. What those cases show is that the
frames before the write and the other ports' frames arrive and are counted.
On the netlist the cells have no names to read by, so the three cases check
``RXk_DELAY`` against the model and the case's own read-back rules alone,
and print that the cell checks did not run.

The full-size form of ``du_tx_reset_other_dus_continue`` would hold DU 1
longer than the other DUs need to use up 28,672 slots at 1.488 M packets per
second, 19 ms. With a quota of 64 the same rate uses up a DU's slots in
43 µs, so the 500 µs hold is more than ten times that, as a 190 ms hold
would be at full size.

The cases of ``cases_flush_faults.cpp`` fail as below on the RTL of release
1.1 (e9cd788), with the reference model of the rule that a flush, remove or
abort leaves DL Flush pending for sent COUNTs that no report confirmed,
whatever the timer. They pass on the RTL that keeps the flush walk going,
sends DL Flush after a flush for every timer and limits the SDU to 1,456
bytes.

.. list-table:: Failures on the release 1.1 RTL
   :header-rows: 1

   * - Case
     - Failure seen
   * - ``flush_long_queue_slots``
     - "CNT23 counted 102 of the 280 packets after the walk, so DU 1 kept
       122 slots of the 250 released"
   * - ``remove_long_queue_slots``
     - the same
   * - ``flush_lost_frame_infinite_timer``
     - "no DL Flush although COUNT 7 was discarded after it was sent and no
       report has confirmed it" (model), "0 of the 100 packets after the
       flush delivered"
   * - ``freeze_lost_frame_infinite_timer``
     - the same
   * - ``n3_tpdu_over_limit``
     - "CNT19 up by 0 for the four over-long T-PDUs, expected 4", "PDU
       matches no packet that could hold COUNT 1" (model)

Full set only
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Checked in addition
   * - ``frame_sizes``
     - every N3 frame size from 64 to 1,518 bytes back to back
     - as ``short_frames``
   * - ``stall_credit_zero``
     - one bearer's DU asks for 0 bytes, then 64 KB
     - no frame before the grant, the other bearers carry on
   * - ``tail_loss_never_reported``
     - flush, the one new PDU lost, the DU silent (STALL_TIMEOUT 300 µs)
     - COUNT 3 delivered by the stall resend, CNT49
   * - ``ticket_wait_across_dus``
     - DU 1's transmitter held with tickets out, 150 packets for DU 2 under
       a 24-slot quota
     - all 150 delivered while DU 1 is held
   * - ``card_reset_mid_traffic``
     - ``reset_n`` in traffic, then a second bring-up
     - the card works again
   * - ``r5_window_cap_12bit``
     - 12-bit bearer, 8,192-entry ring, 1 MB of credit, reports withheld,
       2,100 packets
     - exactly 2,048 new PDUs, the rest after reports resume
   * - ``r11_two_long_range_reports``
     - two bearers on DU 1 each lose 150 alternate frames, the first one's
       lost PDUs 1,200 bytes long; both reports released together
     - CNT37 at least 1, everything recovered
   * - ``stale_h_aliases_after_flush``
     - 2,048 PDUs sent and lost, the bearer flushed, 20 more packets, then
       removed and installed again
     - no new PDU past the cap counted from the last confirmed COUNT
   * - ``ring_entries_overwritten_before_walk``
     - bearer A (2,048 PDUs) and bearer B (16-entry ring) confirmed by
       hand-made reports together, 16 more 64-byte packets for B within
       1 µs
     - delivered plus ring-full refusals of B equal 32
   * - ``flush_long_queue_keeps_count``
     - 12-bit bearer, 4,096-entry ring, COUNT 0 to 99 delivered, 4,096
       packets queued without credit, flushed and read until its positions
       are level; then three more
     - no ring-full refusal, the walk over within 10 ms, the next packet
       carries PDCP SN 100
   * - ``loss_ranges_two_dus_together``
     - one bearer on DU 2 and one on DU 3 each lose NR-U SN 2; both DUs send
       the report naming it in the same microsecond
     - a resend on both DUs within 200 µs, everything delivered
   * - ``lost_rx_clock_n3``, ``lost_rx_clock_du1`` to ``_du3``
     - 200 k packets per second over six bearers, two per DU; the port's
       receive clock stopped 2 µs into a 1,000-byte frame (a 1,462-byte
       G-PDU on N3) for 10 ms, then restarted 3.1 ns off its old phase at
       90 ppm on the other side of nominal; the core holds its frames while
       N3 is down
     - ``STATUS`` alive bit clear and ``IRQ_STATUS[4+k]`` with IRQ_N during
       the stop, the other alive bits set, the other DUs at 90% of their
       rate before and every DU at 90 valid reports, alive again 20 µs after
       the restart, the cut frame one FCS error, reports or frames received
       after the restart, every DU at 80% of its rate
   * - ``freeze_flush_thaw_line_rate``
     - N3 at line rate with 512-byte frames over six bearers, two per DU,
       supervision 150 µs; DU 3's reports stop, then flush and thaw
     - no freeze within 300 µs, frozen within 1 ms with ``IRQ_STATUS[2]`` and
       IRQ_N, DUs 1 and 2 at 95% of their frame rate while DU 3 is frozen,
       DU 3 sends nothing and its packets are refused (CNT24), every DU at
       90% of its rate after the thaw
   * - ``rx_reset_alone_0``, ``rx_reset_alone_2``
     - as ``rx_reset_alone_1`` on N3 (held 40 µs, the probe a G-PDU with two
       more behind it) and on DU 2
     - as ``rx_reset_alone_1``
   * - ``tx_reset_alone_1``, ``tx_reset_alone_2``
     - as ``tx_reset_alone_3`` on DU 1 and DU 2
     - as ``tx_reset_alone_3``
   * - ``card_reset_release_access``
     - ``reset_n`` in traffic; N3 frames and reports 0.2 to 25 µs after its
       release, and ID read back to back from the first clock after it; then
       a second bring-up and traffic
     - status 0xA0 or 0xA2 until the first 0xA1, which carries ID and comes
       after 35 µs, counters 0 to 11 still 0, traffic after the bring-up
   * - ``install_after_remove_old_ranges``
     - bearer 1 on DU 1 with COUNTs 30 to 39 unconfirmed while bearer 2's
       backlog keeps the port busy; one report names those ten frames lost
       and then 155 ranges below the window; the host removes bearer 1 as
       soon as the report is taken, reads it until it answers 1 and installs
       a new bearer 1 at once (RLC UM, 16-entry ring, first COUNT 30); 40
       packets while the port is busy, then four on the idle port
     - the remove came while the report was being mapped; the new bearer
       sends no resend, its first frame is COUNT 30 with NR-U SN 0 and both
       go on by one, no ring-full refusal (CNT22), the four PDUs for the
       idle port go through the bypass
   * - ``resend_kept_across_freeze``
     - RLC AM bearer on DU 1, 17 trials: six PDUs of which the DU loses the
       second to fourth, the DU's report naming them put on the PHY at a set
       time, and a freeze command (table 6 op 8) timed from 96 ns before to
       624 ns after the first resend offer that the probe trial measured, in
       48 ns steps; thaw; ``STALL_TIMEOUT`` 400 µs
     - ``STATUS`` frozen, every lost COUNT resent within 150 µs of the thaw,
       a resend dequeue offered or in bearer_ctx as the DU froze in at least
       one trial (seen by the watch)
   * - ``sdram_phase_early_end``
     - ``clk_sdram`` stepped to 2.75 ns, then 48 SDUs of 1 to 1,456 bytes
       over six bearers on three DUs, NR-U SN 2 of bearer 10 and 3 of
       bearer 20 lost
     - each step moves the measured phase by 250 ps, no timing fault,
       accesses in all three areas, the phase held under traffic
   * - ``sdram_phase_late_end``
     - as ``sdram_phase_early_end`` at 5.00 ns
     - as ``sdram_phase_early_end``
   * - ``sdram_phase_below_range``
     - traffic at 2.75 ns, then at 2.50 ns, then at 2.75 ns again
     - command or write data setup at the SDRAM reported at 2.50 ns and
       only there, no other kind; the case takes those faults off the list
   * - ``sdram_phase_above_range``
     - traffic at 5.00 ns, then at 5.25 ns, then at 5.00 ns again
     - read data setup at the input register reported at 5.25 ns and only
       there, no other kind; the case takes those faults off the list
   * - ``sdram_phase_steps_under_traffic``
     - the host steps ``clk_sdram`` to 2.75 ns, to 5.00 ns and back to
       4.00 ns, one step between every six packets, with a lost NR-U SN
     - each step as above, both ends reached, ``SDRAM_PHASE`` read against
       the model
   * - ``sdram_model_rejects_bad_timing``
     - the SDRAM model alone, driven with a hand-made command stream at
       fixed phases: good streams at 2.75, 4.00 and 5.00 ns, then 2.50 and
       6.75 ns, reads at 1.75 and 5.25 ns, write data moved 3 ns after its
       edge, a WRITE 4 cycles after a READ, DQ driven across a READ, and
       accesses outside their areas
     - no fault for the good streams and the matching fault for each bad
       one, a written word read back at the capture edge
   * - ``mdio_all_phys``
     - four registers written and read back on each of the four PHYs with
       0xFFFF, 0x0000, 0xA55A and 0x8001, reads of absent addresses, a write
       to PHY 0 on the right bus, ``PHY_RESET`` of the left PHYs, a second
       command written while the master is busy
     - absent PHYs and PHYs in reset read 0xFFFF, reset restores the
       initial values, the command and data written while busy are
       ignored
   * - ``mdio_model_rejects_bad_frames``
     - the MDIO PHY model alone, driven with hand-made waveforms: a good
       write and read, 31 preamble ones, start 00 and 11, opcode 11, write
       turnaround 00, the master driving the first turnaround bit or the
       data of a read, the master releasing the data of a write, MDC at
       300 ns and 450 ns, MDIO changing 5 ns before and 5 ns after MDC
       rises
     - no fault for the good frames and the matching fault for each bad
       one, the read's turnaround and data on the line

The release sweeps aim their accesses at the first cycles of the domain that
leaves reset. The release write's CS_N rises 310 ns after it is started on an
idle host, so frames can be started at a set offset from that edge, and the
host's CS_N high time is raised step by step to move the read behind it. By
the clock plan a receiver leaves reset some 50 ns after the edge (the request
crossing into ``clk_pkt``, then two RXC cycles of synchronizer and three of
release), so the 200 ns bound for a probe that must be received leaves a wide
margin. In the whole-case run of 4258fe7 the last lost and the first received
probe were 8 ns apart, at -8 and 0 ns on N3, DU 1 and DU 3 and at 0 and 8 ns
on DU 2.

The performance cases in ``cases_rate.cpp`` (line rate, one bearer at 95%,
latency), ``cases_latency.cpp`` (latency under an adversarial load) and
``cases_fullsize.cpp`` (2,048 bearers, loss under load, host commands racing
lookups, one bearer on each port and at its window cap) use the same glue and
are described with their runs in ``rates.rst``. Every latency case fails a
probe over the required 20 µs and a probe over the 7.4 µs that the
specification derives (section Latency), and so do the bypass checks below
for a PDU with a 1,456-byte SDU. The bound is held once, as
``kLatencyBound`` in ``tb/sim/bench_top.h``.

The DU model has these additions, used only by these cases:

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``set_burst_loss(p, n, seed)``
     - with probability p a frame starts a burst of 2 to n frames lost in a
       row on the port, across bearers, drawn from its own random stream
   * - ``set_report_lag(bearer, lag)``
     - reports carry the h that the bearer had at its last report at least
       ``lag`` ago, as behind a slow air interface
   * - ``set_key(bearer, key)``
     - the key the DU deciphers with from then on, for a UE key changed
       while the bearer is quiet
   * - ``last_reported_h(bearer)``
     - the h, as a COUNT, of the last report the DU built
   * - ``set_flush_reading(reading)``
     - the h of a report after the DU has dropped PDUs on a DL Flush: the
       flush SN or past it (``Flushed``, the default), or the highest SN
       delivered in sequence (``Delivered``)
   * - ``set_reordering(time)``
     - a COUNT missing that long is given up and the PDUs held behind it are
       handed on, as by the UE's reordering timer
   * - ``lose_when``, ``on_frame``
     - a test on every frame of the port, lost ones included, that loses the
       frame when it answers true; a call for every frame
   * - ``flushed_upto(bearer)``
     - the highest COUNT a DL Flush has named

A grant of credit at a set moment needs no setting of its own: the case sets
the bearer's desired buffer size, lets it report once with ``report_now``
and stops its reports again.

Idle-port bypass
~~~~~~~~~~~~~~~~

These cases check the idle-port bypass and the egress that starts a frame
only when its last word is in the TX FIFO (specification, section Latency),
the trim walk cut at committed, and the forced report pick of section
Report intake. They are in the full set only. ``latency_1500_restart`` and
``report_bursts_line_rate_64`` are also rate runs and are described in
``rates.rst``.

Whether a PDU went through the bypass is judged at the SDRAM pins: it did
when no read of its slot, as ``SlotWatch`` names it, ended before its frame
did. A PDU that had to wait for a slot read shows at least one. Frames with
TX_ER are counted by the PHY model whatever else is wrong with them, and
none may appear in these cases, an SDRAM abort included.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Checked in addition
   * - ``bypass_idle_port_resend``
     - bearers 1 to 3, each alone on its DU (12- and 18-bit SN, SDAP on and
       off), one PDU at a time of 1,456, 333 and 1 bytes; the DU loses the
       first frame, the second shows the gap and the DU's report names it
     - no slot read before any of the nine frames, each out within 20 µs of
       its last byte in and the 1,456-byte ones within the specification's
       7.4 µs bound; the resend reads the whole PDU from its slot and
       carries the first frame's bytes
   * - ``bypass_two_bearers_back_to_back``
     - nine rounds, three times: two or three N3 frames of 64 to 1,518
       bytes back to back, each for a bearer alone on a different DU
     - every PDU out with no slot read before its frame, within 20 µs, and
       within 7.4 µs for a 1,456-byte SDU
   * - ``bypass_busy_port_in_order``
     - bearer 1 holds six PDUs without credit on its idle port and gets a
       seventh, then credit; then two PDUs of bearer 1 back to back; then
       DU 2 sends ten 1,456-byte PDUs of bearer 2 while bearer 2, bearer 3
       (also on DU 2) and bearer 4 (alone on DU 3) each get one
     - nothing before the credit, the seven in COUNT order each read from
       its slot, the first of the pair bypassed and the second read, bearer
       3's PDU read from SDRAM, bearer 2's after its backlog, bearer 4's
       bypassed
   * - ``bypass_sdram_abort_mid_cipher``
     - 27 trials: a 1,518-byte frame for an idle DU, credit for three queued
       PDUs on each of the other two DUs 3 µs before its last byte, and
       ``SOFT_RESET.SDRAM`` with CS_N rising 0.3 to 7.5 µs after that byte;
       release, then a PDU for each of the six bearers
     - at most one cut-short frame per port and trial, no TX_ER or bad FCS,
       a probe that went out whole was bypassed, slot reads of the other
       ports at the abort in 90% of the trials, every bearer sending after
       each trial
   * - ``sdram_abort_alone_traffic``
     - N3 at line rate with frames of 64 to 1,518 bytes over six bearers,
       reports as usual and nothing else; three SDRAM resets, each 2 µs
       after the last byte of a 1,518-byte frame, held 20 µs
     - STATUS and IRQ_STATUS, CNT27 up at each abort, each bearer's first
       new COUNT after it 1 to 16 past the highest it sent before, every
       bearer sending again, no TX_ER
   * - ``no_underrun_worst_mix``
     - eight bearers per DU, N3 at line rate in 1,518-byte frames, 3% single
       losses and bursts of two to four at every DU; 8 ms without credit,
       then 100 rounds, each started once all three ports have been idle
       for 2 µs with no slot read ahead of a frame, in which one bearer of
       each DU gets credit for one PDU in reports whose last bytes land
       together; then 2 ms with every bearer at 1 MB and its reports every
       100 µs in phase
     - no TX_ER or bad FCS; each DU's frame rate and port share per phase;
       every round restarts all three ports within 30 µs of the reports,
       with the three first slot reads before any of the three frames
       starts; two PDUs owed on every DU through the backlog phase; REFRESH
       and ring accesses in both phases, run-history accesses, reports with
       lost ranges and resends in the backlog phase; N3 at line rate
   * - ``no_underrun_read_hold``
     - twelve trials over the three DUs: a 1,456-byte PDU (three in a row
       for the middle part) committed without credit, then credit; the
       port's read return held 3 or 10 µs from the read of slot words 64,
       192, 256 or 320 on
     - the held frame starts after the release, every COUNT once, no
       TX_ER or bad FCS
   * - ``report_bursts_line_rate_64``
     - full size at 64-byte line rate; each DU reports every bearer once a
       millisecond, in bursts of 48 back to back, all three DUs in the same
       microsecond every 70 µs
     - every report header taken within 825 ``clk_pkt`` cycles (133 for the
       pick and 692 for a bypassed PDU's commit, which the pins cannot tell
       apart) with the count over 133 printed, per DU valid reports equal to
       reports sent with none dropped at the MAC, refused or out of range
   * - ``latency_1500_restart``
     - ``latency_1500_adversarial`` with mixed fillers throughout and the
       grants placed so that DU 2 and DU 3 restart from idle inside every
       probe's window (``rates.rst``)
     - 600 probes within the specification's 7.4 µs bound, every probe with
       both restarts inside its window, 95% of the grants on an idle port

PDCP discard timer
~~~~~~~~~~~~~~~~~~

These cases follow the specification's section PDCP discard timer and rows D1
to D5 of ``design_review.rst``. The other cases install every bearer at
infinity. The model checks every frame of a timed bearer against the drop
bounds (the timer, and 2.2 ms past it), DL Flush and the frames without a PDU,
and the counters 79 to 90 at every read. The cases read counters 79 to 84
every millisecond while SDUs expire, so each drop is checked against its
window as it happens. SDUs that may expire are sent as optional, and those
that must never arrive as not expected, so a delivery of one fails the case.
``d1_outage_roll_back``, ``d4_trickle_silent_du``,
``d5_flush_only_frame_lost`` and ``d5_flush_only_frame_repeated`` are in the
smoke set. The discard cases are
registered with ``HIRTA_CASE_LAST``, so they run after every other case and a
``--fail-fast`` run of the smoke set (``make smoke-fast``, used by ``make
planted``) reaches them only when every other smoke case has passed.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Checked in addition
   * - ``discard_expiry_10ms``
     - 10 ms timer; the DU grants three PDUs, loses the second and then for
       50 ms reports only h at COUNT -1 with a desired buffer size of 0,
       while three SDUs wait and 15 more come in 2 ms apart; then its own
       reports with credit and 10 SDUs
     - COUNTs 0 to 2 sent once each as new data, nothing resent but COUNT 0
       by the stall time-out before the first DL Flush, nothing else before
       the grant, DL Flush SNs rising to 2 with the first within the timer plus
       2.2 ms, at least 20 frames without a PDU (``STALL_TIMEOUT`` 1 ms), the
       DU flushed to COUNT 2, CNT82 at 3, CNT79 at 18, CNT85 and CNT88 equal
       to the frames seen, the first PDU after the grant COUNT 3 and COUNTs 3
       to 12 delivered
   * - ``d1_outage_roll_back``
     - 12-bit bearer, 8,192-entry ring, installed at COUNT 1,000 so that 999
       is the last confirmed COUNT; no credit and no report while 2,100 SDUs
       come in at line rate; 14 ms later credit and 20 SDUs
     - 53 refusals in CNT22, no frame during the outage, CNT79 at 2,047, the
       first PDU after it PDCP SN 1,000 and COUNTs 1,000 to 1,019 delivered
   * - ``d2_refusal_sn12``
     - 12-bit bearer installed at COUNT 1,000, hand-made reports hold h at 999
       with 1 MB of credit while 2,100 SDUs come in at line rate, their PDUs
       expire after sending, and 10 more SDUs come; then a report with h at
       3,046 and 10 SDUs
     - 53 refusals, 2,047 PDUs sent, CNT82 at 2,047, the 10 later SDUs
       refused while h stays, DL Flush SNs rising step by step to 3,046 mod
       4,096, the first PDU after the report COUNT 3,047
   * - ``d2_refusal_sn18``
     - 18-bit bearer, 32,768-entry ring, slot quota 28,672, no credit;
       131,100 SDUs at line rate (88 ms), so the early ones expire unsent and
       free the ring while reserves go on; then credit and 10 SDUs
     - 29 refusals in CNT22, CNT79 at 131,071, no frame without credit, the
       first PDU after the roll-back PDCP SN 0
   * - ``d3_small_ring_wrap``
     - 16-entry ring filled by 16 SDUs 250 µs apart without credit; from
       9.8 ms, 480 SDUs of 1,456 bytes of the same bearer back to back, with
       bearer 2 on DU 2 between them, so every entry a step frees is taken at
       once while PDUs are in the builder; then credit
     - at least 16 COUNTs discarded unsent, refusals while the ring is full,
       at least 16 COUNTs delivered after the wrap, COUNT 0 never delivered,
       every frame of both bearers with its own PDU
   * - ``d4_trickle_silent_du``
     - DU 3 with a 5 ms supervision interval falls silent with credit left;
       one SDU, and 13 ms later another, each sent and discarded before the
       next comes; flush, thaw and traffic after
     - not frozen 13 ms after the first SDU and its PDU in CNT84, frozen
       with ``IRQ_STATUS[2]`` and IRQ_N 15.6 ms after it, traffic after the
       thaw
   * - ``d4_expired_unsent_silent_du``
     - row DR3: as ``d4_trickle_silent_du``, but DU 3 gave no credit before
       it fell silent, so both SDUs expire unsent
     - not frozen 13 ms after the first SDU and it in CNT81, frozen with
       ``IRQ_STATUS[2]`` and IRQ_N 15.6 ms after it, no frame, traffic after
       the thaw
   * - ``d5_flush_only_frame_lost``
     - three PDUs sent, the third lost, no report until they expire; the
       frame without a PDU that carries DL Flush is lost, and so is the next
       data frame; two more SDUs, then reports again (``Delivered`` reading)
     - the frames after it carry DL Flush of SN 2, every resend is COUNT 3,
       COUNT 2 never resent, the DU flushed to COUNT 2, COUNTs 3 to 5
       delivered and COUNT 2 not
   * - ``d5_flush_only_frame_repeated``
     - three PDUs sent, the third lost, no report until they expire; the
       frame without a PDU and its first repeat are lost, the DU takes the
       second repeat and reports again (``STALL_TIMEOUT`` 1,024 µs); then a
       second bearer loses its frame without a PDU with ``STALL_TIMEOUT``
       written to 0
     - each repeat carries DL Flush of SN 2 and goes 1,024 to 1,210.9 µs
       after the frame before it with no frame between, none in 2.4 ms after
       the report, none from the second bearer in 4 ms, counters 82, 85, 86,
       88 and 89 against the frames sent
   * - ``nopdu_then_report_then_loss``
     - row DR5: a bearer installed at COUNT 103 sends 103 and 104, and 105
       3 ms later, with no report; the step drops 103 and 104 and the frame
       without a PDU goes; a report with h at 105 moves flushed; COUNT 106 is
       lost on the link and 107 shows the gap (``STALL_TIMEOUT`` 20 ms)
     - the frame without a PDU names COUNT 104, every resend is COUNT 106,
       and 106 is delivered
   * - ``discard_slot_waits_ticket``
     - row M10: a 1,456-byte PDU committed without credit, then credit, and
       DU 1's slot read return held from the first read of its slot; the PDU
       expires and is dropped while the read is out, and 64 PDUs of bearer 2
       take free slots; then the hold ends
     - CNT82 at 1, no frame while held, the first frame after the hold is
       COUNT 0 with its own bytes
   * - ``nopdu_frame_meets_report``
     - the ordering row of a frame without a PDU and a report: two timed
       bearers with sent PDUs expire; on DU 2 eight held PDUs of another
       bearer fill the egress, so the frame without a PDU cannot be dequeued
       when a report with h at the flushed COUNT comes; on DU 3 the frame
       goes at the step and the same report comes later
     - no frame without a PDU on DU 2, at least one on DU 3 and no DL Flush
       there 200 µs after its report

Three cases reach the state of their review item faster than the item
describes, where the specification's rule gives the same state:

* D1 describes an outage of 2 s. With the 10 ms timer every COUNT taken
  during the outage has expired and the bearer has rolled back once the last
  of them has passed its bound, 12.2 ms after it came in, so the case waits
  14 ms.
* D4 describes one packet a second. The freeze rule (busy while DL Flush is
  pending) does not depend on the spacing, so the case keeps each packet
  discarded before the next comes in (13 ms apart for a 10 ms timer) and
  three 5 ms intervals longer than that spacing. Without the rule the DU
  would go idle at each discard and never freeze.
* D2 describes 10,000 packets a second under a 100 ms timer for 13 s. The
  refusal point depends only on the COUNTs taken past the last confirmed
  one, so the cases take them at line rate under a 10 ms timer.
  ``d2_refusal_sn12`` sends and discards its PDUs with h held;
  ``d2_refusal_sn18`` keeps its PDUs unsent, because 131,071 sent PDUs
  within one timer period at line rate would need more than the 28,672
  slots.

The late bound of a repeat in ``d5_flush_only_frame_repeated`` adds to the
time-out the 128 µs of the stall timer's rounding (``interface.rst``,
``STALL_TIMEOUT``), two passes of the timer scan (57.4 µs) and the kick
(0.5 µs) of the specification's section Accuracy, and 1 µs for the
eligibility update and the dequeue. Both frames take the same path to the
port, so the gap between them at the port is judged. The time-out is a whole
number of 64 µs units, so no rounding up hides a repeat that comes one unit
early.

The cases use both readings of the report after a flush: ``Flushed`` in
``discard_expiry_10ms``, ``d4_trickle_silent_du`` and
``d5_flush_only_frame_repeated``, ``Delivered`` in
``d5_flush_only_frame_lost``, where the DU has not delivered the flushed
COUNT and its h stays below the flush SN until COUNT 3 arrives. In the other
cases the DU's own reports do not follow a flush of a COUNT it lacks, so the
reading does not matter there.

Discard timer against other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases take the ordering rows of ``interface.rst`` (Ordering, Discard
timer) in which a discard step meets another request, the rows of the
specification's table for flush, freeze, thaw, remove, abort and resets,
and rows DR2 and DR7 of ``design_review.rst``.
Background bearers on every DU carry traffic throughout. The cases are in
``tb/sim/cases_discard_mix.cpp`` and in the full set only.

A step starts within a scan pass of the tick edge at which its SDUs
expire, and nothing at the ports says exactly when. Each case therefore
reads ``TIME_US`` once to place the tick edges, sends each racing bearer's
SDUs inside one tick, and sweeps the other request across the edge, one
bearer per offset. The SDRAM pins show each step: while nothing else of a
bearer is in flight, a read of two or more of its ring entries is a step
(``RingWatch``). Every trial prints its offset, when the request reached
the card and the first such read. Every outcome the row allows passes,
and the model checks each frame and counter as usual. A sweep that gives
only one outcome fails, because it did not cross the step.

Each case ends, once its traffic has drained, with a count of each DU's
slots. With every window empty a slot quota of six must take exactly six
packets of a bearer without credit and refuse the next three (counter
23). A slot that a step and a report or a flush both released, or that
neither released, moves that count.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Checked in addition
   * - ``discard_step_meets_report``
     - 24 bearers on three DUs, three PDUs each sent and delivered with
       their reports held, all expiring at one edge; each bearer's own
       report with h at the last of them from 20 µs before the edge to
       60 µs after it, and a PDU 60 µs after the report
     - both orders seen (the report first, with no DL Flush, and the step
       first, with a frame carrying DL Flush before the report), the PDU
       after the report without DL Flush, slot counts
   * - ``resend_during_discard_step``
     - 24 bearers with 16-entry rings in two groups a tick apart, each
       losing the frame of COUNT 100 and sending 101 to 115 a tick later,
       so the ring is full and the step drops COUNT 100 alone; 64-byte
       packets of the group back to back from 15 µs before the edge to
       90 µs after it, so the freed entry is written again at once; the
       DU's report naming the lost NR-U SN from 8 µs before the edge to
       50 µs after it
     - resends both sent and refused, COUNT 100 delivered only when
       resent, DL Flush after the edge, every PDU against the model (a
       resend that read the entry rewritten for COUNT 116 would carry its
       data), slot counts
   * - ``discard_skips_unsent``
     - 24 bearers in two groups, each holding six 1,000-byte PDUs without
       credit that expire at one edge and two more from the next tick;
       credit from 40 µs before the edge to 40 µs after it
     - the PDUs sent before the step are a leading run of the six, new
       data then goes on at the first COUNT of the next tick, DL Flush
       names the last of the run and is absent when none went, at least
       two of the outcomes none, some and all six, slot counts
   * - ``discard_with_bypass``
     - eight groups a tick apart, each of three bearers (one per DU) with
       three PDUs sent and delivered with reports held; a 200-byte packet
       of each from 20 µs before its edge to 37.5 µs after it, 2.5 µs
       apart over the 24 trials
     - each packet that found its port idle sent through the bypass (no
       slot read before its frame ended), DL Flush on it only with SN 2,
       packets with and without it, at most a quarter finding the port
       busy with the bearer's own frame without a PDU, slot counts
   * - ``discard_timer_change``
     - 24 bearers with three sent PDUs each, changed from 10 ms to 1,500 ms
       (table 3 op 8) from 20 µs before their edge to 52 µs after it; a
       bearer at 1,500 ms changed to 10 ms at 14 ms of age; one at 10 ms
       changed to 20 ms at 3 ms of age; one with DL Flush pending changed
       to infinity, then four PDUs; a 12-bit bearer changed from 10 ms to
       infinity before 2,100 packets without credit
     - some bearers' PDUs dropped at 10 ms and some kept, none kept after
       a step read that came before its change; the five shortened PDUs
       dropped within 2.2 ms of the change and DL Flush of SN 4 on the
       next frame; nothing of the lengthened bearer before 20 ms and DL
       Flush by 22.3 ms; the PDUs after the change to infinity with DL
       Flush of SN 2 and never dropped; none of the 2,100 refused; slot
       counts
   * - ``discard_during_flush``
     - four bearers (DUs 1, 2, 3 and 1), each with 1,200 64-byte packets in
       one tick of which about a hundred go on a 900-byte credit, so each
       expiry is a run of about 150 steps; a host flush 5, 15, 25 and 40 µs
       after each edge; then credit and five SDUs each
     - flush result 0; next new taken as the PDUs sent before the command
       plus the COUNTs the bearer's steps dropped unsent (counters 79 to 81
       from 20 µs before its edge to the next edge of its DU); no PDU of the
       bearer up to the last ring read of its walk, and a DL Flush in that
       time (a step's own, for the sent COUNTs it dropped) naming at most
       next new − 1; the first frame after that read one without a PDU
       carrying DL Flush of next new − 1; after the DU's report, the first
       PDU at next new; at least one flush after a step read of its bearer;
       slot counts
   * - ``discard_remove_reinstall``
     - two bearers (DU 1 and DU 2) as in ``discard_during_flush``, removed
       5 and 20 µs after their edge, read until they answer 1 (the remove's
       walk of 1,200 entries ran up to 1.2 ms) and installed again with a
       20 ms timer
       and first COUNT 500; five packets without credit, then credit and
       four SDUs
     - no drop at 10 ms, all five dropped unsent (CNT79, CNT80) by 20 ms
       plus 2.2 ms, the first PDU after them PDCP SN 500 without DL Flush
       and no DL Flush after, slot counts
   * - ``discard_frozen_du_keeps_ageing``
     - slot quotas of 20,000 for DU 1 and DU 2, more than the slots in all;
       DU 3's bearer with 1,200 packets frozen by the host (table 6 op 8)
       10 µs after its edge and thawed 2.2 ms later; 12,000 packets on four
       20 ms bearers of DU 2 without credit and five sent PDUs of another,
       then DU 2 silent (supervision 1 ms) and frozen; once every DU 2
       packet has expired, 18,000 packets for DU 1 without credit; DU 2
       thawed without a flush
     - DU 3 frozen, its 1,200 packets in CNT81 while frozen with a step
       read after the freeze; DU 2 frozen with ``IRQ_STATUS[1]``; CNT80 at
       12,000 and CNT83 at 5 while frozen; none of the 18,000 refused for
       want of a slot (CNT25) or over quota (CNT23); no frame to DU 2 while
       frozen; after the thaw the sent bearer's first frame with DL Flush
       of SN 4
   * - ``discard_sdram_abort``
     - two trials: bearers of DU 1 and DU 2 with 1,000 packets each in one
       tick (a few sent), a bearer of DU 3 with three sent PDUs;
       ``SOFT_RESET.SDRAM`` 8 and 25 µs after the edge, held 20 µs, the
       release write followed at once by a STATUS read and N3 frames, then
       a bearer read; then five packets of the DU 1 bearer without credit
     - the read behind the release against the model, the bearer read done
       with the timer code of 10 ms, ``IRQ_STATUS[3]``, at least one abort
       after a step read, the five packets dropped within their bound after
       the aborts, slot counts
   * - ``discard_pkt_reset``
     - ``SOFT_RESET[16]`` 10 µs into the steps of a bearer with 1,000
       packets, with another bearer's DL Flush pending and a 12-bit bearer
       at its refusal point (2,100 packets without credit); then 16 resets,
       each with an N3 frame and a DU 1 report landing from 200 ns before to
       1,000 ns after the release write in 80 ns steps; then everything
       installed again with 20 ms timers
     - a step read before the first reset, a valid read after each reset;
       after the reinstall none of 100 packets of the 12-bit bearer
       refused, no DL Flush on three PDUs of the bearer that had it pending,
       five packets of the first bearer not dropped at 10 ms and dropped by
       20 ms plus 2.2 ms, slot counts
   * - ``resend_above_discard_step``
     - design review DR7: 24 bearers send COUNTs 0 to 9 in one tick and 10
       to 59 in the next, NR-U SN 59 lost; a report confirms 0 to 9, so an
       early step comes at the first tick's edge and drops nothing; a report
       with h at 49 naming NR-U SN 59 from 10 µs before that edge to 90 µs
       after it
     - every resend of COUNT 59 (at least window low + 9, past what a step
       can drop) sent within 100 µs of its report and delivered, reports
       both before and after the bearer's step read, slot counts
   * - ``d2_timer_change_far_ahead``
     - design review DR2: a 12-bit bearer at infinity with an 8,192-entry
       ring and COUNT 999 confirmed takes 2,046 and then 2,047 COUNTs
       without credit; table 3 op 8 to 10 ms at each; then credit, the DU
       confirms up to 3,046, op 8 to 10 ms again and three PDUs with reports
       held
     - op 8 taken (result 0) at 2,046 past the last confirmed COUNT and
       refused (result 4) at 2,047, taken again once confirmed, the three
       PDUs dropped within 12.4 ms with DL Flush of SN 3,049

The product case, ``discard_product_mixed``, and the rate and latency cases
run again with a 100 ms timer (``<case>_timer100``) are described with the
rate runs in ``rates.rst``.

Limits of these cases:

* The pins show a step's ring read, not its start or its end, so a request
  taken while a step was under way is told from one taken just after it
  only where the row gives them different outcomes.
* The overwritten ring entry of ``resend_during_discard_step`` needs a
  reserve to write the entry between the step's completion and the
  resend's ring read. The back-to-back packets make that possible in every
  trial, but no check asks that it happened.
* The free map itself is judged only in ``discard_frozen_du_keeps_ageing``,
  with quotas that add up to more than the slots. Elsewhere the slot count
  is judged through the quota.
* A step of a run of several hundred expired entries is not told from the
  next step of the same run, so the flush, remove, abort and reset cases
  show that their request came inside the run, not inside one step.

Each case fails on the RTL of 049a3b5, whose bearer_ctx ties the discard
outputs off and never drops an SDU, on its own checks as well as on the
model's. The 100 ms runs need no discard and pass on that RTL, and they fail
with the wrong expectation that the table gives as their input.

.. list-table:: Failures on the RTL of 049a3b5
   :header-rows: 1

   * - Case
     - Input
     - Failure seen
   * - ``discard_step_meets_report``
     - no discard step
     - "the sweep did not cross the step", every trial "report first"
   * - ``resend_during_discard_step``
     - no discard step
     - "bearer 1: no DL Flush after COUNT 100 expired" on all 24, every
       trial "resent"
   * - ``discard_skips_unsent``
     - no discard step
     - "bearer 1: 6 of the six sent, DL Flush named SN -1, expected 25"
   * - ``discard_with_bypass``
     - no discard step
     - "the sweep did not cross the step", every probe "before the step"
   * - ``discard_timer_change``
     - no table 3 op 8
     - "timer of bearer 31 to 20 ms: result 4, expected 0"
   * - ``discard_during_flush``
     - no discard step
     - "bearer 1: the first frame after the flush walk is not one without a
       PDU carrying DL Flush", "no flush command came after a step read of
       its bearer"
   * - ``discard_remove_reinstall``
     - no discard step
     - "no remove came after a step read", "bearer 1: 0 of five packets
       dropped after 20 ms"
   * - ``discard_frozen_du_keeps_ageing``
     - no discard step
     - "bearer 6: 0 of 1,200 packets dropped within the bound while DU 3 was
       frozen", "no step of DU 3's bearer ran after the freeze"
   * - ``discard_sdram_abort``
     - no timer field
     - "bearer 1 reads timer code 0 after the abort, installed with 1", "0
       of five packets after the aborts dropped within the bound"
   * - ``discard_pkt_reset``
     - no discard step
     - "bearer 2: no DL Flush before the reset", "bearer 1: 0 of five
       packets dropped after 20 ms"
   * - ``discard_product_mixed``
     - no discard step
     - "DU 3's SDUs expired at 0 in the window against 9906 in", 12,511
       reserves refused, DU 3 at its quota
   * - ``latency_1500_unloaded_timer100``
     - latency slack of -0.01 µs, counters 79 to 90 expected to add up to 1
     - all three figures "WORSE", "the 100 ms timer ran out: counters 79 to
       90 add up to 0"
   * - ``one_bearer_95_timer100``
     - release 1.0's DU 1 rate typed as 81.8 k/s
     - "DU 1 (k/s): 80.840 against release 1.0's 81.800"
   * - ``full_rate_1518_timer100``
     - release 1.0's DU 1 rate typed as 28.2 k/s
     - "DU 1 (k/s): 27.200 against release 1.0's 28.200"

The slot count fails on the RTL before a6f9410, whose bearer_engine loses
the decrement of a DU's held-slot count when a slot release and an accepted
reserve of the DU fall in one cycle. On the RTL of b79ba6f, in
``discard_step_meets_report`` and ``discard_sdram_abort``, DU 3 takes five
packets on a quota of six with every window of DU 3 empty (bearer read,
op 5). ``quota_full_after_traffic`` meets the same fault with traffic alone.
On the RTL of 57399a9 (release 1.2), after about 1,230 packets, seeds 1 to 3
(quotas 33, 46 and 59) take 24, 37 and 48 packets, with CNT23 up by 19, 19
and 21. All three pass on the RTL of a6f9410, which takes the release and
the reserve in one update.

The SN check of ``discard_during_flush`` also fails on an RTL whose flush end
leaves flushed where the last step put it (bearer_engine with unsent not
set at the flush end, a scratch change that is not committed): "bearer 1:
DL Flush of SN 47 after the flush walk, next new − 1 is 179", the same for
bearers 2 to 4, and the model refuses the DL Flush frames of bearers 2
and 3.

``d5_flush_only_frame_repeated`` fails on bearer_engine changes made in
scratch copies that are not committed. With the test of the repeat kick
inverted (``if (!(stall_flush))``) no repeat comes: "repeat 1 of the lost
frame without a PDU: timed out after 1230 us". With the stall time-out one
64 µs unit short it reports "repeat 1 went 1007384 ns after the frame before
it, allowed 1024000 to 1210900 ns", with the time-out left on at 0 "bearer 2
sent a frame after its lost frame without a PDU, STALL_TIMEOUT 0", and with a
report's h never clearing the pending DL Flush "2 frames of bearer 1 after
the DU took the repeat and reported, expected none". A change that leaves the
stall timer unstamped at the repeat kick passes, because the dequeue of the
frame into an empty window restarts the timer as well.

``abort_dl_flush_without_reports`` fails on the RTL before 2a4d389, whose
scheduler drops every eligibility update while SDRAM is down: none of the
four owing bearers gets a frame in the 300 µs after SDRAM is ready, and
counters 85 to 90 stay. On 2a4d389 each gets one DL Flush frame 3.5 to
4.4 µs after ready. The unit testbenches fail on the unit before its mend:
``tb_report_parser_counts`` on the report_parser before df15717 (18 of 350
trials, ``ev_report_bad`` one short), and ``tb_meta_abort`` on the
bearer_meta before ea941fd (28 of 87 trials, the DU's ticket count at 255 or
the walker's started count at 15 after the abort).

Showing that the checks fail
----------------------------

``--inject NAME`` plants one fault in the testbench's view of the card, once
per case, so that each kind of check can be seen to fail on a bad input.
Each fails ``smoke_path``, or the case the table names, as listed. An unknown
name fails the case.

.. list-table::
   :header-rows: 1

   * - Name
     - Planted fault
     - Failure seen
   * - ``flip_du_byte``
     - byte 70 (ciphertext) of the first DU frame flipped before the checks
     - "PDU matches no packet that could hold COUNT 0", the DU delivers an SDU
       that is not outstanding
   * - ``flip_nru_sn``
     - one bit of the NR-U SN of the first DU frame flipped
     - "NR-U SN 1, expected 0"
   * - ``drop_du_frame``
     - the third frame of DU 1 kept from the model and the DU
     - "NR-U SN 1, expected 0" on the next frame of that bearer
   * - ``corrupt_sdu``
     - first byte of the first delivered SDU flipped
     - "delivered an SDU that is not outstanding", then one SDU never
       delivered
   * - ``lose_sdu``
     - the first SDU sent is not recorded as expected
     - "delivered an SDU that is not outstanding"
   * - ``flip_counter``
     - bit 0 of the first counter read flipped
     - "register 0x100 read 0x00000055, counter expected 84"
   * - ``flip_register``
     - bit 4 of the first register read flipped
     - "register 0x003 read 0x0000002f, expected 0x0000001f under mask
       0x0000039f"
   * - ``flip_irq``
     - the IRQ_N level inverted once
     - "IRQ_N low with no enabled interrupt pending"
   * - ``flip_punt_word``
     - bit 8 of the first ``PUNT_DATA`` word read flipped, run on
       ``punt_arp_reply_n3``
     - "PUNT_DATA word 0 read 0xfffffeff, matches no frame of 60 bytes
       punted on port 0"
   * - ``flip_injected``
     - byte 20 of the first frame the N3 PHY receives flipped, run on
       ``punt_arp_reply_n3``
     - "byte 20 is 0x04, INJECT_DATA held 0x00", and the case's own ARP
       reply check
   * - ``flip_report_udp``
     - the last byte of the first report sent with a good UDP checksum
       flipped after the checksum, run on ``report_formats``
     - "CNT28 reads 6, expected 7", "CNT70 reads 3, expected 2" (card and
       model both refuse the report, the case's own counts do not)
   * - ``flip_delay_read``
     - bit 8 of the first ``RXk_DELAY`` read with busy clear flipped, run on
       ``rx_delay_taps``
     - "RX0_DELAY read 0x00004342, idle with taps 67 and flags 0 applied
       for target 66", and the case's own default check
   * - ``flip_delay_busy``
     - busy cleared in the first ``RXk_DELAY`` read that has it, run on
       ``rx_delay_taps``
     - "RX0_DELAY read 0x0000435a, idle 1922 ns before the steps can be
       done", and the case's own idle check
   * - ``delay_wrong_tap``
     - the first change of port 1 expected one tap higher, run on
       ``rx_delay_taps``
     - "RX1_DELAY = 90: RX1_DELAY idle at 0x00005a5a for target 91"
   * - ``delay_fault``
     - one breach of the control rule added to port 0 RX_CTL, run on
       ``rx_delay_taps``
     - "after reset_n: port 0 RX_CTL counted 1 breaches of the control
       rule"
   * - ``delay_other_moves``
     - one step added to port 3 RXD2 in the first check of the ports that
       must stay still, run on ``rx_delay_taps`` and
       ``rx_delay_write_under_traffic``
     - "port 3 RXD2 moved from tap 66 to 66 with 0 loads and 1 steps"
   * - ``delay_short_tap``
     - the step time bounds taken at 100 ns a tap, run on ``rx_delay_taps``
     - "port 0 reached tap 66 7.176 us after the power-on reset", the same
       for ports 1 to 3, and "RX0_DELAY = 90: last control edge 2.600 us
       after the write, over 2.520 us"
   * - ``delay_no_busy``
     - busy reads not counted, run on ``rx_delay_taps``
     - "RX0_DELAY = 90: busy never read in a change of 24 taps"
   * - ``delay_kept_moves``
     - one load added to port 1 RXD0 after the ``clk_pkt`` reset, run on
       ``rx_delay_across_pkt_reset``
     - "clk_pkt reset: port 1 RXD0 moved from tap 91 to 91 with 1 loads and
       0 steps"
   * - ``delay_drop_write``
     - the first write accepted after a reset taken as dropped, run on
       ``rx_delay_across_pkt_reset``
     - "RX1_DELAY target reads 92 after a write of 92 that was dropped",
       the model's read check, the cells at tap 92

.. list-table:: Changes to a copy of the testbench that make the fault cases fail
   :header-rows: 1

   * - Case
     - Change
     - Failure seen
   * - ``lost_rx_clock_du3``
     - the clock left running
     - "the clock did not stop inside the frame", STATUS alive bit, IRQ_N
       and IRQ_STATUS against the model and the case
   * - ``lost_rx_clock_du1``
     - the feed paused during the stop
     - "DU 2 fell from 66000 to 0 frames/s", "N3 frames did not keep coming
       in"
   * - ``qspi_sck_stops_mid_transfer``
     - the stopped writes sent whole
     - "changed STALL_TIMEOUT", the next reads with the wrong data
   * - ``qspi_sck_stops_mid_transfer``
     - the IO check made before CS_N rises
     - "card drives IO after CS_N went high" on the stopped reads
   * - ``rx_reset_alone_3``
     - no probe from 200 ns on
     - "probe starting 200 ns after the release write was not received"
   * - ``rx_reset_alone_1``
     - the sweep started at +64 ns
     - "the probe sweep did not cross the release"
   * - ``tx_reset_alone_3``
     - the release write leaves the reset bit set
     - "DU 3 sent nothing in the 40 us after release 1 with a backlog queued"
   * - ``sdram_reset_release_access``
     - the bearer read aimed at bearer 100, not installed
     - "result 1, expected 0"
   * - ``freeze_flush_thaw_line_rate``
     - DU 3 keeps reporting
     - "DU 3 not frozen 1 ms after it fell silent", no interrupt, "only 0
       packets of the frozen DU refused"
   * - ``card_reset_release_access``
     - the last frames sent 60 µs after ``reset_n`` rose
     - "CNT0 is 1 after frames inside the power-on reset", CNT1 and CNT2 too
   * - ``latency_1500_unloaded``
     - ``kLatencyBound`` lowered to 6.5 µs
     - "142 probes over the specification's 6.5 us bound, the longest
       6.69 us"
   * - ``latency_1500_adversarial``
     - ``kLatencyBound`` lowered to 6.5 µs
     - "472 probes over the specification's 6.5 us bound, the longest
       6.75 us"
   * - ``bypass_idle_port_resend``
     - ``kLatencyBound`` lowered to 6.5 µs
     - "bearer 1 COUNT 0: 6.592 us from last byte in to first byte out, over
       the specification's bound of 6.500 us", the same for bearer 2
   * - ``rx_delay_taps``
     - the model's ``RXk_DELAY`` default set to 65
     - "RX0_DELAY read 0x00004242, expected target 65 and reserved bits 0",
       the same for ports 1 to 3
   * - ``rx_delay_across_pkt_reset``
     - the model's ``RXk_DELAY`` returned to its default (65, as above) by a
       ``clk_pkt`` reset
     - "RX0_DELAY read 0x00001717, expected target 65 and reserved bits 0"
       after the reset, the same for ports 1 to 3

The SDRAM interface timing checks fail in ``sdram_phase_below_range`` and
``sdram_phase_above_range``, which keep that failure as their expected
result, and every SDRAM model check added with them (setup and hold at the
SDRAM, setup and hold at the input register, both DQ turnaround checks and
the area check) fails on its own bad stream in
``sdram_model_rejects_bad_timing``. The area check was also seen to fail on
planted bug 7 of ``tests/planted_bugs.tsv`` (every address at the arbiter's
output stuck at 0). ``make planted`` catches it in ``n3_errors``, where the
SDRAM model reports "area: write of 55 words at bank 0 row 0 column 0 is no
access of the ring rows" next to the DU frame checks, which fail on the same
bug. The MDIO checks fail in ``mdio_model_rejects_bad_frames``.

On the RTL of 6b1862c, which has no bypass and starts a frame for an idle port
cut-through, the bypass check fails on every PDU of
``bypass_idle_port_resend``, ``bypass_two_bearers_back_to_back`` and on the
bypassed ones of ``bypass_busy_port_in_order`` ("its slot was read before its
frame ended"), and ``report_bursts_line_rate_64`` finds report headers waiting
up to 153 cycles. ``no_underrun_read_hold`` (hold from word 256 of a read on
idle DU 1) and ``no_underrun_worst_mix`` (all three ports restarting together
at the end of the rounds) stop on the underrun assertion of ``mac_tx.v``, and
with that assertion made non-fatal the PHY models report a bad FCS and a frame
with TX_ER. The restart check of ``latency_1500_restart`` fails on 6 of 600
probes while the stall timer can start a port between grants.

On the RTL before a2c883c, whose bearer_ctx drops a command given in the
clearing and lets a thaw clear a freeze requested in its cycle,
``o1_table_command_in_clearing`` fails at its first trial ("table command
still busy after 5 ms") and ``o2_thaw_meets_freeze`` at the attempt where
the two meet ("DU 2 running after the thaw, expected frozen").
``install_after_remove_old_ranges`` and ``resend_kept_across_freeze`` fail on
the RTL before the fixes of design review rows O4 and O5 (16 frames of the
new bearer and then 28 ring-full refusals, no PDU through the bypass, and six
of 17 trials with a lost PDU not resent within 150 µs of the thaw) and pass
with them. With its rounds placed by the count of frames ended instead of
the ports' idle points, ``no_underrun_worst_mix`` fails its own
precondition ("fewer than 90% of the grants restarted all three ports"):
only 34 of 100 rounds restart all three ports within 30 µs.
``flush_long_queue_keeps_count`` fails with its 10 ms limit for the walk
lowered to 100 µs, because a walk of 4,096 entries takes 387 µs.

The harness's own checks fail on the faults they are there for: the PHY
decoder on a transmitter running from random state ("bad preamble"), the
SDRAM model on a command at its first clock and on read data captured
outside its window (every slot read returned inverted data), and the drift
check with ``--drift 0`` ("PHY receive clocks did not drift").

Whole-case and coverage runs
----------------------------

The whole case list runs in one process with ``build/tb/Vhirta_top`` (Running
it), or side by side with ``scripts/run_cases.py``, which takes the list from
``--list`` and runs each case in its own process with a time limit::

    python3 scripts/run_cases.py build/tb/Vhirta_top --jobs 6 --limit 7200

The default limit, 1,800 s, suits the smoke set; ``d2_refusal_sn18`` took
2,461 s with twelve cases at a time in run 22.

``make coverage`` builds the testbench a second time with
``--coverage-line``, runs every case of ``--list`` in its own process,
``RATE_JOBS`` at a time (default 2), and merges the data. It writes the line
coverage of each file under ``rtl/`` to ``$(BUILD)/coverage/report.txt``,
with the cases that failed and, for every file under the minimum, the lines
not reached. A line counts as covered only when every coverage point on it
was hit, each branch where the line has branch points. The target fails
below 90% (``COV_MIN``), when a case left no data, on a record it cannot read
and when no file under ``rtl/`` is listed, and each of these has been seen to
make it fail. The coverage build runs slower than that of ``make tb``.

The pass count of the whole-case run and the coverage of the release, with
its lowest files, are in the README's Status table with their runs. Rate and
latency figures are in ``rates.rst``, and the smoke set on the netlist in
``netlist_checks.rst``.

Cases
~~~~~

``scripts/case_table.py`` writes the table below from the logs of a run and
the smoke marks of ``--list``. This one is from run 22, the whole-case run of
d8af2db (the RTL of 2a4d389), and lists all 165 cases of that commit. The one
that fails is the listed miss of ``tests/known_misses.txt``.

.. list-table::
   :header-rows: 1

   * - Case
     - Smoke
     - Result
     - Simulated (µs)
   * - ``register_id``
     - yes
     - pass
     - 251
   * - ``host_registers``
     - yes
     - pass
     - 592
   * - ``bypass_idle_port_resend``
     - no
     - pass
     - 1,129
   * - ``bypass_two_bearers_back_to_back``
     - no
     - pass
     - 2,559
   * - ``bypass_busy_port_in_order``
     - no
     - pass
     - 1,159
   * - ``bypass_sdram_abort_mid_cipher``
     - no
     - pass
     - 12,065
   * - ``sdram_abort_alone_traffic``
     - no
     - pass
     - 2,344
   * - ``no_underrun_worst_mix``
     - no
     - pass
     - 15,853
   * - ``no_underrun_read_hold``
     - no
     - pass
     - 1,938
   * - ``discard_step_meets_report``
     - no
     - pass
     - 14,290
   * - ``resend_during_discard_step``
     - no
     - pass
     - 17,484
   * - ``discard_skips_unsent``
     - no
     - pass
     - 17,460
   * - ``discard_with_bypass``
     - no
     - pass
     - 21,156
   * - ``discard_timer_change``
     - no
     - pass
     - 44,115
   * - ``discard_during_flush``
     - no
     - pass
     - 17,404
   * - ``discard_remove_reinstall``
     - no
     - pass
     - 39,667
   * - ``discard_frozen_du_keeps_ageing``
     - no
     - pass
     - 60,782
   * - ``discard_sdram_abort``
     - no
     - pass
     - 40,387
   * - ``discard_pkt_reset``
     - no
     - pass
     - 39,549
   * - ``resend_above_discard_step``
     - no
     - pass
     - 13,788
   * - ``d2_timer_change_far_ahead``
     - no
     - pass
     - 17,925
   * - ``n3_errors``
     - yes
     - pass
     - 565
   * - ``report_errors``
     - yes
     - pass
     - 848
   * - ``lost_rx_clock_n3``
     - no
     - pass
     - 12,968
   * - ``lost_rx_clock_du1``
     - no
     - pass
     - 13,363
   * - ``lost_rx_clock_du2``
     - no
     - pass
     - 13,363
   * - ``lost_rx_clock_du3``
     - no
     - pass
     - 13,363
   * - ``qspi_sck_stops_mid_transfer``
     - yes
     - pass
     - 713
   * - ``freeze_flush_thaw_line_rate``
     - no
     - pass
     - 4,916
   * - ``flush_long_queue_slots``
     - yes
     - pass
     - 1,581
   * - ``remove_long_queue_slots``
     - yes
     - pass
     - 1,583
   * - ``quota_full_after_traffic``
     - yes
     - pass
     - 3,030
   * - ``flush_lost_frame_infinite_timer``
     - yes
     - pass
     - 2,718
   * - ``freeze_lost_frame_infinite_timer``
     - yes
     - pass
     - 3,211
   * - ``abort_dl_flush_without_reports``
     - yes
     - pass
     - 1,838
   * - ``n3_tpdu_over_limit``
     - yes
     - pass
     - 707
   * - ``n3_length_errors_mid_traffic``
     - yes
     - pass
     - 608
   * - ``report_formats``
     - yes
     - pass
     - 816
   * - ``report_parser_back_to_back``
     - yes
     - pass
     - 1,508
   * - ``full_rate_64``
     - no
     - pass
     - 42,699
   * - ``full_rate_128``
     - no
     - pass
     - 42,699
   * - ``full_rate_256``
     - no
     - pass
     - 42,699
   * - ``full_rate_512``
     - no
     - pass
     - 42,699
   * - ``full_rate_1518``
     - no
     - pass
     - 42,719
   * - ``full_rate_imix``
     - no
     - pass
     - 42,699
   * - ``two_du_rate_64``
     - no
     - pass
     - 42,699
   * - ``two_du_rate_128``
     - no
     - pass
     - 42,699
   * - ``two_du_rate_256``
     - no
     - pass
     - 42,699
   * - ``two_du_rate_512``
     - no
     - pass
     - 42,699
   * - ``two_du_rate_1518``
     - no
     - pass
     - 42,719
   * - ``two_du_rate_imix``
     - no
     - pass
     - 42,699
   * - ``full_rate_64_timer100``
     - no
     - pass
     - 42,707
   * - ``full_rate_128_timer100``
     - no
     - pass
     - 42,707
   * - ``full_rate_256_timer100``
     - no
     - pass
     - 42,707
   * - ``full_rate_512_timer100``
     - no
     - pass
     - 42,707
   * - ``full_rate_1518_timer100``
     - no
     - pass
     - 42,727
   * - ``full_rate_imix_timer100``
     - no
     - pass
     - 42,707
   * - ``two_du_rate_64_timer100``
     - no
     - pass
     - 42,707
   * - ``two_du_rate_128_timer100``
     - no
     - pass
     - 42,707
   * - ``two_du_rate_256_timer100``
     - no
     - pass
     - 42,707
   * - ``two_du_rate_512_timer100``
     - no
     - pass
     - 42,707
   * - ``two_du_rate_1518_timer100``
     - no
     - pass
     - 42,727
   * - ``two_du_rate_imix_timer100``
     - no
     - pass
     - 42,707
   * - ``discard_product_mixed``
     - no
     - fail
     - 76,695
   * - ``loss_rate_64``
     - no
     - pass
     - 46,839
   * - ``loss_rate_1518``
     - no
     - pass
     - 46,699
   * - ``loss_ranges_two_dus_together``
     - no
     - pass
     - 646
   * - ``host_races_line_rate``
     - no
     - pass
     - 37,703
   * - ``one_bearer_95_du1``
     - no
     - pass
     - 20,988
   * - ``one_bearer_95_du2``
     - no
     - pass
     - 20,988
   * - ``one_bearer_95_du3``
     - no
     - pass
     - 20,988
   * - ``one_bearer_95_window_cap``
     - no
     - pass
     - 49,228
   * - ``report_bursts_line_rate_64``
     - no
     - pass
     - 32,807
   * - ``latency_1500_adversarial``
     - no
     - pass
     - 43,510
   * - ``latency_1500_adversarial_timer100``
     - no
     - pass
     - 43,518
   * - ``latency_1500_restart``
     - no
     - pass
     - 61,422
   * - ``latency_1500_restart_timer100``
     - no
     - pass
     - 61,430
   * - ``mdio_smoke``
     - yes
     - pass
     - 362
   * - ``mdio_all_phys``
     - no
     - pass
     - 1,495
   * - ``mdio_model_rejects_bad_frames``
     - no
     - pass
     - 0
   * - ``ring_overwrite_before_walk``
     - yes
     - pass
     - 644
   * - ``trim_past_lost_range``
     - yes
     - pass
     - 1,066
   * - ``tail_loss_never_reported``
     - no
     - pass
     - 1,899
   * - ``flush_stale_h_no_credit``
     - yes
     - pass
     - 836
   * - ``flush_skips_counts``
     - yes
     - pass
     - 839
   * - ``stale_h_aliases_after_flush``
     - no
     - pass
     - 2,777
   * - ``ticket_wait_across_dus``
     - no
     - pass
     - 1,842
   * - ``abort_frees_reserved_slot``
     - yes
     - pass
     - 1,763
   * - ``ring_entries_overwritten_before_walk``
     - no
     - pass
     - 2,392
   * - ``lost_frame_named_in_report_is_resent``
     - yes
     - pass
     - 981
   * - ``tail_loss_stall_resend``
     - yes
     - pass
     - 1,827
   * - ``flush_then_old_h_regains_credit``
     - yes
     - pass
     - 1,475
   * - ``flush_long_queue_keeps_count``
     - no
     - pass
     - 4,639
   * - ``du_tx_reset_other_dus_continue``
     - yes
     - pass
     - 1,365
   * - ``o1_table_command_in_clearing``
     - yes
     - pass
     - 834
   * - ``o2_thaw_meets_freeze``
     - yes
     - pass
     - 620
   * - ``install_after_remove_old_ranges``
     - no
     - pass
     - 4,413
   * - ``resend_kept_across_freeze``
     - no
     - pass
     - 2,148
   * - ``punt_arp_reply_n3``
     - yes
     - pass
     - 532
   * - ``punt_gtp_echo_n3``
     - yes
     - pass
     - 560
   * - ``punt_mixed_line_rate``
     - yes
     - pass
     - 812
   * - ``punt_overflow_counted``
     - yes
     - pass
     - 960
   * - ``inject_busy_du_ports``
     - yes
     - pass
     - 1,370
   * - ``line_rate_64``
     - no
     - pass
     - 56,365
   * - ``line_rate_128``
     - no
     - pass
     - 56,365
   * - ``line_rate_256``
     - no
     - pass
     - 56,385
   * - ``line_rate_512``
     - no
     - pass
     - 56,385
   * - ``line_rate_1518``
     - no
     - pass
     - 56,405
   * - ``one_bearer_95``
     - no
     - pass
     - 51,153
   * - ``one_bearer_95_timer100``
     - no
     - pass
     - 51,161
   * - ``latency_1500_unloaded``
     - no
     - pass
     - 10,437
   * - ``latency_1500_unloaded_timer100``
     - no
     - pass
     - 10,445
   * - ``latency_1500_worst``
     - no
     - pass
     - 32,685
   * - ``latency_1500_worst_timer100``
     - no
     - pass
     - 32,693
   * - ``rx_reset_mid_traffic``
     - yes
     - pass
     - 1,312
   * - ``rx_reset_alone_0``
     - no
     - pass
     - 1,407
   * - ``rx_reset_alone_1``
     - yes
     - pass
     - 1,689
   * - ``rx_reset_alone_2``
     - no
     - pass
     - 1,689
   * - ``rx_reset_alone_3``
     - yes
     - pass
     - 1,689
   * - ``r7_tx_reset_mid_traffic``
     - yes
     - pass
     - 1,332
   * - ``tx_reset_alone_1``
     - no
     - pass
     - 2,260
   * - ``tx_reset_alone_2``
     - no
     - pass
     - 2,260
   * - ``tx_reset_alone_3``
     - yes
     - pass
     - 2,260
   * - ``r6_sdram_reset_mid_traffic``
     - yes
     - pass
     - 1,342
   * - ``sdram_reset_release_access``
     - yes
     - pass
     - 1,957
   * - ``r7_pkt_reset_mid_traffic``
     - yes
     - pass
     - 983
   * - ``pkt_reset_release_frames``
     - yes
     - pass
     - 1,185
   * - ``host_reset_mid_transfer``
     - yes
     - pass
     - 355
   * - ``card_reset_release_access``
     - no
     - pass
     - 1,047
   * - ``card_reset_mid_traffic``
     - no
     - pass
     - 964
   * - ``r1_no_progress_report``
     - yes
     - pass
     - 1,009
   * - ``r1_dbs0_silent_du``
     - yes
     - pass
     - 1,901
   * - ``r4_lost_resend_recovered``
     - yes
     - pass
     - 1,027
   * - ``r5_window_cap_12bit``
     - no
     - pass
     - 2,371
   * - ``r5_sn_wrap``
     - yes
     - pass
     - 1,352
   * - ``r8_duplicate_ranges_trim_busy``
     - yes
     - pass
     - 1,000
   * - ``r10_nea2_annex_c_through_top``
     - yes
     - pass
     - 450
   * - ``r11_two_long_range_reports``
     - no
     - pass
     - 3,710
   * - ``resend_past_run_history``
     - yes
     - pass
     - 1,245
   * - ``rx_delay_taps``
     - yes
     - pass
     - 626
   * - ``rx_delay_write_under_traffic``
     - yes
     - pass
     - 955
   * - ``rx_delay_across_pkt_reset``
     - yes
     - pass
     - 1,080
   * - ``sdram_phase_early_end``
     - no
     - pass
     - 879
   * - ``sdram_phase_late_end``
     - no
     - pass
     - 875
   * - ``sdram_phase_below_range``
     - no
     - pass
     - 901
   * - ``sdram_phase_above_range``
     - no
     - pass
     - 897
   * - ``sdram_phase_steps_under_traffic``
     - no
     - pass
     - 1,226
   * - ``sdram_model_rejects_bad_timing``
     - no
     - pass
     - 0
   * - ``smoke_path``
     - yes
     - pass
     - 1,022
   * - ``short_frames``
     - yes
     - pass
     - 636
   * - ``frame_sizes_sample``
     - yes
     - pass
     - 596
   * - ``frame_sizes``
     - no
     - pass
     - 9,916
   * - ``stall_credit_zero``
     - no
     - pass
     - 1,704
   * - ``lost_frames_and_reports``
     - yes
     - pass
     - 1,655
   * - ``discard_expiry_10ms``
     - no
     - pass
     - 51,066
   * - ``d1_outage_roll_back``
     - yes
     - pass
     - 16,423
   * - ``d2_refusal_sn12``
     - no
     - pass
     - 15,471
   * - ``d2_refusal_sn18``
     - no
     - pass
     - 102,227
   * - ``d3_small_ring_wrap``
     - no
     - pass
     - 18,295
   * - ``d4_trickle_silent_du``
     - yes
     - pass
     - 18,254
   * - ``d4_expired_unsent_silent_du``
     - no
     - pass
     - 18,254
   * - ``d5_flush_only_frame_lost``
     - yes
     - pass
     - 11,795
   * - ``nopdu_then_report_then_loss``
     - no
     - pass
     - 11,743
   * - ``discard_slot_waits_ticket``
     - no
     - pass
     - 15,625
   * - ``nopdu_frame_meets_report``
     - no
     - pass
     - 14,644

Limits
------

* The reference model has no MDIO, so MDIO registers are read with plain
  harness reads and checked against the PHY models, not the reference model.
  The PHY models answer at the addresses that ``interface.rst`` (MDIO)
  assumes for the board, PHY k at address k.
* The area check sees the pins only. A ring entry or record write that
  lands at a multiple of 64 columns in the slot rows, a slot read of an
  even 2 to 12 words that lands at column 4 of a ring row, and any access
  that stays inside its own area but at the wrong row are not found.
* The SDRAM model does not check the clock period at the SDRAM. A phase
  step makes one period 250 ps shorter or longer.
* The punt buffer's size is not known to the model, so a punt that was
  never read counts as dropped only once ``PUNT_HEAD`` has read 0. A case
  that leaves punts in the buffer checks counters 56 to 59 only as a range.
* Line rate around an injected frame is judged by the gaps between the
  frames next to it, not by a throughput measurement over the whole drain.
* A register read can reach the card no sooner than about 170 ns after the
  end of the release write, because the host keeps CS_N high for two clock
  periods and a read's address ends on its sixth clock. The receiver sweeps
  move the frames in steps of one RXC cycle, but the reads only from there
  on. Only the ``clk_pkt`` reset is swept in steps of half a cycle.
* The transmitter and SDRAM releases are repeated six and two times, not
  swept cycle by cycle. After a transmitter release the first access to the
  port is the egress frame that waited on the closed FIFO.
* The ``reset_n`` case does not run traffic through the reset it checks,
  because ``bring_up`` pulses ``reset_n`` once more before the card is
  configured again.
* A lost receive clock is restarted once per case, 10 ms after the stop,
  with a single phase offset and frequency step.
* The model decides a reserve only when its ingress bound (20 µs) has
  passed and leaves undecided reserves out of a counter's range, so a
  refusal counter read under load can be above the range by the packets of
  the last 20 µs. ``freeze_flush_thaw_line_rate`` stops its feed and lets
  the N3 PHY empty for 25 µs before each read of CNT24.
* The IRQ_N pin itself is not observed (see the rules above).
* Counters 91 to 127 are read and must be 0; nothing checks that they
  stay 0 under events that no counter is listed for.
* A drop of an SDU that was never sent shows at the ports only in counters
  79 to 81, in the ring and slot refusals and in the COUNT that new data
  skips to. The discard cases read those counters once a millisecond, so a
  drop later than its bound by less than a millisecond can pass unseen when
  nothing else of the bearer goes. A late drop of a sent PDU shows on the
  bearer's next frame, which must carry DL Flush.
* ``d3_small_ring_wrap`` cannot see whether a discard step ran while a PDU
  of its bearer was in the builder. Back-to-back 1,456-byte packets keep one
  in the builder about half the time while the steps run, so some steps meet
  one, but no check asks for it.
* A frame that comes out after a slot-read hold of ``TopBench::hold_reads``
  may have been dequeued when the hold started, so the model's egress bound
  does not apply to it. ``Harness::hold_reads`` alone, as the bypass cases
  use it for up to 10 µs, keeps the bound. The model does not foresee a
  stall resend dequeued while the reads are held, because it has not seen
  the first send, so the cases that hold reads for milliseconds raise
  ``STALL_TIMEOUT`` above the hold.
* A resend of a COUNT below window low + 8 of a bearer with a discard timer
  is not owed before new data, because the card refuses those while the
  bearer's discard step is under way, and a step can come at any time (an
  early step at least once per timer period). An RLC AM bearer gets the COUNT
  back through the stall resend.
* The model allows a frame without a PDU whenever a DL Flush may be pending.
  That one goes when no other frame of the bearer is due, and within the
  bound of the specification, is checked only by the cases that lose one
  and by ``discard_expiry_10ms``, which counts the stall repeats.
* A loss named only by a lost report on an RLC UM bearer, and a lost resend
  on an RLC UM bearer, are left to the upper layers, so no case expects them
  to be delivered.
* The model classifies a reserve only after its reserve bound has passed.
  A PDU that is confirmed before that is never released from the model's
  slot tally, so with a small quota and fast reports the model calls a
  refusal certain that the card need not make. The two small-quota cases
  use a 5 µs bound, above the card's reserve latency and below the fastest
  report round trip.
* ``r8_duplicate_ranges_trim_busy`` and ``ring_entries_overwritten_before_walk``
  set up the race of their review item, but the testbench cannot see whether
  a slot was in fact reused during it; they pass if no frame ever carries
  another packet's data.
* The SDRAM phase cases are in the full set only; ``host_registers``
  steps the phase once each way in the smoke set.
* ``SlotWatch`` names a slot read by the header in the row when the read
  ends, so a slot rewritten while it is being read would be named after
  its new PDU. The card never reuses a slot with a read ticket out.
* The report header wait is timed from ``rp_valid``, when the header is in
  the parser's register, not from the report's last byte on the wire. The
  time a report spends in the MAC's FIFO and the parser's buffer is not
  bounded by any case.
* ``no_underrun_read_hold`` holds the card's read return, not the SDRAM
  (see the rules above), and starts the hold when the pins show the read
  of the chosen part of the slot, so the words of that part are held but
  earlier parts may already be in the encapsulator.
* ``o2_thaw_meets_freeze`` predicts the cycle of the freeze request from the
  microsecond ticks it sees after the report, from the RTL's rule (the
  request is registered at the 30th tick and bearer_ctx takes it at the next
  edge). The watch then shows whether the thaw met it. The case can only
  thaw a DU that is not frozen, because the timer is held while the DU is
  frozen.
* ``resend_kept_across_freeze`` counts a resend as in flight at the freeze
  when its dequeue is offered and not yet taken at the freezing edge, or was
  taken in the eight cycles before it. Which of these bearer_ctx refuses is
  not seen.
* ``install_after_remove_old_ranges`` checks the new bearer from the pins
  and the counters. Its count of queued resends, which the RTL fault of
  design review row O4 corrupts, is not read.
* No case reaches the spare register of ``stream_slice.v``, which holds a
  word only when the consumer stalls while a word is taken, because the
  builder never stalls the SDU slice. In the coverage run of 4258fe7 the
  other files under 90% were ``bearer_report.v`` (an SDRAM abort in the
  middle of a report's mapping, a DU frozen while its report is mapped, a
  merge whose clipped first COUNT lies below the merge start, the 16-bit
  saturation of the done count, and the age test of a run-history record at
  zero) and ``cdc/cdc_fifo.v`` (the read side's reset reload with frames
  waiting, and the skid register behind a stalled consumer).
