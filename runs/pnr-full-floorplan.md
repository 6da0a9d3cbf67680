# Whole design with the floorplan and the hold check, seeds 1 to 4

`make pnr-seeds` was run at commit 7a8088a, the first commit whose flow has both the hold check of
`flow/report.py` and the floorplan step of `flow/floorplan.py` (removed by 06b5dc9). Synthesis took 206 s (netlist
stamp 697c195cb4a3). Its RTL is that of 2d0c877, which differs from the committed run of
runs/pnr-full-committed.md (c50ccb2) by the host port's command verdict (runs/core-units-ooc.md),
the write hold input of the crossing FIFOs (tied low) and the counter select of the filter words.
nextpnr-ecp5 0.11.1 ran with `--placer static --threads 1 --detailed-timing-report` and the
capture-region and floorplan steps, with no allow-fail or allow-unconstrained option, one core per
seed, all four side by side. Each seed took 649 to 697 s and failed on timing. To separate the
floorplan from the netlist, the same netlist was also run on the same seeds with the same options
but no floorplan step, by hand.

## Clocks and hold

Achieved MHz after routing, as `flow/report.py pnr` prints them.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Same netlist, no floorplan, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 104.68 | 109.90 | 109.89 | 111.78 | 106.26, 106.72, 108.87, 102.03 |
| lookup_clk | 90.00 | 82.07 | 87.69 | 84.26 | 85.83 | 83.81, 79.83, 79.10, 82.14 |
| sram_clk | 150.01 | 114.29 | 113.93 | 113.24 | 112.10 | 120.39, 111.79, 114.82, 116.89 |
| rx_clk, worst of four | 125.00 | 152.84 | 159.62 | 153.70 | 153.40 | |
| capture_clk, worst of two | 150.01 | 260.62 | 268.24 | 282.25 | 258.67 | |
| Hold violations after routing | 0 | 0 | 0 | 0 | 0 | 0, 0, 0, 0 |

core_clk, lookup_clk and sram_clk miss on every seed. nextpnr printed no hold count on any of the
eight runs, which `flow/report.py` reads as zero violations (runs/hold-check.md). Every cross-domain
pair is under the report's bound on every seed, and the SRAM data pins reach their capture
flip-flops in 0.40 to 1.17 ns on bank A and 0.75 to 0.83 ns on bank B.

Against the same netlist without it, the floorplan raised core_clk by 3.1 MHz and lookup_clk by
3.7 MHz on the mean of the four seeds and lowered sram_clk by 2.6 MHz, which no box touches and
which moves by 9 MHz between seeds without the floorplan. The clearer effect is in the endpoints
over the clock period (`runs/endpoints.py`, arrival without setup):

| Clock | Floorplan, seeds 1 to 4 | No floorplan, seeds 1 to 4 |
|---|---|---|
| core_clk, endpoints over 8.00 ns | 31, 33, 14, 21 | 43, 98, 91, 51 |
| lookup_clk, endpoints over 11.11 ns | 42, 3, 15, 17 | 48, 54, 61, 41 |
| sram_clk, endpoints over 6.67 ns | 198, 198, 193, 198 | 197, 198, 198, 191 |

## Worst paths by cause

| Clock | Seed | Path (ns) | Logic and routing (ns) | Cause |
|---|---|---|---|---|
| core_clk | 1 | 9.55 | 2.66 + 6.89 | request FIFO of port 2: write-side level compare, `wr_fire`, key hashing |
| core_clk | 2 | 9.10 | 2.66 + 6.44 | the same, port 2 |
| core_clk | 3 | 9.10 | 2.66 + 6.44 | the same, port 0, on into the stream of port 1's hold queue |
| core_clk | 4 | 8.94 | 2.66 + 6.28 | the same, port 3, on into the stream of port 2's hold queue |
| lookup_clk | 1 | 12.18 | 2.66 + 9.52 | decision FIFO of port 2: write-side level compare into the lookup engine's hit report |
| lookup_clk | 2 | 11.40 | 2.38 + 9.03 | request FIFO of port 1: read pointer into a bank job register of the lookup engine |
| lookup_clk | 3 | 11.87 | 2.91 + 8.95 | update engine: slot flags into the issue bank register |
| lookup_clk | 4 | 11.65 | 2.66 + 8.99 | decision FIFO of port 2, as seed 1 |
| sram_clk | 1 | 8.75 | 3.02 + 5.73 | return FIFO of bank A: 32-entry write-side level compare into its LUT RAM write enable |
| sram_clk | 2 | 8.77 | 2.96 + 5.81 | the same, bank B |
| sram_clk | 3 | 8.83 | 2.96 + 5.87 | the same, bank B |
| sram_clk | 4 | 8.92 | 3.04 + 5.88 | the same, bank A |

Eleven of the twelve worst paths start in `rtl/common/async_fifo.sv`, at a level compare decoded
from a synchronized gray pointer in the cycle that its flag is used, which the registered flags
being added to that file remove. The sram_clk ones carry the two extra LUTs of the 32-entry return
FIFOs (runs/pnr-cost.md). The one other, lookup_clk on seed 3, lies inside the update engine. On
core_clk, the next endpoints after the request FIFO paths are in the hold queues' input stream and
the host port's command FIFO (up to 8.60 ns, 13 endpoints on seed 2), and `runs/endpoints.py`
lists them for each seed.

## Utilization

Seed 1, as `flow/report.py` prints it: 31,818 TRELLIS_COMB, 16,358 TRELLIS_FF, 892 TRELLIS_RAMW,
49 DP16KD, 1 EHXPLLL, 205 TRELLIS_IO, 112 IOLOGIC, 68 SIOLOGIC, 9 DCCA and no MULT18X18D.

![Placement of seed 1 with the floorplan regions](pnr-full-floorplan-s1.png)

Drawn by `runs/placement.py` from the routed design of seed 1, with the six floorplan boxes
outlined. The four request boxes run along the right side of the two port boxes, and the lookup
side (orange) starts at their edge.

## Not run

The bitstream was not packed, since `make bit` stops while timing fails. A host port box beside its
pins was placed on seed 1 only (runs/floorplan.md).
