# Whole design with a reset flop per SRAM bank at ff5e141: every clock met on seeds 1 to 4

At 958eb62 one flop, the last stage of sram_reset_sync in rtl/top/reset_ctrl.sv, drove the SRAM
reset of both banks: both controllers and the sram_clk side of both banks' command and return
FIFOs. Those loads sit at the bank pins on the right and top edges, so wherever the flop was
placed one bank was far from it. The reset also enters sram_clk logic through gates, because
sram_ctrl holds ret_valid and cmd_ready low while it is asserted, so the return FIFO's write
enable and the command FIFO's read load are each two LUTs behind the flop. On seed 1 the worst
sram_clk path ran from that flop into bank B's return FIFO (5.80 ns, runs/pnr-unlock-sequence.md).

## Fix

The SRAM reset synchronizer now has two shared stages and ends in three kept flops: one for each
bank (sram_bank_rst[0] for bank A, sram_bank_rst[1] for bank B) and sram_rst for the lookup reset
and the fault monitor. Each is set asynchronously by the second stage and cleared at the next
sram_clk edge after it falls. All three therefore assert together, with or without a running
clock, and release at the same edge, three sram_clk edges after the request falls as before.
lookup_rst is held by sram_rst, which is released at the same edge as both bank flops, so the
lookup side never leaves reset while either bank is in it. shun_top passes each bank its own
flop, and lookup_crossings takes them on a new port, sram_bank_rst. Its sram_rst port, which
resets both banks' FIFOs, stays for the lookup unit testbench, and shun_top ties it low.

One synchronizer with a flop per user was chosen over one synchronizer per bank. Two synchronizers
resolve their first stages separately and can release the banks one sram_clk cycle apart. The
shared stages give one release edge, keep the release three edges after the request, and keep the
reset plan at 12 synchronizers.

Synthesis keeps all three flops. In the netlist of ff5e141, three TRELLIS_FF take resets.sram_stage
on LSR: resets.sram_bank[0].bank_rst, resets.sram_bank[1].bank_rst and the sram_rst flop, which
Yosys names faults.domain_reset_LUT4_Z_C_TRELLIS_FF_Q after the net that it feeds. Each carries
keep, so opt_merge cannot join them.

Against 958eb62 (22,710 LUT4 and 19,165 TRELLIS_FF), synthesis gives 56 more LUT4 and 40 more
flip-flops, 24 of them in sram_clk and 16 in lookup_clk, with no change in core_clk or the receive
clocks. The reset itself adds two flops. The rest most likely come from the two banks' crossing
FIFOs, whose reset logic Yosys could merge while both took the same reset. That was not traced
cell by cell, because Yosys names most flops after the nets that they feed.

## First attempt at 7558ee9

The first version kept the third stage once per bank, set by the request and clocked from the second
stage, and formed sram_rst as the OR of the two bank flops. It made sram_clk worse on three seeds
(163.03, 171.32 and 156.57 MHz on seeds 2 to 4). On every seed both bank flops were placed within
six tiles of the shared stages near bank A's edge, in one slice at X108/Y52 on seed 1. Each bank
flop also drove the OR gates of the lookup reset and the fault flag in the reset controller. Its net
therefore spanned the die wherever the flop was placed, and its inputs from the shared stages and
the request kept it beside them. Every seed's worst sram_clk path ran from bank B's flop into bank
B's return FIFO:

```
sram_clk: 5.75 ns, 4.73 ns of it routing, 2 logic steps          (seed 1 at 7558ee9)
  routing    3.48  resets.sram_bank[1].bank_rst_TRELLIS_FF_Q (108, 52) -> crossings.bank[1].return_fifo.wr_fire_LUT4_Z.B (85, 7)
  routing    0.63  ... -> crossings.bank[1].return_fifo.storage.0.10$DPRAM_COMB3.WRE (79, 9)
```

At ff5e141 a bank flop has no load outside its own bank and no input but the second stage.

## Results

`make pnr-seeds PNR_TIMEOUT=60m` ran on ff5e141 (nextpnr-ecp5 0.11.1, `--placer static --threads 1`,
no region constraint, no allow-fail or allow-unconstrained option), beside the long top-level runs
of other work on the same machine. Synthesis took 247 s (stamp 01f802510901: 22,766 LUT4, 2,017
CCU2C, 887 TRELLIS_DPR16X4, 19,205 TRELLIS_FF, 51 DP16KD), and the seeds 976 to 1,974 s. The
router stalled on seeds 1 and 2 for about 17 and 15 minutes (up to 448 s per 1,000 iterations,
against about 1 s) and recovered without intervention. After packing, every seed uses 33,748
TRELLIS_COMB and 19,133 TRELLIS_FF of 83,640.

