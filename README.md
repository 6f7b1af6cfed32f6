# hirta-cuup

Downlink user-plane offload card for a 5G central unit on the LFE5U-85F
(speed grade 8, CABGA381). It parses N3 GTP-U traffic from the core, maps it
to 2,048 radio bearers, adds SDAP and PDCP headers, ciphers with 128-NEA2
under 1,024 UE keys, queues every PDU in SDRAM under its bearer's ring and
retransmit window, and sends it as NR-U DL USER DATA to three DUs, whose
delivery-status reports drive credit, trimming and retransmission. A host
works through a QSPI register port.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | what the card does, with the cycle, cipher, bearer_ctx, SDRAM, latency and ring budgets |
| `doc/interface.rst` | ports, QSPI framing, registers, tables, counters, wire formats, ordering rules |
| `doc/units.rst` | signals between the units, SDRAM layout, context fields |
| `doc/models.rst` | the Murphi models of the window protocol and the bearer_ctx pipeline |
| `doc/design_review.rst` | the review table: each fault found, its fix and the test or run that covers it |
| `doc/pins.rst`, `doc/clocks.rst` | pin and bank plan, clock and reset plan, crossings, floorplan note |
| `doc/floorplan.rst` | where each unit and block RAM is placed, the worst paths of each seed, region constraints |
| `doc/sdram_budget.rst`, `doc/qspi_budget.rst` | SDRAM access and I/O timing budget, QSPI read timing budget |
| `doc/io_budget.rst` | RGMII, MDIO and reference clock timing budget, and the check that the interface registers sit in their I/O cells |
| `doc/testbench.rst`, `doc/rates.rst`, `doc/netlist_checks.rst` | the top-level testbench and its cases, the rate and latency runs, the netlist and four-state runs |
| `runs/` | records of the runs that decided something |

