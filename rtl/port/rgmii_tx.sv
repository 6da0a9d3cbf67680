// RGMII transmit pads

module rgmii_tx (
  input  logic       core_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  // Forward the clock through the same cells as the data; the PHY adds the delay
  ddr_out #(.WIDTH(6)) pads (
    .clk(core_clk),
    .rise({1'b1, tx_en, tx_data[3:0]}),
    .fall({1'b0, tx_en ^ tx_er, tx_data[7:4]}),
    .pad({rgmii_txc, rgmii_tx_ctl, rgmii_txd})
  );

endmodule
