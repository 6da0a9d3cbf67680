Interface
=========

This document specifies what is seen at the pins and at the host registers of the enforcer. It is
written to be verified from. The device sits in line on two copper segments (ports 0 and 1 form
segment A, ports 2 and 3 segment B) and forwards every frame received on one port of a pair out of
the other, unchanged, unless the frame's source key is confirmed in the shun table. A management
processor fills the table over a quad-SPI register port.

Pins
----

Every port of ``shun_top`` is listed below with its ball, bank, direction, I/O standard and buffer
settings, exactly as ``constraints/shun.lpf`` places it. Buses are listed bit by bit. Port p of the
RGMII buses uses bits [4p+3:4p] of ``rgmii_rxd`` and ``rgmii_txd`` and bit p of every other
per-port bus. ``make check-pins`` compares this table with the LPF and fails on any difference.
The bank plan and the drive settings are explained in ``doc/pins_and_clocks.rst`` and the timing
of each interface in ``doc/timing_budget.rst``.

Note that Trellis programs DRIVE only on 3.3 V banks, so the DRIVE figure of the 1.8 V and 2.5 V
pins is the intended value and the device default applies until the tools support it.

.. csv-table:: Top-level ports
   :header: "Port", "Ball", "Bank", "Direction", "I/O standard", "Settings", "Function"
   :widths: 18, 6, 5, 8, 10, 26, 40

   "osc_clk", N21, 2, input, LVCMOS18, "PULLMODE=NONE", "125 MHz oscillator, core_clk and PLL reference"
   "rgmii_rxc[0]", H2, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII receive clock of port 0 (rx_clk[0])"
   "rgmii_rxc[1]", H3, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII receive clock of port 1 (rx_clk[1])"
   "rgmii_rxc[2]", N6, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII receive clock of port 2 (rx_clk[2])"
   "rgmii_rxc[3]", K4, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII receive clock of port 3 (rx_clk[3])"
   "rgmii_rx_ctl[0]", H1, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RX_CTL of port 0"
   "rgmii_rx_ctl[1]", J3, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RX_CTL of port 1"
   "rgmii_rx_ctl[2]", N5, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RX_CTL of port 2"
   "rgmii_rx_ctl[3]", L4, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RX_CTL of port 3"
   "rgmii_rxd[0]", K3, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[0] of port 0"
   "rgmii_rxd[1]", L3, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[1] of port 0"
   "rgmii_rxd[2]", K1, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[2] of port 0"
   "rgmii_rxd[3]", L1, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[3] of port 0"
   "rgmii_rxd[4]", K2, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[0] of port 1"
   "rgmii_rxd[5]", J1, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[1] of port 1"
   "rgmii_rxd[6]", L2, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[2] of port 1"
   "rgmii_rxd[7]", M1, 6, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[3] of port 1"
   "rgmii_rxd[8]", M6, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[0] of port 2"
   "rgmii_rxd[9]", M4, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[1] of port 2"
   "rgmii_rxd[10]", H4, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[2] of port 2"
   "rgmii_rxd[11]", L5, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[3] of port 2"
   "rgmii_rxd[12]", K5, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[0] of port 3"
   "rgmii_rxd[13]", J4, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[1] of port 3"
   "rgmii_rxd[14]", J6, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[2] of port 3"
   "rgmii_rxd[15]", K6, 7, input, LVCMOS25, "PULLMODE=NONE", "RGMII RXD[3] of port 3"
   "rgmii_txc[0]", N1, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII transmit clock of port 0"
   "rgmii_txc[1]", T5, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII transmit clock of port 1"
   "rgmii_txc[2]", F5, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII transmit clock of port 2"
   "rgmii_txc[3]", E1, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII transmit clock of port 3"
   "rgmii_tx_ctl[0]", N3, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TX_CTL of port 0"
   "rgmii_tx_ctl[1]", R6, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TX_CTL of port 1"
   "rgmii_tx_ctl[2]", F4, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TX_CTL of port 2"
   "rgmii_tx_ctl[3]", E3, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TX_CTL of port 3"
   "rgmii_txd[0]", M3, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[0] of port 0"
   "rgmii_txd[1]", P4, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[1] of port 0"
   "rgmii_txd[2]", P5, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[2] of port 0"
   "rgmii_txd[3]", P6, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[3] of port 0"
   "rgmii_txd[4]", T4, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[0] of port 1"
   "rgmii_txd[5]", V4, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[1] of port 1"
   "rgmii_txd[6]", U5, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[2] of port 1"
   "rgmii_txd[7]", U6, 6, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[3] of port 1"
   "rgmii_txd[8]", H6, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[0] of port 2"
   "rgmii_txd[9]", F2, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[1] of port 2"
   "rgmii_txd[10]", F1, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[2] of port 2"
   "rgmii_txd[11]", E4, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[3] of port 2"
   "rgmii_txd[12]", D1, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[0] of port 3"
   "rgmii_txd[13]", D4, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[1] of port 3"
   "rgmii_txd[14]", D3, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[2] of port 3"
   "rgmii_txd[15]", B1, 7, output, LVCMOS25, "DRIVE=8 SLEWRATE=FAST", "RGMII TXD[3] of port 3"
   "phy_reset_n[0]", N4, 6, output, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW", "reset of PHY 0, active low"
   "phy_reset_n[1]", U4, 6, output, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW", "reset of PHY 1, active low"
   "phy_reset_n[2]", F3, 7, output, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW", "reset of PHY 2, active low"
   "phy_reset_n[3]", B3, 7, output, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW", "reset of PHY 3, active low"
   "phy_link[0]", R4, 6, input, LVCMOS25, "PULLMODE=DOWN", "link status of PHY 0, high when up"
   "phy_link[1]", W4, 6, input, LVCMOS25, "PULLMODE=DOWN", "link status of PHY 1, high when up"
   "phy_link[2]", D2, 7, input, LVCMOS25, "PULLMODE=DOWN", "link status of PHY 2, high when up"
   "phy_link[3]", C4, 7, input, LVCMOS25, "PULLMODE=DOWN", "link status of PHY 3, high when up"
   "mdc", V6, 6, output, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW", "PHY management clock, 1.95 MHz"
   "mdio", W5, 6, inout, LVCMOS25, "DRIVE=4 SLEWRATE=SLOW PULLMODE=UP", "PHY management data, shared by the four PHYs"
   "sram_a_clk", W22, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A forwarded clock"
   "sram_a_address[0]", U22, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A0"
   "sram_a_address[1]", U21, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A1"
   "sram_a_address[2]", U23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A2"
   "sram_a_address[3]", W23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A3"
   "sram_a_address[4]", V21, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A4"
   "sram_a_address[5]", W21, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A5"
   "sram_a_address[6]", T24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A6"
   "sram_a_address[7]", U24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A7"
   "sram_a_address[8]", R24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A8"
   "sram_a_address[9]", P24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A9"
   "sram_a_address[10]", P25, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A10"
   "sram_a_address[11]", P26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A11"
   "sram_a_address[12]", T25, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A12"
   "sram_a_address[13]", R26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A13"
   "sram_a_address[14]", V26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A14"
   "sram_a_address[15]", U25, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A15"
   "sram_a_address[16]", U26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A16"
   "sram_a_address[17]", T26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A17"
   "sram_a_address[18]", V24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A18"
   "sram_a_address[19]", W26, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A19"
   "sram_a_address[20]", W25, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A20"
   "sram_a_address[21]", W24, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A address A21"
   "sram_a_dq[0]", N26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ0, lane 0"
   "sram_a_dq[1]", N24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ1, lane 0"
   "sram_a_dq[2]", M24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ2, lane 0"
   "sram_a_dq[3]", L25, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ3, lane 0"
   "sram_a_dq[4]", M26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ4, lane 0"
   "sram_a_dq[5]", K26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ5, lane 0"
   "sram_a_dq[6]", L26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ6, lane 0"
   "sram_a_dq[7]", K25, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ7, lane 0"
   "sram_a_dq[8]", J26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ8, lane 0"
   "sram_a_dq[9]", K24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ9, lane 1"
   "sram_a_dq[10]", L24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ10, lane 1"
   "sram_a_dq[11]", H24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ11, lane 1"
   "sram_a_dq[12]", J24, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ12, lane 1"
   "sram_a_dq[13]", H25, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ13, lane 1"
   "sram_a_dq[14]", H26, 3, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ14, lane 1"
   "sram_a_dq[15]", K23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ15, lane 1"
   "sram_a_dq[16]", L23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ16, lane 1"
   "sram_a_dq[17]", K22, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ17, lane 1"
   "sram_a_dq[18]", J23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ18, lane 2"
   "sram_a_dq[19]", M21, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ19, lane 2"
   "sram_a_dq[20]", M23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ20, lane 2"
   "sram_a_dq[21]", J21, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ21, lane 2"
   "sram_a_dq[22]", K21, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ22, lane 2"
   "sram_a_dq[23]", H23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ23, lane 2"
   "sram_a_dq[24]", L22, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ24, lane 2"
   "sram_a_dq[25]", F22, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ25, lane 2"
   "sram_a_dq[26]", F23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ26, lane 2"
   "sram_a_dq[27]", H21, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ27, lane 3"
   "sram_a_dq[28]", F25, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ28, lane 3"
   "sram_a_dq[29]", F26, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ29, lane 3"
   "sram_a_dq[30]", E23, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ30, lane 3"
   "sram_a_dq[31]", F24, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ31, lane 3"
   "sram_a_dq[32]", D25, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ32, lane 3"
   "sram_a_dq[33]", E26, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ33, lane 3"
   "sram_a_dq[34]", E24, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ34, lane 3"
   "sram_a_dq[35]", D26, 2, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM A data DQ35, lane 3"
   "sram_a_ce_n", P23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A chip enable CE#"
   "sram_a_we_n", P22, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A write enable WE#"
   "sram_a_adv_ld_n", N23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A ADV/LD#"
   "sram_a_oe_n", P21, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A output enable OE#"
   "sram_a_cke_n", R23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A clock enable CKE#"
   "sram_a_bw_n[0]", T22, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A byte write BW#0"
   "sram_a_bw_n[1]", R21, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A byte write BW#1"
   "sram_a_bw_n[2]", T23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A byte write BW#2"
   "sram_a_bw_n[3]", V23, 3, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM A byte write BW#3"
   "sram_b_clk", D18, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B forwarded clock"
   "sram_b_address[0]", A17, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A0"
   "sram_b_address[1]", B17, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A1"
   "sram_b_address[2]", C17, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A2"
   "sram_b_address[3]", D17, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A3"
   "sram_b_address[4]", E17, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A4"
   "sram_b_address[5]", C18, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A5"
   "sram_b_address[6]", E19, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A6"
   "sram_b_address[7]", D19, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A7"
   "sram_b_address[8]", C19, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A8"
   "sram_b_address[9]", B19, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A9"
   "sram_b_address[10]", A18, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A10"
   "sram_b_address[11]", A19, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A11"
   "sram_b_address[12]", A21, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A12"
   "sram_b_address[13]", A22, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A13"
   "sram_b_address[14]", B21, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A14"
   "sram_b_address[15]", C21, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A15"
   "sram_b_address[16]", D21, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A16"
   "sram_b_address[17]", E21, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A17"
   "sram_b_address[18]", C22, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A18"
   "sram_b_address[19]", D22, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A19"
   "sram_b_address[20]", A23, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A20"
   "sram_b_address[21]", B23, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B address A21"
   "sram_b_dq[0]", D11, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ0, lane 0"
   "sram_b_dq[1]", A12, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ1, lane 0"
   "sram_b_dq[2]", A13, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ2, lane 0"
   "sram_b_dq[3]", E13, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ3, lane 0"
   "sram_b_dq[4]", E14, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ4, lane 0"
   "sram_b_dq[5]", D13, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ5, lane 0"
   "sram_b_dq[6]", D14, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ6, lane 0"
   "sram_b_dq[7]", C13, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ7, lane 0"
   "sram_b_dq[8]", C14, 1, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ8, lane 0"
   "sram_b_dq[9]", E10, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ9, lane 1"
   "sram_b_dq[10]", D10, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ10, lane 1"
   "sram_b_dq[11]", C10, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ11, lane 1"
   "sram_b_dq[12]", B10, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ12, lane 1"
   "sram_b_dq[13]", A10, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ13, lane 1"
   "sram_b_dq[14]", A11, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ14, lane 1"
   "sram_b_dq[15]", C11, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ15, lane 1"
   "sram_b_dq[16]", B11, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ16, lane 1"
   "sram_b_dq[17]", E11, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ17, lane 1"
   "sram_b_dq[18]", A6, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ18, lane 2"
   "sram_b_dq[19]", A8, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ19, lane 2"
   "sram_b_dq[20]", A9, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ20, lane 2"
   "sram_b_dq[21]", B8, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ21, lane 2"
   "sram_b_dq[22]", C8, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ22, lane 2"
   "sram_b_dq[23]", E8, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ23, lane 2"
   "sram_b_dq[24]", D8, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ24, lane 2"
   "sram_b_dq[25]", D9, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ25, lane 2"
   "sram_b_dq[26]", C9, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ26, lane 2"
   "sram_b_dq[27]", B4, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ27, lane 3"
   "sram_b_dq[28]", A4, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ28, lane 3"
   "sram_b_dq[29]", D5, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ29, lane 3"
   "sram_b_dq[30]", C5, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ30, lane 3"
   "sram_b_dq[31]", E6, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ31, lane 3"
   "sram_b_dq[32]", D6, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ32, lane 3"
   "sram_b_dq[33]", C6, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ33, lane 3"
   "sram_b_dq[34]", B6, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ34, lane 3"
   "sram_b_dq[35]", A5, 0, inout, LVCMOS18, "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE", "SRAM B data DQ35, lane 3"
   "sram_b_ce_n", B13, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B chip enable CE#"
   "sram_b_we_n", B14, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B write enable WE#"
   "sram_b_adv_ld_n", A15, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B ADV/LD#"
   "sram_b_oe_n", A14, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B output enable OE#"
   "sram_b_cke_n", D16, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B clock enable CKE#"
   "sram_b_bw_n[0]", E16, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B byte write BW#0"
   "sram_b_bw_n[1]", B16, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B byte write BW#1"
   "sram_b_bw_n[2]", C16, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B byte write BW#2"
   "sram_b_bw_n[3]", A16, 1, output, LVCMOS18, "DRIVE=8 SLEWRATE=FAST", "SRAM B byte write BW#3"
   "qspi_sclk", AA22, 4, input, LVCMOS33, "PULLMODE=DOWN", "host QSPI clock, oversampled"
   "qspi_cs_n", AA23, 4, input, LVCMOS33, "PULLMODE=UP", "host QSPI chip select, active low"
   "qspi_io[0]", AB24, 4, inout, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP", "host QSPI data IO0"
   "qspi_io[1]", AA24, 4, inout, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP", "host QSPI data IO1"
   "qspi_io[2]", AB25, 4, inout, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP", "host QSPI data IO2"
   "qspi_io[3]", AA25, 4, inout, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP", "host QSPI data IO3"
   "host_irq_n", AE25, 4, output, LVCMOS33, "DRIVE=4 SLEWRATE=SLOW", "interrupt to the host, active low"
   "host_reset_n", AD25, 4, input, LVCMOS33, "PULLMODE=UP", "reset of the whole device, active low"
   "bypass_a", AF25, 4, output, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW", "high while segment A (ports 0 and 1) is in bypass"
   "bypass_b", AE26, 4, output, LVCMOS33, "DRIVE=8 SLEWRATE=SLOW", "high while segment B (ports 2 and 3) is in bypass"

