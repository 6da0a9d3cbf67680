# Recorded drops across ENFORCE_OFF at the top level

Up to b7699d1 a frame that reached the head of its hold queue while bypass lasted was released in
its first waiting cycle, two cycles before the drop recorded in its scoreboard slot could be read.
The frame was sent and counted in none of DROPPED, BYPASS_RELEASED or LATE_DROPS, although its
lookup had counted in CONFIRMED. Since 1a4d939 bypass releases a frame only with its slot read in
hand. The top-level test `bypass_drops` (tb/top/README.rst, Statistics) checks the result at the
pins and in the counters, and `make check-top-bypass-drops` runs it in CI after the smoke test.

## Test

After bring-up with the power-up clear and the REBUILD skipped by deposit, as in every directed
test, and ENFORCE_ON, the test inserts 8 keys through the host port and sends frames back to back
with 12-byte gaps on every port, with the far ends within 100 ppm of the oscillator. A third carry
one of 64 keys in the table, a third a clean key and a third no key. Three in four are 64 bytes
long and the rest 65 to 1,463 bytes. Each of 128 rounds waits 2 to 4 us and 0 to 2 us, writes
ENFORCE_OFF, waits 2 us, writes ENFORCE_ON and waits for bypass to end. In each round every lookup
decision is held at the read side of its decision FIFO for 1 to 3 us and let go 0 to 600 ns before
bypass is expected (next section). The counters are read before the traffic and 10 us after the
last frame has had time to leave.

The test numbers each frame entering a hold queue from the push bus and reads these names inside
rtl/port/hold_queue.sv: `remote_write`, `remote` (its `seq` and `drop`), `remote_drop`,
`release_frame`, `head_seq` and `drop_any`, and forces `decision_valid`. It also reads
`stream_wr`, `stream_ctrl`, `stream_data`, `bypass` and `port[p].transmit.queue_level` of
shun_top and forces `crossings.crossing[p].decision_fifo.rd_ready`. A renamed name stops the
Verilator build of the whole testbench with a message that names it. With `remote_write` renamed
in a scratch copy the build stopped in under a second:

```
%Error: tb/top/top_tests_enforce.svh:518:40: Can't find definition of 'remote_write' in dotted variable/method: 'dut.port__BRA__??__KET__.transmit.queue.remote_write'
```

## Why the decisions are held

With the line-rate traffic alone the hold queue took every lookup decision at the head. A decision
reaches its frame about 0.8 us after the frame's first bit, and by then the frame ahead has nearly
always left, because frames are cut through and dropped frames give their time on the wire back.
A backlog that a lead-in of 8-byte gaps built up, tried on seed 1 of an earlier build, was gone
within the first rounds. Seed 1 with `+drop_hold=0`, 128 rounds, on the build of e40e27b and on
the scratch copy below with the testbench of c10523a:

| Hold queue of port | 0 | 1 | 2 | 3 |
|---|---|---|---|---|
| Lookup decisions written into the scoreboard | 0 | 0 | 0 | 0 |
| Drops taken at the head | 96 | 98 | 94 | 96 |

CONFIRMED rose by 446 and DROPPED and LATE_DROPS by 446 on both the mended hold queue and that of
b7699d1, and no frame with a drop taken left on either, so without the hold the test cannot tell
them apart. Both runs failed only on the coverage check (`only 0 frames with a recorded drop
reached their release in bypass`, 1 on b7699d1, where c10523a still counted a drop used at the
head in the cycle that bypass rose). Held decisions reach the frames queued behind each head frame
before these reach the head. Holding the FIFO's write side, as the statistics test does, gave about
as many recorded drops in bypass as the read side (23, 14 and 19 against 29, 15 and 17 on seeds 1
to 3 in 64 rounds of earlier builds, counted as c10523a counts), and holding them from the start
of each round until 0 to 1 us before bypass gave 13, 17 and 22.

## Results

Verilator 5.046. Each testbench build took about 2.5 min at four jobs (2 min 27 s to 2 min 44 s
where timed). "Before" is a scratch copy of e40e27b, not committed, with rtl/port/hold_queue.sv from
b7699d1. Each run is `make BUILD=... check-top-bypass-drops TOP_TB_SEED=n`, 1.48 ms of simulated
time, with the other configuration's run beside it. Both configurations run the same traffic on a
seed, with the same frames in on every port.

| Seed | Hold queue | CONFIRMED | DROPPED + LATE_DROPS | DROPPED, ports 0 to 3 | Recorded drops released in bypass, held | Frames with a drop taken at the pins | Result | Wall |
|---|---|---|---|---|---|---|---|---|
| 1 | b7699d1 | 446 | 388 | 70 81 80 80 | 51, 3 | 58 (48 bypass high, 10 low) | fail, 63 errors | 65 s |
| 1 | 1a4d939 | 446 | 446 | 97 91 90 90 | 47, 47 | 0 | pass | 72 s |
| 2 | b7699d1 | 423 | 381 | 81 74 76 74 | 37, 3 | 42 (34 high, 8 low) | fail, 47 errors | 64 s |
| 2 | 1a4d939 | 423 | 423 | 98 81 88 80 | 33, 33 | 0 | pass | 64 s |
| 3 | b7699d1 | 441 | 388 | 71 75 94 65 | 41, 3 | 53 (38 high, 15 low) | fail, 58 errors | 59 s |
| 3 | 1a4d939 | 441 | 441 | 92 78 106 80 | 39, 39 | 0 | pass | 64 s |

