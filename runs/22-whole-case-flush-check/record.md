# Run 22: every case after the check of `discard_during_flush` was corrected (d8af2db)

The testbench of d8af2db judges `discard_during_flush` by the ordering rule
of `interface.rst` (a host flush and a discard step of the same bearer): the
frame after the end of the flush's walk names next new − 1 and the first PDU
after it takes next new. The RTL is that of 2a4d389 (run 21), unchanged. The
binary was built from the working tree of d8af2db a few minutes before the
commit, whose last change touched only the case's header comment.

## First attempt: two failures of the run, not of the card

`scripts/run_cases.py --jobs 12`, started outside the repository, with the
default limit of 1,800 s a case:

```
162 passed, 3 failed
FAIL discard_product_mixed (76695.2 us simulated, 472.7 s)
FAIL r10_nea2_annex_c_through_top (0.0 us simulated, 0.1 s)
FAIL d2_refusal_sn18 (timed out after 1800 s)
```

`r10_nea2_annex_c_through_top` reads `tests/cases/nea2_eea2_test_sets.txt`
and says "run from the repository root". `d2_refusal_sn18` simulates
102 ms and needs more than 1,800 s of wall time with eleven other cases
running.

## Fix and the run that counts

Started from the repository root with `--limit 7200`, twelve at a time (a
CI dry run of 37788c8 ran alongside for 16 minutes):

```
python3 scripts/run_cases.py <copy of the make tb binary> --jobs 12 --limit 7200
164 passed, 1 failed
FAIL discard_product_mixed (76695.2 us simulated, 513.5 s)
PASS discard_during_flush (17403.7 us simulated, 81.8 s)
PASS d2_refusal_sn18 (102227.3 us simulated, 2461.3 s)
real 57m5.632s
```

`discard_product_mixed` fails as listed in `tests/known_misses.txt` (CNT15
read 1,355 against 1,356, CNT45 1,442 against 1,383). The case table of
`testbench.rst` is written from this log by `scripts/case_table.py`.

`discard_during_flush` on the RTL of 2a4d389:

```
bearer 1  180 PDUs sent and 0 COUNTs dropped unsent before the walk, next new 180
bearer 1  walk ends 198.0 us after the command, 145 ring reads; next frame 2.3 us after it: no PDU, DL Flush of SN 179
bearer 4  180 PDUs sent and 100 COUNTs dropped unsent before the walk, next new 280
bearer 4  walk ends 172.4 us after the command, 116 ring reads; next frame 2.0 us after it: no PDU, DL Flush of SN 279
```

Seen to fail with the same testbench: on the RTL of 049a3b5 ("bearer 1:
the first frame after the flush walk is not one without a PDU carrying DL
Flush") and on a scratch bearer_engine whose flush end leaves unsent where it
was ("bearer 1: DL Flush of SN 47 after the flush walk, next new − 1 is
179"). Neither RTL is committed.
