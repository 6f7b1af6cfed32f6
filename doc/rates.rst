Rate and latency runs
=====================

The rate and latency cases drive the real top level in Verilator with the
PHY, SDRAM, core and DU models of the functional cases, and the reference
model checks every DU frame and delivered SDU while they run. They cover
design review rows R2, R3, U2 and U3 and the requirements' rates: line rate
at every frame size spread over the DUs, 95% of one DU port for one bearer,
and 20 µs from the last byte of a 1,500-byte packet in to the first byte of
it out. The cases are in ``tb/sim/cases_rate.cpp``,
``tb/sim/cases_latency.cpp`` and ``tb/sim/cases_fullsize.cpp``, outside the
smoke set.

``make rates`` runs every case of ``RATE_CASES``, ``RATE_JOBS`` at a time
(default 2), into ``$(BUILD)/rate/<case>.log``, and fails unless every case
passes. The first line of each log names the commit and says whether tracked
files had uncommitted changes. One case on its own is
``$(BUILD)/tb/Vhirta_top --case <name>``.

Measurement
-----------

Times are read in the harness clock at the PHY models. An N3 frame is in at
the end of its last FCS byte on RXD. A DU frame starts at the TXC edge that
carries its first preamble byte on TXD and ends when TX_EN falls. Frame rates
are counted from these events over the measurement window, and the wire
share of a port counts frame, FCS, preamble and gap.

The SDRAM figures are the counters of the testbench's SDRAM model. Every
access closes with auto precharge, so one ACTIVE is one access, and the data
rate is the READ and WRITE words at 32 bits. Busy cycles are the clocks that
carry a command or a data word. They leave out the clocks an access holds
for tRCD or tRAS, so they cannot be set against the clock budget of
``sdram_budget.rst``, while accesses and data can. The full-size cases also
charge every access and REFRESH the clocks of that document's section
Capacity, and these clocks can be set against its 125 M a second.

The bearer_ctx operations are counted from the ports: reserve and commit for
every N3 packet, two for every new-data dequeue, one for every resend, one
for every report plus a credit step, and one range end for every report with
lost ranges. The credit step is counted for every report, so the total is an
upper bound on the engine's load, which is set against 11.9 M operations a
second.

Ingress drops are read over QSPI after the drain: MAC 0 drops (counter 8),
parser buffer drops (52), reserve refusals (22 to 25), N3 frames accepted (16)
and PDUs committed (26). The full-size cases also read the unknown-TEID and
no-bearer counts and the report counters of each DU.

The cases
---------

Line rate (``line_rate_<size>``)
   510 bearers, 170 on each DU, with N3 at line rate in frames of 64, 128,
   256, 512 or 1,518 bytes. A quarter of the bearers use an 18-bit SN, half
   an SDAP header and one in eight RLC UM, each with a 32-entry ring, sharing
   128 UE keys. Each bearer gets one frame in 510 in a shuffled order. The DU
   models report every 249 µs, the specification's 2.048 M reports a second,
   spread evenly. The run warms up for 1,249 µs and measures 50 ms in 5 ms
   slices, which at 64 bytes passes all 28,672 slots through the free map
   more than twice. It passes when N3 ran at 99.9% of line rate or more, the
   DU ports together sent 99% of the N3 frame rate, every frame and SDU
   matched the model, the drop and refusal counters read 0, and accepted and
   committed equal the frames sent.

Full size (``full_rate_<size>``, ``two_du_rate_<size>``)
   The specification's configuration installed over QSPI: 2,048 bearers on
   2,048 sessions with one TEID each, 1,024 UE keys (key k for bearers k and
   k + 1,024) and 32-entry rings, 65,536 ring entries against 28,672 slots,
   the modes mixed as above. Bearer b goes to DU 1 + b mod 3, or
   DU 1 + b mod 2 in ``two_du_rate``, which leaves DU 3 idle. The sizes are
   those of the line-rate runs and the simple IMIX (64, 594 and 1,518 bytes
   at 7:4:1, drawn at random). The DU models report every bearer once a
   millisecond, and ``STALL_TIMEOUT`` is 3 ms because a PDU sent just after a
   report waits a millisecond for the next. Installing and checking take
   20.5 ms of card time, then the run warms up for 2 ms and measures 20 ms.
   It passes under the line-rate conditions with N3 on the wire 99.9% of the
   time, no frame of unknown TEID or without bearer, and DU 3 silent in the
   two-DU runs.

   The TEIDs put the stash and displacement to use. The hashes of
   ``interface.rst`` are invertible on the low 20 TEID bits, so each value of
   the high 12 bits gives one TEID with both buckets chosen. The other 2,037
   TEIDs are drawn at random outside the buckets below.

   ========================  ==============  ======================================
   TEIDs                     Buckets         Role
                             (way 0, way 1)
   ========================  ==============  ======================================
   seven shared, traffic     17, 101         four fill both buckets, three go to
                                             the stash after 32 displacements
   a0, a1, traffic           513, 300 / 301  fill way 0 bucket 513
   b0, b1, traffic           513, 613        go to way 1 bucket 613
   e, inserted and deleted   513, 613        placed only by moving an a or a b
   eighth and ninth shared   17, 101         eighth placed, ninth refused
   ========================  ==============  ======================================

   Had e gone to the stash the eighth would have been refused, so placing
   the eighth shows that e was placed by displacement. The eighth and e are
   deleted again before the traffic.