The RGMII pins carry 1000 Mb/s RGMII with the PHY's internal delay enabled on both directions.
``phy_link`` is an input from each PHY, and a port whose link input is low is held in reset
(stream, hold queue and transmitter) until it returns high. ``phy_reset_n[p]`` is low while the
device is in reset and while PHY_CONTROL bit p is set. ``bypass_a`` and ``bypass_b`` are high
while the segment forwards every frame without lookups. Both segments enter and leave bypass
together. A port whose receive clock has not toggled for 64 core cycles (512 ns) is held in reset
in the same way until the clock returns.

``host_reset_n`` low resets the whole device. The reset is asserted as soon as the pin falls,
however briefly, and the core domain leaves it about 8 core cycles after the pin rises. After
configuration the device holds itself in reset for about 1,030 core cycles (8.2 us) with the pin
high. The other domains then leave reset by their own sequences (``doc/pins_and_clocks.rst``,
Resets), and the host port takes a frame from the first core cycle after its reset ends.

Frames
------

Every frame received on port p is sent out of port p XOR 1, byte for byte and FCS included, unless
it is dropped. The transmit MAC sends its own preamble (seven 0x55 bytes and the SFD 0xD5) and an
inter-frame gap of 12 bytes, which it shortens to no less than 8 bytes while the hold queue of the
port holds more than 20 words (160 bytes). Frames from one port leave in the order in which they were
received, and frames of one segment never reach the other. The derivations behind the figures
below are in ``doc/specification.rst`` (Frame path, Parser and key, Faults and bypass, Latency).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What is seen at the pins
   * - Key of a frame
     - The ethertype is read at frame bytes 12 and 13. Up to two tags of 0x8100, 0x88A8 or 0x9100,
       in any order, are stepped over four bytes each, and a third tag leaves the frame without a
       key. After the tags, 0x0800 gives the IPv4 key from IP header bytes 12 to 15 and 0x86DD the
       IPv6 key from IP header bytes 8 to 15 (Operations gives the key format). No IP field is
       checked. A frame that ends before the last byte of its source field, or has any other
       ethertype, has no key.
   * - Drop
     - A frame is dropped, and not sent at all, only while enforcement is on and when its key
       matches a live entry of the table as its lookup decides. Every other frame is sent. A frame
       without a key is always sent.
   * - Length
     - Frames of up to 2,048 bytes (without the preamble, with the FCS) are carried whole. A longer
       frame is sent as its first 2,048 bytes, ending with TX_ER, and the rest is discarded.
   * - Receive errors
     - A frame with a bad FCS, with RX_ER, shorter than 64 bytes or truncated is still sent, and
       TX_ER is asserted during its last data word so that the next hop discards it.
   * - Added latency
     - At most 2 us for a 64-byte frame, from the first preamble bit in to the first preamble bit
       out, whatever the update load.
   * - Decision timeout
     - A frame that has waited 4,096 core cycles (32.8 us) in its hold queue for its decision is
       sent, and the lookup side is reset, which puts both segments in bypass (FAULT.DOMAIN_RESET).
   * - Partner link down
     - A frame for port p that reaches the head of its queue while port p is in reset, a lost link
       included, is discarded.
   * - Source port reset
     - A frame from port p that the partner is sending when a reset of port p begins is ended
       with TX_ER, and the frames from port p still waiting in the partner's hold queue are
       discarded with the queue.
   * - Own port reset
     - A frame that port p is sending when a reset of port p or a core reset begins ends with
       TX_ER, unless its last byte was already on its way to the pins (below).
   * - Bypass
     - A frame that arrives in bypass is sent without waiting for a lookup, even if bypass ends
       before it leaves. It gets a lookup only when bypass has ended before its key is read, and
       it is then dropped if that lookup's drop is in when it reaches the head. A frame that
       reaches the head of its queue while bypass lasts is sent without waiting for its decision,
       unless its decision is already in and is a drop. A decision is in once the hold queue has
       taken it, which happens only outside bypass (Statistics). The frame waits 16 ns at the head
       while its recorded decision is read.

