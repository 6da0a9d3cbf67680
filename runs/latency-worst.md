# Worst-case latency at the top level

The first run below, at 1455bbf, found that the update engine and the aging scanner locked all four
words of a bucket read, so a lookup could be held 3 L in a phase, where the specification's
schedulers allow one pair. Commit 958eb62 locks each entry's pair instead, and the second run, at
958eb62, is the one that the specification and the README quote (see "After the pair lock" at the
end).

The top-level test `latency_worst` (review row I16) ran at commit 1455bbf, on the design of 49dd277,
with seed 1: `make top-test-latency_worst TOP_TB_JOBS=6`, with `+worst_log=worst_probes.csv` added
to the test's plusargs to keep one line per probe in the build folder. It passed. The run covered
6.93 ms of simulated time and took 398 s in Verilator (17.4 us of simulated time a second), plus
about 3 min to build.

## What the test arranges

Each of 2,560 bursts sends one 64-byte frame with two VLAN tags on every port. Every key hits the
filter and misses the table, so each lookup reads its filter words and its buckets and each frame is
forwarded. The frames wait behind paused PHYs and start together. The probe is the port that the
lookup engine's round robin serves last, and it starts 0, 3, 6 or 9 ns after the other three. The
update engine is kept busy through the QSPI pins with an insert whose search meets 126 full buckets
(TABLE_FULL), an insert into full home buckets with one move, and its delete. Each burst starts 0 to
397.5 ns, in 2.5 ns steps, after the first word of a locked update group is placed. The test reads
the lookup side cycle by cycle and, at the probe's first read in each phase, takes what the bank did
since the lookup engine last had nothing to place. A probe is in line when the other three lookups'
6 filter reads and 12 bucket reads came ahead of its own.

In the RTL an update group is either a bucket read, which holds the bank scheduler for four words,
or a fill or move, which holds it for two. The aging scanner's bucket reads hold it for four words
as well.

## Results

```
result updates operations=420 completed=420 moves=140 per_second=61715 engine_busy=90.2%
result update group spacing, start to start in either bank (L:groups) 0:14 1:404 4:1 25:127 26:4 27:1 28:7775 29:78 30:7367 31:213 ...
result read round trip, placement to the word at the scheduler (L:reads) 12:53 13:236543
result probe lookup cycles, arrival to decision (L:probes) 37:21 ... 47:614 48:852 49:153 50:125 51:90 52:4 53:1
result contention in_line=1797 update_filter=211 update_bucket=135 update_both=0 scan_filter=40 scan_bucket=43 update_or_scan_both=7 most_update_filter=3 most_update_bucket=3
result worst probe port 0 frame 2311 (64 bytes, ipv4 55.248.59.79) in burst 2310 (offset 175000 ps, stagger 6000 ps): 1197 ns, place 4 in line, behind all three in both phases
result worst probe lookup side: 53 L from arrival to decision, 50 L from taken, against 53 L by the steps and about 55 L carried from measurement
result worst probe filter phase: bank A, first read after 9 L, last after 10 L; ahead of it 6 reads of 3 other lookups, 0 L held by the update engine (0 by bucket reads), 2 L by the scanner, 0 L stalled
result worst probe bucket phase: bank A, first read after 9 L, last after 12 L; ahead of it 12 reads of 3 other lookups, 3 L held by the update engine (3 by bucket reads), 0 L by the scanner, 0 L stalled
1.25 us target met: worst probe 1197 ns
arranged case not reached in full: no probe in line waited behind a locked update group in both phases. The first lookup of a burst in line placed its first bucket read 16 to 20 L after its first filter read, and 0 of 18613 update groups started 13 to 23 L after the one before
```