Loss under load (``loss_rate_64``, ``loss_rate_1518``)
   The full-size run over three DUs with every bearer on RLC AM. Each DU
   model loses 5% of its frames singly and starts a burst of two to six lost
   frames with probability 1.25%, about a tenth in all. The model refuses a
   new PDU of a DU that owes a resend, so every frame also checks that lost
   ranges went first. The window must hold resends and bursts. Once the
   traffic stops the links stop losing frames, and the drain checks that
   every SDU was delivered. Every 5 ms slice and the window must stay within
   the SDRAM capacity of 125 M clocks and 83.3 M read words a second.

Host commands (``host_races_line_rate``)
   The full-size configuration at 64-byte line rate over three DUs, with
   every eighth N3 frame for a shared TEID or a0 to b1 (1,024-entry rings).
   For 15 ms the host repeats a round: insert the eighth shared TEID, try the
   ninth, delete the eighth, insert and delete e, insert and delete four
   random TEIDs, and rewrite four UE keys unchanged. Every fourth round
   changes the key of a pair of bearers while their traffic is held. It
   passes when every command result is the expected one, every frame of a
   TEID that stays installed arrives on its bearer, at least 100 rounds ran,
   and the final lookups find the live TEIDs.

One bearer (``one_bearer_95``, ``one_bearer_95_du<k>``)
   Bearer 1 alone takes N3 at line rate in 1,518-byte frames. Its 1,526-byte
   DU frames make the DU port the limit. The DU model reports every 200 µs
   with a desired buffer size of 64 KB. ``one_bearer_95`` measures DU 1 for
   50 ms, ``one_bearer_95_du<k>`` measures DU k for 20 ms in the full-size
   harness, and each passes with its port busy 95% of the time.

Window cap (``one_bearer_95_window_cap``)
   A 12-bit bearer with a 4,096-entry ring on DU 1, whose DU model reports
   every 200 µs the h it had 25.6 ms before, with 8 MB of desired buffer. At
   80.8 k frames a second that lag is about 2,070 PDUs, past the cap of 2,048
   unconfirmed PDUs. The stall timer is off. The case measures 20 ms after
   28 ms and passes when DU 1 is busy 95% of the time and the largest
   distance from the last reported h to a new COUNT is 2,040 to 2,048.

Latency (``latency_1500_unloaded``, ``latency_1500_worst``)
   A probe is a 1,518-byte N3 frame (the requirements' 1,500-byte packet,
   a 1,456-byte SDU) for bearer 1, alone on DU 1 and with credit, timed from
   its last byte in to the first preamble byte of its DU frame. Every probe
   must come out within the required 20 µs and within the 7.4 µs that the
   specification derives (section Latency), in this case and in the other
   two latency cases below. The testbench holds the bound once, as
   ``kLatencyBound`` in ``tb/sim/bench_top.h``. The unloaded case sends 200 probes 50 µs
   apart. The worst case runs N3 at line rate with every fourth frame a probe
   and the rest for eight bearers of DU 2 and eight of DU 3, whose reports
   are held for 20 ms and then flow, so both ports send back to back for
   about 12 ms. A probe counts as backlogged when both ports owed two frames
   at both ends of its interval and sent for over 90% of it. The model's
   bound from dequeue to frame end is raised to 300 µs for this case.

Adversarial latency (``latency_1500_adversarial``)
   N3 runs back to back, each probe followed by fillers for DU 2 and DU 3
   worth three 1,518-byte frames, of mixed size for the first 300 probes and
   of 1,518 bytes for the last 300. After an 8 ms hold DU 2 and DU 3 get
   credit only when the case grants one to three of their bearers one PDU
   (about 1,000 bytes in the mixed phase) around a probe, so the first slot
   reads of an idle port fall while the probe is written and sent.
   DU 2 grants from 12 µs before the probe's last byte to 10 µs after it in
   2 µs steps, and DU 3 0, 1.5 or 3 µs after DU 2. Both lose 5% of their
   frames, and every 16th grant starts a loss of two to four, so resends go
   out among the grants. The case passes when all 600 probes come out within
   7.4 µs with DU 1 idle, N3 was on the wire 99.9% of the time, each eighth of
   the refresh period holds a thirty-second of the probes or more, some
   probes saw both other ports start a frame and some a resend, and no DU
   frame was broken.

