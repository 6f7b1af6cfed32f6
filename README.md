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
the protocol self-test, the model's bounds), runs the smoke set of the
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

This is release 1.1 of the card, which adds the PDCP discard timer
(`specification.rst`, PDCP discard timer), the RGMII receive delay cells, the
`clk_pkt` reset tree and the unit margins found by a reading of release 1.0.
Release 1.1 is the commit that holds this README. Its placement and routing
(run 18) are of 54d665d, whose RTL differs from the release commit only in the
order of four wire declarations in `bearer_engine.v` (moved so that Icarus
elaborates the four-state run; the elaborated module of both differs only in
the numbers of temporary nets, `runs/18-release-1.1`). Its testbench is that
of 835bc29 and later, with the listed misses. Several results of the release
were not complete when this README was written, and the table says which.
Every figure names its run and commit. Runs are recorded in `runs/`, rates
and latency in `doc/rates.rst`.

| Target | Result | Source |
|---|---|---|
| Every unit at full size (2,048 bearers, 1,024 keys, 28,672 slots, 2 x 1,024 x 2 cuckoo places), with punt and inject buffers, the idle-port bypass and the discard timer | built; 43,066 logic cells, 26,799 flip-flops and 156 of 208 EBRs against the estimate of 49,000 LUTs and 138 EBRs; 120 I/O | run 18, 54d665d |
| Every port on its ball and I/O standard by the bank plan; LOCATE, IOBUF and FREQUENCY lines and PLL settings as in release 1.0 | met, `make pins`; the diff of `constraints/hirta.lpf` and `clock_gen.v` against 7129082 is empty | every commit |
| Every clock (clk_pkt 83.33, clk_125 125, four RXC 125, qspi_sck 50, clk_25m 25 MHz), no allow-fail option | met on the committed seed 1 and on seeds 2, 3 and 4 (clk_pkt 96.8, 101.0, 94.0, 94.5 MHz; clk_125 162.4, 148.0, 168.7, 140.3 MHz; RXC 142.3 MHz at least; qspi_sck 172.7 MHz at least) | run 18, 54d665d |
| Hold on every clock, every crossing bounded | met on all four seeds (least hold slack 0.227 ns, worst crossing 2.79 ns of 6.40 ns, delay-cell controls 5.25 ns of 12.0 ns) | run 18, 54d665d |
| Bitstream packs with ecppack, with the configuration settings of `pins.rst` | yes, all four seeds; the check fails on a bitstream that asks for a quad read (CI) | run 18, 54d665d |
| Every SDRAM, RGMII and QSPI interface register in its I/O cell, and every RXD and RX_CTL delay cell on its pad | met on all four seeds (169 registers and 20 delay cells on 105 pads) | run 18, 54d665d |
| No worst `clk_pkt` path of any seed is a reset net | met: each unit and DU slice has its own registered copy of the domain reset; no reset net among the ten worst `clk_pkt` endpoints of run 17 | run 17, 619a563 |
| Each unit a third faster than its clock alone | met by `sdram_ctrl` (clk_125 180.3, 182.6, 181.9 MHz on seeds 1 to 3, run 16), `bearer_ctx` (115.7, 117.5, 118.0 MHz against 111) and `nru_encap` (143.4, 144.4, 144.1 MHz) | runs 16 and 18 |
| Discard timer growth over release 1.0 (run 13) placed alone: bearer_ctx at most 11,202 logic cells and 50 EBRs, nru_encap at most 1,481 and 5 | nru_encap 1,387 and 5: met. bearer_ctx 11,386 and 48: **missed** by 184 cells (known issue) | run 18 record |
| RGMII receive capture | input delay cells on every RXD and RX_CTL pin, set per port by `RXk_DELAY` (default 66 taps); the budget expects the PHYs' RX delay on and keeps 0.295 ns over the assumed 1 to 2 ns insertion with an assumed 25 ps tap (`io_budget.rst`) | run 15 |
| 1,500-byte packet out on an idle port within 20 µs (R3) | met by a bound of 7.4 µs (specification, Latency); every latency case now fails over 7.4 µs; measured at most 6.69 µs unloaded, 6.73 µs backlogged, 6.75 µs adversarial and 6.69 µs restart on 75e557b | `rates.rst`, 75e557b |
| Line rate, one bearer at 95%, loss runs | the release 1.0 runs (`rates.rst`, 4258fe7) were not repeated on release 1.1 as a whole; the 100 ms timer variants of the rate and latency runs that were run passed with no figure worse than release 1.0 (`rates.rst`, Discard timer runs) | b79ba6f |
| Every case of the testbench, 158 cases | **not complete**: the coverage run of 835bc29 had finished 109 of 158 cases when this README was written: 105 passed, among them every D1 to D5 case, the three listed discard misses failed, and so did `discard_product_mixed` (DU 3's frame counters differ from the model's; listed miss, not analysed) | coverage run, 835bc29 |
| Top-level smoke set, 52 cases | 52 passed | CI dry runs, 835bc29 and ff12a00 |
| Design review tests R1 to R11, S1 to S6, C1, F1, F2, V1 to V14, O1 to O5, D1 to D5, M9, M10, DR1 to DR7, DRR1 to DRR4 | C1 (`no_underrun_worst_mix`, no longer a listed miss), O1 to O5, D1 to D5, M9, DR2, DR7, DRR1 and DRR2 pass in the coverage run of 835bc29 or the smoke set; DR1 and DR6 are left to the host, DRR3 and DRR4 are open (`design_review.rst`) | 835bc29 |
| Murphi models | window: no error, 9,502,698 states in 219 s; pipeline: no error, 13,862,652 states in 187 s (a first try beside the release runs ran out of the 300 s limit); all 17 planted model faults fail as expected (`make -C murphi bad`, rerun after one timed out beside the release runs) | results run, 835bc29 |
| Reference model: TS 33.401 Annex C sets, protocol self-test, bounds, frame formats | pass | CI dry run, 835bc29 |
| Four-state run after reset (Icarus) | pass on the release commit | four-state run |
| Netlist smoke test | **not complete**: the netlist build of 54d665d was still compiling when this README was written; release 1.0's figure was 44 of 44 | none |
| Line coverage of `rtl/` over every case | **not complete** (see the case row); release 1.0 had 96.3% | none |
| CI (`.ci/run` with an empty HOME, clean clone) | 6 checks passed in 1,526 s beside the coverage and netlist runs (748 s of it the planted bugs and their unchanged copy); planted bugs 2, 3, 4, 6 and 7 caught after the unchanged copy passed, 1 and 5 equivalent | CI dry run, ff12a00 |

