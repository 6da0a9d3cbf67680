# Drop decision released by bypass

doc/specification.rst (Faults and bypass) states that frames whose decision was already drop are
still dropped in bypass. The hold queue of 7458574 broke this rule for a frame that reached the
head after bypass had started while its drop waited in the scoreboard. The hold queue of 1a4d939
releases a frame by bypass or by the decision timeout only with its slot read in hand, and takes
the head's lookup decision out of the window in the cycle of such a release. The case below ran
outside CI while it failed. It now runs in CI as `make check-port-tx-drop-in-bypass`, which runs
the port_tx smoke bench with `+case=drop_in_bypass` (`make port-tx-drop-in-bypass` runs the same
target). Since 95d886f the case also holds a drop two places behind the head, a recorded drop at
the end of bypass and lookup drops around that end.

## Case

Frame A (90 bytes, keyed, with its key report) waits at the head with no decision. Frame B queues
behind it. B gets a lookup drop, a lookup pass or a local pass, either once B is complete or after
its sixth data word while it still arrives. Bypass is first sampled high a set number of cycles
after the edge at which the queue takes B's decision. A then leaves by bypass and counts in
BYPASS_RELEASED. The bench records B's scoreboard slot in B's first waiting cycle at the head, and
which sequence headers leave the hold queue. A run passes only when all of these hold:

- the gap was the one intended, and B waited at the head,
- B's slot held 11 for a drop or 10 for a pass at that point,
- A was forwarded,
- a dropped B was not forwarded and DROPPED rose by one,
- a passed B was forwarded and DROPPED did not change,
- BYPASS_RELEASED rose by one (A only), and LATE did not change.

## Readings before the mend

The readings were taken at 6329d54, with the hold queue of 7458574, in Icarus Verilog 13.0. The
whole case runs in 0.7 s with its build. Every row with a drop fails. Its first messages are:

```
port_tx_smoke: seq 16 held, seq 17 (90 bytes) gets a drop once complete, bypass 3 cycles later
FAIL unexpected frame of 98 bytes on the wire
FAIL seq 17 was forwarded in bypass although its decision was drop
FAIL dropped is 0, expected 1
port_tx_smoke: seq 17 slot 11 at the head, forwarded 1; seq 17: FAIL
```

| A, B | B's decision | B given it | Gap (cycles) | B's slot at the head | B forwarded | DROPPED | BYPASS_RELEASED | Run |
|---|---|---|---|---|---|---|---|---|
| 16, 17 | drop | complete, 90 bytes | 3 | 11 | yes | +0 | +1 | fail |
| 18, 19 | drop | complete, 90 bytes | 4 | 11 | yes | +0 | +1 | fail |
| 20, 21 | drop | complete, 90 bytes | 8 | 11 | yes | +0 | +1 | fail |
| 22, 23 | drop | complete, 90 bytes | 40 | 11 | yes | +0 | +1 | fail |
| 24, 25 | drop | complete, 90 bytes | 300 | 11 | yes | +0 | +1 | fail |
| 26, 27 | drop | arriving, 200 bytes | 3 | 11 | yes | +0 | +1 | fail |
| 28, 29 | drop | arriving, 200 bytes | 10 | 11 | yes | +0 | +1 | fail |
| 30, 31 | local pass | complete, 90 bytes | 3 | 10 | yes | +0 | +1 | pass |
| 32, 33 | local pass | complete, 90 bytes | 40 | 10 | yes | +0 | +1 | pass |
| 34, 35 | local pass | arriving, 200 bytes | 3 | 10 | yes | +0 | +1 | pass |
| 36, 37 | lookup pass | complete, 90 bytes | 8 | 10 | yes | +0 | +1 | pass |

The drop is in B's slot whenever B reaches the head, but B leaves anyway and counts nowhere.
BYPASS_RELEASED does not count it, because its slot reads 11 rather than the key mark. A pass in
the same place leaves as it should, and it does not count in BYPASS_RELEASED either.

A scratch copy of the bench, not committed, also ran gaps of 1 and 2 cycles. At these gaps the
queue checks the drop after bypass_now has risen and discards it as late. B's slot still holds
the key mark (01) when B reaches the head. B leaves and counts in both BYPASS_RELEASED and LATE
(`bypassed is 2, expected 1`, `late is 1, expected 0`). This follows the specification's rule that
late decisions are discarded in bypass. The specification does not say whether a drop taken one
or two cycles before bypass counts as "already drop", so the case starts at 3 cycles.

## Cause