Restarts in every probe's window (``latency_1500_restart``)
   The load of the adversarial case with mixed-size fillers throughout,
   worth three 1,518-byte frames after each probe or more, because the next
   probe is queued only once DU 2 and DU 3 have been quiet for 2 µs. Each
   grant's report is put on the DU's PHY at once, DU 2's from 0.5 µs before
   to 3 µs after the probe's last byte in 0.5 µs steps and DU 3's 0, 0.4 or
   0.8 µs after it, for one PDU or 1,000 bytes on one or two bearers. A
   port is idle at a grant when it is not sending and no slot read of its
   bearers has begun whose frame has not started, as the SDRAM pins show it.
   A restart is inside the window when its port was idle at the grant, its
   report was in before the probe's first byte out and its first slot read
   came after the probe's last byte in. Every sixteenth probe starts a loss
   of two or three frames on a granted bearer, beside the 5% single losses,
   so resends go out among the grants. ``STALL_TIMEOUT`` is 5 ms, because a
   bearer reports only when granted and a 1 ms timer would start stall
   resends, and so a port, between grants. The case prints minimum, mean and
   maximum from last byte in to first byte out, by offset, grant and refresh
   phase, and how many probes exceed 20 µs and the 7.4 µs bound.
   It passes when all 600 probes come out within 7.4 µs with DU 1 idle,
   every probe saw both other ports restart inside its window, 95% of the
   grants found their port idle, N3 was on the wire 99.9% of the time, a
   resend went out in some window, and no DU frame was broken or carried
   TX_ER.

Report bursts (``report_bursts_line_rate_64``)
   The full-size run at 64-byte line rate over three DUs, with every bearer
   reporting once a millisecond in bursts of 48 reports back to back per
   DU, the three DUs in the same microsecond, one burst every 70 µs. A
   burst is 35 µs of a port's wire and holds more reports than the 34
   places of a DU. The testbench times every report header at bearer_ctx
   over a 10 ms window (``testbench.rst``, rules of the harness). The case
   passes when no header waited over 825 cycles, the bound of the
   specification's section Report intake (133 cycles) plus the 8.3 µs for
   which a report waits on a bypassed PDU's commit, and it prints how many
   waited over 133. Each DU's valid reports equal the
   reports it sent with none dropped at its MAC, refused or out of range,
   and the line-rate conditions of the full-size runs hold.

A 100 ms discard timer (``<case>_timer100``)
   ``full_rate_<size>``, ``two_du_rate_<size>``, ``one_bearer_95``,
   ``latency_1500_unloaded``, ``latency_1500_worst``,
   ``latency_1500_adversarial`` and ``latency_1500_restart`` again, with
   every bearer installed at a 100 ms discard timer. No SDU of these runs
   waits that long (the longest waits, behind the held reports of the
   latency cases, are about 20 ms), so the card must behave as at infinity,
   and counters 79 to 90 must read 0 after the drain. Each run prints its
   figures beside those of release 1.0 (4258fe7, typed into the
   cases) and fails on any that is worse by more than its slack. Rates and
   wire shares may fall short by the table's rounding and two frames over
   the window, the frames in flight at its ends. Latencies (minimum, mean
   and maximum of each probe group the Results list) may exceed by the
   rounding and one bearer_ctx operation (84 ns), the most that a discard
   operation taken just before a probe's reserve can hold it back. The
   SDRAM and bearer_ctx loads are printed but not compared, because the
   early discard steps (one per bearer per timer period) add ring reads by
   design (``sdram_budget.rst``, Discard timer).

Product case (``discard_product_mixed``)
   The full-size configuration at 64-byte line rate over three DUs, with
   the timers mixed over the 2,048 bearers: those of DU 1 and DU 2 take
   every value of TS 38.331 and infinity in turn, those of DU 3 10, 20 and
   30 ms. Supervision is on (``DUk_REPORT_INTERVAL`` 1 ms). After the
   warm-up DU 3 stalls. Its reports go on every millisecond with a desired
   buffer size of 0, so it gets no credit and never freezes. The slot quotas
   are 14,000 for DU 3 and 7,336 for DU 1 and DU 2, the 28,672 slots in all.
   At steady state DU 3 holds about 10,400 SDUs (495.6 k a second for about
   21 ms on average), and without the discard timer it would reach its
   quota 28 ms into the stall. The window of 20 ms starts 34 ms into the
   stall, once the longest timer and its bound have passed. The case passes
   when N3 ran at 99.9% of the wire, DU 1 and DU 2 each carried 99% of the
   frames that came in for them, DU 3 sent nothing, DU 3's SDUs expired
   unsent (CNT81) at 95% to 105% of the rate at which they came in, DU 3
   never held as many SDUs as its quota (queued less sent less expired, at
   each slice), no DU froze, no reserve was refused (counters 22 to 25), and
   after DU 3 gets its credit back every SDU that did not expire is
   delivered. The bearer_ctx load printed does not count the discard steps,
   about 1 M operations a second here.

Results
-------

Every case of ``RATE_CASES``, 48 in all, ran with ``make rates RATE_JOBS=4``
in a clean clone of 2a4d389, the release RTL placed and routed as run 21,
seed 1, one case per process. The first line of every log names 2a4d389
without uncommitted changes. The testbench and reference model are those of
the same commit, and the model expects DL Flush after a flush, remove or
abort whatever the bearer's timer. 47 cases passed and
``discard_product_mixed`` failed, a listed miss (What failed or was not
checked).

