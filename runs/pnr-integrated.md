# Whole design at 396fda8: every clock met on seeds 1 to 4

Commit 396fda8 joins the fixes of runs/pnr-closure.md with three more pieces of work:

| Work | Record | Path it removes |
|---|---|---|
| transmit MAC: take, pop and the loads from registered decision terms | runs/mac-tx-timing.md | the MAC's word-end logic into its pointers, 8.2 to 8.4 ns |
| crossing FIFO: wr_ready from two gray-code room flags over flip-flops | runs/fifo-write-side.md | gray decode, subtract and compare ahead of every write-side ready, 6.1 to 6.9 ns in sram_clk and 7.4 to 7.9 ns in core_clk |
| one counter memory for both statistics blocks, the lookup statistics as one struct, the lookup crossings in one module | commits 10801a7, 161c085, 6d131d1 | none; the logic was proved unchanged |

`make pnr-seeds PNR_TIMEOUT=40m` ran on 396fda8 (nextpnr-ecp5 0.11.1, `--placer static --threads 1`,
no region constraint, no allow-fail or allow-unconstrained option). Synthesis took 184 s (stamp
41aa6c7ae635: 22,717 LUT4, 2,017 CCU2C, 887 TRELLIS_DPR16X4, 19,163 TRELLIS_FF, 51 DP16KD), and the
seeds took 853 to 1,261 s side by side with the top-level tests on the same machine. After
packing, seed 1 uses 33,699 TRELLIS_COMB and 19,091 TRELLIS_FF of 83,640.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1 at 06b5dc9 |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 136.80 | 136.11 | 140.98 | 142.01 | 128.06 |
| lookup_clk | 90.00 | 103.58 | 101.93 | 105.05 | 96.20 | 104.91 |
| sram_clk | 150.01 | 178.67 | 197.47 | 173.37 | 176.71 | 168.69 |
| rx_clk, worst of four | 125.00 | 168.27 | 163.72 | 163.77 | 148.96 | 158.13 |
| forward_clk, worse of two | 150.01 | 547.05 | 576.70 | 564.97 | 557.41 | |

Every seed meets every clock. None reports a hold violation (flow/report.py reads nextpnr's hold
count, which runs/hold-check.md shows appearing on a bad input). Every cross-domain pair stays under
its bound, and flow/check_sram_io.py passes on all four: every SRAM register in its pin's I/O cell,
the DQ routes to the first fabric flip-flop at 0.91 to 1.60 ns in bank A and 1.17 to 1.92 ns in
bank B on seed 1, and the sram_clk gate enable at 1.20 ns against its bound of 2.43 ns. The
release rule (seed 1 and at least one other) is met, with 8.9% or more to spare on core_clk, 6.9%
on lookup_clk and 15% on sram_clk.

`make bit SEED=1` packed the bitstream from seed 1 in 3 s (stamp 1b0b2c73def4). It is not
committed. The placement of seed 1 is in pnr-integrated-s1.png (runs/placement.py): core_clk logic
in blue on the left beside the RGMII pins, the lookup side in orange toward bank A's pins on the
right edge and bank B's on the top edge, sram_clk registers in purple along both, and the PLL in the
upper right.

## Worst paths of seed 1

| Clock | Arrival | From, to | LUTs | Routing |
|---|---|---|---|---|
| core_clk | 7.31 ns | lookup counters' increment FIFO, its read side enabling the output register | 7 | 5.65 ns |
| lookup_clk | 9.65 ns | update engine's issue handshake through bank B's command FIFO write | 8 | 7.81 ns |
| sram_clk | 5.60 ns | the SRAM reset flip-flop, placed by bank A's controller, into bank B's return FIFO LUT RAM | 2 | 4.58 ns |

On seed 4, lookup_clk ends at 10.40 ns in bank A's scheduler credit into the command FIFO write,
with 8.56 ns of its path in routing. Both lookup_clk paths are the ones named in review row I11.

## Not checked here

The netlist smoke test and line coverage were not run on 396fda8. Hold comes only from nextpnr's
own count. External I/O timing still rests on the assumed figures of doc/timing_budget.rst.

## A delay target for synthesis, tried

runs/mac-tx-timing.md found that abc9 maps the flattened design against the delay of its deepest
path, in the 90 MHz lookup domain, and lets shallower core_clk cones grow to that depth. On the
tree of 10c67d1, `abc9 -maxlut 4 -W 300 -D 2500` and `-D 3500` in place of the mapping step of
`synth_ecp5` both printed "Cannot meet the target required times" and gave the netlist of the
plain flow (22,258 LUTs from ABC, 10 levels at most, the same LUT depth of every flip-flop input in
runs/lut_depth.py), so a target below the deepest path does nothing. `synth_ecp5 -noflatten`
followed by `flatten` gave the same cell counts and depths as well, and its log shows a single ABC
run, so the design still reached abc9 as one module. The flow was left as it is.
