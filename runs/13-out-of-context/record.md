# Run 13: the changed units placed alone on the release RTL

Every unit whose RTL changed after run 09 was synthesized and placed alone
with `make ooc UNIT=<module> FREQ=<MHz>` in the clean clone of 7129082 used
for run 12, seed 1, four units side by side. The target is about a third
over the unit's clock: 111 MHz for `clk_pkt` units and 167 MHz for the units
on `clk_125`, which also holds their `clk_pkt` sides to 167 MHz. `sdram_ctrl`
was placed again on seeds 2 and 3 with nextpnr directly on the same
synthesis output and the same options. `session_table`, `n3_parser`,
`punt_buffer` and `inject_buffer` did not change and keep their run 09
figures.

| Unit | Target (MHz) | Fmax (MHz) | Run 09 (MHz) | Logic cells | Flip-flops | EBRs |
|---|---|---|---|---|---|---|
| `bearer_ctx` | 111 | 112.4 | 124.5 | 10,184 | 6,219 | 46 |
| `pdcp_builder` with both engines | 111 | 129.9 | 131.8 | 3,671 | 1,929 | 18 |
| `nru_encap` | 111 | 147.2 | 155.5 | 1,347 | 713 | 5 |
| `report_parser` | 111 | 148.5 | 132.2 | 1,440 | 1,060 | 1 |
| `scheduler` | 111 | 140.1 | 137.7 | 1,446 | 747 | 4 |
| `host_port` (`clk_pkt`, `qspi_sck`) | 111 | 157.4, 259.4 | 153.0, 278.9 | 2,865 | 2,656 | 4 |
| `sdram_ctrl` (`clk_125`, `clk_pkt`) | 167 | 158.0, 149.4; seed 2: 168.2, 152.2; seed 3: 164.8, 155.7 | 180.6, 149.7 | 3,092 | 2,251 | 7 |
| `mac` (`clk_125`, `clk_pkt`, RXC) | 167 | 195.0, 177.5, 212.2 | 159.6, 176.4, 201.8 | 1,082 | 814 | 4 |

`mac` now meets its target with room: the TX FIFO's block RAM output goes
straight into a register (run 09's miss). `bearer_ctx` meets 111 MHz with
1% to spare. Its worst path now runs from the quota flag through the
bypass decision of a reserve into next new (8.89 ns, 7.24 ns of it routing),
because a reserve decides the dequeue's work in the same compute cycle.

`sdram_ctrl` misses 167 MHz on `clk_125` on seeds 1 and 3 (158.0 and
164.8 MHz) and meets it on seed 2. Its RTL changed only in the arbiter,
which lost the urgent class; the worst path is in the engine's bank state,
from the steal flag through the activate and read-to-write checks into the
first-word flag (6.33 ns, 4.21 ns of routing), logic that did not change, so
the change is in where the placer put the engine's cells. It stays a listed
miss. The full image meets `clk_125` on every seed (run 12).
