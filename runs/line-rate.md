# Line rate at the top level

The named tests `line_rate_min` and `line_rate_mix` (tb/top/README.rst, Line rate) ran on the
design of 958eb62, with the testbench of the commits below, Verilator 5.046 and seed 1, beside
other work on a shared machine. Every port received frames back to back with a 12-byte gap, the far
ends of ports 0 and 1 ran 100 ppm fast and those of ports 2 and 3 100 ppm slow in frequency against
the oscillator, operations ran through the QSPI pins every 9.8 us and 60 expired entries lay just
ahead of the aging scanner. The tables held 1,500,000 keys. They were not filled through the pins:
the model inserted the keys and both banks were loaded by backdoor from its image, with the
power-up clear and the REBUILD skipped as in every other named test.

```
line_rate_min: clocks: oscillator period offset -45000 ppb; receive clocks of ports 0 and 1 at -144986 ppb (100.0 ppm in frequency against the oscillator), ports 2 and 3 at 55006 ppb (-100.0 ppm), no wander
line_rate_min: tables loaded by backdoor from the model's image: 1500000 blocked keys and 60 expired entries ahead of the aging scanner at bucket 12
```

The figures below are those of a71e9ed. The earlier runs are kept in the table because each one
decided a change.

| Run | Commit | Command | Simulated | Wall | Result |
|---|---|---|---|---|---|
| line_rate_min | a71e9ed | `make top-test-line_rate_min` | 10.07 ms, phase of 10,003 us | 569 s (17.7 us/s) | pass |
| line_rate_mix | a71e9ed | `make top-test-line_rate_mix` | 20.17 ms, phases of 10,003 us | 1,080 s (18.7 us/s) | fail, no gap shortened |
| line_rate_min | 7a7b103 | `make top-test-line_rate_min` | 10.07 ms | 536 s | pass, the same figures |
| line_rate_mix, a quarter of the frames blocked | 7a7b103 | `make top-test-line_rate_mix` | 20.14 ms | 994 s | fail, no gap shortened and no backlog |
| line_rate_mix | ca8fecd | `make top-test-line_rate_mix` | 20.15 ms | 975 s | fail, no gap shortened |
| line_rate_mix at 2,000 ppm | ca8fecd | see Gap shortening at a larger offset | 24.1 ms | 1,138 s | fail by design, and 2 frames counted lost |
| line_rate_mix at 2,000 ppm | a71e9ed | the same | 24.2 ms | 1,306 s | fail by design, no frame lost |

## 64-byte frames

line_rate_min sent 64-byte frames on all four ports for 10 ms, a quarter of them with a key drawn
from the 1.5 million in the tables and the rest each with a new clean key, IPv6 for one in three.
It passed.

```
line_rate_min: result lookups phase=min frames=59562 sim_us=10003 per_second=5952925 offered_per_second=5952941
line_rate_min: result frames phase=min sent=59562 forwarded=44756 dropped=14806 lost=0 cut=0
line_rate_min: result verdicts phase=min checked=59562 mismatches=0
line_rate_min: result latency_64 phase=min frames=44756 worst_ns=1003 mean_ns=775 above_target=0
line_rate_min: result operations phase=min completed=1021 per_second=102062
line_rate_min: result exact_share phase=min clean=44756 reached=33 top_percent=0.0737 model_percent=0.0737
line_rate_min: result sram phase=min bank=A accesses=217138 per_second=21705660
line_rate_min: result sram phase=min bank=B accesses=217940 per_second=21785830
line_rate_min: result wall phase=min seconds=559
line_rate_min: result aging removed=60 of 60 scanner_bucket=7072
```

