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
  input  logic               keyed_valid,
  input  logic [SEQ_W-1:0]   keyed_seq,
  input  logic               bypass,

  output logic [63:0]        out_data,
  output logic [7:0]         out_ctrl,
  output logic               out_wr,
  input  logic               out_rdy,
  output logic               out_open,
  output logic               out_pending,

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
  logic [DEPTH_LOG2-1:0] read_ptr;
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
    if (memory_enable) memory_q <= memory[read_ptr];

  // Count frames in the queue
  // A frame is ready to be cut through once its first 64 bytes or its trailer are in.
  // Frames become ready in the order they arrive, so the head is ready while more
  // frames have become ready than heads have been passed.
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_late;
  logic frame_added;
  logic frame_released;
  logic [SEQ_W-1:0] newest_seq;
  logic [3:0] frame_words;
  logic frame_ready;
  logic [COUNT_W-1:0] ready_gap;
  logic head_ready;
  logic head_pass;
  logic head_passed;
  logic ready_if_pass;
  logic ready_if_hold;
  logic release_frame;
  logic ready_write;

  assign ready_write = write_en && in_ctrl != CTRL_METADATA && !frame_ready
                       && (frame_words == 4'(RELEASE_WORDS - 1) || in_ctrl == CTRL_TRAILER);

  // Count a frame outstanding from its sequence header to its release. Both steps reach
  // the count register a cycle late and are added back here, to keep the release logic
  // off the counter.
  assign outstanding = outstanding_late + COUNT_W'(frame_added) - COUNT_W'(frame_released);

  // Keep head_ready in a flop so that the release decision needs no compare. The gap
  // counts frames ready less heads passed, and goes below zero for a cycle or two when
  // the head is dropped or discarded before it is ready. A head pass reaches the gap a
  // cycle late, to keep the release logic off the counter. head_ready is read only in the
  // wait state, which never follows a head pass directly.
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
      outstanding_late <= '0;
      frame_added <= 1'b0;
      frame_released <= 1'b0;
      frame_words <= '0;
      frame_ready <= 1'b0;
      ready_gap <= '0;
      head_ready <= 1'b0;
      head_passed <= 1'b0;
      in_rdy <= 1'b0;
      level <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_en);
      took <= take;
      used <= used + PTR_W'(write_en) - PTR_W'(took);
      if (sequence_write) newest_seq <= in_data[SEQ_W-1:0];
      outstanding_late <= outstanding;
      frame_added <= sequence_write;
      frame_released <= release_frame;

      if (write_en && in_ctrl == CTRL_METADATA) begin
        frame_words <= 4'd1;
        frame_ready <= 1'b0;
      end else if (write_en) begin
        if (frame_words != 4'(RELEASE_WORDS)) frame_words <= frame_words + 1'b1;
        if (ready_write) frame_ready <= 1'b1;
      end
      head_passed <= head_pass;
      case ({ready_write, head_passed})
        2'b10: ready_gap <= ready_gap + 1'b1;
        2'b01: ready_gap <= ready_gap - 1'b1;
        default: ready_gap <= ready_gap;
      endcase
      head_ready <= head_passed ? ready_if_pass : ready_if_hold;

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
  // A slot reads 00 from allocation, 01 once the frame's key is reported, 10 for a pass and 11
  // for a drop. The key mark only tells the bypass count that the frame needs a lookup, and it
  // always lands before any lookup decision, because the request leaves key hashing after it.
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
  logic remote_current;
  decision_t remote;
  logic [SEQ_W-1:0] newest_next;
  logic [SEQ_W-1:0] local_distance;
  logic [SEQ_W-1:0] remote_distance;
  logic local_ok;
  logic local_stale;
  logic remote_ok;
  logic local_write;
  logic remote_write;
  logic mark_pending;
  logic remote_late;
  logic local_used;
  logic remote_used;
  logic remote_match;

  // A sequence number is outstanding while its distance below the newest one is less
  // than the count of frames not yet released. The distance is registered a cycle after
  // the decision, against the value newest_seq takes in the next cycle, and the compare
  // is registered once more, so a decision is checked two cycles after it is taken.
  // The compare is then a cycle old, so a local decision may still be taken for the frame
  // released in the cycle before. That slot is dead and is cleared again when it is
  // next allocated, because at most SLOTS - 2 frames are ever outstanding. A lookup decision
  // for the head frame is no longer current in the cycle after its release, so one that did
  // not release the frame is counted late.
  assign newest_next = sequence_write ? in_data[SEQ_W-1:0] : newest_seq;
  assign local_ok = local_checked && local_window && !local_used;
  assign local_stale = local_checked && !local_window && !local_used;
  assign remote_ok = remote_checked && remote_window && remote_current && !bypass_now && !remote_used;
  assign remote_late = remote_checked && !(remote_window && remote_current && !bypass_now)
                       && !remote_used;
  assign decision_ready = alive && !remote_pending;
  assign remote_pending_next = decision_valid && decision_ready
                               || remote_pending && !(remote_write || remote_late || remote_used);

  // Share the write port: allocations and key marks, then local, then lookup decisions.
  // The parser reports a key two cycles after a data word of its frame, so the mark is written
  // before the next sequence header can load the allocation index, and it marks the slot that
  // the index still holds. It never meets an allocation.
  always_comb begin
    scoreboard_write = 1'b0;
    scoreboard_index = allocate_index;
    scoreboard_value = 2'b00;
    local_write = 1'b0;
    remote_write = 1'b0;
    if (allocate || mark_pending) begin
      scoreboard_write = 1'b1;
      scoreboard_value = {1'b0, mark_pending};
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
      mark_pending <= 1'b0;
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
      remote_current <= 1'b0;
      remote <= '0;
      remote_distance <= '0;
    end else begin
      allocate <= sequence_write;
      if (sequence_write) allocate_index <= in_data[SLOT_LOG2-1:0];
      mark_pending <= keyed_valid;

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

      // Take the head frame's decision out in the cycle of its release, away from the window's
      // carry chain
      remote_current <= remote.epoch == epoch && !(release_frame && remote_match);

      // Keep the pending lookup decision with bypass already applied
      remote_live <= remote_pending_next && !bypass;
    end
  end

  // Read pipeline: memory output, a capture register beside the block RAM, then a LUT RAM
  // stage that holds the word the release logic works on and up to four words behind it.
  // The block RAM has no output register and a 4.3 ns clock-to-out, so its output goes
  // straight into a flop with no enable. Reads are issued against credits for the stage,
  // so every word read moves on each cycle.
  // The current word stays in the LUT RAM and only its index steps, so taking a word
  // enables a few pointer and flag flops instead of a 72-bit register. The occupancy, the
  // credit and the tag of the next word (its flags and sequence number) are flops, each
  // loaded from the values that the counts take at the same edge.
  localparam int PREFETCH = 4;
  localparam int STAGE_LOG2 = 3;
  localparam int STAGE = 1 << STAGE_LOG2;

  typedef struct packed {
    logic metadata;
    logic seq_header;
    logic trailer;
    logic [SEQ_W-1:0] seq;
  } tag_t;

  logic memory_valid;
  logic [WORD_W-1:0] capture;
  logic capture_valid;
  tag_t captured;
  logic [WORD_W-1:0] stage_word [STAGE];
  tag_t stage_tag [STAGE];
  logic [STAGE_LOG2-1:0] stage_write;
  logic [STAGE_LOG2-1:0] stage_read;
  logic [STAGE_LOG2-1:0] stage_read_ahead;
  logic [STAGE_LOG2-1:0] word_index;
  logic readable;
  logic [2:0] prefetch_count;
  logic [2:0] in_flight;
  logic credit;
  logic next_valid;
  tag_t next;
  tag_t following;
  logic word_valid;
  logic word_metadata;
  logic word_trailer;
  logic word_valid_next;
  logic word_metadata_next;
  logic word_trailer_next;
  logic [WORD_W-1:0] word;
  logic [7:0] word_ctrl;
  logic advance;

  assign memory_enable = credit;
  assign read_issue = alive && credit && readable;

  assign captured.metadata = capture[71:64] == CTRL_METADATA;
  assign captured.seq_header = capture[71:64] == CTRL_SEQUENCE;
  assign captured.trailer = capture[71:64] == CTRL_TRAILER;
  assign captured.seq = capture[SEQ_W-1:0];

  assign word = stage_word[word_index];
  assign word_ctrl = word[71:64];
  assign following = stage_tag[stage_read_ahead];
  assign advance = next_valid && (!word_valid || take);
  assign word_valid_next = advance || word_valid && !take;
  assign word_metadata_next = advance ? next.metadata : word_metadata;
  assign word_trailer_next = advance ? next.trailer : word_trailer;

  always_ff @(posedge core_clk)
    capture <= memory_q;

  always_ff @(posedge core_clk)
    if (capture_valid) begin
      stage_word[stage_write] <= capture;
      stage_tag[stage_write] <= captured;
    end

  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      read_ptr <= '0;
      read_ptr_ahead <= PTR_W'(1);
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
      stage_write <= '0;
      stage_read <= '0;
      stage_read_ahead <= STAGE_LOG2'(1);
      word_index <= '1;
      readable <= 1'b0;
      prefetch_count <= '0;
      in_flight <= '0;
      credit <= 1'b1;
      next_valid <= 1'b0;
      next <= '0;
    end else begin
      if (read_issue) begin
        // Step from a precomputed pointer to keep the issue off the carry chain
        read_ptr <= read_ptr_ahead[DEPTH_LOG2-1:0];
        read_ptr_ahead <= read_ptr_ahead + 1'b1;
      end
      // A write always leaves a word to read, because the pointers are a bit wider than
      // the queue
      readable <= write_en || (read_issue ? read_ptr_ahead != write_ptr : readable);
      memory_valid <= read_issue;
      capture_valid <= memory_valid;
      if (capture_valid) stage_write <= stage_write + 1'b1;
      if (advance) begin
        word_index <= stage_read;
        stage_read <= stage_read_ahead;
        stage_read_ahead <= stage_read_ahead + 1'b1;
      end

      // Count the words in the stage, being captured or being read against the credit of
      // four. Credit returns with every word that moves on, and runs out when a read
      // brings the count to four.
      prefetch_count <= prefetch_count + 3'(capture_valid) - 3'(advance);
      in_flight <= in_flight + 3'(read_issue) - 3'(advance);
      credit <= advance || credit && !(in_flight == 3'(PREFETCH - 1) && read_issue);
      next_valid <= capture_valid || next_valid && !(prefetch_count == 3'd1 && advance);

      // Load the next word's tag from the stage, or from the capture register when the
      // stage holds nothing behind the word that is moving on
      if (advance ? prefetch_count < 3'd2 : !next_valid) next <= captured;
      else if (advance) next <= following;
    end
  end

  // Release state
  // The metadata word waits as the current word and the sequence header at the head of
  // the stage, so both still go out in front of the frame. A decision for the head frame
  // releases it at once, without waiting for the scoreboard. Bypass and the timeout release
  // the head only with its own slot read in hand, so a drop recorded there holds. The state
  // is one-hot.
  logic finding;
  logic waiting;
  logic sending;
  logic dropping;
  logic to_wait;
  logic [SEQ_W-1:0] head_seq;
  logic [STAMP_W-1:0] head_stamp;
  logic head_bypass;
  logic bypassed;
  logic bypassed_next;
  logic first_word;
  logic first_kept;
  logic open_next;
  logic finding_next;
  logic skip_ready;
  logic meta_ready;
  logic drop_ready;
  logic send_ready;
  logic frame_next;
  logic frame_end;
  logic read_ok;
  logic decided_ok;
  logic [1:0] decision_bits;
  logic fail_open;
  logic local_match;
  logic head_settled;
  logic pass_decided;
  logic drop_decided;
  logic malformed;
  logic open;
  logic abort_pending;
  logic out_ok;
  logic forward;

  // Decide the head frame from flops: a term for each source of a decision, then drop and
  // go, then the release. local_counted is only ever set while local_pending is, so the
  // local term leaves it out. fail_open holds bypass and the timeout in one flop, read only
  // with the slot, so that a release without a decision needs no term of its own.
  // Keep each term as its own net. This is a workaround: with the terms folded together by
  // synthesis, the static placer did not get through strict legalisation of the whole
  // design on seeds 1 and 3 (runs/pnr-hold-queue.md).
  (* keep *) logic local_head;
  (* keep *) logic remote_drop;
  (* keep *) logic remote_pass;
  (* keep *) logic scoreboard_drop;
  (* keep *) logic scoreboard_go;
  (* keep *) logic drop_any;
  (* keep *) logic go_any;

  assign head_slot = head_seq[SLOT_LOG2-1:0];
  assign local_head = local_counted && head_settled && local_match && !local_used;
  assign remote_drop = remote_live && !remote_used && remote_match && remote.drop;
  assign remote_pass = remote_live && !remote_used && remote_match && !remote.drop;
  assign scoreboard_drop = decided_ok && decision_bits[1] && decision_bits[0];
  assign scoreboard_go = decided_ok && (decision_bits[1] ? !decision_bits[0] : fail_open);
  assign drop_any = tx_down || scoreboard_drop || remote_drop;
  assign go_any = scoreboard_go || local_head || remote_pass;
  assign release_frame = waiting && (drop_any || head_ready && go_any);

  // A recorded drop holds in bypass too, because the slot is read before bypass releases;
  // every other frame fails open
  assign drop_decided = scoreboard_drop || remote_drop;
  assign pass_decided = decided_ok && decision_bits[1] && !decision_bits[0] || remote_pass || local_head;

  // A decision that releases the head frame directly is used up there. It is retired a
  // cycle later, which is still before its own check can count it late.
  assign to_wait = meta_ready && next_valid && next.seq_header;
  assign malformed = meta_ready && next_valid && !next.seq_header;
  assign frame_end = frame_next || take && word_trailer;
  assign bypassed_next = bypass || (finding ? word[0] : head_bypass);
  assign head_pass = release_frame || malformed;

  // Take the word: skip to the metadata word, pass or drop a released frame. What each
  // state may take is kept in flops, loaded from the values that the state and the word
  // flags take at the same edge, so only the output handshake is left to decide here.
  assign out_ok = out_rdy && !abort_pending && !source_reset;

  // Show a merge stage whether a frame is open on the output or about to start
  assign out_open = open;
  assign out_pending = send_ready;
  assign take = skip_ready || malformed || drop_ready || send_ready && out_ok;
  assign forward = send_ready && out_ok;

  // Load the take flags state by state. A release leaves the metadata word in place with
  // first_word set, so the flags of a released frame need no word logic; in every other
  // state first_word can only clear.
  assign first_kept = first_word && !take;
  assign open_next = word_valid_next && !(word_metadata_next && !first_kept);
  assign finding_next = finding && !to_wait || (sending || dropping) && frame_end;

  // The scoreboard read is registered once more, because the block RAM has no output
  // register. A read that collides with a write to the same slot is ignored, because
  // block RAM gives no defined result for it.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst) begin
      finding <= 1'b1;
      waiting <= 1'b0;
      sending <= 1'b0;
      dropping <= 1'b0;
      head_seq <= '0;
      head_stamp <= '0;
      head_bypass <= 1'b0;
      bypassed <= 1'b0;
      first_word <= 1'b0;
      word_valid <= 1'b0;
      word_metadata <= 1'b0;
      word_trailer <= 1'b0;
      skip_ready <= 1'b0;
      meta_ready <= 1'b0;
      drop_ready <= 1'b0;
      send_ready <= 1'b0;
      frame_next <= 1'b0;
      local_used <= 1'b0;
      remote_used <= 1'b0;
      local_match <= 1'b0;
      remote_match <= 1'b0;
      head_settled <= 1'b0;
      read_ok <= 1'b0;
      decided_ok <= 1'b0;
      decision_bits <= '0;
      fail_open <= 1'b0;
    end else begin
      finding <= finding_next;
      waiting <= waiting && !release_frame || to_wait;
      sending <= waiting && !drop_any && head_ready && go_any || sending && !frame_end && !tx_down;
      dropping <= waiting && drop_any || (sending && tx_down || dropping) && !frame_end;
      first_word <= release_frame || first_kept;
      word_valid <= word_valid_next;
      word_metadata <= word_metadata_next;
      word_trailer <= word_trailer_next;
      skip_ready <= finding_next && word_valid_next && !word_metadata_next;
      meta_ready <= finding_next && word_valid_next && word_metadata_next;
      drop_ready <= waiting && drop_any || (sending && tx_down || dropping) && !frame_end && open_next;
      send_ready <= waiting && !drop_any && head_ready && go_any
                    || sending && !tx_down && !frame_end && open_next;
      frame_next <= waiting ? !release_frame : word_valid_next && word_metadata_next && !first_kept;
      if (finding) begin
        head_seq <= next.seq;
        head_stamp <= word[47:32];
        head_bypass <= word[0];
      end
      bypassed <= bypassed_next;
      local_used <= release_frame && local_head && !local_write && !local_stale;

      // Match a local decision against the head a cycle after either was loaded, and a
      // lookup decision against the values that both registers take at this edge
      local_match <= local_pending_seq == head_seq;
      head_settled <= waiting;
      remote_match <= (decision_valid && decision_ready ? decision.seq : remote.seq)
                      == (finding ? next.seq : head_seq)
                      && (decision_valid && decision_ready ? decision.epoch : remote.epoch) == epoch;
      remote_used <= release_frame && (remote_drop || remote_pass) && !remote_write && !remote_late;

      read_ok <= waiting && !(scoreboard_write_q && scoreboard_index_q == head_slot);
      decided_ok <= read_ok && waiting;
      decision_bits <= scoreboard_q;
      fail_open <= now - head_stamp >= STAMP_W'(TIMEOUT_CYCLES) || bypassed_next;
    end
  end

  // Output register; ends an open frame with an aborted trailer when the source resets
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
  // Each event is rebuilt a cycle later from flops that record the release and its
  // reason, so no release or take logic reaches the counters' enables. The flops have no
  // reset, so an event is still counted when a port reset follows it at once.
  hold_queue_stats_t counters;
  logic released;
  logic released_down;
  logic released_drop;
  logic released_pass;
  logic released_bypass;
  logic released_arrived;
  logic malformed_seen;
  logic send_cut;
  logic late_seen;
  logic late_drop_seen;
  logic bypass_candidate;
  logic [4:0] bypass_check;
  logic count_dropped;
  logic count_bypassed;
  logic count_timeout;
  logic count_discarded;

  initial begin
    counters = '0;
    {released, released_down, released_drop, released_pass, released_bypass, released_arrived} = '0;
    {malformed_seen, send_cut, late_seen, late_drop_seen} = '0;
  end

  always_ff @(posedge core_clk) begin
    released <= release_frame;
    released_down <= tx_down;
    released_drop <= drop_decided;
    released_pass <= pass_decided;
    released_bypass <= bypassed;
    released_arrived <= head_bypass;
    malformed_seen <= malformed;
    send_cut <= sending && tx_down && !frame_end;
    late_seen <= remote_late;
    late_drop_seen <= remote_late && remote.drop;
  end

  // Count a drop, a timeout or a bypass by the reason that released the frame. A frame
  // whose arrival stamp says that it arrived in bypass was never waiting for a lookup's
  // decision, so its release by bypass is not counted, whenever its local decision comes.
  assign count_dropped = released && !released_down && released_drop;
  assign bypass_candidate = released && !released_down && !released_drop && !released_pass && released_bypass
                            && !released_arrived;

  // Count a bypass release only for a frame whose slot holds its key mark. The slot is read
  // four cycles after the release, which is still the released frame's slot because a frame
  // takes at least three words to send, and which is late enough for a mark reported two
  // cycles after the word that ended the key. The check flops are cleared by a source reset
  // and a release caught by one is not counted.
  always_ff @(posedge core_clk or posedge stream_rst) begin
    if (stream_rst)
      bypass_check <= '0;
    else
      bypass_check <= {bypass_check[3:0], bypass_candidate};
  end

  assign count_bypassed = bypass_check[4] && decision_bits == 2'b01;
  assign count_timeout = released && !released_down && !released_drop && !released_pass && !released_bypass;
  assign count_discarded = released && released_down || malformed_seen || send_cut;

  always_ff @(posedge core_clk) begin
    if (count_dropped) counters.dropped <= counters.dropped + 1'b1;
    if (count_bypassed) counters.bypassed <= counters.bypassed + 1'b1;
    if (count_timeout) counters.timeouts <= counters.timeouts + 1'b1;
    if (count_discarded) counters.discarded <= counters.discarded + 1'b1;
    if (late_seen) counters.late <= counters.late + 1'b1;
    if (late_drop_seen) counters.late_drops <= counters.late_drops + 1'b1;
  end

  assign stats = counters;

  // Check the registered flags against the counts and words they stand for. The check is
  // hidden by translate_off rather than by SYNTHESIS, because the out-of-context run of
  // port_tx reads the design without that define.
  // synthesis translate_off
  int check_errors = 0;
  bit reset_seen;

  // Check from the first port reset on, since the flops are unknown before it
  initial reset_seen = 1'b0;
  always @(posedge stream_rst) reset_seen <= 1'b1;

  // Keep the head's sequence number of the last cycles, the frame of the key mark, what each
  // slot holds and which slots belong to a frame already released
  logic [SEQ_W-1:0] head_history [4];
  logic [SEQ_W-1:0] marked_seq;
  bit [1:0] slot_shadow [SLOTS];
  bit released_shadow [SLOTS];

  always @(posedge core_clk) begin
    head_history[0] <= head_seq;
    marked_seq <= keyed_seq;
    for (int i = 1; i < 4; i++) head_history[i] <= head_history[i - 1];
    if (scoreboard_write_q) slot_shadow[scoreboard_index_q] <= scoreboard_value_q;
    if (release_frame) released_shadow[head_slot] <= 1'b1;
    if (allocate) released_shadow[allocate_index] <= 1'b0;
  end

  // An unknown condition fails too
  task automatic check(input logic holds, input string what);
    if (holds !== 1'b1) begin
      $error("hold_queue: %s", what);
      check_errors++;
    end
  endtask

  always @(posedge core_clk) if (reset_seen && !stream_rst) begin
    check(readable == (PTR_W'(read_ptr_ahead - 1'b1) != write_ptr), "readable disagrees with the pointers");
    check(in_flight == prefetch_count + 3'(memory_valid) + 3'(capture_valid), "in_flight disagrees with the stage");
    check(credit == (in_flight < 3'(PREFETCH)) && prefetch_count <= 3'(PREFETCH), "credit disagrees with the stage");
    check(next_valid == (prefetch_count != '0) && word_index == stage_read - 1'b1
          && stage_read_ahead == stage_read + 1'b1 && stage_write - stage_read == prefetch_count,
          "stage pointers disagree");
    check(!next_valid || next == stage_tag[stage_read], "next word tag disagrees with the stage");
    check(skip_ready == (finding && word_valid && !word_metadata)
          && meta_ready == (finding && word_valid && word_metadata)
          && drop_ready == (dropping && word_valid && !(word_metadata && !first_word))
          && send_ready == (sending && word_valid && !(word_metadata && !first_word))
          && frame_next == (word_valid && word_metadata && !first_word), "take flags disagree with the state");
    check(!(waiting && head_passed), "head_ready read the cycle after a head pass");
    check(!(mark_pending && (allocate || marked_seq != newest_seq)),
          "a key mark met an allocation, or came for a frame other than the newest");
    if (bypass_check[2])
      check(head_seq == head_history[3] && !(scoreboard_write_q && scoreboard_index_q == head_slot),
            "the bypass count read a slot other than the released frame's, or during a write");
    if (release_frame && !drop_any)
      check(slot_shadow[head_slot] != 2'b11, "a frame was let go with a drop recorded in its slot");
    if (remote_write)
      check(!released_shadow[remote.seq[SLOT_LOG2-1:0]], "a lookup decision was taken for a frame already released");
    if (scoreboard_write_q && scoreboard_value_q == 2'b01)
      check(!slot_shadow[scoreboard_index_q][1], "a key mark overwrote a decision");
  end
  // synthesis translate_on

endmodule
