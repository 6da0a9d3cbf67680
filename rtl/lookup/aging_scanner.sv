// Aging scanner

module aging_scanner
  import shun_pkg::*;
  import update_pkg::*;
#(
  parameter int INTERVAL = 128,
  parameter int BUCKETS = 1 << BUCKET_W
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [SECOND_W-1:0]                    second,
  input  logic                                   second_valid,
  input  logic                                   enable,

  output logic [BANK_COUNT-1:0]                  scan_valid,
  input  logic [BANK_COUNT-1:0]                  scan_ready,
  output logic [BANK_COUNT-1:0]                  scan_write,
  output logic [BANK_COUNT-1:0][SRAM_ADDR_W-1:0] scan_address,
  output logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] scan_data,
  output logic [BANK_COUNT-1:0][ID_W-1:0]        scan_id,
  output logic [BANK_COUNT-1:0]                  scan_lock,
  input  logic [BANK_COUNT-1:0]                  scan_ret_valid,
  input  logic [BANK_COUNT-1:0][ID_W-1:0]        scan_ret_id,
  input  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] scan_ret_data,

  output logic                                   pop_valid,
  input  logic                                   pop_ready,
  output aging_entry_t                           pop_entry,

  output logic                                   pass_done,
  output logic                                   late_start
);

  localparam int QUEUE_DEPTH = 16;
  localparam int INTERVAL_W = $clog2(INTERVAL);
  localparam logic [BUCKET_W-1:0] LAST_BUCKET = BUCKET_W'(BUCKETS - 1);

  typedef enum logic [1:0] {
    SCAN_WAIT,
    SCAN_READ,
    SCAN_CHECK,
    SCAN_QUEUE
  } scan_state_t;

  scan_state_t state;
  logic [BUCKET_W-1:0] bucket;
  logic pass_active;
  logic pass_request;
  logic request_late;
  logic [INTERVAL_W-1:0] interval_count;
  logic tick;
  logic second_seen;
  logic [SECOND_W-1:0] last_second;
  logic second_step;

  // Bucket reads, one issuer per bank
  logic [BANK_COUNT-1:0] issue_busy;
  logic issue_load;
  logic [SRAM_DATA_W-1:0] words [BANK_COUNT][4];
  logic [3:0] returned;

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank
    update_issue reader (
      .clk,
      .rst,
      .load(issue_load),
      .kind(update_pkg::ACCESS_BUCKET),
      .address(entry_address(bucket, 1'b0, 1'b0)),
      .first('0),
      .second('0),
      .id({update_pkg::TO_SCAN, 2'b00}),
      .busy(issue_busy[b]),
      .request_valid(scan_valid[b]),
      .request_ready(scan_ready[b]),
      .request_write(scan_write[b]),
      .request_address(scan_address[b]),
      .request_data(scan_data[b]),
      .request_id(scan_id[b]),
      .request_lock(scan_lock[b])
    );

    always_ff @(posedge clk)
      if (scan_ret_valid[b]) words[b][scan_ret_id[b][1:0]] <= scan_ret_data[b];
  end

  // Queue of expired entries in LUT RAM
  aging_entry_t queue [QUEUE_DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] level;
  logic push_valid;
  aging_entry_t push;
  logic pop;

  always_ff @(posedge clk)
    if (push_valid) queue[write_pointer] <= push;

  assign pop_valid = level != '0;
  assign pop_entry = queue[read_pointer];
  assign pop = pop_valid && pop_ready;

  // Entries of the bucket just read, checked against the current second
  logic [3:0] expired;
  logic [3:0] expired_check;
  logic [TAG_W-1:0] tags [4];
  logic [1:0] entry;

  always_comb
    for (int i = 0; i < 4; i++) begin
      logic [SRAM_DATA_W-1:0] word0;
      logic [SRAM_DATA_W-1:0] word1;
      word0 = words[i / 2][2 * (i % 2)];
      word1 = words[i / 2][2 * (i % 2) + 1];
      expired_check[i] = word0[35] && ^{word0, word1} && !expiry_live(word1[24:1], second);
    end

  assign push_valid = state == SCAN_QUEUE && expired[entry];
  assign push.bank = entry[1];
  assign push.bucket = bucket;
  assign push.tag = tags[entry];

  assign second_step = second_valid && (!second_seen || second != last_second);
  assign issue_load = state == SCAN_WAIT && pass_active && tick && second_valid && level <= 5'(QUEUE_DEPTH - 4)
                      && issue_busy == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= SCAN_WAIT;
      bucket <= '0;
      pass_active <= 1'b0;
      pass_request <= 1'b0;
      request_late <= 1'b0;
      interval_count <= '0;
      tick <= 1'b0;
      second_seen <= 1'b0;
      last_second <= '0;
      returned <= '0;
      expired <= '0;
      entry <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      pass_done <= 1'b0;
      late_start <= 1'b0;
      for (int i = 0; i < 4; i++) tags[i] <= '0;
    end else begin
      pass_done <= 1'b0;
      late_start <= 1'b0;

      // Step one bucket index every INTERVAL cycles
      interval_count <= interval_count + 1'b1;
      if (interval_count == INTERVAL_W'(INTERVAL - 1)) begin
        interval_count <= '0;
        tick <= 1'b1;
      end

      // Ask for a pass at each step of the second
      if (second_step) begin
        second_seen <= 1'b1;
        last_second <= second;
        pass_request <= 1'b1;
        if (pass_active) request_late <= 1'b1;
      end

      // Start a pass once the previous one has ended
      if (!pass_active && pass_request && enable && second_valid) begin
        pass_active <= 1'b1;
        pass_request <= 1'b0;
        bucket <= '0;
        late_start <= request_late;
        request_late <= 1'b0;
      end

      case (state)
        SCAN_WAIT:
          if (issue_load) begin
            tick <= 1'b0;
            returned <= '0;
            state <= SCAN_READ;
          end
        SCAN_READ: begin
          returned <= returned + 4'(scan_ret_valid[0]) + 4'(scan_ret_valid[1]);
          if (returned == 4'd8) state <= SCAN_CHECK;
        end
        SCAN_CHECK: begin
          expired <= expired_check;
          for (int i = 0; i < 4; i++)
            tags[i] <= word_tag(words[i / 2][2 * (i % 2)], words[i / 2][2 * (i % 2) + 1]);
          entry <= '0;
          state <= SCAN_QUEUE;
        end
        SCAN_QUEUE: begin
          entry <= entry + 1'b1;
          if (entry == 2'd3) begin
            state <= SCAN_WAIT;
            bucket <= bucket + 1'b1;
            if (bucket == LAST_BUCKET) begin
              pass_active <= 1'b0;
              pass_done <= 1'b1;
            end
          end
        end
        default: state <= SCAN_WAIT;
      endcase

      // Queue pointers
      if (push_valid) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      level <= level + 5'(push_valid) - 5'(pop);
    end
  end

endmodule