Take a reset of port p or a core reset that rises between the core_clk edge that loads slot n
into the transmit MAC's output register and the next edge. Transfer n on port p's transmit pins is
the one that the pads take at the first edge inside the reset, and the transfers before it are
unchanged.

.. list-table:: Transfers n and n + 1 when a reset cuts the transmitter
   :header-rows: 1
   :widths: 40 25 35

   * - Slot n was
     - Transfer n
     - Transfer n + 1
   * - a preamble byte, the SFD, or a data or FCS byte that is not the frame's last
     - sent unchanged
     - TX_EN and TX_ER together: TX_CTL high on the rising edge and low on the falling edge,
       TXD 0. The frame ends there.
   * - the frame's last byte, or the error slot that ends an errored or over-long frame
     - sent unchanged, so the frame leaves whole
     - idle
   * - a gap slot
     - idle
     - idle

Every transfer after n + 1 is idle until the reset ends. The inter-frame gap then counts from zero,
and the next frame starts with its own preamble. No frame continues from the middle of the cut one.

Report frames
-------------

While REPORT_CONTROL.ENABLE is set, the device reports every confirmed hit to a collector in report
frames, sent out of port REPORT_PORT (0 in the release image, REPORT_STATUS gives it) between the
frames forwarded there. Each report frame is 64 bytes with its FCS and carries up to two records.
A frame is sent once both of its slots are used, or once its first record has waited the batch
timeout. Records leave in the order in which the hits were confirmed, and a report frame never
delays a forwarded frame past the 2 us limit, drops, reorders, alters or cuts one
(``doc/specification.rst``, Report upgrade). Byte 0 is sent first, and multi-byte fields are
big-endian like the rest of the frame.

.. list-table:: Report frame
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Contents
   * - 0 to 5
     - destination MAC address, REPORT_DESTINATION
   * - 6 to 11
     - source MAC address, REPORT_SOURCE
   * - 12, 13
     - EtherType, REPORT_ETHERTYPE (0x88B5 after reset, the IEEE local experimental EtherType)
   * - 14
     - format version, 1
   * - 15
     - slots in the frame, 2
   * - 16 to 31
     - slot 0
   * - 32 to 47
     - slot 1
   * - 48 to 55
     - trailer
   * - 56 to 59
     - padding, 0
   * - 60 to 63
     - FCS, the IEEE 802.3 CRC-32 of bytes 0 to 59

.. list-table:: Record slot (offsets within the slot)
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Contents
   * - 0 to 7
     - key bits 63:0, as in Operations: an IPv4 address in bytes 4 to 7 with bytes 0 to 3 zero, or
       the upper 64 bits of an IPv6 source
   * - 8
     - flags: bit 7 is 1 in a used slot, bit 6 is key bit 64 (1 for IPv6), bits 1:0 the port that
       received the frame, other bits 0
   * - 9 to 11
     - 0
   * - 12 to 15
     - timestamp of the record, bits 31:0 of the timestamp counter (TIMESTAMP_LOW), in core_clk
       cycles of 8 ns

A slot that holds no record is all zero. A frame closed by its timeout has slot 0 used and slot 1
zero.

.. list-table:: Trailer (offsets within the trailer)
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Contents
   * - 0, 1
     - report sequence number, one more than in the previous report frame built, from 0 after a
       core reset or a device reset, wrapping at 2^16
   * - 2
     - records in this frame, 1 or 2
   * - 3
     - 0
   * - 4, 5
     - records lost between the previous report frame built and this one, held at 65,535 when more
   * - 6, 7
     - bits 47:32 of the timestamp counter at the first record of this frame

To get a record's full timestamp, take bits 47:32 from the trailer and add one when the record's
bits 31:0 are lower than those of slot 0. A record's timestamp lies after the receive timestamp of
the frame whose hit it reports, by at most 2,000 ns when the lookup side is not held, and never by
more than 33 us. A gap in the sequence numbers means report frames lost on the way or cut by a
reset, and REPORT_LOST counts their records.

Records sent and lost
~~~~~~~~~~~~~~~~~~~~~

Every confirmed hit while reporting is on gives one record, which is sent or counted in
REPORT_LOST, so that over an interval with reporting on and without a lookup-side or core reset,
REPORT_RECORDS plus REPORT_LOST grows by as much as CONFIRMED, once 2 us have passed. The windows
in which the sum differs are given in ``doc/specification.rst`` (Report upgrade, Records sent and
lost). A hit is reported even when the hold queue then discards its decision, because the frame was
released in bypass, by a decision timeout or under a new port epoch, and LATE_DROPS counts those
decisions.

Resets and writes that meet a report frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event
     - Outcome
   * - reset of port REPORT_PORT, a lost link included, while a report frame is sent
     - The frame is cut like a forwarded frame (Frames) and ends with TX_ER. It counts in
       REPORT_CUT, and its records in REPORT_LOST. Report frames still waiting are sent after the
       reset.
   * - lookup-side reset, PLL unlock or stopped lookup_clk
     - Report frames go on. Records already taken by the report builder are sent as usual, and
       hits confirmed in the last few lookup_clk cycles before the reset can be lost uncounted.
   * - bypass from the watchdog or from ENFORCE_OFF
     - Reporting goes on. Hits are confirmed only while lookups run, so no records come in bypass.
   * - core reset or device reset
     - A report frame being sent is cut with TX_ER. Records waiting are discarded uncounted, and
       the sequence number starts from 0.
   * - REPORT_CONTROL written
     - ENABLE and BATCH_TIMEOUT take effect between report frames, within one report frame's time
       of the write. When ENABLE is cleared, the frame being batched is closed with the records it
       has and sent. A record that reaches the report builder while ENABLE is clear is dropped
       uncounted. A new BATCH_TIMEOUT applies to the frame being batched as well, which is sent
       once its first record has waited the new timeout, at once if it already has.
   * - REPORT_DESTINATION, REPORT_SOURCE or REPORT_ETHERTYPE written
     - Each report frame takes its header when its FCS is computed, just before it is offered to
       the port, so its header and FCS always agree. The one report frame that may already wait to
       be sent keeps the old header, and every later report frame carries the new value. A write of one half
       of an address takes effect alone, so write both halves while no report frame can start (for
       example with ENABLE clear and REPORT_STATUS.BUSY clear) to change an address at once.

