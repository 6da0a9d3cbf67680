# Crossing FIFO write side and the stale word after a write-side reset

## Cause

At be6509f the crossing FIFO (`rtl/common/async_fifo.sv`) registered wr_ready from the read pointer
that reached the write side: a gray decode, a subtract, a compare and a mux on `wr_fire`, which
itself comes from the writer's `wr_valid`. The whole design at be6509f (synthesis stamp
5e6fdefbf676, seeds 1 to 4 below) has a ready flop at the end of the worst sram_clk path on every
seed, and a request FIFO's ready flop at the worst core_clk input on seed 2 and within 0.34 to
0.44 ns of it on the others. Seed 3, sram_clk, 6.94 ns against 6.67 ns:

```
Info:   clk-to-q  0.40  0.40 Source bank[0].return_fifo.rd_alive_sync.stage_..._TRELLIS_FF.Q
Info:      logic  0.18  1.27 Source bank[0].return_fifo.rd_alive_sync.stage_..._LUT4_D.F
Info:      logic  0.35  3.92 Source bank[0].return_fifo.rd_alive_sync.stage_..._CCU2C_S1$CCU2_COMB0.FCO
Info:      logic  0.35  5.47 Source bank[0].return_fifo.wr_fire_..._CCU2C_COUT$CCU2_COMB0.FCO
Info:      logic  0.18  6.82 Source bank[0].return_fifo.wr_fire_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  6.94 Source bank[0].return_fifo.wr_fire_LUT4_Z_D_TRELLIS_FF_Q.DI
Info: 2.54 ns logic, 4.41 ns routing
```

The start flop is the read pointer's synchronizer output, named after a net it feeds. The path holds
four decode LUTs, the subtract and compare carry chains and the final LUT, 11 to 12 cells.

## Change

Commit 31bd6ed forms both room flags from flip-flops only, in gray code, and leaves the decode
to wr_level, which nothing in the design reads:

| Signal | Before | After |
|---|---|---|
| room without a write | `wr_filled != FULL`, decode and subtract | `wr_room`: the write pointer differs from the synchronized read pointer with its two top bits inverted, and the read side is alive |
| room after a write | `wr_filled < FULL - 1` | `wr_room_after`: the same compare for `wr_pointer_gray_ahead`, a new register that holds the gray code of the pointer after one more write, or wr_ready low |
| wr_ready | `rd_alive_at_wr && !wr_hold && (wr_fire ? ... : ...)` | `!wr_hold && wr_room && (!wr_valid \|\| wr_room_after)` |

The compare uses the synchronized gray pointer in the cycle in which it arrives, as the subtract
did, so no cycle is added: free space shows at the same write edge as before, never early. The
unit test gives the same figures as at 0834c42 with the same seeds, for example 1,045 resets and
49,055 words read at 2 entries and 1,016 resets and 88,237 words at 32, and 333 and 1,000 words
per 1,000 equal clock cycles at 2 and 8 or more entries. No crossing changes in latency or
throughput on either side. The statistics crossing loses two core cycles with its guard (below).

Both flags carry keep attributes. Without them, synthesis folded wr_valid into the compares. In a
wrapper with registered ports, synthesized out of context with `synth_ecp5 -nowidelut` (not in the
repository), the logic ahead of the ready flop measured:

| Entries | Before, deepest | After, deepest | After, from wr_valid | After without keep, from wr_valid |
|---|---|---|---|---|
| 2 | 2 | 3 | 2 | 2 |
| 16 | 6, two of them carry chains | 4 | 1 | 3 |
| 32 | 6, two of them carry chains | 4 | 2 | 4 |

With wr_valid from two LUTs of logic ahead of it, the FIFO added one LUT at 2 and 16 entries and two
at 32. So wr_valid passes one or two LUTs, not always the one that was aimed for, because the
keep attribute leaves synthesis free to copy logic around the kept nets.

## Read side