| Figure | Result | Bar |
|---|---|---|
| Lookups a second | 5,952,925, one for each of the 59,562 frames | 5,952,941 offered, 5.95 million in the specification |
| Frames lost or cut | 0 and 0 of 59,562 | 0 |
| Verdicts against the model | 59,562 checked, 0 mismatches | 0 |
| 64-byte latency, first bit in to first bit out | worst 1,003 ns, mean 775 ns, none above 1.25 us | 2 us |
| Hold queue, deepest | 17, 16, 17 and 16 words on ports 0 to 3 | 2,048 words |
| Request FIFO, deepest | 1 word on every port | 17 words |
| Operations completed through the pins | 1,021, 102,062 a second | 100,000 a second |
| Clean keys that reached the exact table | 33 of 44,756, 0.0737%, the model 0.0737% for the same keys | 1% |
| Bank A accesses at the pins | 21.7 million a second | 210 million a second |
| Bank B accesses at the pins | 21.8 million a second | 210 million a second |
| Both banks together | 43.5 million a second | 210 million a second |
| Inter-frame gap at the transmit pins | 12 bytes on every port, none shortened | |
| Aging | 60 of 60 expired entries removed, scanner at bucket 7,072 | |
| Tables after the run | equal to the model's image | |

The 33 clean keys whose filter phase sent them on to the buckets were exactly those that the model's
filter hit, in the cycle in which each filter phase ended. The share is below the specification's
design figure of 0.085% (Filter false-positive rate). A third of the clean keys were IPv6 prefixes.
Each bank took about 3.6 accesses a lookup at the pins, which agrees with 2 reads a bank for a
filter miss, 6 for a hit, aging and the operations. The run at 7a7b103 gave the same result lines
but for the wall time (528 s) and the scanner's bucket (7,070).

## Long frames and the mix

The first run of line_rate_mix, at 7a7b103, sent a quarter of its frames with blocked keys, as
line_rate_min does. It lost no frame and matched every verdict, but it failed its gap bar: no port
shortened a gap in either phase, and no hold queue grew beyond 16 words.

```
line_rate_mix: result hold_queue phase=mix port=0 deepest=16 capacity=2048
line_rate_mix: result gap phase=mix port=1 shrunk=0 min_bytes=12
ERROR phase mix: no port shrank an inter-frame gap
```

Two things keep the gap at 12 bytes in that run. A dropped frame leaves its slot at the partner's
transmitter idle, so with a quarter of the frames dropped each transmitter ran at three quarters of
its receive rate and no backlog could form. Even with every frame forwarded, the transmit MAC
shortens the gap only while its hold queue holds more than 2 KB (doc/specification.rst, Hold queue
and transmitter). At 100 ppm the backlog grows by 12,500 bytes a second, so from the normal 130
bytes it takes about 150 ms to reach 2 KB, fifteen times the 10 ms phase. Commit ca8fecd sends
clean keys only in line_rate_mix, so that the backlog does build. The run at a71e9ed lost no frame,
matched every verdict and met every other bar, and failed the gap bar again:

```
line_rate_mix: result frames phase=long sent=3268 forwarded=3268 dropped=0 lost=0 cut=0
line_rate_mix: result hold_queue phase=long port=0 deepest=24 capacity=2048
line_rate_mix: result frames phase=mix sent=13114 forwarded=13114 dropped=0 lost=0 cut=0
line_rate_mix: result latency_64 phase=mix frames=7648 worst_ns=1888 mean_ns=1079 above_target=2250
line_rate_mix: result hold_queue phase=mix port=0 deepest=25 capacity=2048
line_rate_mix: result hold_queue phase=mix port=1 deepest=26 capacity=2048
line_rate_mix: result hold_queue phase=mix port=2 deepest=15 capacity=2048
line_rate_mix: result gap phase=mix port=0 shrunk=0 min_bytes=12
ERROR phase mix: no port shrank an inter-frame gap
```