In rtl/port/hold_queue.sv, `release_frame = waiting && (drop_any || head_ready && go_any)`, and
go_any contains `bypassed`, which is already set when B enters the wait state. A drop from the
scoreboard needs `decided_ok`, which rises two cycles into the wait, after the read of the slot
and its output register. The pending lookup drop (`remote_drop`) needs `remote_live`, which is
cleared in bypass. B is therefore released in its first waiting cycle, before its recorded drop
can be seen. The comment above drop_decided, "A recorded drop holds in bypass too", is true only
for frames that wait two cycles or more.

A scratch copy of the hold queue, not committed, releases by bypass only with the slot read in
hand (`bypassed && decided_ok` in go_any). On it, the case passed all 11 runs, and
check-unit-port-tx passed 23 of 23. check-port-tx-smoke failed once at seq 31:
`0 releases by bypass without a decision, expected 1`. A keyless frame whose local pass
comes one cycle after the bypass edge is then released by that pass, not by bypass. A mend along
these lines holds a frame that reaches the head in bypass for up to two more cycles. It moves
release edges that the smoke bench expects, and its effect on the key-mark timing of
BYPASS_RELEASED was not examined. The committed mend (1a4d939) puts bypass and the timeout in one
flop, fail_open, that the release reads together with the slot, and is measured below.

## Own checks on bad inputs before the mend

Scratch copies of the bench and the hold queue, not committed, made each check of the case fail:

| Input | Message |
|---|---|
| present hold queue | `seq 17 was forwarded in bypass although its decision was drop`, `dropped is 0, expected 1` |
| gap of 1 or 2 cycles (bench) | `its slot held 01 when it reached the head`, `bypassed is 2, expected 1`, `late is 1, expected 0` |
| bypass set one cycle late (bench) | `seq 37: bypass came 9 cycles after the decision, meant 8` |
| B watched under a wrong sequence number (bench) | `seq 37 never waited at the head` |
| hold queue that drops every frame in bypass | `seq 36 was not forwarded`, `seq 37 was not forwarded` |

## Readings on the mended hold queue

`make check-port-tx-drop-in-bypass` at 61d8972, whose hold queue is that of 1a4d939, passes all
31 runs of the case in Icarus Verilog 13.0. The eleven rows above now read as follows.

| A, B | B's decision | Gap (cycles) | Before (6329d54, hold queue of 7458574) | After (61d8972, hold queue of 1a4d939) |
|---|---|---|---|---|
| 16, 17 to 28, 29 | drop, complete or arriving | 3 to 300 | B forwarded, DROPPED +0, fail | B dropped, DROPPED +1, BYPASS_RELEASED +1, pass |
| 30, 31 to 34, 35 | local pass | 3 to 40 | B forwarded, pass | B forwarded, pass |
| 36, 37 | lookup pass | 8 | B forwarded, pass | B forwarded, pass |

B's slot reads 11 for each drop and 10 for each pass when B first waits at the head, as before.
The queue now reads it before bypass can let B go.

### Drop two places behind the head

Frames A and B (90 bytes, keyed) wait with no decision, and C (90 bytes, keyed) queues behind
them and gets a drop once complete. Bypass starts a set number of cycles after the queue takes
the drop.

| A, B, C | B | Gap (cycles) | C's slot at the head | C forwarded | DROPPED | BYPASS_RELEASED | Run |
|---|---|---|---|---|---|---|---|
| 38, 39, 40 | no decision | 3 | 11 | no | +1 | +2 | pass |
| 41, 42, 43 | lookup pass | 8 | 11 | no | +1 | +1 | pass |

### Recorded drop at the end of bypass

Frame A (90 bytes, keyed) waits at the head with no decision, and F (90 bytes, keyed) queues
behind it with a drop recorded 20 cycles before bypass starts. Bypass releases A, and ends 1 to 6
cycles after A's trailer leaves the queue. The bench reads the edge at which F first waits at the
head (w) and the last edge at which the queue sees bypass. It fails unless the offsets -1 to 3
were all reached.

| A, F | Bypass last seen | F forwarded | DROPPED | BYPASS_RELEASED | Run |
|---|---|---|---|---|---|
| 44, 45 | w - 1 | no | +1 | +1 | pass |
| 46, 47 | w | no | +1 | +1 | pass |
| 48, 49 | w + 1 | no | +1 | +1 | pass |
| 50, 51 | w + 2 | no | +1 | +1 | pass |
| 52, 53 | w + 3 | no | +1 | +1 | pass |
| 54, 55 | w + 4 | no | +1 | +1 | pass |

### Lookup drops around the end of bypass

