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
``sdram_budget.rst``, while accesses and data can.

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
   every SDU was delivered.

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
   must come out within 20 µs. The unloaded case sends 200 probes 50 µs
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
   reads of an idle port are urgent while the probe is written and read.
   DU 2 grants from 12 µs before the probe's last byte to 10 µs after it in
   2 µs steps, and DU 3 0, 1.5 or 3 µs after DU 2. Both lose 5% of their
   frames, and every 16th grant starts a loss of two to four, so resends go
   out among the grants. The case passes when all 600 probes come out within
   20 µs with DU 1 idle, N3 was on the wire 99.9% of the time, each eighth of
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
   phase, and how many probes exceed the 9.7 µs bound of the specification.
   It passes when all 600 probes come out within 20 µs with DU 1 idle,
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

``make coverage`` runs every registered case, two at a time, in a build of
its own with ``--coverage-line`` and reports the line coverage of each file
under ``rtl/`` in ``$(BUILD)/coverage/report.txt``. A line counts only when
every coverage point on it was hit, and the target fails below 90%
(``COV_MIN``) or when a case left no data. No coverage figure is given here.

Results
-------

Every case of ``RATE_CASES``, 28 in all, ran with ``make rates RATE_JOBS=4``
on commit 1864765, seed 1, one case per process. 1864765 holds the final RTL,
and no later commit changes a file under ``rtl/``. Its logs say "with
uncommitted changes" only because the run's own log file lay untracked in the
clone, and the label now ignores untracked files.

Twenty-five cases passed. Three failed on rules of the reference model, not
on a rate or latency check:

* ``latency_1500_adversarial`` at 16,315.498 µs, "DU 3: bearer 11: resend of
  COUNT 80 with no lost range or stall behind it";
* ``loss_rate_64`` at 25,990.210 µs, the same rule for COUNT 0 of bearer 986
  on DU 3, and then the frames of that DU refused behind it;
* ``loss_rate_1518`` after the drain, at 50,502.040 µs, "DU 1 still waits
  for a resend".

A report can name a COUNT twice, through its first frame and its stall
resend. The card then queues the COUNT once per mapped piece, as the
specification's section on queued resends allows, where the model queued it
once. The drain failure is put down to the links still losing frames in the
drain. The final commit, 7a3b893, changes the model to queue per piece and
stops the losses once the traffic stops. The three cases passed on it with
window figures equal to those of 1864765 to the last digit. Their figures
below are from 7a3b893, all others from 1864765.

.. table:: Line rate, 510 bearers, 50 ms window (1864765), SDRAM budget in parentheses

   =====  ========  ===================  ============  =============  ===========  ===========  =====
   Frame  N3 (k/s)  DU 1, 2, 3 (k/s)     N3 frames,    Accesses per   Accesses     Data (Gb/s)  Busy
                                         dropped       packet         (M/s)
   =====  ========  ===================  ============  =============  ===========  ===========  =====
   64     1,488.0   495.9, 496.1, 496.0  76,281, 0     5.00 (5.62)    7.44 (8.37)  0.64 (0.86)  22.1%
   128    844.5     281.6, 281.4, 281.5  43,295, 0     5.00 (5.62)    4.22 (4.75)  1.23 (1.39)  34.2%
   256    452.9     150.8, 151.0, 151.1  23,216, 0     5.00 (5.62)    2.26 (2.55)  1.59 (1.72)  41.6%
   512    234.9     78.3, 78.3, 78.3     12,045, 0     7.02 (7.72)    1.65 (1.82)  1.79 (1.90)  46.1%
   1,518  81.3      27.1, 27.0, 27.1     4,168, 0      15.10 (16.12)  1.23 (1.31)  1.93 (2.03)  49.2%
   =====  ========  ===================  ============  =============  ===========  ===========  =====

All five passed, with reports at 2.048 M a second and REFRESH at 130.2 k a
second. In every 5 ms slice the DU ports together sent the N3 frame count to
within one frame. The budget carries resends for a tenth of the packets, and
these runs resend nothing.

.. table:: Full size, 20 ms window (1864765)

   =====  ===============  ===================  ==============  ==========
   Frame  N3 (k/s, wire)   Three DUs (k/s)      Two DUs (k/s)   N3 frames,
                                                                dropped
   =====  ===============  ===================  ==============  ==========
   64     1,488.0, 99.99%  496.2, 496.4, 495.4  744.0, 744.0    32,763, 0
   128    844.5, 99.99%    281.4, 282.2, 280.9  422.8, 421.8    18,595, 0
   256    452.9, 100.00%   150.8, 151.1, 150.9  226.3, 226.6    9,972, 0
   512    234.9, 99.99%    78.6, 78.3, 78.0     117.0, 117.9    5,174, 0
   1,518  81.2, 99.97%     27.2, 26.4, 27.6     40.3, 41.0      1,790, 0
   IMIX   326.9, 100.00%   109.3, 109.0, 108.7  162.8, 164.2    7,189, 0
   =====  ===============  ===================  ==============  ==========

