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
| `make full SEED=n` | synthesis, placement and routing of the whole card on seed n, bitstream, crossing bounds, hold check, I/O cell check, placement picture, unit placement and worst paths (in `build/full/seedn/`) |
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

Figures name the run and the commit they come from. Runs are recorded in
`runs/`, rates and latency in `doc/rates.rst`. Commit 73957bf holds the final
RTL; later commits change the testbench, the reference model, scripts and
documents only, and no file under `rtl/` or `constraints/`.

| Target | Result | Source |
|---|---|---|
| Every unit at full size (2,048 bearers, 1,024 keys, 28,672 slots, 2 x 1,024 x 2 cuckoo places), with punt and inject buffers | built; 40,817 logic cells, 25,488 flip-flops and 150 of 208 EBRs against the estimate of 49,000 LUTs and 138 EBRs; 120 I/O | run 08, 73957bf |
| Every port on its ball and I/O standard by the bank plan | met, `make pins` | every commit |
| Every clock (clk_pkt 83.33, clk_125 125, four RXC 125, qspi_sck 50, clk_25m 25 MHz), no allow-fail option | met on the committed seed 1 and on seeds 2, 3 and 4 (clk_pkt 99.9, 97.7, 94.7, 92.0 MHz; clk_125 146.6, 140.3, 136.9, 143.9 MHz; RXC 146.9 MHz at least) | run 08, 73957bf |
| Hold on every clock, every crossing bounded | met on all four seeds (least hold slack 0.227 ns, worst crossing 3.91 ns of 6.40 ns, 18 clock pairs) | run 08, 73957bf |
| Bitstream packs with ecppack | yes, all four seeds | run 08, 73957bf |
| Every SDRAM, RGMII and QSPI interface register in its I/O cell, no fabric between pad and register | met on all four seeds (169 registers on 105 pads) | `io_budget.rst`, run 08 images, 73957bf |
| Floorplan: units against their banks, EBR sites of bearer_ctx and the session table, worst paths | written; no region constraints, because boxes for DU 1 cost `clk_125` 7% to 22% on seeds 1 and 4 and either left `clk_pkt` where it was or missed `clk_125` (`floorplan.rst`) | run 08, 73957bf; run 10, 6b1862c |
| Each unit a third faster than its clock alone | met by every unit but `mac` (`clk_125` 159.6 MHz against 167 on seed 1); `sdram_ctrl` 180.6 MHz on `clk_125` | run 09, 421314c |
| Top-level smoke set, 44 cases | 44 passed | 7a3b893 |
| Every case of the testbench, 101 cases | 101 passed, seed 1 (`testbench.rst`, Results) | coverage run, 7a3b893 |
| Line rate at 64 to 1,518-byte frames, 510 bearers over three DUs, no ingress drop | met (1,488.0 k frames/s at 64 bytes) | `rates.rst`, 1864765 |
| Line rate with 2,048 bearers, 2,048 sessions, 1,024 keys, cuckoo stash in use, over three DUs and over exactly two, every size and a mixed load | met, no ingress drop, no report dropped | `rates.rst`, 1864765 |
| A tenth of the DU frames lost at 64 and 1,518 bytes | every SDU delivered, no ingress drop; SDRAM over its budget at 1,518 bytes (known issue) | `rates.rst`, 7a3b893 |
| Host inserts, deletes and key changes racing line-rate lookups | met, no wrong or missing session | `rates.rst`, 1864765 |
| One bearer at 95% of its port | met on each DU port (99.9%) and at the 12-bit window cap | `rates.rst`, 1864765 |
| 1,500-byte packet out on an idle port within 20 µs (R3) | met in every run: unloaded 11.15 µs at most; other ports backlogged 15.80 µs at most over 651 probes; adversarial load 19.17 µs at most over 600 probes (mean 13.31 µs) | `rates.rst`, 1864765 and 7a3b893 |
| Design review tests R1 to R11, S1 to S6, C1, F1, F2 | pass | 7a3b893 |
| Murphi models | pass (window 5.26 M states, pipeline 1.76 M states); each fix shown to matter, every planted model fault fails as expected (`make -C murphi bad`) | 421314c, 705ed28 |
| Reference model: TS 33.401 Annex C sets, protocol self-test, bounds, frame formats | pass | 7a3b893 |
| Four-state run after reset (Icarus) | pass | 421314c |
| Netlist smoke test | 44 of 44 smoke cases pass on the synthesized netlist | `netlist_checks.rst`, 73957bf |
| Line coverage of `rtl/` over every case | 95.7% (4,403 of 4,601 lines); four files under 90% (known issue) | `testbench.rst`, 7a3b893 |
| CI (`.ci/run` with an empty HOME, clean clone) | 6 checks passed in 932 s; planted bugs 2, 3, 4, 6 and 7 caught, 1 and 5 shown equivalent | 705ed28 |

