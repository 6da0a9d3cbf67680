# Gap watermark

The line-rate test line_rate_mix failed its gap bar at a71e9ed, on the RTL of 958eb62, and showed
a fault of the design (runs/line-rate.md, review row I21). On ports 0 and 1, whose far ends run
100 ppm fast, the backlog in the hold queue grew by 12,500 bytes a second, and the transmit MAC
shortened the gap only while the queue held more than 2 KB (256 words). Nothing took the backlog
away below that, so the latency of every frame on those ports rose by 100 ns each millisecond. A
2 KB backlog alone delays a frame by about 16 us, so at the 200 ppm that the specification allows
the 2 us limit would be passed after about 5 ms of line rate.

## Watermark

doc/specification.rst (Latency, Backlog from clock offsets) derives the watermark. Each queued
word delays a later frame by at most 64 ns. The normal level at line rate is 17 words with
64-byte frames (line_rate_min, worst frame 1,003 ns), the worst probe of latency_worst (1,161 ns)
corresponds to about 20 words and the 1.25 us target to about 21. The 750 ns between the target
and the limit is 11 words, and 6 words held by the transmit MAC outside the queue and a swing of up
to 6 words above the watermark are taken off, which leaves 21 + 11 - 6 - 6 = 20 words. The
watermark must also lie at or above the worst probe's level, so it is 20 words, and a 64-byte frame
behind the held backlog takes at most 1,003 + (20 + 6 + 6 - 17) x 64 = 1,963 ns.

Commit 899aa34 sets GAP_WATERMARK_WORDS = 20 in rtl/port/port_tx_pkg.sv, which the MAC takes as the
default of its GAP_WATERMARK. The comparison stays a single compare of the registered level with a
constant, and the decision terms are unchanged.

The equivalence check compares the MAC with the MAC of be6509f, whose watermark is its own
parameter. The bench now gives the reference the package's watermark and walks the level around
it, so the check still compares every output in every cycle. The port_tx unit bench and smoke test
had 2 KB written in. Commit 14d35fd takes the watermark from the package in the unit bench,
bounds the level from frame f instead of f - 1 (frame f - 1 has left the queue before its last
byte reaches the pins), narrows the bracket around the watermark from 8 words to 2, and sends
frames that stay below 20 words in back_to_back_gap and gap_watermark. The smoke test sends the
last of its queued frames as 64 bytes and its FCS-error frame after the one before it has started.

That bracket alone let a MAC with its watermark at 16 or 24 words pass the unit bench, because few
gaps fall between 18 and 22 queued words. The bench now also records the level of the hold queue in
every cycle and compares each gap with it: a gap shorter than 12 bytes needs a level above 20 words
within the gap, and a 12-byte gap after an early release needs a level of 20 or less. The
specification's 20 words is written in the bench itself, not taken from the package.

## Results

line_rate_mix ran with `make top-test-line_rate_mix` on the RTL of 899aa34, seed 1, with the
testbench of 1d5defc, beside other simulations on a shared machine. It passed, in 1,093 s of wall
time for 20.17 ms of simulated time.

```
line_rate_mix: result hold_queue phase=long port=0 deepest=21 capacity=2048
line_rate_mix: result gap phase=long port=0 shrunk=19 min_bytes=11
line_rate_mix: result gap phase=long port=2 shrunk=0 min_bytes=12
line_rate_mix: result latency_64 phase=mix frames=7648 worst_ns=1606 mean_ns=1064 above_target=2250
line_rate_mix: result hold_queue phase=mix port=0 deepest=22 capacity=2048
line_rate_mix: result gap phase=mix port=0 shrunk=24 min_bytes=11
line_rate_mix: result gap phase=mix port=1 shrunk=36 min_bytes=11
PASS line_rate_mix
```

The latency log (`+latency_log`, one line per forwarded frame) gives the shortest latency of any
frame and the worst of a 64-byte frame from port 0 in each millisecond:

| Time in the run | Port 0, shortest, 958eb62 | Port 0, shortest, 899aa34 | Port 0, worst 64-byte, 958eb62 | Port 0, worst 64-byte, 899aa34 |
|---|---|---|---|---|
| 0 to 1 ms (long phase) | 751 ns | 751 ns | | |
| 5 to 6 ms | 1,273 ns | 1,275 ns | | |
| 8 to 9 ms | | 1,576 ns | | |
| 9 to 10 ms | 1,673 ns | 1,641 ns, at most 1,649 | | |
| 10 to 11 ms (mix phase, after the drain) | 767 ns | 767 ns | 976 ns | 979 ns |
| 15 to 16 ms | 1,377 ns | 1,379 ns | 1,476 ns | 1,479 ns |
| 17 to 18 ms | | 1,579 ns | | 1,604 ns |
| 18 to 19 ms | | 1,593 ns | | 1,603 ns |
| 19 to 20 ms | 1,777 ns | 1,595 ns | 1,874 ns | 1,602 ns |

