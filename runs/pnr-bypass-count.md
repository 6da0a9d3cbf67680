# Whole design after the BYPASS_RELEASED mend, seeds 1 to 4

049d940 changes the hold queue so that a frame stamped as arriving in bypass never counts in
BYPASS_RELEASED (doc/interface.rst, Statistics). The change adds one flip-flop per hold queue, but
the design had been laid out, so `make pnr-seeds` placed and routed the whole design again, each
run from an empty build folder in a clean clone of the commit named.

## First run, at 049d940

Seed 3 missed core_clk at 119.90 MHz. The other clocks met on every seed, with no hold violation,
every cross-domain pair inside its bound and flow/check_sram_io.py passing.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125 | 126.34 | 137.67 | 119.90 | 134.72 |
| lookup_clk | 90 | 107.71 | 107.00 | 96.99 | 108.28 |
| sram_clk | 150 | 205.00 | 208.86 | 213.95 | 210.84 |
| rx_clk, worst of four | 125 | 165.65 | 172.50 | 181.82 | 150.81 |
| router1 time (s) | | 212 | 265 | 199 | 244 |

Seed 3's worst path ran inside the report builder, from position through the merge stage's
ready into finish and back to position's clock enable, across three hops of the die:

```
Info:   clk-to-q  0.40  0.40 Source builder.position_TRELLIS_FF_Q_3.Q
Info:    routing  1.96  2.36 Net builder.position[2] (80,68) -> (47,68)
Info:    routing  2.76  5.29 Net builder.position_..._LUT4_B_Z[2] (47,68) -> (98,60)
Info:      logic  0.18  5.47 Source builder.finish_LUT4_Z.F
Info:    routing  1.66  7.13 Net builder.finish (98,60) -> (79,68)
Info:      setup  0.00  8.34 Source builder.position_..._TRELLIS_FF_CE.CE
Info: 1.12 ns logic, 7.22 ns routing
```

On seeds 1, 2 and 4 the worst path began at the builder's frame buffer, read without its block
RAM output register (4.10 ns clock-to-out) into the merge stage and the MAC's decode, the path
that kept 1.2% in hand on seed 1 at 198471a (runs/pnr-report-path.md).

## Fix

1c00aee registers the trailer's write, which ends the frame a cycle later, so the merge stage's
ready reaches only position's enable and that flop. It also reads the frame buffer, now two
instantiated DP16KD written a byte at a time with byte enables, through their output registers.
Every clock met on every seed, core_clk at 144.24, 139.26, 146.93 and 140.61 MHz, but the read
took one cycle more for each of data words 1 to 7, and report_smoke failed: the MAC starts its
preamble on the metadata word and must have each data word staged before it sends the one ahead
of it, so the first report frame sent to an idle MAC underran after its first data word, its
report frames were lost and the forwarded frames behind them were cut. check-unit-report and
check-unit-report-rules passed on that RTL, because their merge stand-in has no MAC.

77a5827 keeps the output registers and makes the read latch and the output register a two-word
prefetch that advances with each word written, so every word keeps the cadence of the one-cycle
fetch before the change. Outside SEND both registers load row 8, which is never written, so the
metadata, sequence and trailer words carry zero from the buffer. A mask of those words cost
63 LUT4 and broke the confirm engine's bar (4,295 LUT sites against 4,274), so it was dropped.

## Run at 77a5827

Every clock is met on every seed with no hold violation, every cross-domain pair is inside its
bound (the tightest is lookup_clk to sram_clk, 4.04 to 4.22 ns against 6.67), and
flow/check_sram_io.py passes for both SRAM banks and the four QSPI pins on every seed. Each seed
took about 8 minutes after a 119 s synthesis.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125 | 133.49 | 138.37 | 127.37 | 136.28 |
| lookup_clk | 90 | 97.72 | 104.98 | 105.97 | 100.23 |
| sram_clk | 150 | 226.24 | 218.01 | 206.95 | 211.91 |
| rx_clk, worst of four | 125 | 147.51 | 149.19 | 153.80 | 144.22 |
| router1 time (s) | | 184 | 174 | 194 | 170 |

Seed 1 placed 34,773 TRELLIS_COMB, 19,813 flip-flops and 64 DP16KD. runs/pnr-bypass-count-s1.png
shows its placement. The report path no longer starts a worst core_clk path. On seeds 1 and 3
the worst path is port 0's hold queue, from its release state through take and advance into its
word stage, nine LUTs (7.85 ns on seed 3, 5.84 ns of it routing), on seed 2 port 2's hold queue
from the receive FIFO's control byte into its sequence compare, and on seed 4 the lookup
status's stale-second compare.

## Units and size at 77a5827

| Check | Result |
|---|---|
| check-report-size | confirm engine 4,239 of 4,274 LUT sites and 1,730 of 1,734 flip-flops, transmit path 1,505 of 1,529 and 972 of 1,041 with 9 DP16KD, host_port 4,024 LUT sites and 3,040 flip-flops |
| make pnr-report-builder, seeds 1 to 4 | 207.38, 219.35, 216.40 and 205.55 MHz against 166 |
| make pnr-port-tx, seeds 1 to 4 (port_tx with its default REPORT_MERGE off) | 175.72, 178.64, 182.15 and 175.72 MHz against 166 |
| check-unit-report, check-unit-report-rules, check-lint-report | pass |

## Report tests at 77a5827

The testbench of 77a5827 ran each report test alone with `make top-test-NAME`.

| Test | Result |
|---|---|
| report_smoke | pass, CONFIRMED +212 = 179 records sent + 33 lost, 90 report frames, worst frame 1,564 ns |
| report_latency | pass, worst 64-byte frame 1,720 ns, records sent plus lost equal to CONFIRMED (3,600) |
| report_resets | pass, worst frame 1,428 ns |
| report_mode_changes | pass, 47 report frames with 91 records |
| report_timestamps | pass, 326 records sent in 163 report frames, CONFIRMED +376 |
| report_partial_load | pass, 634,058 report frames a second, identity exact over 10 ms |
| smoke, reset_smoke | pass |

## Not run

The long tests, coverage, the netlist smoke test, the line-rate runs with reports on and the
bitstream were not run on 77a5827. The builder's block RAM model lives in
rtl/report/report_builder.sv, so the netlist smoke test still cannot simulate the builder.
