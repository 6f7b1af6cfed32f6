# Run 10: floorplan of the release image and placement regions for DU 1

The hand-off needs a floorplan, so `scripts/unit_placement.py` and
`scripts/worst_paths.py` were written and run on the four seeds of run 08
(73957bf). Their tables are in `doc/floorplan.rst`. Three of the four worst
`clk_pkt` paths run through DU 1, whose report parser is drawn out across the
die between PHY 1 on the left and bearer_ctx's report mapper right of centre,
so placement regions for DU 1 were tried on seeds 1 and 4.

All runs are on 6b1862c, whose `rtl/`, `constraints/hirta.lpf` and
`scripts/synth_full.tcl` are those of 73957bf. That is the tree before the
idle-port bypass and the removal of the cut-through start, which are being
written now. Each pair of seeds ran side by side with no allow-fail option.

- Without boxes: `make full SEED=4` and `make full SEED=1`. The netlist
  differs from run 08's only in its source paths, and both seeds gave run
  08's bitstreams byte for byte.
- Boxes A: `make full SEED=n REGIONS=1` with `constraints/regions.py` (DU 1's
  report parser in x 2 to 60, y 24 to 58, its encapsulator in x 20 to 62,
  y 2 to 40). Its comments were reworded after the run, and both seeds were
  placed again with the final file and gave the same bitstreams. Of the
  4,311 boxed cells, 5 (seed 1) and 24 (seed 4) ended 1 to 3 tiles outside
  their boxes, all of them LUTs.
- Boxes B: DU 1's report parser alone. nextpnr with the full flow's options
  and `--pre-place` of a copy of `constraints/regions.py` without the
  encapsulator box, then `check_crossings.py` and `check_hold.py` on its
  report. No bitstream was made.
- Boxes C: DU 1's report parser as in A, the report parsers of DU 2 and DU 3
  in x 66 to 124, y 24 to 62, their encapsulators in x 64 to 110, y 2 to 40.

## Results

| Figure | Seed 1 none | Seed 1 A | Seed 1 B | Seed 4 none | Seed 4 A | Seed 4 B |
|---|---|---|---|---|---|---|
| clk_pkt (MHz, 83.33) | 99.85 | 92.49 | 98.34 | 92.02 | 92.28 | 99.66 |
| worst clk_pkt path (ns), routing | 10.02, 75% | 10.81, 81% | 10.17, 84% | 10.87, 74% | 10.84, 80% | 10.03, 83% |
| clk_125 (MHz, 125) | 146.63 | 133.55 | 114.32 (fail) | 143.86 | 129.65 | 133.55 |
| slowest RXC (MHz, 125) | 146.86 | 156.25 | 164.77 | 158.13 | 157.68 | 160.23 |
| qspi_sck (MHz, 50) | 202.10 | 183.59 | 189.21 | 212.63 | 158.13 | 193.69 |
| least hold slack (ns) | 0.227 | 0.227 | 0.227 | 0.227 | 0.307 | 0.227 |
| worst crossing (ns, bound 6.40) | 3.60 | 3.31 | 5.22 | 3.91 | 3.20 | 3.86 |
| bearers.mapper centroid x | 85 | 55 | 74 | 87 | 54 | 76 |
| MAC 2 / MAC 3 distance to pins (tiles) | 40 / 38 | 62 / 52 | 56 / 56 | 35 / 38 | 56 / 56 | 65 / 70 |

```
# boxes A, seed 4
Info: Max frequency for clock                '$glbnet$clk_125': 129.65 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pkt': 92.28 MHz (PASS at 83.33 MHz)
# boxes B, seed 1, worst clk_125 path
ERROR: Max frequency for clock                '$glbnet$clk_125': 114.32 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pkt': 98.34 MHz (PASS at 83.33 MHz)
Info:   clk-to-q  0.40  0.40 Source mac2.tx_reset_TRELLIS_FF_Q.Q
Info: 1.88 ns logic, 6.87 ns routing
```

Every run without boxes and with boxes A met every clock and hold, found 18
clock pairs and no fault in the crossing check, and packed its bitstream.
Boxes B missed clk_125 on seed 1.

The boxes held DU 1's report parser on the left, and the seed-4 path inside
it stopped being the worst. In every run with boxes the report mapper then
moved toward DU 1, the report parsers of DU 2 and DU 3 followed it into the
left half, and MACs 2 and 3 were drawn away from banks 2 and 3. Their
transmit side set clk_125 (a TX FIFO EBR read across half the die, or the
transmitter reset flop far from the transmitter), which lost 7% to 22%.
clk_pkt went down on seed 1 with A, and up on seed 4 with B, where the
builder's write-buffer path of run 08's seed 2 became the worst. With boxes
C the static placer's strict legalisation had not finished after 58
minutes on either seed (the other runs took 17 to 41 minutes end to end),
and both were stopped.

No box is kept in the release flow. `constraints/regions.py` holds boxes A,
off by default. `placement-boxes-a-seed1.png` is the placement picture of
boxes A on seed 1, made by `scripts/placement_png.py`, for comparison with
run 08's.

## Failed or not checked

The first seed-1 run without boxes stopped at once: two makes started
together and raced on `build/full/rtl.stamp`, one removing the other's
`rtl.stamp.new`. `scripts/content_stamp.sh` now hashes into a file of its
own, and the later runs started side by side went through. Boxes C gave no
result. Each configuration ran on two seeds only, which is too few to tell a
small gain from seed noise. nextpnr reports one worst path per clock, so the
paths behind it were not listed. The floorplan must be made again on the
bypass RTL.
