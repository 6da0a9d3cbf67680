// Exact entry compare

module exact_confirm
  import shun_pkg::*;
(
  input  logic                   lookup_clk,
  input  logic                   lookup_rst,

  input  logic                   word0_valid,
  input  logic [SRAM_DATA_W-1:0] word0,
  input  logic [TAG_W-1:0]       tag,

  input  logic                   word1_valid,
  input  logic [SRAM_DATA_W-1:0] word1,
  input  logic [SECOND_W-1:0]    now,

  output logic                   result_valid,
  output logic                   match,
  output logic                   parity_error
);

  // Compare word 0 on its own cycle
  // The upper tag, the valid bit and word 0's share of the parity are kept, so
  // only the lower tag, the expiry and the rest of the parity wait for word 1.
  logic valid_seen;
  logic upper_equal;
  logic upper_parity;
  logic [10:0] lower_tag;

  always_ff @(posedge lookup_clk)
    if (word0_valid) begin
      valid_seen <= word0[35];
      upper_equal <= word0[34:0] == tag[TAG_W-1:11];
      upper_parity <= ^word0;
      lower_tag <= tag[10:0];
    end

  // Finish with word 1
  logic parity_good;
  logic lower_equal;
  logic live;

  assign parity_good = upper_parity ^ (^word1);
  assign lower_equal = word1[35:25] == lower_tag;
  assign live = expiry_live(word1[24:1], now);

  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst)
      result_valid <= 1'b0;
    else
      result_valid <= word1_valid;
  end

  always_ff @(posedge lookup_clk)
    if (word1_valid) begin
      match <= valid_seen && upper_equal && lower_equal && parity_good && live;
      parity_error <= !parity_good;
    end

endmodule
