// RGMII receive

module rgmii_rx (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_byte,
  output logic       link_up
);

  logic [4:0] rise;
  logic [4:0] fall;

  // Capture both edges; the PHY delays RXC, so data is centred on each edge
  ddr_in #(.WIDTH(5), .DELAY_MODE("SCLK_CENTERED")) capture (
    .clk(rx_clk),
    .pad({rgmii_rx_ctl, rgmii_rxd}),
    .rise(rise),
    .fall(fall)
  );

  // Rebuild the byte and its control bits
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
      rx_byte <= '0;
    end else begin
      rx_dv <= rise[4];
      rx_er <= rise[4] ^ fall[4];
      rx_byte <= {fall[3:0], rise[3:0]};
    end
  end

  // Track in-band link status between frames (RX_DV and RX_ER both low)
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst)
      link_up <= 1'b0;
    else if (!rise[4] && !fall[4])
      link_up <= rise[0];
  end

endmodule