## Known issues

Each item names its reason and where it is recorded.

- **Release 1.1 results not complete.** The coverage run (109 of 158 cases
  done), the netlist smoke (still compiling) and the full rate runs were not
  finished on the release RTL when it landed, so release 1.1 has no line
  coverage figure, no netlist smoke figure and no whole-case-list result
  (Status). The placed and routed tree (54d665d) and the release commit differ
  by four moved wire declarations in `bearer_engine.v` (`runs/18-release-1.1`);
  a Yosys equivalence proof of the two ran out of time.

- **bearer_ctx grew by more than a tenth**: 11,386 logic cells placed alone
  against the specification's 11,202 (10,184 in release 1.0), 48 EBRs of 50.
  Three attempts reached 12,366, 11,386 and 11,331 cells (the last not
  taken); the growth is in the engine's write-back selects, the meta queue's
  wider tag and 22 more LUT RAMs of six cells each (`runs/18-release-1.1`).
  The card has 156 EBRs against the estimate of 138.

- **Listed misses of the discard cases** (`tests/known_misses.txt`):
  `discard_during_flush`, `discard_remove_reinstall`, `discard_sdram_abort`
  and `discard_product_mixed` (the last not analysed).
  Their analysis found three faults: a host flush or remove of a bearer with
  more than 128 queued PDUs returns only 128 slots, because the per-DU
  release queue is 128 deep (also in release 1.0); a flush that lands in a run
  of discard steps sends DL Flush with the last COUNT a step dropped instead of
  next new − 1; and the reference model expects next new after a flush or
  abort that follows steps which skipped unsent COUNTs, where the card follows
  the specification. A DU's slot count that loses a decrement when a release
  and a reserve meet in one cycle was seen on b79ba6f and not on the release
  RTL; it was not analysed further.

- **Discard test gaps**: `d3_small_ring_wrap` never meets a PDU still in the
  builder at a step, so it did not catch a planted step that reads past
  committed; the pipeline Murphi model is the only check of that rule. The DU
  model skips never-sent COUNTs at once, so the UE's receive-window hole of DR1
  is not exercised.
- **Discard timer limits**: the card does not follow the UE's RX_DELIV, so a
  bearer with a finite timer whose PDU rate times the UE's t-Reordering can
  reach 2,047 PDUs needs 18-bit SNs (DR1, left to the host); an `rxc` or
  transmitter reset longer than 4.19 s − T − 2.2 ms is the host's to avoid
  (DR6); the accuracy bound is derived, not measured beyond the 10 ms case;
  DRR1 to DRR3 were fixed from a reading and their cases had not all run on
  the release RTL.

- **The Murphi models are near their time limit.** The pipeline model takes
  187 s on four threads with the discard step (13,862,652 states, 835bc29).
  Beside the release runs it and the planted window fault `FIX_STALE_H` ran out
  of the 300 s limit once; both passed when run again.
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

- **Timing margins left**: a MAC TX FIFO block RAM read into a far register
  was the failing `clk_125` path of one seed in a run before release 1.1 (122.9
  MHz); a pipelined read through the block RAM's output register was built but
  not placed in time and is not in this release; in a trial of it, the FIFO's
  worst RAM path fell from 7.9 ns to 5.5 ns or less on seeds 1 and 2. The
  worst `clk_125` endpoint of seed 2 in run 17 is still the power-on reset copy
  into the SDRAM arbiter. The same trial found that the `keep` attribute does
  not stop every copy of the `clk_pkt` reset from being merged: MAC 0's copy is
  missing from the routed netlist and some inject-buffer flops take MAC 2's,
  contrary to `clocks.rst`; no worst path of run 17 or 18 is on them.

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
  `check_hold.py` do.

- **Small limits**: eight TEIDs that share both cuckoo buckets fill the
  stash; a MAC RX FIFO holds at most 31 committed frames; a link partner
  that sends fragments closer together than the toggle round trip can make
  the MAC's drop counters undercount (`clocks.rst`); eligibility
  updates are lost for 64 cycles after a `clk_pkt` reset; a lost resend of an
  RLC UM bearer is not recovered once h has passed it.
