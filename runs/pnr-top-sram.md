# Whole top with the SRAM controller and capture regions, seed 1

Once the SRAM controller captured its read data in fabric flip-flops (commit b93b90a), the whole top
packed again, and `make pnr-top SEED=1` placed and routed it with every port on its pin. The lookup
side is still the placeholder of `rtl/top/placeholders` (removed by 5bab49e), so lookup_clk says nothing yet, and only
the 24 read-data bits that the placeholder uses survive synthesis in each bank.

## Capture flip-flops drift from their pins

The first run (netlist of commit 934c3a1, nextpnr 230 s) met sram_clk and both capture clocks, but
the static placer had put the capture flip-flops 21 to 84 tiles away from their pins, counted in the
routed design. The read budget in `doc/timing_budget.rst` assumes at most 1.4 ns of routing from a
pin to its capture flip-flop, and the worst routes were far beyond it:

```
Info: Critical path report for cross-domain path '<async>' -> 'posedge $glbnet$capture_clk[1]':
Info:     source  0.00  0.00 Source sram_b_pad[19].dq.O
Info:    routing  3.97  3.97 Net dq_in[55] (18,0) -> (71,30)
```

The LPF of nextpnr-ecp5 has no placement regions, so `flow/capture_regions.py` (removed by 80c3ca6) now runs before
placement (`--pre-place`). It finds every flip-flop fed straight from an SRAM data pin and confines
it to a box four tiles deep and five wide beside that pin. The script fails the run if it finds no
data pins or no such flip-flops, so a renamed or restructured capture path cannot slip through
unconstrained. A first trial with one strip per bank along the whole row of pins was not enough for
bank B, whose pins span 70 columns.

| Run | Netlist | Pins to capture A (ns) | Pins to capture B (ns) | core_clk | sram_clk |
|---|---|---|---|---|---|
| no rule | 934c3a1 | 3.26 | 3.97 | 112.84 | 174.31 |
| one strip per bank (trial) | 934c3a1 | 2.29 | 3.15 | 106.13 | 159.72 |
| one box per pin (trial) | 934c3a1 | 1.13 | 1.19 | 114.44 | 153.68 |
| one box per pin, `make pnr-top` | b9c2a10 | 1.07 | 1.14 | 112.70 | 164.42 |

The pin delays are the worst path of each pair as nextpnr reports it, so the spread across the bits
is not known from these runs. The last run also moved the capture phases to steps 3 and 4, as the
read budget now asks for capture in the fabric. The phase does not change any figure of nextpnr.

## The run with capture regions

`make pnr-top SEED=1` on the netlist of commit b9c2a10 (content hash 2a53339d072d) took 269 s in
nextpnr, 84 s of it routing.

| Resource | Synthesis | Placed | Of |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 14,696 | 15,910 | 83,640 |
| TRELLIS_FF | 10,116 | 10,116 | 83,640 |
| LUT RAM (TRELLIS_DPR16X4, RAMW) | 341 | 341 | 10,455 |
| DP16KD | 46 | 46 | 208 |
| EHXPLLL | 1 | 1 | 4 |
| TRELLIS_IO | 205 ports | 205 | 365 |
| IDDRX1F and ODDRX1F | 180 | 112 IOLOGIC, 68 SIOLOGIC | 224 and 141 |
| DCCA | | 9 | 56 |

| Clock | Achieved MHz | Target MHz | Result |
|---|---|---|---|
| core_clk | 112.70 | 125.00 | FAIL |
| rx_clk[0] | 167.11 | 125.00 | pass |
| rx_clk[1] | 156.91 | 125.00 | pass |
| rx_clk[2] | 161.50 | 125.00 | pass |
| rx_clk[3] | 171.76 | 125.00 | pass |
| lookup_clk (placeholder) | 109.55 | 90.00 | pass |
| sram_clk | 164.42 | 150.01 | pass |
| capture_clk[0] | 286.78 | 150.01 | pass |
| capture_clk[1] | 289.77 | 150.01 | pass |

core_clk misses in the host port once more, from the command FIFO's read pointer to a statistics
increment (3.22 ns logic, 5.65 ns routing, 8.87 ns in all).

The worst sram_clk path, 6.08 ns, runs from `bank[1].controller.stop_sync` to the CE# output
register of bank A:

