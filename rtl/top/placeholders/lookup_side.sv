// Lookup side placeholder

module lookup_side
  import shun_pkg::*;
(
  input  logic                                   lookup_clk,
  input  logic                                   lookup_rst,

  input  logic [PORT_COUNT-1:0]                  request_valid,
  output logic [PORT_COUNT-1:0]                  request_ready,
  input  lookup_request_t [PORT_COUNT-1:0]       request,
  output logic [PORT_COUNT-1:0]                  decision_valid,
  input  logic [PORT_COUNT-1:0]                  decision_ready,
  output decision_t [PORT_COUNT-1:0]             decision,
  input  logic [PORT_COUNT-1:0]                  port_flush,

  input  logic [SECOND_W-1:0]                    second,
  input  logic                                   second_valid,

  input  logic                                   operation_valid,
  output logic                                   operation_ready,
  input  operation_t                             operation,
  output logic                                   completion_valid,
  input  logic                                   completion_ready,
  output completion_t                            completion,

  output logic [BANK_COUNT-1:0]                  command_valid,
  input  logic [BANK_COUNT-1:0]                  command_ready,
  output sram_command_t [BANK_COUNT-1:0]         command,
  input  logic [BANK_COUNT-1:0]                  return_valid,
  output logic [BANK_COUNT-1:0]                  return_ready,
  input  sram_return_t [BANK_COUNT-1:0]          return_data,

  output logic                                   hit_valid,
  output hit_record_t                            hit
);

  // Pass every frame and read one filter word for it
  // Port p reads bank p % 2 when that command FIFO has room, and the read
  // data only feeds the completion detail.
  for (genvar p = 0; p < PORT_COUNT; p++) begin : port
    assign decision_valid[p] = request_valid[p] && !port_flush[p];
    assign request_ready[p] = decision_ready[p] || port_flush[p];
    assign decision[p].epoch = request[p].epoch;
    assign decision[p].seq = request[p].seq;
    assign decision[p].drop = 1'b0;
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank
    logic issue_low;
    logic issue_high;

    assign issue_low = request_valid[b] && request_ready[b];
    assign issue_high = request_valid[b + 2] && request_ready[b + 2];
    assign command_valid[b] = issue_low || issue_high;
    assign command[b].write = 1'b0;
    assign command[b].address = filter_address(b, issue_low ? request[b].filter[0].word
                                                            : request[b + 2].filter[0].word);
    assign command[b].data = '0;
    assign command[b].tag = SRAM_TAG_W'(issue_low ? b : b + 2);
  end

  logic [DETAIL_W-1:0] last_read;

  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst)
      last_read <= '0;
    else
      for (int b = 0; b < BANK_COUNT; b++)
        if (return_valid[b])
          last_read <= return_data[b].data[DETAIL_W-1:0];
  end

  assign completion_valid = operation_valid;
  assign operation_ready = completion_ready;
  assign completion.host_tag = operation.host_tag;
  assign completion.status = ST_BAD_OPCODE;
  assign completion.detail = last_read;

  assign return_ready = '1;
  assign hit_valid = 1'b0;
  assign hit = '0;

endmodule