On b7699d1 the frames at the pins match the gap on every seed, port by port (28, 10, 10 and 10 on
seed 1 against the drops taken less DROPPED), and each run's errors are those frames, the
CONFIRMED check and DROPPED against the drops taken on all four ports. DROPPED against the frames
missing at the pins held on both. Lines from seed 1 and seed 2 on b7699d1:

```
ERROR port 0 sent frame 128 of port 1 at 475754 ns although its hold queue took its drop into its slot at 474230 ns; released at 474590 ns with bypass high (last rise at the pins 474278 ns)
ERROR port 0 sent frame 38 of port 1 at 316254 ns although its hold queue took its drop into its slot at 315005 ns; released at 315293 ns with bypass low (last rise at the pins 311062 ns)
ERROR CONFIRMED rose by 446, but DROPPED and LATE_DROPS of the four ports rose by 388 together, 58 apart
ERROR DROPPED of port 0 rose by 70, but its hold queue took 98 drops
ERROR CONFIRMED rose by 423, but DROPPED and LATE_DROPS of the four ports rose by 381 together, 42 apart
```

The four frames of seed 1 released with bypass low that were placed against the round lines had
their drops taken 0.4 to 0.7 us after bypass ended at the pins, and were released 0.3 to 1.8 us
after that. From reading the hold queue of b7699d1, with no waveform taken, these frames
carry the arrival stamp of bypass, because their first word entered the queue in bypass, while their
key was read after it ended, so they had a lookup. The stamp then released them through `bypassed`
in their first waiting cycle. The mended queue reads the slot first and drops them.

On 1a4d939 every recorded drop that reached its release in bypass was held, LATE_DECISIONS rose by
29 to 48 a port and LATE_DROPS by 15 to 25, and no log holds a `hold_queue:` line, so the hold
queue's own simulation checks never fired. Every frame was forwarded or dropped as the checker
allows, none lost or cut. The rounds are a slow window, so latency was judged only on the 12 to 29
frames before them, worst 821 to 857 ns.

## REPORT_PORT = 2

The testbench built with REPORT_PORT = 2 by `make top-report-port2`'s build rule (2 min 44 s) ran the
binary directly with `+test=bypass_drops`, reporting off. It passed on seeds 1 to 3 with the same
figures as the CI build (47, 33 and 39 recorded drops held in bypass, CONFIRMED equal to DROPPED and
LATE_DROPS) in 59 to 63 s. CI builds with REPORT_PORT = 0.

## Planted checks

`+plant=all` on seed 1 at e40e27b fails every check of the test (64 s):

```
planted: frame 2 of port 1, released to be sent by port 0, is taken as a recorded drop
ERROR CONFIRMED rose by 446, but DROPPED and LATE_DROPS of the four ports rose by 447 together, -1 apart
ERROR DROPPED of port 0 rose by 97, but 98 frames for it were dropped at its pins
ERROR DROPPED of port 0 rose by 97, but its hold queue took 98 drops
ERROR port 0 sent frame 2 of port 1 at 207754 ns although its hold queue took its drop by the plant; released at 204098 ns with bypass low (last rise at the pins 0 ns)
ERROR only 47 frames with a recorded drop reached their release in bypass, fewer than the 48 that the test needs
FAIL bypass_drops: 11 errors
```

The two DROPPED checks fail on all four ports. The wire check alone fails on `drops_wire`, which
marks one forwarded frame as dropped and touches no count.

## Not covered

- A full `make test` was not run, and no other top-level test ran on this branch. The change to
  tb/top/top_tests.svh is the one dispatch line of the test.
- The case is reached only with held decisions. The line-rate traffic alone, as it runs here, does
  not reach it, and a frame behind a backlog of 100 ppm fast far ends (about 6 ms to build) was
  not tried.
- The old hold queue was run with the mended one's testbench only. The drop written in the cycle
  after its frame's release, which the mend also removed, did not occur in these runs (no
  `after the frame was released` message on either hold queue).
- The test reads hold queue names, so it does not run on the netlist, and a renamed name stops the
  whole top-level testbench build rather than this test alone.
- A decision that releases the head frame is written into its slot in the same cycle as well. It
  is counted once and harms nothing here, but the specification says such a decision is used
  without the scoreboard.
- No reset, decision timeout or lost link is part of the test, so LATE_DROPS from those causes
  and BYPASS_RELEASED are only printed.
