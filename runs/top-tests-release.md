# Named top-level tests at 958eb62

The top-level testbench was built from 958eb62 with Verilator 5.046 (`make
build/top_tb/sim/Vtop_tb TOP_TB_JOBS=10`), and every named test of mk/top_tb.mk was run with seed 1,
each in its own process. All 37 pass. The 34 shorter tests ran with `make -k -j4 top-test-NAME ...` in 13 min of
wall time, side by side with the three long runs and the place-and-route seeds of the same commit.
Every test runs under the testbench's checker of transfers into a domain in reset and its check of
return words written into a full return FIFO.

| Test | Result | Simulated | Figures |
|---|---|---|---|
| smoke | pass | 291 us | 302 frames, worst 1,011 ns |
| latency_behind_long | pass | 138 us | 64-byte frames behind 1,518- and 2,048-byte frames, worst 878 ns |
| link_drop_midtraffic | pass | 164 us | |
| ttl_wrap | pass | 139 us | |
| ttl_rejected | pass | 138 us | |
| age_delete_vs_refresh | pass | 303 us | |
| domain_reset_each | pass | 419 us | bypass 0 ns after the lookup and SRAM resets, 29 ns after the one-cycle LOCK drop |
| parity_update_saturates | pass | 157 us | |
| entry_word_order | pass | 235 us | |
| rebuild_enforcing | pass | 79 us | |
| decision_timeout | pass | 242 us | bypass 32,693 ns after the hold, lookup reset pulsed for 255 ns |
| request_hold | pass | 91 us | |
| reset_before_completion | pass | 380 us | |
| lookup_straddles_ack | pass | 64 us | |
| reset_during_move | pass | 910 us | |
| lookup_straddles_move | pass | 124 us | |
| link_drop_stale_return | pass | 235 us | |
| link_drop_drain | pass | 62 us | |
| scanner_never_writes | pass | 184 us | |
| reset_between_bank_writes | pass | 1,344 us | |
| fail_open_pll_long | pass | 169 us | request_hold, then both resets together; bypass 29 ns, first frame on every port within 5,357 ns |
| fail_open_pll_short | pass | 145 us | bypass 29 ns, first frame on every port within 5,357 ns |
| fail_open_lookup_clock | pass | 174 us | bypass 4,109 ns, first frame on every port within 8,477 ns |
| fail_open_sram_clock | pass | 174 us | bypass 4,045 ns, first frame on every port within 8,413 ns |
| fail_open_watchdog | pass | 203 us | bypass 8 ns, first frame on every port within 1,623 ns |
| rx_clock_stop | pass | 182 us | |
| reset_smoke | pass | 167 us | bypass 31 ns after a lookup reset with a request offered |
| reset_during_move_locked | pass | 910 us | |
| reset_between_bank_writes_locked | pass | 1,344 us | |
| statistics | pass | 2,110 us | 86 of 86 counters as counted after the bypass |
| registers | pass | 1,664 us | |
| entry_bit_flips | pass | 5,097 us | 197 64-byte frames, worst 1,120 ns |
| runt_flood | pass | 4,071 us | 64-byte probes worst 1,157 ns, mean 1,044 ns; 102,150 operations a second through the pins; most 5 words waiting in a return FIFO; request FIFO level at most 1 |
| latency_worst | pass | 6,897 us | worst probe 1,161 ns, mean 1,124 ns (runs/latency-worst.md) |
| power_up_clear | pass | 93.2 ms | 81 min 11 s of wall time; the real power-up clear over both banks filled with random words, then CLEAR; both banks hold the empty image; a frame forwarded on every port, worst 817 ns |
| aging_stale | pass | 80.4 ms | 68 min 49 s of wall time; ENFORCE_ON taken at 4,194,303 s without a complete aging pass and ignored at 4,194,304 s and after a device reset; CLEAR over both banks, then enforcement again; both banks equal the model's image |
| rebuild_full | pass | 242.4 ms | 209 min of wall time; the real power-up clear, a LOCK drop during an insert and the real REBUILD (193,035 us) with nothing deposited; both banks equal the model's image (runs/top-rebuild-full.md) |

The fail-open figures run from the fault to bypass at the pins and to the first frame forwarded
unfiltered on each port. Each is far inside the 1 ms limit.

## Coverage and the netlist

`make top-coverage TOP_TB_JOBS=8` on 958eb62 ran the 32 named tests other than the three long ones
and the two runs with locked PLL phases, each with its own plusargs and time limit, and every one
passed. Line coverage of the RTL is 3,033 of 3,184 lines, 95.3%, against the release bar of 90%, in
22 min of wall time. Files below 90%:

| File | Lines | Coverage |
|---|---|---|
| rtl/lookup/update_issue.sv | 42 of 61 | 68.9% |
| rtl/top/lookup_control.sv | 19 of 24 | 79.2% |
| rtl/lookup/update_engine.sv | 636 of 738 | 86.2% |
| rtl/top/lookup_stats.sv | 33 of 38 | 86.8% |

On 49dd277, before latency_worst joined the list, the same target gave 3,011 of 3,184 lines (94.6%).

`make top-netlist-smoke` on 958eb62 synthesized the design with the flow's script, built the netlist
with Verilator and ran the smoke test on it (40 frames a port, 8 operations), which passed in 29 min
of wall time: 160 frames, none lost or cut, worst 870 ns, both banks equal to the model's image.
It passed on 49dd277 as well.

## Earlier runs of the same session of work

- At 4791900 (the RTL of 396fda8), the 33 shorter named tests of that tree passed with
  `make -k -j6`, in about 8 min. A rebuild_full started there was stopped without a verdict once the
  PLL unlock change made that RTL obsolete.
- At 49dd277, power_up_clear passed in 84 min 34 s and aging_stale in 74 min 19 s, with the same
  figures as at 958eb62, and rebuild_full passed in 218 min (runs/top-rebuild-full.md).