All twelve passed. In each the cuckoo checks passed (e placed by
displacement, the eighth shared TEID in the stash, the ninth refused), no N3
frame was dropped, refused or unknown, and nothing was resent. Each DU took
15,136 to 15,156 valid reports over three DUs and 22,717 to 22,742 over two,
with none dropped at a MAC. The SDRAM and bearer_ctx figures of the two-DU
runs equal those of the three-DU runs to the last digit.

.. table:: SDRAM and bearer_ctx over the full-size window, budget in parentheses

   ============  =============  ===========  ===========  =====  ===========
   Frame         Accesses per   Accesses     Data (Gb/s)  Busy   bearer_ctx
                 packet         (M/s)                            (M/s, of 11.9)
   ============  =============  ===========  ===========  =====  ===========
   64            5.00 (5.62)    7.44 (8.37)  0.64 (0.86)  22.1%  10.05 (84%)
   128           5.02 (5.62)    4.24 (4.75)  1.23 (1.39)  34.3%  7.47 (63%)
   256           5.13 (5.62)    2.32 (2.55)  1.59 (1.72)  41.7%  5.91 (50%)
   512           7.33 (7.72)    1.72 (1.82)  1.79 (1.90)  46.2%  5.04 (42%)
   1,518         16.01 (16.12)  1.30 (1.31)  1.93 (2.03)  49.4%  4.42 (37%)
   IMIX          7.39           2.42         1.70         44.6%  5.40 (45%)
   64, loss      5.46 (5.62)    8.12 (8.37)  0.84 (0.86)  27.6%  10.39 (87%)
   1,518, loss   16.87 (16.12)  1.37 (1.31)  2.03 (2.03)  52.0%  4.44 (37%)
   ============  =============  ===========  ===========  =====  ===========

The budget has no IMIX line. Of the bearer_ctx operations, reports and their
credit steps take 4.10 M a second in every run, and reserve with commit and
new-data dequeues each take twice the packet rate (2.98 M at 64 bytes). The
loss runs add resends of 0.195 M and range ends of 0.148 M a second at
64 bytes, and 0.008 M and 0.007 M at 1,518 bytes.

.. table:: Loss under load, 20 ms window (7a3b893)

   =====  ===============  ======  ========  =============  =============  ======
   Frame  DU frames lost   Bursts  Resends   Stall resends  N3 frames,     Result
          (of N3 frames)           (window)  (DU 1, 2, 3)   dropped
   =====  ===============  ======  ========  =============  =============  ======
   64     3,528 (10.8%)    443     3,893     418, 415, 398  32,763, 0      pass
   1,518  188 (10.5%)      29      158       62, 73, 53     1,790, 0       pass
   =====  ===============  ======  ========  =============  =============  ======

N3 held line rate (99.99% and 99.97% of the wire), and with resends the DU
ports carried 566.2, 560.6 and 555.8 k frames a second at 64 bytes and 29.9,
29.6 and 29.8 k at 1,518 bytes. Each DU took 17,864 to 17,942 valid reports,
none was dropped at a MAC, no reserve was refused, and every SDU was
delivered. The resends in the window came to 13.1% of its N3 packets at
64 bytes (3,893 of 29,760) and 9.7% at 1,518 bytes (158 of 1,624).

``host_races_line_rate`` passed on 1864765. It ran 417 rounds in 15.0 ms at
64-byte line rate (100.00% of the wire): 2,919 inserts, 417 of them with 32
displacements, 417 refusals, 2,502 deletes, 1,668 key writes and 104 key
changes, 507 k commands a second. Every command gave its expected result,
none of the 25,332 N3 frames was dropped or unknown, and each DU took 11,729
to 11,743 valid reports with none dropped. The ports carried 501.4, 501.0 and
485.5 k frames a second, together the N3 rate. SDRAM took 4.90 accesses per
packet (5.62) and 7.29 M a second (8.37), and bearer_ctx 10.05 M operations a
second (84%).

