# Run 12: release run of the final RTL on seeds 1 to 4

`make release SEEDS="1 2 3 4"` ran in a clean clone of 7129082, four seeds
side by side, with no allow-fail option. Later commits change no file under
`rtl/` and no constraint of the default flow (`constraints/regions.py` is read
only with `REGIONS=1`), so the image is the one of the release commit. The
results run of the release commit used this build folder: its content
stamps matched, so `make release` there reran only the checks, the I/O cell
check and the floorplan tables, and the same synthesized netlist fed
`make netlist-smoke`.

## Results

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pkt | 83.33 | 95.14 | 86.97 | 98.49 | 100.81 |
| clk_125 | 125 | 145.67 | 137.72 | 141.50 | 155.57 |
| RXC 0 | 125 | 187.16 | 198.97 | 195.62 | 173.19 |
| RXC 1 | 125 | 195.43 | 187.27 | 162.81 | 173.43 |
| RXC 2 | 125 | 173.16 | 140.77 | 142.25 | 159.97 |
| RXC 3 | 125 | 157.01 | 156.40 | 150.65 | 138.06 |
| qspi_sck | 50 | 204.88 | 188.32 | 217.77 | 199.80 |
| clk_25m | 25 | 387.60 | 369.41 | 337.04 | 337.04 |
| Least hold slack (ns) | 0 | 0.227 | 0.227 | 0.227 | 0.227 |
| Worst crossing (ns, bound 6.40) | | 4.90 | 4.61 | 4.62 | 3.25 |

Every seed met every clock and hold, `check_crossings.py` found 18 clock
pairs and no fault on each, and the I/O cell check found 169 interface
registers on 105 pads in their I/O cells with no fault on each. Every
bitstream packed. The card uses 41,016 logic cells (TRELLIS_COMB), 25,627
flip-flops, 562 RAM-write cells, 154 of 208 EBRs and 120 I/O, against the
estimate of 49,000 LUTs and 138 EBRs. The four EBRs over run 08 are the
builder's 512-word write buffer and the three 512-word bypass FIFOs.

The worst `clk_pkt` path is on seed 2: the `clk_pkt` reset flop into DU 2's
report parser across the die, 11.5 ns with 10.0 ns of routing. On seeds 1
and 4 it runs inside bearer_ctx's pick, from the registered requests into
the bearer of the next operation.

```
Info: Max frequency for clock                '$glbnet$clk_pkt': 86.97 MHz (PASS at 83.33 MHz)
Info:   clk-to-q  0.40  0.40 Source resets.rst_pkt_TRELLIS_FF_Q.Q
Info:                          Sink du_port[2].reports.phase_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 10.02 ns routing
```

The first release run of the bypass RTL (3bf7245) missed `clk_125` on seed 2
(118.3 MHz, the TX FIFO's read side through its frame compare) and `clk_pkt`
on seed 3 (82.0 MHz, DU 1's report verdict into the commit of the stored
report words). 7129082 registers both, and the encapsulator registers
`sdram_down` where it arrives. The seed 3 path now runs in the punt buffer
at 98.5 MHz.

`placement.png` shows seed 1 by unit, in the colours of run 08. Unit
positions, EBR rows and the worst paths of every seed are in
`floorplan.rst`.

## Not checked

Pad-to-register timing is not reported by nextpnr, so the I/O budgets rest
on their assumed figures, with the routed pad delays of `io_budget.rst`.