rd_load is `wr_alive_at_rd && rd_stored && (!rd_valid || rd_ready)`, and rd_stored compares two
flip-flop buses, so the reader's rd_ready already passes a single LUT (measured in the same wrapper
at 16 and 32 entries) before the enable of rd_data and the read pointers. What remains is that
enable's fanout, 221 flip-flops in a request FIFO. Taking it off rd_ready without a cycle would need a
second output register and a mux on rd_data, about 211 flip-flops and 211 LUTs in each request
FIFO, so the read side was left as it is. Its worst enable arrival in the routed runs below:

| Clock, FIFO | be6509f, seeds 1 / 2 / 3 / 4 | ce7fa11, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| lookup_clk, request FIFO | 8.98 / 10.55 / 9.76 / 9.65 ns | 10.14 / 9.85 / 10.72 / 10.08 ns |
| core_clk, statistics FIFO | 6.87 / 7.40 / 7.97 / 6.99 ns | 5.87 / 6.25 / 5.50 / under 5.80 ns |
| sram_clk, command FIFO | 5.09 / 4.98 / 4.92 / 5.13 ns | 5.12 / 5.58 / 5.06 / 4.99 ns |

On seed 4 after the change a decision FIFO's enable, 5.80 ns, is the latest in core_clk. The
request FIFO's enable keeps 0.39 to 1.26 ns of the 11.11 ns lookup_clk period after the change,
most of the path being the lookup engine's own logic ahead of rd_ready.

## Whole design

`make pnr-seeds PNR_SEEDS="1 2 3" PNR_TIMEOUT=35m`, then `make pnr-top SEED=4 PNR_NO_SYNTH=1` on the
same netlist (nextpnr-ecp5 0.11.1, `--placer static --threads 1`, the committed floorplan, no
allow-fail or allow-unconstrained option), on be6509f and on ce7fa11, each from its own synthesis
(243 s, stamp 5e6fdefbf676, and 281 s, stamp 24df4c523e47). Figures in MHz, misses in bold:

| Clock | Target | be6509f s1 | s2 | s3 | s4 | ce7fa11 s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | **124.83** | 130.12 | **121.33** | **121.52** | 131.75 | **118.20** | 126.47 | 125.74 |
| lookup_clk | 90.00 | **88.16** | 91.02 | 93.54 | 93.46 | **85.59** | **85.24** | **88.66** | 93.45 |
| sram_clk | 150.01 | 158.73 | 163.05 | **144.03** | 150.51 | 183.35 | 179.08 | 183.72 | 194.55 |
| rx_clk, worst of four | 125.00 | 153.33 | 156.99 | 152.56 | 148.37 | 160.80 | 157.90 | 173.19 | 170.13 |

Seed 4 of ce7fa11 meets every clock, as seed 2 of be6509f does.

Every run reports no hold violation, every cross-domain pair stays under flow/report.py's bound,
and flow/check_sram_io.py passes. The latest arrival at any write-side ready flop of a crossing FIFO, read
from the detailed timing report (the flop found by its source line and its output, a script not in
the repository):

| Clock | be6509f, seeds 1 / 2 / 3 / 4 | ce7fa11, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| sram_clk (return FIFOs) | 6.30 / 6.13 / 6.94 / 6.64 ns, the worst input of the clock on each seed | 4.24 / 4.50 / 4.63 / 4.10 ns |
| core_clk (request FIFOs) | 7.57 / 7.68 / 7.89 / 7.89 ns | 5.31 / 5.05 / 5.14 / 5.09 ns |
| lookup_clk (command and statistics FIFOs) | 8.29 / 8.74 / 8.90 / 8.99 ns | 7.12 / 7.11 / 7.65 / 7.14 ns |

sram_clk now passes on every seed. Its worst path on seed 3 runs from the sram_rst register
through 3.00 ns of routing and `wr_fire` into the return FIFO's LUT RAM write enable (5.44 ns with
setup). No failing path of any clock ends at a FIFO ready flop.

