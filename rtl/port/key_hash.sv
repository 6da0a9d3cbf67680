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
  output logic               count_refused,
  output logic               stream_hold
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
  lookup_request_t offer;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      offer_valid <= 1'b0;
      offer_present <= 1'b0;
      offer <= '0;
    end else begin
      offer_valid <= key_valid;
      if (key_valid) begin
        offer_present <= key_present;
        offer.epoch <= key_epoch;
        offer.seq <= key_seq;
        offer.key <= key;
        offer.filter <= filter;
        offer.bucket <= bucket;
      end
    end
  end

  // Hold requests until the request FIFO takes them
  // A refused request is never passed locally outside bypass, because its frame
  // would then escape a lookup. The queue holds the stream back before it fills.
  localparam int PENDING_LOG2 = 2;
  localparam int PENDING = 1 << PENDING_LOG2;

  lookup_request_t pending [PENDING];
  logic [PENDING_LOG2:0] pending_write;
  logic [PENDING_LOG2:0] pending_read;
  logic [PENDING_LOG2:0] pending_count;
  logic push;
  logic pop;
  logic drain_local;
  logic pending_any;
  logic any_if_pop;
  logic [PENDING_LOG2:0] count_if_keep;
  logic hold_if_pop;
  logic hold_if_keep;

  // Keep the queue's non-empty and hold flags in flops, so that request_valid, the pop
  // and stream_hold each take at most one LUT in front of the FIFOs they drive
  assign pending_count = pending_write - pending_read;
  assign push = offer_valid && offer_present;
  assign any_if_pop = push || pending_count != (PENDING_LOG2 + 1)'(1);
  assign request_valid = pending_any && !bypass;
  assign request = pending[pending_read[PENDING_LOG2-1:0]];
  assign drain_local = pending_any && bypass && !(offer_valid && !offer_present);
  assign pop = (request_valid && request_ready) || drain_local;
  assign count_if_keep = pending_count + (PENDING_LOG2 + 1)'(push);
  assign hold_if_pop = count_if_keep > (PENDING_LOG2 + 1)'(PENDING / 2);
  assign hold_if_keep = count_if_keep >= (PENDING_LOG2 + 1)'(PENDING / 2);

  always_ff @(posedge core_clk)
    if (push) pending[pending_write[PENDING_LOG2-1:0]] <= offer;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_any <= 1'b0;
      stream_hold <= 1'b0;
    end else begin
      if (push) pending_write <= pending_write + 1'b1;
      if (pop) pending_read <= pending_read + 1'b1;
      pending_any <= pop ? any_if_pop : push || pending_any;
      stream_hold <= pop ? hold_if_pop : hold_if_keep;
    end
  end

  // Pass frames with no key, and held requests once bypass is on
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      local_valid <= 1'b0;
      local_seq <= '0;
      count_no_key <= 1'b0;
      count_refused <= 1'b0;
    end else begin
      local_valid <= (offer_valid && !offer_present) || drain_local;
      local_seq <= drain_local ? request.seq : offer.seq;
      count_no_key <= offer_valid && !offer_present;
      count_refused <= drain_local;
    end
  end

endmodule