The latency still climbs by 100 ns a millisecond until the backlog reaches the watermark, after
about 8 ms in the long phase and 7 ms in the mix, and then stays at 1,641 to 1,649 ns with
1,518-byte frames and 1,593 to 1,605 ns in the mix. Port 1 behaves the same, and ports 2 and 3,
whose far ends are slow, stay between 748 and 974 ns.

| Figure | 958eb62 (a71e9ed) | 899aa34 |
|---|---|---|
| Result | fail, no gap shortened | pass |
| Worst 64-byte frame, mix phase | 1,888 ns, mean 1,079 ns | 1,606 ns, mean 1,064 ns |
| 64-byte frames above 1.25 us, mix phase | 2,250 of 7,648 | 2,250 of 7,648 |
| Port 0 latency at the end of each phase | 1,673 and 1,777 ns, still rising | 1,649 and 1,602 ns, held |
| Hold queue deepest, ports 0 to 3, long | 24, 23, 12 and 14 words | 21, 21, 12 and 14 words |
| Hold queue deepest, ports 0 to 3, mix | 25, 26, 15 and 14 words | 22, 22, 15 and 14 words |
| Gaps shortened, ports 0 and 1, long | none | 19 and 17, each to 11 bytes |
| Gaps shortened, ports 0 and 1, mix | none | 24 and 36, each to 11 bytes |
| Gaps shortened, ports 2 and 3 | none | none |
| Frames lost or cut, verdicts against the model | none, 0 mismatches | none, 0 mismatches |

Every shortened gap was 11 bytes. With the backlog held near 20 words, each frame is released only
just before its 12-byte gap would end, so the MAC takes a byte off rather than four. The bytes taken
off match the backlog that built after the watermark was reached, about 12.5 bytes a millisecond at
100 ppm.

The count of frames above the 1.25 us target did not change. The latency on the fast ports passes
1.25 us after about 5 ms in both runs, below the watermark, and the held latency of about 1.6 us is
above the target as well. The specification records that frames behind a held backlog miss the
target.

## Larger offsets

The test takes `+line_ppm` other than 100 as an error, so the two runs below fail by design. They
were run with the same binary to see the backlog held at the specification's 200 ppm and at the
2,000 ppm of the earlier run (`./sim/Vtop_tb +test=line_rate_mix +seed=1 +keys=1500000
+line_ppm=200 +timeout_us=45000`, and `+line_ppm=2000 +line_us=12000 +timeout_us=40000`).

Each run failed on that error alone and met every other bar. The binary was built at the
RTL of 899aa34, and the runs took 1,060 s and 1,245 s of wall time.

```
ERROR far ends 200 ppm apart from the oscillator instead of the 100 ppm that the figures need
line_rate_mix: result latency_64 phase=mix frames=7651 worst_ns=1608 mean_ns=1126 above_target=3104
line_rate_mix: result gap phase=mix port=0 shrunk=164 min_bytes=10
FAIL line_rate_mix: 1 errors
ERROR far ends 2000 ppm apart from the oscillator instead of the 100 ppm that the figures need
line_rate_mix: result latency_64 phase=mix frames=9175 worst_ns=1637 mean_ns=1176 above_target=4506
line_rate_mix: result hold_queue phase=mix port=0 deepest=23 capacity=2048
line_rate_mix: result gap phase=mix port=0 shrunk=1125 min_bytes=8
FAIL line_rate_mix: 1 errors
```

| Figure | 200 ppm, 899aa34 | 2,000 ppm, 958eb62 (a71e9ed) | 2,000 ppm, 899aa34 |
|---|---|---|---|
| Worst 64-byte frame, mix phase | 1,608 ns | 16,483 ns | 1,637 ns |
| Port 0 latency once held, long and mix | 1,641 to 1,649 ns, 1,593 to 1,609 ns | not recorded | 1,638 to 1,646 ns, 1,590 to 1,646 ns |
| Held from, long and mix phase | 4.5 ms and 4 ms into the phase | | within the first ms |
| Hold queue deepest, ports 0 and 1 | 21 and 21, 22 and 22 words | 257 and 257, 261 and 262 words | 22 and 22, 23 and 23 words |
| Gaps shortened, ports 0 and 1, long | 144 and 141, smallest 11 bytes | 332 and 331, smallest 8 bytes | 945 and 944, smallest 8 bytes |
| Gaps shortened, ports 0 and 1, mix | 164 and 147, smallest 10 bytes | 327 and 332, smallest 8 bytes | 1,125 and 1,131, smallest 8 bytes |
| Gaps shortened, ports 2 and 3 | none | none | none |
| Frames lost or cut | none | none | none |

