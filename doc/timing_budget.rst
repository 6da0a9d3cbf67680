External timing budgets
=======================

nextpnr times every path inside the device, but its LPF has no input or output delay constraints,
so the paths between the pins and the PHYs, SRAMs and host processor are not checked by any tool.
This document is the check for them. Each budget adds up the device, part and board figures of
one interface and gives the margin that remains.

Many of the figures are assumptions, because the board does not exist yet and the data sheet
figures of the parts are not held in the repository. Every such figure is marked in the Source
column:

- *assumed, device*: a figure of the FPGA's I/O cells, to be taken from the device data sheet,
- *assumed, part*: a figure of the PHY, the SRAM or the host processor,
- *assumed, board*: a trace delay or skew, to be replaced by the board's extracted figures,
- *design*: a choice made in this design,
- *derived*: computed from the rows above it.

When a marked figure is replaced by a real one, the margins and the capture phases must be
computed again. The SRAM arithmetic is short enough to redo by hand from the tables below.

RGMII receive
-------------

The PHYs add their internal delay on both directions, so RXC arrives at the FPGA pins centered in
the data eye. Each port's RXD and RX_CTL are captured by IDDRX1F cells clocked by rx_clk[p], which
enters on a PCLKT ball and runs on the primary network. The primary network's insertion delay would
otherwise move the sampling point to the end of the eye, so every data and control input passes
through a DELAYG with DEL_MODE SCLK_CENTERED, which matches that delay. The device data sheet gives
setup and hold at the pins for this arrangement (a centered generic x1 DDR input clocked from a PCLK
pin).

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Unit interval (half of 8 ns)
     - 4.0 ns
     - design
   * - Data valid before RXC at the PHY pins
     - 1.2 ns min
     - assumed, part
   * - Data valid after RXC at the PHY pins
     - 1.2 ns min
     - assumed, part
   * - Skew between RXC and RXD traces
     - 0.1 ns max
     - assumed, board
   * - Setup required at the FPGA pins
     - 0.6 ns
     - assumed, device
   * - Hold required at the FPGA pins
     - 0.6 ns
     - assumed, device
   * - Setup margin (1.2 - 0.1 - 0.6)
     - 0.5 ns
     - derived
   * - Hold margin (1.2 - 0.1 - 0.6)
     - 0.5 ns
     - derived

``rtl/io/ddr_in.sv`` places the DELAYG in front of each IDDRX1F when its DELAY_MODE is
SCLK_CENTERED, and ``rtl/port/rgmii_rx.sv`` sets that mode for all five receive inputs of a port.
The receive clock runs within 100 ppm of core_clk and is never used by the transmit side.

RGMII transmit
--------------

Each transmit MAC drives TXD and TX_CTL through ODDRX1F cells on core_clk and forwards TXC from an
ODDRX1F of the same clock (D0 = 1, D1 = 0), so clock and data leave the device edge-aligned. The PHY
adds its internal transmit delay and samples in the middle of the eye, so the only requirement is
the skew between TXC and the data at the PHY pins.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Skew allowed between TXC and data at the PHY pins
     - +-0.5 ns
     - assumed, part
   * - Skew between DDR outputs of one bank
     - +-0.2 ns
     - assumed, device
   * - Skew between TXC and TXD traces
     - +-0.1 ns
     - assumed, board
   * - Margin (0.5 - 0.2 - 0.1)
     - 0.2 ns each side
     - derived
   * - TXC duty cycle (that of core_clk)
     - 45-55 %
     - assumed, part (oscillator)
   * - TXC frequency accuracy (that of the oscillator)
     - +-50 ppm
     - assumed, part (oscillator)

ZBT SRAM at 150 MHz
-------------------

Each bank is a pipelined ZBT SRAM with a read latency of two cycles. The address, controls and
write data of a write leave on one rising edge of the SRAM clock, and write data follows its
address two cycles later. The budget rests on these choices in the SRAM controller:

- address and controls leave through ODDRX1F cells with D0 = D1 on sram_clk, and so does the write
  data, so they share one clock-to-pad path,
- the SRAM clock is forwarded inverted through an ODDRX1F on sram_clk (D0 = 0, D1 = 1), so its
  rising edge reaches the SRAM half a period after the address and sits in the middle of the
  address window,
