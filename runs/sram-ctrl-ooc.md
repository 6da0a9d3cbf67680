# sram_ctrl out of context

One SRAM bank controller (sram_ctrl with its capture FIFO) was placed and routed alone on the
LFE5U-85F, CABGA554, speed grade 8. Both of its clocks, sram_clk and capture_clk, run at 150 MHz in
the design. The run constrains both to 200 MHz, about a third above, so that the block keeps its
margin once it shares the die. You repeat it with:

    make pnr-sram SEED=<n>

The target synthesizes sram_ctrl with Yosys 0.69 (read_slang, synth_ecp5 -nowidelut) once for each
value of CAPTURE_FIRST_HALF, because the two values build different crossings of the read mark
into capture_clk. It then runs nextpnr-ecp5 0.11.1 with `--out-of-context --freq 200` and fails
when either clock reports less than 200 MHz. ddr_in and ddr_out are synthesized from their flop
models in this run, because an IDDRX1F or ODDRX1F cannot be packed without its pad.

## Result

At commit ab53478 every seed tried meets 200 MHz on both clocks, at both capture halves.

| Seed | CAPTURE_FIRST_HALF | sram_clk (MHz) | capture_clk (MHz) |
|---|---|---|---|
| 1 | 1 | 360.23 | 287.27 |
| 1 | 0 | 345.18 | 267.24 |
| 2 | 1 | 329.16 | 276.78 |
| 2 | 0 | 338.98 | 273.22 |
| 3 | 1 | 360.36 | 280.35 |
| 3 | 0 | 354.86 | 272.41 |
| 4 | 1 | 336.02 | 338.07 |
| 4 | 0 | 340.14 | 302.21 |

Resources on seed 1 (nextpnr, flop models for the I/O cells): 113 TRELLIS_COMB, 571 TRELLIS_FF
and 11 TRELLIS_RAMW. The synthesis check with the real I/O cells (`make check-synth-sram`) reports
43 LUT4, 438 TRELLIS_FF, 11 TRELLIS_DPR16X4, 68 ODDRX1F and 36 IDDRX1F.

The capture_clk limit on seed 1 is the write enable of the capture FIFO, from the FIFO's own
reset handshake:

    clk-to-q  0.40  0.40 Source capture.fifo.wr_alive_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_2.Q
    logic     0.18  2.54 Source capture.fifo.wr_fire_LUT4_Z.F
    routing   0.68  3.21 Net capture.fifo.wr_fire (6,7) -> (3,8)
    setup     0.27  3.48 Source capture.fifo.storage.0.4$DPRAM_COMB3.WRE

The sram_clk limit is the reset sequencer (stop through the settle count into the clear flop),
2.78 ns.

## Crossings

nextpnr lists the paths between the two clocks but does not constrain them, so they are read off
the report. The read mark crosses from sram_clk into capture_clk with a fixed phase, and its budget
is at least half an sram_clk period (3.33 ns at 150 MHz) at every capture phase when
CAPTURE_FIRST_HALF matches the phase. The other crossings go through the gray-pointer FIFO and
the reset handshake.

| Seed | CAPTURE_FIRST_HALF | Mark, negedge sram_clk to capture_clk (ns) | sram_clk to capture_clk (ns) | capture_clk to sram_clk (ns) |
|---|---|---|---|---|
| 1 | 1 | 1.16 | 1.16 | 0.94 |
| 1 | 0 | none | 1.15 | 0.95 |
| 2 | 1 | 1.12 | 1.14 | 0.94 |
| 2 | 0 | none | 1.36 | 1.13 |
| 3 | 1 | 1.06 | 1.17 | 0.96 |
| 3 | 0 | none | 1.14 | 0.94 |
| 4 | 1 | 0.94 | 1.18 | 0.94 |
| 4 | 0 | none | 1.35 | 1.02 |

With CAPTURE_FIRST_HALF = 0 the mark goes straight from a sram_clk flop to a capture_clk flop, so
it is one of the paths in the sram_clk to capture_clk column, whose worst is 1.36 ns against a
budget of at least 3.33 ns.

## What this run does not cover

- The pads. Address, controls, write data and the forwarded clock leave through ODDRX1F cells and
  read data enters through IDDRX1F cells in the design, and the paths between those cells and the
  SRAM are not timed by nextpnr at all. They are the subject of the SRAM section of
  doc/timing_budget.rst.
- The fabric paths into the ODDRX1F data inputs and out of the IDDRX1F outputs. Here those cells
  are fabric flops placed freely, so the real distance from the pins on the right or top side of
  the die to the controller's logic is not in these figures. The whole-top place and route covers
  them.
- Clock insertion delay and skew between sram_clk and capture_clk. Both are ideal clocks here, so
  the capture phase and the fixed-phase mark crossing are only checked against the half period
  by reading the delays above, not by the timer.
- Hold. nextpnr reports setup only.
- The command and return FIFOs and the combinational path from the command FIFO's read data
  through cmd_ready (the bus turnaround check) back to its read pointer. cmd arrives at a port
  here.
- The recovery of the asynchronous resets in the capture FIFO and capture pipeline, which nextpnr
  times as ordinary paths from the clear flop (1.14 to 1.36 ns in the sram_clk to capture_clk
  column).