| Clock (MHz) | Target | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 958eb62 | 135.65 | 137.74 | 140.08 | 146.58 |
| | | 7558ee9 | 146.56 | 139.47 | 140.21 | 145.29 |
| | | ff5e141 | 125.11 | 137.84 | 135.41 | 140.77 |
| lookup_clk | 90.00 | 958eb62 | 98.50 | 96.66 | 111.01 | 105.03 |
| | | 7558ee9 | 105.24 | 97.96 | 97.54 | 95.55 |
| | | ff5e141 | 97.78 | 99.08 | 100.13 | 103.68 |
| sram_clk | 150.01 | 958eb62 | 172.35 | 190.08 | 173.67 | 206.40 |
| | | 7558ee9 | 173.97 | 163.03 | 171.32 | 156.57 |
| | | ff5e141 | 210.26 | 206.14 | 215.94 | 206.23 |
| rx_clk, worst of four | 125.00 | 958eb62 | 161.58 | 155.74 | 162.92 | 167.08 |
| | | 7558ee9 | 154.46 | 164.93 | 150.42 | 154.85 |
| | | ff5e141 | 147.15 | 163.16 | 154.75 | 165.37 |
| forward_clk, worse of two | 150.01 | 958eb62 | 557.41 | 561.48 | 561.48 | 561.48 |
| | | 7558ee9 | 557.41 | 561.48 | 564.97 | 561.48 |
| | | ff5e141 | 490.20 | 557.41 | 521.10 | 490.20 |
| sram_clk_free | 150.01 | 7558ee9 | 408.16 | 463.82 | 408.16 | 408.16 |
| | | ff5e141 | 399.04 | 411.18 | 463.82 | 408.16 |

Every seed meets every clock with no hold violation, and no cross-domain pair exceeds its bound.
sram_clk gains 16 to 42 MHz on seeds 1 to 3 and holds on seed 4, and its smallest margin grows
from 15% to 37%. The smallest margin on lookup_clk is 8.6% (97.78 MHz on seed 1), against 7.4%
at 958eb62.

core_clk on seed 1 falls to 125.11 MHz, a margin of 0.09%. Its worst path runs in the host port,
which this change does not touch: from a register decode flop through the status FIFO and read
select logic (7.99 ns, 5.98 ns of it routing, 9 LUTs, X92 to X111, Y50 to Y56). The same path is
the worst core_clk path of seeds 2 and 3 (7.26 and 7.39 ns). The other three seeds keep 8% or
more on core_clk.

flow/check_sram_io.py passes on all four seeds. On seed 1 the DQ routes take 0.91 to 1.53 ns in bank
A and 1.17 to 1.78 ns in bank B, sram_clk reaches the forwarding clocks in 1.92 and 1.85 ns against
2.93 and 2.66 ns, and the gate enable takes 1.23 ns against 2.43 ns. The gate enable takes 1.11 to
1.31 ns on the other seeds.

`ecppack --compress`, the command of `make bit`, packed the bitstream from seed 1's routed
configuration in 3 s (933,335 bytes). It is not committed. It was run by hand, because `make bit
SEED=1` at ba01ece, whose RTL differs from ff5e141 only in comments, began a new synthesis, as the
synthesis stage hashes its source files whole.

## Worst sram_clk paths

The paths were read with runs/worst_path.py from each seed's report.json and routed.json. The
script stops with an error on a clock that has no path to itself or a cell pattern that matches
nothing, as it did when given the clock name nosuch.

| Seed | 958eb62 | 7558ee9 | ff5e141 |
|---|---|---|---|
| 1 | 5.80 ns, the shared reset flop, placed by bank A, into bank B's return FIFO | 5.75 ns, bank B's flop (X108/Y52) into bank B's return FIFO write enable, 2 LUTs, 4.73 ns routing | 4.76 ns, bank A's return FIFO room flag from its own pointer flops, 5 LUTs, 3.46 ns routing |
| 2 | 5.26 ns, path not recorded | 6.13 ns, as seed 1, 5.11 ns routing | 4.85 ns, bank A's flop (X90/Y54) into bank A's return FIFO write enable, 2 LUTs, 3.83 ns routing |
| 3 | 5.76 ns, path not recorded | 5.84 ns, as seed 1, 4.82 ns routing | 4.63 ns, bank A's flop (X84/Y52) into bank A's command FIFO output register enable, 2 LUTs, 3.88 ns routing |
| 4 | 4.85 ns, path not recorded | 6.39 ns, as seed 1, 5.37 ns routing | 4.85 ns, bank B's return FIFO ready flag from its write pointer, 5 LUTs, 3.37 ns routing |