Frame F (90 bytes, keyed) waits at the head with seven data words in when bypass starts, so bypass
cannot release it before it is ready. The queue last sees bypass at edge e. F's eighth data word
is taken at e or e + 1, and its lookup drop at a swept edge from e - 4 to e + 2. The bench
requires of every run that the drop counts exactly once in DROPPED or LATE_DROPS, that
LATE_DECISIONS rises with LATE_DROPS, that a taken drop keeps F off the wire, and that a late one
leaves F on it. Where the specification fixes the outcome, the run must give it. A frame released
by bypass takes its drop late. A frame that becomes ready after e takes a drop that comes after e,
and misses one that comes before e - 2. The bench fails unless one drop was checked in the edge
right after its frame's bypass release.

| Seq | Ready | Drop taken | Released | By | Drop checked | DROPPED | LATE_DROPS | Expected |
|---|---|---|---|---|---|---|---|---|
| 80 | e | e - 4 | e + 1 | bypass | e - 1 | +0 | +1 | late |
| 81 | e | e - 3 | e + 1 | bypass | e | +0 | +1 | late |
| 82 | e | e - 2 | e + 1 | bypass | e + 1 | +0 | +1 | late |
| 83 | e | e - 1 | e + 1 | bypass | e + 2 | +0 | +1 | late |
| 84 | e | e | e + 1 | bypass | e + 3 | +0 | +1 | late |
| 85 | e | e + 1 | e + 1 | bypass | e + 4 | +0 | +1 | late |
| 86 | e | e + 2 | e + 1 | bypass | e + 5 | +0 | +1 | late |
| 90 | e + 1 | e - 3 | e + 4050 | decision timeout | e | +0 | +1 | late |
| 91 | e + 1 | e - 2 | e + 4050 | decision timeout | e + 1 | +0 | +1 | late |
| 92 | e + 1 | e - 1 | e + 2 | its drop | e + 2 | +1 | +0 | taken |
| 93 | e + 1 | e | e + 2 | its drop | used at the head | +1 | +0 | taken |
| 94 | e + 1 | e + 1 | e + 2 | its drop | used at the head | +1 | +0 | taken |

Seq 83 is the run that the mend of the remote window is for. Its drop is checked in the edge
after bypass released F, when the queue no longer sees bypass. Seqs 90 and 91 miss their drop in
bypass and F then waits for a decision that never comes. It leaves at its decision timeout, which
in the whole design would reset the lookup side and start bypass again. Over the whole case, 27
drops were given, and 18 counted in DROPPED and 9 in LATE_DROPS.

The queue decides whether a decision arrived in bypass when it checks it, three edges after the
handshake, against bypass as it was an edge before. So a drop handed over in the last two edges of
bypass (seqs 92 and 93) is taken and its frame dropped. The first version of the bench accepted
either outcome from e - 2 to e, because the interface specification then said only that a
decision that arrived in bypass counts in LATE_DROPS. Since c9f08e4 doc/interface.rst
(Statistics) gives the check's 24 ns and the last 16 ns of bypass, and the bench expects the
outcome of every row. A scratch hold queue that checks against bypass an edge earlier (`bypass`
for `bypass_now` in remote_ok and remote_late) fails seq 91 (`its drop was not counted late`).

## Keyless frames at the bypass edge

The mend made `make check-port-tx-smoke` fail once at 1a4d939:

```
FAIL seq 31: 0 releases by bypass without a decision, expected 1
```

Seq 31 is a 20-byte runt without a key whose local pass reaches the queue at the bypass edge. The
bench expected a release by bypass at every offset from 0 on. Since 31f47d2 it works out the
release of each case from its own edges. Bypass releases the head at the earliest at its third
waiting edge, with the slot read in hand, once the frame is ready and after the bypass edge. A
local pass releases the head two edges after the queue takes it, from the head's second waiting
edge, once the frame is ready. The earlier release wins, and a tie goes to the pass. The bench
checks the kind of release and its edge. The two-edge latency of the local pass is that of the
hold queue. The specification gives none.

A frame of 33 bytes or more (five data words) is ready no later than its third waiting edge, so
bypass releases it at the edge after the bypass edge. A shorter runt starts to wait late against
its trailer, so its pass wins at larger offsets. Seqs 50 to 55 were added on both sides of each
boundary. The keyed runts still count in BYPASS_RELEASED. Seq 35 is released by bypass an edge
after its key report (at it on a9a4e76, runs/port-tx-key-mark.md), and seq 36 at its report.