Host port
---------

The host port is a quad-SPI slave with 32-bit registers at byte addresses. Every phase of a frame
uses all four data lines (4-4-4). The port has no clock of its own. SCLK, CS# and IO[3:0] are
sampled in core_clk, so SCLK may stop, start and change speed at any time within the limits of
``doc/timing_budget.rst``: each half period of SCLK at least 40 ns (12.5 MHz at 50 % duty), CS# low
at least 20 ns before the first rising SCLK edge and after the last one, and CS# high for at least
40 ns between frames.

Frames
~~~~~~

SCLK idles low or high (SPI mode 0 or 3). The host changes IO[3:0] after falling SCLK edges and the
device samples them on rising edges. The device changes IO[3:0] after falling edges, and the host
samples them on rising edges. All fields go most significant nibble first.

.. list-table::
   :header-rows: 1

   * - Phase
     - Rising edges
     - Driven by
     - Contents
   * - Command
     - 2
     - host
     - 0x02 write or 0x0B read. Any other value makes the device ignore the rest of the frame.
   * - Address
     - 4
     - host
     - byte address [15:0] of the first word. Bits [1:0] are ignored.
   * - Write data
     - 8 per word
     - host
     - one 32-bit word for each 8 edges, to the address and then to each next address (+4)
   * - Dummy (read only)
     - 4
     - nobody
     - the host stops driving IO[3:0] after the last address nibble; levels are ignored
   * - Read data
     - 8 per word
     - device
     - one 32-bit word for each 8 edges, from the address and then from each next address (+4)

A frame ends when CS# goes high. A write word whose eighth nibble has not been sampled is
discarded. The device drives IO[3:0] from the falling edge that follows the fourth dummy cycle until
CS# goes high, and releases them at most 30.5 ns after CS# rises. The address wraps from 0xFFFC to
0x0000 in a burst. After a reset of the device, the port takes no frame until it has read CS# high
from the pin, which can be the level that the pin holds as the reset ends.

A write takes effect within four core cycles after the device recognizes the rising edge of its
eighth nibble, so every read fetched in a later frame sees it. A read word is fetched in one core
cycle, so its 32 bits are one coherent value. The first word of a read frame is fetched on the
rising edge of the last address nibble, and each later word on the falling edge that drives the
first nibble of the word before it. A read side effect (a pop of the status FIFO) happens only when
the host has sampled all eight nibbles of that word, so a frame that is cut short changes nothing.

Examples, written as the nibbles on IO[3:0] in order:

.. list-table::
   :header-rows: 1

   * - Access
     - Host drives
     - Device drives
   * - Write 0x0000_0004 to CONTROL (0x000C), clearing faults
     - 0 2, 0 0 0 C, 0 0 0 0 0 0 0 4
     -
   * - Read ID (0x0000)
     - 0 B, 0 0 0 0, four dummy edges
     - 5 3 4 8 5 5 4 E
   * - Read statistics counter 0 of port 1 (0x1080 and 0x1084) in one frame
     - 0 B, 1 0 8 0, four dummy edges
     - low word, then high word (16 nibbles)
   * - Queue an INSERT of IPv4 192.0.2.1 with TTL 3600 s and tag 7
     - 0 2, 0 0 4 0, C 0 0 0 0 2 0 1, 0 0 0 0 0 0 0 0, 0 0 0 0 0 E 1 0, 0 0 0 1 0 0 0 7
     -

Registers
~~~~~~~~~

Access types: RO read only, RW read and write, WO write only (reads return 0), W1 a command bit
(write 1 to act, reads 0), WC a write of any value acts as a command and a read returns the live
value given under Contents, RS read with a side effect. Reserved bits read 0 and are ignored on
write. Addresses that are not listed read 0 and ignore writes. All reset values apply after the
host port's reset, which is the device reset (configuration or ``host_reset_n`` low). For a
register with a live value, the Reset column gives what it reads right after the reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5348_554E
     - "SHUN" in ASCII
   * - 0x0004
     - VERSION
     - RO
     - 0x0001_0000
     - [31:16] major 1, [15:0] minor 0
   * - 0x0008
     - SCRATCH
     - RW
     - 0
     - free for host use
   * - 0x000C
     - CONTROL
     - W1, RW
     - 0
     - enforcement, fault clear and soft resets (below)
   * - 0x0010
     - STATUS
     - RO
     - 0x0000_2003 with LINK_UP and INBAND_LINK as the PHYs report
     - live state (below)
   * - 0x0014
     - FAULT
     - RO
     - 0x0000_0110, or 0x0000_0111 if the PLL locked after the reset ended
     - latched faults and REBUILD_NEEDED (below)
   * - 0x0018
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables of the IRQ_STATUS bits
   * - 0x001C
     - IRQ_STATUS
     - RO
     - 0x0000_000E
     - interrupt causes (below)
   * - 0x0020
     - WATCHDOG_PERIOD
     - RW
     - 1,000,000
     - [23:0] period in microseconds, 0 disables the watchdog
   * - 0x0024
     - WATCHDOG_KICK
     - WC
     - 1,000,000, then counting down
     - write any value to restart the watchdog; read [23:0] microseconds left
   * - 0x0028
     - CURRENT_SECOND
     - RO
     - 0 at configuration
     - [23:0] the second counter that expiry is compared with
   * - 0x002C
     - TIMESTAMP_LOW
     - RS
     - counting from configuration
     - [31:0] of the 64-bit core_clk timestamp counter; captures [63:32]
   * - 0x0030
     - TIMESTAMP_HIGH
     - RO
     - 0
     - [63:32] captured by the last read of TIMESTAMP_LOW
   * - 0x0034
     - PHY_CONTROL
     - RW
     - 0
     - [3:0] PHY_RESET: 1 holds PHY p in reset
   * - 0x0038
     - MDIO_COMMAND
     - WO
     - 0
     - starts one clause 22 MDIO frame (below)
   * - 0x003C
     - MDIO_STATUS
     - RO
     - 0
     - [31] BUSY, [15:0] data of the last read frame
   * - 0x0040
     - OP_KEY_LOW
     - RW
     - 0
     - key[31:0] of the next operation
   * - 0x0044
     - OP_KEY_HIGH
     - RW
     - 0
     - key[63:32] of the next operation
   * - 0x0048
     - OP_KEY_TTL
     - RW
     - 0
     - [31] key[64], [23:0] TTL in seconds
   * - 0x004C
     - OP_COMMAND
     - RW
     - 0
     - [19:16] opcode, [15:0] host tag; a write queues the operation
   * - 0x0050
     - OP_SPACE
     - RO
     - 16
     - free entries of the command FIFO
   * - 0x0054
     - OP_ISSUED
     - RO
     - 0
     - operations accepted into the command FIFO, wrapping at 2^32
   * - 0x0058
     - OP_COMPLETED
     - RO
     - 0
     - entries written to the status FIFO, wrapping at 2^32
   * - 0x005C
     - OP_DROPPED
     - RO
     - 0
     - writes of OP_COMMAND refused because the command FIFO was full
   * - 0x0060
     - STATUS_HEAD
     - RS
     - 0
     - [31] VALID, [19:16] status code, [15:0] host tag of the oldest completion; pops it
   * - 0x0064
     - STATUS_DETAIL
     - RO
     - 0
     - [23:0] detail of the entry returned by the last read of STATUS_HEAD
   * - 0x0068
     - STATUS_LEVEL
     - RO
     - 0
     - entries in the status FIFO (0 to 16)
   * - 0x0070
     - REPORT_CONTROL
     - RW
     - 0x0064_0000
     - [0] ENABLE, [31:16] BATCH_TIMEOUT in microseconds (below)
   * - 0x0074
     - REPORT_DESTINATION_HIGH
     - RW
     - 0
     - [15:0] bytes 0 and 1 of the report frames' destination address
   * - 0x0078
     - REPORT_DESTINATION_LOW
     - RW
     - 0
     - bytes 2 to 5 of the destination address, byte 2 in [31:24]
   * - 0x007C
     - REPORT_SOURCE_HIGH
     - RW
     - 0
     - [15:0] bytes 0 and 1 of the report frames' source address
   * - 0x0080
     - REPORT_SOURCE_LOW
     - RW
     - 0
     - bytes 2 to 5 of the source address, byte 2 in [31:24]
   * - 0x0084
     - REPORT_ETHERTYPE
     - RW
     - 0x0000_88B5
     - [15:0] EtherType of the report frames
   * - 0x0088
     - REPORT_STATUS
     - RO
     - REPORT_PORT in [5:4]
     - [0] BUSY, a record is held for a report frame or a report frame is being sent; [5:4]
       REPORT_PORT
   * - 0x1000 + 8i
     - STAT_LOW[i]
     - RS
     - 0
     - [31:0] of statistics counter i (0 to 89); captures [63:32]
   * - 0x1004 + 8i
     - STAT_HIGH[i]
     - RO
     - 0
     - [63:32] captured by the last read of any STAT_LOW