## Running

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL, checks the LPF against the bank plan and its generator,
checks the configuration settings that the packer writes (`pins.rst`),
runs the reference model's tests (128-EEA2 test sets of TS 33.401 Annex C,
the protocol self-test, the model's bounds), runs the unit testbenches of
the report parser's refusal counts and of trim reads at an SDRAM abort in
Icarus (`make units`), runs the smoke set of the
top-level testbench in Verilator, synthesizes the whole card with
`yosys synth_ecp5` and packs it with `nextpnr-ecp5` for the LFE5U-85F
CABGA381, and plants the bugs of `tests/planted_bugs.tsv` in copies of the
tree, each of which must be caught by lint, the pin checks or the smoke set.
The smoke cases run side by side, each in its own process with a time limit
(`scripts/run_cases.py`).
A failing case listed in `tests/known_misses.txt` is reported and does not
fail the run; a listed case that passes does.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make full SEED=n` | synthesis, placement and routing of the whole card on seed n, bitstream and its configuration settings (`pins.rst`), crossing bounds, hold check, I/O cell check, routed QSPI pad delays (`qspi_budget.rst`), placement picture, unit placement and worst paths (in `build/full/seedn/`) |
| `make full SEED=n REGIONS=1` | the same with the placement regions of `constraints/regions.py` (in `build/full-regions/seedn/`) |
| `make release` | `make full` on the committed seed 1 and on seeds 2, 3 and 4, without any allow-fail option |
| `make io-cells SEED=n` | the I/O cell check alone: every SDRAM, RGMII and QSPI register that the budgets place in an I/O cell is packed there in the routed image of seed n, with no fabric between pad and register (`io_budget.rst`) |
| `make ooc UNIT=m FREQ=f` | one unit placed alone with `--out-of-context` |
| `make model` | the two Murphi models (rumur, from apt) |
| `make sim SIM_ARGS='--case NAME'` | one testbench case; `--list` lists them all |
| `make rates`, `make coverage` | full-length rate and latency runs, line coverage of `rtl/` |
| `make fourstate`, `make netlist-smoke` | four-state reset run in Icarus, smoke set on the synthesized netlist |
| `make -k results` | every release result above from committed files: the release run, rates, coverage, four-state, netlist smoke and the Murphi models (some hours) |

`build/` holds every result and can be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Status

This is release 1.3 of the card. Against release 1.2 it takes a DU's slot
release and accepted reserve of one cycle in one update of the DU's held-slot
count, drops the trim results of the two cycles after an SDRAM abort, keeps
the eligibility updates of the abort steps so that the DL Flush an abort
leaves due goes out to a DU that sends no report, counts every refused report
once in counters 31 to 33, and starts the discard counts' RAM read from
registers. The placed and routed RTL is that of 2a4d389 (run 21); the later
commits of the release change no RTL, constraint or synthesis and placement
setting, d8af2db holds `discard_during_flush` to the ordering rule of
`interface.rst` for a host flush met by discard steps, and
`d5_flush_only_frame_repeated` (08a2afa) puts the stall time-out repeat of a
lost frame without a PDU into the smoke set. Every figure names its run and commit. Runs are recorded in `runs/`,
rates and latency in `doc/rates.rst`.

| Target | Result | Source |
|---|---|---|
| Every unit at full size (2,048 bearers, 1,024 keys, 28,672 slots, 2 x 1,024 x 2 cuckoo places), with punt and inject buffers, the idle-port bypass and the discard timer | built; 43,510 logic cells, 26,895 flip-flops and 156 of 208 EBRs against the estimate of 49,000 LUTs and 138 EBRs; 120 I/O | run 21, 2a4d389 |
| Every port on its ball and I/O standard by the bank plan; LOCATE, IOBUF and FREQUENCY lines and PLL settings as in release 1.0 | met, `make pins`; the diff of `constraints/hirta.lpf` and `clock_gen.v` against 7129082 is empty | every commit |
| Every clock (clk_pkt 83.33, clk_125 125, four RXC 125, qspi_sck 50, clk_25m 25 MHz), no allow-fail option | met on the committed seed 1 and on seeds 2, 3 and 4 (clk_pkt 97.5, 90.5, 96.8, 97.3 MHz; clk_125 153.2, 146.6, 132.4, 130.2 MHz; RXC 147.0 MHz at least; qspi_sck 179.8 MHz at least) | run 21, 2a4d389 |
| Hold on every clock, every crossing bounded and fed from a register | met on all four seeds (least hold slack 0.227 ns, worst crossing 2.80 ns of 6.40 ns, delay-cell controls 5.42 ns of 12.0 ns); the check fails on logic between the source's last register and a synchronizer | run 21, 2a4d389 |
| Bitstream packs with ecppack, with the configuration settings of `pins.rst` | yes, all four seeds; the check fails on a bitstream that asks for a quad read (CI) | run 21, 2a4d389 |
| Every SDRAM, RGMII and QSPI interface register in its I/O cell, and every RXD and RX_CTL delay cell on its pad | met on all four seeds (169 registers and 20 delay cells on 105 pads) | run 21, 2a4d389 |
| QSPI read timing at 50 MHz from the routed image | met: read margin 6.1 ns, write setup 5.4 ns and hold 7.5 ns, select recovery 7.6 ns, output enable margin 21.9 ns, with the routed pad-to-DCCA route (2.78 ns at most) and pad and enable routes of the four seeds; buffer, global net and host figures assumed (`qspi_budget.rst`) | run 21, 2a4d389 |
| No worst path of any seed is a reset net | `clk_pkt`: met, no reset register starts any of its ten worst endpoints on any seed. `clk_125`: **not met**, the `clk_125` power-on copy into the SDRAM arbiter is the worst endpoint of seed 1 (1.47 ns of slack) and two of the ten worst of seed 4 (known issue) | run 21, 2a4d389 |
| Each unit a third faster than its clock alone | met: `sdram_ctrl` (clk_125 180.3, 182.6, 181.9 MHz, run 16), `nru_encap` (143.4, 144.4, 144.1 MHz, run 18) and `bearer_ctx` (116.95, 120.64, 116.13 MHz against 111 on seeds 1 to 3, 2a4d389) | runs 16, 18, 21 |
| Discard timer growth over release 1.0 (run 13) placed alone: bearer_ctx at most 11,202 logic cells and 50 EBRs, nru_encap at most 1,481 and 5 | nru_encap 1,387 and 5: met (run 18). bearer_ctx 11,492 and 48: **missed** by 290 cells (known issue) | runs 18 and 21 |
| RGMII receive capture | input delay cells on every RXD and RX_CTL pin, set per port by `RXk_DELAY` (default 66 taps); the budget expects the PHYs' RX delay on and keeps 0.295 ns over the assumed 1 to 2 ns insertion with an assumed 25 ps tap (`io_budget.rst`) | run 15 |
| 1,500-byte packet out on an idle port within 20 µs (R3) | met by a bound of 7.4 µs (specification, Latency); every latency case fails over 7.4 µs; measured at most 6.63 µs unloaded, 6.73 µs backlogged, 6.75 µs adversarial and 6.69 µs restart | `rates.rst`, rate run of 2a4d389 |
| Line rate, one bearer at 95%, loss runs, discard timer variants | met: 48 rate and latency cases at full length, 47 passed, among them every line-rate, full-size, two-DU, loss, one-bearer, window-cap, report-burst and 100 ms timer case; `discard_product_mixed` failed (listed miss) | `rates.rst`, rate run of 2a4d389 |
| Every case of the testbench, 165 cases | 164 passed; the listed miss `discard_product_mixed` failed as listed; the case added after it, `d5_flush_only_frame_repeated`, has run only in the smoke set | run 22, d8af2db (the RTL of 2a4d389) |
| Top-level smoke set, 60 cases | 60 passed, among them `quota_full_after_traffic` and `abort_dl_flush_without_reports`, each seen to fail on the RTL before its mend, and `d5_flush_only_frame_repeated`, seen to fail on a scratch bearer_engine that never repeats the frame (`testbench.rst`) | run 23, CI dry run of f606457 (the RTL of 2a4d389) |
| Unit testbenches in Icarus (`make units`) | pass: every refused report counted once (350 trials) and no trim result after an SDRAM abort (87 trials); each fails on its unit before the mend (`testbench.rst`) | 2a4d389, CI |
| Design review tests R1 to R11, S1 to S6, C1, F1, F2, V1 to V14, O1 to O5, D1 to D5, M9, M10, DR1 to DR7, DRR1 to DRR4, T1 to T4 | C1, O1 to O5, D1 to D5, M9, DR2, DR7, DRR1, DRR2 and T1 to T3 pass in the smoke set or the coverage run, and T4 is held by the routed crossing check; DR1 and DR6 are left to the host, DRR3 and DRR4 are open (`design_review.rst`) | coverage run of 2a4d389, run 21 |
| Murphi models | window: no error, 15,057,081 states in 182 s; pipeline: no error, 13,862,652 states in 116 s; 16 of the 17 planted model faults fail as expected, and `FIX_STALE_H` is listed as equivalent (`murphi/equivalent.txt`) | 83b5a72 (the models are those of 83afbdb) |
| Reference model: TS 33.401 Annex C sets, protocol self-test, bounds, frame formats | pass (bounds 8 of 8, with the report held through an abort) | 2a4d389 and CI dry run of f606457 |
| Four-state run after reset (Icarus) | pass | 2a4d389 |
| Netlist smoke test | 57 of the 59 smoke cases pass on the synthesized netlist; `o1_table_command_in_clearing` and `o2_thaw_meets_freeze` fail because they watch `clk_pkt` signals that the netlist does not keep (known issue); the DP16KD modes of the netlist pass their model check; `d5_flush_only_frame_repeated`, added after that run, passes on a netlist synthesized from the same RTL (repeats at 1,081.1 and 1,081.6 µs, as on the RTL) | netlist run of 2a4d389 (run 21's synthesis); run 23 for the added case |
| Line coverage of `rtl/` over every case | 96.8% (4,812 of 4,970 lines; `stream_slice.v` 70.6%, `cdc_fifo.v` 85.7%, `bearer_report.v` 87.4% and `n3_parser.v` 91.2% are the lowest files), over 90%: met | coverage run, 2a4d389 |
| CI (`.ci/run` with an empty HOME, clean clone) | 7 checks passed in 933 s (15 min 33 s, beside a whole-case run); planted bugs 2, 3, 4, 6 and 7 caught after the unchanged copy passed, 1 and 5 equivalent | CI dry run of f606457 (run 23) |

## Known issues

Each item names its reason and where it is recorded.

- **Result gaps.** The netlist smoke cannot run
  `o1_table_command_in_clearing` and `o2_thaw_meets_freeze`, which watch
  `clk_pkt` signals that synthesis does not keep, so they fail there. The CI
  dry run was made on f606457, and the commits after it change the README and
  `runs/` only. No whole-case run and no coverage run has been made with
  `d5_flush_only_frame_repeated` in the testbench.

- **A flush of a long queue can take a millisecond.** Each job that the trim
  walker hands back for want of release room waits for the timer scan's next
  pass. A flush of 4,096 entries took 387 µs and a remove of 1,200 entries in
  a run of discard steps up to 1.2 ms, and the bearer's reserves are refused
  (counted) until the walk ends (`runs/19-release-1.2`). `interface.rst`
  states no walk time.

- **bearer_ctx is larger alone than its limit**: 11,492 logic cells placed
  alone on 2a4d389 against the specification's 11,202 (10,184 in release
  1.0), 48 EBRs of 50. The growth is in the engine's write-back selects, the
  meta queue's wider tag and 22 more LUT RAMs of six cells each
  (`runs/18-release-1.1`); three attempts at the size reached 12,366, 11,386
  and 11,331 cells. The card has 156 EBRs against the estimate of 138.

- **Listed miss** (`tests/known_misses.txt`): `discard_product_mixed` (DU 3
  counts more frames in CNT45 than left its port; not analysed).

- **Discard test gaps**: `d3_small_ring_wrap` never meets a PDU still in the
  builder at a step, so it did not catch a planted step that reads past
  committed; the pipeline Murphi model is the only check of that rule. The DU
  model skips never-sent COUNTs at once, so the UE's receive-window hole of DR1
  is not exercised.

- **Stall repeat test gaps**: `d5_flush_only_frame_repeated` cannot see a
  repeat kick that leaves the stall timer unstamped, because the frame's
  dequeue into an empty window restarts the timer as well. Its late bound
  allows 1 µs for the eligibility update and the dequeue, which no document
  states. The reference model does not time a frame without a PDU against
  the stall time-out (`check_empty_frame` of `refmodel/card_egress.cpp`), so
  it flags neither a missing repeat nor an early one. On a scratch RTL whose
  time-out is one 64 µs unit short only the new case failed. `units.rst`
  (bearer_engine) says a stall resend is made within one more pass of the
  timer scan, while the specification's section on the scan's accuracy says
  a bearer is reached within two passes; the case uses two. `discard_expiry_10ms`, which also fails when the repeat never comes,
  is not in the smoke set (`runs/23-stall-flush-repeat`).

- **Discard timer limits**: the card does not follow the UE's RX_DELIV, so a
  bearer with a finite timer whose PDU rate times the UE's t-Reordering can
  reach 2,047 PDUs needs 18-bit SNs (DR1, left to the host); an `rxc` or
  transmitter reset longer than 4.19 s − T − 2.2 ms is the host's to avoid
  (DR6); the accuracy bound is derived, not measured beyond the 10 ms case;
  DRR3 and DRR4 are open (`design_review.rst`).

- **The Murphi models are near their time limit.** The window model takes
  182 s and the pipeline model 116 s on four threads. A window run with RLC
  AM flushes took 685 s and stays out. With DL Flush after every flush that
  drops a sent COUNT, `FIX_STALE_H` finds no error at this size and is listed
  in `murphi/equivalent.txt`; no model fault was drawn in its place.

- **I/O timing is budgeted, not measured.** The RGMII, MDIO, SDRAM and QSPI
  budgets rest on assumed board and part figures (`io_budget.rst`,
  `sdram_budget.rst`, `qspi_budget.rst`), and nextpnr does not time
  pad-to-register paths. The RGMII receive capture expects the PHYs' RX delay
  on; the default of 66 delay taps keeps 0.295 ns over the assumed 1 to 2 ns
  clock insertion, and the bring-up sweep centres each port. The 25 ps tap is
  assumed: the Trellis database has no figure for it. Changing a port's taps
  under traffic corrupts its frames while it steps (up to 13.8 µs). The PLL's
  analog settings, the dynamic phase step and the MDIO PHY addresses are
  assumed and unchecked on a board. No power estimate was made.

- **Timing margins left**: the worst `clk_125` endpoint of seeds 2 to 4 is a
  MAC TX FIFO block RAM read into a far register (0.32 ns of slack on seed
  4). A pipelined read through the block RAM's output register cut the
  FIFO's worst RAM path from 7.9 to 5.5 ns or less in a trial
  (`runs/18-release-1.1`) and is not built. The `keep` attribute does not
  stop every copy of the `clk_pkt` reset from being merged: MAC 0's copy is
  missing from the routed netlist and some inject-buffer flops take MAC 2's,
  contrary to `clocks.rst`; no worst path of run 21 is on them. The
  `clk_125` power-on reset copy into the SDRAM arbiter's `serving` flop is
  the worst `clk_125` endpoint of seed 1 (6.53 ns, 1.47 ns of slack) and two
  of the ten worst of seed 4, so the aim that no worst path is a reset net is
  not met on `clk_125` (`runs/21-release-1.3`).

- **Resend and stall guards rest on timing.** A resend of a COUNT at or above
  committed is refused; no report can ask for one, and a stall time-out would
  need a commit slower than the time-out. A report's merged remainder is
  dropped when its DU freezes. A lost range queued through four installs of
  its bearer is taken as current (two-bit generation).

- **Host corners found by reading** (`interface.rst`, Ordering): a DU
  address register written under traffic can give one frame a mixed address,
  so the host writes them while the DU is frozen.

- **A report can wait on a bypassed commit.** A report of a bearer whose PDU
  went out at its reserve waits until that PDU is committed, at most 8.3 µs,
  so the 133-cycle report bound holds only for the other reports.
  `report_bursts_line_rate_64` checks 825 cycles and prints how many headers
  waited over 133 (`rates.rst`).

- **Three DU ports draining backlog at wire rate with N3 at line rate
  over-subscribe the SDRAM at 1,518 bytes** (104% of its clocks, 93% of the
  read crossing). The frames wait, so each port sends about 93% of its rate
  while that lasts (`sdram_budget.rst`).

- **An SDRAM abort can put a short frame on the wire.** A frame cut inside
  its header goes out as 60 bytes with padding; the DU discards it like any
  frame whose lengths disagree.

- **Reference model and RTL differ in rare cases** that no case reaches: after
  an SDRAM abort, with a run history that is not yet full, and where an RLC
  UM whole-window resend starts. Around an abort the model cannot tell which
  of two identical PDUs of a bearer took a COUNT, so
  `sdram_abort_alone_traffic` sends no frame shorter than 100 bytes. The
  model does not know the punt buffer's size, so counters 56 to 59 are
  checked as a range while punts are unread.

- **Punt and inject limits**: an injected frame cannot be cancelled and waits
  while its transmitter is held in reset; CNT60 to CNT63 count a frame when it
  enters the TX FIFO; a data frame can wait up to 12.3 µs behind an injected
  one; DU multicast frames other than broadcast are dropped uncounted.

- **UDP checksums are checked on reports only.** An N3 descriptor goes before
  the T-PDU has arrived, so the N3 checksum is not checked (specification,
  section Frames).

- **Lint waivers remain line by line**, among them the BLKSEQ waiver over the
  decide and settle block of `bearer_engine.v`, whose variables carry values
  between phases; that block was checked by reading only.

- **Duplicated code left**: `mac_tx_fifo` and `cdc_fifo` share their gray-code
  functions; the two parsers' header aligners are alike; the floorplan
  scripts read the LPF and the nextpnr report as `check_pins.py` and
  `check_hold.py` do; the new flush cases share their set-up lines, and two
  scenarios of the protocol self-test build their frames alike.

- **The reference model holds a report during an abort only for the DL
  Flush check.** A report that reaches the card while it is aborting is in
  force for the model's DL Flush and credit bounds from the STATUS read that
  shows SDRAM ready plus 40 µs and the report bound; the valid-report counter
  and the DU supervision timer still count it from its arrival, and a report
  that arrives just before the abort is taken as applied before it
  (`refmodel/README.rst`, Limits).

- **Small limits**: eight TEIDs that share both cuckoo buckets fill the
  stash; a MAC RX FIFO holds at most 31 committed frames; a link partner
  that sends fragments closer together than the toggle round trip can make
  the MAC's drop counters undercount (`clocks.rst`); a lost resend of an RLC
  UM bearer is not recovered once h has passed it; a timer-scan kick that
  meets the kick of a credit write-back is taken on the scan's next pass; a
  host write to an MDIO data register in the cycle its read ends is lost, as
  a write while busy is.