| Length (bytes) | Offsets run | Released by its local pass | Released by bypass |
|---|---|---|---|
| 70 | -1, 0 to 6, 12 | -1 (tie) | 0 to 12 |
| 20 | 0, 1, 2, 3, 12 | 0, and 1 (tie) | 2 to 12 |
| 28 | 0, 1 | 0 (tie) | 1 |
| 36 | -1, 0, 4 | -1 (tie) | 0, 4 |

`make check-port-tx-smoke` passes at 61d8972.

## Own checks on bad inputs after the mend

Each check was run on a scratch copy of the hold queue, not committed, through
`PORT_TX_SRC` on the make command line.

| Hold queue | Check | Result and first messages |
|---|---|---|
| of b7699d1 (before the mend) | check-port-tx-drop-in-bypass | 16 of 31 runs fail. Every recorded drop is forwarded (`seq 45 was forwarded at the end of bypass although its decision was drop`, also at w - 1), seq 83's drop counts nowhere (`its drop counts 0 times in DROPPED and 0 in LATE_DROPS`), and the case ends with `27 drops given, 3 counted in DROPPED and 8 in LATE_DROPS` |
| remote window compare reverted alone | check-port-tx-drop-in-bypass | seq 83 fails: `its drop counts 0 times in DROPPED and 0 in LATE_DROPS`, `bypassed is 23, expected 24` (the drop lands in F's slot before the bypass count reads it), and the queue's check `a lookup decision was taken for a frame already released` fires once |
| of b7699d1 | check-port-tx-smoke | 10 errors: seqs 31, 50 and 52 leave by bypass (`1 releases by bypass without a decision, expected 0`), and runts leave two edges early (`seq 32 released at edge 3378, expected 3380 by bypass`) |
| fail_open loaded from bypassed, a cycle late | check-port-tx-smoke | 12 errors: long frames leave an edge late (`seq 24 released at edge 2043, expected 2042 by bypass`), seqs 23 and 55 by their pass |
| a tie counted as a release by bypass | check-port-tx-smoke | 7 errors: seqs 22, 31, 50, 52 and 54 (`1 releases by bypass without a decision, expected 0`), and the ties count as timeouts |

The fail_open and tie copies pass check-port-tx-drop-in-bypass, and the window copy passes
check-port-tx-smoke. Scratch copies of the bench showed its setup checks. A local pass one
cycle late gives `seq 22: ready at edge 1697, bypass at 1697, local pass at 1697, meant -1 cycles
after both`, a lookup drop one edge late gives `seq 80: bypass last seen at 9563, ready at 9563,
drop taken at 9560, meant e = 9563, e+0, e-4`, and dropping the end delay of 5 gives `no recorded
drop reached the head with bypass last seen 3 edges after`.

A scratch copy of the bench also swept a lookup drop from 4 edges before to 2 edges after a
decision timeout release, on the mended hold queue and on the copy with the window compare
reverted. Both gave the same outcome in every run. A drop taken up to the edge before the
release drops the frame at once, and one taken at the release or later counts in LATE_DROPS.
Without bypass the head's lookup decision releases it the edge after it is taken, before its
check, so the window mend is reachable only through bypass. check-unit-port-tx sees no case of
the new rule that the smoke bench misses, and was left unchanged.

## Run times

At 61d8972, on a machine shared with other runs, with the build:

| Command | Result | Wall time |
|---|---|---|
| `make check-port-tx-drop-in-bypass` | pass, 31 of 31 runs | 1.6 to 2.7 s |
| `make check-port-tx-smoke` | pass | 1.9 to 2.6 s |
| `make check-unit-port-tx` | pass, 23 of 23 | 43 s |

## Not covered

- Only Icarus was run. The case reads `waiting`, `head_seq`, `scoreboard`, `release_frame`,
  `bypass_candidate`, `remote_checked`, `remote_used`, `out_wr`, `out_ctrl` and `out_data` inside
  the hold queue, so a rename fails the build.
- The keyless expectation is worked out from the first waiting edge read inside the queue. A
  fault that only delays the head's wait moves the expectation with it.
- A drop taken one or two cycles before bypass starts is still not run, for the reason given above.
- A decision checked after a release by a partner that is down was not run. By the same argument
  as for the timeout, the decision is used at the head before its check.
- A frame that misses its drop in bypass and is not yet ready when bypass ends waits for its
  decision timeout (seqs 90 and 91). The bench reaches this with a drop handed over before the
  frame is 64 bytes in, which needs a lookup faster than the real one.
- The top-level testbench has no such case, and `make test` was not run as a whole.