.. table:: Line rate, 510 bearers, 50 ms window (2a4d389), SDRAM budget in parentheses

   =====  ========  ===================  ============  =============  ===========  ===========  =====
   Frame  N3 (k/s)  DU 1, 2, 3 (k/s)     N3 frames,    Accesses per   Accesses     Data (Gb/s)  Busy
                                         dropped       packet         (M/s)
   =====  ========  ===================  ============  =============  ===========  ===========  =====
   64     1,488.0   495.9, 496.1, 496.0  76,281, 0     4.33 (5.62)    6.44 (8.37)  0.58 (0.86)  19.8%
   128    844.5     281.6, 281.4, 281.5  43,295, 0     3.80 (5.62)    3.21 (4.75)  0.91 (1.39)  25.4%
   256    452.9     150.8, 151.0, 151.1  23,216, 0     3.80 (5.62)    1.72 (2.55)  1.14 (1.72)  29.9%
   512    234.9     78.3, 78.3, 78.3     12,045, 0     5.21 (7.72)    1.22 (1.82)  1.26 (1.90)  32.6%
   1,518  81.3      27.1, 27.0, 27.1     4,168, 0      10.89 (16.12)  0.88 (1.31)  1.35 (2.03)  34.6%
   =====  ========  ===================  ============  =============  ===========  ===========  =====

All five passed, with reports at 2.048 M a second and REFRESH at 130.2 k a
second. In every 5 ms slice the DU ports together sent the N3 frame count to
within two frames. The budget counts a slot read for every packet and
resends for a tenth of them. These runs resend nothing, and a PDU sent on
the bypass reads no slot, so every figure stays well under the budget.

.. table:: Full size, 20 ms window (2a4d389)

   =====  ===============  ===================  ==============  ==========
   Frame  N3 (k/s, wire)   Three DUs (k/s)      Two DUs (k/s)   N3 frames,
                                                                dropped
   =====  ===============  ===================  ==============  ==========
   64     1,488.0, 99.99%  496.1, 496.4, 495.4  744.0, 744.0    32,763, 0
   128    844.5, 99.99%    281.4, 282.3, 280.9  422.8, 421.8    18,595, 0
   256    452.9, 100.00%   150.8, 151.1, 151.0  226.3, 226.6    9,972, 0
   512    234.9, 99.99%    78.5, 78.3, 78.0     117.0, 117.9    5,174, 0
   1,518  81.2, 99.97%     27.2, 26.4, 27.6     40.3, 41.0      1,790, 0
   IMIX   326.9, 100.00%   109.3, 109.0, 108.7  162.7, 164.2    7,189, 0
   =====  ===============  ===================  ==============  ==========

All twelve passed. In each the cuckoo checks passed (e placed by
displacement, the eighth shared TEID in the stash, the ninth refused), no N3
frame was dropped, refused or unknown, and nothing was resent. Each DU took
15,136 to 15,169 valid reports over three DUs and 22,717 to 22,742 over two,
with none dropped at a MAC. The two-DU runs read more slots than the
three-DU runs (0.864 against 0.660 slot reads per packet at 64 bytes, 4.105
against 2.650 at 1,518 bytes), which fits fewer PDUs finding their port idle
when two ports carry the load.

.. table:: SDRAM and bearer_ctx over the 20 ms window (2a4d389), budget in parentheses

   ==================  =============  ===========  ===========  =====  ===========  ==============
   Load                Accesses per   Accesses     Data (Gb/s)  Busy   Clocks       bearer_ctx
                       packet         (M/s)                            (M/s, of     (M/s, of 11.9)
                                                                       125)
   ==================  =============  ===========  ===========  =====  ===========  ==============
   64                  4.32 (5.62)    6.43 (8.37)  0.58 (0.86)  19.8%  50.7 (41%)   10.05 (84%)
   128                 3.92 (5.62)    3.31 (4.75)  0.94 (1.39)  26.1%  47.4 (38%)   7.47 (63%)
   256                 4.02 (5.62)    1.82 (2.55)  1.17 (1.72)  30.9%  48.0 (38%)   5.91 (50%)
   512                 5.67 (7.72)    1.33 (1.82)  1.31 (1.90)  33.8%  49.9 (40%)   5.04 (42%)
   1,518               12.10 (16.12)  0.98 (1.31)  1.40 (2.03)  35.8%  51.1 (41%)   4.42 (37%)
   IMIX                5.88           1.92         1.21         31.9%  49.6 (40%)   5.40 (45%)
   64, two DUs         4.73 (5.62)    7.04 (8.37)  0.62 (0.86)  21.2%  53.8 (43%)   10.05 (84%)
   128, two DUs        4.39 (5.62)    3.71 (4.75)  1.06 (1.39)  29.6%  52.3 (42%)   7.47 (63%)
   256, two DUs        4.48 (5.62)    2.03 (2.55)  1.35 (1.72)  35.4%  53.9 (43%)   5.91 (50%)
   512, two DUs        6.38 (7.72)    1.50 (1.82)  1.51 (1.90)  39.2%  56.8 (45%)   5.04 (42%)
   1,518, two DUs      13.79 (16.12)  1.12 (1.31)  1.63 (2.03)  41.7%  58.6 (47%)   4.42 (37%)
   IMIX, two DUs       6.53           2.14         1.41         37.0%  56.4 (45%)   5.40 (45%)
   64, loss            4.93 (5.62)    7.34 (8.37)  0.79 (0.86)  25.7%  61.2 (49%)   10.39 (87%)
   1,518, loss         13.20 (16.12)  1.07 (1.31)  1.53 (2.03)  39.2%  55.5 (44%)   4.44 (37%)
   ==================  =============  ===========  ===========  =====  ===========  ==============

