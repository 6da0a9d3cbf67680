// Key hashing

module key_hash
  import shun_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic               parse_valid,
  input  logic [SEQ_W-1:0]   parse_seq,
  input  logic [EPOCH_W-1:0] parse_epoch,
  input  logic               parse_has_key,
  input  logic [KEY_W-1:0]   parse_key,

  input  logic               bypass,
  output logic               request_valid,
  output lookup_request_t    request,
  input  logic               request_ready,

  output logic               local_valid,
  output logic [SEQ_W-1:0]   local_seq,
  output logic               count_no_key,
  output logic               count_refused
);

  // Register the parser's report
  logic               key_valid;
  logic               key_present;
  logic [SEQ_W-1:0]   key_seq;
  logic [EPOCH_W-1:0] key_epoch;
  logic [KEY_W-1:0]   key;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      key_valid <= 1'b0;
      key_present <= 1'b0;
      key_seq <= '0;
      key_epoch <= '0;
      key <= '0;
    end else begin
      key_valid <= parse_valid;
      if (parse_valid) begin
        key_present <= parse_has_key;
        key_seq <= parse_seq;
        key_epoch <= parse_epoch;
        key <= parse_key;
      end
    end
  end

  // Hash into the request register
  filter_index_t [FILTER_COUNT-1:0] filter;
  logic [BANK_COUNT-1:0][BUCKET_W-1:0] bucket;

  for (genvar i = 0; i < FILTER_COUNT; i++) begin : filter_hash
    assign filter[i] = shun_hash_pkg::filter_hash(i, key);
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bucket_hash
    assign bucket[b] = key[LOW_W-1:0] ^ shun_hash_pkg::bucket_hash(b, key_tag(key));
  end

  logic offer_valid;
  logic offer_present;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      offer_valid <= 1'b0;
      offer_present <= 1'b0;
      request <= '0;
    end else begin
      offer_valid <= key_valid;
      if (key_valid) begin
        offer_present <= key_present;
        request.epoch <= key_epoch;
        request.seq <= key_seq;
        request.key <= key;
        request.filter <= filter;
        request.bucket <= bucket;
      end
    end
  end

  // Offer the request for one cycle; a frame not taken then passes locally
  assign request_valid = offer_valid && offer_present && !bypass;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      local_valid <= 1'b0;
      local_seq <= '0;
      count_no_key <= 1'b0;
      count_refused <= 1'b0;
    end else begin
      local_valid <= offer_valid && !(request_valid && request_ready);
      local_seq <= request.seq;
      count_no_key <= offer_valid && !offer_present;
      count_refused <= offer_valid && offer_present && !(request_valid && request_ready);
    end
  end

endmodule