CONTROL
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - ENFORCE_ON
     - W1
     - leave bypass on both segments. Ignored while any FAULT bit is set, when ENFORCE_OFF is
       written with it, or while the lookup side cannot enforce yet (``doc/specification.rst``,
       Leaving bypass). STATUS.BYPASS then stays 1.
   * - 1
     - ENFORCE_OFF
     - W1
     - enter bypass on both segments
   * - 2
     - FAULT_CLEAR
     - W1
     - clear every FAULT bit 0 to 4 whose cause is absent at that moment
   * - 11:8
     - STREAM_RESET
     - RW
     - bit p holds port p's stream, hold queue and transmitter in reset while set
   * - 12
     - LOOKUP_RESET
     - RW
     - holds the lookup side in reset while set
   * - 13
     - SRAM_RESET
     - RW
     - holds both SRAM controllers, and with them the lookup side, in reset while set

Every write of CONTROL sets the three reset fields, so a write that is meant only to clear faults or
change enforcement must carry the reset fields it wants to keep. A soft reset behaves exactly as the
reset of that domain from any other cause (``doc/pins_and_clocks.rst``). It starts with the hold of
that domain in the cycle after the write takes effect, and it lasts while its bit is set and at least
the minimum length of the domain, however briefly the bit was set (``doc/specification.rst``, Reset
of each domain). Any lookup-side or SRAM-side reset sets FAULT.DOMAIN_RESET and so puts both
segments in bypass.

REPORT_CONTROL
^^^^^^^^^^^^^^

ENABLE turns reporting on. BATCH_TIMEOUT is how long the first record of a report frame may wait
for a second one, in microseconds from 1 to 65,535, and 0 acts as 1. The reset value is 100 us.
Both take effect between report frames (Report frames, Resets and writes that meet a report
frame). The report registers are reset by the device reset alone.

STATUS
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - FAULT_PRESENT
     - a fault cause is present now (PLL unlocked, a clock lost, watchdog lapsed or a domain reset
       flag set)
   * - 1
     - BYPASS
     - both segments are in bypass
   * - 7:4
     - LINK_UP
     - bit p is the synchronized ``phy_link[p]`` input
   * - 11:8
     - INBAND_LINK
     - bit p is the link state that PHY p reports in the RGMII in-band status. It reads 0 while
       port p is in reset.
   * - 12
     - OPERATION_BUSY
     - an operation has been handed to the lookup side and its completion has not yet returned
   * - 13
     - COMMAND_EMPTY
     - the command FIFO is empty, so OP_SPACE reads 16

FAULT
^^^^^

The fault bits are latched by the fault monitor. While any of bits 0 to 4 is set both segments are
in bypass and ENFORCE_ON is ignored. Bypass follows each cause within the times of
``doc/specification.rst`` (Faults and bypass): under 4.2 us for a stopped clock, 32.9 us for a
decision timeout and under 0.1 us for every other cause.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
     - Cleared by FAULT_CLEAR when
   * - 0
     - PLL_UNLOCK
     - PLL LOCK falls, however briefly
     - LOCK is high
   * - 1
     - LOOKUP_CLOCK_LOST
     - lookup_clk has not toggled for 512 core cycles
     - lookup_clk toggles
   * - 2
     - SRAM_CLOCK_LOST
     - sram_clk has not toggled for 512 core cycles
     - sram_clk toggles
   * - 3
     - WATCHDOG
     - the watchdog has lapsed and not been restarted
     - the watchdog has been restarted
   * - 4
     - DOMAIN_RESET
     - any lookup-side or SRAM-side reset, however short, including power-up, a decision timeout
       and a stopped lookup_clk or sram_clk
     - neither reset is asserted; the bit reads 0 two core cycles after the clear
   * - 8
     - REBUILD_NEEDED
     - bit 0, 1, 2 or 4 is set, and after every device reset
     - not cleared by FAULT_CLEAR; cleared by a REBUILT or CLEARED completion that arrives while
       bits 0, 1, 2 and 4 are clear

While REBUILD_NEEDED is set a write of ENFORCE_ON is ignored, because a reset of the lookup or SRAM
side can leave the filter counters short of the table. The watchdog alone does not need a rebuild.

IRQ_STATUS
^^^^^^^^^^

``host_irq_n`` is low while any IRQ_STATUS bit is set together with its IRQ_ENABLE bit. Every cause
is a level, so the interrupt stays asserted until its cause is removed or disabled.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set while
   * - 0
     - STATUS_READY
     - the status FIFO holds at least one completion
   * - 1
     - FAULT
     - any of FAULT bits 0 to 4 is set
   * - 2
     - COMMAND_IDLE
     - the command FIFO is empty and no operation is busy
   * - 3
     - MDIO_IDLE
     - no MDIO frame is running

Watchdog
^^^^^^^^

The watchdog counts WATCHDOG_PERIOD microseconds down from its last restart. It is restarted by a
write of WATCHDOG_KICK or of WATCHDOG_PERIOD, and by the device reset. It lapses when the count
reaches zero, between PERIOD and PERIOD + 1 microseconds after the restart, and stays lapsed until
the next restart. A lapse sets FAULT.WATCHDOG and puts both segments in bypass within a few core
cycles. To recover, restart the watchdog first and then write FAULT_CLEAR, because the clear keeps
the bit while the lapse is present. A period of zero stops the watchdog, and it never lapses.

MDIO
^^^^

A write of MDIO_COMMAND while MDIO_STATUS.BUSY is 0 sends one clause 22 frame on MDC and MDIO: 32
preamble ones, start 01, the op field, PHY address, register address, turnaround and 16 data bits.
A write while BUSY is 1 is ignored. MDC runs at core_clk / 64 (1.95 MHz), and a frame takes 64 MDC
periods (32.8 us).

.. list-table::
   :header-rows: 1

   * - Bits of MDIO_COMMAND
     - Meaning
   * - 27:26
     - op: 01 write, 10 read. Other values are sent as written, with the turnaround and data of a
       write.
   * - 25:21
     - PHY address
   * - 20:16
     - register address
   * - 15:0
     - data to write (ignored by a read)

The device drives MDIO while MDC is low and samples it at the rising edge of MDC. In a read it
releases MDIO after the register address, and MDIO_STATUS[15:0] holds the 16 data bits once BUSY
has returned to 0.

Operations
----------

The host changes the shun table only through operations. An operation is {opcode, key, TTL, host
tag} as in ``rtl/shun_pkg.sv`` (operation_t). Write the key and TTL into OP_KEY_LOW, OP_KEY_HIGH and
OP_KEY_TTL, then write OP_COMMAND with the opcode and a tag of your choice. The write of OP_COMMAND
queues the operation with the staging registers as they are at that moment. The staging registers
keep their values, so consecutive operations need only the fields that change, and one burst write
of 16 bytes from 0x0040 queues one operation.

Keys are 65 bits:

- IPv4 source address A: key[64] = 0, key[63:32] = 0, key[31:0] = A. Write OP_KEY_TTL bit 31 as 0,
  OP_KEY_HIGH as 0 and OP_KEY_LOW as A.
- IPv6 /64 prefix P (address bits 127:64): key[64] = 1, key[63:0] = P. Write OP_KEY_TTL bit 31 as 1,
  OP_KEY_HIGH as address bits 127:96 and OP_KEY_LOW as bits 95:64.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
     - Status codes
   * - 1
     - INSERT
     - insert the key with expiry = CURRENT_SECOND + TTL, or refresh it to that expiry if present
     - INSERTED, REFRESHED, TABLE_FULL, TTL_REJECTED
   * - 2
     - DELETE
     - remove every copy of the key; TTL is ignored
     - DELETED, ABSENT
   * - 3
     - REBUILD
     - clear the filter counters and count them again from the exact table; key and TTL ignored
     - REBUILT, BAD_OPCODE while enforcing
   * - 4
     - CLEAR
     - empty the filter and the exact table; key and TTL ignored
     - CLEARED
   * - 0, 5 to 15
     - not allowed
     - nothing; opcode 5 is the internal aging delete
     - BAD_OPCODE

