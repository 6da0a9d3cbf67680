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

Note that ``rtl/io/ddr_in.sv`` instantiates IDDRX1F without a DELAYG. Without it the eye is missed
by roughly the clock insertion delay, so this budget holds only once the delay cell is added to the
receive path. The receive clock runs within 100 ppm of core_clk and is never used by the transmit
side.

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
address two cycles later. The budget rests on three choices in the SRAM controller:

- address, controls, write data and output enable leave through I/O registers (or ODDRX1F with
  D0 = D1) on sram_clk, so they share one clock-to-pad path,
- the SRAM clock is forwarded inverted through an ODDRX1F on sram_clk (D0 = 0, D1 = 1), so its
  rising edge reaches the SRAM half a period after the address and sits in the middle of the
  address window,
- read data is captured by registers on the bank's own capture clock, three sram_clk periods after
  the rising edge that launched the read address, plus the capture phase.

The SRAM figures are those of a 200 MHz speed grade at 1.8 V.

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
   * - SRAM clock-to-high-impedance tCHZ
     - 3.0 ns max
     - assumed, part
   * - FPGA output delay, register to pad, LVCMOS18
     - 2.2-3.4 ns
     - assumed, device
   * - FPGA skew between outputs of one bank
     - 0.3 ns max
     - assumed, device
   * - FPGA input delay, pad to capture register
     - 0.8-1.6 ns
     - assumed, device
   * - Capture register setup and hold
     - 0.2 ns and 0.3 ns
     - assumed, device
   * - sram_clk duty-cycle error (moves the forwarded edge)
     - +-0.33 ns (+-5 %)
     - assumed, device
   * - Skew and jitter between capture_clk and sram_clk at the pins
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
duty-cycle error and the skews count.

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

Read capture
~~~~~~~~~~~~

Times are taken from the rising edge of sram_clk at the I/O cells that launches the read address,
so the insertion delay of the primary network, which sram_clk and the capture clocks share, drops
out. The SRAM clock edge that registers the address reaches the SRAM at T/2 plus the output delay
and the clock's flight. The data then leaves tCO after the next SRAM clock edge and stays until
tDOH after the one after that. Its window at the capture register is

- opens no later than T/2 + 0.33 + 3.4 + flight + T + tCO 3.0 + flight + 1.6,
- closes no earlier than T/2 - 0.33 + 2.2 + flight + 2T + tDOH 1.3 + flight + 0.8.

The capture edge is placed in the middle of what remains after the register's setup and hold and
the clock uncertainty, rounded to the nearest PLL fine-phase step of 0.278 ns (15 degrees).

.. list-table::
   :header-rows: 1

   * - Term
     - Bank A (right)
     - Bank B (top)
   * - Data window opens
     - 19.03 ns
     - 19.53 ns
   * - Data window closes
     - 21.34 ns
     - 21.84 ns
   * - Window width
     - 2.31 ns
     - 2.31 ns
   * - Earliest capture edge (opens + 0.2 + 0.3)
     - 19.53 ns
     - 20.03 ns
   * - Latest capture edge (closes - 0.3 - 0.3)
     - 20.74 ns
     - 21.24 ns
   * - Ideal capture edge
     - 20.13 ns
     - 20.63 ns
   * - Capture edge, 3T plus phase
     - 20.00 ns (0 degrees)
     - 20.56 ns (+30 degrees)
   * - Setup margin
     - 0.47 ns
     - 0.53 ns
   * - Hold margin
     - 0.74 ns
     - 0.68 ns

The longer flight to the top side puts bank B 0.5 ns later, which is two phase steps. The settings
are CLKOS2 FPHASE 0 for bank A and CLKOS3 FPHASE 2 for bank B (``doc/pins_and_clocks.rst``). The
captured word crosses into sram_clk through a short FIFO, so the phase has no effect on the
controller's own timing.

Bus turnaround
~~~~~~~~~~~~~~

A ZBT SRAM allows a write straight after a read. The read data of the earlier cycle is driven until
tCHZ after an SRAM clock edge, and the FPGA starts to drive the write data of the later cycle half a
period before the next edge, which is T/2 after the same edge at the SRAM. The gap between the two
drivers is T/2 - 0.33 - tCHZ 3.0, or 0.0 ns at the worst. The two drivers may therefore overlap
briefly at the extremes of duty cycle and tCHZ. The SRAM controller must either accept this, with
its output enable launched on the clock edge as above, or insert one idle cycle between a read and
a following write. The choice is recorded with the controller.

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