The budget has no IMIX line. Of the bearer_ctx operations, reports and their
credit steps take 4.10 M a second in every run, and reserve with commit and
new-data dequeues each take twice the packet rate (2.98 M at 64 bytes). The
loss runs add resends of 0.198 M and range ends of 0.146 M a second at
64 bytes, and 0.008 M and 0.007 M at 1,518 bytes.

.. table:: Loss under load, 20 ms window (2a4d389)

   =====  ===============  ======  ========  =============  =============  ======
   Frame  DU frames lost   Bursts  Resends   Stall resends  N3 frames,     Result
          (of N3 frames)           (window)  (DU 1, 2, 3)   dropped
   =====  ===============  ======  ========  =============  =============  ======
   64     3,531 (10.8%)    443     3,952     469, 419, 413  32,763, 0      pass
   1,518  188 (10.5%)      29      158       62, 73, 53     1,790, 0       pass
   =====  ===============  ======  ========  =============  =============  ======

.. table:: SDRAM of the loss runs against the budget and the capacity (``sdram_budget.rst``, sections Capacity and Loss)

   =====  =============  ===============  ===========  ==============
   Frame  Accesses per   Clocks per       Clocks       Read words
          packet         packet           (M/s, of     (M/s, of 83.3)
          (budget)       (available)      125)
   =====  =============  ===============  ===========  ==============
   64     4.93 (5.62)    41.1 (82.3)      61.2 (49%)   12.5 (15%)
   1,518  13.20 (16.12)  683.3 (1,506)    55.5 (44%)   17.5 (21%)
   =====  =============  ===============  ===========  ==============

N3 held line rate (99.99% and 99.97% of the wire), and with resends the DU
ports carried 567.9, 561.5 and 556.1 k frames a second at 64 bytes and
29.9, 29.6 and 29.8 k at 1,518 bytes. Each DU took 17,864 to 17,982 valid
reports, none was dropped at a MAC, no reserve was refused, and every SDU was
delivered. The resends in the window came to 13.3% of its N3 packets at
64 bytes (3,952 of 29,760) and 9.7% at 1,518 bytes (158 of 1,624). Every
slice and the window stayed within the capacity, which these two cases
check. At 1,518 bytes the run-history writes (1.098 per packet) still carry
the first-frame records that ``sdram_budget.rst`` explains.

``host_races_line_rate`` passed. It ran 417 rounds in 15.0 ms at 64-byte
line rate (99.99% of the wire): 2,919 inserts, 417 of them with 32
displacements, 417 refusals, 2,502 deletes, 1,668 key writes and 104 key
changes, 507 k commands a second. Every command gave its expected result,
none of the 25,332 N3 frames was dropped or unknown, and each DU took 11,729
to 11,743 valid reports with none dropped. The ports carried 501.4, 501.0 and
485.5 k frames a second, together the N3 rate. SDRAM took 4.22 accesses per
packet (5.62), 6.28 M a second (8.37) and 50.3 M clocks a second, and
bearer_ctx 10.05 M operations a second (84%).

.. table:: One bearer at 1,518 bytes (2a4d389)

   ============================  ======  ========  ========  =========  ======
   Case                          Window  N3 (k/s)  DU (k/s)  Port busy  Result
   ============================  ======  ========  ========  =========  ======
   ``one_bearer_95``             50 ms   81.3      80.8      99.92%     pass
   ``one_bearer_95_du1``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_du2``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_du3``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_window_cap``  20 ms   81.2      80.8      99.93%     pass
   ============================  ======  ========  ========  =========  ======

No N3 frame was dropped. The full-size one-bearer cases took 14.14 to 14.16
SDRAM accesses per packet (16.12) and 67.3 to 67.4 M clocks a second, more
than ``line_rate_1518`` because the port is never idle and no PDU goes on the
bypass. In the window-cap run the bearer came to 2,048 PDUs past the last
reported h at most, and 823 of its 3,839 new frames went within 8 of the
cap.

.. table:: Latency of a 1,500-byte packet (2a4d389)

   =====================================  ======  ========  =========  ========
   Case and probes                        Probes  Min (µs)  Mean (µs)  Max (µs)
   =====================================  ======  ========  =========  ========
   unloaded                               200     6.46      6.55       6.63
   worst, all                             651     6.45      6.57       6.73
   worst, DU 2 and 3 idle                 407     6.45      6.57       6.69
   worst, DU 2 and 3 backlogged and busy  244     6.45      6.57       6.73
   =====================================  ======  ========  =========  ========

