// Port transmit unit testbench
`timescale 1ps / 1ps

module port_tx_tb;
  import shun_pkg::*;
  import port_tx_pkg::*;

  localparam int PORT = 3;
  localparam int SOURCE = PORT ^ 1;
  localparam int CORE_HALF_PS = 4000;
  localparam int FRAMES = 2048;
  localparam int RING = 1 << 20;
  localparam int WORDS = 1 << 16;
  localparam int QUEUE_CAPACITY_WORDS = HOLD_QUEUE_BYTES / 8;
  localparam int WATERMARK_WORDS = 20;
  localparam int LEVEL_HISTORY = 1 << 20;
  localparam int TIMEOUT_CYCLES = 4096;
  localparam int RELEASE_CYCLES = 6;
  localparam int TX_DELAY = 2000;

  // Frame fates
  localparam int FATE_SEND = 0;
  localparam int FATE_DROP = 1;
  localparam int FATE_CUT = 2;
  localparam int FATE_GONE = 3;
  localparam int FATE_OPTIONAL = 4;

  // Where a reset of the transmitter itself cut a frame
  localparam int PHASE_PREAMBLE = 0;
  localparam int PHASE_EARLY = 1;
  localparam int PHASE_LATE = 2;
  localparam int PHASE_FCS = 3;
  localparam int PHASE_WHOLE = 4;

  // Clock and resets
  logic core_clk = 1'b0;
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // Resets rise after time zero so that asynchronous resets see an edge
  logic core_rst = 1'b0;
  logic tx_stream_rst = 1'b0;
  initial #1000 {core_rst, tx_stream_rst} = 2'b11;
  logic [63:0] in_data = '0;
  logic [7:0] in_ctrl = '0;
  logic in_wr = 1'b0;
  logic in_rdy;
  logic [EPOCH_W-1:0] epoch = 4'd5;
  logic decision_valid = 1'b0;
  decision_t decision = '0;
  logic decision_ready;
  logic local_valid = 1'b0;
  logic [SEQ_W-1:0] local_seq = '0;
  logic keyed_valid = 1'b0;
  logic [SEQ_W-1:0] keyed_seq = '0;
  logic bypass = 1'b0;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic rgmii_txc;
  port_tx_stats_t stats;
  logic unused_report_start;
  logic unused_report_rdy;
  logic unused_report_cut;
  logic unused_report_busy;
  report_merge_events_t unused_report_events;

  port_tx #(.PORT(PORT)) dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .tx_stream_rst(tx_stream_rst),
    .in_data(in_data),
    .in_ctrl(in_ctrl),
    .in_wr(in_wr),
    .in_rdy(in_rdy),
    .epoch(epoch),
    .decision_valid(decision_valid),
    .decision(decision),
    .decision_ready(decision_ready),
    .local_valid(local_valid),
    .local_seq(local_seq),
    .keyed_valid(keyed_valid),
    .keyed_seq(keyed_seq),
    .bypass(bypass),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txc(rgmii_txc),
    .stats(stats),
    .report_ready(1'b0),
    .report_start(unused_report_start),
    .report_data(64'h0),
    .report_ctrl(8'h0),
    .report_wr(1'b0),
    .report_rdy(unused_report_rdy),
    .report_cut(unused_report_cut),
    .report_busy(unused_report_busy),
    .report_events(unused_report_events)
  );

  logic unused_rxc;
  logic unused_rx_ctl;
  logic [3:0] unused_rxd;

  // TX_CTL as the PHY sees it, with the planted fault below
  logic plant_drive = 1'b0;
  wire phy_tx_ctl = rgmii_tx_ctl | plant_drive;

  rgmii_phy phy (
    .rxc(unused_rxc),
    .rx_ctl(unused_rx_ctl),
    .rxd(unused_rxd),
    .txc(rgmii_txc),
    .tx_ctl(phy_tx_ctl),
    .txd(rgmii_txd)
  );

  // Cycle count and the time of cycle zero
  longint cycle = 0;
  longint unsigned cycle_origin = 0;
  always @(posedge core_clk) begin
    if (cycle == 0) cycle_origin = $time;
    cycle <= cycle + 1;
  end

  function automatic longint cycle_at(input longint unsigned time_ps);
    return (longint'(time_ps) - longint'(cycle_origin) + CORE_HALF_PS) / (2 * CORE_HALF_PS);
  endfunction

  // Results
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "reset";

  task automatic fail(input string message);
    test_errors++;
    if (test_errors <= 40) $display("  FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endtask

  // A planted fault, +plant=idle_error, drives TX_EN for one cycle at each
  // reset in the gap, which own_reset_in_gap must catch
  string plant = "";
  initial void'($value$plusargs("plant=%s", plant));

  logic [31:0] random_state = 32'h0BAD_5EED;

  function automatic logic [31:0] random32;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Frames by number
  logic [7:0] frame_ring [RING];
  int frame_start [FRAMES];
  int frame_length [FRAMES];
  int frame_words [FRAMES];
  logic [STATUS_W-1:0] frame_status [FRAMES];
  logic [EPOCH_W-1:0] frame_epoch [FRAMES];
  logic [SEQ_W-1:0] frame_seq [FRAMES];
  int frame_fate [FRAMES];
  logic frame_in_bypass [FRAMES];
  logic frame_own_cut [FRAMES];
  logic frame_unmarked [FRAMES];
  logic frame_keyed [FRAMES];
  logic frame_key_reported [FRAMES];
  int frame_key_word [FRAMES];
  longint frame_header_cycle [FRAMES];
  longint frame_ready_cycle [FRAMES];
  longint frame_trailer_cycle [FRAMES];
  longint frame_decided_cycle [FRAMES];
  longint frame_key_cycle [FRAMES];
  int frames_made = 0;
  int ring_bytes = 0;
  logic [SEQ_W-1:0] next_seq = '0;

  // Words waiting to be written by the source
  logic [71:0] word_queue [WORDS];
  int word_frame [WORDS];
  int word_kind [WORDS];
  int word_spacing [WORDS];
  int word_head = 0;
  int word_tail = 0;

  localparam int KIND_METADATA = 0;
  localparam int KIND_SEQUENCE = 1;
  localparam int KIND_DATA = 2;
  localparam int KIND_TRAILER = 3;

  function automatic void push_word(input logic [7:0] ctrl, input logic [63:0] data, input int frame,
                                    input int kind, input int spacing);
    word_queue[word_tail % WORDS] = {ctrl, data};
    word_frame[word_tail % WORDS] = frame;
    word_kind[word_tail % WORDS] = kind;
    word_spacing[word_tail % WORDS] = spacing;
    word_tail++;
  endfunction

  // Queue a frame as the partner's framer would send it; data words are spaced
  // eight cycles apart at line rate or one cycle apart from a backed-up FIFO
  function automatic int make_frame(input int length, input logic [STATUS_W-1:0] status, input int fate,
                                    input int data_spacing, input logic unmarked_last);
    int f;
    int slot;
    int words;
    logic [63:0] word;
    f = frames_made;
    slot = f % FRAMES;
    frames_made++;
    frame_start[slot] = ring_bytes;
    frame_length[slot] = length;
    frame_status[slot] = status;
    frame_epoch[slot] = epoch;
    frame_seq[slot] = next_seq;
    frame_fate[slot] = fate;
    frame_in_bypass[slot] = 1'b0;
    frame_own_cut[slot] = 1'b0;
    frame_unmarked[slot] = unmarked_last;
    frame_keyed[slot] = 1'b1;
    frame_key_reported[slot] = 1'b0;
    frame_header_cycle[slot] = -1;
    frame_ready_cycle[slot] = -1;
    frame_trailer_cycle[slot] = -1;
    frame_decided_cycle[slot] = -1;
    frame_key_cycle[slot] = -1;
    next_seq++;
    for (int i = 0; i < length; i++) frame_ring[(ring_bytes + i) % RING] = random32() >> 24;
    if (length >= 12) begin
      frame_ring[(ring_bytes + 10) % RING] = f[15:8];
      frame_ring[(ring_bytes + 11) % RING] = f[7:0];
    end
    ring_bytes += length;
    words = (length + 7) / 8;
    frame_words[slot] = words + 3;

    // End the key at frame byte 29, 33 or 37 (IPv4 untagged, behind one tag, behind two). A
    // frame shorter than that has its key reported after its last data word, still before the
    // trailer that lets it go.
    frame_key_word[slot] = (f % 3 == 0 ? 29 : f % 3 == 1 ? 33 : 37) / 8;
    if (frame_key_word[slot] > words - 1) frame_key_word[slot] = words - 1;

    push_word(CTRL_METADATA, {16'(1 << PORT), 16'h0, 16'(SOURCE), 16'h0}, f, KIND_METADATA, data_spacing * 2);
    push_word(CTRL_SEQUENCE, {32'(f * 7), 11'h0, 1'b0, frame_epoch[slot], 4'h0, frame_seq[slot]}, f,
              KIND_SEQUENCE, 1);
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int lane = 0; lane < 8; lane++)
        if (8 * w + lane < length)
          word[63 - 8 * lane -: 8] = frame_ring[(frame_start[slot] + 8 * w + lane) % RING];
      if (w == words - 1 && !unmarked_last)
        push_word(8'h80 >> (length - 8 * w - 1), word, f, KIND_DATA, data_spacing);
      else
        push_word(CTRL_DATA, word, f, KIND_DATA, data_spacing);
    end
    push_word(CTRL_TRAILER, {27'h0, status, 16'(words), 16'(length)}, f, KIND_TRAILER, 1);
    return f;
  endfunction

  // Key reports, driven in the cycle after the edge that took the word ending the key, so that
  // the queue sees them two edges after that word as it would from the parser
  longint key_report_cycle[$];
  logic [SEQ_W-1:0] key_report_seq[$];

  always @(posedge core_clk) begin
    keyed_valid <= 1'b0;
    if (tx_stream_rst) begin
      key_report_cycle.delete();
      key_report_seq.delete();
    end else if (key_report_cycle.size() > 0 && key_report_cycle[0] == cycle) begin
      keyed_valid <= 1'b1;
      keyed_seq <= key_report_seq[0];
      void'(key_report_cycle.pop_front());
      void'(key_report_seq.pop_front());
    end
  end

  // Source: writes when rdy was high at the previous edge, as a sender with a
  // registered rdy may
  logic source_enable = 1'b1;
  int since_write = 0;
  int writing_word = -1;
  int data_count [FRAMES];

  always @(posedge core_clk) begin
    // Record the word taken at this edge
    if (in_wr && writing_word >= 0) begin
      int f;
      int slot;
      f = word_frame[writing_word % WORDS];
      slot = f % FRAMES;
      case (word_kind[writing_word % WORDS])
        KIND_SEQUENCE: begin
          frame_header_cycle[slot] = cycle;
          frame_in_bypass[slot] = bypass;
          data_count[slot] = 0;
        end
        KIND_DATA: begin
          data_count[slot]++;
          if (frame_keyed[slot] && data_count[slot] == frame_key_word[slot] + 1) begin
            key_report_cycle.push_back(cycle + 1);
            key_report_seq.push_back(frame_seq[slot]);
            frame_key_reported[slot] = 1'b1;
            frame_key_cycle[slot] = cycle + 2;
          end
          if (data_count[slot] == 8) frame_ready_cycle[slot] = cycle;
        end
        KIND_TRAILER: begin
          frame_trailer_cycle[slot] = cycle;
          if (frame_ready_cycle[slot] < 0) frame_ready_cycle[slot] = cycle;
        end
        default: ;
      endcase
      if (tx_stream_rst) fail("source wrote while the stream was in reset");
    end

    since_write++;
    in_wr <= 1'b0;
    writing_word = -1;
    if (source_enable && !tx_stream_rst && word_head < word_tail && in_rdy === 1'b1
        && since_write >= word_spacing[word_head % WORDS]) begin
      in_wr <= 1'b1;
      {in_ctrl, in_data} <= word_queue[word_head % WORDS];
      writing_word = word_head;
      word_head++;
      since_write = 1;
    end
  end

  // Write the next word in the first cycle after a reset ends, if rdy is up by then
  task automatic first_cycle_write(input string which);
    #1;
    if (in_rdy === 1'b1 && word_head < word_tail) begin
      in_wr = 1'b1;
      {in_ctrl, in_data} = word_queue[word_head % WORDS];
      writing_word = word_head;
      word_head++;
      since_write = 1;
      $display("  first cycle after the %s reset: word written", which);
    end else begin
      $display("  note: in_rdy low in the first cycle after the %s reset", which);
    end
  endtask

  // Decisions in the order given, each presented once its frame's header is in and held until
  // taken. The lookup request of a frame with a key leaves after the key report, so its
  // decision is presented only after the queue has seen that report.
  logic [EPOCH_W+SEQ_W:0] decision_queue [FRAMES];
  int decision_frame [FRAMES];
  int decision_delay [FRAMES];
  int decision_head = 0;
  int decision_tail = 0;
  int presented = -1;
  int decisions_taken_in_reset = 0;

  task automatic push_decision(input int f, input logic drop, input int delay);
    decision_queue[decision_tail % FRAMES] = {frame_epoch[f % FRAMES], frame_seq[f % FRAMES], drop};
    decision_frame[decision_tail % FRAMES] = f;
    decision_delay[decision_tail % FRAMES] = delay;
    decision_tail++;
  endtask

  // A decision with a chosen epoch and number, presented after frame f's header
  task automatic push_raw_decision(input int f, input logic [EPOCH_W-1:0] raw_epoch,
                                   input logic [SEQ_W-1:0] raw_seq, input logic drop, input int delay);
    decision_queue[decision_tail % FRAMES] = {raw_epoch, raw_seq, drop};
    decision_frame[decision_tail % FRAMES] = -1 - f;
    decision_delay[decision_tail % FRAMES] = delay;
    decision_tail++;
  endtask

  function automatic int anchor_frame(input int entry);
    int f;
    f = decision_frame[entry % FRAMES];
    return f < 0 ? -1 - f : f;
  endfunction

  always @(posedge core_clk) begin
    int f;
    if (decision_valid && decision_ready === 1'b1) begin
      if (tx_stream_rst) decisions_taken_in_reset++;
      f = decision_frame[presented % FRAMES];
      if (f >= 0 && !decision_queue[presented % FRAMES][0]) frame_decided_cycle[f % FRAMES] = cycle;
      decision_valid <= 1'b0;
      presented = -1;
    end
    if (presented < 0 && decision_head < decision_tail) begin
      f = anchor_frame(decision_head);
      if (frame_header_cycle[f % FRAMES] >= 0
          && cycle >= frame_header_cycle[f % FRAMES] + decision_delay[decision_head % FRAMES]
          && !(frame_keyed[f % FRAMES] && (frame_key_cycle[f % FRAMES] < 0 || cycle < frame_key_cycle[f % FRAMES]))) begin
        presented = decision_head;
        decision_head++;
        decision_valid <= 1'b1;
        decision <= decision_queue[presented % FRAMES];
      end
    end
  end

  // Local passes, one strobe each
  int local_frame [FRAMES];
  int local_delay [FRAMES];
  int local_head = 0;
  int local_tail = 0;

  // A frame given a local pass has no key, so it must be named before its key word is sent
  task automatic mark_keyless(input int f);
    if (frame_key_reported[f % FRAMES]) fail($sformatf("frame %0d given a local pass after its key report", f));
    frame_keyed[f % FRAMES] = 1'b0;
  endtask

  task automatic push_local(input int f, input int delay);
    mark_keyless(f);
    local_frame[local_tail % FRAMES] = f;
    local_delay[local_tail % FRAMES] = delay;
    local_tail++;
  endtask

  always @(posedge core_clk) begin
    int f;
    local_valid <= 1'b0;
    if (local_head < local_tail) begin
      f = local_frame[local_head % FRAMES];
      if (frame_header_cycle[f % FRAMES] >= 0
          && cycle >= frame_header_cycle[f % FRAMES] + local_delay[local_head % FRAMES]) begin
        local_valid <= 1'b1;
        local_seq <= frame_seq[f % FRAMES];
        frame_decided_cycle[f % FRAMES] = cycle + 1;
        local_head++;
      end
    end
  end

  // Nothing may be taken while the stream is in reset
  int rdy_in_reset = 0;
  always @(posedge core_clk)
    if (tx_stream_rst && (in_rdy === 1'b1 || decision_ready === 1'b1)) rdy_in_reset++;

  // Transmit pins quiet while the transmitter is in reset, looked at between
  // clock edges. A frame that the reset cuts may end with its error byte in the
  // reset's second cycle, after the MAC's output register and the pad register,
  // so the pins are checked from the third.
  int transmit_in_reset = 0;
  int reset_cycles = 0;
  always @(posedge core_clk) reset_cycles <= core_rst ? reset_cycles + 1 : 0;
  always @(core_clk) begin
    #(CORE_HALF_PS / 2);
    if (core_rst && reset_cycles >= 3 && rgmii_tx_ctl !== 1'b0) transmit_in_reset++;
  end

  // Check decoded frames against the frames that must leave, in order
  int phy_checked = 0;
  int expect_next = 0;

  // Frames released by bypass need no decision
  logic bypass_seen [FRAMES];
  always @(posedge core_clk)
    if (bypass)
      for (int f = expect_next; f < frames_made; f++) bypass_seen[f % FRAMES] = 1'b1;

  // Words taken by the queue
  int taken_total = 0;
  int taken_before_fill = 0;
  int seen_before_fill = 0;
  always @(posedge core_clk) if (in_wr && !tx_stream_rst) taken_total++;

  logic check_release_time = 1'b0;
  logic check_shortening = 1'b0;
  int frames_checked = 0;
  int gaps_short = 0;
  int gaps_normal = 0;

  // Level of the hold queue in each cycle, as the MAC sees it
  int level_seen [LEVEL_HISTORY];
  int level_checks = 0;
  always @(posedge core_clk) level_seen[cycle % LEVEL_HISTORY] <= int'(dut.queue_level);

  function automatic bit level_found(input longint first, input longint last, input bit above);
    for (longint c = first; c <= last; c++)
      if (c >= 0 && cycle - c < LEVEL_HISTORY && (level_seen[c % LEVEL_HISTORY] > WATERMARK_WORDS) == above)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bounds on the queue level in words: frames behind f wholly written by cycle c, and
  // every frame from f on whose header was in by cycle c. Frame f - 1 has left the queue
  // for the MAC's buffer before its last byte reaches the pins and the gap begins.
  function automatic int level_low(input int f, input longint c);
    int total;
    total = 0;
    for (int g = f + 1; g < frames_made; g++)
      if ((frame_fate[g % FRAMES] == FATE_SEND || frame_fate[g % FRAMES] == FATE_DROP)
          && frame_trailer_cycle[g % FRAMES] >= 0 && frame_trailer_cycle[g % FRAMES] <= c)
        total += frame_words[g % FRAMES];
    return total;
  endfunction

  function automatic int level_high(input int f, input longint c);
    int total;
    total = 0;
    for (int g = f; g < frames_made; g++)
      if (frame_fate[g % FRAMES] != FATE_GONE && frame_header_cycle[g % FRAMES] >= 0
          && frame_header_cycle[g % FRAMES] <= c)
        total += frame_words[g % FRAMES];
    return total;
  endfunction

  // Frames cut by the transmitter's own reset
  int last_own_cut = -1;
  int own_cut_phases [5];
  int whole_frames = 0;
  int whole_bytes = 0;

  initial for (int phase = 0; phase < 5; phase++) own_cut_phases[phase] = 0;

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_PREAMBLE: return "preamble";
      PHASE_EARLY: return "early data";
      PHASE_LATE: return "late data";
      PHASE_FCS: return "FCS";
      default: return "whole";
    endcase
  endfunction

  // The number in bytes 10 and 11 of a decoded frame, or -1 when the frame is
  // shorter or a reset's error byte stands in either place
  function automatic int decoded_number(input int decoded);
    if (phy.frame_length(decoded) < 12 || phy.frame_byte_error(decoded, 10) !== 1'b0
        || phy.frame_byte_error(decoded, 11) !== 1'b0)
      return -1;
    return {phy.frame_byte(decoded, 10), phy.frame_byte(decoded, 11)};
  endfunction

  // Offset at which a decoded frame repeats the last cut frame, or -1
  function automatic int restart_offset(input int decoded);
    int length;
    int compare;
    logic same;
    if (last_own_cut < 0)
      return -1;
    length = frame_length[last_own_cut % FRAMES];
    compare = phy.frame_length(decoded) < 16 ? phy.frame_length(decoded) : 16;
    if (compare < 4)
      return -1;
    for (int offset = 1; offset + compare <= length; offset++) begin
      same = 1'b1;
      for (int i = 0; i < compare && same; i++)
        same = phy.frame_byte(decoded, i) === frame_ring[(frame_start[last_own_cut % FRAMES] + offset + i) % RING];
      if (same)
        return offset;
    end
    return -1;
  endfunction

  // A frame cut by its own port's reset must end with TX_ER in its last byte.
  // It may still leave whole if the reset came after its last byte.
  task automatic check_own_cut(input int f, input int length);
    int slot;
    int delivered;
    int phase;
    logic last_error;
    slot = f % FRAMES;
    delivered = length;
    for (int i = 0; i < length; i++)
      if (phy.frame_byte_error(phy_checked, i) !== 1'b0) begin
        delivered = i;
        break;
      end
    last_error = length > 0 && phy.frame_byte_error(phy_checked, length - 1) === 1'b1;

    // Classify the cut by the good bytes that came before it
    if (delivered == frame_length[slot] && !last_error)
      phase = PHASE_WHOLE;
    else if (delivered == 0 && phy.frame_preamble(phy_checked) < 7)
      phase = PHASE_PREAMBLE;
    else if (delivered < 64)
      phase = PHASE_EARLY;
    else if (delivered < frame_length[slot] - 4)
      phase = PHASE_LATE;
    else
      phase = PHASE_FCS;
    own_cut_phases[phase]++;
    last_own_cut = f;

    if (phase == PHASE_WHOLE) begin
      $display("  frame %0d of %0d bytes left whole ahead of the reset", f, frame_length[slot]);
      whole_frames++;
      whole_bytes += length;
    end else if (!last_error) begin
      fail($sformatf("frame %0d cut by its own port's reset in its %s, after %0d of %0d bytes and %0d preamble bytes, ended without TX_ER",
                     f, phase_name(phase), delivered, frame_length[slot], phy.frame_preamble(phy_checked)));
    end else begin
      $display("  frame %0d cut in its %s after %0d of %0d bytes, ended with TX_ER (%0d error bytes)", f,
               phase_name(phase), delivered, frame_length[slot], length - delivered);
      for (int i = delivered; i < length; i++)
        if (phy.frame_byte_error(phy_checked, i) !== 1'b1)
          fail($sformatf("frame %0d byte %0d without TX_ER after an error byte", f, i));
    end
  endtask

  task automatic check_output;
    int f;
    int slot;
    int length;
    int gap;
    int last_word_start;
    logic error_before_last;
    logic error_in_last;
    logic error_at_end;
    longint start_cycle;
    longint release_cycle;
    longint previous_frame;
    longint gap_start;
    int low;
    int high;
    logic extra_error_byte;
    logic previous_cut;
    int number;
    previous_frame = -1;
    previous_cut = 1'b0;
    while (phy_checked < phy.frames_seen) begin
      // Find the next frame that must appear, passing over an optional frame
      // when the frame on the pins carries another number
      length = phy.frame_length(phy_checked);
      number = decoded_number(phy_checked);
      while (expect_next < frames_made
             && (frame_fate[expect_next % FRAMES] == FATE_DROP || frame_fate[expect_next % FRAMES] == FATE_GONE
                 || frame_fate[expect_next % FRAMES] == FATE_OPTIONAL && number >= 0
                    && number != int'(expect_next[15:0])))
        expect_next++;
      if (expect_next >= frames_made) begin
        if (restart_offset(phy_checked) > 0)
          fail($sformatf("frame of %0d bytes sent after the reset is frame %0d again from byte %0d", length,
                         last_own_cut, restart_offset(phy_checked)));
        else
          fail($sformatf("frame of %0d bytes sent that was not expected", length));
        phy_checked++;
        continue;
      end
      f = expect_next;
      slot = f % FRAMES;
      if (number >= 0 && frame_length[slot] >= 12 && number != int'(f[15:0])) begin
        if (restart_offset(phy_checked) > 0)
          fail($sformatf("frame %0d expected, frame %0d sent again from byte %0d after the reset", f, last_own_cut,
                         restart_offset(phy_checked)));
        else
          fail($sformatf("frame %0d expected, frame %0d sent", f, number));
        phy_checked++;
        continue;
      end
      frames_checked++;

      // Preamble and bytes; a byte sent with TX_ER carries no data
      if (phy.frame_preamble(phy_checked) != 7 && !(frame_own_cut[slot] && length <= 1))
        fail($sformatf("frame %0d preamble of %0d bytes", f, phy.frame_preamble(phy_checked)));
      extra_error_byte = length == frame_length[slot] + 1 && phy.frame_byte_error(phy_checked, length - 1) === 1'b1;
      if (frame_fate[slot] == FATE_CUT) begin
        if (length > frame_length[slot] && !extra_error_byte)
          fail($sformatf("cut frame %0d sent with %0d bytes, queued %0d", f, length, frame_length[slot]));
      end else if (length != frame_length[slot] && !(frame_unmarked[slot] && extra_error_byte)) begin
        fail($sformatf("frame %0d sent with %0d bytes, queued %0d", f, length, frame_length[slot]));
      end
      for (int i = 0; i < length && i < frame_length[slot]; i++)
        if (phy.frame_byte_error(phy_checked, i) !== 1'b1
            && phy.frame_byte(phy_checked, i) !== frame_ring[(frame_start[slot] + i) % RING]) begin
          fail($sformatf("frame %0d byte %0d is %h, queued %h", f, i, phy.frame_byte(phy_checked, i),
                         frame_ring[(frame_start[slot] + i) % RING]));
          break;
        end

      // TX_ER only in the last word, and only for a bad trailer or a cut frame.
      // A last word without its end mark is known to be last only at the
      // trailer, so TX_ER may come in one byte after it.
      last_word_start = 8 * ((frame_length[slot] - 1) / 8);
      error_before_last = 1'b0;
      error_in_last = 1'b0;
      error_at_end = 1'b0;
      for (int i = 0; i < length; i++) begin
        if (phy.frame_byte_error(phy_checked, i) !== 1'b0) begin
          if (i < last_word_start) error_before_last = 1'b1;
          else error_in_last = 1'b1;
          if (i >= length - 8) error_at_end = 1'b1;
        end
      end
      if (frame_own_cut[slot]) begin
        check_own_cut(f, length);
      end else if (frame_fate[slot] == FATE_CUT) begin
        if (length >= frame_length[slot] && !extra_error_byte) fail($sformatf("frame %0d was not cut", f));
        if (!error_at_end) fail($sformatf("frame %0d cut short at %0d bytes without TX_ER", f, length));
      end else if (frame_status[slot] != '0) begin
        if (!error_in_last) fail($sformatf("frame %0d with status %b sent without TX_ER", f, frame_status[slot]));
        if (error_before_last) fail($sformatf("frame %0d has TX_ER before its last word", f));
      end else if (error_in_last || error_before_last) begin
        fail($sformatf("frame %0d with a good trailer sent with TX_ER", f));
      end

      // Released only once decided and 64 bytes or the whole frame are queued
      start_cycle = cycle_at(phy.frame_time(phy_checked) - 64'(TX_DELAY) - CORE_HALF_PS);
      release_cycle = frame_ready_cycle[slot];
      if (!frame_in_bypass[slot] && !bypass_seen[slot]) begin
        if (frame_decided_cycle[slot] < 0) fail($sformatf("frame %0d sent without a decision", f));
        else if (frame_decided_cycle[slot] > release_cycle) release_cycle = frame_decided_cycle[slot];
      end
      if (frame_ready_cycle[slot] < 0) fail($sformatf("frame %0d sent before 64 bytes were queued", f));
      else if (start_cycle <= release_cycle)
        fail($sformatf("frame %0d started at cycle %0d, released at %0d", f, start_cycle, release_cycle));
      else if (check_release_time && start_cycle - release_cycle > RELEASE_CYCLES)
        fail($sformatf("frame %0d started %0d cycles after its release, budget %0d", f,
                       start_cycle - release_cycle, RELEASE_CYCLES));

      // Inter-frame gap, shortened only while more than the watermark is queued
      gap = phy.frame_gap(phy_checked);
      gap_start = start_cycle - gap;
      low = level_low(f, gap_start);
      high = level_high(f, start_cycle);
      if (gap < 8) fail($sformatf("gap of %0d bytes before frame %0d", gap, f));
      if (previous_cut && gap < 12) fail($sformatf("gap of %0d bytes after a cut frame before frame %0d", gap, f));
      // A dropped frame ahead may hold the queue while it is discarded
      if (previous_frame >= 0 && previous_frame == f - 1 && !previous_cut) begin
        if (check_shortening && low > WATERMARK_WORDS + 2 && release_cycle + 16 < gap_start) begin
          if (gap > 11) fail($sformatf("gap of %0d bytes before frame %0d with at least %0d words queued", gap,
                                       f, low));
          gaps_short++;
        end else if (high < WATERMARK_WORDS - 2) begin
          if (gap < 12) fail($sformatf("gap of %0d bytes before frame %0d with at most %0d words queued", gap,
                                       f, high));
          if (release_cycle + 16 < gap_start && gap != 12)
            fail($sformatf("gap of %0d bytes before frame %0d, released long before", gap, f));
          gaps_normal++;
        end

        // Compare a short gap, or a full gap after an early release, with the level seen in the gap
        if (gap < 12 && !level_found(gap_start - 4, start_cycle, 1'b1))
          fail($sformatf("gap of %0d bytes before frame %0d, but the level never passed %0d words in it", gap, f,
                         WATERMARK_WORDS));
        if (gap == 12 && release_cycle + 16 < gap_start && !level_found(gap_start + 4, start_cycle, 1'b0))
          fail($sformatf("gap of 12 bytes before frame %0d, but the level stayed above %0d words in it", f,
                         WATERMARK_WORDS));
        if (gap < 12 || release_cycle + 16 < gap_start) level_checks++;
      end
      if (frame_fate[slot] != FATE_CUT) begin
        whole_frames++;
        whole_bytes += length;
      end
      previous_cut = frame_own_cut[slot];
      previous_frame = f;
      expect_next++;
      phy_checked++;
    end
  endtask

  // Wait for the source and decisions to finish and the pins to go quiet
  task automatic wait_quiet(input int quiet_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < 200_000) begin
      @(posedge core_clk);
      waited++;
      quiet = (word_head < word_tail || phy.transmitting() || decision_valid
               || (decision_head < decision_tail) || local_head < local_tail) ? 0 : quiet + 1;
    end
    if (quiet < quiet_cycles) begin
      fail($sformatf("still busy after %0d cycles: %0d words, %0d decisions and %0d local passes unsent",
                     waited, word_tail - word_head, decision_tail - decision_head, local_tail - local_head));
      word_head = word_tail;
      decision_head = decision_tail;
      local_head = local_tail;
      decision_valid <= 1'b0;
      presented = -1;
    end
  endtask

  // Wait until frame f has been on the pins for a number of cycles
  task automatic wait_for(input int f, input int cycles);
    int waited;
    waited = 0;
    while (!(phy.transmitting() && phy.bytes_in_frame >= 12
             && {phy.frame_byte(phy.frames_seen, 10), phy.frame_byte(phy.frames_seen, 11)} == f[15:0])
           && waited < 50_000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 50_000) fail($sformatf("frame %0d never started", f));
    repeat (cycles) @(posedge core_clk);
  endtask

  port_tx_stats_t stats_before;

  task automatic test_begin(input string name);
    test_name = name;
    test_errors = 0;
    stats_before = stats;
    $display("test %s", name);
  endtask

  task automatic expect_stat(input string name, input logic [31:0] count_now, input logic [31:0] count_before,
                             input int delta);
    if (count_now - count_before != 32'(delta))
      fail($sformatf("%s counted %0d, expected %0d", name, count_now - count_before, delta));
  endtask

  task automatic test_end;
    wait_quiet(300);
    check_output();
    for (int f = expect_next; f < frames_made; f++)
      if (frame_fate[f % FRAMES] == FATE_SEND || frame_fate[f % FRAMES] == FATE_CUT)
        fail($sformatf("frame %0d never left", f));
    expect_next = frames_made;
    if (rdy_in_reset != 0) fail($sformatf("in_rdy or decision_ready high in %0d cycles of stream reset", rdy_in_reset));
    if (decisions_taken_in_reset != 0) fail("decision taken in stream reset");
    if (transmit_in_reset != 0) fail($sformatf("transmitting in %0d cycles of transmitter reset", transmit_in_reset));
    if (phy.timing_errors != 0) fail($sformatf("%0d setup or hold errors at the PHY", phy.timing_errors));
    if (phy.carrier_errors != 0) fail($sformatf("TX_ER outside a frame %0d times", phy.carrier_errors));
    if (phy.unknown_control != 0) fail($sformatf("TX_CTL unknown in %0d byte times", phy.unknown_control));
    rdy_in_reset = 0;
    decisions_taken_in_reset = 0;
    transmit_in_reset = 0;
    phy.timing_errors = 0;
    phy.carrier_errors = 0;
    phy.unknown_control = 0;
    check_release_time = 1'b0;
    check_shortening = 1'b0;
    if (test_errors == 0) begin
      tests_passed++;
      $display("  pass %s (%0d frames checked)", test_name, frames_checked);
    end else begin
      tests_failed++;
      $display("  FAIL %s with %0d errors", test_name, test_errors);
      recover();
    end
    frames_checked = 0;
  endtask

  // Reset everything after a failed test so that the next one starts clean
  task automatic recover;
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    tx_stream_rst = 1'b1;
    word_head = word_tail;
    decision_head = decision_tail;
    local_head = local_tail;
    decision_valid <= 1'b0;
    presented = -1;
    repeat (20) @(posedge core_clk);
    #1 core_rst = 1'b0;
    tx_stream_rst = 1'b0;
    epoch = epoch + 1'b1;
    next_seq = '0;
    repeat (300) @(posedge core_clk);
    phy_checked = phy.frames_seen;
    expect_next = frames_made;
    rdy_in_reset = 0;
    transmit_in_reset = 0;
    $display("  recovered with a full reset");
  endtask

  // Stream reset: the source port's epoch steps when it ends, and its numbers restart
  task automatic stream_reset_pulse(input int cycles);
    @(posedge core_clk);
    #1 tx_stream_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1 tx_stream_rst = 1'b0;
    epoch = epoch + 1'b1;
    next_seq = '0;
  endtask

  // Wait until frame f has put a number of bytes after its SFD on the pins, or
  // has started when the number is 0. The line must be quiet before it starts.
  task automatic wait_for_byte(input int f, input int count);
    int waited;
    waited = 0;
    while (!(phy.transmitting() && phy.bytes_in_frame >= count) && waited < 50_000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 50_000) fail($sformatf("frame %0d never reached byte %0d", f, count));
    if (phy.bytes_in_frame >= 12 && {phy.frame_byte(phy.frames_seen, 10), phy.frame_byte(phy.frames_seen, 11)} != f[15:0])
      fail($sformatf("frame %0d awaited, another frame on the pins", f));
  endtask

  // Assert the transmitter's reset at a random point of a cycle, alone or with
  // the source stream's as a core reset does, and release it after an edge
  task automatic own_reset(input int hold_cycles, input logic with_stream);
    #(random_range(1, 2 * CORE_HALF_PS - 2));
    core_rst = 1'b1;
    if (with_stream) begin
      // The source is reset too, so it writes nothing from this edge on
      tx_stream_rst = 1'b1;
      in_wr = 1'b0;
      writing_word = -1;
      word_head = word_tail;
      decision_head = decision_tail;
      local_head = local_tail;
    end
    repeat (hold_cycles) @(posedge core_clk);
    #1 core_rst = 1'b0;
    if (with_stream) begin
      tx_stream_rst = 1'b0;
      epoch = epoch + 1'b1;
      next_seq = '0;
    end
  endtask

  // Cut a frame at a byte on the pins, with two frames queued behind it and
  // one sent after the reset. Behind a reset of the transmitter alone the
  // queued frames may be discarded or leave whole, and a core reset empties the queue.
  task automatic cut_frame_at(input int length, input int at_byte, input int hold_cycles, input logic with_stream);
    int cut;
    int behind;
    wait_quiet(30);
    cut = make_frame(length, '0, FATE_CUT, 1, 1'b0);
    frame_own_cut[cut % FRAMES] = 1'b1;
    push_decision(cut, 1'b0, 2);
    for (int n = 0; n < 2; n++) begin
      behind = make_frame(random_range(60, 200), '0, with_stream ? FATE_GONE : FATE_OPTIONAL, 1, 1'b0);
      push_decision(behind, 1'b0, 2);
    end
    wait_for_byte(cut, at_byte);
    own_reset(hold_cycles, with_stream);
    behind = make_frame(random_range(60, 300), '0, FATE_SEND, 1, 1'b0);
    push_decision(behind, 1'b0, 5);
    wait_quiet(60);
    check_output();
  endtask

  // Sweep the cut over the preamble, early and late data and the FCS, and
  // require a cut in each of them
  task automatic sweep_cuts(input logic with_stream);
    int length;
    int phases_before [5];
    int targets [$];
    for (int phase = 0; phase < 5; phase++) phases_before[phase] = own_cut_phases[phase];
    for (int round = 0; round < 2; round++) begin
      length = random_range(300, 1518);
      targets.delete();
      targets.push_back(0);
      targets.push_back(0);
      targets.push_back(2);
      targets.push_back(10);
      targets.push_back(30);
      targets.push_back(50);
      targets.push_back(length / 2);
      targets.push_back(length - 40);
      for (int back = 12; back >= 1; back--) targets.push_back(length - back);
      foreach (targets[i])
        cut_frame_at(length, targets[i], i % 2 == 0 ? 3 : 40, with_stream);
    end
    $display("  cuts: %0d in the preamble, %0d in early data, %0d in late data, %0d in the FCS, %0d frames whole",
             own_cut_phases[PHASE_PREAMBLE] - phases_before[PHASE_PREAMBLE],
             own_cut_phases[PHASE_EARLY] - phases_before[PHASE_EARLY],
             own_cut_phases[PHASE_LATE] - phases_before[PHASE_LATE],
             own_cut_phases[PHASE_FCS] - phases_before[PHASE_FCS],
             own_cut_phases[PHASE_WHOLE] - phases_before[PHASE_WHOLE]);
    for (int phase = PHASE_PREAMBLE; phase <= PHASE_FCS; phase++)
      if (own_cut_phases[phase] == phases_before[phase])
        fail($sformatf("no cut fell in the %s", phase_name(phase)));
  endtask

  // Reset the transmitter while the line is idle, a number of byte times after
  // the last frame ended on the pins, when no byte of any kind may appear
  logic gap_watch = 1'b0;
  int gap_busy = 0;
  always @(posedge core_clk) if (gap_watch && phy.transmitting()) gap_busy++;

  task automatic reset_in_gap(input int after_bytes, input int hold_cycles, input logic with_stream);
    int seen_before;
    int errors_before;
    int last;
    seen_before = phy.frames_seen;
    last = make_frame(random_range(60, 300), '0, FATE_SEND, 1, 1'b0);
    push_decision(last, 1'b0, 2);
    while (phy.frames_seen == seen_before) @(posedge core_clk);
    repeat (after_bytes) @(posedge core_clk);
    seen_before = phy.frames_seen;
    errors_before = phy.carrier_errors;
    gap_busy = 0;
    gap_watch = 1'b1;
    if (plant == "idle_error") begin
      plant_drive = 1'b1;
      @(posedge core_clk);
      plant_drive = 1'b0;
    end
    own_reset(hold_cycles, with_stream);
    repeat (24) @(posedge core_clk);
    gap_watch = 1'b0;
    if (gap_busy != 0 || phy.frames_seen != seen_before)
      fail($sformatf("a reset %0d byte times into the gap put TX_EN on the idle line for %0d byte times", after_bytes,
                     gap_busy));
    if (phy.carrier_errors != errors_before)
      fail($sformatf("a reset %0d byte times into the gap put TX_ER on the idle line %0d times", after_bytes,
                     phy.carrier_errors - errors_before));
  endtask

  int f;
  int g;
  int order [16];
  int keyless [2];
  logic [STAT_W-1:0] counts_sent;
  logic [STAT_W-1:0] counts_bytes;
  int counts_frames;
  int counts_frame_bytes;
  int level_words;
  longint rdy_fall_cycle;
  logic [STAT_W-1:0] timeouts_before;

  initial begin
    $display("port_tx unit test, port %0d fed from port %0d", PORT, SOURCE);
    for (int i = 0; i < FRAMES; i++) bypass_seen[i] = 1'b0;
    repeat (8) @(posedge core_clk);
    #1 core_rst = 1'b0;
    tx_stream_rst = 1'b0;
    repeat (20) @(posedge core_clk);
    phy.unknown_control = 0;

    // Decisions in order, frames at line rate
    test_begin("in_order");
    for (int n = 0; n < 20; n++) begin
      f = make_frame(n == 0 ? 64 : random_range(60, 1518), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, random_range(20, 200));
    end
    wait_quiet(300);
    expect_stat("sent", stats.sent, stats_before.sent, 20);
    test_end();

    // Frames queued ahead and decided early leave 12 bytes apart below the watermark.
    // Each pair is queued at once, and its second frame is short enough to stay below it.
    test_begin("back_to_back_gap");
    gaps_normal = 0;
    for (int n = 0; n < 12; n++) begin
      source_enable = 1'b0;
      f = make_frame(random_range(64, 120), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, 1);
      f = make_frame(n % 3 == 0 ? 64 : random_range(64, 100), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, 1);
      source_enable = 1'b1;
      wait_quiet(30);
    end
    wait_quiet(300);
    check_output();
    if (gaps_normal < 11) fail($sformatf("only %0d gaps checked", gaps_normal));
    test_end();

    // Decisions out of order, passes and drops mixed
    test_begin("out_of_order_and_drops");
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 16; n++) begin
        order[n] = make_frame(random_range(60, 300), '0, (n % 3 == 1) ? FATE_DROP : FATE_SEND, 1, 1'b0);
      end
      for (int n = 15; n > 0; n--) begin
        int pick;
        int keep;
        pick = random_range(0, n);
        keep = order[n];
        order[n] = order[pick];
        order[pick] = keep;
      end
      for (int n = 0; n < 16; n++)
        push_decision(order[n], frame_fate[order[n] % FRAMES] == FATE_DROP, 40 + 3 * n);
    end
    wait_quiet(300);
    expect_stat("dropped", stats.dropped, stats_before.dropped, 15);
    test_end();

    // A drop decided while its frame is still arriving, then frames behind it
    test_begin("drop_while_arriving");
    for (int n = 0; n < 4; n++) begin
      f = make_frame(random_range(600, 1500), '0, FATE_DROP, 8, 1'b0);
      push_decision(f, 1'b1, random_range(2, 60));
      f = make_frame(random_range(60, 300), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, 10);
    end
    // Two drops in a row, the second decided while it arrives
    for (int n = 0; n < 3; n++) begin
      f = make_frame(500, '0, FATE_DROP, 1, 1'b0);
      push_decision(f, 1'b1, 120);
      f = make_frame(660, '0, FATE_DROP, 8, 1'b0);
      push_decision(f, 1'b1, 200);
      f = make_frame(random_range(60, 300), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, 10);
    end
    wait_quiet(300);
    expect_stat("dropped", stats.dropped, stats_before.dropped, 10);
    test_end();

    // Runs of drops at the head of a backed-up queue
    test_begin("consecutive_drops");
    source_enable = 1'b0;
    f = make_frame(300, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 800);
    for (int run = 1; run <= 4; run++) begin
      for (int n = 0; n < run; n++) begin
        f = make_frame(random_range(100, 700), '0, FATE_DROP, 1, 1'b0);
        push_decision(f, 1'b1, 1);
      end
      f = make_frame(random_range(60, 400), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, 1);
    end
    source_enable = 1'b1;
    wait_quiet(300);
    expect_stat("dropped", stats.dropped, stats_before.dropped, 10);
    test_end();

    // Local passes mixed with lookup decisions
    test_begin("local_passes");
    for (int n = 0; n < 16; n++) begin
      f = make_frame(random_range(60, 400), '0, FATE_SEND, n % 2 ? 1 : 8, 1'b0);
      if (n % 3 == 0) push_local(f, random_range(2, 30));
      else push_decision(f, 1'b0, random_range(20, 120));
    end
    test_end();

    // Stale epochs, repeated decisions and numbers of no queued frame are discarded and counted late
    test_begin("stale_and_late_decisions");
    f = make_frame(300, '0, FATE_SEND, 1, 1'b0);
    push_raw_decision(f, epoch - 1'b1, frame_seq[f % FRAMES], 1'b1, 20);
    push_raw_decision(f, epoch + 1'b1, frame_seq[f % FRAMES], 1'b1, 20);
    push_decision(f, 1'b0, 200);
    push_raw_decision(f, epoch, frame_seq[f % FRAMES], 1'b1, 600);
    g = make_frame(200, '0, FATE_DROP, 1, 1'b0);
    push_decision(g, 1'b1, 100);
    push_raw_decision(g, epoch, frame_seq[g % FRAMES] + 12'd40, 1'b0, 150);
    push_raw_decision(g, epoch, frame_seq[g % FRAMES] - 12'd100, 1'b0, 160);
    wait_quiet(300);
    expect_stat("late", stats.late, stats_before.late, 5);
    expect_stat("dropped", stats.dropped, stats_before.dropped, 1);
    test_end();

    // Cut-through: the release waits for the decision and for 64 bytes or the whole frame
    test_begin("cut_through");
    check_release_time = 1'b1;
    for (int n = 0; n < 6; n++) begin
      // Decision early, long frame at line rate: released at its 64th byte
      f = make_frame(random_range(300, 1518), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, 3);
      wait_quiet(60);
      // Decision late: released on the decision
      f = make_frame(random_range(300, 1518), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, 150);
      wait_quiet(60);
      // Short frame at line rate: released when complete
      f = make_frame(random_range(30, 63), '0, FATE_SEND, 8, 1'b0);
      push_decision(f, 1'b0, 2);
      wait_quiet(60);
      // Local pass early
      f = make_frame(random_range(100, 300), '0, FATE_SEND, 8, 1'b0);
      push_local(f, 1);
      wait_quiet(60);
    end
    test_end();

    // Every receive status bit ends the frame with TX_ER, also when the frame was cut through
    test_begin("tx_er_on_bad_trailer");
    for (int bit_index = 0; bit_index < STATUS_W; bit_index++)
      for (int n = 0; n < 3; n++) begin
        f = make_frame(n == 0 ? random_range(20, 63) : random_range(64, 1200), STATUS_W'(1) << bit_index,
                       FATE_SEND, n == 2 ? 8 : 1, 1'b0);
        push_decision(f, 1'b0, n == 2 ? 2 : 30);
        f = make_frame(random_range(60, 200), '0, FATE_SEND, 1, 1'b0);
        push_decision(f, 1'b0, 30);
      end
    test_end();

    // An aborted frame whose last data word carries no end mark
    test_begin("tx_er_aborted_unmarked");
    for (int n = 0; n < 3; n++) begin
      f = make_frame(8 * random_range(4, 40), STATUS_W'(1) << STATUS_ABORTED, FATE_SEND, n == 0 ? 8 : 1, 1'b1);
      push_decision(f, 1'b0, 30);
      f = make_frame(random_range(60, 200), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, 30);
    end
    test_end();

    // Above the watermark the gap shortens, never below 8 bytes; below it is 12
    test_begin("gap_watermark");
    source_enable = 1'b0;
    for (int n = 0; n < 40; n++) begin
      f = make_frame(n % 4 == 0 ? 64 : random_range(150, 300), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, n == 0 ? 600 : 1);
    end
    gaps_short = 0;
    gaps_normal = 0;
    level_checks = 0;
    check_shortening = 1'b1;
    source_enable = 1'b1;
    wait_quiet(300);

    // Send short frames at half the line rate, which keep the queue below the watermark
    for (int n = 0; n < 8; n++) begin
      f = make_frame(64, '0, FATE_SEND, 16, 1'b0);
      push_decision(f, 1'b0, 1);
    end
    wait_quiet(300);
    check_output();
    expect_stat("timeouts", stats.timeouts, stats_before.timeouts, 0);
    $display("  gap_watermark: %0d gaps above the watermark, %0d below, %0d against the level seen", gaps_short,
             gaps_normal, level_checks);
    if (gaps_short < 10 || gaps_normal < 5) fail("the queue did not pass both ways through the watermark");
    test_end();

    // Bypass releases undecided frames, discards decisions, and keeps earlier drops
    test_begin("bypass");
    f = make_frame(200, '0, FATE_DROP, 1, 1'b0);
    push_decision(f, 1'b1, 5);

    // Two frames without a key lead the queue, and their local passes come only after bypass
    // has released them, so only the six frames with a key behind them count
    for (int n = 0; n < 2; n++) begin
      keyless[n] = make_frame(random_range(60, 300), '0, FATE_SEND, 1, 1'b0);
      mark_keyless(keyless[n]);
    end
    for (int n = 0; n < 6; n++) f = make_frame(random_range(60, 300), '0, FATE_SEND, 1, 1'b0);
    wait_quiet(50);
    @(posedge core_clk);
    #1 bypass = 1'b1;
    for (int n = 0; n < 2; n++)
      push_local(keyless[n], int'(cycle - frame_header_cycle[keyless[n] % FRAMES]) + 1500);
    for (int n = 0; n < 20; n++) begin
      f = make_frame(random_range(400, 1000), '0, FATE_SEND, 1, 1'b0);
      if (n == 3) push_decision(f, 1'b1, 2);
    end
    // Drop bypass while the last frames are still queued; they started in bypass
    while (word_head < word_tail) @(posedge core_clk);
    @(posedge core_clk);
    #1 bypass = 1'b0;
    f = make_frame(100, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 10);
    wait_quiet(300);
    expect_stat("late", stats.late, stats_before.late, 1);
    expect_stat("dropped", stats.dropped, stats_before.dropped, 1);
    expect_stat("bypassed", stats.bypassed, stats_before.bypassed, 6);
    test_end();

    // Fill the hold queue to its back-pressure point, then drain it. The level
    // is what was taken less what has left the pins.
    test_begin("queue_full_backpressure");
    source_enable = 1'b0;
    for (int n = 0; n < 14; n++) begin
      f = make_frame(1496, '0, FATE_SEND, 1, 1'b0);
      bypass_seen[f % FRAMES] = 1'b1;
    end
    taken_before_fill = taken_total;
    seen_before_fill = phy.frames_seen;
    source_enable = 1'b1;
    rdy_fall_cycle = -1;
    for (int n = 0; n < 3000 && rdy_fall_cycle < 0; n++) begin
      @(posedge core_clk);
      if (!in_rdy) rdy_fall_cycle = cycle;
    end
    repeat (4) @(posedge core_clk);
    level_words = taken_total - taken_before_fill - 190 * (phy.frames_seen - seen_before_fill)
                  - (phy.transmitting() ? 2 + phy.bytes_in_frame / 8 : 0);
    $display("  queue_full_backpressure: about %0d words queued at back-pressure", level_words);
    if (rdy_fall_cycle < 0) fail("in_rdy never fell with the queue full");
    // Allow for words already read into the transmit MAC
    if (level_words > QUEUE_CAPACITY_WORDS + 16) fail($sformatf("%0d words queued in a queue of %0d", level_words,
                                                           QUEUE_CAPACITY_WORDS));
    if (level_words < QUEUE_CAPACITY_WORDS - 16)
      fail($sformatf("back-pressure with only %0d of %0d words queued", level_words, QUEUE_CAPACITY_WORDS));
    for (int n = frames_made - 14; n < frames_made; n++) push_decision(n, 1'b0, 1);
    test_end();

    // Source faster than the line for a long burst, every frame decided at once
    test_begin("sustained_backpressure");
    for (int n = 0; n < 16; n++) begin
      f = make_frame(random_range(1000, 2048), '0, FATE_SEND, 1, 1'b0);
      push_decision(f, 1'b0, 1);
    end
    wait_quiet(300);
    expect_stat("timeouts", stats.timeouts, stats_before.timeouts, 0);
    test_end();

    // A frame left without a decision is counted as a timeout after 4,096 cycles
    test_begin("decision_timeout");
    timeouts_before = stats.timeouts;
    f = make_frame(100, '0, FATE_SEND, 1, 1'b0);
    while (frame_header_cycle[f % FRAMES] < 0) @(posedge core_clk);
    while (stats.timeouts == timeouts_before && cycle < frame_header_cycle[f % FRAMES] + 2 * TIMEOUT_CYCLES)
      @(posedge core_clk);
    if (stats.timeouts == timeouts_before)
      fail("no timeout counted");
    else if (cycle - frame_header_cycle[f % FRAMES] < TIMEOUT_CYCLES
             || cycle - frame_header_cycle[f % FRAMES] > TIMEOUT_CYCLES + 64)
      fail($sformatf("timeout counted %0d cycles after the frame arrived, expected %0d", cycle -
                     frame_header_cycle[f % FRAMES], TIMEOUT_CYCLES));
    else
      $display("  decision_timeout: counted %0d cycles after the frame arrived", cycle - frame_header_cycle[f % FRAMES]);
    // The fault monitor answers with bypass
    repeat (200) @(posedge core_clk);
    if (phy.frames_seen != phy_checked)
      $display("  note: the frame left at its timeout, before bypass");
    @(posedge core_clk);
    #1 bypass = 1'b1;
    wait_quiet(100);
    @(posedge core_clk);
    #1 bypass = 1'b0;
    test_end();

    // Transmitter in reset: frames reaching the head are discarded and counted
    test_begin("transmitter_reset");
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    for (int n = 0; n < 8; n++) begin
      f = make_frame(random_range(60, 500), '0, FATE_GONE, 1, 1'b0);
      push_decision(f, 1'b0, 10);
    end
    wait_quiet(200);
    for (int n = 0; n < 20_000 && stats.discarded - stats_before.discarded < 8; n++) @(posedge core_clk);
    expect_stat("discarded", stats.discarded, stats_before.discarded, 8);
    // Access in the first cycle after the reset ends
    source_enable = 1'b0;
    f = make_frame(120, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 2);
    @(posedge core_clk);
    #1 core_rst = 1'b0;
    first_cycle_write("transmitter");
    source_enable = 1'b1;
    f = make_frame(64, '0, FATE_SEND, 1, 1'b0);
    push_local(f, 1);
    test_end();

    // Transmitter reset in mid-frame; the next frame leaves whole
    test_begin("transmitter_reset_mid_frame");
    f = make_frame(1500, '0, FATE_CUT, 1, 1'b0);
    frame_own_cut[f % FRAMES] = 1'b1;
    push_decision(f, 1'b0, 5);
    wait_for(f, 400);
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    repeat (30) @(posedge core_clk);
    @(posedge core_clk);
    #1 core_rst = 1'b0;
    f = make_frame(200, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 5);
    test_end();

    // Source stream reset in mid-frame: TX_ER, queue emptied, nothing taken in reset
    test_begin("stream_reset_mid_frame");
    f = make_frame(1500, '0, FATE_CUT, 8, 1'b0);
    push_decision(f, 1'b0, 5);
    for (int n = 0; n < 4; n++) begin
      g = make_frame(80, '0, FATE_GONE, 1, 1'b0);
      push_decision(g, 1'b0, 5);
    end
    wait_for(f, 300);
    // The source's framer is reset with the stream: drop its unsent words
    #1 tx_stream_rst = 1'b1;
    @(posedge core_clk);
    word_head = word_tail;
    decision_head = decision_tail;
    // A stale decision waits at the input across the release
    push_raw_decision(f, epoch, frame_seq[f % FRAMES], 1'b0, 0);
    repeat (40) @(posedge core_clk);
    if (decision_valid !== 1'b1) fail("stale decision not presented in reset");
    source_enable = 1'b0;
    #1 tx_stream_rst = 1'b0;
    epoch = epoch + 1'b1;
    next_seq = '0;
    #1;
    f = make_frame(90, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 1);
    first_cycle_write("stream");
    source_enable = 1'b1;
    wait_quiet(300);
    expect_stat("late", stats.late, stats_before.late, 1);
    test_end();

    // Cut a frame in each phase with the transmitter's own reset
    counts_sent = stats.sent;
    counts_bytes = stats.bytes;
    counts_frames = whole_frames;
    counts_frame_bytes = whole_bytes;
    test_begin("own_reset_cuts_frame");
    sweep_cuts(1'b0);
    test_end();

    // A core reset resets the source stream and the transmitter together
    test_begin("core_reset_cuts_frame");
    sweep_cuts(1'b1);
    test_end();

    // Frames cut by their own port's reset count in neither TX_FRAMES nor TX_BYTES
    test_begin("own_reset_cut_counts");
    expect_stat("sent", stats.sent, counts_sent, whole_frames - counts_frames);
    expect_stat("bytes", stats.bytes, counts_bytes, whole_bytes - counts_frame_bytes);
    test_end();

    // Resets that fall in the inter-frame gap or on a long idle line
    test_begin("own_reset_in_gap");
    for (int n = 0; n < 16; n++)
      reset_in_gap(n, n % 2 == 0 ? 3 : 40, n % 4 == 3);
    wait_quiet(1000);
    own_reset(3, 1'b0);
    f = make_frame(64, '0, FATE_SEND, 1, 1'b0);
    push_decision(f, 1'b0, 2);
    test_end();

    // Random traffic: sizes, pacing, decisions, statuses and drops
    test_begin("random_traffic");
    for (int n = 0; n < 120; n++) begin
      int fate;
      logic [STATUS_W-1:0] status;
      fate = (random32() % 5 == 0) ? FATE_DROP : FATE_SEND;
      status = (random32() % 6 == 0) ? STATUS_W'(1) << random_range(0, STATUS_W - 1) : '0;
      f = make_frame(random_range(20, 1600), status, fate, random32() % 2 ? 8 : 1, 1'b0);
      if (fate == FATE_SEND && random32() % 4 == 0) push_local(f, random_range(1, 100));
      else push_decision(f, fate == FATE_DROP, random_range(1, 300));
    end
    wait_quiet(300);
    expect_stat("timeouts", stats.timeouts, stats_before.timeouts, 0);
    test_end();

    // The hold queue and the MAC check their registered flags in every cycle
    if (dut.queue.check_errors != 0) begin
      $display("  FAIL hold queue flag checks: %0d errors", dut.queue.check_errors);
      tests_failed++;
    end
    if (dut.mac.check_errors != 0) begin
      $display("  FAIL transmit MAC flag checks: %0d errors", dut.mac.check_errors);
      tests_failed++;
    end

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "port_tx unit test failed");
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $display("  FAIL time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "port_tx unit test timed out");
  end

endmodule
