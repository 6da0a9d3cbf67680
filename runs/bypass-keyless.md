# BYPASS_RELEASED and keyless frames, before and after the hold queue mend

BYPASS_RELEASED counts the frames that were waiting for a lookup's decision when bypass started.
A frame without a key (an EtherType other than 0x0800 and 0x86DD, or a frame that ends before the
last byte of its source field) never needs a lookup and passes with a local decision, so it must
never count, whenever that decision comes. The interface specification of af3b5fd still stated the
rule as built (a frame that arrived before bypass without a decision in hand counts even without a
lookup, README known issue 21 at that commit), and the test below failed on it by design. a9a4e76 makes the hold
queue count a bypass release only for a frame whose scoreboard slot holds the key mark that the
parser reports (doc/specification.rst, Hold queue and transmitter), and the test passes on it.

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

## Results after the mend

The after-mend readings come from 5f6ac75, the merge of main at 2b1f26e into the test's branch,
whose RTL is that of a9a4e76. The testbench build took 2 min 32 s at four jobs. Every run went
through `make top-test-NAME TOP_TB_SEED=n`, one after the other with nothing beside it, and the
wall times below are those of the make target. The bypass edge of round 5 of seed 1, the times of
the snapshots of seeds 1 and 2, the keyless frames in before the last edge and the edges near a
runt all match the readings before the mend, so each seed appears to run the same traffic on both
commits and its two rows differ in what the counters did.

| Seed | Commit | Rounds with a count | BYPASS_RELEASED after the rounds (expected 0 0 0 0) | Rise across the held frames (expected 2 2 2 2) | Keyless frames in before the last edge, ports 0 to 3 | Edges within 300 ns of a runt's end that counted | Result | Wall |
|---|---|---|---|---|---|---|---|---|
| 1 | 9674936 (RTL of af3b5fd) | 15 of 32 | 5 2 6 6 | 7 7 6 8 | 5 4 6 4 | 19 of 27 | fail, 10 errors | 40 s |
| 1 | 5f6ac75 (RTL of a9a4e76) | 0 of 32 | 0 0 0 0 | 2 2 2 2 | 5 4 6 4 | 0 of 27 | pass | 36 s |
| 2 | 9674936 (RTL of af3b5fd) | 21 of 32 | 7 5 7 7 | 7 7 7 6 | 5 5 4 5 | 25 of 37 | fail, 10 errors | 40 s |
| 2 | 5f6ac75 (RTL of a9a4e76) | 0 of 32 | 0 0 0 0 | 2 2 2 2 | 5 5 4 5 | 0 of 37 | pass | 40 s |
| 3 | before 9674936 (RTL of af3b5fd) | 24 of 32 | 3 9 10 7 | 8 7 7 8 | 5 6 6 5 | 26 of 36 | fail | 35 s beside two runs |
| 3 | 5f6ac75 (RTL of a9a4e76) | 0 of 32 | 0 0 0 0 | 2 2 2 2 | 5 6 6 5 | 0 of 36 | pass | 40 s |

The coverage check is still reached with room to spare, with 27, 37 and 36 of the 128 port edges
within 300 ns of a runt's end against the 8 required. The edges spread over the frame period as
follows (100 ns bins from the end of each port's last frame, none at 700 ns or more):

| Seed | 0 | 100 | 200 | 300 | 400 | 500 | 600 |
|---|---|---|---|---|---|---|---|
| 1 | 24 | 26 | 19 | 21 | 8 | 17 | 13 |
| 2 | 34 | 20 | 26 | 18 | 10 | 13 | 7 |
| 3 | 23 | 21 | 26 | 18 | 16 | 12 | 12 |

The round of seed 1 shown under Cause now reads:

```
round 5: ENFORCE_OFF 119 ns after a frame start on port 1, bypass at 233369 ns; last frames on ports 0 to 3 ended 281 ns (64 bytes), 150 ns (29 bytes), 182 ns (64 bytes), 226 ns (17 bytes) before it; BYPASS_RELEASED rose by 0 0 0 0
```

All 90 counters matched the test's count in each of the three snapshots on every seed. Over the
rounds BYPASS_ENTRIES rose by 32 and LOOKUPS by 0. At the end LOOKUPS read 8, from the held frames
alone, and LATE_DECISIONS read 2 and LATE_DROPS 1 on every port. Every frame was forwarded and
none was dropped, lost or cut, with 1,173, 1,187, 1,196 and 1,189 frames in on ports 0 to 3 for
seed 1, 1,184, 1,208, 1,182 and 1,184 for seed 2, and 1,179, 1,194, 1,190 and 1,196 for seed 3. Outside the held frames' window the
worst latency was 749 ns on every seed. No log holds a `hold_queue:` line, so the hold queue's
simulation checks of a9a4e76, which are compiled into the testbench, never fired.

The other tests that count BYPASS_RELEASED, and the smoke test, ran on the same build:

| Test | Seed 1 | Seed 2 |
|---|---|---|
| bypass_arrivals | pass, BYPASS_RELEASED 0 0 0 0 after the first phase and 3 3 3 3 at the end, 22 s | pass, the same readings, 21 s |
| statistics | pass, 90 of 90 counters in each of the ten snapshots, 81 s | pass, the same, 82 s |
| smoke | pass, 504 frames in, none lost or cut, 12 s | pass, 504 frames in, none lost or cut, 10 s |

None of these logs holds a `hold_queue:` line either. Before the mend, bypass_arrivals had passed
on af3b5fd (seed 1, 24 s), and statistics and smoke were not run for this record.

## Planted checks

With `+plant=all` on seed 1 each of the test's own checks failed on af3b5fd (46 s beside another
run) and fails again on 5f6ac75 (39 s alone). The first three lines read the same on both, and the
last one now reads:

```
ERROR only 27 port edges came within 300 ns of the end of a runt, fewer than the 129 that the test needs
ERROR LOOKUPS rose by 0 with only keyless frames, expected 1
ERROR BYPASS_ENTRIES rose by 32 over 32 ENFORCE_OFF writes, expected 33
ERROR BYPASS_RELEASED rose by 2 2 2 2 across the held frames, expected 3 on every port
FAIL bypass_keyless: 274 errors
```

The other 270 errors are the 90 counters skewed by `statN` in each of the three snapshots.

## Netlist testbench

test_bypass_arrivals and bypass_released_readings sat outside the `TOP_TB_NETLIST` guard of
tb/top/top_tests_stats.svh, while the statistics helpers that they call are inside it. On 5f6ac75
`make top-netlist-smoke` synthesized the design (117 s) and found both netlist probes, and the
Verilator build of the netlist bench then stopped after 11 s with 19 errors, every one of them in
lines 786 to 846 of that file:

```
%Error: tb/top/top_tests_stats.svh:813:5: Can't find definition of task/function: 'stats_snapshot'
%Error: Exiting due to 19 error(s)
```

77c9cec widens the guard over both tasks. On it the netlist bench built with no error in 7 min
19 s at four jobs, and the smoke test passed on the netlist with 40 frames a port and 8 operations:
160 frames in, 97 forwarded, 63 dropped, none lost or cut, worst latency 870 ns and both banks equal
to the model's image, 139 us of simulated time in 9 s. The netlist came from the RTL of a9a4e76.
The hold queue's simulation checks sit inside translate_off, so the netlist does not hold them. On
77c9cec the RTL testbench was rebuilt (2 min 18 s), and bypass_arrivals and bypass_keyless on seed 1
passed with logs equal to those of 5f6ac75 except for the simulator's own time lines (20 s and 37 s).

## Not run or not covered

No full `make test` or `make top-tests` ran, and no other test or seed than those above. The hold
queue's simulation checks were compiled in but not seen to fail on a bad input here.

The specification, section Faults and bypass, requires that a frame whose decision was already
drop is still dropped in bypass. From reading rtl/port/hold_queue.sv at a9a4e76, with no waveform
taken, a keyed frame whose drop is already in the scoreboard but that becomes the head only after
bypass has started (queued behind a frame that is still being sent, for example) is released in its
first waiting cycle through `bypassed`, before `decided_ok` lets `scoreboard_drop` hold it two
cycles later. Such a frame would be forwarded and counted neither in DROPPED nor, because its slot
reads 11, in BYPASS_RELEASED. None of the runs above reaches this case. bypass_keyless and
bypass_arrivals hold the lookup requests of every port, so no frame has a decision in hand when
bypass starts. The statistics test holds them in the same way across its ENFORCE_OFF, and from
reading the test, its watchdog lapse and lookup-side reset find at most one frame a port in flight.
By the same reading of the RTL, the case that this record raised before the mend, a keyed frame
with a pass in hand that bypass releases from behind another frame, no longer counts, because its
slot reads 10 rather than the mark. That case has not been run either.

Three other parts of the rule are not exercised by bypass_keyless. A keyed frame whose request had
not yet entered the request FIFO at the edge counts only if bypass releases it before its local
pass arrives, and the test sends no keyed frame near an edge. A release less than 48 ns before a
reset of the source port is not counted, and the test resets no port. The keyless traffic has no
IPv6 runt, which has no key up to 37 bytes.