Both passed. In the worst case DU 2 and DU 3 each owed 609 frames at release
and then sent 80.8 k frames a second, with SDRAM busy 73.5% of the cycles.
No probe found DU 1 busy. The backlog on the other ports makes no
difference to the probes.

``latency_1500_adversarial`` passed with 600 probes, none over 7.4 µs and
none finding DU 1 busy. Over its window N3 was on the wire 99.97% of the time
with 5,054 REFRESH commands. DU 2 and DU 3 each sent 73.6 k new frames a
second, with 257 and 240 resends over 2,328 grants, lost 245 and 226 frames,
owed 212 to 777 PDUs at every grant, and broke no frame. The grants were
timed from a last byte at most 11 ns from the real one.

.. table:: Latency under the adversarial load (2a4d389)

   =================================  ======  ========  =========  ========
   Probes                             Probes  Min (µs)  Mean (µs)  Max (µs)
   =================================  ======  ========  =========  ========
   all                                600     6.45      6.57       6.75
   mixed-size phase                   300     6.45      6.58       6.71
   1,518-byte phase                   300     6.45      6.57       6.75
   DU 2 and 3 both started a frame    159     6.45      6.58       6.71
   a resend went out meanwhile        101     6.45      6.58       6.70
   DU 2 grant at −12 µs               50      6.46      6.58       6.69
   DU 2 grant at −10 µs               50      6.47      6.57       6.69
   DU 2 grant at −8 µs                50      6.46      6.57       6.71
   DU 2 grant at −6 µs                50      6.46      6.56       6.69
   DU 2 grant at −4 µs                50      6.45      6.56       6.72
   DU 2 grant at −2 µs                50      6.47      6.59       6.75
   DU 2 grant at 0 µs                 50      6.45      6.57       6.69
   DU 2 grant at +2 µs                50      6.46      6.58       6.69
   DU 2 grant at +4 µs                50      6.45      6.56       6.69
   DU 2 grant at +6 µs                50      6.45      6.57       6.69
   DU 2 grant at +8 µs                50      6.45      6.57       6.69
   DU 2 grant at +10 µs               50      6.45      6.60       6.68
   DU 3 grant 0 µs after DU 2         204     6.45      6.58       6.72
   DU 3 grant 1.5 µs after DU 2       204     6.45      6.57       6.70
   DU 3 grant 3 µs after DU 2         192     6.45      6.57       6.75
   1 bearer granted per DU            216     6.45      6.57       6.75
   2 bearers granted per DU           204     6.45      6.57       6.72
   3 bearers granted per DU           180     6.45      6.58       6.70
   REFRESH 0 to 0.96 µs before        81      6.45      6.58       6.70
   REFRESH 0.96 to 1.92 µs before     72      6.45      6.57       6.69
   REFRESH 1.92 to 2.88 µs before     76      6.45      6.56       6.75
   REFRESH 2.88 to 3.84 µs before     71      6.46      6.58       6.71
   REFRESH 3.84 to 4.80 µs before     86      6.45      6.57       6.71
   REFRESH 4.80 to 5.76 µs before     73      6.45      6.57       6.69
   REFRESH 5.76 to 6.72 µs before     72      6.45      6.58       6.69
   REFRESH 6.72 to 7.68 µs before     69      6.45      6.59       6.72
   =================================  ======  ========  =========  ========

No grant offset, stagger, grant size or refresh phase moves the probes by
more than 0.07 µs, as the specification expects with no SDRAM grant on the
probe's path (``specification.rst``, section Latency).

``latency_1500_restart`` passed with 600 probes, none over 7.4 µs and none
finding DU 1 busy. Every probe saw both DU 2 and DU 3 restart inside its
window, and all 1,200 grants found their port idle. Over its window N3 was
on the wire 100.01% of the time with 6,252 REFRESH commands. DU 2 and DU 3
each sent 91.6 k new frames a second, with 302 and 271 resends, lost 302 and
271 frames, and sent no broken frame and none with TX_ER.

