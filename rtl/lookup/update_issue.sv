// Update access issuer for one bank

module update_issue
  import shun_pkg::*;
  import update_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load,
  input  access_kind_t           kind,
  input  logic [SRAM_ADDR_W-1:0] address,
  input  logic [SRAM_DATA_W-1:0] first,
  input  logic [SRAM_DATA_W-1:0] second,
  input  logic [ID_W-1:0]        id,
  output logic                   busy,

  output logic                   request_valid,
  input  logic                   request_ready,
  output logic                   request_write,
  output logic [SRAM_ADDR_W-1:0] request_address,
  output logic [SRAM_DATA_W-1:0] request_data,
  output logic [ID_W-1:0]        request_id,
  output logic                   request_lock
);

  // Words written by a sweep
  function automatic logic [SRAM_DATA_W-1:0] sweep_word(input logic bucket_region, input logic odd);
    if (!bucket_region) return FILTER_WORD_EMPTY;
    return odd ? ENTRY_WORD1_EMPTY : ENTRY_WORD0_EMPTY;
  endfunction

  access_kind_t kind_held;
  logic [SRAM_DATA_W-1:0] data_held;
  logic [1:0] step;
  logic [SRAM_ADDR_W-1:0] address_next;
  logic sweep_last;
  logic accepted;

  assign busy = request_valid;
  assign accepted = request_valid && request_ready;
  assign address_next = request_address + 1'b1;
  assign sweep_last = &request_address[20:0] && (request_address[21] || kind_held == ACCESS_SWEEP_FILTER);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_id <= '0;
      request_lock <= 1'b0;
      kind_held <= ACCESS_READ;
      data_held <= '0;
      step <= '0;
    end else if (load) begin
      // Take a new group and place its first access
      request_valid <= 1'b1;
      kind_held <= kind;
      data_held <= second;
      step <= '0;
      request_id <= id;
      request_write <= kind != ACCESS_READ && kind != ACCESS_BUCKET;
      request_lock <= kind == ACCESS_BUCKET || kind == ACCESS_FILL || kind == ACCESS_EMPTY;
      request_address <= address;
      request_data <= first;
      case (kind)
        ACCESS_FILL: begin
          request_address <= {address[SRAM_ADDR_W-1:1], 1'b1};
          request_data <= second;
          data_held <= first;
        end
        ACCESS_SWEEP_FILTER, ACCESS_SWEEP_ALL: begin
          request_data <= sweep_word(address[21], address[0]);
          request_lock <= address[21] && !address[0];
        end
        default: ;
      endcase
    end else if (accepted) begin
      // Step through the group
      case (kind_held)
        ACCESS_BUCKET: begin
          // Lock each entry's two words together, and let lookups in between the entries
          step <= step + 1'b1;
          request_address <= address_next;
          request_id <= {request_id[ID_W-1:2], step + 1'b1};
          request_lock <= step == 2'd1;
          if (step == 2'd3) request_valid <= 1'b0;
        end
        ACCESS_FILL: begin
          step <= 2'd1;
          request_address <= {request_address[SRAM_ADDR_W-1:1], 1'b0};
          request_data <= data_held;
          request_lock <= 1'b0;
          if (step != 2'd0) request_valid <= 1'b0;
        end
        ACCESS_EMPTY: begin
          step <= 2'd1;
          request_address <= {request_address[SRAM_ADDR_W-1:1], 1'b1};
          request_data <= data_held;
          request_lock <= 1'b0;
          if (step != 2'd0) request_valid <= 1'b0;
        end
        ACCESS_SWEEP_FILTER, ACCESS_SWEEP_ALL: begin
          request_address <= address_next;
          request_data <= sweep_word(address_next[21], address_next[0]);
          request_lock <= address_next[21] && !address_next[0];
          if (sweep_last) begin
            request_valid <= 1'b0;
            request_lock <= 1'b0;
          end
        end
        default: request_valid <= 1'b0;
      endcase
    end
  end

endmodule