A key is present when a valid entry with its tag and good parity is in either of its two candidate
buckets, whether or not it has expired. An entry is live while (expiry - now), taken as a signed
24-bit number, is greater than zero, where now is the lookup side's copy of the second. That copy
trails CURRENT_SECOND by at most 0.55 us (``doc/specification.rst``, Second counter), and the
INSERT takes its expiry from the same copy. An INSERT with TTL t that runs during second s
therefore keeps its key live through second s + t - 1, which is between t - 1 and t seconds. The TTL of an INSERT must be 1 to 8,388,606 seconds
(2^23 - 2). An INSERT outside that range and every opcode that is not allowed are completed by the
host port itself, in their turn, without reaching the lookup side.

REBUILD is refused while enforcement is on. The host port judges a REBUILD when it would hand it
to the lookup side, that is when it is at the head of the command FIFO, no operation is busy and
the status FIFO has room. If STATUS.BYPASS reads 0 at that moment, the host port completes it with
BAD_OPCODE and detail 0, in its turn and without reaching the lookup side, and nothing changes.
ENFORCE_ON is ignored while a REBUILD or CLEAR is handed over and until it completes.

An ENFORCE_ON taken in the core cycle before the hand-over clears bypass only in the hand-over cycle
itself, so the host port still hands the REBUILD over. Every operation is therefore stamped at its
hand-over with the enforcement state that bypass takes in that cycle, and the stamp crosses to the
lookup side in the same word as the operation. The lookup side completes a REBUILD whose stamp
shows enforcement on with BAD_OPCODE (detail 0, counted in BAD_OPCODE), and nothing changes. The
stamp is the only input to this judgement, so the outcome does not depend on how the core_clk and
lookup_clk edges fall. The stamp is never taken again. ENFORCE_OFF or a fault between the hand-over
and the completion does not let a stamped REBUILD run, and an operation sent again after a
lookup-side reset carries the stamp of its hand-over, so it is judged as its first run was. To
run a refused REBUILD, write ENFORCE_OFF, wait for STATUS.BYPASS and queue it again.

The rebuild sets every counter to zero before it counts them again, so a lookup made before the
recount reaches its key would pass a key that is blocked. Write ENFORCE_OFF and wait for
STATUS.BYPASS before you queue a REBUILD, and do not write ENFORCE_ON until its completion has
arrived. CLEAR carries a stamp as well but is accepted whatever it shows, since it empties the
table anyway.

Completions
~~~~~~~~~~~

Every queued operation produces exactly one completion, {host tag, status, detail}
(completion_t), written to the status FIFO in the order in which the operations were queued. Read
STATUS_HEAD to take the oldest completion. When VALID is 1 the entry is removed once the host has
sampled the whole word, and STATUS_DETAIL then returns its detail. OP_COMPLETED counts every entry
written to the status FIFO.

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
     - Detail
   * - 0
     - INSERTED
     - the key was absent and is now present
     - entries moved to make room, 0 to 5
   * - 1
     - REFRESHED
     - the key was present and every copy now has the new expiry
     - copies given the new expiry, 1 to 4
   * - 2
     - DELETED
     - the key was present and is now absent
     - copies invalidated, 1 to 4
   * - 3
     - ABSENT
     - DELETE of a key that was not present; nothing changed
     - 0
   * - 4
     - TABLE_FULL
     - no free slot within the move limit of five moves; nothing changed
     - 0
   * - 5
     - TTL_REJECTED
     - INSERT with a TTL outside 1 to 8,388,606; nothing changed
     - 0
   * - 6
     - BAD_OPCODE
     - opcode not allowed, or REBUILD while enforcement is on; nothing changed
     - 0
   * - 7
     - REBUILT
     - the filter counts every valid entry again
     - entries replaced by the empty entry because of a parity error, saturating at 16,777,215
   * - 8
     - CLEARED
     - both tables are empty
     - 0

The detail is a diagnostic count, and this table is its only definition. It is exactly the figure
that the reference model returns for the same operation on the same table contents, so the
testbench can compare it. Completions made by the host port itself always carry detail 0. An
operation that was sent again after a lookup-side reset reports the detail of its last run only,
which can differ from a run without the reset: an INSERT can then complete as REFRESHED with its
copies, a DELETE as ABSENT with 0, and a REBUILD counts only the entries that its last run replaced.

An operation is acknowledged when its completion enters the status FIFO. While enforcement is on,
every frame with that source key that arrives after an INSERTED or REFRESHED completion is dropped
until the entry expires or is deleted. No frame with that key that arrives after a DELETED
completion, or after the lookup side's copy of the second has reached the expiry, is dropped.
Frames whose lookups were issued while the operation ran may see the table before or after it. No operation changes whether any other key is dropped.

The device is rated at 1,572,864 keys and completes at least 100,000 operations a second while
every port runs at line rate and aging runs (``doc/specification.rst``, Sizes and Update
throughput). In the lookup side a DELETE that finds nothing takes about 0.35 us, a refresh, delete
or insert to a free slot 0.6 to 2.2 us, an insert with moves up to about 22 us, and a TABLE_FULL
insert that searched every candidate about 45 us. A REBUILD of a full table takes about 0.45 s
and a CLEAR at least 46.6 ms. In the model study no INSERT of random keys found the table full
below 82.1% load (1,722,579 keys), but keys chosen against the published hash matrices can fill a
bucket pair sooner.

The command FIFO holds 16 operations and the status FIFO 16 completions. The host port hands one
operation at a time to the lookup side, and only while the status FIFO has room for its completion.
With a full status FIFO the queue stops and nothing is lost. Operations are processed while the
segments are in bypass and wait, without loss, while the lookup side is in reset.

Bring-up
~~~~~~~~

After configuration or a device reset, FAULT reads 0x0000_0110 (DOMAIN_RESET from the reset itself
and REBUILD_NEEDED), or 0x0000_0111 if the PLL locked only after the reset ended, and both segments
are in bypass. To start enforcing:

#. Read ID and check 0x5348_554E.
#. Set WATCHDOG_PERIOD and keep writing WATCHDOG_KICK within that period from now on.
#. Write CONTROL with FAULT_CLEAR set and the reset fields 0, and read FAULT until bits 0 to 4 are 0.
#. Queue CLEAR (or REBUILD when the tables must be kept) and wait for its completion. REBUILD_NEEDED
   then reads 0.
#. Write CONTROL with ENFORCE_ON set. STATUS.BYPASS reads 0 a few core cycles later.

After a fault, repeat steps 3 to 5, with REBUILD in step 4. After a watchdog fault alone, restart
the watchdog and repeat steps 3 and 5.

Statistics
----------

The statistics are 90 counters of 64 bits kept in block RAM. They are cleared by the device reset
and count up, wrapping at 2^64. No other reset clears them: a port reset, a lost link included, and
a lookup-side or SRAM-side reset leave every counter as it was, and events during a port reset are
counted. Counter i is read at 0x1000 + 8i (low half) and 0x1004 + 8i (high half). A read of the
low half also captures the high half of the same counter, and a later read of any high half
returns that capture. Read the low half first, for example in one two-word burst, to get a
consistent 64-bit value.

Each event of counters 0 to 66 is added to its counter within 80 core cycles (640 ns). A read
returns the counter as it stood at its fetch, including every event at least 80 core cycles older,
and never less than an earlier read of the same counter returned. Counters 86 to 89 count
events of the report path in core_clk and are added within the same 80 core cycles.

Counters 67 to 85 count events of the lookup side. Each is added within 2 us of its event, so a
read includes every event at least 2 us older, and it is never less than an earlier read of the
same counter. A lookup-side or SRAM-side reset clears none of them. Events of the last 2 us before
such a reset can be lost, so after a reset these counters can fall short of the events by the work
of that time, and no event is counted twice. Counters 73 to 79 count the completions that the
lookup side made. An operation that is sent again after a lookup-side reset is counted by each run
that completed there, so their sum can exceed the completions that reached the status FIFO.

The receive counters count a frame when port p passes it on with its trailer, which carries its
length and status. A frame that finds the frame FIFO full at its start is dropped whole and counted
in RX_OVERFLOWS alone. A frame cut short by a full frame FIFO is passed on as aborted and counted in
RX_FRAMES, RX_BYTES and RX_OVERFLOWS. The transmit counters count a frame when its last byte is
sent.

The following rules settle the cases that the table below leaves open:

