# Whole design with the cut-frame fix and a reset flop per SRAM bank, at 5cb5e4f

Commit 5cb5e4f joins the transmit MAC's cut-frame fix (runs/tx-reset-cut.md) with the per-bank SRAM
reset flops (runs/pnr-bank-resets.md). Neither change was routed with the other before. The fix's own
attempt at the whole design hit its 60-minute limit on seed 1 with 17,643 arcs unrouted
(runs/tx-reset-cut.md), and the bank-reset run left core_clk at 125.11 MHz on seed 1, with its worst path
in the host port's read logic. This run shows both on the device together.

`make pnr-seeds PNR_TIMEOUT=75m` ran on 5cb5e4f from an empty build folder, beside top-level simulations
and out-of-context runs of other work on the same machine (nextpnr-ecp5 0.11.1, `--placer static
--threads 1`, no region, no allow-fail or allow-unconstrained option). Synthesis took 269 s (stamp
9f5748b295bd: 22,783 LUT4, 2,017 CCU2C, 887 TRELLIS_DPR16X4, 19,249 TRELLIS_FF, 51 DP16KD, no
multiplier), and the seeds 1,134, 1,136, 1,493 and 1,882 s. After packing, 33,765 TRELLIS_COMB and
19,177 TRELLIS_FF are used of 83,640.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 135.72 | 149.57 | 145.16 | 147.32 |
| lookup_clk | 90.00 | 100.45 | 102.02 | 101.69 | 99.27 |
| sram_clk | 150.01 | 215.33 | 213.49 | 210.66 | 213.04 |
| rx_clk, worst of four | 125.00 | 161.26 | 168.44 | 159.82 | 148.17 |

Every seed meets every clock with no hold violation, every cross-domain pair is under its bound, and
flow/check_sram_io.py passes on all four. The margins left are 8.6% on core_clk, 10% on lookup_clk and
40% on sram_clk. Seed 1's core_clk, 125.11 MHz at ff5e141, is 135.72 MHz here. Its worst path now runs
in port 3's key hashing (7.37 ns, 5.53 ns of routing, 8 logic steps), so the host port's read path is
a seed's placement rather than a fixed limit, and it is shortened separately (runs/host-read-path.md).

Worst path of each clock on seed 1:

```
osc_clk: 7.37 ns, 5.53 ns of it routing, 8 logic steps
lookup_clk: 9.96 ns, 8.30 ns of it routing, 7 logic steps
sram_clk: 4.64 ns, 3.62 ns of it routing, 2 logic steps
  routing   2.40  resets.sram_bank[1].bank_rst_TRELLIS_FF_Q (84, 48) -> crossings.bank[1].return_fifo.wr_fire_LUT4_Z.B (84, 3)
```

The sram_clk path stays inside bank B: its own reset flop into its own return FIFO. The flop again sits
partway between the shared stages and the bank, as runs/pnr-bank-resets.md explains.

## Not checked here

No bitstream was packed from this run, and no top-level test ran on this netlist. The RTL of later
commits (the host port's read path and the gap watermark) is not in it, so the release run routes the
design again. The external interfaces rest on doc/timing_budget.rst as before.
