# Whole design at be6509f, with and without the floorplan regions

Commit be6509f merges the hold queue whose release decision comes from flip-flops
(runs/pnr-hold-queue.md) into the tree of the CI trial. `make pnr-seeds PNR_TIMEOUT=35m` ran on it
twice side by side, once as committed and once with `FLOW_FLOORPLAN=` (a variable of mk/flow.mk that 06b5dc9 removed with the regions; no `--pre-place` step, LPF
unchanged), each from its own synthesis of the same sources: 22,829 LUT4, 2,073 CCU2C, 887
TRELLIS_DPR16X4, 18,766 TRELLIS_FF and 51 DP16KD, 34,011 TRELLIS_COMB after packing. Every run
finished in 12 to 15 minutes, none stalled in legalisation, none reported a hold violation, and
flow/check_sram_io.py passed on all eight.

| Seed | Floorplan | core_clk (125) | lookup_clk (90) | sram_clk (150) | worst rx_clk (125) |
|---|---|---|---|---|---|
| 1 | regions | **124.83** | **88.16** | 158.73 | 153.33 |
| 2 | regions | 130.12 | 91.02 | 163.05 | 156.99 |
| 3 | regions | **121.33** | 93.54 | **144.03** | 152.56 |
| 4 | regions | **121.52** | 93.46 | 150.51 | 148.37 |
| 1 | none | 126.92 | 104.69 | 150.08 | 159.87 |
| 2 | none | **122.38** | **83.89** | **149.21** | 162.02 |
| 3 | none | 129.05 | 97.02 | 153.40 | 170.74 |
| 4 | none | **120.48** | **89.28** | 150.65 | 149.41 |

Without the regions, seeds 1 and 3 meet every clock, which would satisfy the release rule on this
netlist, but four of the eight runs end within 1% of a target, so the result would not survive the
next change. The regions no longer buy anything: they were drawn when the request FIFOs' flags were
decoded in the cycle of use (runs/floorplan.md), and those flags are now registered.

## Where the failing paths end

Endpoints above 90% of the period, grouped by unit (runs/endpoints.py's grouping), over the runs
without regions:

| Clock | Unit | Worst arrival | Cause read from the path |
|---|---|---|---|
| lookup_clk | lookup.engine | 11.92 ns | `flushed_count`: sixteen chained adders behind the flush logic, 12 to 13 LUT levels, added with the statistics fix of 8d7226d |
| lookup_clk | bank[0] command FIFO | 10.31 ns | the bank scheduler's credit into the command write enable, 7 levels |
| sram_clk | bank[0] and bank[1] return FIFOs | 6.70 ns | the crossing FIFO's write-side ready: gray decode, subtract, compare and the user's write |
| core_clk | host command FIFO | 8.30 ns | register write decode into the LUT RAM write enable and the FIFO level, with 4.3 ns on two nets |
| core_clk | transmit MAC | 8.16 ns | `take` and `pop` decoded from the transmit state in the cycle of use |
| core_clk | request FIFOs | 7.88 ns | the crossing FIFO's write-side ready, as for the return FIFOs |
| core_clk | resets | 7.75 ns | the PLL lock synchronizer through the lookup sequence to `request_hold`, 6.2 ns of routing |
| core_clk | lookup counters' increment FIFO | 7.68 ns | not yet read |

The lookup_clk loss between a7763ed (102.74 to 113.20 MHz) and 8d7226d (90.33 and 93.85 MHz) comes
from the first row: the flushed count's adder chain is the worst lookup_clk path on seven of the
eight runs. Each row is taken up in the runs that follow.

## Where the placer put each unit without the regions

Seed 1 without regions, from the routed JSON: the number of placed cells whose name starts with
the unit's prefix, and the median and 10 to 90% range of their tiles (X from the left edge, Y from
the top edge).

| Unit | Cells | X median (10 to 90%) | Y median (10 to 90%) |
|---|---|---|---|
| port[0].receive.hash | 1654 | 59 (49 to 67) | 51 (44 to 55) |
| port[1].receive.hash | 1637 | 70 (58 to 76) | 60 (54 to 63) |
| port[2].receive.hash | 1629 | 48 (41 to 56) | 37 (32 to 42) |
| port[3].receive.hash | 1649 | 65 (57 to 73) | 25 (20 to 29) |
| crossing[0].request_fifo | 657 | 67 (42 to 73) | 47 (36 to 50) |
| crossing[1].request_fifo | 636 | 70 (50 to 77) | 48 (45 to 51) |
| crossing[2].request_fifo | 663 | 61 (42 to 69) | 41 (32 to 44) |
| crossing[3].request_fifo | 657 | 65 (44 to 73) | 33 (31 to 35) |
| port[0].receive | 1862 | 38 (30 to 49) | 64 (57 to 72) |
| port[1].receive | 1881 | 55 (40 to 63) | 66 (61 to 71) |
| port[2].receive | 1892 | 24 (15 to 35) | 41 (32 to 47) |
| port[3].receive | 1857 | 39 (31 to 55) | 25 (21 to 30) |
| port[0].transmit | 1900 | 49 (34 to 59) | 78 (73 to 81) |
| port[1].transmit | 1911 | 27 (16 to 44) | 72 (64 to 75) |
| port[2].transmit | 1899 | 37 (26 to 47) | 19 (15 to 23) |
| port[3].transmit | 1906 | 22 (12 to 32) | 26 (21 to 43) |
| crossing[0].decision_fifo | 215 | 43 (41 to 47) | 59 (40 to 66) |
| lookup.engine | 3987 | 85 (69 to 94) | 38 (27 to 49) |
| lookup.update | 9440 | 108 (91 to 121) | 21 (8 to 40) |
| lookup.bank[0] | 79 | 111 (90 to 120) | 49 (48 to 56) |
| lookup.bank[1] | 176 | 88 (79 to 108) | 48 (17 to 53) |
| bank[0].controller | 546 | 121 (117 to 124) | 45 (26 to 62) |
| bank[1].controller | 546 | 74 (39 to 93) | 7 (2 to 13) |
| bank[0].return_fifo | 368 | 123 (119 to 124) | 38 (27 to 43) |
| bank[1].return_fifo | 345 | 79 (76 to 83) | 9 (7 to 13) |
| host | 6234 | 83 (8 to 103) | 55 (48 to 66) |
| resets | 443 | 84 (36 to 116) | 55 (44 to 62) |
| lookup_counts | 859 | 111 (106 to 117) | 67 (63 to 72) |

The RGMII pins lie at X0 between Y14 and Y77, bank A's SRAM pins on the right edge (X126) and
bank B's on the top edge (Y0). Every unit sits beside its pins or its partner without a box.
