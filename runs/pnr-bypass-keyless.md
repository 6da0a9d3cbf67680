# Whole design after the key mark of the hold queue, seeds 1 to 4

a9a4e76 makes the hold queue count a bypass release in BYPASS_RELEASED only for a frame whose
scoreboard slot holds the key mark from the parser's report (doc/specification.rst, Hold queue
and transmitter). Each port_rx gains a two-signal output, and each hold queue one flip-flop for the
mark, five for the delayed count and a wider write-port condition. The design had been laid out, so
`make pnr-seeds` placed and routed it again from an empty build folder in a clean clone of
a9a4e76, with the four seeds side by side. No ECO or metal scripts exist for the earlier layout.

## Figures

Every clock is met on every seed with no hold violation, every cross-domain pair is inside its
bound (the tightest is lookup_clk to sram_clk, 3.64 to 4.62 ns against 6.67), and
flow/check_sram_io.py passes for both SRAM banks and the four QSPI pins on every seed. Synthesis
took 147 s and each seed 529 to 608 s.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125 | 138.85 | 138.72 | 135.34 | 131.44 |
| lookup_clk | 90 | 100.64 | 98.47 | 94.93 | 108.54 |
| sram_clk | 150 | 197.28 | 212.99 | 208.59 | 201.69 |
| rx_clk, worst of four | 125 | 168.12 | 140.41 | 165.54 | 162.28 |
| router1 time (s) | | 172 | 231 | 192 | 195 |

Seed 1 placed 34,699 TRELLIS_COMB, 19,837 flip-flops and 64 DP16KD (synthesis: 32,985 LUT4
sites, 19,917 flip-flops). The placement of seed 1 is in pnr-bypass-keyless-s1.png.

The worst core_clk path no longer runs through a hold queue's release logic. On seeds 1, 3 and 4
it runs from the merge stage's report FIFO tail of port 0 into the MAC's buffer, and on seed 2
from port 0's framer into port 1's hold queue write word:

```
seed 1  Source port[0].transmit.merge.reports.tail_..._TRELLIS_FF_CE.Q
        1.84 ns logic, 5.37 ns routing
        Sink   port[0].transmit.mac.buffer_data.0.16$DPRAM_COMB3.WD
seed 2  Source port[0].receive.frame.out_ctrl_TRELLIS_FF_Q_5.Q
        2.20 ns logic, 5.01 ns routing
seed 4  2.02 ns logic, 5.59 ns routing, into port[0].transmit.mac.head
```

core_clk keeps 5.2% in hand on seed 4, against 1.9% on seed 3 at 77a5827
(runs/pnr-bypass-count.md). The key mark and the delayed count lie on none of the worst paths.

## Units out of context and size

`make pnr-port-tx SEED=n` at a9a4e76 (port_tx without the merge stage, 166 MHz aimed for):
173.25, 180.64, 173.19 and 178.76 MHz on seeds 1 to 4, against 175.72, 178.64, 182.15 and
175.72 MHz at 77a5827.

check-report-size at a9a4e76: transmit path 1,522 LUT sites and 978 flip-flops against bars of
1,529 and 1,041, 9 DP16KD as before; confirm engine unchanged. The hold queue alone synthesizes to
one LUT4 and seven flip-flops more than at af3b5fd (428 against 427 LUT4), while the flattened
port_tx grew by 17 LUT sites, six of them in CCU2C, which is synthesis moving logic around the
changed write condition. A first version with its own mark register and a fourth input on the
write index took 1,527 LUT sites, so the mark uses the allocation index instead, which still
holds the frame's slot when the mark is written.

## Not run

The long tests, coverage, the netlist smoke test, the line-rate runs and the bitstream did not
run on this change.