```
sram_clk: 4.85 ns, 3.83 ns of it routing, 2 logic steps          (seed 2 at ff5e141)
  routing    2.09  resets.sram_bank[0].bank_rst_TRELLIS_FF_Q (90, 54) -> crossings.bank[0].return_fifo.wr_fire_LUT4_Z.B (122, 47)
  routing    1.01  ... -> ...wr_pointer_gray_ahead_..._LUT4_Z.D (123, 40)
  routing    0.73  ... -> crossings.bank[0].return_fifo.storage.0.13$DPRAM_COMB3.WRE (124, 44)
```

No path crosses from one bank to the other. On seeds 1 and 4 the reset is off the worst path. The
bank flops do not reach their banks, though. On every seed they sit between the shared stages and
their loads, about 20 to 45 tiles from them (seed 1: shared stage at X87/Y55, bank A's flop at
X93/Y47 with its loads at X111 to X123, bank B's at X81/Y47 with its loads at Y4 to Y13). The flop's
input net and output net together are equally long anywhere along that line, so only the timing
weight of its output pulls it toward the bank, and on seeds 2 and 3 its first route still takes 2.0
to 2.1 ns. Two changes would remove that hop. A region constraint could hold each flop at its bank,
or the controllers could stop gating ret_valid and cmd_ready with the reset. The crossing FIFOs
already refuse both transfers once the bank reset reaches them, because it clears the return FIFO's
wr_ready and the command FIFO's rd_valid asynchronously. Without the gates only the FIFOs' reset
inputs and the controller's stop pair would follow the flop, and the controller's unit tests would
have to cover the change. Neither change was made or tried.

An equivalent netlist was also synthesized, with each bank flop taking the second stage on its data
input instead of a constant zero, in case the stalled routes were caused by the constant. It was
stopped before it routed, once seeds 1 and 2 of ff5e141 had finished, and gave no figures.

## Checks at ff5e141

check-lint-top, check-unit-top-resets (102 passed, and the planted fault caught), check-top-units
(Icarus and Verilator, 0 errors), check-unit-sram-ctrl (8 passed in each run, both planted faults
caught), check-sram-smoke, check-pack, check-synth, check-top-smoke, check-top-reset-smoke,
check-top-xcheck and check-unit-lookup (21 passed) pass. So do the top-level tests
domain_reset_each, fail_open_sram_clock, reset_between_bank_writes and fail_open_pll_long, built
with TOP_TB_JOBS=1. check-lint-top needed one new waiver in rtl/top/shun_top.vlt. Each controller
samples its bank's reset through its stop pair while the bank's FIFOs take the same flop
asynchronously, as with the shared flop, and Verilator reports it now that each controller takes one
bit of a vector.

`make top-netlist-smoke TOP_TB_JOBS=2` at 0148425, whose RTL differs from ff5e141 only in comments,
synthesized the design with the flow's script and ran the smoke test on the netlist (40 frames a
port, 8 operations). It passed in 32 min of wall time, with 160 frames, none lost or cut, worst
870 ns, and both banks equal to the model's image. The netlist holds both bank flops and the two
shared stages by name.

## Not checked

The other top-level tests, the long runs and coverage were not run at ff5e141. The planted-fault
check was not run. No check stops synthesis from merging the three reset flops if keep is lost. This
run confirmed them in the netlist by hand. The worst sram_clk paths of seeds 2 to 4 at 958eb62 were
not kept, so only their frequencies are compared. The external interfaces rest on
doc/timing_budget.rst as before.

## Check of the reset copies, added later

check-synth now runs flow/check_reset_copies.py on the synthesized netlist. It finds the flops that
the synchronizer's second stage (resets.sram_stage) sets and requires three of them with three
different outputs, two of them the named bank flops. On the netlist of the current RTL it lists
faults.domain_reset_LUT4_Z_C_TRELLIS_FF_Q and both resets.sram_bank[b].bank_rst_TRELLIS_FF_Q and
passes. On a copy of the netlist with bank 1's flop deleted, as opt_merge would leave it without
keep, it prints "bank 1 has no reset flop of its own" and "2 flops with 2 outputs set by the second
stage, expected 3 and 3" and exits 1. A missing netlist ends it with a traceback and exit 1.