| Figure | long (1,518 bytes) | mix (7:4:1) | Bar |
|---|---|---|---|
| Lookups a second | 325,378, one for each of 3,268 frames | 1,308,688, one for each of 13,114 frames | equal to the frames offered |
| Frames lost or cut | 0 and 0 | 0 and 0 | 0 |
| Verdicts against the model | 3,268 checked, 0 mismatches | 13,114 checked, 0 mismatches | 0 |
| 64-byte latency | no 64-byte frames | worst 1,888 ns, mean 1,079 ns, 2,250 of 7,648 above 1.25 us | 2 us |
| Hold queue, deepest, ports 0 to 3 | 24, 23, 12 and 14 words | 25, 26, 15 and 14 words | 2,048 words |
| Request FIFO, deepest | 1 word on every port | 1 word on every port | 17 words |
| Operations a second | 102,062 | 102,062 | |
| Clean keys that reached the exact table | 2 of 3,268, 0.0612%, the model the same | 10 of 13,114, 0.0763%, the model the same | 1% |
| Bank A and bank B accesses a second | 4.53 and 4.59 million | 6.45 and 6.53 million | 210 million each and together |
| Gaps shortened, smallest gap | none, 12 bytes | none, 12 bytes | at least one port in the mix phase |
| Wall time of the phase | 510 s | 563 s | |

The run at ca8fecd, before the drain change below, gave the same long phase and a mix phase within
a few frames of it (13,109 frames, worst 64-byte latency 1,886 ns).

The run also shows a fault of the design. On ports 0 and 1, whose far ends are fast, every frame
waits longer than the one before, because the backlog in the hold queue grows by 100 ppm of the line
rate and nothing takes it away below 2 KB. The latency log of the run (`+latency_log`, one line per
forwarded frame) gives the shortest and the worst latency in each millisecond:

| Time in the run | Port 0 in, shortest of any frame | Port 0 in, worst 64-byte frame | Port 2 in, shortest of any frame |
|---|---|---|---|
| 0 to 1 ms (long phase) | 751 ns | | 760 ns |
| 5 to 6 ms | 1,273 ns | | 754 ns |
| 9 to 10 ms | 1,673 ns | | 754 ns |
| 10 to 11 ms (mix phase, after the drain) | 767 ns | 976 ns | 755 ns |
| 15 to 16 ms | 1,377 ns | 1,476 ns | 760 ns |
| 19 to 20 ms | 1,777 ns | 1,874 ns | 761 ns |

The latency on the fast ports rises by 100 ns every millisecond, exactly the offset, and starts
again from about 760 ns only because the drain between the phases empties the queues. The 64-byte
frames of the mix phase stayed under 2 us only because the phase ended at 10 ms: at this rate the
limit is passed after about 11 ms of unbroken line rate at 100 ppm, and after about 5 ms at the
200 ppm for which the specification sizes the buffers. Gap shortening begins only above 2 KB
(`GAP_WATERMARK`, an eighth of the queue, in rtl/port/mac_tx.sv), a backlog that by itself delays
every frame behind it by about 16 us. The 2 KB watermark of the specification (Hold queue and
transmitter, and the hold queue row of Buffers and queues) therefore cannot hold the customer's
2 us limit while a fast far end sends at line rate. No RTL was changed here.

## Gap shortening at a larger offset

To see the shortening work at all, line_rate_mix ran with the far ends 2,000 ppm from the
oscillator and 12 ms phases (`Vtop_tb +test=line_rate_mix +seed=1 +keys=1500000 +line_ppm=2000
+line_us=12000 +timeout_us=40000`). The offset is ten times the specification's, so the run fails by
design (`+line_ppm` other than 100 is an error), and it replaces none of the runs above. It shows
the transmit side holding the backlog at the 2 KB watermark with gaps of 8 bytes, and what that
backlog costs in latency. The lines are from the run at a71e9ed:

```
line_rate_mix: result hold_queue phase=long port=0 deepest=257 capacity=2048
line_rate_mix: result gap phase=long port=0 shrunk=332 min_bytes=8
line_rate_mix: result gap phase=long port=1 shrunk=331 min_bytes=8
line_rate_mix: result frames phase=long sent=3916 forwarded=3916 dropped=0 lost=0 cut=0
line_rate_mix: result latency_64 phase=mix frames=9175 worst_ns=16483 mean_ns=6056 above_target=4508
line_rate_mix: result gap phase=mix port=0 shrunk=327 min_bytes=8
line_rate_mix: result gap phase=mix port=1 shrunk=332 min_bytes=8
```

