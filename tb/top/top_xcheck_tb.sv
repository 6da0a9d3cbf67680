// Four-state check of the top-level outputs

`timescale 1ns / 1ps

module top_xcheck_tb;

  // Pins
  logic osc_clk = 1'b0;
  logic [3:0] rgmii_rxc = '0;
  logic [3:0] rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = '0;
  wire [3:0] rgmii_txc;
  wire [3:0] rgmii_tx_ctl;
  wire [15:0] rgmii_txd;
  wire [3:0] phy_reset_n;
  logic [3:0] phy_link = '1;
  wire mdc;
  wire mdio;
  wire sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_cke_n;
  wire [21:0] sram_a_address;
  wire [35:0] sram_a_dq;
  wire [3:0] sram_a_bw_n;
  wire sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_cke_n;
  wire [21:0] sram_b_address;
  wire [35:0] sram_b_dq;
  wire [3:0] sram_b_bw_n;
  logic qspi_sclk = 1'b0;
  logic qspi_cs_n = 1'b1;
  wire [3:0] qspi_io;
  wire host_irq_n;
  logic host_reset_n = 1'b1;
  wire bypass_a;
  wire bypass_b;

  // Pull the shared lines as the board does
  pullup (mdio);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  always #4 osc_clk = !osc_clk;
  always #4.0004 rgmii_rxc[0] = !rgmii_rxc[0];
  always #3.9996 rgmii_rxc[1] = !rgmii_rxc[1];
  always #4.0002 rgmii_rxc[2] = !rgmii_rxc[2];
  always #3.9998 rgmii_rxc[3] = !rgmii_rxc[3];

  shun_top #(.POWER_UP_CYCLES(64), .CYCLES_PER_SECOND(10_000)) dut (.*);

  // Collect every control output of the device
  // Data and address outputs are only reported, because they are ignored while
  // their strobe (TX_CTL, CE#) is inactive.
  wire [43:0] outputs = {
    rgmii_txc, rgmii_tx_ctl, phy_reset_n, mdc,
    sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_cke_n, sram_a_bw_n,
    sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_cke_n, sram_b_bw_n,
    host_irq_n, bypass_a, bypass_b};
  wire [59:0] data_outputs = {rgmii_txd, sram_a_address, sram_b_address};

  int errors = 0;

  task automatic check_known(input string phase);
    if ($isunknown(outputs)) begin
      errors++;
      $display("FAIL %s: unknown control output %b", phase, outputs);
    end else begin
      $display("ok   %s: every control output is 0 or 1", phase);
    end
    if ($isunknown(data_outputs))
      $display("note %s: unknown data or address output %b", phase, data_outputs);
    if ($isunknown(mdio) || $isunknown(qspi_io)) begin
      errors++;
      $display("FAIL %s: mdio %b qspi_io %b", phase, mdio, qspi_io);
    end
    if (!bypass_a || !bypass_b) begin
      errors++;
      $display("FAIL %s: bypass low before the host enabled enforcement", phase);
    end
  endtask

  initial begin
    $display("xcheck: waiting for PLL lock and the end of every reset");
    wait (dut.pll_lock);
    wait (!dut.core_rst && !dut.lookup_rst && !dut.sram_rst && dut.port_rst == '0);
    repeat (64) @(posedge osc_clk);
    check_known("after reset");
    repeat (2000) @(posedge osc_clk);
    check_known("16 us later");
    $display("xcheck: host reset pin");
    host_reset_n = 1'b0;
    repeat (8) @(posedge osc_clk);
    host_reset_n = 1'b1;
    wait (!dut.core_rst && !dut.lookup_rst && !dut.sram_rst && dut.port_rst == '0);
    repeat (64) @(posedge osc_clk);
    check_known("after the host reset");
    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "four-state check failed");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "four-state check timed out");
  end

endmodule
