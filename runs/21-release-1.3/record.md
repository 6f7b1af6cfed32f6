# Run 21: release 1.3, slot count, abort results, abort DL Flush, parser count

We ran `make -j4 release SEEDS="1 2 3 4"` from a clean clone of 2a4d389,
without any allow-fail option. Against release 1.2 (0a654a4) its RTL

* takes a DU's slot release and accepted reserve of one cycle in one update
  of the held-slot count (a6f9410);
* reads the discard counts' RAM with an address and step chosen a cycle
  ahead (a6f9410);
* counts a foreign report header a cycle after its answer, so a refusal of
  the walk a cycle later is not merged with it (df15717);
* drops the trim results of the two cycles after an SDRAM abort at the ports
  of `bearer_meta`, and takes the discard tick from a local register
  (ea941fd, 83b5a72);
* marks the schedulers' eligibility maps stale at the abort pulse instead of
  sweeping them while SDRAM is down (2a4d389).

Every clock, hold path, crossing, I/O cell and bitstream check was met on all
four seeds. The middle column is the release run of 83b5a72, which has every
change but the scheduler's and was run to see the margin that the result
masking of 83b5a72 won back after run 20.

| Figure | Run 20 (ea941fd) | 83b5a72 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_pkt (MHz, 83.33) | 83.58 / 90.93 / 96.19 / 93.84 | 95.96 / 96.61 / 95.16 / 98.13 | 97.49 | 90.51 | 96.81 | 97.30 |
| clk_125 (MHz, 125) | 162.42 / 129.77 / 158.23 / 170.04 | 142.47 / 166.61 / 166.31 / 153.85 | 153.19 | 146.63 | 132.42 | 130.21 |
| least RXC (MHz, 125) | 146.52 at least | 135.23 at least | 154.99 | 149.48 | 146.99 | 153.59 |
| qspi_sck (MHz, 50) | 175.81 at least | 179.82 at least | 192.31 | 188.89 | 213.58 | 179.79 |
| least hold slack (ns) | 0.227 | 0.227 | 0.227 | 0.227 | 0.227 | 0.242 |
| worst crossing (ns, bound 6.40) | 2.48 | 2.73 | 2.37 | 2.23 | 2.80 | 2.14 |
| delay controls (ns, bound 12.0) | 5.34 | 5.19 | 5.42 | 5.33 | 5.07 | 5.16 |
| logic cells, flip-flops, EBRs | 43,006, 26,804, 156 | 43,048, 26,817, 156 | 43,510, 26,895, 156 (every seed) | | | |

```
seed 2: Info: Max frequency for clock '$glbnet$clk_pkt': 90.51 MHz (PASS at 83.33 MHz)
seed 4: Info: Max frequency for clock '$glbnet$clk_125': 130.21 MHz (PASS at 125.00 MHz)
crossings: 18 clock pairs, 4 with delay controls, 0 faults   (each seed)
hold: 8 clocks, 0 with negative slack                        (each seed)
io cells: 169 registers and 20 delay cells on 105 pads, 0 faults
bitstream settings: PASS
```

The scheduler change adds 462 logic cells (three maps of 64 stale flags with
the select of the first update) and 78 flip-flops.

## Worst paths

| Seed | clk_pkt worst endpoint | clk_125 worst endpoint |
|---|---|---|
| 1 | `engine.ages` RAM into `age_limit` reset, 10.26 ns | `clk_125` power-on copy into `arbiter.serving` reset, 6.53 ns |
| 2 | session table `s5_meta` into its result queue, 11.05 ns | MAC 1 TX FIFO RAM into `rd_last`, 6.82 ns |
| 3 | session table `s5_meta` into its result queue, 10.33 ns | MAC 0 TX FIFO RAM into `rd_last`, 7.55 ns |
| 4 | ring read slice into `meta.trim_bytes` enable, 10.28 ns | MAC 1 TX FIFO RAM into `rd_last`, 7.68 ns |

No reset register starts any of the ten worst `clk_pkt` endpoints of any
seed. On `clk_125` the power-on copy into the SDRAM arbiter is the worst
endpoint of seed 1 (1.47 ns of slack) and two of the ten worst of seed 4, as
on seed 2 of run 17. The MAC TX FIFO read keeps 0.32 ns on seed 4.

## bearer_ctx placed alone

`make ooc UNIT=bearer_ctx FREQ=111` flags, seeds 1 to 3 side by side from one
synthesis.

| RTL | Logic cells | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 0a654a4 (release 1.2) | 11,499 | 107.93 | 121.83 | 112.27 |
| a6f9410 (discard counts from registers) | 11,445 | 118.41 | 120.77 | 118.15 |
| ea941fd | 11,424 | 123.05 | 120.35 | 122.77 |
| 83b5a72 | 11,426 | 124.08 | 125.09 | 118.19 |
| 2a4d389 (this release) | 11,492 | 116.95 | 120.64 | 116.13 |

The 0a654a4 row is the figure of run 19. The seed-1 path of 0a654a4 ran from
the discard counts' cursor through the address select, the LUT RAM and the
zero compare into the adder (9.27 ns); a6f9410 starts the RAM read and the
adder from registers. The unit stays over its size limit of 11,202 cells.

## Results of the release RTL

Run from clean clones of 2a4d389, or of a later commit with the same RTL,
testbench and reference model:

| Run | Result |
|---|---|
| `make coverage RATE_JOBS=8` | 165 cases, 163 passed, `discard_during_flush` and `discard_product_mixed` failed as listed; 4,812 of 4,970 lines (96.8%) |
| `make rates RATE_JOBS=4` | 47 of 48 passed, `discard_product_mixed` failed as listed; latency at most 6.75 µs |
| `make netlist-smoke NETLIST_JOBS=4` | 57 of 59, `o1_table_command_in_clearing` and `o2_thaw_meets_freeze` failed (signals not kept); DP16KD modes pass |
| `make fourstate` | pass |
| `.ci/run` with an empty HOME (2b853fa) | 7 checks passed in 721 s |

```
total                    4812/4970      96.8%
165 cases run, 2 failed: discard_during_flush discard_product_mixed
fourstate: PASS, every control output known from 45.0 to 260.0 us after reset
57 passed, 2 failed, 0 known misses          (netlist smoke)
```
