# Release target and its summary check

`make release` runs every full-size run of a release as its own job, side by side within the cores and
memory it is given, and ends with one summary in build/release/summary.md. The scheduler is
scripts/release.py. It reads the list of top-level tests, their time limits and the out-of-context bars
from the make files at run time (`make release-items`), so a test added to TOP_TB_TESTS joins the
release without an edit. Each job gets its own log, status file (exit, start, end, wall time and
whether it timed out) and a copy of the files its figures come from, under build/release/. A file
left by an earlier run is never copied. The summary records the commit and fails when `git status`
lists any file at the start, because a release needs a clean checkout.

## Dry run of the full release

`make release-dry-run` at 9d1efad lists 57 jobs on 15 cores and 44 GiB: the testbench build, 37
top-level tests, synthesis, seeds 1 to 4, the bitstream, six units out of context, coverage, the
netlist smoke test, the four-state run, both Murphi runs, the studies and the FIFO proofs. It plans
them with the expected times of the earlier runs (columns: cores, GiB, expected time, planned start,
time-out) and prints, in part:

```
  top-tb-build                                   4     8     20 m      0 m     50 m  make build/top_tb/sim/Vtop_tb TOP_TB_JOBS=4
  formal-async-fifo                              1     4     75 m      0 m    150 m  make formal-async-fifo
  ...
  top-test-rebuild_full                          1     1    209 m     20 m    627 m  make -o build/top_tb/sim/Vtop_tb top-test-rebuild_full
release: expected wall time 229 min (3.8 h), at most 15 cores and 36 GiB taken at once
```

The testbench is built once, and every test job runs `make -o build/top_tb/sim/Vtop_tb top-test-NAME`,
so no test can start a second build in build/top_tb. rebuild_full is the first job to start once the
build ends, because jobs are ordered by the longest expected chain behind them. The bitstream job
runs only after pnr-seed-1 has passed and must show `pnr-s1: inputs unchanged`, or the summary fails
it as routed again. The studies run into build/release/model-studies.md through `make
release-studies`, so a release never rewrites runs/model-studies.md. The summary compares the new
record with the committed one, and it fails if any file of the checkout changed during the run.

## Short items through the scheduler

`make release RELEASE_CORES=2 RELEASE_ONLY="top-tb-build synth pnr-seed-1 bit pnr-host model studies
top-xcheck top-test-link_drop_drain formal-async-fifo"` ran on 135198e, whose RTL is that of 958eb62, with
other work on the machine, in 60.7 min of wall time, and ended
`release: PASS for the 10 items run, not a full release`.

| Job | Wall | Figures in the summary |
|---|---|---|
| synth | 4.4 min | 32,066 LUT4 in total, 19,165 flip-flops, 51 DP16KD (stamp 163e923bedae) |
| pnr-seed-1 | 20.1 min | core_clk 135.65, lookup_clk 98.50, sram_clk 172.35 MHz, rx_clk 161.58 MHz at worst, no hold violation, 18 of 18 crossings within their bound, SRAM I/O met (stamp 2aa5a006fd0b) |
| bit | 0.1 min | seed 1 kept, packed (stamp 571cc95a4c97) |
| pnr-host | 1.4 min | core_clk 180.86 MHz against 166 |
| top-xcheck | 0.1 min | none of 41 control outputs unknown |
| model | 4.4 min | 2,038,240 states in 84 s and 1,645,204 states in 139 s, each under 300 s |
| studies | 1.9 min | false positives 0.0433% to 0.0722%, worst churn sample 0.1000%, 666,765 updates a second, same figures as runs/model-studies.md |
| formal-async-fifo | 60.7 min | seven tasks pass (42 to 998 s), four planted faults caught |
| top-test-link_drop_drain | 0.1 min | PASS |

The figures of seed 1, the studies and the models equal those of the earlier records of 958eb62. The
testbench was already built, so top-tb-build took no time. On the same checkout, outside the
scheduler, latency_worst passed in about 6.4 min (worst probe 1,161 ns), runt_flood in about 3.6 min
(102,150 operations a second), fail_open_watchdog in seconds (bypass 8 ns, every port within
1,623 ns) and `make model-faults` in 18 min (18 of 18 switches caught). Their logs joined the good
set below.

## Units out of context through the scheduler

`make release RELEASE_CORES=2 RELEASE_ONLY="pnr-sram pnr-port-tx pnr-lookup pnr-port-rx pnr-update"`
ran on 7503a78 in 7.9 min and ended `release: PASS for the 5 items run, not a full release`. Seed 1
gives the figures of the earlier records of these units.

| Job | Wall | Figures in the summary, against the bar of its make file |
|---|---|---|
| pnr-lookup | 4.8 min | lookup_clk 123.08 MHz against 120 |
| pnr-port-rx | 0.7 min | core_clk 177.65 and rx_clk 205.17 MHz against 166 |
| pnr-port-tx | 0.3 min | rgmii_txc 175.38 MHz against 166 |
| pnr-sram | 0.1 min | sram_clk 403.88 and forward_clk 931.10 MHz against 200 |
| pnr-update | 2.0 min | lookup_clk 128.06 MHz against 120 |