* A frame that port p is passing on when a reset of port p begins, a lost link included, is counted
  once in RX_FRAMES and once in RX_OVERFLOWS. It adds 0 to RX_BYTES and counts in none of
  RX_FCS_ERRORS, RX_ERRORS, RX_RUNTS and RX_TRUNCATED. Frames still in the MAC or the frame FIFO at
  that moment, which have not yet reached the bus, are lost uncounted.
* A frame longer than 2,048 bytes adds exactly 2,048 to RX_BYTES and counts in RX_TRUNCATED. Its FCS
  is discarded unchecked, so it never counts in RX_FCS_ERRORS. It counts in RX_ERRORS only when
  RX_ER was seen in its first 2,048 bytes.
* A frame that the transmit MAC ends with TX_ER for its receive status or its length counts in
  TX_FRAMES, and every byte sent after its SFD, the error bytes included, counts in TX_BYTES.
* A frame that a reset of port p cuts with an error slot (Frames) counts in neither
  TX_FRAMES nor TX_BYTES. It may count in TX_DISCARDED. A frame whose last byte was already loaded when the reset rose leaves
  whole and counts as usual.
* BYPASS_RELEASED counts the frames that were waiting for a lookup's decision when bypass started,
  that is the frames with a key that bypass released before their decision came. A frame without a
  key needs no lookup and is never counted, whenever its local decision comes. A frame that arrives
  in bypass passes with a local decision and is not counted, whatever its length and gap. A frame
  arrives in bypass when bypass is on as its first word enters the hold queue, and it is not
  counted even if bypass ends and starts again before it leaves. A frame whose key had been read
  but whose request had not yet entered the request FIFO when bypass started is passed locally,
  and it may count, when bypass releases it before that local pass arrives. A frame that bypass
  releases less than six core cycles (48 ns) before a reset of its source port begins is not
  counted.
* A frame for port p that reaches the head of its queue while port p is down is discarded at once
  and counted in TX_DISCARDED. The decision of its lookup arrives after that and counts in
  LATE_DECISIONS.
* Over an interval without a reset, CONFIRMED rises by exactly the sum of DROPPED and LATE_DROPS
  of the four ports, once every frame of the interval has left and 2 us have passed. A confirmed
  hit counts in DROPPED when the hold queue takes its decision, and in LATE_DROPS when the queue
  checks it in bypass or after its frame was released by bypass or by a decision timeout. The
  queue checks a decision 24 ns after it arrives, so a drop that arrives in the last 16 ns of
  bypass is taken and its frame dropped.
* The bypass that a device reset starts in is not counted in BYPASS_ENTRIES.
* TTL_REJECTED and BAD_OPCODE count only completions made by the lookup side. An operation that the
  host port completes itself (an opcode that the host may not use, an INSERT TTL out of range or a
  REBUILD while enforcing) counts in COMPLETIONS alone.
* LOOKUP_FILTER_PARITY adds, for each lookup, the filter lanes that its hashes select and that have
  bad parity. LOOKUP_ENTRY_PARITY adds, for each lookup that reads the exact table, every entry with
  bad parity in its two buckets, valid or not.
* FLUSHED counts each lookup of port p that has not sent its decision when the flush for a reset of
  port p reaches the lookup engine, a decision waiting for room in the decision FIFO included. A
  request still in the request FIFO is discarded with that FIFO and counts in neither LOOKUPS nor
  FLUSHED.
* SCAN_LATE_STARTS counts a pass of the aging scan whose second stepped while the previous pass was
  still running. A pass takes 0.75 s, so with the scan running normally the counter stays at 0.

