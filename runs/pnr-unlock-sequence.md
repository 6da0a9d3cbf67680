# Whole design at 49dd277 and 958eb62: every clock met on seeds 1 to 4

Commit 49dd277 changes the reset controller and the fault monitor only. A lost PLL lock is caught in
core_clk by a flop that LOCK sets asynchronously, and it then runs the hold, wait and reset sequence
of the lookup and SRAM sides instead of asserting both resets at the moment LOCK falls (review row
I18). The whole design was placed and routed again to show that every clock still meets.

`make pnr-seeds PNR_TIMEOUT=40m` ran on 49dd277 (nextpnr-ecp5 0.11.1, `--placer static --threads 1`,
no region constraint, no allow-fail or allow-unconstrained option), side by side with the long
top-level runs and two testbench builds on the same machine. Synthesis took 235 s (stamp
e2e8cbdd1e36: 22,721 LUT4, 2,017 CCU2C, 887 TRELLIS_DPR16X4, 19,165 TRELLIS_FF, 51 DP16KD), and the
seeds 988 to 1,630 s. After packing, every seed uses 33,703 TRELLIS_COMB and 19,093 TRELLIS_FF of
83,640.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1 at 396fda8 |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 129.33 | 135.01 | 136.18 | 142.21 | 136.80 |
| lookup_clk | 90.00 | 105.40 | 102.69 | 107.24 | 103.58 | 103.58 |
| sram_clk | 150.01 | 186.67 | 164.66 | 202.76 | 168.07 | 178.67 |
| rx_clk, worst of four | 125.00 | 153.28 | 174.58 | 148.19 | 155.35 | 168.27 |

Every seed meets every clock, and none reports a hold violation. Every cross-domain pair stays under
its bound, and flow/check_sram_io.py passes on all four: every SRAM register in its pin's I/O cell,
the DQ routes to the first fabric flip-flop at 0.91 to 1.91 ns in bank A and 1.17 to 2.05 ns in bank
B on seed 1, and the sram_clk gate enable at 1.32 ns on seed 1 against its bound of 2.43 ns.

The release rule (seed 1 and at least one other) is met. core_clk on seed 1 lost 7.5 MHz against
396fda8, in logic that the change does not touch: the worst path runs from port 2's frame FIFO
output into port 3's hold queue sequence compare (7.73 ns, 5.53 ns of it routing), and the other
three seeds reach 135.01 to 142.21 MHz. The margins left are 3.5% on core_clk, 14% on lookup_clk
and 9.8% on sram_clk.

`make bit SEED=1` packed the bitstream from seed 1 (stamp de69d8973a9e). It is not committed. That
call also routed seed 1 again, for the same figures, because its default PNR_TIMEOUT differed from
the seeds' 40 minutes and the flow stage hashed the timeout with the command. The stage now leaves a
leading timeout out of its hash.

## Worst paths of seed 1

| Clock | Arrival | From, to | Logic steps | Routing |
|---|---|---|---|---|
| core_clk | 7.73 ns | port 2's frame FIFO output control into port 3's hold queue head sequence | 15 (6 LUTs and a carry chain) | 5.53 ns |
| lookup_clk | 9.49 ns | port 1's flush flop into its request FIFO's read pointer | 6 | 8.01 ns |
| sram_clk | 5.36 ns | bank A's SRAM reset flop into bank B's return FIFO LUT RAM | 2 | 4.34 ns |

## Not checked here

The external interfaces rest on doc/timing_budget.rst as before.

## At 958eb62: bucket reads locked in entry pairs

Commit 958eb62 changes one line of rtl/lookup/update_issue.sv, so that a bucket read of the update
engine or the aging scanner locks the bank scheduler for each entry's two words instead of all four
(runs/latency-worst.md). `make pnr-seeds PNR_TIMEOUT=40m` ran again on it, side by side with the
long top-level runs and four out-of-context runs of lookup_side. Synthesis took 251 s (stamp
163e923bedae: 22,710 LUT4, 2,017 CCU2C, 887 TRELLIS_DPR16X4, 19,165 TRELLIS_FF, 51 DP16KD) and the
seeds 970 to 1,156 s. After packing, every seed uses 33,692 TRELLIS_COMB and 19,093 TRELLIS_FF.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 135.65 | 137.74 | 140.08 | 146.58 |
| lookup_clk | 90.00 | 98.50 | 96.66 | 111.01 | 105.03 |
| sram_clk | 150.01 | 172.35 | 190.08 | 173.67 | 206.40 |
| rx_clk, worst of four | 125.00 | 161.58 | 155.74 | 162.92 | 167.08 |
| forward_clk, worse of two | 150.01 | 557.41 | 561.48 | 561.48 | 561.48 |

Every seed meets every clock with no hold violation, and flow/check_sram_io.py passes on all four
(seed 1: DQ routes 1.00 to 1.75 ns in bank A and 1.19 to 2.22 ns in bank B, the gate enable 1.20 ns
against 2.43 ns). The margins left are 8.5% on core_clk, 7.4% on lookup_clk and 15% on sram_clk.
On seed 1 the worst lookup_clk path runs from the lookup engine's staged port into its flushed count
(10.15 ns, 8.86 ns of it routing, 5 LUTs), the worst core_clk path is port 2's hold queue reset
synchronizer (7.37 ns), and the worst sram_clk path is bank A's reset flop into bank B's return
FIFO (5.80 ns).

`make bit SEED=1` then kept the routed seed 1 (stage stamp 2aa5a006fd0b) and packed its bitstream
in 3 s (stamp 571cc95a4c97), which is not committed.

`make pnr-lookup SEED=N` (lookup_side out of context at 120 MHz) on 958eb62 gave 123.08, 130.48,
116.58 and 124.58 MHz on seeds 1 to 4, against 121.05, 121.21, 122.10 and 118.30 at 396fda8
(runs/lookup-ooc.md). Seed 3 misses the out-of-context target by 2.9%, and the whole design meets
lookup_clk on every seed.

The placement of seed 1 at 958eb62 is in pnr-unlock-sequence-s1.png (runs/placement.py): core_clk
logic in blue on the left beside the RGMII pins, the lookup side in orange toward bank A's pins on
the right edge and bank B's on the top edge, sram_clk registers in purple along both, and the PLL in
the upper right.