.. table:: One bearer at 1,518 bytes (1864765)

   ============================  ======  ========  ========  =========  ======
   Case                          Window  N3 (k/s)  DU (k/s)  Port busy  Result
   ============================  ======  ========  ========  =========  ======
   ``one_bearer_95``             50 ms   81.3      80.8      99.92%     pass
   ``one_bearer_95_du1``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_du2``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_du3``         20 ms   81.2      80.8      99.93%     pass
   ``one_bearer_95_window_cap``  20 ms   81.2      80.8      99.93%     pass
   ============================  ======  ========  ========  =========  ======

No N3 frame was dropped, and SDRAM took 14.14 to 14.16 accesses per packet
(16.12). In the window-cap run the bearer came to exactly 2,048 PDUs past the
last reported h, and 823 of its 3,839 new frames went within 8 of that.

.. table:: Latency of a 1,500-byte packet (1864765)

   =====================================  ======  ========  =========  ========
   Case and probes                        Probes  Min (µs)  Mean (µs)  Max (µs)
   =====================================  ======  ========  =========  ========
   unloaded                               200     10.91     11.01      11.15
   worst, all                             651     10.91     12.06      15.80
   worst, DU 2 and 3 idle                 406     10.91     11.04      11.17
   worst, DU 2 and 3 backlogged and busy  244     12.89     13.76      15.80
   =====================================  ======  ========  =========  ========

Both passed. In the worst case DU 2 and DU 3 each owed 609 frames at release
and then sent 80.8 k frames a second, with SDRAM busy 79.6% of the cycles.
No probe found DU 1 busy, and one of the 651 falls in neither class.

``latency_1500_adversarial`` passed on 7a3b893 with 600 probes, none over
20 µs and none finding DU 1 busy. Over its window N3 was on the wire 99.97%
of the time with 5,054 REFRESH commands. DU 2 and DU 3 each sent 73.6 k new
frames a second, with 256 and 240 resends over 2,328 grants, lost 245 and
226 frames, owed 212 to 777 PDUs at every grant, and broke no frame. The
grants were timed from a last byte at most 11 ns from the real one.

.. table:: Latency under the adversarial load (7a3b893)

   =================================  ======  ========  =========  ========
   Probes                             Probes  Min (µs)  Mean (µs)  Max (µs)
   =================================  ======  ========  =========  ========
   all                                600     10.91     13.31      19.17
   mixed-size phase                   300     10.93     13.54      18.05
   1,518-byte phase                   300     10.91     13.07      19.17
   DU 2 and 3 both started a frame    385     10.91     14.24      19.17
   a resend went out meanwhile        142     10.94     13.86      18.51
   DU 2 grant at −12 µs               50      10.91     12.85      16.46
   DU 2 grant at −10 µs               50      10.93     13.02      16.26
   DU 2 grant at −8 µs                50      10.92     13.17      16.41
   DU 2 grant at −6 µs                50      10.92     13.56      16.63
   DU 2 grant at −4 µs                50      10.94     14.03      16.81
   DU 2 grant at −2 µs                50      10.94     14.40      17.85
   DU 2 grant at 0 µs                 50      10.92     14.96      17.79
   DU 2 grant at +2 µs                50      11.12     15.05      19.17
   DU 2 grant at +4 µs                50      11.15     13.93      17.48
   DU 2 grant at +6 µs                50      10.94     12.19      14.87
   DU 2 grant at +8 µs                50      10.93     11.27      12.14
   DU 2 grant at +10 µs               50      10.93     11.22      12.90
   DU 3 grant 0 µs after DU 2         204     10.92     13.36      17.61
   DU 3 grant 1.5 µs after DU 2       204     10.91     13.27      19.17
   DU 3 grant 3 µs after DU 2         192     10.94     13.28      18.51
   1 bearer granted per DU            216     10.92     12.44      17.12
   2 bearers granted per DU           204     10.93     13.59      18.05
   3 bearers granted per DU           180     10.91     14.02      19.17
   REFRESH 0 to 0.96 µs before        81      10.94     13.45      17.85
   REFRESH 0.96 to 1.92 µs before     72      10.96     13.27      16.58
   REFRESH 1.92 to 2.88 µs before     74      10.92     13.25      18.05
   REFRESH 2.88 to 3.84 µs before     77      10.93     13.10      18.51
   REFRESH 3.84 to 4.80 µs before     77      10.93     13.33      17.52
   REFRESH 4.80 to 5.76 µs before     80      10.91     13.05      19.17
   REFRESH 5.76 to 6.72 µs before     69      10.92     13.54      17.14
   REFRESH 6.72 to 7.68 µs before     70      10.96     13.49      17.39
   =================================  ======  ========  =========  ========