Two clocks still miss, on paths that the FIFO does not carry. On seed 2 core_clk misses at 8.46 ns
from the host watchdog through the reset controller's phases to its request hold register
(`reset_ctrl.sv` line 174), which runs/endpoints.py groups under `crossing[3].request_fifo`
because the register is named after the FIFO net it feeds. The FIFO adds only its one LUT after
that register. lookup_clk misses on seeds 1 to 3 inside the lookup engine, from `staged_port`
to `flushed_count`, the endpoint that set it on those seeds at be6509f too (10.69 to 11.34 ns
then, 11.28 to 11.73 ns now). Synthesis maps the whole flattened design at once, and in the netlist of ce7fa11
the lookup engine and schedulers have 24 flip-flop inputs 10 LUTs deep against 8 at be6509f
(runs/lut_depth.py), with no FIFO cell among them. Whether that shift or placement alone costs the
2 to 5 MHz was not found.

Resources: 32,197 LUT4 sites in all and 18,815 flip-flops against 32,297 and 18,766 at be6509f,
51 DP16KD in both.

## The stale word after a write-side reset

`rtl/top/lookup_stats.sv` passed each sum through two registers and dropped them while the read side
was in reset, against an old entry shown for one cycle after a write-side reset. The question was
whether the FIFO itself can present such a word.

### Model

The formal tasks that start with `late_` read `tb/formal/async_fifo/sync_bits_late.sv` and
`reset_sync_late.sv` in place of the RTL synchronizers. A bit of a synchronizer's input that
changed since the falling edge of its clock may reach the first flop one edge late, so each bit
arrives one or two cycles after it changed, chosen freely per bit and per edge. A gray pointer
changes at most one bit in that half period (clock ratios up to 2:1), while the reset that clears a
pointer changes several bits at once, each of which may arrive on either edge. A reset release may
also reach a reset synchronizer an edge late. Every bound of the harness grows by that one edge.

The harness (commit 5ef10ac) now checks, at every read edge at which rd_valid is high, that rd_data
lies between the oldest word that may still be presented and the newest word accepted. That
excludes a word already taken, a word never written and, once rd_in_reset has risen after the
write side was last in reset, any word accepted before that reset. Before rd_in_reset rises a word
accepted just ahead of the reset may still arrive, as on any crossing. A cover asks for the output
register to load while no word is in flight.

### Result

