# Run 23: the stall time-out repeat of a lost frame without a PDU

The RTL is that of 2a4d389 (run 21), unchanged. A bearer_engine whose
repeat kick tests `!(stall_flush)` instead of `stall_flush` (line 1134)
passed every check of CI, because no smoke case loses a frame without a PDU
and waits for the stall time-out to send it again: in
`d5_flush_only_frame_lost` the next data frame carries the DL Flush.

## Every case on the faulty RTL

The testbench of 39878e8 on a scratch copy with only that line changed,
from the copy's root, ten at a time:

```
python3 scripts/run_cases.py <binary> --jobs 10 --limit 7200
163 passed, 2 failed
FAIL discard_product_mixed (76695.2 us simulated, 594.7 s)
FAIL discard_expiry_10ms (51065.5 us simulated, 205.7 s)
    1 frames without a PDU in 38 ms of DL Flush pending, STALL_TIMEOUT 1 ms
PASS d2_refusal_sn18 (102227.3 us simulated, 3350.4 s)
```

`discard_product_mixed` fails as it does on the unchanged RTL (CNT15 1,355,
CNT45 1,442, the listed miss). `discard_expiry_10ms` sees the fault, but it
is not in the smoke set, so CI never runs it.

## The case added

`d5_flush_only_frame_repeated` (smoke) loses a frame without a PDU and its
first repeat, and judges each repeat against the stall time-out at the DU
port, then writes `STALL_TIMEOUT` 0 and loses a second bearer's frame without
a PDU, which must not be repeated. On 08a2afa:

```
    repeat 1  1081.1 us after the frame before it
    repeat 2  1081.6 us after the frame before it
PASS d5_flush_only_frame_repeated (22638.0 us simulated, 70.4 s)
```

The window is 1,024 to 1,210.9 µs. On the faulty copy, with the testbench of
08a2afa:

```
FAIL d5_flush_only_frame_repeated (12559.1 us simulated, 46.4 s)
    12559.080 us: repeat 1 of the lost frame without a PDU: timed out after 1230 us
```

On a scratch copy whose stall time-out is one 64 µs unit short, with the
same testbench, only the case's own check fails; the reference model raises
nothing, because it does not time a frame without a PDU:

```
    repeat 1  1007.4 us after the frame before it
    repeat 2  1032.4 us after the frame before it
FAIL d5_flush_only_frame_repeated (22638.0 us simulated, 90.7 s)
    repeat 1 went 1007384 ns after the frame before it, allowed 1024000 to 1210900 ns
```

With `STALL_TIMEOUT` at 1,000 µs instead of 1,024 µs the same copy passed
(repeat 1 at 1,007.4 µs, inside 1,000 to 1,186.9 µs), so the case uses a
whole number of 64 µs units. The other scratch faults it was run against are
listed in `testbench.rst`
(Showing that the checks fail). One of them, no restamp of the stall timer at
the repeat kick, passes, because the dequeue of the frame into an empty
window restarts the timer as well.

## On the synthesized netlist

The case alone on a netlist that `synth_ecp5` made here from the same RTL,
built by the netlist smoke test's target with the testbench of 08a2afa:

```
    repeat 1  1081.1 us after the frame before it
    repeat 2  1081.6 us after the frame before it
PASS d5_flush_only_frame_repeated (22638.0 us simulated, 1276.5 s)
```

The other smoke cases were not run on it.

## CI dry run

`.ci/run` on a clean clone of f606457 with an empty HOME: 7 checks passed in
933 s, the smoke set 60 of 60 (the new case 85.9 s in it), planted bugs 2, 3,
4, 6 and 7 caught.

No whole-case run was made with the new testbench, and coverage was not run
again.