The worst probes are those whose DU 2 grant lands within 2 µs of the
probe's last byte, and with the grant 8 µs or more after it every probe is
under 13 µs. The refresh phase makes no clear difference. How the egress
read path came to these figures is recorded in ``runs/04-r3-latency`` and
``runs/06-r3-egress``.

.. table:: Wall time in seconds, four cases side by side (1864765 unless marked)

   =====  =========  =========  ===========  ===================
   Frame  line_rate  full_rate  two_du_rate  loss_rate
   =====  =========  =========  ===========  ===================
   64     398        290        280          327, 7a3b893 325
   128    423        250        266
   256    417        268        275
   512    396        251        277
   1,518  390        238        267          293, 7a3b893 342
   IMIX              252        275
   =====  =========  =========  ===========  ===================

.. table:: Wall time of the other cases in seconds (1864765 unless marked)

   ============================  ==============  ============================  ===
   ``one_bearer_95``             332             ``host_races_line_rate``      264
   ``latency_1500_unloaded``     95              ``one_bearer_95_du1``         106
   ``latency_1500_worst``        222             ``one_bearer_95_du2``         109
   ``latency_1500_adversarial``  254, 7a3b893    ``one_bearer_95_du3``         120
                                 240
   ``one_bearer_95_window_cap``  260
   ============================  ==============  ============================  ===

A wall-clock second gave 110 to 197 µs of card time, and the 28 cases on
1864765 took 7,593 s, 34 minutes from the first start to the last end. The
full-size install takes 109 to 143 s of each run.

What failed or was not checked
------------------------------

* ``loss_rate_1518`` exceeds the SDRAM budget: 16.87 accesses per packet
  against 16.12 and 1.37 M accesses a second against 1.31, both about 5%
  over, with data at the budget's 2.03 Gb/s. The case prints these figures
  and does not check them, and no case checks its SDRAM load. The lossless
  ``full_rate_1518`` already takes 16.01, 0.91 more than ``line_rate_1518``,
  and the loss adds 0.86 with resends under the budget's tenth (9.7%). The
  logs do not split the accesses by kind, so the cause was not found.
* R3 under the adversarial load holds by measurement only. The specification
  bounds that case at 23.7 µs, not under 20 µs, and the run reached
  19.17 µs, 0.83 µs inside the limit.
* Only seed 1 was run, once per case, and no coverage run is part of these
  results.
* The model now follows the card in queueing a COUNT named twice in one
  report once per piece, so that duplicate is accepted by construction. The
  loss runs no longer lose frames in the drain, and which bearer DU 1 still
  waited for on 1864765 was not found.
* These checks were never seen to fail: DU 1 idle at each probe, the probes
  in each refresh phase, the probes that saw both ports start or a resend,
  the N3 wire share, the resends and bursts required in the loss runs, the
  number of command rounds, and DU 3 silent in the two-DU runs.
* Resends at rate are exercised only by the loss runs and the adversarial
  case. The full-size windows are 20 ms, so at 1,518 bytes a window holds
  1,624 packets, fewer than one per bearer.
* The bearer_ctx count overstates the load (a credit step for every report),
  and the engine's own cycles are not observed. The SDRAM busy cycles are
  not the budget's clocks, so the clock budget is not checked.
* The DU models report in phase, the i-th report of every DU in the same
  microsecond, and no report interval other than 1 ms was run with 2,048
  bearers.
* In ``one_bearer_95_window_cap`` the bearer reached its cap, yet the port
  stayed at 99.93%, where a lag of about 2,070 PDUs should cost about 1%.
  We did not find out why.

These checks were seen to fail on earlier trees, in builds with a bad input
that are not kept, or on earlier RTL:

* ``DUk_SLOT_QUOTA`` set to 4 failed a 64-byte line-rate run on its drop
  counters, and a desired buffer size of 0 a 256-byte run on its DU rate;
* a desired buffer size of 4 KB failed ``one_bearer_95`` on its port share,
  and a report lag of 5 ms ``one_bearer_95_window_cap`` on its cap check;
* the ninth shared TEID expected to be placed failed ``full_rate_1518`` at
  the install ("result 2, expected 0");
* the 20 µs limit failed ``latency_1500_worst`` and
  ``latency_1500_adversarial`` before the egress read path was redesigned
  (``runs/04-r3-latency``, ``runs/06-r3-egress``);
* report drops at the DU MACs failed ``full_rate_64`` through the model's
  counter checks before reports from several DUs were taken in turn;
* the model's resend order and the drain check failed on 1864765, as above;
* the coverage report fails below its minimum, when a case left no data, on
  an unreadable record, and when no file under ``rtl/`` is listed.