nextpnr ran pnr-lookup with 15 threads, since its make target gives no `--threads`. It used about two
cores for the first half minute and one core after that, so each of these jobs holds two cores.

## Line-rate logs

A run of line_rate_min and line_rate_mix at 7a7b103, the commit that added them, had left its make
output in the build folder of that work on this machine. The summary reads both. line_rate_min passes
every bar of its figure lines (5,952,925 lookups a second against 0.999 of the 5,952,941 offered,
worst 64-byte frame 1,003 ns, 102,062 operations a second, 0.0737% of clean keys reaching the exact
table, 21.8 million SRAM accesses a second in each bank, every hold queue and request FIFO within its
capacity). line_rate_mix fails on its own FAIL line and on the gap bar of the mix phase, where no
port shrank its gap. Both tests also print the flood's `result aging` line, which is not part of the
fixed interface, and the summary accepts it in its own form. The first log joined the good set and
the second serves as a broken input.

## The summary's own check

`make check-release-summary` (in `make test` through `CHECKS += release-summary`) runs the summary on
tests/cases/release/good (21 items), which must pass, and on 70 broken copies, each of which must end
with `release: FAIL` and name its reason, with nothing on stderr. The broken copies cover a removed
report, log, manifest and status, truncated logs, FAIL and ERROR lines, missing and reordered result
lines, unparsed figures, every bar of the line-rate figure lines, a clock under its bar and one with an
eased constraint, a hold violation, a crossing over its bound, a unit under its out-of-context bar, with
a clock missing or with a hold violation, a second routing of seed 1, a slow Murphi model, a missed
fault switch and a missed FIFO fault, a time-out, a non-zero exit, a stale file, a dirty tree, a run cut
short and the real line_rate_mix log above. It takes 9 s:

```
release-summary: good set passes: release: PASS for the 21 items run, not a full release
release-summary: clock-under-bar fails as it must (lookup_clk: 89.50 MHz against 90 MHz)
release-summary: bit-routed-again fails as it must (routed seed 1: routed again)
release-summary: 70 broken copies, 0 failures
```

A crash of the summary prints its traceback and ends with `release: FAIL, the summary crashed` and
exit 3, which the check counts as a failure even where a broken copy was expected to fail. The check
was seen to fail twice, each time on a copy of the checkout at 11529da made with `git archive`:

| Copy | Result of `make check-release-summary` |
|---|---|
| as committed | 64 broken copies, 0 failures, exit 0 |
| `raise RuntimeError` planted at the start of the synthesis parser | the good set and 63 broken copies end with exit 3 (only removed-manifest stops before the parser), 64 failures, make exits 2 |
| LATENCY_LIMIT_NS raised from 2000 to 2500 | latency-over-limit and latency-64-over-limit pass, 2 failures, make exits 2 |

## Not run or not checked

The full `make release` was not run, so the dry run's 229 min is a plan from earlier wall times, not a
measurement. Seeds 2 to 4, coverage and the netlist smoke test did not run through the scheduler, and
their good-set logs are absent (tests/cases/release/README.md). The table of the planted crash was made
with the good set of 16 items and 64 broken copies, before the units out of context joined it. The good
set's line_rate_mix log is written from the fixed interface of the figure lines, because the only real
one failed. The summary requires every line of that interface in every phase, with hold_queue,
request_fifo and gap for each of the four ports and sram for both banks, as the run at 7a7b103 prints
them. The expected times of line_rate_min, line_rate_mix and the two drift tests are allowances. The
memory shares are estimates except that of a top-level test, whose process held about 0.2 GiB. The
summary fails a unit out of context on any hold violation in its nextpnr log, read with flow/report.py,
which is stricter than the make targets of pnr-lookup, pnr-sram and pnr-update. Every unit showed none.

## Partial run through the scheduler at a5629f3

`make release RELEASE_CORES=8 RELEASE_ONLY="top-tb-build top-xcheck top-test-..."` ran on a fresh clone
of a5629f3 with an empty build folder: the testbench build, the four-state run and the 41 named
top-level tests other than rebuild_full, power_up_clear, aging_stale and the two line-rate runs. The
41 jobs took 10.2 min of wall time on 8 cores, and every one of them ended with exit 0 and its PASS
line. The summary still failed five of them:

```
- top-test-fail_open_pll_long_drift: PASS fail_open_pll_long
- top-test-fail_open_pll_long_drift: frame tallies for ports [], expected 0 to 3
...
release: FAIL, 10 problems in 41 items
```

The drifting-PLL and strict-cut tests run their base test with a plusarg, so the testbench prints its
notes and its PASS line under the base name, and the summary looked for the variant's name. `make
release-items` now prints the name that each test runs as (TOP_TB_RUNS_AS_ in mk/top_tb.mk), and the
summary reads the log under it. On a copy of that run's folder with the names added to its manifest,
the same logs give `release: PASS for the 41 items run, not a full release`, with the drifting-PLL runs
at 417 and 337 frames in and none lost, and the strict-cut runs at 888, 282 and 370. The broken-copy
check passes again (70 broken copies, 0 failures). No broken copy of a variant test was added to the
cases.
