# Whole-top place and route with placeholders, seed 1

This is the first place and route of `shun_top` on the LFE5U-85F in CABGA554, speed grade 8, with
every one of the 205 ports on its pin from `constraints/shun.lpf`. It was run with `make pnr SEED=1`
(nextpnr-ecp5 0.11.1, Yosys 0.69, `--placer static`, no allow-fail or allow-unconstrained option),
and `flow/report.py` wrote the summary below.

The receive and transmit streams (`rtl/port`), the host port (`rtl/host`) and the top-level units
(`rtl/top`) were the real ones, at commit 2f05579 with uncommitted edits to `rtl/port/hold_queue.sv`,
`rtl/port/mac_tx.sv` and `rtl/port/port_tx.vlt` in the working tree. The SRAM controller and the
whole lookup side were the placeholders of `rtl/top/placeholders` (removed by 5b0b822 and 5bab49e), so the lookup_clk, sram_clk and
capture-clock figures below say nothing about the real units. The lookup placeholder passes every
frame and reads one filter word per request, and the SRAM placeholder captures DQ in two capture-clock
registers and returns it three sram_clk cycles later.

The run took about 6 minutes of wall-clock time, judged from the start of the make target and the
times of the output files, because the stage did not yet print its own time. The router took
73.4 s of it.

## Utilization

| Resource | Synthesis | Placed | Of |
|---|---|---|---|
| LUT4 cells | 9,444 | | |
| CCU2C carry cells | 1,435 | | |
| TRELLIS_DPR16X4 LUT RAM | 241 | | |
| LUT4 sites in total (TRELLIS_COMB) | 13,760 | 14,970 | 83,640 |
| TRELLIS_FF | 9,755 | 9,755 | 83,640 |
| DP16KD | 46 | 46 | 208 |
| EHXPLLL | 1 | 1 | 4 |
| TRELLIS_IO | 205 ports | 205 | 365 |
| IOLOGIC (IDDRX1F and ODDRX1F) | 46 | 45 IOLOGIC, 1 SIOLOGIC | 224 |
| DCCA (global buffers) | | 9 | 56 |

The synthesis count of LUT4 sites takes two per CCU2C and six per LUT RAM. Placement adds about
1,200 route-through and feed-through LUTs to that.

## Clocks

```
Info: placed PLL 'clocks.pll' at bel 'X125/Y4/EHXPLL_UR'
Info:     Input frequency of PLL 'clocks.pll' is constrained to 125.0 MHz
Info:     Derived frequency constraint of 150.0 MHz for net sram_clk
Info:     Derived frequency constraint of 90.0 MHz for net lookup_clk
Info:     Derived frequency constraint of 150.0 MHz for net capture_clk[0]
Info:     Derived frequency constraint of 150.0 MHz for net capture_clk[1]
```

| Clock | Achieved MHz | Target MHz | Result |
|---|---|---|---|
| core_clk (osc_clk) | 106.94 | 125.00 | FAIL |
| rx_clk[0] (rgmii_rxc[0]) | 155.69 | 125.00 | pass |
| rx_clk[1] | 179.95 | 125.00 | pass |
| rx_clk[2] | 181.98 | 125.00 | pass |
| rx_clk[3] | 185.15 | 125.00 | pass |
| lookup_clk (placeholder) | 112.96 | 90.00 | pass |
| sram_clk (placeholder) | 172.06 | 150.01 | pass |
| capture_clk[0] (placeholder) | 996.02 | 150.01 | pass |
| capture_clk[1] (placeholder) | 887.31 | 150.01 | pass |

core_clk misses by 1.35 ns. Its worst path starts in the host port's command FIFO storage, runs
through the status FIFO push into the statistics increment and ends at a statistics register:

```
Info:      logic  0.18  6.09 Source host.status_fifo.do_push_LUT4_Z.F
Info:    routing  1.69  7.78 Net host.status_push
...
Info:      setup  0.00  9.35 Source host.statistics.taken_LUT4_Z_7_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1.DI
Info: 3.40 ns logic, 5.95 ns routing
ERROR: Max frequency for clock      '$glbnet$osc_clk$TRELLIS_IO_IN': 106.94 MHz (FAIL at 125.00 MHz)
```

## Clock crossings

nextpnr reports only the worst path of each pair of clocks. Every pair is under one period of the
faster of its two clocks, which is the bound `flow/report.py` holds them to, so every path of the
pair is as well.

