# Fail-open on a drifting PLL

The PLL model of tb/models/ecp5 kept every output on its grid for 60 ns (UNLOCK_CLEAN_NS) after LOCK
fell. The lookup and SRAM resets rise 37 ns after the drop, so no run showed the lookup side on a
drifting clock (README, known issue 4). With the plusarg +pll_drift each output now stays on its grid
for two of its own periods after LOCK falls, 13.3 ns for sram_clk and the two forwarding clocks and
22.2 ns for lookup_clk, and then runs on random half periods of 1.5 to 6 ns, one in six of them a runt
of 0.15 to 0.65 ns, as the SRAM clock gate test does (tb/unit/sram_ctrl/pll_unsteady.sv). When LOCK
returns the outputs take a new common phase at the next CLKI edge. Without the plusarg the model is
unchanged.

fail_open_pll_long_drift and fail_open_pll_short_drift run fail_open_pll_long and fail_open_pll_short
with +pll_drift (`make top-test-fail_open_pll_long_drift`). They keep every check of the steady tests,
and in drift mode the check that sram_clk and the SRAM clock pins stay low starts where the drift
starts (13 ns) instead of at 60 ns. A drop longer than 2 us must set every output drifting. Each of
the four tests now also prints how many words of both banks differ from the model's image word for
word, beside check_tables, which allows filter counters above the model's after a lookup-side reset.

The runs used the top-level testbench built with Verilator 5.046 at 4906db7 on the RTL of b59536b,
seed 1, each in about 10 s of wall time. The drift mode itself was committed in 8270eb4, and 4906db7
adds only the +strict_cut watcher, which these runs leave off. A fresh build at ee0c84b, whose
testbench sources are those of 4906db7, gave the same lines. Because both drift tests take about 15 s
together, CI now runs them as check-top-pll-drift after check-top-smoke, which passed once by itself
(15 s) and has not yet run inside a full `make test`.

## Results

| Test | Result | Bypass after the drop | First frame of a key in the table, ports 0 to 3 | Banks |
|---|---|---|---|---|
| fail_open_pll_long | pass | 29 ns | 677, 5,357, 925 and 2,565 ns | equal to the model's image, 0 words differ |
| fail_open_pll_long_drift | pass | 29 ns | 677, 5,357, 925 and 2,565 ns | equal to the model's image, 0 words differ |
| fail_open_pll_short | pass | 29 ns | 677, 5,357, 925 and 2,565 ns | equal to the model's image, 0 words differ |
| fail_open_pll_short_drift | pass | 29 ns | 677, 5,357, 925 and 2,565 ns | equal to the model's image, 0 words differ |

Every run fails open well inside the 1 ms limit. In all four, request_hold rose 21 ns after the drop
and lookup_rst and sram_rst together 37 ns after it. After the long drop both resets ended 115 ns
after LOCK returned. The first frame after enforcement resumed was forwarded with 820 ns of latency in
both long runs, and the worst latency of each run was 901 ns.

Lines from fail_open_pll_long_drift:

```
[40868 ns] fail_open_pll_long: pll_long: LOCK low for 30000 ns, PLL outputs drifting two periods after the drop
[47868 ns] fail_open_pll_long: fail_open cause=pll_long bypass_ns=29 first_frame_ns port0=677 port1=5357 port2=925 port3=2565
[70868 ns] fail_open_pll_long: pll_long: sram_clk and the SRAM clock pins gated from 13 ns after the drop until it ended
[70868 ns] fail_open_pll_long: pll_long: PLL outputs drift from 13332 ps (sram_clk) and 22220 ps (lookup_clk) after the drop: CLKOP 4685 pulses (1428 runts) CLKOS 4741 pulses (1466 runts) CLKOS2 4694 pulses (1422 runts) CLKOS3 4703 pulses (1476 runts)
[70868 ns] fail_open_pll_long: pll_long: lookup_clk gave 3 drifting pulses before lookup_rst rose 37 ns after the drop
[168000 ns] fail_open_pll_long: tables after pll_long: both banks equal the model's image
[168059 ns] fail_open_pll_long: tables after pll_long: 0 words differ from the model's image word for word
PASS fail_open_pll_long
```

The lookup side therefore took 3 pulses of a drifting lookup_clk between 22 ns and 37 ns after the
drop, and its reset and the skipped REBUILD left both banks equal to the model's image. sram_clk is
gated within one of its periods of the drop, before its drift starts, and no runt reached sram_clk or
the SRAM clock pins in any run (the runt check of every test).

## Checks seen to fail in drift mode

The planted faults of the fail-open tests were run once each on fail_open_pll_long with +pll_drift:

| Plusarg | Result |
|---|---|
| +plant=fail_open_limit | fail, 4 errors: "the first frame of a key in the table left port 0 677 ns after the fault, above 100 ns", and ports 1 to 3 |
| +plant=reset_released | fail, 1 error: "lookup_rst was low in 3 core cycles and sram_rst in 0" |
| +plant=rebuild_cleared | fail, 2 errors: REBUILD_NEEDED reads 0 after FAULT_CLEAR, ENFORCE_ON left bypass before a REBUILD |

## Shared LOCK sequence check

The check of the sequence that a lost lock starts (request_hold, then lookup_rst and sram_rst together
within 40 ns, bypass within 24 ns) was written out twice, in tb/top/top_units_tb.sv and
tb/unit/top_resets/top_resets_tb.sv. It now lives once in tb/common/lock_sequence_check.svh, included
by both (989ba44). Both benches give the same results as before:

| Run | Result |
|---|---|
| check-top-units | 0 errors in Icarus and in Verilator; "lock low: request_hold rises 20.0 ns and lookup_rst 36.0 ns after LOCK fell, 2 core cycles apart" |
| check-unit-top-resets | 102 passed, 0 failed, and its planted fault caught |

The reset controller of check-unit-top-resets' planted fault (no hold before a lookup-side reset) was
also run once under top_units_tb in Icarus, by hand. Each bench then fails exactly its two LOCK
sequence checks, and top_units_tb nothing else:

```
FAIL at 9660000 ns: lock low: request_hold rises -9580.0 ns and lookup_rst 36.0 ns after LOCK fell, 2 core cycles apart
FAIL at 10092000 ns: a 2 ns LOCK drop: request_hold rises -10013.3 ns and lookup_rst 34.7 ns after LOCK fell, 2 core cycles apart
2 errors
```

The top-level testbench keeps a check of its own (check_lock_sequence in tb/top/top_tests_faults.svh).
It times the rises in picoseconds with the top bench's own fail and note, and it requires only that
request_hold come first, not the two core cycles between the hold and the resets, so it was left as
it is.

## Limits of these runs

- fail_open_pll_short_drift shows no drift. LOCK is low for one core cycle (8 ns), shorter than two
  periods of any output, so the drop ends before any output leaves its grid (0 pulses on each). Its
  figures equal those of the steady run, and it stays in the list so that a change of the drift's
  start shows there.
- The REBUILD is skipped by depositing REBUILD_NEEDED as 0, as in the steady tests, so "both banks
  equal the model's image" is checked after the lookup side's reset and the replayed operation, not
  after a real REBUILD. rebuild_full, which runs the real REBUILD after a 20 us LOCK drop, was not run
  with +pll_drift (it takes about 3.5 h).
- Verilator has no setup or hold model, so a runt only adds or removes clock edges in the lookup
  side. A register torn by a runt in the device is not shown by these runs.
- The check that every output drifts during a long drop was not seen to fail.
- Only seed 1 was run.