- the output enable of the DQ pins (dq_oe) is a fabric flop on sram_clk, because the I/O cell of a
  DQ pin already holds the write-data ODDRX1F,
- read data is captured by fabric flops beside the DQ pins on the bank's own capture clock, three
  sram_clk periods after the rising edge that launched the read address, plus the capture phase.
  An I/O cell takes one clock, and the DQ cells are on sram_clk for the write data, so an IDDRX1F
  on the capture clock cannot share them (runs/pnr-top-sram-trial.md),
- one idle bus cycle separates a write from a following read and a read from a following write.

The SRAM figures are those of a 200 MHz speed grade at 1.8 V. Where a device figure is said to
come from the timing database, it is the speed-8 cell timing of the Trellis database that
nextpnr-ecp5 uses, which gives the LVCMOS18 input buffer 1.15 to 1.24 ns, the output buffer 1.44 to
1.73 ns from its data input and 1.75 to 2.03 ns from its enable, and the ODDRX1F 0.74 ns from clock
to output.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Period T
     - 6.667 ns
     - design
   * - SRAM clock-to-output tCO
     - 3.0 ns max
     - assumed, part
   * - SRAM output hold tDOH
     - 1.3 ns min
     - assumed, part
   * - SRAM input setup tS
     - 1.4 ns min
     - assumed, part
   * - SRAM input hold tH
     - 0.4 ns min
     - assumed, part
   * - SRAM clock-to-low-impedance tCLZ
     - 1.0 ns min
     - assumed, part
   * - SRAM clock-to-high-impedance tCHZ
     - 3.0 ns max
     - assumed, part
   * - FPGA output delay, ODDRX1F to pad, LVCMOS18
     - 2.2-3.4 ns
     - assumed, device (2.2-2.5 ns in the timing database)
   * - FPGA skew between outputs of one bank
     - 0.3 ns max
     - assumed, device
   * - Output enable at the pad, later than the ODDRX1F outputs, flop beside its pin
     - 0.3-1.0 ns
     - assumed, device (enable input 0.3 ns slower in the timing database, plus the flop and
       its route)
   * - FPGA input delay, pad to a capture flop in the fabric beside the pin
     - 1.0-2.6 ns
     - assumed, device (input buffer 1.24 ns max in the timing database, plus up to 1.4 ns of
       routing)
   * - Capture flop setup and hold
     - 0.2 ns and 0.3 ns
     - assumed, device
   * - sram_clk duty-cycle error (moves the forwarded edge)
     - +-0.33 ns (+-5 %)
     - assumed, device
   * - Skew and jitter between capture_clk at the capture flops and sram_clk at the I/O cells
     - +-0.3 ns
     - assumed, device
   * - Flight time each way, bank A (right side)
     - 0.35 ns
     - assumed, board
   * - Flight time each way, bank B (top side)
     - 0.60 ns
     - assumed, board
   * - Skew between SRAM clock and address traces
     - 0.1 ns max
     - assumed, board

Address, controls and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded clock and the address leave by the same kind of path, so only the half period, the
duty-cycle error and the skews count. Write data leaves by the same path as well, but the first
write after a read or an idle cycle is on the pins only once the output enable has reached them,
so its setup also loses the enable's lag.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup at the SRAM
     - T/2 - 0.33 - 0.3 - 0.1 - tS 1.4
     - 1.20 ns
   * - Hold at the SRAM
     - T/2 - 0.33 - 0.3 - 0.1 - tH 0.4
     - 2.20 ns
   * - Setup of the first write data after a read or an idle cycle
     - T/2 - 0.33 - 0.3 - lag 1.0 - 0.1 - tS 1.4
     - 0.20 ns

The write data setup holds only while the enable reaches every DQ pin within 1.0 ns of the write
data, and it fails once the lag passes 1.2 ns. The controller drives dq_oe from a single flop for
all 36 DQ pins of a bank, which span two I/O banks, and a route of that length cannot be held
within the figure. The enable must come from a flop per pin, or per lane of nine pins, placed
beside its pins, or from the pin's own tristate register on sram_clk if the tools can pack it
beside the ODDRX1F. The routed delay of each enable path must then be read from the routed design
and compared with this figure, since no constraint in the LPF times it.