.. table:: Latency with both other ports restarting in every window (2a4d389)

   ==================================  ======  ========  =========  ========
   Probes or interval                  Probes  Min (µs)  Mean (µs)  Max (µs)
   ==================================  ======  ========  =========  ========
   all                                 600     6.45      6.57       6.69
   grants of one PDU                   300     6.45      6.57       6.69
   grants of 1,000 bytes               300     6.45      6.57       6.69
   a resend went out meanwhile         40      6.46      6.54       6.67
   DU 2 report at −0.5 µs              75      6.45      6.55       6.69
   DU 2 report at 0 µs                 75      6.45      6.57       6.69
   DU 2 report at +0.5 µs              75      6.46      6.57       6.69
   DU 2 report at +1.0 µs              75      6.46      6.56       6.69
   DU 2 report at +1.5 µs              75      6.47      6.59       6.69
   DU 2 report at +2.0 µs              75      6.45      6.57       6.69
   DU 2 report at +2.5 µs              75      6.45      6.58       6.69
   DU 2 report at +3.0 µs              75      6.46      6.57       6.69
   DU 3 report 0 µs after DU 2         200     6.45      6.57       6.69
   DU 3 report 0.4 µs after DU 2       200     6.45      6.57       6.69
   DU 3 report 0.8 µs after DU 2       200     6.45      6.57       6.69
   REFRESH 0 to 0.96 µs before         61      6.46      6.57       6.69
   REFRESH 0.96 to 1.92 µs before      61      6.46      6.57       6.69
   REFRESH 1.92 to 2.88 µs before      71      6.46      6.57       6.68
   REFRESH 2.88 to 3.84 µs before      72      6.45      6.56       6.68
   REFRESH 3.84 to 4.80 µs before      88      6.46      6.57       6.69
   REFRESH 4.80 to 5.76 µs before      78      6.46      6.57       6.69
   REFRESH 5.76 to 6.72 µs before      85      6.45      6.57       6.69
   REFRESH 6.72 to 7.68 µs before      84      6.46      6.58       6.69
   DU 2 report to its first slot read  600     2.12      3.59       6.34
   DU 3 report to its first slot read  600     2.15      4.62       10.17
   DU 2 first slot read after last in  600     2.11      4.83       9.33
   DU 3 first slot read after last in  600     2.16      6.26       11.16
   ==================================  ======  ========  =========  ========

.. table:: Report header waits at bearer_ctx, 10 ms window (2a4d389)

   ====  =======  ===============  =========================  ===============
   DU    Headers  Mean wait        Longest wait               Over 133 cycles
                  (cycles)         (cycles, µs)
   ====  =======  ===============  =========================  ===============
   1     6,851    68.9             111, 1.33                  0
   2     6,852    68.2             139, 1.67                  1
   3     6,850    69.5             109, 1.31                  0
   ====  =======  ===============  =========================  ===============

``report_bursts_line_rate_64`` passed, with 143 bursts of 48 reports per DU
in the window and every header within the 825 cycles it checks. One header
of DU 2 waited over 133 cycles. N3 ran at 1,488.0 k frames a second (99.99%
of the wire), the ports carried 496.4, 497.1 and 494.6 k, and each DU took
8,362 or 8,363 valid reports with none dropped, malformed or out of range.
SDRAM took 4.35 accesses per packet (5.62) and 51.0 M clocks a second, and
bearer_ctx 10.07 M operations a second (85%).

A wall-clock second gave 123 to 302 µs of card time, and the 48 cases took
10,029 s, 48 minutes from the first start to the last end. The full-size
install takes 83 to 119 s of each run.

Latency bound
~~~~~~~~~~~~~

Every latency case of this run fails a probe over the 7.4 µs bound of the
specification's section Latency as well as over the required 20 µs. No
probe exceeded either.

.. table:: Latency cases with the bound check (2a4d389)

   ============================  ======  ========  ========  ===========
   Case                          Probes  Max (µs)  Over the  Wall (s)
                                                   bound
   ============================  ======  ========  ========  ===========
   ``latency_1500_unloaded``     200     6.63      0         41
   ``latency_1500_worst``        651     6.73      0         120
   ``latency_1500_adversarial``  600     6.75      0         167
   ``latency_1500_restart``      600     6.69      0         241
   ============================  ======  ========  ========  ===========

The bypass cases count their PDUs against the same bound and fail a
1,456-byte one over it. They are not rate cases, and on 75e557b
``bypass_idle_port_resend``, ``bypass_two_bearers_back_to_back`` and
``bypass_busy_port_in_order`` passed with at most 6.59, 6.68 and 6.62 µs.

Discard timer runs
~~~~~~~~~~~~~~~~~~

The 17 cases at a 100 ms timer passed. Each printed exactly the figures of
its case above, whose timers are at infinity, slice by slice and with the
same SDRAM and bearer_ctx loads, and counters 79 to 90 added up to 0 after
the drain. The
cases compare against the figures of release 1.0 (4258fe7) typed into them,
and the table gives the figure of each that came closest to its slack. No
other size of the two rate groups came closer.

.. table:: 100 ms discard timer against release 1.0 (2a4d389)

   =======================================  ============================  ========  ======
   Cases                                    Closest figure, this run      Slack     Result
                                            against release 1.0
   =======================================  ============================  ========  ======
   ``full_rate_<size>_timer100``            DU 2 at 256 bytes, 151.05     0.15 k/s  pass
                                            against 151.1 k/s
   ``two_du_rate_<size>_timer100``          DU 2 at 128 bytes, 421.75     0.15 k/s  pass
                                            against 421.8 k/s
   ``one_bearer_95_timer100``               N3, 81.26 against 81.3 k/s    0.09 k/s  pass
   ``latency_1500_unloaded_timer100``       min, 6.461 against 6.45 µs    0.089 µs  pass
   ``latency_1500_worst_timer100``          backlogged mean, 6.572        0.089 µs  pass
                                            against 6.57 µs
   ``latency_1500_adversarial_timer100``    1,518-byte phase max, 6.750   0.089 µs  pass
                                            against 6.73 µs
   ``latency_1500_restart_timer100``        one-PDU grants mean, 6.573    0.089 µs  pass
                                            against 6.57 µs
   =======================================  ============================  ========  ======