At 200 ppm the latency climbs by 200 ns a millisecond and then holds at the same level as at
100 ppm, and at 2,000 ppm it holds there within the first millisecond. The held latency hardly
depends on the offset, which sets only how many gaps shorten. The level went at most 3 words above
the watermark, against the 6 words above 256 of the earlier run.

## Other checks

| Check | Command | Result |
|---|---|---|
| lint | `make check-lint-port-tx` | clean in Verilator, Icarus and read_slang |
| unit bench | `make check-unit-port-tx` | 23 passed, 0 failed, gap_watermark with 38 gaps above the watermark, 8 below and 39 compared with the level |
| smoke test | `make check-port-tx-smoke` | PASS, gaps of 8 bytes while seqs 3 to 8 are queued and 12 before seq 9 |
| equivalence | `make check-mac-tx-equivalence` | seeds 1 to 4 pass, 200,000 cycles each, 672 to 842 short-gap starts a seed, 0 mismatches |
| synthesis | `make check-synth-port-tx` | 670 LUT4, 228 CCU2C, 947 TRELLIS_FF, 9 DP16KD, hold queue in block RAM |
| out of context | `make pnr-port-tx SEED=1` to 4 | 175.65, 180.44, 180.21 and 180.51 MHz against 166, no hold violation |
| line_rate_min | `make top-test-line_rate_min` | pass, every result line but the wall time as at a71e9ed, no gap shortened, deepest 17 words |
| latency_worst | `make top-test-latency_worst` | pass, worst probe 1,161 ns, mean 1,124 ns, as at 958eb62 |
| smoke | `make top-test-smoke` | pass |
| pins | `make check-pins` | pass, after the interface document's gap sentence changed |
| lint of the top | `make check-lint-top` | clean |
| synthesis of the whole design | `make check-synth` | pass in 211 s, 22,744 LUT4, 2,037 CCU2C, 19,249 TRELLIS_FF, 51 DP16KD |

At 1d5defc the same synthesis gives 662 LUT4 and 223 CCU2C, because the compare with 20 takes a
short carry chain where the compare with 256 took none, and port_tx out of context reaches 180.57,
169.64, 183.42 and 187.55 MHz on seeds 1 to 4. The worst path of seed 1 at 899aa34 runs from the
hold queue's block RAM output to its capture flop (4.26 ns of clock to output and 1.43 ns of
routing) and does not pass through the level compare.

## Checks seen to fail

- check-unit-port-tx was run with copies of the MAC whose default watermark was changed. At 2 KB
  it fails 11 of 23 tests, such as `gap of 12 bytes before frame 234 with at least 225 words
  queued`. At 16, 19 and 24 words it fails own_reset_cuts_frame with 8, 2 and 3 errors, such as
  `gap of 8 bytes before frame 354, but the level never passed 20 words in it` and `gap of 12 bytes
  before frame 334, but the level stayed above 20 words in it`. At 21 words it passes.
- check-mac-tx-equivalence with the reference left at its own 2 KB watermark fails from cycle
  12,032 of seed 1 (`tx_en 1/0 tx_data 55/00`, the MAC starting a frame after an 8-byte gap where
  the reference waits).
- Before the bench changes, check-unit-port-tx on the new MAC failed 10 of 23 tests with gaps of
  8 bytes where its 2 KB bracket expected 12, and the smoke test failed on the same gaps.
- line_rate_mix failed its gap bar at a71e9ed (runs/line-rate.md).

## Not checked

- The unit bench does not tell a watermark of 21 words from 20, and it catches 16, 19 and 24 only
  in own_reset_cuts_frame, whose random traffic happens to pass through those levels. line_rate_mix,
  where the level settles at the watermark, is the test that shows the held latency.
- The 1,963 ns bound rests on a swing of 6 words measured at 2,000 ppm and on the 6 words that the
  MAC can hold. Neither is proved, and the margin on the limit is 37 ns.
- latency_worst reports neither the hold queue level nor the gaps, so whether a gap shortened
  there was not read. Its probes and their latency are unchanged.
- The other named top-level tests, place and route of the whole design, CI and the planted faults
  were not run on this change. The README's known issue 10 and its latency row were
  not changed.
- A report frame of the upgrade sent ahead of a held backlog would add 672 ns to about 1.6 us. The
  specification states the rule for the upgrade, and nothing tests it.