Read capture
~~~~~~~~~~~~

Times are taken from the rising edge of sram_clk at the I/O cells that launches the read address.
The insertion delay of the primary network, which sram_clk and the capture clocks share, drops out,
and its difference between the I/O cells and the fabric flops is part of the clock skew term. The
SRAM clock edge that registers the address reaches the SRAM at T/2 plus the output delay and the
clock's flight. The data then leaves tCO after the next SRAM clock edge and stays until tDOH after
the one after that. Its window at the capture flop is

- opens no later than T/2 + 0.33 + 3.4 + flight + T + tCO 3.0 + flight + 2.6,
- closes no earlier than T/2 - 0.33 + 2.2 + flight + 2T + tDOH 1.3 + flight + 1.0.

The capture edge is placed in the middle of what remains after the flop's setup and hold and the
clock uncertainty, rounded to the nearest PLL fine-phase step of 0.278 ns (15 degrees).

.. list-table::
   :header-rows: 1

   * - Term
     - Bank A (right)
     - Bank B (top)
   * - Data window opens
     - 20.03 ns
     - 20.53 ns
   * - Data window closes
     - 21.54 ns
     - 22.04 ns
   * - Window width
     - 1.51 ns
     - 1.51 ns
   * - Earliest capture edge (opens + 0.2 + 0.3)
     - 20.53 ns
     - 21.03 ns
   * - Latest capture edge (closes - 0.3 - 0.3)
     - 20.94 ns
     - 21.44 ns
   * - Ideal capture edge
     - 20.73 ns
     - 21.23 ns
   * - Capture edge, 3T plus phase
     - 20.83 ns (step 3, +45 degrees)
     - 21.11 ns (step 4, +60 degrees)
   * - Setup margin
     - 0.30 ns
     - 0.08 ns
   * - Hold margin
     - 0.10 ns
     - 0.33 ns

The phases chosen for capture in I/O cells, step 0 for bank A and step 2 for bank B, no longer hold.
The pad-to-flop delay through the fabric is up to 1.0 ns longer than through the I/O cell and
spreads twice as wide, so the window is 0.8 ns narrower and opens 1.0 ns later. Step 0 now misses
the setup of bank A by 0.53 ns and step 2 that of bank B by 0.47 ns. Steps 3 and 4 are what the
assumed figures give, and their margins of 0.10 ns and 0.08 ns are too thin to rely on. These steps
must be derived again from the routed pin-to-flop delays, which nextpnr reports as the paths from
the pins to each capture clock, and from the data sheet figures. The capture flops must be placed
beside their pins for the 2.6 ns to hold at all: with no placement rule, the placeholder of
runs/pnr-top-placeholders.md routed these paths in 3.69 ns (bank A) and 4.26 ns (bank B). With
each capture flop boxed beside its pin by ``flow/capture_regions.py``, seed 1 routed them in 0.64 to
1.07 ns and 0.86 to 1.14 ns (runs/pnr-top-sram.md). On seed 2 of a later netlist one route of bank
A took 1.55 ns (runs/pnr-top-host.md), above the 1.4 ns of routing that the 2.6 ns allows. The
boxes therefore do not hold the budget on every seed, and nothing in the flow fails on such a route
yet (doc/design_review.rst, row I14).

Bank A has another way out. With the input delay of an I/O cell (0.8 to 1.6 ns), its window
contains the edge of sram_clk itself, with 0.47 ns of setup and 0.74 ns of hold, so its read data
could be captured in the DQ cells on sram_clk, the clock that those cells already use. Bank B
would still need its own capture clock, since step 0 misses its setup by 0.03 ns on the same
figures.

The captured word crosses into sram_clk through a short FIFO, so the phase has no effect on the
controller's own timing. The controller's unit testbench must run each bank at both ends of this
budget, with the input delays and capture phases of this table. At commit af8ff42 it still uses the
input delay of an I/O cell (0.8 to 1.6 ns) and the old phases of 0 and 556 ps, so it does not yet
check steps 3 and 4 (doc/design_review.rst, row I6).

Bus turnaround
~~~~~~~~~~~~~~