```
Info:   clk-to-q  0.40  0.40 Source bank[1].controller.stop_sync.q_TRELLIS_FF_Q.Q
Info:    routing  2.85  4.21 Net bank[0].controller.issue (92,32) -> (124,57)
Info:      setup  0.10  6.08 Source sram_a_ce_n$tr_io$IOL.TXDATA0
```

Synthesis merged the two controllers' identical stop synchronizers into one flip-flop, so bank A's
issue logic reads a flop placed for bank B and sits in the middle of the die, 0.59 ns short of the
period. The controllers need their own copies (a keep attribute on those registers), or the next
netlist may lose sram_clk.

## Clock crossings

| From | To | Worst path (ns) | Bound (ns) |
|---|---|---|---|
| pins | capture_clk[0] | 1.07 | |
| pins | capture_clk[1] | 1.14 | |
| pins | core_clk | 4.24 | |
| capture_clk[0] | sram_clk | 0.95 | 6.67 |
| capture_clk[1] | sram_clk | 0.95 | 6.67 |
| lookup_clk | core_clk | 1.90 | 8.00 |
| lookup_clk | sram_clk | 1.20 | 6.67 |
| core_clk | pins | 5.87 | |
| core_clk | lookup_clk | 1.61 | 8.00 |
| core_clk | rx_clk[0] | 1.35 | 8.00 |
| core_clk | rx_clk[1] | 1.58 | 8.00 |
| core_clk | rx_clk[2] | 1.38 | 8.00 |
| core_clk | rx_clk[3] | 1.17 | 8.00 |
| core_clk | sram_clk | 1.85 | 6.67 |
| rx_clk[0] | core_clk | 1.20 | 8.00 |
| rx_clk[1] | core_clk | 1.13 | 8.00 |
| rx_clk[2] | core_clk | 1.34 | 8.00 |
| rx_clk[3] | core_clk | 1.15 | 8.00 |
| sram_clk | capture_clk[0] | 1.68 | 6.67 |
| sram_clk | capture_clk[1] | 1.74 | 6.67 |
| sram_clk | lookup_clk | 1.77 | 6.67 |
| sram_clk | core_clk | 1.51 | 6.67 |
| sram_clk (fall) | capture_clk[0] | 0.94 | 3.33 |
| sram_clk (fall) | capture_clk[1] | 0.92 | 3.33 |

The sram_clk rising-edge paths into the capture clocks are the controllers' `clear` into the capture
FIFO reset synchronizers, and the falling-edge ones are the read marks. Every pair is under its
bound.

## Pin-to-capture spread and repeatability

With `--detailed-timing-report`, nextpnr writes the routed delay of every net, and
`flow/report.py` now lists the routes from each SRAM data pin to its first flip-flop. On the netlist
above (2a53339d072d, seed 1) they are:

```
SRAM data pins to their first flip-flop (routing only)
  bank A: 24 routes, 0.64 to 1.07 ns, spread 0.43 ns
  bank B: 24 routes, 0.86 to 1.14 ns, spread 0.29 ns
```

The first run with that option, with nextpnr's default thread count, gave other figures for the same
netlist and seed (core_clk 106.87 MHz, sram_clk 175.38 MHz, bank A 0.60 to 1.07 ns). Three runs
with `--threads 1`, two without the detailed report and one with it, all gave exactly the figures of
the table above (core_clk 112.70, sram_clk 164.42). The flow now passes `--threads 1` and
`--detailed-timing-report` on every run, so a seed's result can be reproduced, and each of those
runs that the flow timed took 268 to 300 s in nextpnr.

## Next run

- The host port's statistics path sets core_clk on every run (102.91 to 116.31 MHz so far).
- Each SRAM controller needs its own stop synchronizer, and its issue logic should sit by its bank.
- The lookup side replaces its placeholder, which also brings the other 12 read-data bits of each
  bank into the netlist and so under `flow/capture_regions.py`.
- Seeds 2 to 4 of this netlist were not run.

![Placement by clock domain](pnr-top-sram-s1.png)

Drawn by `runs/placement.py` from the routed design of the last run. The capture flip-flops (pink)
line the top edge beside bank B's pins and the right edge beside bank A's.
