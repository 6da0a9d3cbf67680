// Hold queue

module hold_queue
  import shun_pkg::*;
  import port_tx_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 1000
) (
  input  logic               core_clk,
  // Each reset is also sampled as a level by the other side through sync_bits
  /* verilator lint_off SYNCASYNCNET */
  input  logic               core_rst,
  input  logic               stream_rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [63:0]        in_data,
  input  logic [7:0]         in_ctrl,
  input  logic               in_wr,
  output logic               in_rdy,

  input  logic [EPOCH_W-1:0] epoch,
  input  logic               decision_valid,
  input  decision_t          decision,
  output logic               decision_ready,
  input  logic               local_valid,
  input  logic [SEQ_W-1:0]   local_seq,
  input  logic               bypass,

  output logic [63:0]        out_data,
  output logic [7:0]         out_ctrl,
  output logic               out_wr,
  input  logic               out_rdy,

  output logic [LEVEL_W-1:0] level,
  output hold_queue_stats_t  stats
);

  localparam int DEPTH_LOG2 = LEVEL_W - 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = LEVEL_W;
  localparam int WORD_W = 72;

  // One slot per frame the queue can hold, the shortest being four words
  localparam int SLOT_LOG2 = DEPTH_LOG2 - 2;
  localparam int SLOTS = 1 << SLOT_LOG2;
  localparam int COUNT_W = SLOT_LOG2 + 1;

  // Metadata, sequence header and the first 64 bytes
  localparam int RELEASE_WORDS = 2 + 64 / 8;

  localparam int STAMP_W = 16;
  localparam logic [63:0] ABORT_TRAILER = 64'(1) << (32 + STATUS_ABORTED);

  // Cross the two resets as levels
  logic tx_down;
  logic source_reset;

  sync_bits #(.RESET_VALUE(1'b1)) tx_down_sync (
    .clk(core_clk), .rst(stream_rst), .d(core_rst), .q(tx_down));

  sync_bits source_reset_sync (
    .clk(core_clk), .rst(core_rst), .d(stream_rst), .q(source_reset));

  // Track time and bypass
  logic alive;
  logic bypass_now;
  logic [STAMP_W-1:0] now;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      alive <= 1'b0;
      bypass_now <= 1'b0;
      now <= '0;
    end else begin
      alive <= 1'b1;
      bypass_now <= bypass;
      now <= now + 1'b1;
    end
  end

  // Write side
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] used;
  logic write_en;
  logic sequence_write;
  logic trailer_write;
  logic [WORD_W-1:0] write_word;

  assign used = write_ptr - read_ptr;
  assign write_en = in_wr && alive && !used[PTR_W-1];
  assign sequence_write = write_en && in_ctrl == CTRL_SEQUENCE;
  assign trailer_write = write_en && in_ctrl == CTRL_TRAILER;

  // Stamp arrival time and bypass into the metadata length fields, which are zero on the bus
  always_comb begin
    write_word = {in_ctrl, in_data};
    if (in_ctrl == CTRL_METADATA)
      write_word[47:0] = {now, in_data[31:1], bypass_now};
  end

  // Frame storage
  logic [WORD_W-1:0] memory [DEPTH];
  logic [WORD_W-1:0] memory_q;
  logic read_issue;

  always_ff @(posedge core_clk)
    if (write_en) memory[write_ptr[DEPTH_LOG2-1:0]] <= write_word;

  always_ff @(posedge core_clk)
    if (read_issue) memory_q <= memory[read_ptr[DEPTH_LOG2-1:0]];

  // Count frames in the queue
  logic [COUNT_W-1:0] outstanding;
  logic [SEQ_W-1:0] newest_seq;
  logic [PTR_W-1:0] trailers_written;
  logic release_frame;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      write_ptr <= '0;
      newest_seq <= '0;
      outstanding <= '0;
      trailers_written <= '0;
      in_rdy <= 1'b0;
      level <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_en);
      if (sequence_write) newest_seq <= in_data[SEQ_W-1:0];
      outstanding <= outstanding + COUNT_W'(sequence_write) - COUNT_W'(release_frame);
      trailers_written <= trailers_written + PTR_W'(trailer_write);
      in_rdy <= alive
                && (PTR_W + 1)'(used) + (PTR_W + 1)'(write_en) <= (PTR_W + 1)'(DEPTH - 2)
                && outstanding + COUNT_W'(sequence_write) <= COUNT_W'(SLOTS - 2);
      level <= used;
    end
  end

  // Decision scoreboard, indexed by the low bits of the sequence number
  logic [1:0] scoreboard [SLOTS];
  logic [1:0] scoreboard_q;
  logic scoreboard_write;
  logic [SLOT_LOG2-1:0] scoreboard_index;
  logic [1:0] scoreboard_value;
  logic [SLOT_LOG2-1:0] head_slot;

  always_ff @(posedge core_clk)
    if (scoreboard_write) scoreboard[scoreboard_index] <= scoreboard_value;

  always_ff @(posedge core_clk)
    scoreboard_q <= scoreboard[head_slot];

  // Decision inputs
  logic allocate;
  logic [SLOT_LOG2-1:0] allocate_index;
  logic local_pending;
  logic [SEQ_W-1:0] local_pending_seq;
  logic remote_pending;
  decision_t remote;
  logic [SEQ_W-1:0] local_distance;
  logic [SEQ_W-1:0] remote_distance;
  logic local_ok;
  logic remote_ok;
  logic local_write;
  logic remote_write;
  logic remote_late;

  // A sequence number is outstanding while it lies within the frames not yet released
  assign local_distance = newest_seq - local_pending_seq;
  assign remote_distance = newest_seq - remote.seq;
  assign local_ok = SEQ_W'(outstanding) > local_distance;
  assign remote_ok = !bypass_now && remote.epoch == epoch && SEQ_W'(outstanding) > remote_distance;
  assign remote_late = remote_pending && !remote_ok;
  assign decision_ready = alive && !remote_pending;

  // Share the write port: allocation, then local, then lookup decisions
  always_comb begin
    scoreboard_write = 1'b0;
    scoreboard_index = allocate_index;
    scoreboard_value = 2'b00;
    local_write = 1'b0;
    remote_write = 1'b0;
    if (allocate) begin
      scoreboard_write = 1'b1;
    end else if (local_pending && local_ok) begin
      scoreboard_write = 1'b1;
      scoreboard_index = local_pending_seq[SLOT_LOG2-1:0];
      scoreboard_value = 2'b10;
      local_write = 1'b1;
    end else if (remote_pending && remote_ok) begin
      scoreboard_write = 1'b1;
      scoreboard_index = remote.seq[SLOT_LOG2-1:0];
      scoreboard_value = {1'b1, remote.drop};
      remote_write = 1'b1;
    end
  end

  // A local decision arrives at least two cycles after its sequence header, so one
  // holding register is enough behind the single allocation cycle.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      allocate <= 1'b0;
      allocate_index <= '0;
      local_pending <= 1'b0;
      local_pending_seq <= '0;
      remote_pending <= 1'b0;
      remote <= '0;
    end else begin
      allocate <= sequence_write;
      if (sequence_write) allocate_index <= in_data[SLOT_LOG2-1:0];

      if (local_valid && alive) begin
        local_pending <= 1'b1;
        local_pending_seq <= local_seq;
      end else if (local_write || !local_ok) begin
        local_pending <= 1'b0;
      end

      if (decision_valid && decision_ready) begin
        remote_pending <= 1'b1;
        remote <= decision;
      end else if (remote_write || remote_late) begin
        remote_pending <= 1'b0;
      end
    end
  end

  // Read pipeline: memory output, then the word register, stalled together
  logic memory_valid;
  logic [PTR_W-1:0] memory_ptr;
  logic word_valid;
  logic [WORD_W-1:0] word;
  logic [PTR_W-1:0] word_ptr;
  logic [7:0] word_ctrl;
  logic take;
  logic advance;

  assign word_ctrl = word[71:64];
  assign advance = !word_valid || take;
  assign read_issue = alive && read_ptr != write_ptr && (!memory_valid || advance);

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      read_ptr <= '0;
      memory_ptr <= '0;
      memory_valid <= 1'b0;
      word_valid <= 1'b0;
      word_ptr <= '0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
        memory_ptr <= read_ptr;
      end
      if (read_issue) memory_valid <= 1'b1;
      else if (advance) memory_valid <= 1'b0;
      if (advance) begin
        word_valid <= memory_valid;
        word_ptr <= memory_ptr;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (advance) word <= memory_q;

  // Release state
  // The metadata word waits in the word register and the sequence header in the
  // stalled memory stage, so both still go out in front of the frame.
  typedef enum logic [2:0] {FIND_META, FIND_SEQ, CHECK_SEQ, WAIT, SEND, DROP} read_state_t;

  read_state_t state;
  read_state_t state_next;
  logic [7:0] sequence_ctrl;
  logic [STAMP_W-1:0] head_stamp;
  logic head_bypass;
  logic [PTR_W-1:0] frame_start;
  logic [PTR_W-1:0] trailers_taken;
  logic next_frame;
  logic decided_ok;
  logic decided;
  logic timed_out;
  logic enough_words;
  logic complete;
  logic out_ok;
  logic forward;
  logic count_dropped;
  logic count_bypassed;
  logic count_timeout;
  logic count_discarded;

  assign decided = decided_ok && scoreboard_q[1];
  assign next_frame = word_ctrl == CTRL_METADATA && word_ptr != frame_start;

  always_comb begin
    case (state)
      FIND_META: take = word_valid && word_ctrl != CTRL_METADATA;
      CHECK_SEQ: take = word_valid && sequence_ctrl != CTRL_SEQUENCE;
      SEND: take = word_valid && !next_frame && out_ok;
      DROP: take = word_valid && !next_frame;
      default: take = 1'b0;
    endcase
  end

  assign forward = state == SEND && take;

  always_comb begin
    state_next = state;
    count_dropped = 1'b0;
    count_bypassed = 1'b0;
    count_timeout = 1'b0;
    count_discarded = 1'b0;
    case (state)
      FIND_META:
        if (word_valid && word_ctrl == CTRL_METADATA) state_next = FIND_SEQ;

      FIND_SEQ:
        if (memory_valid) state_next = CHECK_SEQ;

      CHECK_SEQ:
        if (sequence_ctrl == CTRL_SEQUENCE) begin
          state_next = WAIT;
        end else begin
          state_next = FIND_META;
          count_discarded = 1'b1;
        end

      // Fail open in bypass, and hold a pass until the frame can be cut through
      WAIT:
        if (tx_down) begin
          state_next = DROP;
          count_discarded = 1'b1;
        end else if (bypass_now || head_bypass) begin
          if (complete || enough_words) begin
            state_next = SEND;
            count_bypassed = 1'b1;
          end
        end else if (decided && scoreboard_q[0]) begin
          state_next = DROP;
          count_dropped = 1'b1;
        end else if (decided) begin
          if (complete || enough_words) state_next = SEND;
        end else if (timed_out) begin
          if (complete || enough_words) begin
            state_next = SEND;
            count_timeout = 1'b1;
          end
        end

      SEND:
        if (word_valid && next_frame) begin
          state_next = FIND_META;
        end else if (take && word_ctrl == CTRL_TRAILER) begin
          state_next = FIND_META;
        end else if (tx_down) begin
          state_next = DROP;
          count_discarded = 1'b1;
        end

      DROP:
        if (word_valid && next_frame) state_next = FIND_META;
        else if (take && word_ctrl == CTRL_TRAILER) state_next = FIND_META;

      default:
        state_next = FIND_META;
    endcase
  end

  assign release_frame = state == WAIT && state_next != WAIT;

  // The scoreboard read is ignored for a cycle after a write to the same slot,
  // because block RAM gives no defined result for a read that collides with a write.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      state <= FIND_META;
      sequence_ctrl <= '0;
      head_slot <= '0;
      head_stamp <= '0;
      head_bypass <= 1'b0;
      frame_start <= '0;
      trailers_taken <= '0;
      decided_ok <= 1'b0;
      timed_out <= 1'b0;
      enough_words <= 1'b0;
      complete <= 1'b0;
    end else begin
      state <= state_next;
      if (state == FIND_META && word_valid && word_ctrl == CTRL_METADATA) begin
        head_stamp <= word[47:32];
        head_bypass <= word[0];
        frame_start <= word_ptr;
      end
      if (state == FIND_SEQ && memory_valid) begin
        sequence_ctrl <= memory_q[71:64];
        head_slot <= memory_q[SLOT_LOG2-1:0];
      end
      if (take && word_ctrl == CTRL_TRAILER) trailers_taken <= trailers_taken + 1'b1;

      decided_ok <= state == WAIT
                    && !(scoreboard_write && scoreboard_index == head_slot);
      timed_out <= now - head_stamp >= STAMP_W'(TIMEOUT_CYCLES);
      enough_words <= write_ptr - frame_start >= PTR_W'(RELEASE_WORDS);
      complete <= trailers_written != trailers_taken;
    end
  end

  // Output register; ends an open frame with an aborted trailer when the source resets
  logic open;
  logic abort_pending;

  assign out_ok = out_rdy && !abort_pending && !source_reset;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      out_wr <= 1'b0;
      out_ctrl <= '0;
      out_data <= '0;
      open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      out_wr <= 1'b0;
      if (abort_pending) begin
        if (out_rdy) begin
          out_wr <= 1'b1;
          out_ctrl <= CTRL_TRAILER;
          out_data <= ABORT_TRAILER;
          open <= 1'b0;
          abort_pending <= 1'b0;
        end
      end else if (source_reset) begin
        abort_pending <= open;
      end else if (forward && (open || word_ctrl == CTRL_METADATA)) begin
        // Clear the stamp and flag from the metadata length fields
        out_wr <= 1'b1;
        out_ctrl <= word_ctrl;
        out_data <= word_ctrl == CTRL_METADATA
                    ? {word[63:48], 16'h0, word[31:16], 16'h0} : word[63:0];
        open <= word_ctrl != CTRL_TRAILER;
      end
    end
  end

  // Statistics survive every port reset
  hold_queue_stats_t counters;

  initial counters = '0;

  always_ff @(posedge core_clk) begin
    if (count_dropped) counters.dropped <= counters.dropped + 1'b1;
    if (count_bypassed) counters.bypassed <= counters.bypassed + 1'b1;
    if (count_timeout) counters.timeouts <= counters.timeouts + 1'b1;
    if (count_discarded) counters.discarded <= counters.discarded + 1'b1;
    if (remote_late) counters.late <= counters.late + 1'b1;
  end

  assign stats = counters;

endmodule
