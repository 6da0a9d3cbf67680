# BYPASS_RELEASED tests before and after the hold queue mend

The interface specification (Statistics) counts in BYPASS_RELEASED only the frames that were
waiting for a lookup's decision when bypass started. The hold queue of 53850c6 counted every frame
released by the live bypass level without a pass decision in hand, so a runt, or a frame that
followed another after an 8-byte gap, could reach the head before its own local decision and be
counted although it arrived in bypass. 049d940 leaves out every frame whose arrival stamp says
that it arrived in bypass. The tests below check the rule from the specification and were run on
the RTL of d3b412d, which holds that mend unchanged, and on the same tree with only
rtl/port/hold_queue.sv taken from 53850c6.

## Tests

- check-port-tx-smoke: seq 20 waits 200 cycles without a decision before bypass rises and must
  leave with `bypassed` at 1. Seq 21 arrives in bypass, gets no decision and must leave with
  `bypassed` still 1.
- bypass_arrivals (new, check-top-bypass-arrivals in CI): brought up without ENFORCE_ON, every
  port receives runts of 1 to 63 bytes (8 and 12-byte gaps) and seven runs of 12 frames of
  64 bytes with 8-byte gaps. Then three keyed frames a port are held for their decisions,
  ENFORCE_OFF is written and the same traffic starts as soon as the bypass output rises, while
  the held decisions come 2 us later. All 90 counters must equal the testbench's count after each
  phase: BYPASS_RELEASED 0, then 3, on every port.
- statistics: the bypass phase now sends ten picks of the error mix on every port, runts included,
  and 16 frames of 64 bytes with 8-byte gaps, and BYPASS_RELEASED must be exact (2 a port, from
  the frames held across ENFORCE_OFF).

## Results

Branch bypass-tests, commits ae44123, 28e1fc2 and 5c722f0 on d3b412d, Verilator 5.046, seed 1.
"Before" is the same tree with the hold queue of 53850c6. Wall times are those of the simulation
alone, and every top-level build took about 1 min 45 s at four jobs.

| Test | Before (53850c6 hold queue) | After (d3b412d) | Wall |
|---|---|---|---|
| check-port-tx-smoke | fail, `bypassed is 2, expected 1` (twice) | pass | under 1 s |
| bypass_arrivals, bypass since configuration | fail, BYPASS_RELEASED 136 on each port, expected 0 | pass, 0 on each port | |
| bypass_arrivals, after ENFORCE_OFF | fail, 286 on each port, expected 3 | pass, 3 on each port | 18 s for 596 us |
| statistics, from the bypass phase on | fail, 8, 8, 9 and 7, expected 2 | pass, 2 on each port, 90 of 90 after every phase | 66 s for 2.17 ms |

Before the mend every other counter matched in both top-level tests: 86 of 90 counters in each
failing snapshot, the four BYPASS_RELEASED counters being the misses. In bypass_arrivals, 136 of
the 147 frames that each port sent in the first phase were counted, and every one of the 147
sent after ENFORCE_OFF, plus the three held frames.

```
[359203 ns] ERROR statistics after the traffic in bypass since configuration: counter 11 BYPASS_RELEASED[0] reads 136, expected 0
[595249 ns] ERROR statistics at the end: counter 11 BYPASS_RELEASED[0] reads 286, expected 3
[1343759 ns] ERROR statistics after the bypass: counter 43 BYPASS_RELEASED[2] reads 9, expected 2
```

After the mend each port in bypass_arrivals received 297 frames, 127 of them runts and 6 with an
FCS error (the runts of 1 to 3 bytes), and forwarded all 297. LATE_DECISIONS read 3 and LATE_DROPS
1 on every port, and LOOKUPS 12, from the held frames alone.

## Checker

A runt shorter than 12 bytes carries no frame number, and the checker judged every such frame as
cut. It now takes a whole one as forwarded when its bytes, length and TX_ER match the partner's
oldest frame. A runt that fails the match is still judged as cut and fails, but no run here has
shown that path failing on a bad runt.

## Other runs

On 5c722f0, check-top-smoke (9 s), check-top-reset-smoke (5 s) and check-top-bypass-arrivals
(18 s) passed on one testbench build. bypass_arrivals with `+plant=stat11` failed as it must,
with counter 11 reading 0 against 1, twice, and 3 against 4. Only seed 1 was run, and no other
planted counter was tried.

## Keyless frames across ENFORCE_OFF

An experimental test, not committed, wrote ENFORCE_OFF eight times while only non-IP frames and
runts arrived at empty hold queues, on a copy of f46d875. BYPASS_RELEASED went from 3 3 3 3 to
4 5 7 4, 8 counts over 32 port edges, although none of those frames had a lookup. A frame that
arrived just before bypass started and had no decision in hand when bypass released it is counted,
and doc/interface.rst (Statistics) now states that rule. The same run once took a 15-byte runt
for another frame, because the checker reads part of a short runt's frame number from its FCS,
and raised a false DROPPED error from it. Neither case is covered by a committed test (README
known issues 20 and 21).