| Figure | long | mix |
|---|---|---|
| Hold queue, deepest, ports 0 to 3 | 257, 257, 14 and 11 words | 261, 262, 14 and 14 words |
| Gaps shortened, ports 0 and 1 | 332 and 331, smallest 8 bytes | 327 and 332, smallest 8 bytes |
| Gaps shortened, ports 2 and 3 | none | none |
| Frames lost, ca8fecd | 2 (frame 981 of ports 0 and 1) | 0 |
| Frames lost, a71e9ed | 0 | 0 |
| 64-byte latency, worst | no 64-byte frames | 16,483 ns |

Only the ports with fast far ends shortened their gaps, and only once their hold queues passed 256
words. The worst 64-byte frame waited 16.5 us, the 2 KB backlog, as worked out above.

The run at ca8fecd counted the last 1,518-byte frame of ports 0 and 1 lost in the long phase. A
second run with every frame error printed showed the cause in the testbench, not the design: the
sweep at the end of the phase judged both frames unforwarded, and 1.7 us later each port sent a
1,518-byte frame that matched no frame still expected.

```
[12089000 ns] ERROR port 0 frame 981 (1518 bytes, ipv6 2001:9462:b936:977b::/64) was not forwarded to port 1, but the model does not confirm its key
[12090699 ns] ERROR port 0 sent a 1518-byte frame that matches no frame received on port 1
```

drain_traffic allows 25 us after the last key has arrived, and a frame behind a backlog at the
watermark with a long frame ahead of it leaves later than that. Commit a71e9ed waits up to 500 us
for every hold queue to empty before the sweep, and the run at a71e9ed lost no frame. At 100 ppm the
queues were already empty at the sweep.

## Shared rate-test code

Commit 5e4c431 moved the code that runt_flood and latency_worst had each written for itself into
shared tasks of tb/top/top_tests_rates.svh: the clean keys counted into the filter and checked with
lookup_events, the latency tally, the histograms, the expired entries ahead of the scanner and the
aging check. Both tests ran before it, at b59536b, and after it, at 7a7b103, with `make
top-test-runt_flood` and `make top-test-latency_worst`. Both passed both times, and every `result`
line of each test was the same in both runs.

| Figure | b59536b | 7a7b103 |
|---|---|---|
| runt_flood, probes' worst and mean latency | 1,157 and 1,044 ns | 1,157 and 1,044 ns |
| runt_flood, operations a second | 102,150 | 102,150 |
| runt_flood, reads of bank A and bank B, placed and at the pins | 244,953 and 244,852 | 244,953 and 244,852 |
| runt_flood, aging | 60 of 60 removed, scanner at 2,854 | 60 of 60 removed, scanner at 2,854 |
| latency_worst, probes' worst and mean latency | 1,161 and 1,124 ns | 1,161 and 1,124 ns |
| latency_worst, update operations a second | 61,643 | 61,643 |
| latency_worst, probe lookup cycles (L:probes) | 37:13 ... 48:1007 49:154 50:1 | the same |
| Wall time, runt_flood and latency_worst | 264 s and 397 s | 216 s and 365 s |

In full tables many bank A buckets are full, so an expired entry that the model places for a key of
a chosen bank A bucket can land in its bank B bucket, far from the scanner. The first trial of
line_rate_min, with 300 us phases, failed the aging check on such an entry. plant_expired now takes
such a key out again and tries the next bucket, and check_aging judges each entry by the bucket that
holds it. In the nearly empty tables of runt_flood every entry landed in bank A at the first try,
so its figures did not change. The commits after 7a7b103 change only the line-rate tests, and
runt_flood and latency_worst were not run again on them.

## Checks seen to fail

