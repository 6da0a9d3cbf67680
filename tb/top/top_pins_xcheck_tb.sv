// Four-state check of the control outputs after reset
`timescale 1ps / 1ps

module top_pins_xcheck_tb;

  localparam longint unsigned NS = 1000;
  localparam longint unsigned US = 1_000_000;

  logic osc_clk = 1'b0;
  always #(4000) osc_clk = ~osc_clk;

  // Idle receive pins with running clocks
  logic [3:0] rgmii_rxc = 4'b0;
  logic [3:0] rgmii_rx_ctl = 4'b0;
  logic [15:0] rgmii_rxd = 16'hDDDD;

  always #(4001) rgmii_rxc[0] = ~rgmii_rxc[0];
  always #(3999) rgmii_rxc[1] = ~rgmii_rxc[1];
  always #(4002) rgmii_rxc[2] = ~rgmii_rxc[2];
  always #(3998) rgmii_rxc[3] = ~rgmii_rxc[3];

  wire [3:0] rgmii_txc;
  wire [3:0] rgmii_tx_ctl;
  wire [15:0] rgmii_txd;
  wire [3:0] phy_reset_n;
  logic [3:0] phy_link = 4'hF;
  wire mdc;
  tri1 mdio;

  wire sram_a_clk;
  wire [21:0] sram_a_address;
  wire [35:0] sram_a_dq;
  wire sram_a_ce_n;
  wire sram_a_we_n;
  wire sram_a_adv_ld_n;
  wire sram_a_oe_n;
  wire sram_a_cke_n;
  wire [3:0] sram_a_bw_n;

  wire sram_b_clk;
  wire [21:0] sram_b_address;
  wire [35:0] sram_b_dq;
  wire sram_b_ce_n;
  wire sram_b_we_n;
  wire sram_b_adv_ld_n;
  wire sram_b_oe_n;
  wire sram_b_cke_n;
  wire [3:0] sram_b_bw_n;

  logic qspi_sclk = 1'b0;
  logic qspi_cs_n = 1'b1;
  tri1 [3:0] qspi_io;
  wire host_irq_n;
  logic host_reset_n = 1'b1;
  wire bypass_a;
  wire bypass_b;

  shun_top dut (.*);

  zbt_sram sram_a (
    .clk(sram_a_clk), .cke_n(sram_a_cke_n), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_ld_n), .oe_n(sram_a_oe_n), .bw_n(sram_a_bw_n), .address(sram_a_address),
    .dq(sram_a_dq)
  );

  zbt_sram sram_b (
    .clk(sram_b_clk), .cke_n(sram_b_cke_n), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_ld_n), .oe_n(sram_b_oe_n), .bw_n(sram_b_bw_n), .address(sram_b_address),
    .dq(sram_b_dq)
  );

  // Every control output, as one vector with its names
  wire [72:0] controls = {rgmii_txc, rgmii_tx_ctl, phy_reset_n, mdc, mdio,
                          sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_cke_n, sram_a_bw_n,
                          sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_cke_n, sram_b_bw_n,
                          qspi_io, host_irq_n, bypass_a, bypass_b, rgmii_txd, sram_a_address[3:0], sram_b_address[3:0],
                          sram_a_dq[3:0], sram_b_dq[3:0]};

  function automatic string control_name(input int index);
    string names[73];
    int i;
    i = 72;
    for (int p = 3; p >= 0; p--) names[i--] = $sformatf("rgmii_txc[%0d]", p);
    for (int p = 3; p >= 0; p--) names[i--] = $sformatf("rgmii_tx_ctl[%0d]", p);
    for (int p = 3; p >= 0; p--) names[i--] = $sformatf("phy_reset_n[%0d]", p);
    names[i--] = "mdc";
    names[i--] = "mdio";
    names[i--] = "sram_a_clk";
    names[i--] = "sram_a_ce_n";
    names[i--] = "sram_a_we_n";
    names[i--] = "sram_a_adv_ld_n";
    names[i--] = "sram_a_oe_n";
    names[i--] = "sram_a_cke_n";
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_a_bw_n[%0d]", b);
    names[i--] = "sram_b_clk";
    names[i--] = "sram_b_ce_n";
    names[i--] = "sram_b_we_n";
    names[i--] = "sram_b_adv_ld_n";
    names[i--] = "sram_b_oe_n";
    names[i--] = "sram_b_cke_n";
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_b_bw_n[%0d]", b);
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("qspi_io[%0d]", b);
    names[i--] = "host_irq_n";
    names[i--] = "bypass_a";
    names[i--] = "bypass_b";
    for (int b = 15; b >= 0; b--) names[i--] = $sformatf("rgmii_txd[%0d]", b);
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_a_address[%0d]", b);
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_b_address[%0d]", b);
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_a_dq[%0d]", b);
    for (int b = 3; b >= 0; b--) names[i--] = $sformatf("sram_b_dq[%0d]", b);
    return names[index];
  endfunction

  // Data outputs may be unknown while idle; only these bits are controls
  localparam int CONTROL_LOW = 32;

  int unknown_count = 0;
  bit reported[73];
  bit checking = 1'b0;

  always @(posedge osc_clk)
    if (checking)
      for (int i = CONTROL_LOW; i < 73; i++)
        if ((controls[i] === 1'bx || controls[i] === 1'bz) && !reported[i]) begin
          reported[i] = 1'b1;
          unknown_count++;
          $display("[%0t ns] FAIL %s is %b after reset", $time / NS, control_name(i), controls[i]);
        end

  initial begin
    $display("top-xcheck: waiting for the power-up reset and the PLL");
    #(100 * NS);
    wait (dut.core_rst === 1'b0 && dut.pll_lock === 1'b1);
    wait (dut.lookup_rst === 1'b0 && dut.sram_rst === 1'b0);
    #(200 * NS);
    $display("[%0t ns] top-xcheck: resets released, checking %0d control outputs for 10 us", $time / NS,
             73 - CONTROL_LOW);
    checking = 1'b1;
    #(10 * US);
    for (int i = 0; i < CONTROL_LOW; i++)
      if (controls[i] === 1'bx || controls[i] === 1'bz)
        $display("[%0t ns] top-xcheck: data output %s is %b (not a control, reported only)", $time / NS,
                 control_name(i), controls[i]);
    if (unknown_count == 0)
      $display("PASS top-xcheck");
    else
      $display("FAIL top-xcheck: %0d control outputs unknown after reset", unknown_count);
    $finish;
  end

  initial begin
    #(200 * US);
    $display("FAIL top-xcheck: time-out");
    $finish;
  end

endmodule