.. list-table::
   :header-rows: 1

   * - Counter
     - Name
     - Counts
   * - 16p + 0
     - RX_FRAMES
     - frames received on port p and passed on, good or bad
   * - 16p + 1
     - RX_BYTES
     - bytes of those frames, FCS included, preamble excluded, at most 2,048 each
   * - 16p + 2
     - RX_FCS_ERRORS
     - received frames with a bad FCS
   * - 16p + 3
     - RX_ERRORS
     - received frames during which RX_ER was seen
   * - 16p + 4
     - RX_RUNTS
     - received frames shorter than 64 bytes
   * - 16p + 5
     - RX_TRUNCATED
     - received frames cut at 2,048 bytes
   * - 16p + 6
     - RX_OVERFLOWS
     - received frames dropped or cut short by a full frame FIFO, or cut off by a port reset
   * - 16p + 7
     - LINK_LOSSES
     - times the link of port p went down
   * - 16p + 8
     - TX_FRAMES
     - frames sent by port p
   * - 16p + 9
     - TX_BYTES
     - bytes of those frames sent after the SFD, FCS and error bytes included
   * - 16p + 10
     - DROPPED
     - frames for port p dropped on a confirmed hit
   * - 16p + 11
     - BYPASS_RELEASED
     - frames for port p released without a decision because of bypass
   * - 16p + 12
     - DECISION_TIMEOUTS
     - frames for port p released by the per-frame decision timeout
   * - 16p + 13
     - TX_DISCARDED
     - frames for port p discarded while port p was down
   * - 16p + 14
     - LATE_DECISIONS
     - decisions for port p's queue discarded as late or stale
   * - 16p + 15
     - LATE_DROPS
     - decisions with drop set among those counted in LATE_DECISIONS, such as the drop of a frame
       already released in bypass or by a decision timeout
   * - 64
     - BYPASS_ENTRIES
     - times the segments entered bypass
   * - 65
     - WATCHDOG_LAPSES
     - watchdog lapses
   * - 66
     - COMPLETIONS
     - entries written to the status FIFO
   * - 67
     - LOOKUPS
     - lookups issued to the filter by the lookup engine
   * - 68
     - FILTER_HITS
     - lookups whose filter counters were all nonzero, so the exact table was read
   * - 69
     - CONFIRMED
     - lookups that the exact table confirmed as a live entry (a drop decision)
   * - 70
     - LOOKUP_FILTER_PARITY
     - filter lanes with bad parity read by lookups
   * - 71
     - LOOKUP_ENTRY_PARITY
     - exact entries with bad parity read by lookups
   * - 72
     - FLUSHED
     - lookups discarded because their port was reset
   * - 73
     - INSERTED
     - host operations completed as INSERTED
   * - 74
     - REFRESHED
     - host operations completed as REFRESHED
   * - 75
     - DELETED
     - host operations completed as DELETED
   * - 76
     - ABSENT
     - host operations completed as ABSENT
   * - 77
     - TABLE_FULL
     - host operations completed as TABLE_FULL
   * - 78
     - TTL_REJECTED
     - host operations completed as TTL_REJECTED
   * - 79
     - BAD_OPCODE
     - host operations completed as BAD_OPCODE by the lookup side
   * - 80
     - AGE_DELETED
     - expired entries removed by aging
   * - 81
     - MOVES
     - entries moved to their other bucket by an insert
   * - 82
     - UPDATE_FILTER_PARITY
     - filter lanes with bad parity found and saturated by updates
   * - 83
     - ENTRIES_LOST
     - entries with bad parity given up by a move or a vacate
   * - 84
     - UNDERFLOWS
     - filter counter decrements that found the counter at zero
   * - 85
     - SCAN_LATE_STARTS
     - aging passes that started after their scheduled second
   * - 86
     - REPORT_FRAMES
     - report frames sent whole
   * - 87
     - REPORT_RECORDS
     - records in report frames sent whole
   * - 88
     - REPORT_LOST
     - records lost: no room in the builder, a report frame cut, or discarded at a lookup-side reset
   * - 89
     - REPORT_CUT
     - report frames cut with TX_ER

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two operations on one key
     - They run one at a time in the order of their OP_COMMAND writes, and the second sees the
       result of the first (INSERT then DELETE gives INSERTED then DELETED, and the key is absent).
   * - An operation and a lookup on one bucket
     - A lookup issued after the operation's write was placed sees it, and a lookup issued before
       has decided before the completion is returned. Frames whose lookups overlap the operation
       may see either state. The order is free until the completion.
   * - An aging delete and a refresh of the same key
     - The aging delete runs between host operations and re-reads both buckets. If the refresh ran
       first the entry is live and is kept. If the aging delete ran first the expired entry is
       removed and the refresh inserts the key again (INSERTED). Either way the key is present and
       live after the refresh's completion.
   * - A cuckoo move and a lookup
     - The entry is copied, the copy is made complete and every earlier lookup drained, and only
       then is the original erased. A lookup at any point of the move finds the key.
   * - A register write during a domain reset
     - Every register is in the core domain, so a write during a stream, lookup or SRAM reset takes
       effect normally. During a device reset the host port is itself in reset and ignores the
       frame. Its pin synchronizers run through the reset, so it takes a frame that starts after
       the reset ends, even in the first cycle, and ignores one that kept CS# low across the reset
       until CS# has been high.
   * - A host operation during bypass
     - Queued and executed as usual, with its completion. Bypass affects only frames.
   * - A host operation during a lookup-side reset
     - It waits. An operation that had been handed over is sent again when the lookup side leaves
       reset, with the enforcement stamp of its hand-over, and completes once. Operations are
       idempotent, and a repeated one can only over-count filter counters, which REBUILD corrects.
   * - A status FIFO read when empty
     - STATUS_HEAD returns 0 (VALID 0), nothing is removed, and STATUS_DETAIL then returns 0.
   * - A completion arriving during a read of STATUS_HEAD
     - The entry already at the head is the one returned and removed; the new entry waits behind
       it.
   * - A command FIFO write when full
     - The operation is not queued and gets no completion. OP_DROPPED increases by one and
       OP_ISSUED does not change. Check OP_SPACE before queueing.
   * - A statistics read while the counter increments
     - The read returns the value at its fetch; the increment appears in a later read. No event is
       lost or counted twice.
   * - The high half of a counter after another counter's low half
     - It returns the high half captured by the most recent low-half read, of whichever counter.
   * - ENFORCE_ON and ENFORCE_OFF in one write
     - ENFORCE_OFF wins.
   * - ENFORCE_ON and FAULT_CLEAR in one write
     - ENFORCE_ON is ignored, because the faults are still set in that cycle. Read FAULT back as 0
       before ENFORCE_ON.
   * - A watchdog restart and a lapse at once
     - A restart recognized before the count reaches zero prevents the lapse. Once FAULT.WATCHDOG is
       set it stays until FAULT_CLEAR.
   * - A STREAM_RESET bit and a lost link on one port
     - The port is in reset while either holds, and leaves it when both have ended.
   * - Two causes of one domain's reset, such as LOOKUP_RESET and a decision timeout
     - One reset, held while any cause is present and for at least the domain's minimum length. A
       cause that comes while the reset is being released starts a new hold.
   * - MDIO_COMMAND written while BUSY
     - Ignored; the running frame continues.
   * - MDIO_STATUS read while BUSY
     - During a read frame bits 15:0 shift in the data bits as they arrive, so they hold a mix of
       the old and the new value until BUSY reads 0. During a write frame they keep the data of
       the last read frame.
   * - A DELETE or an INSERT of a key whose entry has expired, and aging
     - The order is free. Until aging has reclaimed the entry the key is present, so a DELETE
       completes as DELETED and an INSERT as REFRESHED. Once aging has removed it, they complete as
       ABSENT and INSERTED. Aging reaches an expired entry within about a second of its expiry, so a
       test that needs one outcome acts before the expiry or waits until AGE_DELETED has counted
       the entry.
   * - An INSERT and a step of the second
     - The expiry is the lookup side's copy of the second plus the TTL, taken when the update
       engine runs the insert. The copy trails CURRENT_SECOND by at most 0.55 us, so an insert
       that runs just after a step can take the second before it.
   * - A lookup and the expiry of its key
     - The lookup compares with its own copy of the second, 0.55 us behind CURRENT_SECOND at most.
       A frame whose lookup decides within that time after the step to the expiry second can still
       be dropped.
   * - A CONTROL write during an operation
     - ENFORCE_OFF, FAULT_CLEAR, STREAM_RESET and the PHY and watchdog registers do not touch the
       operation or its enforcement stamp. ENFORCE_ON is ignored while a REBUILD or CLEAR is handed
       over or running. LOOKUP_RESET and SRAM_RESET act as the lookup-side reset above.
   * - ENFORCE_ON and the hand-over of a REBUILD or CLEAR
     - An enable in the hand-over cycle or later is ignored until the completion. An enable one
       core cycle earlier is taken, and STATUS.BYPASS reads 0 from the hand-over on. The operation
       is then stamped with enforcement on, so a REBUILD completes with BAD_OPCODE and changes
       nothing, while a CLEAR runs and completes as CLEARED with enforcement on. An enable two or
       more cycles earlier makes the host port refuse a REBUILD at the head, as above.
   * - A device reset during an operation
     - The command and status FIFOs, the staging registers and the operation counters are cleared,
       so the operation in progress and every queued one are lost without a completion. An
       operation cut off in the lookup side leaves each key either present or absent, never a torn
       entry, with filter counters that can only be too high. Queue again every operation that has no
       completion, and REBUILD or CLEAR before you enable enforcement (REBUILD_NEEDED is set).
   * - A command FIFO write as a place frees
     - The write is judged full or not in one core cycle within the four of the write, so with
       OP_SPACE at 0 and an operation being handed over at the same time either outcome is
       possible. OP_ISSUED and OP_DROPPED show which one happened.
   * - Two frames in one port's hold queue
     - They leave in the order received. Decisions may arrive in any order, and a frame waits for
       its own decision, so a frame still waiting holds every frame behind it, at most until its
       decision timeout.
   * - A decision and a reset of its port
     - The reset steps the port's epoch, and a decision of the old epoch that arrives afterwards is
       discarded and counted in LATE_DECISIONS. It never releases a frame received after the reset.
   * - A frame at the RGMII pins as a port reset ends
     - A frame whose SFD arrives after the receive side and its frame FIFO have left reset is
       received normally, even if its preamble began during the reset. A frame already past its SFD is discarded and
       counted nowhere.
   * - A STATUS_HEAD read and its STATUS_DETAIL in one burst
     - A two-word burst from 0x0060 returns the head and the detail of that same entry, and pops
       the entry once the first word has been sampled.

Host port module
----------------

``rtl/host/host_port.sv`` runs entirely in core_clk. Its reset is core_rst. The top level makes the
pin buffers and connects the fault monitor, the operation bridge and the statistics events. A
transfer on a valid and ready pair happens on a clock edge where both are high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - qspi_sclk, qspi_cs_n, qspi_io_in[3:0]
     - in
     - QSPI pins, asynchronous
   * - qspi_io_out[3:0], qspi_io_oe[3:0]
     - out
     - QSPI data out and its output enable (all four bits equal)
   * - qspi_io_out_next[3:0], qspi_io_oe_next[3:0]
     - out
     - the values that qspi_io_out and qspi_io_oe take at the next edge, which the top level
       registers in the pins' I/O cells
   * - host_irq_n
     - out
     - interrupt, registered
   * - mdc, mdio_out, mdio_oe, mdio_in
     - out, out, out, in
     - MDIO master
   * - phy_reset[3:0]
     - out
     - PHY_CONTROL.PHY_RESET
   * - operation_valid, operation (operation_t)
     - out
     - the operation at the head of the command FIFO, shown only while no operation is busy and
       the status FIFO has room. It stays until operation_ready.
   * - operation_ready
     - in
     - the bridge takes the operation
   * - completion_valid, completion (completion_t)
     - in
     - the completion of the busy operation
   * - completion_ready
     - out
     - high while an operation is busy and the status FIFO has room
   * - reset_port[3:0], reset_lookup, reset_sram
     - out
     - CONTROL.STREAM_RESET, LOOKUP_RESET and SRAM_RESET, levels
   * - enforce_enable, enforce_disable, fault_clear
     - out
     - one-cycle pulses from CONTROL. enforce_enable is not sent while REBUILD_NEEDED is set.
   * - watchdog_lapsed
     - out
     - level, high while the watchdog count is zero and its period is not
   * - bypass, fault_cause[4:0], fault_present
     - in
     - from the fault monitor, for STATUS and FAULT
   * - link_up[3:0], inband_link_up[3:0]
     - in
     - for STATUS
   * - timestamp[63:0], second[23:0]
     - in
     - for TIMESTAMP and CURRENT_SECOND
   * - port_events[3:0] (host_pkg::port_events_t)
     - in
     - one-cycle event pulses per port. rx_bytes and tx_bytes are counted with their frame pulse, and
       rx_overflow is a count of 0 to 3.
   * - lookup_increment_valid, lookup_increment (host_pkg::lookup_increment_t)
     - in
     - an increment of amount (1 to 4,095) to counter 67 + index, from the lookup-side statistics
       crossing ``rtl/top/lookup_stats.sv``
   * - lookup_increment_ready
     - out
     - the port takes the increment. It is low for a cycle while a host read of a lookup-side
       counter is served and while an earlier increment of the same counter is being written.

The operation bridge of the top level holds the operation taken from the host port until its
completion returns, and sends it again when the lookup side leaves a reset. The host port takes a
completion only while an operation is busy, so a stray completion is never written to the status
FIFO.