| Figure | Result |
|---|---|
| Probes forwarded | 2,560 of 2,560, and all 10,240 frames of the bursts |
| Probes in line behind all three others | 1,797 |
| Probe latency, worst and mean | 1,197 ns and 1,127 ns |
| Worst probe, lookup side | 53 L from the request at the FIFO output to the decision, 50 L from being taken |
| In line, held by an update group in the filter phase, bucket phase, both | 211, 135, 0 |
| In line, held by the update engine or the scanner in both phases | 7 |
| Most cycles held by an update group in one phase | 3 L |
| Read round trip, placement to the word at the scheduler | 12 to 13 L |
| Update traffic | 61,715 operations a second, engine busy 90.2% of the cycles |
| Tables after the bursts | equal to the model's image |

Each burst position is an offset range from the start of an update group, 160 probes each:

| Offset (ns) | Worst (ns) | Mean (ns) | In line | Update, filter | Update, bucket |
|---|---|---|---|---|---|
| 0-24 | 1,182 | 1,125 | 114 | 0 | 0 |
| 25-49 | 1,175 | 1,125 | 116 | 0 | 0 |
| 50-74 | 1,181 | 1,130 | 109 | 26 | 0 |
| 75-99 | 1,171 | 1,126 | 110 | 47 | 0 |
| 100-124 | 1,180 | 1,136 | 119 | 42 | 0 |
| 125-149 | 1,175 | 1,126 | 105 | 31 | 0 |
| 150-174 | 1,184 | 1,122 | 105 | 3 | 0 |
| 175-199 | 1,197 | 1,126 | 113 | 1 | 10 |
| 200-224 | 1,175 | 1,129 | 108 | 0 | 36 |
| 225-249 | 1,190 | 1,122 | 109 | 0 | 11 |
| 250-274 | 1,184 | 1,130 | 110 | 0 | 31 |
| 275-299 | 1,177 | 1,127 | 110 | 0 | 35 |
| 300-324 | 1,175 | 1,123 | 110 | 0 | 9 |
| 325-349 | 1,173 | 1,127 | 126 | 0 | 2 |
| 350-374 | 1,179 | 1,122 | 103 | 1 | 0 |
| 375-399 | 1,177 | 1,139 | 130 | 60 | 1 |

By stagger, the worst probe took 1,186, 1,182, 1,197 and 1,190 ns at 0, 3, 6 and 9 ns, with 400,
471, 451 and 475 probes in line. By place in line, every frame of the bursts took at most 1,069,
1,112, 1,157 and 1,197 ns at places 1 to 4.

The probes in line, sorted by the cycles their lookup was held in each phase (update engine and
scanner together, from the per-probe log):

| Held | Probes | Lookup side | Latency, worst |
|---|---|---|---|
| in neither phase | 1,375 | 47 to 48 L | 1,153 ns |
| 1 L in one phase | 132 | 48 to 49 L | 1,160 ns |
| 2 L in one phase | 128 | 49 to 50 L | 1,169 ns |
| 3 L in one phase | 155 | 50 to 51 L | 1,185 ns |
| in both phases | 7 | 51 to 53 L | 1,197 ns |

Each cycle held adds about 1 L and 11 ns. In the seven probes held in both phases the scanner held
one phase and the update engine the other.

## Against runt_flood

| Figure | runt_flood at 396fda8 | latency_worst at 1455bbf |
|---|---|---|
| 64-byte probes | 2,400 | 2,560 |
| Probe latency, worst and mean | 1,182 and 1,044 ns | 1,197 and 1,127 ns |
| Probes behind three lookups and a locked update group | not recorded | 346 |

## Whether the arranged case was reached

Partly. The probe was last in line behind all three other lookups in both phases in 1,797 bursts, and
an update group held its scheduler for up to 3 L in either phase, but never in both phases of one
probe. The update engine cannot do that. The first lookup of a burst placed its first bucket read 16
to 20 L after its first filter read, so two update groups would have to start about 13 to 23 L apart.
Apart from each operation's two home-bucket reads, one in each bank, which started 0 to 4 L apart
and hold the same phase, the update engine's groups started 25 L or more apart, because each search
step, move and fence waits for its reads to return. A scanner group in one phase and an update group in the
other did occur (7 probes), and the worst probe is one of them.