| From | To | Worst path (ns) | Bound (ns) | What crosses |
|---|---|---|---|---|
| pins | core_clk | 4.47 | | host_reset_n, phy_link and QSPI inputs into their first synchronizer stage |
| pins | capture_clk[0] | 3.69 | | SRAM A read data into the capture registers (external budget) |
| pins | capture_clk[1] | 4.26 | | SRAM B read data into the capture registers (external budget) |
| capture_clk[0] | sram_clk | 1.29 | 6.67 | placeholder read data |
| capture_clk[1] | sram_clk | 1.34 | 6.67 | placeholder read data |
| lookup_clk | core_clk | 2.41 | 8.00 | decision and completion FIFOs, lookup beat |
| lookup_clk | sram_clk | 1.89 | 6.67 | command FIFOs |
| core_clk | pins | 5.83 | | QSPI, MDIO, PHY reset and bypass outputs |
| core_clk | lookup_clk | 2.71 | 8.00 | request and operation FIFOs, published second, reset requests |
| core_clk | rx_clk[0] | 2.41 | 8.00 | port reset request, frame FIFO read pointer |
| core_clk | rx_clk[1] | 1.40 | 8.00 | the same for port 1 |
| core_clk | rx_clk[2] | 1.91 | 8.00 | the same for port 2 |
| core_clk | rx_clk[3] | 2.37 | 8.00 | the same for port 3 |
| core_clk | sram_clk | 1.67 | 6.67 | SRAM reset request |
| rx_clk[0] | core_clk | 2.58 | 8.00 | frame FIFO write pointer and data, drop count |
| rx_clk[1] | core_clk | 1.68 | 8.00 | the same for port 1 |
| rx_clk[2] | core_clk | 1.61 | 8.00 | the same for port 2 |
| rx_clk[3] | core_clk | 1.75 | 8.00 | the same for port 3 |
| sram_clk | pins | 3.91 | | SRAM address, control and DQ outputs |
| sram_clk | lookup_clk | 1.89 | 6.67 | return FIFOs |
| sram_clk | core_clk | 1.66 | 6.67 | SRAM beat, sram_rst into the fault flag |

## Findings and next run

- The core_clk miss lies in the host port (status push into the statistics increment). The host
  port should register the push before the statistics block, or split the increment.
- The only warning is the LPF's drive setting on 1.8 V and 2.5 V pins (`Trellis limitation: DRIVE
  can only be set on 3V3 IO pins`), which nextpnr ignores.
- The SRAM DQ, address and control pins are driven from fabric registers, because the placeholder
  uses no I/O registers. The real controller must use them for the 150 MHz interface budget.
- The next run should use the real SRAM controller, and the lookup side once it exists, so that the
  lookup_clk, sram_clk and capture-clock figures mean something. Seeds 2 to 4 were not run.

## Seeds 2 and 3

Seeds 2 and 3 were run side by side with `make pnr-seeds PNR_SEEDS="2 3"` on a later netlist (commit
3c9417b, with the transmit path of commit 41758aa, the SRAM placeholder that holds its pins and
other changes that were uncommitted at the time). A source edited during the run made both seeds
start their own synthesis into the same folder. Both produced the same netlist (content hash
4f1e69840713, 14,489 LUT4 sites, 9,647 flip-flops and 46 DP16KD), and `pnr-seeds` now keeps every
seed on the netlist synthesized first. nextpnr took 308 s for seed 2 and 285 s for seed 3.

| Clock | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| core_clk | 106.94 | 105.92 | 102.91 | 125.00 |
| rx_clk[0] | 155.69 | 164.26 | 163.48 | 125.00 |
| rx_clk[1] | 179.95 | 174.89 | 175.53 | 125.00 |
| rx_clk[2] | 181.98 | 159.44 | 169.84 | 125.00 |
| rx_clk[3] | 185.15 | 166.17 | 173.91 | 125.00 |
| lookup_clk (placeholder) | 112.96 | 113.69 | 117.88 | 90.00 |
| sram_clk (placeholder) | 172.06 | 174.40 | 167.14 | 150.01 |
| TRELLIS_COMB placed | 14,970 | 15,683 | 15,683 | 83,640 |

core_clk misses on every seed, each time in the host port's statistics path (9.44 ns on seed 2, of
which 5.96 ns is routing). Every reported crossing of seeds 2 and 3 is under its bound as well, the
largest being 2.98 ns from core_clk to lookup_clk on seed 3. Seed 4 was not run.

![Placement by clock domain](pnr-top-placeholders-s1.png)

The picture was drawn by `runs/placement.py` from the routed design. Logic tiles are coloured by
the clock of most of their flip-flops, block RAMs are outlined in their clock's colour, and the PLL
is the red square at the upper right.