## Known issues

Each item names its reason and where it is recorded.

- **The latency bound has no margin in the adversarial case.** With the other
  two ports backlogged the derived bound is 18.0 µs. If both of them restart
  on idle ports around the probe, their cut-through reads share the
  urgent grants and the bound is 23.7 µs (specification, section Latency),
  although no run has exceeded 19.17 µs.
- **Cut-through frames can underrun in one corner.** With three cut-through
  frames at once, the push-to-data bound of a frame's third grant is 0.9 µs
  short. Such a frame would end with TX_ER and be recovered by a resend. No
  run showed it, and the simulation asserts on it.
- **The SDRAM budget is exceeded under loss at 1,518 bytes.**
  `loss_rate_1518` used 16.87 accesses per packet against 16.12 and 1.37 M
  accesses per second against 1.31 M. The case prints these figures but does
  not check them, and no packet was dropped.
- **A COUNT named by two frames of one report is resent twice.** The card
  queues a report's lost ranges piece by piece, so a report that names both
  the first frame and a resend of one COUNT queues it twice. The UE's PDCP
  drops the duplicate. The Murphi window model queues the pieces the same way
  and reaches this case without a failing check.
- **bearer_ctx is over its estimate**: about 9,500 logic cells and 46 EBRs
  against 5,000 and 40, and an operation takes 7 cycles (11.9 M per second;
  10.05 M per second used at 64-byte line rate with 2,048 bearers). The
  report intake bound assumes that no higher-priority request is made twice
  between two report picks, which a burst does not guarantee.
- **`mac` alone misses a third over `clk_125`** (159.6 MHz against 167 on
  seed 1): the TX FIFO's block RAM output feeds the transmitter's logic
  without a register. The full image meets `clk_125` at 136.9 MHz or more.
- **I/O timing is budgeted, not measured.** The RGMII, MDIO, SDRAM and QSPI
  budgets rest on assumed board and part figures (`io_budget.rst`,
  `sdram_budget.rst`, `qspi_budget.rst`), and nextpnr does not time
  pad-to-register paths. The SDRAM and QSPI budgets have not been compared
  with the routed I/O delays. nextpnr gives the global clock network no
  delay, so the RXC insertion is assumed. With the assumed 1 to 2 ns the
  RGMII receive capture needs the PHYs' internal RX delay off and has
  0.245 ns of setup margin. The TX delay must be on. The PLL's analog
  settings and the dynamic phase step have not been checked on a board. The
  MDIO PHY addresses are assumed.
- **Reference model and RTL differ in rare cases** that no case reaches: after
  an SDRAM abort, with a run history that is not yet full, and where an RLC
  UM whole-window resend starts. The model does not know the punt buffer's
  size, so counters 56 to 59 are checked as a range while punts are unread.
- **Punt and inject limits**: an injected frame cannot be cancelled and waits
  while its transmitter is held in reset; CNT60 to CNT63 count a frame when it
  enters the TX FIFO; a data frame can wait up to 12.3 µs behind an injected
  one; DU multicast frames other than broadcast are dropped uncounted.
- **UDP checksums are checked on reports only.** An N3 descriptor goes before
  the T-PDU has arrived, so the N3 checksum is not checked (specification,
  section Frames).
- **Lint waivers remain line by line**, among them the BLKSEQ waiver over the
  decide and settle block of `bearer_engine.v`, whose variables carry values
  between phases; that block was checked by reading only. `bearer_engine`
  does not read `cm_ok`, so a failed commit relies on the abort sweep after
  SDRAM goes down, which no case drives on its own.
- **Four files are under 90% line coverage**: `mac_tx.v` 80.0% (padding
  and the underrun end, which the card never needs), `stream_slice.v` 70.6%
  (the spare register behind a stalled consumer), `bearer_report.v` 85.2%
  (an SDRAM abort or a freeze during mapping, rare merge and saturation
  paths) and `cdc/cdc_fifo.v` 85.7% (reset reload with frames waiting, the
  skid register). The lines are listed in `testbench.rst`.
- **Small limits**: eight TEIDs that share both cuckoo buckets fill the
  stash; a MAC RX FIFO holds at most 31 committed frames; a link partner
  that sends fragments closer together than the toggle round trip can make
  the MAC's drop counters undercount (`clocks.rst`); eligibility
  updates are lost for 64 cycles after a `clk_pkt` reset; a lost resend of an
  RLC UM bearer is not recovered once h has passed it.