The stale load happens: late_cover_depth2 reaches the cover at step 71. The pointer bits arrive on
time, while the alive bit and the write side's reset arrive an edge late, so the read side loads
the entry at its pointer, an entry already taken, at the edge at which the reset arrives. That
reset (`wr_reset_seen`, then the read side's reset synchronizer, set asynchronously) clears the
output register at the same edge, so the word is never presented. Neither synchronizer can arrive
two edges after the pointer in this model. The bounded checks find no stale, repeated or unwritten
word:

| Task | Harness | Result |
|---|---|---|
| late_bmc_depth2, 80 steps | 965a631 | pass in 792 s |
| late_bmc_depth4, 80 steps | 5ef10ac | pass in 965 s |
| late_cover_depth2 | 965a631 | every cover reached, the old-entry load at step 71, in 119 s |
| bmc_depth2, bmc_depth4, 80 steps | 5ef10ac | pass in 542 s and 656 s |
| cover_depth2, cover_depth4 | 965a631 | every cover reached, in 47 s and 48 s |
| planted faults ready_ignores_write, hold_ignored, write_open_in_far_reset, bmc_depth2 | 965a631 | fail at steps 63, 51 and 41, as at 0834c42 |
| planted fault far_reset_late (the read side takes the write side's reset through one more register), late_bmc_depth2 | 965a631 | fails at step 53 |

The harnesses of 5ef10ac and 965a631 differ only in the old-entry cover, which bmc tasks do not
read. At 5ef10ac cover_depth2 failed after 626 s because that cover was unreached in 90 steps with
plain synchronizers, so 965a631 asks for it only in the late tasks. The plain bmc tasks take about
six times as long as at 0834c42 (88 s and 112 s), from the wider words and the new assertion. With
yosys-smtbmc's `--keep-going`, given by hand, far_reset_late fails the stale-word assertion at step 75 and the tracked word's
order check at step 77, after the reset-bound assertion at step 53.

The unit test has the same models in a second build (`tb/unit/async_fifo/sync_bits_late.sv`, with
late capture of 30% of changed bits in random_ratios) and a directed test,
stale_word_after_write_reset. It resets the write side 60 times, with the reader always ready,
while every changed bit of the read side's alive and reset synchronizers is captured late:

```
unit-async-fifo: depth log2 1, late synchronizers
  stale_word_after_write_reset: 60 write-side resets with the alive bit and the reset a read edge late, 228 words read, 37 loads after a reset began, 0 stale words presented
unit-async-fifo: planted fault far_reset_late must fail
  FAIL [40618755] read side still open after a write-side reset reached it
  FAIL [40618755] presented 1404, which is not in flight (taken before, from before a reset or never written)
```

At 4 entries, as the check runs it, the fault presents 19 stale words in the directed test alone.
The same late build also passes with the FIFO of be6509f at 2 entries. So a stale or torn word
cannot be presented in this model, and the FIFO needs no change for it. Commit ce7fa11 removes the guard from lookup_stats, citing the checks, so
increments reach the host port two core cycles sooner.

### What that rests on

The word is cleared by an asynchronous set of the read side's reset synchronizer, which then clears
the output register asynchronously, both within the read cycle in which the old entry was loaded.
nextpnr times each of those nets as a register input from a clock edge, not the chain from the
synchronizer through both asynchronous arcs into the reader's logic, which must settle before the
next edge. The FIFO has relied on the same chain at every reset that comes from the far side since
9cc5c87, for words that were legitimately in the register too. A reader with a long path from
rd_valid could still take the old word if that chain and its own logic exceed one period. Gating
rd_valid with wr_alive_at_rd, as `rtl/port/frame_fifo.sv` does, would hide the word from flip-flops
alone (the alive bit falls at that same edge), at the cost of one LUT on rd_valid. That was not done.

## Checks run

At 0219047 and ce7fa11, whose RTL is the same, and the formal harness as above:

| Check | Result |
|---|---|
| check-unit-async-fifo | pass, 8 runs of 7 or 8 tests at 2, 8, 16 and 32 entries, and all four planted faults caught |
| formal-async-fifo | every task passes or reaches every cover and every planted fault fails (above), run as three make commands side by side, each with part of the task list, and late_bmc_depth4 alone by sby with the same options |
| check-lookup-stats | 61,188 passed, 0 failed |
| check-top-smoke | PASS, 306 frames, worst latency 1,038 ns, 0 lost or cut, both banks equal to the model |
| check-top-reset-smoke | PASS, 271 frames, worst latency 849 ns, 0 lost or cut |
| check-unit-top-resets | 94 passed, 0 failed, no crossing took a word while its reader was in reset, and its planted fault is caught |
| check-unit-lookup | 21 passed, 0 failed, longest lookup 48 cycles from its FIFO to its decision (limit 53) |
| check-lookup-smoke | PASS, request FIFO level at most 1 of 8, and its planted tag error fails |
| check-top-xcheck, check-lint-top | 0 errors, clean |
| pnr-seeds, seeds 1 to 3, and pnr-top on seed 4 | above |

## Not checked

- The late-capture model covers one extra edge per synchronizer and ratios up to 2:1 in the formal
  runs. It does not model the asynchronous reset chain's delay, so the last section rests on
  reasoning, not a run.
- The bounded checks cover 80 steps: power-up, a few words, and a reset with its recovery. No
  unbounded proof was run on the new tasks.
- No named top-level test other than the two smoke tests ran on ce7fa11.
- The lookup_clk regression on seeds 1 to 3 was not explained.
