# Run 19: release 1.2, flush walk, DL Flush after any flush, SDU limit, transmitter busy

We ran `make -j4 release SEEDS="1 2 3 4"` from a clean clone of 0a654a4,
without any allow-fail option. Against release 1.1 (e9cd788) its RTL keeps a
flush walking after a job that the trim walker hands back, makes DL Flush
pending at the end of every flush, remove or abort that drops a sent COUNT,
drops T-PDUs over 1,456 bytes, and takes the transmitter's busy level from a
register. Every clock, hold path, crossing and I/O cell was met on all four
seeds, and every bitstream packed with the settings of `pins.rst`. The later
commits of the release change no RTL, constraint or flow setting that P&R
reads (`git diff 0a654a4 -- rtl constraints scripts/synth_full.tcl` is
empty).

| Figure | Run 18 (release 1.1) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pkt (MHz, 83.33) | 96.8 / 101.0 / 94.0 / 94.5 | 101.08 | 97.80 | 97.95 | 99.00 |
| clk_125 (MHz, 125) | 162.4 / 148.0 / 168.7 / 140.3 | 147.58 | 158.65 | 172.44 | 138.60 |
| least RXC (MHz, 125) | 142.25 at least | 159.92 | 156.01 | 160.38 | 150.33 |
| qspi_sck (MHz, 50) | 172.7 at least | 192.83 | 190.55 | 188.57 | 162.36 |
| least hold slack (ns) | 0.227 | 0.227 | 0.227 | 0.242 | 0.227 |
| worst crossing (ns, bound 6.40) | 2.79 | 2.38 | 2.70 | 2.08 | 3.04 |
| delay controls (ns, bound 12.0) | 5.25 | 4.33 | 5.12 | 5.46 | 4.95 |
| I/O cells | 169 registers and 20 delay cells | the same, 0 faults on every seed | | | |
| logic cells, flip-flops, EBRs | 43,066, 26,799, 156 | 43,054, 26,816, 156 (every seed) | | | |

```
seed 1: Info: Max frequency for clock '$glbnet$clk_pkt': 101.08 MHz (PASS at 83.33 MHz)
seed 4: Info: Max frequency for clock '$glbnet$clk_125': 138.60 MHz (PASS at 125.00 MHz)
crossings: 18 clock pairs, 4 with delay controls, 0 faults   (each seed)
io cells: 169 registers and 20 delay cells on 105 pads, 0 faults
bitstream settings: PASS
```

No reset register starts any of the ten worst `clk_pkt` or `clk_125` endpoints
of any seed (`top_paths.md`). The worst `clk_125` endpoint of seed 4 (0.785 ns
of slack) is again a MAC TX FIFO block RAM read into a register.

## Crossing check

`check_crossings.py` now also fails on a synchronizer's first flop that is fed
by anything but a flip-flop or an I/O cell. On the routed image of release 1.1
(e9cd788, seed 1, placed and routed again for the purpose) it fails on
exactly the four transmitter busy nets and on nothing else:

```
FAIL: logic before a synchronizer clk_125 -> clk_pkt: net mac0.tx_busy from mac0.transmitter.busy_LUT4_Z.F into mac0.cdc_tx_state.cdc_meta_TRELLIS_FF_Q.DI
(the same for mac1, mac2, mac3)
crossings: 18 clock pairs, 4 with delay controls, 4 faults
```

On every seed of this run `mac_tx.busy` leaves a flip-flop and the check
passes.

## QSPI pads

`scripts/qspi_delays.py` on each seed's SDF (worst over the seeds goes into
`qspi_budget.rst`):

| Figure (ns) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `qspi_sck` pad to DCCA, min / max | 2.394 / 2.778 | 2.394 / 2.778 | 2.394 / 2.778 | 2.394 / 2.778 |
| IO pad to register, direct, min / max | 2.142 / 3.085 | 2.280 / 3.170 | 2.337 / 3.738 | 2.361 / 3.490 |
| IO pad to register, through 1 or 2 LUTs, min / max | 2.461 / 3.991 | 2.267 / 3.859 | 2.528 / 4.369 | 2.606 / 4.327 |
| read data, I/O register to pad | 0.100 | 0.100 | 0.100 | 0.100 |
| output enable, clock to pad T, longest pad | 3.773 | 3.816 | 3.734 | 3.781 |
| `qspi_cs_n` to flop reset, with 0.287 recovery | 5.431 | 5.328 | 5.031 | 6.742 |
| `qspi_cs_n` to `qspi_io_oe` reset, with recovery | 3.641 | 3.590 | 3.385 | 3.782 |
| `reset_n` to flop reset, with recovery | 5.844 | 5.741 | 5.818 | 7.218 |

