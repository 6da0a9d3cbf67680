# Whole design with registered FIFO flags, seeds 1 to 4

This run places and routes the whole design at commit a7763ed, the first tree that holds the crossing
FIFOs with registered flags (runs/fifo-flags.md), capture in the SRAM DQ cells with the routed SRAM
check (runs/sram-io.md), the hold check and the floorplan of flow/floorplan.py (removed by 06b5dc9)
(runs/floorplan.md), the hold, wait and reset sequence (runs/resets.md) and the lookup-side
statistics (runs/statistics.md). It was run with `make pnr-seeds PNR_TIMEOUT=45m` (nextpnr-ecp5
0.11.1, `--placer static --threads 1`, no allow-fail or allow-unconstrained option). Synthesis took
227 s (stamp fd11098a6e6f), and each seed 13 to 16 minutes.

## Result

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1 before (pnr-full-committed.md) |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | **120.83** | 127.18 | **121.08** | 128.24 | 100.79 |
| lookup_clk | 90.00 | 108.72 | 113.20 | 102.74 | 105.45 | 85.72 |
| sram_clk | 150.01 | 167.20 | 166.89 | 177.30 | 157.31 | 121.80 |
| rx_clk, worst of four | 125.00 | 164.18 | 169.81 | 171.41 | 171.56 | 173.31 |
| SRAM clock forwarding, worst of two | 150.01 | 507.61 | 561.48 | 557.41 | 561.48 | (capture clocks, 261.99) |
| hold violations | 0 | 0 | 0 | 0 | 0 | not read |
| check-sram-io | pass | pass | pass | pass | pass | not built |

Seeds 2 and 4 meet every clock, hold and the routed SRAM check. Seeds 1 and 3 miss core_clk by
about 4 MHz. Every cross-domain pair is under flow/report.py's bound on every seed (the worst is
lookup_clk to sram_clk, 2.90 ns against 6.67 ns on seed 3). nextpnr printed no hold count on any
seed, which flow/report.py reads as zero (runs/hold-check.md shows that the count does appear on a
bad input).

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 33,881 | 83,640 |
| TRELLIS_FF | 18,794 | 83,640 |
| TRELLIS_RAMW | 875 | 10,455 |
| DP16KD | 51 | 208 |
| IOLOGIC and SIOLOGIC | 180 | 365 |
| EHXPLLL | 1 | 4 |
| MULT18X18D | 0 | 156 |

## Cause of the remaining miss

On both failing seeds the worst core_clk path is inside the hold queue of one transmit port
(review row I12), eight LUT levels from the prefetch pointers through the credit and take logic to
the enables of the output word or the statistics counters, with about 6.2 ns of its 8.3 ns in
routing. Seed 1:

```
Info:   clk-to-q  0.40  0.40 Source port[1].transmit.queue.prefetch_write_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  2.47 Source port[1].transmit.queue.credit_LUT4_Z_D_LUT4_Z_1.F
Info:      logic  0.18  3.69 Source port[1].transmit.queue.prefetch.0.18_DO_LUT4_Z.F
Info:      logic  0.18  7.26 Source port[1].transmit.queue.take_LUT4_D_Z_LUT4_D.F
Info:      setup  0.00  8.28 Source port[1].transmit.queue.out_data_TRELLIS_FF_Q_55.CE
Info: 2.02 ns logic, 6.26 ns routing
```

No crossing-FIFO flag is among the worst paths of any clock any more. The next step shortens the
hold queue's release decision (runs/pnr-hold-queue.md). The picture of seed 2, with the floorplan
regions outlined, is `pnr-full-registered-s2.png`.

`make bit SEED=2 PNR_NO_SYNTH=1` then placed and routed seed 2 again from the same netlist, with the
same figures, and ecppack packed its configuration in 3 s (929,848 bytes, not committed).
