// SRAM controller placeholder

module sram_ctrl
  import shun_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   sram_clk,
  input  logic                   sram_rst,
  input  logic                   capture_clk,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  sram_command_t          cmd,
  output logic                   ret_valid,
  output sram_return_t           ret,

  output logic                   sram_clk_out,
  output logic [SRAM_ADDR_W-1:0] sram_address,
  output logic [SRAM_DATA_W-1:0] dq_out,
  output logic                   dq_oe,
  input  logic [SRAM_DATA_W-1:0] dq_in,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_adv_ld_n,
  output logic                   sram_oe_n,
  output logic                   sram_cke_n,
  output logic [3:0]             sram_bw_n
);

  // Answer every read with the bus as captured, three cycles later
  logic [1:0][SRAM_DATA_W-1:0] captured;
  logic [2:0] read_pending;
  logic [2:0][SRAM_TAG_W-1:0] read_tag;
  sram_command_t issued;
  logic issued_valid;

  always_ff @(posedge capture_clk)
    captured <= {captured[0], dq_in};

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      read_pending <= '0;
      read_tag <= '0;
      issued <= '0;
      issued_valid <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], cmd_valid && !cmd.write};
      read_tag <= {read_tag[1:0], cmd.tag};
      if (cmd_valid)
        issued <= cmd;
      issued_valid <= cmd_valid;
    end
  end

  assign cmd_ready = !sram_rst;
  assign ret_valid = read_pending[2];
  assign ret.tag = read_tag[2];
  assign ret.data = captured[1];

  // Drive the pins from the last command
  ddr_out clock_out (.clk(sram_clk), .rise(1'b1), .fall(1'b0), .pad(sram_clk_out));

  assign sram_address = issued.address;
  assign dq_out = issued.data;
  assign dq_oe = issued_valid && issued.write;
  assign sram_ce_n = !issued_valid;
  assign sram_we_n = !(issued_valid && issued.write);
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n = issued_valid && issued.write;
  assign sram_cke_n = 1'b0;
  assign sram_bw_n = 4'h0;

endmodule