The route from the `qspi_sck` pad to its DCCA, assumed at 4.5 ns before, is
2.778 ns at most, so the read margin at 50 MHz grows from 4.5 to 6.1 ns. Every
margin of the budget is positive.

## bearer_ctx placed alone

`make ooc UNIT=bearer_ctx FREQ=111` on the RTL of 0a654a4 (seed 1, then seeds
2 and 3 by hand with the same flags) gave the figures below. The unit had not
been placed alone since before the DRR fixes of release 1.1.

| Figure | e9cd788 (release 1.1) | 0a654a4 | Limit |
|---|---|---|---|
| logic cells | 11,420 | 11,499 | 11,202 |
| EBRs | 48 | 48 | 50 |
| clk_pkt (MHz), seeds 1 / 2 / 3 | 117.69 / - / - | 107.93 / 121.83 / 112.27 | 111 |

```
pnr-seed1.log: Warning: Max frequency for clock 'clk_pkt': 107.93 MHz (FAIL at 111.00 MHz)
pnr-seed2.log: Info: Max frequency for clock 'clk_pkt': 121.83 MHz (PASS at 111.00 MHz)
pnr-seed3.log: Info: Max frequency for clock 'clk_pkt': 112.27 MHz (PASS at 111.00 MHz)
```

The seed-1 path (9.27 ns) starts at the discard counters' cursor, reads
their pending-count LUT RAM (`waiting`) and ends in the copy step's adder,
all in `bearer_engine.v`. It is not a path that this release touched, and
release 1.1 was placed alone on seed 1 only. The unit misses both its size
limit and, on one seed, its margin; the full image meets `clk_pkt` on every
seed. Both are listed in the README.

## Results runs of the release

| Run | Tree | Result |
|---|---|---|
| `make fourstate` | 0a654a4 | pass, every control output known from 45.0 to 260.0 µs after reset |
| `make rates RATE_JOBS=4` | 0c4b476 (RTL of 0a654a4) | 47 of 48 passed; `discard_product_mixed` failed as listed; the three cases that may meet a flush passed again on eee7bbc |
| `make coverage RATE_JOBS=10` | eee7bbc | 96.5% of 4,960 lines over 163 cases; 157 passed, the three listed misses and three cases with testbench faults failed |
| every case, no coverage | e556967 | 160 of 163 passed; the three listed misses failed as listed (`r10_nea2_annex_c_through_top` failed in a first run started outside the repository, where it cannot find its test data, and passed from the repository root) |
| `make netlist-smoke` | netlist of 0a654a4, testbench of eee7bbc | 55 of 57; the two O cases need `clk_pkt` signals the netlist does not keep; DP16KD modes pass |
| `make model` | 0c4b476 | window 15,057,081 states in 163 s, pipeline 13,862,652 states in 115 s, no error |
| `make -C murphi bad` | 83afbdb | 16 faults fail as expected; `FIX_STALE_H` finds no error, listed as equivalent |
| CI dry run | e556967 | 6 checks passed in 717 s |

The first `make -C murphi bad` stopped at `FIX_STALE_H`, which no longer fails
once DL Flush follows every flush that drops a sent COUNT; the target now runs
every switch and compares the misses with `murphi/equivalent.txt`. The first
coverage run of the final testbench failed `flush_long_queue_keeps_count`,
which sent packets 300 µs into a flush walk of 4,096 entries that now runs to
its end (387 µs), and two abort cases whose frame parser and reference model
did not know frames without a PDU on infinite-timer bearers. Those were
testbench faults, fixed in e556967.

```
coverage: total                    4788/4960      96.5%
netlist: 55 passed, 2 failed  (o1_table_command_in_clearing, o2_thaw_meets_freeze:
         this build cannot watch the packet domain (tb/sim/bench.vlt))
ci exit 0 after 717 s
```