Times here are at the SRAM pins, counted from the SRAM clock edge that takes the address of the
earlier access, so the traces drop out.

A read followed straight by a write: the read data is driven until tCHZ after the second SRAM edge
after the read's address. The write data is due at the second edge after the write's address, and
the FPGA starts to drive it half a period before that edge, less the duty-cycle error and the bank
skew, at T/2 - 0.33 - 0.3 = 2.70 ns after the same second edge. The gap is 2.70 - tCHZ 3.0, an
overlap of up to 0.30 ns. The lag of the output enable can only shorten it.

A write followed straight by a read: the FPGA drives the write data until half a period after the
SRAM edge that takes it, plus the duty-cycle error, the bank skew and the enable's lag, which is
T/2 + 0.33 + 0.3 + 1.0 = 4.96 ns after that edge. The SRAM turns its drivers on tCLZ after the same
edge, because the read's address came one edge later, so the two drivers overlap for up to
4.96 - 1.0 = 3.96 ns. With the enable in the I/O cell the overlap would still be 2.96 ns.

The controller therefore leaves one idle bus cycle at each change of direction (WRITE_READ_GAP and
READ_WRITE_GAP of ``rtl/sram/sram_ctrl.sv``). The idle cycle moves the later driver one period on:

.. list-table::
   :header-rows: 1

   * - Change
     - Without the idle cycle
     - With it
   * - read, then write
     - 0.30 ns overlap
     - 6.37 ns gap
   * - write, then read
     - 3.96 ns overlap
     - 2.71 ns gap

The SRAM smoke test (make check-sram-smoke) models the bus at the SRAM and fails on any overlap,
and one of its runs, with both gaps removed, must fail. Its model puts the output enable on the same
path as the write data, so it does not cover the enable's lag.

Quad SPI host port
------------------

The host port has no clock of its own. SCLK, CS# and IO[3:0] each pass through a three-flop
synchronizer in core_clk (8 ns). An SCLK edge is recognized when the second and third flops differ,
so an edge at the pin is acted on at most three core cycles after it, and never sooner than two.
Input data is sampled from the same flop stage as SCLK, and output data is loaded into its register
on the core cycle that recognizes a falling edge.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - Core clock period
     - 8.0 ns
     - design
   * - Pin edge to output register, worst case (3 cycles)
     - 24.0 ns
     - derived
   * - Output register to pad, LVCMOS33, slow slew
     - 6.0 ns max
     - assumed, device
   * - Trace delay
     - 0.5 ns
     - assumed, board
   * - Host input setup
     - 3.0 ns
     - assumed, part
   * - Falling edge to data valid at the host (24 + 6 + 0.5 + 3)
     - 33.5 ns
     - derived
   * - Skew between SCLK and IO at the synchronizer
     - 1.0 ns max
     - assumed, board and device
   * - Host output delay after its falling edge
     - 5.0 ns max
     - assumed, part

Read data is loaded on a falling edge and must be valid at the host before the next rising edge, so
the low half of SCLK must be at least 33.5 ns. The nearest whole number of core cycles is N = 5
(40 ns), which leaves 6.5 ns. Four cycles (32 ns) would fail. Input data is sampled within one core
cycle after the rising edge plus the 1 ns skew, and must not have changed by then, so the high half
must exceed 9 ns. The host's own output delay needs a low half above 6 ns. A half period of five
core cycles meets all three, and the device also needs every half period to last at least two core
cycles to be seen at all.

.. list-table::
   :header-rows: 1

   * - Host port limit
     - Value
   * - SCLK high time and low time, each
     - 40 ns min (5 core cycles)
   * - SCLK frequency at 50 % duty
     - 12.5 MHz max
   * - CS# low before the first rising SCLK edge
     - 20 ns min
   * - CS# held low after the last rising SCLK edge
     - 20 ns min
   * - CS# high between frames
     - 40 ns min
   * - IO[3:0] released by the device after CS# rises
     - 30.5 ns max (3 cycles + 6.0 + 0.5)
   * - Read data held after a falling SCLK edge
     - 16 ns min (2 cycles)

A host whose SCLK duty cycle is not exactly 50 % must run slower, so that the shorter half still
lasts 40 ns. The protocol itself is in ``doc/interface.rst``.
