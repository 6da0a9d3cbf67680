# BYPASS_RELEASED and keyless frames, before the hold queue mend

BYPASS_RELEASED counts the frames that were waiting for a lookup's decision when bypass started.
A frame without a key (an EtherType other than 0x0800 and 0x86DD, or a frame that ends before the
last byte of its source field) never needs a lookup and passes with a local decision, so it must
never count, whenever that decision comes. The interface specification of af3b5fd still states the
rule as built (a frame that arrived before bypass without a decision in hand counts even without a
lookup, README known issue 21). The test below checks the stricter rule that the hold queue mend
will bring, so it fails on af3b5fd by design.

## Test

bypass_keyless (commit 9674936, check-top-bypass-keyless in CI) is brought up as the statistics
test is, with the power-up clear skipped by deposit and no CLEAR, and then writes ENFORCE_ON. The
far ends are set within 100 ppm of the oscillator, and every port receives frames back to back with
12-byte gaps, each a 64-byte LLDP frame or an untagged IPv4 runt of 14 to 29 bytes, picked from the
seed. ENFORCE_OFF is written in 32 rounds, each 0 to 700 ns after a frame starts on one port, with
each round's delay drawn from its own 22 ns slice, and ENFORCE_ON 4 us after bypass rises. The
counters are then compared with the test's count. Next the lookup requests are held, each port
receives a blocked key in 64 bytes and a clean key in 96 bytes, each followed by a keyless frame,
keyless traffic starts, and one more ENFORCE_OFF is written. BYPASS_RELEASED must rise by 2 a port.
tb/top/README.rst (Statistics) gives the details.

## Results on af3b5fd

Verilator 5.046. Each testbench build took 2 min 20 s to 2 min 45 s at four jobs. Wall times are
those of the simulation of 1.03 ms. Seeds 1 and 2 ran through make on the build of 9674936, one
after the other, the seed 1 run beside the planted run below, and again alone on the build before,
which differed only in the wording of three failure messages. Seed 3 ran directly, three seeds at
once, on an earlier build without the four plant hooks. That build gave the same readings for seeds
1 and 2.

| Seed | Rounds with a count | BYPASS_RELEASED after the rounds (expected 0 0 0 0) | Rise across the held frames (expected 2 2 2 2) | Keyless frames in before the last edge, ports 0 to 3 | Wall |
|---|---|---|---|---|---|
| 1 | 15 of 32 | 5 2 6 6 | 7 7 6 8 | 5 4 6 4 | 40 s alone, 51 s beside another run |
| 2 | 21 of 32 | 7 5 7 7 | 7 7 7 6 | 5 5 4 5 | 40 s, 43 s |
| 3 | 24 of 32 | 3 9 10 7 | 8 7 7 8 | 5 6 6 5 | 35 s beside two runs |

```
make check-top-bypass-keyless
[875196 ns] ERROR statistics after the keyless rounds: counter 11 BYPASS_RELEASED[0] reads 5, expected 0
[875196 ns] ERROR BYPASS_RELEASED rose by 5 2 6 6 over 32 ENFORCE_OFF writes with only keyless frames, in 15 rounds; expected 0 on every port
[875196 ns] bypass_keyless: after 32 rounds: BYPASS_ENTRIES rose by 32, LOOKUPS by 0
[1031213 ns] ERROR BYPASS_RELEASED rose by 7 7 6 8 across the held frames, expected 2 on every port
FAIL bypass_keyless: 10 errors

make check-top-bypass-keyless TOP_TB_SEED=2
[873196 ns] ERROR BYPASS_RELEASED rose by 7 5 7 7 over 32 ENFORCE_OFF writes with only keyless frames, in 21 rounds; expected 0 on every port
[1029213 ns] ERROR BYPASS_RELEASED rose by 7 7 7 6 across the held frames, expected 2 on every port
FAIL bypass_keyless: 10 errors
```

The ten errors of each run are the four BYPASS_RELEASED counters in each of the two snapshots and
the two checks of the test's own. The other 86 counters matched in every snapshot, BYPASS_ENTRIES
rose by 32 and LOOKUPS by 0 over the rounds, and every frame was forwarded, none dropped, lost or
cut. Outside the held frames' window the worst latency was 749 ns on seeds 1 and 2.

## Cause

Every count in the rounds followed a runt. Over the three seeds 74 port edges counted, and on each
of them the last frame on the partner port was a runt that ended 26 to 363 ns before bypass rose.
No edge after a 64-byte LLDP frame counted. Of the edges within 300 ns of a runt's end, 19 of 27,
25 of 37 and 26 of 36 counted. One round line of seed 1:

```
round 5: ENFORCE_OFF 119 ns after a frame start on port 1, bypass at 233369 ns; last frames on ports 0 to 3 ended 281 ns (64 bytes), 150 ns (29 bytes), 182 ns (64 bytes), 226 ns (17 bytes) before it; BYPASS_RELEASED rose by 1 0 0 0
```

The following explanation comes from reading rtl/port/hold_queue.sv, and no waveform was taken. When
bypass is on, `bypassed` releases a head frame in its first waiting cycle, while a local decision
needs a further cycle (`head_settled`, `local_match`) and a decision in the scoreboard needs two
(`read_ok`, `decided_ok`). A frame stamped before bypass that is already complete when it becomes
the head during bypass is therefore counted, even if its local decision came long before. An IPv4
runt shows that it has no key only at its end, so it is complete and often undecided when it reaches
the head. An LLDP frame is decided at byte 13 and becomes ready at its end, after its decision. In
the held-frame phase every keyless frame queued behind a held frame was complete, and each counted.
The rise was 2 plus the keyless frames that had ended before the edge on 7 of the 8 port edges of
seeds 1 and 2, and one more on the eighth, where a frame was arriving at the edge.

## Planted checks

With `+plant=all` on seed 1 each of the test's own checks failed (46 s):

```
ERROR only 27 port edges came within 300 ns of the end of a runt, fewer than the 129 that the test needs
ERROR LOOKUPS rose by 0 with only keyless frames, expected 1
ERROR BYPASS_ENTRIES rose by 32 over 32 ENFORCE_OFF writes, expected 33
ERROR BYPASS_RELEASED rose by 7 7 6 8 across the held frames, expected 3 on every port
```

## Not run or not covered

The test has not yet run on the mended hold queue, and the after-mend runs of bypass_keyless,
bypass_arrivals, statistics and smoke are still to be recorded here. Before the test was added,
bypass_arrivals passed on the unchanged af3b5fd build (seed 1, 24 s). No other test and no full
`make test` were run. The reading of the RTL suggests that a keyed frame whose decision was already
in hand but that was queued behind another frame at the edge would be counted in the same way. The
test cannot show this, because `hold_requests` holds the lookups of every port.
