# Run 11: the idle-port bypass against the latency bound

The second latency design (cut-through slot reads with urgent grants, run 06)
had a derived bound of 23.7 µs when both other DU ports restart on idle ports
inside the probe's window, and three cut-through frames at once could leave
a frame 0.9 µs short of its next word. The third design, specified before it
was built (specification, section Latency), sends a PDU for an idle port from
the builder while it is written, so the probe's path takes no SDRAM grant.
Its derived bound is 7.4 µs whatever the other ports do. Every frame is now
store-and-forward, so no frame can underrun, and the urgent class is gone.

A reading of the design against the specification alone found V1 to V14
(`design_review.rst`). Five changed the design before or while it was built:
idle also needs the TX FIFO empty and no lost range or injected frame
waiting; the bypass result skips the meta queue; the reserve goes right after
abort, host and a forced report; a bypass result holds later slot reads of
its port; and a report of a bearer with a bypassed PDU not yet committed
waits for that commit, so window low never passes committed.

## Runs

Testbench cases, seed 1, one process each.

| Case | Commit | Probes | Min (µs) | Mean (µs) | Max (µs) |
|---|---|---|---|---|---|
| `latency_1500_unloaded` | 6455c7a | 200 | 6.45 | 6.55 | 6.69 |
| `latency_1500_worst` (DU 2 and 3 backlogged) | 6455c7a | 651 | 6.45 | 6.57 | 6.70 |
| `latency_1500_adversarial` | 6455c7a RTL | 600 | 6.46 | 6.58 | 6.74 |
| `latency_1500_restart` (DU 2 and 3 restart in every window) | bd1aaf2 | 600 | 6.45 | 6.57 | 6.69 |

Before, on 7a3b893: unloaded 11.15 µs at most, backlogged 15.80 µs, adversarial
19.17 µs. `latency_1500_restart` on the RTL of 6b1862c, which still had the
second design, measured 10.91 / 14.44 / 17.85 µs; all 600 probes were over the
new bound there.

```
  all probes                          600 probes  min   6.44 us  mean   6.56 us  max   6.68 us
  probes    600 sent, 600 measured, 0 found DU 1 not idle, 0 over 20 us, 0 over the 9.7 us bound; without a restart in the window: DU 2 0, DU 3 0
```

## What the runs found

- The first full pass of every case (6455c7a, 101 cases) failed three:
  `r5_window_cap_12bit` and the two IMIX rate runs counted two commits fewer
  than the model. The reserve now goes before commits, so commits come one
  operation apart after a burst of reserves, 4.6 per 32-cycle counter sweep,
  and the two-bit pending count of the event counters held only 3. It now
  holds 7 (3bf7245), and all three pass.
- `sdram_abort_alone_traffic` and `bypass_sdram_abort_mid_cipher` showed
  three faults of the reference model and the bench around an abort, none in
  the RTL: identical tiny PDUs on either side of an abort, a cut frame that
  closed the NR-U SN gap too early, and a frame cut inside its header
  (7129082).
- The first release run of the bypass RTL (3bf7245) missed `clk_125` on seed 2
  (118.3 MHz, the TX FIFO's read side) and `clk_pkt` on seed 3 (82.0 MHz,
  DU 1's report verdict across the die). The TX FIFO's frame compare and the
  report verdict are now registered, and the encapsulator registers
  `sdram_down` where it arrives (7129082, run 12).
- A report whose bearer waits on a bypassed commit can wait past the 133
  cycles of the forced pick; `report_bursts_line_rate_64` saw 188 cycles.
  The case now checks the 825-cycle bound that includes the commit.
