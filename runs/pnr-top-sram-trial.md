# Whole top with the SRAM controller, seed 1

With the real SRAM controller in `flow/files.f` (commit 5b0b822), nextpnr stops while packing:

```
ERROR: IOLOGIC 'sram_b_pad[9].dq$IOL' has conflicting clocks 'sram_clk' and 'capture_clk[1]'
ERROR: Packing design failed.
```

Each DQ pin gets an ODDRX1F clocked by sram_clk for write data and an IDDRX1F clocked by its bank's
capture clock for read data. Both sit in the one IOLOGIC of the pin, which has a single clock, so
no placement exists. `make check-pack` fails on this since that commit, and so does `make pnr`.

## Trial with write data from fabric registers

To see the rest of the design placed and routed, one run was made with a copy of
`rtl/sram/sram_ctrl.sv` in which the write data leaves the two sram_clk registers of the data
delay (`data_2`) straight to the pad buffers instead of through the ODDRX1F. The copy was kept in
the build folder and is not committed. Everything else was the tree at commit 5b0b822, with the
lookup side still the placeholder. The netlist was synthesized with `flow/synth.ys` and placed and
routed with the same nextpnr options as `make pnr SEED=1`. nextpnr took 254 s, 73 s of it routing.

| Resource | Synthesis | Placed | Of |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 14,533 | 15,743 | 83,640 |
| TRELLIS_FF | 9,826 | 9,826 | 83,640 |
| LUT RAM (TRELLIS_DPR16X4, RAMW) | 341 | 341 | 10,455 |
| DP16KD | 46 | 46 | 208 |
| EHXPLLL | 1 | 1 | 4 |
| TRELLIS_IO | 205 ports | 205 | 365 |
| IDDRX1F and ODDRX1F | 156 | 100 IOLOGIC, 56 SIOLOGIC | 224 and 141 |

| Clock | Achieved MHz | Target MHz | Result |
|---|---|---|---|
| core_clk | 116.31 | 125.00 | FAIL |
| rx_clk[0] | 168.63 | 125.00 | pass |
| rx_clk[1] | 166.03 | 125.00 | pass |
| rx_clk[2] | 162.44 | 125.00 | pass |
| rx_clk[3] | 176.40 | 125.00 | pass |
| lookup_clk (placeholder) | 112.78 | 90.00 | pass |
| sram_clk | 184.37 | 150.01 | pass |
| capture_clk[0] | 321.23 | 150.01 | pass |
| capture_clk[1] | 304.23 | 150.01 | pass |

core_clk misses again in the host port, from the command FIFO's read pointer through the status
push into a statistics increment (3.28 ns logic and 5.32 ns routing, 8.60 ns in all).

## Clock crossings

Between opposite edges of related clocks the bound is half a period. The two sram_clk falling-edge
paths are the read marks of the capture FIFOs, which the controller moves to the capture clock on
the first capture edge at least half a cycle later. The sram_clk rising-edge paths into the capture
clocks are the controller's `clear` into the capture FIFO's reset synchronizer.

| From | To | Worst path (ns) | Bound (ns) |
|---|---|---|---|
| pins | core_clk | 4.94 | |
| capture_clk[0] | sram_clk | 0.98 | 6.67 |
| capture_clk[1] | sram_clk | 0.93 | 6.67 |
| lookup_clk | core_clk | 2.64 | 8.00 |
| lookup_clk | sram_clk | 1.89 | 6.67 |
| core_clk | pins | 6.25 | |
| core_clk | lookup_clk | 2.71 | 8.00 |
| core_clk | rx_clk[0] | 2.78 | 8.00 |
| core_clk | rx_clk[1] | 1.97 | 8.00 |
| core_clk | rx_clk[2] | 2.20 | 8.00 |
| core_clk | rx_clk[3] | 2.15 | 8.00 |
| core_clk | sram_clk | 1.60 | 6.67 |
| rx_clk[0] | core_clk | 1.50 | 8.00 |
| rx_clk[1] | core_clk | 1.80 | 8.00 |
| rx_clk[2] | core_clk | 1.66 | 8.00 |
| rx_clk[3] | core_clk | 1.84 | 8.00 |
| sram_clk | capture_clk[0] | 1.37 | 6.67 |
| sram_clk | capture_clk[1] | 1.15 | 6.67 |
| sram_clk | lookup_clk | 1.84 | 6.67 |
| sram_clk | core_clk | 1.75 | 6.67 |
| sram_clk (fall) | capture_clk[0] | 0.95 | 3.33 |
| sram_clk (fall) | capture_clk[1] | 0.94 | 3.33 |

nextpnr times neither the SRAM pins nor the register-to-pin paths of the write data against the
interface, because the LPF can only carry clock frequencies. The write data from fabric registers
is not checked against the SRAM's setup time by this run.

## Next run

- The SRAM controller must give each DQ pin's IOLOGIC one clock. Two ways are open: write data
  from fabric registers with the capture IDDRX1F kept (this trial), or write data through the
  ODDRX1F with capture in fabric registers. Either needs the write or read budget of
  `doc/timing_budget.rst` checked again with fabric delays.
- The host port's status push into the statistics increment sets core_clk on every run so far.
- The lookup side is still the placeholder. Seeds 2 to 4 were not run for this netlist.

![Placement by clock domain](pnr-top-sram-trial-s1.png)

Drawn by `runs/placement.py` from the routed design. The capture logic (pink) sits next to each
bank's pins, at the top for bank B and on the right for bank A, and the sram_clk registers (violet)
are spread along those two edges.
