# Run 20: candidate of the slot count, abort and parser mends (ea941fd)

We ran `make -j4 release SEEDS="1 2 3 4"` from a clean clone of ea941fd,
without any allow-fail option. Against release 1.2 its RTL folds a DU's
slot release and reserve of one cycle into one update of the held-slot
count, reads the discard counts' RAM from registers, counts a foreign report
header a cycle after its answer, and drops the trim results of the two
cycles after an SDRAM abort inside the result conditions of `bearer_meta`.

Every clock, hold path, crossing, I/O cell and bitstream check was met on
all four seeds, but `clk_pkt` kept only 0.035 ns of slack on seed 1.

| Figure | Run 19 (0a654a4) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pkt (MHz, 83.33) | 101.08 / 97.80 / 97.95 / 99.00 | 83.58 | 90.93 | 96.19 | 93.84 |
| clk_125 (MHz, 125) | 147.58 / 158.65 / 172.44 / 138.60 | 162.42 | 129.77 | 158.23 | 170.04 |
| least hold slack (ns) | 0.227 | 0.242 | 0.227 | 0.242 | 0.227 |
| logic cells, flip-flops, EBRs | 43,054, 26,816, 156 | 43,006, 26,804, 156 | | | |

The worst `clk_pkt` path of seed 1 (11.965 ns, 9.59 ns of it routing):

```
Source host.now_us_TRELLIS_FF_Q_9.Q
Net now_us[10] (39,30) -> (65,31)                       1.71
  ... expiry compare carry chain in bearers.meta ...
Net bearers.meta.abort_q_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[2] (89,27) -> (79,33)   1.23
Sink bearers.meta.trim_bytes_TRELLIS_FF_Q_25.CE
```

The discard test's age starts at the host's `now_us` register across the
die, and the abort terms that ea941fd added to the release and credit
conditions were merged by synthesis into the same cone as the enable of
`trim_bytes`, which put two more LUTs and their routes on it.

## Fix

83b5a72 masks the four result pulses at the ports of `bearer_meta` for the
two cycles after the abort, which drops exactly the same results
(`tb_meta_abort`, 87 trials), and takes the tick from a register in
`bearer_meta`. Its release run is a column of run 21.
