// Hold queue

module hold_queue
  import shun_pkg::*;
  import port_tx_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 4096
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
  logic take;
  logic took;
  logic sequence_write;
  logic [WORD_W-1:0] write_word;

  assign write_en = in_wr && alive && !used[PTR_W-1];
  assign sequence_write = write_en && in_ctrl == CTRL_SEQUENCE;

  // Stamp arrival time and bypass into the metadata length fields, which are zero on the bus
  always_comb begin
    write_word = {in_ctrl, in_data};
    if (in_ctrl == CTRL_METADATA)
      write_word[47:0] = {now, in_data[31:1], bypass_now};
  end

  // Frame storage
  // A slot read while it is written never enters a valid stage, so synthesis adds no
  // collision logic.
  (* no_rw_check *)
  logic [WORD_W-1:0] memory [DEPTH];
  logic [WORD_W-1:0] memory_q;
  logic memory_enable;
  logic read_issue;

  always_ff @(posedge core_clk)
    if (write_en) memory[write_ptr[DEPTH_LOG2-1:0]] <= write_word;

  // Read whenever there is credit; a slot read before it is written is never marked valid
  always_ff @(posedge core_clk)
    if (memory_enable) memory_q <= memory[read_ptr[DEPTH_LOG2-1:0]];

  // Count frames in the queue
  // A frame is ready to be cut through once its first 64 bytes or its trailer are in.
  // Frames become ready in the order they arrive, so the head is ready while more
  // frames have become ready than heads have been passed.
  logic [COUNT_W-1:0] outstanding;
  logic [SEQ_W-1:0] newest_seq;
  logic [3:0] frame_words;
  logic frame_ready;
  logic [COUNT_W-1:0] ready_gap;
  logic head_ready;
  logic head_pass;
  logic ready_if_pass;
  logic ready_if_hold;
  logic release_frame;
  logic ready_write;

  assign ready_write = write_en && in_ctrl != CTRL_METADATA && !frame_ready
                       && (frame_words == 4'(RELEASE_WORDS - 1) || in_ctrl == CTRL_TRAILER);
  // Keep head_ready in a flop so that the release decision needs no compare. The gap
  // counts frames ready less heads passed, and goes below zero for a cycle or two when
  // the head is dropped or discarded before it is ready.
  always_comb begin
    if (ready_write) begin
      ready_if_pass = ready_gap != '0;
      ready_if_hold = ready_gap != '1;
    end else begin
      ready_if_pass = ready_gap != COUNT_W'(1);
      ready_if_hold = ready_gap != '0;
    end
  end

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      write_ptr <= '0;
      used <= '0;
      took <= 1'b0;
      newest_seq <= '0;
      outstanding <= '0;
      frame_words <= '0;
      frame_ready <= 1'b0;
      ready_gap <= '0;
      head_ready <= 1'b0;
      in_rdy <= 1'b0;
      level <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_en);
      took <= take;
      used <= used + PTR_W'(write_en) - PTR_W'(took);
      if (sequence_write) newest_seq <= in_data[SEQ_W-1:0];
      case ({sequence_write, release_frame})
        2'b10: outstanding <= outstanding + 1'b1;
        2'b01: outstanding <= outstanding - 1'b1;
        default: outstanding <= outstanding;
      endcase

      if (write_en && in_ctrl == CTRL_METADATA) begin
        frame_words <= 4'd1;
        frame_ready <= 1'b0;
      end else if (write_en) begin
        if (frame_words != 4'(RELEASE_WORDS)) frame_words <= frame_words + 1'b1;
        if (ready_write) frame_ready <= 1'b1;
      end
      case ({ready_write, head_pass})
        2'b10: ready_gap <= ready_gap + 1'b1;
        2'b01: ready_gap <= ready_gap - 1'b1;
        default: ready_gap <= ready_gap;
      endcase
      head_ready <= head_pass ? ready_if_pass : ready_if_hold;

      // Leave room for two words after this cycle's write, and keep at most SLOTS - 2
      // frames outstanding. A word holds its place until the release logic has taken it,
      // a cycle late, so the queue and its read pipeline together hold DEPTH words.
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
  logic local_counted;
  logic local_checked;
  logic local_window;
  logic [SEQ_W-1:0] local_pending_seq;
  logic remote_pending;
  logic remote_pending_next;
  logic remote_live;
  logic remote_counted;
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
  logic local_used;
  logic remote_used;

  // A sequence number is outstanding while its distance below the newest one is less
  // than the count of frames not yet released. The distance is registered a cycle after
  // the decision, against the value newest_seq takes in the next cycle, and the compare
  // is registered once more, so a decision is checked two cycles after it is taken.
  // The compare is then a cycle old, so a decision may still be taken for the frame
  // released in the cycle before. That slot is dead and is cleared again when it is
  // next allocated, because at most SLOTS - 2 frames are ever outstanding.
  assign newest_next = sequence_write ? in_data[SEQ_W-1:0] : newest_seq;
  assign local_ok = local_checked && local_window && !local_used;
  assign local_stale = local_checked && !local_window && !local_used;
  assign remote_ok = remote_checked && remote_window && remote_epoch_ok && !bypass_now && !remote_used;
  assign remote_late = remote_checked && !(remote_window && remote_epoch_ok && !bypass_now)
                       && !remote_used;
  assign decision_ready = alive && !remote_pending;
  assign remote_pending_next = decision_valid && decision_ready
                               || remote_pending && !(remote_write || remote_late || remote_used);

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

  // Queue local decisions, which can arrive in consecutive cycles; one that finds the
  // queue empty and the check stage free goes straight to the check stage
  localparam int LOCAL_LOG2 = 4;
  localparam int LOCAL_DEPTH = 1 << LOCAL_LOG2;

  logic [SEQ_W-1:0] local_queue [LOCAL_DEPTH];
  logic [LOCAL_LOG2:0] local_write_ptr;
  logic [LOCAL_LOG2:0] local_read_ptr;
  logic [SEQ_W-1:0] local_queue_head;
  logic local_queued;
  logic local_free;
  logic local_from_queue;
  logic local_direct;
  logic local_push;

  assign local_queued = local_write_ptr != local_read_ptr;
  assign local_queue_head = local_queue[local_read_ptr[LOCAL_LOG2-1:0]];
  assign local_free = !local_pending || local_write || local_stale || local_used;
  assign local_from_queue = local_free && local_queued;
  assign local_direct = local_free && !local_queued && local_valid && alive;
  assign local_push = local_valid && alive && !local_direct
                      && (local_write_ptr - local_read_ptr) != (LOCAL_LOG2 + 1)'(LOCAL_DEPTH);

  always_ff @(posedge core_clk)
    if (local_push) local_queue[local_write_ptr[LOCAL_LOG2-1:0]] <= local_seq;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      allocate <= 1'b0;
      allocate_index <= '0;
      local_write_ptr <= '0;
      local_read_ptr <= '0;
      local_pending <= 1'b0;
      local_counted <= 1'b0;
      local_checked <= 1'b0;
      local_window <= 1'b0;
      local_pending_seq <= '0;
      local_distance <= '0;
      remote_pending <= 1'b0;
      remote_live <= 1'b0;
      remote_counted <= 1'b0;
      remote_checked <= 1'b0;
      remote_window <= 1'b0;
      remote_epoch_ok <= 1'b0;
      remote <= '0;
      remote_distance <= '0;
    end else begin
      allocate <= sequence_write;
      if (sequence_write) allocate_index <= in_data[SLOT_LOG2-1:0];

      if (local_push) local_write_ptr <= local_write_ptr + 1'b1;
      if (local_from_queue) local_read_ptr <= local_read_ptr + 1'b1;
      if (local_from_queue || local_direct) begin
        local_pending <= 1'b1;
        local_counted <= 1'b0;
        local_checked <= 1'b0;
        local_pending_seq <= local_from_queue ? local_queue_head : local_seq;
      end else if (local_write || local_stale || local_used) begin
        local_pending <= 1'b0;
        local_counted <= 1'b0;
        local_checked <= 1'b0;
      end else begin
        local_counted <= local_pending;
        local_checked <= local_counted;
      end
      local_distance <= newest_next - local_pending_seq;
      local_window <= SEQ_W'(outstanding) > local_distance;

      if (decision_valid && decision_ready) begin
        remote_pending <= 1'b1;
        remote_counted <= 1'b0;
        remote_checked <= 1'b0;
        remote <= decision;
      end else if (remote_write || remote_late || remote_used) begin
        remote_pending <= 1'b0;
        remote_counted <= 1'b0;
        remote_checked <= 1'b0;
      end else begin
        remote_counted <= remote_pending;
        remote_checked <= remote_counted;
      end
      remote_distance <= newest_next - remote.seq;
      remote_window <= SEQ_W'(outstanding) > remote_distance;
      remote_epoch_ok <= remote.epoch == epoch;

      // Keep the pending lookup decision with bypass already applied
      remote_live <= remote_pending_next && !bypass;
    end
  end

  // Read pipeline: memory output, a capture register beside the block RAM, a prefetch
  // FIFO, then the word register that the release logic works on. The block RAM has no
  // output register and a 4.3 ns clock-to-out, so its output goes straight into a flop
  // with no enable. Reads are issued against credits for the prefetch FIFO, so every
  // word read moves on each cycle and the block RAM enable comes from flops only.
  localparam int PREFETCH_LOG2 = 2;
  localparam int PREFETCH = 1 << PREFETCH_LOG2;

  typedef struct packed {
    logic metadata;
    logic seq_header;
    logic trailer;
    logic [WORD_W-1:0] word;
  } prefetch_t;

  logic memory_valid;
  logic [WORD_W-1:0] capture;
  logic capture_valid;
  prefetch_t captured;
  prefetch_t prefetch [PREFETCH];
  prefetch_t next;
  logic [PREFETCH_LOG2:0] prefetch_write;
  logic [PREFETCH_LOG2:0] prefetch_read;
  logic [PREFETCH_LOG2:0] prefetch_count;
  logic next_valid;
  logic credit;
  logic word_valid;
  logic word_metadata;
  logic word_trailer;
  logic [WORD_W-1:0] word;
  logic [7:0] word_ctrl;
  logic advance;

  assign credit = (PREFETCH_LOG2 + 1)'(prefetch_count) + (PREFETCH_LOG2 + 1)'(memory_valid)
                  + (PREFETCH_LOG2 + 1)'(capture_valid) < (PREFETCH_LOG2 + 1)'(PREFETCH);
  assign memory_enable = credit;
  assign read_issue = alive && credit && read_ptr != write_ptr;

  assign captured.metadata = capture[71:64] == CTRL_METADATA;
  assign captured.seq_header = capture[71:64] == CTRL_SEQUENCE;
  assign captured.trailer = capture[71:64] == CTRL_TRAILER;
  assign captured.word = capture;

  assign prefetch_count = prefetch_write - prefetch_read;
  assign next_valid = prefetch_count != '0;
  assign next = prefetch[prefetch_read[PREFETCH_LOG2-1:0]];
  assign word_ctrl = word[71:64];
  assign advance = next_valid && (!word_valid || take);

  always_ff @(posedge core_clk)
    capture <= memory_q;

  always_ff @(posedge core_clk)
    if (capture_valid) prefetch[prefetch_write[PREFETCH_LOG2-1:0]] <= captured;

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      read_ptr <= '0;
      read_ptr_ahead <= PTR_W'(1);
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
      prefetch_write <= '0;
      prefetch_read <= '0;
      word_valid <= 1'b0;
      word_metadata <= 1'b0;
      word_trailer <= 1'b0;
    end else begin
      if (read_issue) begin
        // Step from a precomputed pointer to keep the issue off the carry chain
        read_ptr <= read_ptr_ahead;
        read_ptr_ahead <= read_ptr_ahead + 1'b1;
      end
      memory_valid <= read_issue;
      capture_valid <= memory_valid;
      if (capture_valid) prefetch_write <= prefetch_write + 1'b1;
      if (advance) prefetch_read <= prefetch_read + 1'b1;
      if (advance) begin
        word_valid <= 1'b1;
        word_metadata <= next.metadata;
        word_trailer <= next.trailer;
      end else if (take) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (advance) word <= next.word;

  // Release state
  // The metadata word waits in the word register and the sequence header at the head of
  // the prefetch FIFO, so both still go out in front of the frame. A decision for the
  // head frame releases it at once, without waiting for the scoreboard.
  typedef enum logic [1:0] {FIND_META, WAIT, SEND, DROP} read_state_t;

  read_state_t state;
  read_state_t state_next;
  logic waiting;
  logic remote_head_drop;
  logic remote_head_pass;
  logic scoreboard_drop;
  logic scoreboard_go;
  logic drop_any;
  logic go_any;
  logic [SEQ_W-1:0] head_seq;
  logic [STAMP_W-1:0] head_stamp;
  logic head_bypass;
  logic bypassed;
  logic first_word;
  logic next_frame;
  logic read_ok;
  logic decided_ok;
  logic [1:0] decision_bits;
  logic decided;
  logic timed_out;
  logic expired;
  logic remote_head;
  logic local_head;
  logic local_match;
  logic remote_match;
  logic head_settled;
  logic pass_decided;
  logic drop_decided;
  logic release_send;
  logic malformed;
  logic out_ok;
  logic forward;
  logic count_dropped;
  logic count_bypassed;
  logic count_timeout;
  logic count_discarded;

  assign head_slot = head_seq[SLOT_LOG2-1:0];
  assign decided = decided_ok && decision_bits[1];
  assign expired = decided_ok && !decision_bits[1] && timed_out;
  assign remote_head = remote_live && !remote_used && remote_match;
  assign drop_decided = decided && decision_bits[0] || remote_head && remote.drop;
  assign pass_decided = decided && !decision_bits[0] || remote_head && !remote.drop || local_head;
  assign release_send = head_ready && (pass_decided || bypassed || expired);

  // Release in three LUT levels from flops. local_counted is only ever set while
  // local_pending is, so the local term leaves it out.
  assign local_head = local_counted && head_settled && local_match && !local_used;
  assign remote_head_drop = remote_head && remote.drop;
  assign remote_head_pass = remote_head && !remote.drop;
  assign scoreboard_drop = decided_ok && decision_bits[1] && decision_bits[0];
  assign scoreboard_go = decided_ok && (decision_bits[1] ? !decision_bits[0] : timed_out);
  assign drop_any = tx_down || scoreboard_drop || remote_head_drop;
  assign go_any = scoreboard_go || local_head || bypassed || remote_head_pass;
  assign release_frame = waiting && (drop_any || head_ready && go_any);

  // A decision that releases the head frame directly is used up there. It is retired a
  // cycle later, which is still before its own check can count it late.
  assign malformed = state == FIND_META && word_valid && word_metadata && next_valid && !next.seq_header;
  assign next_frame = word_metadata && !first_word;
  assign head_pass = release_frame || malformed;

  always_comb begin
    case (state)
      FIND_META: take = word_valid && (!word_metadata || malformed);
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
      // Wait for the metadata word with its sequence header behind it
      FIND_META:
        if (malformed) count_discarded = 1'b1;
        else if (word_valid && word_metadata && next_valid) state_next = WAIT;

      // A recorded drop holds in bypass too; every other frame fails open
      WAIT:
        if (tx_down) begin
          state_next = DROP;
          count_discarded = 1'b1;
        end else if (drop_decided) begin
          state_next = DROP;
          count_dropped = 1'b1;
        end else if (release_send) begin
          state_next = SEND;
          count_bypassed = !pass_decided && bypassed;
          count_timeout = !pass_decided && !bypassed;
        end

      SEND:
        if (word_valid && next_frame) begin
          state_next = FIND_META;
        end else if (take && word_trailer) begin
          state_next = FIND_META;
        end else if (tx_down) begin
          state_next = DROP;
          count_discarded = 1'b1;
        end

      DROP:
        if (word_valid && next_frame) state_next = FIND_META;
        else if (take && word_trailer) state_next = FIND_META;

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
      head_seq <= '0;
      head_stamp <= '0;
      head_bypass <= 1'b0;
      bypassed <= 1'b0;
      waiting <= 1'b0;
      first_word <= 1'b0;
      local_used <= 1'b0;
      remote_used <= 1'b0;
      local_match <= 1'b0;
      remote_match <= 1'b0;
      head_settled <= 1'b0;
      read_ok <= 1'b0;
      decided_ok <= 1'b0;
      decision_bits <= '0;
      timed_out <= 1'b0;
    end else begin
      state <= state_next;
      waiting <= state_next == WAIT;
      if (state == FIND_META) begin
        head_seq <= next.word[SEQ_W-1:0];
        head_stamp <= word[47:32];
        head_bypass <= word[0];
      end
      bypassed <= bypass || (state == FIND_META ? word[0] : head_bypass);
      local_used <= release_frame && local_head && !local_write && !local_stale;

      // Match a local decision against the head a cycle after either was loaded, and a
      // lookup decision against the values that both registers take at this edge
      local_match <= local_pending_seq == head_seq;
      head_settled <= waiting;
      remote_match <= (decision_valid && decision_ready ? decision.seq : remote.seq)
                      == (state == FIND_META ? next.word[SEQ_W-1:0] : head_seq)
                      && (decision_valid && decision_ready ? decision.epoch : remote.epoch) == epoch;
      remote_used <= release_frame && remote_head && !remote_write && !remote_late;
      if (release_frame) first_word <= 1'b1;
      else if (take) first_word <= 1'b0;

      read_ok <= waiting && !(scoreboard_write_q && scoreboard_index_q == head_slot);
      decided_ok <= read_ok && waiting;
      decision_bits <= scoreboard_q;
      timed_out <= now - head_stamp >= STAMP_W'(TIMEOUT_CYCLES);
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
      end else if (forward && (open || word_metadata)) begin
        // Clear the stamp and flag from the metadata length fields
        out_wr <= 1'b1;
        out_ctrl <= word_ctrl;
        out_data <= word_metadata ? {word[63:48], 16'h0, word[31:16], 16'h0} : word[63:0];
        open <= !word_trailer;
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
