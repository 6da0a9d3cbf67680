# Key mark of BYPASS_RELEASED in the port_tx benches

Since a9a4e76, the hold queue counts a frame in BYPASS_RELEASED only if its scoreboard slot holds
the key mark. This mark is written from the parser's key report (keyed_valid, keyed_seq). Neither
port_tx bench drove the report. check-port-tx-smoke failed with `bypassed is 0, expected 1`.
check-unit-port-tx still passed 23 of 23, because it never checked the count. The floating
keyed_valid was also invisible to the hold queue's own checks. In Icarus an X condition neither
writes the mark nor fails a check, because `if (!holds)` is not taken on X.

Both benches now drive the report for every frame that has a lookup decision or waits for one. It
arrives two edges after the data word that ends the key (frame byte 29, 33 or 37). A frame given
a local pass never gets a report. The smoke bench adds the cases of the rule in doc/interface.rst
(Statistics) around seq 20 and 21, and the unit bench's bypass test now checks the count.
Commit 3995a5e holds both benches. The runs below were made on it with Icarus Verilog 13.0 and
Verilator 5.046.

## Smoke cases

Every case below must leave whole with BYPASS_RELEASED exact. The bench also counts releases by
bypass with no decision in hand inside the hold queue (`bypass_candidate`), so that each case is
seen to reach the release it stands for.

| Seqs | Case | Count |
|---|---|---|
| 20 | keyed, waiting for its lookup when bypass starts | +1 |
| 21 | keyed, arrives in bypass | 0 |
| 22 to 30 | keyless 70 bytes, ready as bypass starts, local pass from 1 cycle before to 11 after the release | 0 |
| 31 to 34 | keyless runts of 20 and 36 bytes, same timing | 0 |
| 35, 36 | keyed runts of 30 and 38 bytes, key in the last data word, released by bypass at their key report | +2 |
| 37 to 43 | back to back, held behind a keyed frame, then released by bypass, 4 of 7 keyed | +4 |
| 44 to 49 | back to back, bypass from the first data word of the third, keyed runt 30 bytes third | +2 |

A local pass sampled one edge before the bypass edge (seq 22) releases its frame itself. Every
later one finds the frame already released by bypass. A scratch probe of that run showed each of
these local passes discarded as stale, with the slot read at 00 four cycles after the release,
and the keyed slots read at 01. The keyed runts were released at the very edge that sampled their
report:

```
port_tx_smoke: seq 23 released by bypass at edge 1870, local pass at edge 1869
port_tx_smoke: seq 35 key report at edge 3764, released by bypass at edge 3764
port_tx_smoke: seq 36 key report at edge 3892, released by bypass at edge 3892
port_tx_smoke: bypassed = 9
PASS port_tx_smoke
```

## Results

"Mark ignored" is a copy of rtl/port/hold_queue.sv in the build folder, not committed, in which
`count_bypassed = bypass_check[4]` drops the term `decision_bits == 2'b01`. The smoke run on it
used `make check-port-tx-smoke PORT_TX_SRC=...` with the copy in place of the hold queue. The
unit run on it was built by hand from the same source list. Times are wall times, with the build
unless marked.

| Run | Hold queue | Result | Time |
|---|---|---|---|
| check-port-tx-smoke, bench of a9a4e76 | a9a4e76 | fail, `bypassed is 0, expected 1` three times | 1.7 s |
| check-unit-port-tx, bench of a9a4e76 | a9a4e76 | 23 passed, keyed_valid floating | 44 s |
| check-port-tx-smoke | a9a4e76 | pass, 44 frames, bypassed 9 | 2.5 s |
| check-port-tx-smoke | mark ignored | fail, 20 errors, first `bypassed is 2, expected 1` at seq 23 | 1.7 s |
| check-unit-port-tx | a9a4e76 | 23 passed, 0 failed | 48 s |
| check-unit-port-tx | mark ignored | 22 passed, 1 failed, `bypass: bypassed counted 8, expected 6` | 40 s, simulation only |
| port_tx_tb `+plant=idle_error` | a9a4e76 | 22 passed, 1 failed (own_reset_in_gap, 125 errors) | 43 s, simulation only |
| check-lint-port-tx | a9a4e76 | pass | 1.5 s |
| lint-unit, port_tx_tb line alone | a9a4e76 | pass | 2.6 s |
| lint-unit | a9a4e76 | fail at its first line, port_rx_tb, `Instance has missing pin: 'keyed_valid'` | 6.3 s |

lint-unit stops at the port_rx_tb line, so its port_tx_tb line was run by hand from `make -n
lint-unit`. The port_rx testbench still leaves the two new outputs of port_rx unconnected.

## Fixes to the benches during the work

The first unit run with the report driven failed back_to_back_gap and drop_while_arriving:

```
ERROR: rtl/port/hold_queue.sv:828: hold_queue: a key mark overwrote a decision
  FAIL back_to_back_gap: frame 21 never left (cycle 20382)
```

The bench presented decisions one cycle after a frame's header, before its key report. The mark
then replaced the pass in the slot, and the frames waited for the timeout. The specification
(Hold queue and transmitter) places the mark before any decision, because the lookup request
leaves key hashing after the report. The bench now presents a keyed frame's decision only after
its report has been sampled. This delays the earliest decisions of cut_through and
back_to_back_gap by a few cycles.

The smoke bench started both resets at 1 from time zero. The hold queue arms its simulation
checks on a rising edge of its stream reset, so they stayed off until the source reset near the
end of the run, after every bypass case. The resets now rise at 1 ps, as in the unit bench.

## Margin of the report timing

Two scratch copies of the fixed smoke bench, not committed, delayed every key report by one and
by two cycles beyond the parser's timing.

| Report | Runts 35 and 36 | Back-to-back groups | Hold queue checks |
|---|---|---|---|
| parser timing | counted | 9 counted, exact | clean |
| 1 cycle late | counted | 8, one keyed runt lost | `a key mark met an allocation` (2) |
| 2 cycles late | not counted | 6 | also `the bypass count read a slot ... during a write` |

A keyed runt's report already comes a cycle after its trailer. When another frame follows back to
back, a report one cycle later meets that frame's allocation and marks the wrong slot. The device
timing is therefore exactly the limit for back-to-back runts, and the isolated case has one cycle
to spare.

## Not covered

- Only Icarus was run. unit-verilator and the top-level testbenches, whose port_rx drives the
  real report, were not run here.
- The unit bench treats a frame given a lookup decision as keyed even when it is shorter than
  30 bytes (tx_er_on_bad_trailer and random_traffic send such frames). Its report then comes two
  cycles after its last data word, within the device's timing but for a frame that the parser
  would not key.
- No keyless frame released by bypass had a pass in its slot when the count read it. Every local
  pass in the sweep was discarded as stale, so the 10 code at the read was not reached.
- The smoke bench reads `bypass_candidate`, `release_frame` and `check_errors` inside the hold
  queue. A rename fails the build rather than passing silently.