The 1.25 us target was met in this run, by 53 ns. The figures are at the round trip that the
simulation gives, 12 to 13 L, not at the 16 L budget of the specification (Budgets, Round trip).
Carried to 16 L, each phase adds 3 L, so the worst probe would take about 59 L and 1,264 ns. A
probe held 3 L in both phases would take about 54 L and 1,220 ns here, and about 60 L and 1,285 ns at
16 L. These two figures are arithmetic, not measured. Both miss the target and meet the 2 us limit.

## Checks seen to fail

Each check was run once on a bad input through the same make target, with `TOP_TB_ARGS_latency_worst`
set, at 1455bbf:

| Plusargs | Result |
|---|---|
| `+bursts=320 +worst_updates=0` | FAIL, 1 error: `arranged contention never seen: no probe waited behind three other lookups and a locked update group` |
| `+bursts=320 +plant=worst_limit` | FAIL, 1 error: `probe port 3 frame 239 (64 bytes, ipv4 81.159.74.21) took 1180 ns, above the 1000 ns limit` |
| `+bursts=0` | FAIL, 2 errors: `no probe was forwarded` and the contention check |

## Not covered

- One seed and one run. The full arranged case, an update group in both phases of one probe, was not
  reached, for the reason above.
- The update traffic ran at 61,715 operations a second, below the 100,000 of the requirements,
  because each full-tree insert keeps the engine busy for about 47 us. The engine was busy in 90.2%
  of the lookup cycles.
- The round trip in simulation has no pad or board delay, so the latencies here are below those at
  the budget's round trip (see above).
- The test was not run on the netlist, and it was not part of a coverage run.

## After the pair lock

`make top-test-latency_worst` ran again at 958eb62, with the same testbench and seed, side by side
with the other named tests (all 34 passed). 6.90 ms of simulated time.

```
result contention in_line=1790 update_filter=118 update_bucket=92 update_both=0 scan_filter=32 scan_bucket=23 update_or_scan_both=1 most_update_filter=1 most_update_bucket=1
result worst probe port 2 frame 747 (64 bytes, ipv4 49.60.209.161) in burst 746 (offset 265000 ps, stagger 0 ps): 1161 ns, place 4 in line, behind all three in both phases
result worst probe lookup side: 49 L from arrival to decision, 46 L from taken, against 53 L by the steps and about 55 L carried from measurement
result worst probe bucket phase: bank A, first read after 7 L, last after 10 L; ahead of it 12 reads of 3 other lookups, 1 L held by the update engine (1 by bucket reads), 0 L by the scanner, 0 L stalled
1.25 us target met: worst probe 1161 ns
```

| Figure | 1455bbf on 49dd277 | 958eb62 |
|---|---|---|
| Probe latency, worst and mean | 1,197 and 1,127 ns | 1,161 and 1,124 ns |
| Worst probe's lookup, arrival to decision | 53 L | 49 L |
| Most cycles held by an update group in one phase | 3 L | 1 L |
| In line and held by an update group, filter and bucket phase | 211 and 135 | 118 and 92 |
| Held by the update engine or scanner in both phases | 7 | 1 |
| Probes in line behind all three others | 1,797 | 1,790 |
| Update traffic | 61,715 a second, 90.2% busy | 61,643 a second, 90.3% busy |
| Read round trip | 12 to 13 L | 12 to 13 L |

Carried to the 16 L round trip of the budget (3 L more in each phase) and with a 1 L hold in the
other phase as well, the worst probe would take about 1,161 + 7 x 11.1 = 1,239 ns, inside the
1.25 us target by about 11 ns. That figure is arithmetic, not measured. The arranged case in full,
an update pair in both phases of one probe, was again not reached, for the reason given above.
