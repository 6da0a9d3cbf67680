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
  logic [PTR_W-1:0] read_ptr_ahead;
  logic [PTR_W-1:0] used;
  logic write_en;
  logic read_issued;
  logic sequence_write;
  logic trailer_write;
  logic [WORD_W-1:0] write_word;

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
  // A slot is never read while it is written, so synthesis adds no collision logic.
  (* no_rw_check *)
  logic [WORD_W-1:0] memory [DEPTH];
  logic [WORD_W-1:0] memory_q;
  logic memory_enable;
  logic read_issue;

  always_ff @(posedge core_clk)
    if (write_en) memory[write_ptr[DEPTH_LOG2-1:0]] <= write_word;

  // Read into an empty memory stage; an empty slot read here is never marked valid
  always_ff @(posedge core_clk)
    if (memory_enable) memory_q <= memory[read_ptr[DEPTH_LOG2-1:0]];

  // Count frames in the queue
  logic [COUNT_W-1:0] outstanding;
  logic [SEQ_W-1:0] newest_seq;
  logic [PTR_W-1:0] trailers_written;
  logic release_frame;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      write_ptr <= '0;
      used <= '0;
      read_issued <= 1'b0;
      newest_seq <= '0;
      outstanding <= '0;
      trailers_written <= '0;
      in_rdy <= 1'b0;
      level <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_en);
      read_issued <= read_issue;
      used <= used + PTR_W'(write_en) - PTR_W'(read_issued);
      if (sequence_write) newest_seq <= in_data[SEQ_W-1:0];
      case ({sequence_write, release_frame})
        2'b10: outstanding <= outstanding + 1'b1;
        2'b01: outstanding <= outstanding - 1'b1;
        default: outstanding <= outstanding;
      endcase
      trailers_written <= trailers_written + PTR_W'(trailer_write);
      // Leave room for two words after this cycle's write, and keep at most SLOTS - 2
      // frames outstanding; reads free space a cycle late
      in_rdy <= alive
                && (write_en ? used <= PTR_W'(DEPTH - 3) : used <= PTR_W'(DEPTH - 2))
                && (sequence_write ? outstanding <= COUNT_W'(SLOTS - 5)
                                   : outstanding <= COUNT_W'(SLOTS - 4));
      level <= used;
    end
  end

  // Decision scoreboard, indexed by the low bits of the sequence number
  (* no_rw_check *)
  logic [1:0] scoreboard [SLOTS];
  logic [1:0] scoreboard_q;
  logic scoreboard_write;
  logic [SLOT_LOG2-1:0] scoreboard_index;
  logic [1:0] scoreboard_value;
  logic [SLOT_LOG2-1:0] head_slot;

  logic scoreboard_write_q;
  logic [SLOT_LOG2-1:0] scoreboard_index_q;
  logic [1:0] scoreboard_value_q;

  // Register the write port to keep the arbitration off the collision check
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      scoreboard_write_q <= 1'b0;
      scoreboard_index_q <= '0;
      scoreboard_value_q <= '0;
    end else begin
      scoreboard_write_q <= scoreboard_write;
      scoreboard_index_q <= scoreboard_index;
      scoreboard_value_q <= scoreboard_value;
    end
  end

  always_ff @(posedge core_clk)
    if (scoreboard_write_q) scoreboard[scoreboard_index_q] <= scoreboard_value_q;

  always_ff @(posedge core_clk)
    scoreboard_q <= scoreboard[head_slot];

  // Decision inputs
  logic allocate;
  logic [SLOT_LOG2-1:0] allocate_index;
  logic local_pending;
  logic local_checked;
  logic local_window;
  logic [SEQ_W-1:0] local_pending_seq;
  logic remote_pending;
  logic remote_checked;
  logic remote_window;
  logic remote_epoch_ok;
  decision_t remote;
  logic [SEQ_W-1:0] newest_next;
  logic [SEQ_W-1:0] local_distance;
  logic [SEQ_W-1:0] remote_distance;
  logic local_ok;
  logic local_stale;
  logic remote_ok;
  logic local_write;
  logic remote_write;
  logic remote_late;

  // A sequence number is outstanding while its distance below the newest one is less
  // than the count of frames not yet released. The distance is registered against the
  // value newest_seq takes in the next cycle, and the compare is registered once more.
  // The compare is then a cycle old, so a decision may still be taken for the frame
  // released in the cycle before. That slot is dead and is cleared again when it is
  // next allocated, because at most SLOTS - 2 frames are ever outstanding.
  assign newest_next = sequence_write ? in_data[SEQ_W-1:0] : newest_seq;
  assign local_ok = local_checked && local_window;
  assign local_stale = local_checked && !local_window;
  assign remote_ok = remote_checked && remote_window && remote_epoch_ok && !bypass_now;
  assign remote_late = remote_checked && !(remote_window && remote_epoch_ok && !bypass_now);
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
    end else if (local_ok) begin
      scoreboard_write = 1'b1;
      scoreboard_index = local_pending_seq[SLOT_LOG2-1:0];
      scoreboard_value = 2'b10;
      local_write = 1'b1;
    end else if (remote_ok) begin
      scoreboard_write = 1'b1;
      scoreboard_index = remote.seq[SLOT_LOG2-1:0];
      scoreboard_value = {1'b1, remote.drop};
      remote_write = 1'b1;
    end
  end

  // A local decision arrives at least two cycles after its sequence header and after
  // the previous local decision, so one holding register is enough.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      allocate <= 1'b0;
      allocate_index <= '0;
      local_pending <= 1'b0;
      local_checked <= 1'b0;
      local_window <= 1'b0;
      local_pending_seq <= '0;
      local_distance <= '0;
      remote_pending <= 1'b0;
      remote_checked <= 1'b0;
      remote_window <= 1'b0;
      remote_epoch_ok <= 1'b0;
      remote <= '0;
      remote_distance <= '0;
    end else begin
      allocate <= sequence_write;
      if (sequence_write) allocate_index <= in_data[SLOT_LOG2-1:0];

      if (local_valid && alive) begin
        local_pending <= 1'b1;
        local_checked <= 1'b0;
        local_pending_seq <= local_seq;
      end else if (local_write || local_stale) begin
        local_pending <= 1'b0;
        local_checked <= 1'b0;
      end else begin
        local_checked <= local_pending;
      end
      local_distance <= newest_next - (local_valid ? local_seq : local_pending_seq);
      local_window <= SEQ_W'(outstanding) > local_distance;

      if (decision_valid && decision_ready) begin
        remote_pending <= 1'b1;
        remote_checked <= 1'b0;
        remote <= decision;
      end else if (remote_write || remote_late) begin
        remote_pending <= 1'b0;
        remote_checked <= 1'b0;
      end else begin
        remote_checked <= remote_pending;
      end
      remote_distance <= newest_next - (decision_ready ? decision.seq : remote.seq);
      remote_window <= SEQ_W'(outstanding) > remote_distance;
      remote_epoch_ok <= (decision_ready ? decision.epoch : remote.epoch) == epoch;
    end
  end

  // Read pipeline: memory output, a capture register beside the block RAM, then the
  // word register. The block RAM has no output register and a 4.3 ns clock-to-out, so
  // its output goes straight into a flop that has no enable. A read starts only into an
  // empty memory stage, which keeps the block RAM enable on one flop, so reads run at a
  // word every three cycles, more than twice the line rate.
  logic memory_valid;
  logic [PTR_W-1:0] memory_ptr;
  logic [WORD_W-1:0] capture;
  logic capture_valid;
  logic word_valid;
  logic [WORD_W-1:0] word;
  logic [PTR_W-1:0] word_ptr;
  logic [7:0] word_ctrl;
  logic take;
  logic advance;
  logic move;

  assign word_ctrl = word[71:64];
  assign advance = !word_valid || take;
  assign move = capture_valid && advance;
  assign memory_enable = !memory_valid;
  assign read_issue = alive && read_ptr != write_ptr && memory_enable;

  always_ff @(posedge core_clk)
    capture <= memory_q;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      read_ptr <= '0;
      read_ptr_ahead <= PTR_W'(1);
      memory_ptr <= '0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
      word_valid <= 1'b0;
      word_ptr <= '0;
    end else begin
      if (read_issue) begin
        // Step from a precomputed pointer to keep the issue off the carry chain
        read_ptr <= read_ptr_ahead;
        read_ptr_ahead <= read_ptr_ahead + 1'b1;
        memory_ptr <= read_ptr;
      end
      if (read_issue) memory_valid <= 1'b1;
      else if (move) memory_valid <= 1'b0;
      capture_valid <= memory_valid && !move;
      if (advance) begin
        word_valid <= capture_valid;
        word_ptr <= memory_ptr;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (move) word <= capture;

  // Release state
  // The metadata word waits in the word register and the sequence header in the
  // capture register, so both still go out in front of the frame.
  typedef enum logic [2:0] {FIND_META, FIND_SEQ, CHECK_SEQ, WAIT, SEND, DROP} read_state_t;

  read_state_t state;
  read_state_t state_next;
  logic [7:0] sequence_ctrl;
  logic [STAMP_W-1:0] head_stamp;
  logic head_bypass;
  logic [PTR_W-1:0] frame_start;
  logic [PTR_W-1:0] trailers_taken;
  logic first_word;
  logic next_frame;
  logic read_ok;
  logic decided_ok;
  logic [1:0] decision_bits;
  logic decided;
  logic timed_out;
  logic enough_words;
  logic complete;
  logic can_send;
  logic expired;
  logic out_ok;
  logic forward;
  logic count_dropped;
  logic count_bypassed;
  logic count_timeout;
  logic count_discarded;

  assign decided = decided_ok && decision_bits[1];
  assign can_send = complete || enough_words;
  assign expired = decided_ok && !decision_bits[1] && timed_out;
  assign release_frame = state == WAIT
                         && (tx_down
                             || (bypass_now || head_bypass ? can_send
                                 : decided && decision_bits[0] || can_send && (decided || expired)));
  assign next_frame = word_ctrl == CTRL_METADATA && !first_word;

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
        if (capture_valid) state_next = CHECK_SEQ;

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
          if (can_send) begin
            state_next = SEND;
            count_bypassed = 1'b1;
          end
        end else if (decided && decision_bits[0]) begin
          state_next = DROP;
          count_dropped = 1'b1;
        end else if (decided) begin
          if (can_send) state_next = SEND;
        end else if (expired) begin
          // A frame may have waited in the queue longer than the timeout, so the
          // timeout counts only once the scoreboard read shows no decision
          if (can_send) begin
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

  // The scoreboard read is registered once more, because the block RAM has no output
  // register. A read that collides with a write to the same slot is ignored, because
  // block RAM gives no defined result for it.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      state <= FIND_META;
      sequence_ctrl <= '0;
      head_slot <= '0;
      head_stamp <= '0;
      head_bypass <= 1'b0;
      frame_start <= '0;
      first_word <= 1'b0;
      trailers_taken <= '0;
      read_ok <= 1'b0;
      decided_ok <= 1'b0;
      decision_bits <= '0;
      timed_out <= 1'b0;
      enough_words <= 1'b0;
      complete <= 1'b0;
    end else begin
      state <= state_next;
      if (state == FIND_META && word_valid && word_ctrl == CTRL_METADATA) begin
        head_stamp <= word[47:32];
        head_bypass <= word[0];
        frame_start <= word_ptr;
        first_word <= 1'b1;
      end else if (take) begin
        first_word <= 1'b0;
      end
      if (state == FIND_SEQ && capture_valid) begin
        sequence_ctrl <= capture[71:64];
        head_slot <= capture[SLOT_LOG2-1:0];
      end
      if (take && word_ctrl == CTRL_TRAILER) trailers_taken <= trailers_taken + 1'b1;

      read_ok <= (state == CHECK_SEQ || state == WAIT)
                 && !(scoreboard_write_q && scoreboard_index_q == head_slot);
      decided_ok <= read_ok;
      decision_bits <= scoreboard_q;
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
