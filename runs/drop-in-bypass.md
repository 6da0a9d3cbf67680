# Drop decision released by bypass

doc/specification.rst (Faults and bypass) states that frames whose decision was already drop are
still dropped in bypass. The hold queue breaks this rule for a frame that reaches the head after
bypass has started while its drop waits in the scoreboard. The case below is a listed miss. It
runs outside CI as `make port-tx-drop-in-bypass`, which runs the port_tx smoke bench with
`+case=drop_in_bypass`. The default run of the bench, check-port-tx-smoke, is unchanged.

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

## Readings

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
BYPASS_RELEASED was not examined. The mend is not part of this record.

## Own checks on bad inputs

Scratch copies of the bench and the hold queue, not committed, made each check of the case fail:

| Input | Message |
|---|---|
| present hold queue | `seq 17 was forwarded in bypass although its decision was drop`, `dropped is 0, expected 1` |
| gap of 1 or 2 cycles (bench) | `its slot held 01 when it reached the head`, `bypassed is 2, expected 1`, `late is 1, expected 0` |
| bypass set one cycle late (bench) | `seq 37: bypass came 9 cycles after the decision, meant 8` |
| B watched under a wrong sequence number (bench) | `seq 37 never waited at the head` |
| hold queue that drops every frame in bypass | `seq 36 was not forwarded`, `seq 37 was not forwarded` |

## Not covered

- Only Icarus was run for this case. It reads `waiting`, `head_seq`, `scoreboard`, `out_wr`,
  `out_ctrl` and `out_data` inside the hold queue, so a rename fails the build.
- Each run has one frame behind A. A drop recorded for a frame two or more places behind the head
  was not tried. Neither was a drop for a frame that reaches the head as bypass ends.
- The top-level testbench has no such case.