``discard_product_mixed`` failed on DU 3's frame counters after the drain
(What failed or was not checked).

What failed or was not checked
------------------------------

* ``discard_product_mixed`` failed, a listed miss in
  ``tests/known_misses.txt`` that has not been analysed. After the drain
  DU 3 had counted 1,442 DL USER DATA frames (CNT45) against the model's
  1,383, and its MAC 1,355 frames sent (CNT15) against 1,356, the same
  counts as listed there. The case reported no other failure. The figure
  lines of its log::

      figures   N3 1488.0 k frames/s, 99.99% of the wire; DU 1 497.5 k/s (36.1%), DU 2 496.8 k/s (36.1%), DU 3 0.0 k/s (0.0%)
      SDRAM     4.27 accesses per packet (budget 5.62), 6.36 M accesses/s (budget 8.37), 0.77 Gb/s (budget 0.86)
      capacity  55.6 M clocks/s of 125.0 M (44.5%), 37.4 clocks per packet; read words 12.6 M/s of 83.3 M
      bearer_ctx 9.06 M operations/s of 11.9 M (76%): reserve and commit 2.98 M, dequeue 1.99 M new and 0.000 M resend, report and credit 4.10 M, range ends 0.000 M
      DU 3      9909 SDUs in and 9839 expired unsent in the window; at most 10623 held, quota 14000
      drops     N3 sent 83372, accepted 83372, committed 83372, MAC drops 0, parser FIFO drops 0, reserve refused 0, unknown TEID 0, no bearer 0
    FAIL discard_product_mixed (76695.2 us simulated, 623.8 s)
        76599.360 us: model: read 0x10f CNT15: register 0x10f read 0x0000054b, counter expected 1356
        76619.460 us: model: read 0x12d CNT45: register 0x12d read 0x000005a2, counter expected 1383

* Only seed 1 was run, once per case, and no coverage run is part of these
  results.
* One report header of DU 2 waited 139 cycles, over the 133 cycles of the
  specification's section Report intake. A report whose bearer has a
  bypassed PDU not yet committed may wait for the commit, and the case
  allows for it with 825 cycles. The pins do not show whether this header
  waited on a commit, so that was not established.
* Only the two loss cases check their SDRAM load, against the capacity in
  clocks and read words. No case checks the access and bit budget, though
  every run stayed under it. The clocks are the budget's charges per access
  and per REFRESH, not the engine's own cycles.
* The model queues a COUNT named twice in one report once per piece, as the
  card does, so that duplicate is accepted by construction.
* These checks have not been seen to fail in any recorded run: DU 1 idle at
  each probe, the probes in each refresh phase, the probes that saw both
  ports start or a resend, both restarts inside every window and 95% of the
  grants on an idle port, the N3 wire share, the resends and bursts required
  in the loss runs, the SDRAM capacity in the loss runs, the 825-cycle
  header wait, the number of command rounds, and DU 3 silent in the two-DU
  runs.
* Resends at rate are exercised only by the loss runs and the two
  adversarial latency cases. The full-size windows are 20 ms, so at
  1,518 bytes a window holds 1,624 packets, fewer than one per bearer.
* The bearer_ctx count overstates the load (a credit step for every report),
  and the engine's own cycles are not observed.
* The DU models report in phase, the i-th report of every DU in the same
  microsecond, and no report interval other than 1 ms was run with 2,048
  bearers.
* In ``one_bearer_95_window_cap`` the bearer reached its cap, yet the port
  stayed at 99.93%, where a lag of about 2,070 PDUs should cost about 1%.
  We did not find out why.
* ``latency_1500_restart`` gives N3 on the wire 100.01% of the time, more
  than the wire can carry, and this was not looked into.

Each of these checks fails on the input or the RTL named. The latency bound
is shown failing in ``testbench.rst`` (Showing that the checks fail).

* ``DUk_SLOT_QUOTA`` set to 4 fails a 64-byte line-rate run on its drop
  counters, and a desired buffer size of 0 a 256-byte run on its DU rate;
* a desired buffer size of 4 KB fails ``one_bearer_95`` on its port share,
  and a report lag of 5 ms ``one_bearer_95_window_cap`` on its cap check;
* the ninth shared TEID expected to be placed fails ``full_rate_1518`` at
  the install ("result 2, expected 0");
* the 20 µs limit fails ``latency_1500_worst`` and
  ``latency_1500_adversarial`` on the RTL of b541052, whose egress read path
  run 06 replaced (``runs/04-r3-latency``, ``runs/06-r3-egress``);
* report drops at the DU MACs fail ``full_rate_64`` through the model's
  counter checks on the RTL before 73957bf, which takes the reports of
  several DUs in turn;
* with a limit of 133 cycles, a header wait of 188 cycles fails
  ``report_bursts_line_rate_64`` (``runs/11-idle-port-bypass``).