Every bar of the two tests was seen to fail on a skewed expectation, with `+plant=all` and 300 us
phases at ca8fecd (`Vtop_tb +test=line_rate_min +seed=1 +keys=1500000 +line_us=300 +timeout_us=5000
+plant=all`, and the same for line_rate_mix). line_rate_min failed with 19 errors and line_rate_mix
with 37: the phase length, lost and cut frames, verdicts, the 64-byte latency, the lookup rate, the
operation rate (min phase), the exact share, each bank's accesses and their sum, the hold queue and
request FIFO depths of every port and, in the mix phase, the gap. Without `+plant` the short runs
failed only on the phase length, and the mix run on the gap as well.

```
ERROR phase min: a 64-byte frame took 825 ns, above the 2 us limit
ERROR phase min: 1796 lookups at 5961632 a second for 1796 keyed frames offered at 5961957 a second
ERROR phase min: 0 of 1376 clean keys reached the exact table (0.0000%), above 1%
ERROR phase min: both banks together took 13102 accesses, above 210 million a second
```

The lost-frame and verdict checks also failed on a real case, in the run at 2,000 ppm at ca8fecd,
and the latency check failed on every frame behind the 2 KB backlog in both runs at 2,000 ppm.

## Not checked

- The tables were loaded by backdoor, not through 1.5 million inserts at the pins.
- The receive clocks ran without wander. The far ends were 100 ppm from the oscillator, not the
  200 ppm for which the specification sizes the buffers (Buffers and queues).
- The hold queue and request FIFO depths are the deepest levels that these runs reached. No run
  held the lookup engine or a transmitter, so they say nothing of the depths that a stall needs.
- The share of clean keys that reached the exact table was measured on the keys of the frames, a
  sample of 44,756 in line_rate_min, which resolves the model's figure to about 0.013%.
- The plant runs of a71e9ed were not repeated. That commit changes only the wait before the sweep.

## Both tests at da704ef

The partial release run at da704ef (runs/release-summary-check.md) ran both tests as they are, on the
RTL with the cut-frame fix, the per-bank SRAM reset, the host port's registered decode and the 20-word
gap watermark (runs/gap-watermark.md), from a fresh clone, each on one core beside other tests. The
tables were loaded with 1.5 million keys from the model's image by backdoor, as before. Both pass.

| Figure | line_rate_min | line_rate_mix, 1,518 bytes | line_rate_mix, 7:4:1 | Bar |
|---|---|---|---|---|
| Lookups a second, reached and offered | 5,952,925 of 5,952,941 | 325,378 of 325,378 | 1,308,688 of 1,308,690 | 5.95 million in the min phase |
| Frames sent, lost or cut | 59,562, 0 | 3,268, 0 | 13,114, 0 | none lost |
| Verdicts unlike the model's | 0 | 0 | 0 | none |
| 64-byte latency, worst and mean | 1,003 and 775 ns | no 64-byte frames | 1,606 and 1,064 ns | 2 us |
| Deepest hold queue, ports 0 to 3 (words) | 17, 16, 17, 16 | 21, 21, 12, 14 | 22, 22, 15, 14 | 2,048 |
| Deepest request FIFO | 1 | 1 | 1 | 17 |
| Gaps shortened, ports 0 and 1 | 0 and 0 | 19 and 17, smallest 11 bytes | 24 and 36, smallest 11 bytes | some in the mix |
| Operations a second | 102,062 | | | 100,000 |
| Clean keys at the exact table, design and model | 0.0737% and 0.0737% | 0.0612% and 0.0612% | 0.0763% and 0.0763% | 1% |
| SRAM accesses a second, bank A and bank B | 21.7 and 21.8 million | 4.5 and 4.6 million | 6.5 and 6.5 million | 210 million |
| Wall time | 9.7 min (575 s of simulation) | 16.9 min for both phases (540 and 466 s) | | |

line_rate_min gives the same figures as at 958eb62, because no gap shortens in it. The two ports
whose far ends are slow shortened no gap in either test.
