// port_tx smoke testbench
`timescale 1ns / 1ps

module port_tx_smoke_tb;
  import shun_pkg::*;
  import port_tx_pkg::*;

  logic [EPOCH_W-1:0] epoch = 4'd3;
  logic bypass = 1'b0;
  logic core_clk = 1'b0;
  // Raise the resets after time zero, so that the hold queue sees the edge that arms its checks
  logic core_rst = 1'b0;
  logic tx_stream_rst = 1'b0;
  initial #1 {core_rst, tx_stream_rst} = 2'b11;

  always #4 core_clk = !core_clk;

  logic [63:0] in_data = '0;
  logic [7:0] in_ctrl = '0;
  logic in_wr = 1'b0;
  logic in_rdy;
  logic decision_valid = 1'b0;
  decision_t decision = '0;
  logic decision_ready;
  logic local_valid = 1'b0;
  logic [SEQ_W-1:0] local_seq = '0;
  logic keyed_valid = 1'b0;
  logic [SEQ_W-1:0] keyed_seq = '0;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic rgmii_txc;
  port_tx_stats_t stats;

  port_tx #(.PORT(1)) dut (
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
    .report_start(),
    .report_data(64'h0),
    .report_ctrl(8'h0),
    .report_wr(1'b0),
    .report_rdy(),
    .report_cut(),
    .report_busy(),
    .report_events()
  );

  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  function automatic logic [7:0] frame_byte(input int seq, input int index);
    return 8'((seq * 7 + index * 13 + 1) & 8'hFF);
  endfunction

  // Push bus driver, called on a falling edge; words go out back to back
  task automatic push_word(input logic [7:0] ctrl, input logic [63:0] data);
    while (!in_rdy) @(negedge core_clk);
    in_wr = 1'b1;
    in_ctrl = ctrl;
    in_data = data;
    @(negedge core_clk);
    in_wr = 1'b0;
  endtask

  // Decision FIFO model
  logic [$bits(decision_t)-1:0] decisions[$];

  initial begin
    logic fire;
    forever begin
      @(negedge core_clk);
      decision_valid = decisions.size() > 0;
      if (decision_valid) decision = decisions[0];
      fire = decision_valid && decision_ready;
      @(posedge core_clk);
      if (fire) void'(decisions.pop_front());
    end
  end

  task automatic local_pass(input int seq);
    @(negedge core_clk);
    local_valid = 1'b1;
    local_seq = SEQ_W'(seq);
    @(negedge core_clk);
    local_valid = 1'b0;
  endtask

  int drops_given = 0;

  task automatic remote(input int seq, input logic [EPOCH_W-1:0] epoch, input logic drop);
    decision_t entry;
    if (drop) drops_given++;
    entry.epoch = epoch;
    entry.seq = SEQ_W'(seq);
    entry.drop = drop;
    decisions.push_back(entry);
  endtask

  // Report a key as the parser does, two cycles after the word that ends it. Called on the
  // falling edge after the edge that took that word.
  task automatic report_key(input int seq);
    fork
      begin
        @(negedge core_clk);
        keyed_valid = 1'b1;
        keyed_seq = SEQ_W'(seq);
        @(negedge core_clk);
        keyed_valid = 1'b0;
      end
    join_none
  endtask

  // Last byte of the source field: IPv4 untagged, behind one tag, and IPv4 or IPv6 behind two
  localparam int NO_KEY = -1;
  localparam int KEY_IPV4 = 29;
  localparam int KEY_ONE_TAG = 33;
  localparam int KEY_TWO_TAGS = 37;

  // Frame on the bus, its words taken so far, counted from the first data word, trailer included,
  // and the edge that took each of them
  int bus_seq = -1;
  int bus_words = 0;
  int bus_edges[$];

  // Push data word n of a frame, or its trailer once n is past the data, and stamp its edge
  task automatic push_frame_word(input int seq, input int length, input logic [STATUS_W-1:0] status,
                                 input int n);
    logic [63:0] data;
    int words;
    int valid;
    words = (length + 7) / 8;
    if (n < words) begin
      valid = length - n * 8 < 8 ? length - n * 8 : 8;
      data = '0;
      for (int lane = 0; lane < valid; lane++)
        data[63 - 8 * lane -: 8] = frame_byte(seq, n * 8 + lane);
      push_word(n == words - 1 ? 8'h80 >> (valid - 1) : CTRL_DATA, data);
    end else begin
      push_word(CTRL_TRAILER, {27'h0, status, 16'(words), 16'(length)});
    end
    bus_edges.push_back(edge_count - 1);
    bus_words++;
  endtask

  // Send one frame on the push bus from a falling edge: metadata, sequence header, data, trailer.
  // A frame can be paced at line rate, or stopped after some data words without its trailer.
  // A frame with a key has it reported after the data word that holds byte key_end.
  task automatic send_words(input int seq, input int length, input logic [STATUS_W-1:0] status,
                            input int key_end, input int spacing, input int stop_after);
    int words;
    words = (length + 7) / 8;
    push_word(CTRL_METADATA, {16'h0002, 16'h0000, 16'h0000, 16'h0000});
    push_word(CTRL_SEQUENCE, {32'h0000_1000 + 32'(seq), 11'h0, 1'b0, epoch, 4'h0, 12'(seq)});
    bus_seq = seq;
    bus_words = 0;
    bus_edges.delete();
    for (int word = 0; word < words; word++) begin
      if (stop_after >= 0 && word >= stop_after) return;
      push_frame_word(seq, length, status, word);
      if (key_end != NO_KEY && word == key_end / 8) report_key(seq);
      repeat (spacing) @(negedge core_clk);
    end
    push_frame_word(seq, length, status, words);
  endtask

  // Send the rest of a frame that send_words stopped, from data word first on, back to back
  task automatic send_rest(input int seq, input int length, input int first);
    for (int word = first; word <= (length + 7) / 8; word++) push_frame_word(seq, length, '0, word);
  endtask

  // Return at the falling edge before edge n, where a value set is taken at edge n
  task automatic before_edge(input int n);
    while (edge_count < n) @(negedge core_clk);
  endtask

  task automatic send_frame_paced(input int seq, input int length, input logic [STATUS_W-1:0] status,
                                  input int key_end, input int spacing, input int stop_after);
    @(negedge core_clk);
    send_words(seq, length, status, key_end, spacing, stop_after);
  endtask

  task automatic send_frame(input int seq, input int length, input logic [STATUS_W-1:0] status,
                            input int key_end);
    send_frame_paced(seq, length, status, key_end, 0, -1);
  endtask

  // Wait for the falling edge after the edge that took word n of frame seq
  task automatic after_word(input int seq, input int n);
    wait (bus_seq == seq && bus_words >= n);
  endtask

  // RGMII monitor: low nibble and TX_EN on the rising half, high nibble and TX_EN ^ TX_ER on the falling half
  localparam int CUT = -2;

  int expected_seq[$];
  int expected_length[$];
  int expected_error_from[$];
  logic [7:0] wire_bytes[$];
  logic wire_errors[$];
  logic [3:0] rise_nibble;
  logic rise_ctl;
  logic in_frame = 1'b0;
  int gap = 100;
  int min_gap = 12;
  int gaps[$];
  int frames_seen = 0;

  always @(posedge core_clk) begin
    #2;
    rise_nibble = rgmii_txd;
    rise_ctl = rgmii_tx_ctl;
    if (rgmii_txc !== 1'b1) fail("TXC is not high in the rising half");
  end

  always @(negedge core_clk) begin
    logic [7:0] value;
    logic enable;
    logic error;
    #2;
    if (rgmii_txc !== 1'b0) fail("TXC is not low in the falling half");
    value = {rgmii_txd, rise_nibble};
    enable = rise_ctl;
    error = rgmii_tx_ctl ^ rise_ctl;
    if (enable === 1'b1) begin
      if (!in_frame && gap < min_gap) fail($sformatf("inter-frame gap of %0d bytes", gap));
      if (!in_frame && gap < 100) begin
        $display("port_tx_smoke: gap of %0d bytes before the next frame", gap);
        gaps.push_back(gap);
      end
      in_frame = 1'b1;
      wire_bytes.push_back(value);
      wire_errors.push_back(error);
    end else if (enable === 1'b0) begin
      if (error === 1'b1) fail("TX_ER outside a frame");
      if (in_frame) check_frame();
      if (in_frame) gap = 0;
      in_frame = 1'b0;
      gap++;
    end else if (!core_rst) begin
      fail("TX_CTL is unknown");
    end
  end

  task automatic check_frame();
    int seq;
    int length;
    int error_from;
    frames_seen++;
    if (expected_seq.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes on the wire", wire_bytes.size()));
    end else begin
      seq = expected_seq.pop_front();
      length = expected_length.pop_front();
      error_from = expected_error_from.pop_front();
      $display("port_tx_smoke: frame seq %0d on the wire, %0d bytes after the SFD",
               seq, wire_bytes.size() - 8);
      // A cut frame is a prefix of the frame whose final word is sent with TX_ER
      if (error_from == CUT) begin
        if (wire_bytes.size() < 10 || wire_bytes.size() >= length + 8)
          fail($sformatf("seq %0d: cut frame of %0d bytes on the wire", seq, wire_bytes.size()));
      end else if (wire_bytes.size() != length + 8) begin
        fail($sformatf("seq %0d: %0d bytes on the wire, expected %0d with preamble",
                       seq, wire_bytes.size(), length + 8));
      end
      for (int i = 0; i < wire_bytes.size(); i++) begin
        logic [7:0] want;
        logic want_error;
        want = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : frame_byte(seq, i - 8);
        want_error = error_from == CUT ? i >= wire_bytes.size() - 8
                                       : i >= 8 && error_from >= 0 && i - 8 >= error_from;
        if (wire_bytes[i] !== want)
          fail($sformatf("seq %0d byte %0d is %02x, expected %02x", seq, i, wire_bytes[i], want));
        if (wire_errors[i] !== want_error)
          fail($sformatf("seq %0d byte %0d has TX_ER %0b, expected %0b", seq, i, wire_errors[i], want_error));
      end
    end
    wire_bytes.delete();
    wire_errors.delete();
  endtask

  int frames_expected = 0;

  task automatic expect_frame(input int seq, input int length, input int error_from);
    expected_seq.push_back(seq);
    expected_length.push_back(length);
    expected_error_from.push_back(error_from);
    frames_expected++;
  endtask

  task automatic check_count(input string name, input logic [STAT_W-1:0] value, input int want);
    if (value !== STAT_W'(want)) fail($sformatf("%s is %0d, expected %0d", name, value, want));
    else $display("port_tx_smoke: %s = %0d", name, value);
  endtask

  // Count the hold queue's releases by bypass with no decision in hand, from inside the queue,
  // so that each bypass case is seen to reach the release it stands for. Keep the edges of the
  // last release and of the last key report.
  int bypass_releases = 0;
  int release_edge = -1;
  int key_edge = -1;
  int local_edge = -1;

  always @(posedge core_clk) begin
    if (dut.queue.bypass_candidate === 1'b1) bypass_releases <= bypass_releases + 1;
    if (dut.queue.release_frame === 1'b1) release_edge <= edge_count;
    if (keyed_valid) key_edge <= edge_count;
    if (local_valid) local_edge <= edge_count;
    edge_count <= edge_count + 1;
  end

  // Decisions taken by the queue and the edge at which the last one was checked, the first and
  // the last edge of each bypass, the frames that the queue forwards, the scoreboard slot of a
  // watched frame when it first waits at the head, and the rises of the four-bit LATE_DROPS
  localparam int SLOTS = 1 << (LEVEL_W - 3);

  int decisions_taken = 0;
  int decision_edge = -1;
  logic checked_last = 1'b0;
  int check_edge = -1;
  logic bypass_last = 1'b0;
  int bypass_edge = -1;
  int bypass_end_edge = -1;
  int forwarded[$];
  int watch_seq = -1;
  logic [1:0] watch_slot = 2'bxx;
  logic watch_seen = 1'b0;
  int watch_wait_edge = -1;
  logic [STAT_LOW_W-1:0] late_drops_last = '0;
  int late_drops_total = 0;

  always @(posedge core_clk) begin
    if (decision_valid && decision_ready) begin
      decisions_taken <= decisions_taken + 1;
      decision_edge <= edge_count;
    end
    checked_last <= dut.queue.remote_checked === 1'b1;
    if (dut.queue.remote_checked === 1'b1 && !checked_last && dut.queue.remote_used === 1'b0)
      check_edge <= edge_count;
    bypass_last <= bypass;
    if (bypass && !bypass_last) bypass_edge <= edge_count;
    if (!bypass && bypass_last) bypass_end_edge <= edge_count - 1;
    late_drops_last <= stats.late_drops;
    late_drops_total <= late_drops_total + int'(STAT_LOW_W'(stats.late_drops - late_drops_last));
    if (dut.queue.out_wr === 1'b1 && dut.queue.out_ctrl == CTRL_SEQUENCE)
      forwarded.push_back(int'(dut.queue.out_data[SEQ_W-1:0]));
    if (!watch_seen && dut.queue.waiting === 1'b1 && int'(dut.queue.head_seq) == watch_seq) begin
      watch_seen <= 1'b1;
      watch_slot <= dut.queue.scoreboard[watch_seq % SLOTS];
      watch_wait_edge <= edge_count;
    end
  end

  function automatic int max3(input int a, input int b, input int c);
    return a > b ? (a > c ? a : c) : (b > c ? b : c);
  endfunction

  function automatic logic was_forwarded(input int seq);
    foreach (forwarded[i]) if (forwarded[i] == seq) return 1'b1;
    return 1'b0;
  endfunction

  int bypassed_expected = 0;
  int late_expected = 0;

  task automatic set_bypass(input logic value);
    @(negedge core_clk);
    bypass = value;
  endtask

  task automatic expect_bypass_releases(input string what, input int count_before, input int want);
    if (bypass_releases - count_before != want)
      fail($sformatf("%s: %0d releases by bypass without a decision, expected %0d", what,
                     bypass_releases - count_before, want));
  endtask

  // A frame without a key reaches the head as bypass starts, at the edge that takes the word
  // that lets it go (its eighth data word or its trailer). Its local pass reaches the queue
  // offset cycles after that edge.
  // Bypass releases the head only with its slot read in hand, so at the earliest at its third
  // waiting edge, and only once the frame is ready and the queue has seen bypass. A local pass
  // releases the head two edges after the queue takes it, once the frame is ready and from the
  // head's second waiting edge. The earlier one releases the frame. At a tie the pass is in
  // hand, so the release is not one by bypass. Each case must leave by the rule at its edge.
  task automatic keyless_at_bypass(input int seq, input int length, input int offset);
    int ready_word;
    int releases_before;
    int seen_before;
    int ready_edge;
    int by_bypass_edge;
    int by_pass_edge;
    logic expect_bypass;
    ready_word = length >= 64 ? 8 : (length + 7) / 8 + 1;
    releases_before = bypass_releases;
    seen_before = frames_seen;
    watch_seq = seq;
    watch_seen = 1'b0;
    $display("port_tx_smoke: seq %0d, %0d bytes without a key, local pass %0d cycles from the bypass edge",
             seq, length, offset);
    expect_frame(seq, length, -1);
    fork
      send_frame(seq, length, '0, NO_KEY);
      begin
        after_word(seq, ready_word - 2);
        set_bypass(1'b1);
      end
      begin
        after_word(seq, ready_word - 2);
        repeat (offset + 1) @(negedge core_clk);
        local_valid = 1'b1;
        local_seq = SEQ_W'(seq);
        @(negedge core_clk);
        local_valid = 1'b0;
      end
    join
    ready_edge = bus_edges[ready_word - 1];
    repeat (length + 80) @(posedge core_clk);
    if (frames_seen != seen_before + 1) fail($sformatf("seq %0d did not leave", seq));

    // Check the setup, then the release against the rule
    if (!watch_seen) fail($sformatf("seq %0d never waited at the head", seq));
    if (bypass_edge != ready_edge || local_edge - bypass_edge != offset)
      fail($sformatf("seq %0d: ready at edge %0d, bypass at %0d, local pass at %0d, meant %0d cycles after both",
                     seq, ready_edge, bypass_edge, local_edge, offset));
    by_bypass_edge = max3(watch_wait_edge + 2, ready_edge + 1, bypass_edge + 1);
    by_pass_edge = max3(local_edge + 2, watch_wait_edge + 1, ready_edge + 1);
    expect_bypass = by_bypass_edge < by_pass_edge;
    $display("port_tx_smoke: seq %0d waits from edge %0d, ready at %0d, bypass at %0d, local pass at %0d, released at %0d",
             seq, watch_wait_edge, ready_edge, bypass_edge, local_edge, release_edge);
    expect_bypass_releases($sformatf("seq %0d", seq), releases_before, expect_bypass ? 1 : 0);
    if (release_edge != (expect_bypass ? by_bypass_edge : by_pass_edge))
      fail($sformatf("seq %0d released at edge %0d, expected %0d by %0s", seq, release_edge,
                     expect_bypass ? by_bypass_edge : by_pass_edge, expect_bypass ? "bypass" : "its local pass"));
    else
      $display("port_tx_smoke: seq %0d released by %0s as expected", seq, expect_bypass ? "bypass" : "its local pass");
    check_count("bypassed", stats.bypassed, bypassed_expected);
    set_bypass(1'b0);
    repeat (10) @(posedge core_clk);
  endtask

  // A runt with a key arrives just before bypass starts and is released by bypass once its
  // trailer is in. Its key ends in its last data word, so the key report comes a cycle after
  // the trailer, the latest that the parser gives.
  task automatic keyed_runt_at_bypass(input int seq, input int length, input int key_end);
    int releases_before;
    int seen_before;
    releases_before = bypass_releases;
    seen_before = frames_seen;
    $display("port_tx_smoke: seq %0d, %0d-byte runt with its key in its last word, bypass from its first data word",
             seq, length);
    if (key_end / 8 != (length - 1) / 8) fail($sformatf("seq %0d: the key does not end in the last data word", seq));
    expect_frame(seq, length, -1);
    fork
      send_frame(seq, length, '0, key_end);
      begin
        after_word(seq, 0);
        bypass = 1'b1;
      end
    join
    repeat (length + 80) @(posedge core_clk);
    if (frames_seen != seen_before + 1) fail($sformatf("seq %0d did not leave", seq));
    expect_bypass_releases($sformatf("seq %0d", seq), releases_before, 1);
    $display("port_tx_smoke: seq %0d key report at edge %0d, released by bypass at edge %0d", seq, key_edge,
             release_edge);
    if (release_edge - key_edge < 0 || release_edge - key_edge > 1)
      fail($sformatf("seq %0d released %0d edges after its key report, expected 0 or 1", seq,
                     release_edge - key_edge));
    bypassed_expected++;
    check_count("bypassed", stats.bypassed, bypassed_expected);
    set_bypass(1'b0);
    repeat (10) @(posedge core_clk);
  endtask

  // Frames sent back to back, each with its length and key, from a falling edge
  int burst_seq[$];
  int burst_length[$];
  int burst_key[$];
  int burst_keyed;

  task automatic burst_clear;
    burst_seq.delete();
    burst_length.delete();
    burst_key.delete();
    burst_keyed = 0;
  endtask

  task automatic burst_add(input int seq, input int length, input int key_end);
    burst_seq.push_back(seq);
    burst_length.push_back(length);
    burst_key.push_back(key_end);
    if (key_end != NO_KEY) burst_keyed++;
  endtask

  task automatic send_burst;
    foreach (burst_seq[i]) begin
      expect_frame(burst_seq[i], burst_length[i], -1);
      send_words(burst_seq[i], burst_length[i], '0, burst_key[i], 0, -1);
    end
  endtask

  // Frame A (90 bytes, with a key) waits at the head with no decision, and frame B queues
  // behind it. B gets its decision or local pass, either once it is complete or while it still
  // arrives, and bypass starts gap cycles after the queue takes that decision. A leaves by
  // bypass and counts in BYPASS_RELEASED. A drop for B must hold, so B is not forwarded and
  // counts in DROPPED. A pass for B lets it leave without counting anywhere.
  localparam int B_DROP = 0;
  localparam int B_REMOTE_PASS = 1;
  localparam int B_LOCAL_PASS = 2;

  int bypass_cases_failed = 0;

  // Counters at the start of a drop case, and the frame that it watches at the head
  int case_errors;
  int case_dropped;
  int case_bypassed;
  int case_late;

  task automatic start_drop_case(input int watched);
    case_errors = errors;
    case_dropped = stats.dropped;
    case_bypassed = stats.bypassed;
    case_late = stats.late;
    forwarded.delete();
    watch_seq = watched;
    watch_seen = 1'b0;
  endtask

  // Print a drop case's outcome with its verdict, and count it if it failed
  task automatic end_drop_case(input string outcome, input int seq);
    $display("port_tx_smoke: %s; seq %0d: %s", outcome, seq, errors == case_errors ? "pass" : "FAIL");
    if (errors != case_errors) bypass_cases_failed++;
  endtask

  task automatic drop_in_bypass(input int seq, input int kind, input int b_length, input logic early,
                                input int gap);
    int taken_before;
    string kind_name;
    string when_name;
    if (kind == B_DROP) kind_name = "drop";
    else if (kind == B_REMOTE_PASS) kind_name = "lookup pass";
    else kind_name = "local pass";
    when_name = early ? "while it arrives" : "once complete";
    $display("port_tx_smoke: seq %0d held, seq %0d (%0d bytes) gets a %s %s, bypass %0d cycles later",
             seq, seq + 1, b_length, kind_name, when_name, gap);
    start_drop_case(seq + 1);
    expect_frame(seq, 90, -1);
    if (kind != B_DROP) expect_frame(seq + 1, b_length, -1);
    fork
      begin
        send_frame(seq, 90, '0, KEY_IPV4);
        send_frame(seq + 1, b_length, '0, kind == B_LOCAL_PASS ? NO_KEY : KEY_IPV4);
      end
      begin
        after_word(seq + 1, early ? 6 : (b_length + 7) / 8 + 1);
        if (kind == B_LOCAL_PASS) begin
          local_pass(seq + 1);
        end else begin
          taken_before = decisions_taken;
          remote(seq + 1, epoch, kind == B_DROP);
          wait (decisions_taken != taken_before);
          @(negedge core_clk);
        end
        repeat (gap - 1) @(negedge core_clk);
        bypass = 1'b1;
      end
    join
    repeat (400) @(posedge core_clk);

    // Check the setup, then the outcome
    if (bypass_edge - (kind == B_LOCAL_PASS ? local_edge : decision_edge) != gap)
      fail($sformatf("seq %0d: bypass came %0d cycles after the decision, meant %0d", seq + 1,
                     bypass_edge - (kind == B_LOCAL_PASS ? local_edge : decision_edge), gap));
    if (!watch_seen) fail($sformatf("seq %0d never waited at the head", seq + 1));
    else if (watch_slot !== (kind == B_DROP ? 2'b11 : 2'b10))
      fail($sformatf("seq %0d: its slot held %b when it reached the head", seq + 1, watch_slot));
    if (!was_forwarded(seq)) fail($sformatf("seq %0d was not forwarded", seq));
    if (kind == B_DROP && was_forwarded(seq + 1))
      fail($sformatf("seq %0d was forwarded in bypass although its decision was drop", seq + 1));
    if (kind != B_DROP && !was_forwarded(seq + 1)) fail($sformatf("seq %0d was not forwarded", seq + 1));
    check_count("dropped", stats.dropped, case_dropped + (kind == B_DROP ? 1 : 0));
    check_count("bypassed", stats.bypassed, case_bypassed + 1);
    check_count("late", stats.late, case_late);
    end_drop_case($sformatf("seq %0d slot %b at the head, forwarded %0b", seq + 1, watch_slot,
                            was_forwarded(seq + 1)), seq + 1);
    set_bypass(1'b0);
    repeat (20) @(posedge core_clk);
  endtask

  // Frames A and B (90 bytes each, with a key) wait with no decision, A at the head, and frame C
  // (90 bytes, with a key) queues behind them. C gets a drop once complete, and B a lookup pass
  // just before it when b_pass is set. Bypass starts gap cycles after the queue takes C's drop.
  // A leaves by bypass, and B by bypass or by its pass, while C's drop holds.
  task automatic drop_two_behind(input int seq, input logic b_pass, input int gap);
    int taken_before;
    $display("port_tx_smoke: seqs %0d and %0d held%0s, seq %0d gets a drop once complete, bypass %0d cycles later",
             seq, seq + 1, b_pass ? " (the second with a lookup pass)" : "", seq + 2, gap);
    start_drop_case(seq + 2);
    expect_frame(seq, 90, -1);
    expect_frame(seq + 1, 90, -1);
    fork
      begin
        send_frame(seq, 90, '0, KEY_IPV4);
        send_frame(seq + 1, 90, '0, KEY_IPV4);
        send_frame(seq + 2, 90, '0, KEY_IPV4);
      end
      begin
        after_word(seq + 2, 13);
        taken_before = decisions_taken;
        if (b_pass) remote(seq + 1, epoch, 1'b0);
        remote(seq + 2, epoch, 1'b1);
        wait (decisions_taken == taken_before + (b_pass ? 2 : 1));
        @(negedge core_clk);
        repeat (gap - 1) @(negedge core_clk);
        bypass = 1'b1;
      end
    join
    repeat (600) @(posedge core_clk);

    // Check the setup, then the outcome
    if (bypass_edge - decision_edge != gap)
      fail($sformatf("seq %0d: bypass came %0d cycles after the drop, meant %0d", seq + 2,
                     bypass_edge - decision_edge, gap));
    if (!watch_seen) fail($sformatf("seq %0d never waited at the head", seq + 2));
    else if (watch_slot !== 2'b11)
      fail($sformatf("seq %0d: its slot held %b when it reached the head", seq + 2, watch_slot));
    if (!was_forwarded(seq)) fail($sformatf("seq %0d was not forwarded", seq));
    if (!was_forwarded(seq + 1)) fail($sformatf("seq %0d was not forwarded", seq + 1));
    if (was_forwarded(seq + 2))
      fail($sformatf("seq %0d was forwarded in bypass although its decision was drop", seq + 2));
    check_count("dropped", stats.dropped, case_dropped + 1);
    check_count("bypassed", stats.bypassed, case_bypassed + (b_pass ? 1 : 2));
    check_count("late", stats.late, case_late);
    end_drop_case($sformatf("seq %0d slot %b at the head, forwarded %0b", seq + 2, watch_slot,
                            was_forwarded(seq + 2)), seq + 2);
    set_bypass(1'b0);
    repeat (20) @(posedge core_clk);
  endtask

  // Frame A (90 bytes, with a key) waits at the head with no decision, and frame F (90 bytes,
  // with a key) queues behind it and gets a drop once complete. Bypass starts 20 cycles after
  // the queue takes the drop and releases A. Bypass ends end_delay cycles after A's trailer
  // leaves the hold queue, which puts the end around the edge at which F starts to wait. F
  // must be dropped whatever the offset, and A alone counts in BYPASS_RELEASED.
  int end_offsets_seen[$];

  function automatic logic end_offset_seen(input int offset);
    foreach (end_offsets_seen[i]) if (end_offsets_seen[i] == offset) return 1'b1;
    return 1'b0;
  endfunction

  task automatic recorded_drop_at_bypass_end(input int seq, input int end_delay);
    int taken_before;
    int offset;
    $display("port_tx_smoke: seq %0d held, seq %0d has its drop recorded, bypass ends %0d cycles after seq %0d leaves the queue",
             seq, seq + 1, end_delay, seq);
    start_drop_case(seq + 1);
    expect_frame(seq, 90, -1);
    fork
      begin
        send_frame(seq, 90, '0, KEY_IPV4);
        send_frame(seq + 1, 90, '0, KEY_IPV4);
      end
      begin
        after_word(seq + 1, 13);
        taken_before = decisions_taken;
        remote(seq + 1, epoch, 1'b1);
        wait (decisions_taken != taken_before);
        repeat (20) @(negedge core_clk);
        bypass = 1'b1;
        @(posedge core_clk);
        while (!(dut.queue.out_wr === 1'b1 && dut.queue.out_ctrl == CTRL_TRAILER)) @(posedge core_clk);
        repeat (end_delay) @(negedge core_clk);
        bypass = 1'b0;
      end
    join
    repeat (400) @(posedge core_clk);

    // Check the setup, then the outcome
    offset = bypass_end_edge - watch_wait_edge;
    end_offsets_seen.push_back(offset);
    if (!watch_seen) fail($sformatf("seq %0d never waited at the head", seq + 1));
    else if (watch_slot !== 2'b11)
      fail($sformatf("seq %0d: its slot held %b when it reached the head", seq + 1, watch_slot));
    if (!was_forwarded(seq)) fail($sformatf("seq %0d was not forwarded", seq));
    if (was_forwarded(seq + 1))
      fail($sformatf("seq %0d was forwarded at the end of bypass although its decision was drop", seq + 1));
    check_count("dropped", stats.dropped, case_dropped + 1);
    check_count("bypassed", stats.bypassed, case_bypassed + 1);
    check_count("late", stats.late, case_late);
    end_drop_case($sformatf("seq %0d waits from edge %0d, bypass last seen at %0d (%0d), forwarded %0b",
                            seq + 1, watch_wait_edge, bypass_end_edge, offset, was_forwarded(seq + 1)), seq + 1);
    repeat (20) @(posedge core_clk);
  endtask

  // Frame F (90 bytes, with a key) waits at the head with seven data words in when bypass
  // starts, so bypass cannot release it yet. Bypass is last seen at edge e. F's eighth data word,
  // which makes it ready, is taken at e + ready_offset, and its lookup drop at e + drop_offset.
  // The drop must count exactly once, in DROPPED or in LATE_DROPS, and F must be on the wire
  // exactly when it is late. Where the specification fixes the outcome, the bench expects it.
  // F ready by e is released by bypass and its drop is late. F ready after e waits for its drop.
  // The queue checks a drop three edges after it takes it, so a drop taken in the last two edges
  // of bypass (e - 1 and e) or later is taken, and one taken before e - 1 is late and leaves F to
  // its decision timeout (doc/interface.rst, Statistics).
  localparam int LATE = 0;
  localparam int TAKEN = 1;

  int checked_after_release = 0;

  task automatic drop_at_bypass_end(input int seq, input int ready_offset, input int drop_offset);
    int late_drops_before;
    int timeouts_before;
    int releases_before;
    int end_edge;
    int dropped_rise;
    int late_drops_rise;
    int want;
    logic sent;
    string how;
    string checked;
    if (ready_offset <= 0) want = LATE;
    else if (drop_offset >= -1) want = TAKEN;
    else want = LATE;
    $display("port_tx_smoke: seq %0d ready at e%+0d, its drop taken at e%+0d, bypass last seen at e",
             seq, ready_offset, drop_offset);
    late_drops_before = late_drops_total;
    timeouts_before = stats.timeouts;
    releases_before = bypass_releases;
    start_drop_case(seq);
    @(negedge core_clk);
    check_edge = -1;
    send_words(seq, 90, '0, KEY_IPV4, 0, 7);
    repeat (10) @(negedge core_clk);
    bypass = 1'b1;
    repeat (20) @(negedge core_clk);
    end_edge = edge_count + 8;
    fork
      begin
        before_edge(end_edge + 1);
        bypass = 1'b0;
      end
      begin
        before_edge(end_edge + ready_offset);
        send_rest(seq, 90, 7);
      end
      begin
        before_edge(end_edge + drop_offset - 1);
        @(posedge core_clk);
        #1 remote(seq, epoch, 1'b1);
      end
    join

    // Wait for F to leave, by bypass, by its drop or at its timeout
    sent = 1'b0;
    for (int n = 0; n < 4400 && !sent && stats.dropped == case_dropped; n++) begin
      @(posedge core_clk);
      sent = was_forwarded(seq);
    end
    if (sent) expect_frame(seq, 90, -1);
    repeat (200) @(posedge core_clk);
    dropped_rise = stats.dropped - case_dropped;
    late_drops_rise = late_drops_total - late_drops_before;
    if (stats.dropped != case_dropped) how = "its drop";
    else if (bypass_releases != releases_before) how = "bypass";
    else if (stats.timeouts != timeouts_before) how = "its timeout";
    else how = "nothing";

    // Check the setup
    if (!watch_seen) fail($sformatf("seq %0d never waited at the head", seq));
    else if (watch_wait_edge > end_edge - 20)
      fail($sformatf("seq %0d waited only from edge %0d", seq, watch_wait_edge));
    if (bypass_end_edge != end_edge || bus_edges[7] != end_edge + ready_offset
        || decision_edge != end_edge + drop_offset)
      fail($sformatf("seq %0d: bypass last seen at %0d, ready at %0d, drop taken at %0d, meant e = %0d, e%+0d, e%+0d",
                     seq, bypass_end_edge, bus_edges[7], decision_edge, end_edge, ready_offset, drop_offset));

    // Check the drop's count, the wire and the release
    if (dropped_rise + late_drops_rise != 1)
      fail($sformatf("seq %0d: its drop counts %0d times in DROPPED and %0d in LATE_DROPS, expected once in all",
                     seq, dropped_rise, late_drops_rise));
    if (stats.late - case_late != late_drops_rise)
      fail($sformatf("seq %0d: late rose by %0d with LATE_DROPS by %0d", seq, stats.late - case_late,
                     late_drops_rise));
    if (dropped_rise != 0 && was_forwarded(seq))
      fail($sformatf("seq %0d was forwarded although its drop was taken", seq));
    if (late_drops_rise != 0 && !was_forwarded(seq)) fail($sformatf("seq %0d missed its drop and never left", seq));
    if (want == LATE && late_drops_rise != 1) fail($sformatf("seq %0d: its drop was not counted late", seq));
    if (want == TAKEN && dropped_rise != 1) fail($sformatf("seq %0d: its drop was not taken", seq));
    check_count("bypassed", stats.bypassed, case_bypassed + (how == "bypass" ? 1 : 0));
    check_count("timeouts", stats.timeouts, timeouts_before + (how == "its timeout" ? 1 : 0));
    if (how == "bypass" && check_edge == release_edge + 1) checked_after_release++;
    if (check_edge < 0) checked = "used at the head";
    else checked = $sformatf("checked at e%+0d", check_edge - end_edge);
    end_drop_case($sformatf("seq %0d released at e%+0d by %0s, drop %0s, dropped +%0d, late drops +%0d",
                            seq, release_edge - end_edge, how, checked, dropped_rise, late_drops_rise), seq);
    repeat (20) @(posedge core_clk);
  endtask

  // Run the case named by +case= and finish
  int end_delays[$] = '{1, 2, 3, 4, 5, 6};
  int drop_offsets[$] = '{-4, -3, -2, -1, 0, 1, 2};
  int late_drop_offsets[$] = '{-3, -2, -1, 0, 1};

  task automatic run_case(input string name);
    int dropped_start;
    int late_drops_start;
    int drops_start;
    $display("port_tx_smoke: case %s, reset", name);
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    tx_stream_rst <= 1'b0;
    repeat (10) @(posedge core_clk);
    dropped_start = stats.dropped;
    late_drops_start = late_drops_total;
    drops_start = drops_given;
    if (name == "drop_in_bypass") begin
      // A and a long B together pass the gap watermark
      min_gap = 8;
      drop_in_bypass(16, B_DROP, 90, 1'b0, 3);
      drop_in_bypass(18, B_DROP, 90, 1'b0, 4);
      drop_in_bypass(20, B_DROP, 90, 1'b0, 8);
      drop_in_bypass(22, B_DROP, 90, 1'b0, 40);
      drop_in_bypass(24, B_DROP, 90, 1'b0, 300);
      drop_in_bypass(26, B_DROP, 200, 1'b1, 3);
      drop_in_bypass(28, B_DROP, 200, 1'b1, 10);
      drop_in_bypass(30, B_LOCAL_PASS, 90, 1'b0, 3);
      drop_in_bypass(32, B_LOCAL_PASS, 90, 1'b0, 40);
      drop_in_bypass(34, B_LOCAL_PASS, 200, 1'b1, 3);
      drop_in_bypass(36, B_REMOTE_PASS, 90, 1'b0, 8);

      // A drop two places behind the head
      drop_two_behind(38, 1'b0, 3);
      drop_two_behind(41, 1'b1, 8);

      // A recorded drop at the head as bypass ends
      foreach (end_delays[i]) recorded_drop_at_bypass_end(44 + 2 * i, end_delays[i]);
      for (int offset = -1; offset <= 3; offset++)
        if (!end_offset_seen(offset))
          fail($sformatf("no recorded drop reached the head with bypass last seen %0d edges after", offset));

      // Lookup drops around the end of bypass, for a frame that bypass releases in its last
      // edge and for one that becomes ready an edge later
      foreach (drop_offsets[i]) drop_at_bypass_end(80 + i, 0, drop_offsets[i]);
      foreach (late_drop_offsets[i]) drop_at_bypass_end(90 + i, 1, late_drop_offsets[i]);
      if (checked_after_release == 0)
        fail("no lookup drop was checked in the edge after its frame was released by bypass");
      else
        $display("port_tx_smoke: %0d lookup drops checked in the edge after a bypass release", checked_after_release);
    end else begin
      fail($sformatf("unknown case %s", name));
    end
    if (expected_seq.size() != 0) fail($sformatf("%0d expected frames never left", expected_seq.size()));
    if (dut.queue.check_errors != 0) fail($sformatf("%0d hold queue flag check errors", dut.queue.check_errors));

    // Every drop given counts once, in DROPPED or in LATE_DROPS
    if (stats.dropped - dropped_start + late_drops_total - late_drops_start != drops_given - drops_start)
      fail($sformatf("%0d drops given, %0d counted in DROPPED and %0d in LATE_DROPS", drops_given - drops_start,
                     stats.dropped - dropped_start, late_drops_total - late_drops_start));
    else
      $display("port_tx_smoke: %0d drops given, %0d counted in DROPPED and %0d in LATE_DROPS", drops_given - drops_start,
               stats.dropped - dropped_start, late_drops_total - late_drops_start);
    $display("port_tx_smoke: case %s, %0d of its runs failed", name, bypass_cases_failed);
    if (errors == 0) $display("PASS port_tx_smoke case %s", name);
    else $display("FAIL port_tx_smoke case %s: %0d errors", name, errors);
    $finish;
  endtask

  string case_name;

  int long_offsets[9] = '{-1, 0, 1, 2, 3, 4, 5, 6, 12};
  int runt_offsets[3] = '{0, 3, 12};
  int edge_lengths[6] = '{20, 20, 28, 28, 36, 36};
  int edge_offsets[6] = '{1, 2, 0, 1, -1, 0};
  int case_seq;
  int releases_before;
  int seen_before;
  int sent_before;

  initial begin
    if ($value$plusargs("case=%s", case_name)) run_case(case_name);
    $display("port_tx_smoke: reset");
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    tx_stream_rst <= 1'b0;
    repeat (10) @(posedge core_clk);

    // Seq 16 passes locally after its first three data words
    $display("port_tx_smoke: seq 16, 64 bytes, local pass");
    expect_frame(16, 64, -1);
    fork
      send_frame(16, 64, '0, NO_KEY);
      begin
        repeat (12) @(posedge core_clk);
        local_pass(16);
      end
    join

    // Seq 17 is dropped by the lookup side, whose decision comes after that of seq 18
    $display("port_tx_smoke: seq 17, 100 bytes, remote drop");
    send_frame(17, 100, '0, KEY_IPV4);

    // Seq 18 passes by the lookup side, after a decision with a stale epoch is discarded
    $display("port_tx_smoke: seq 18, 77 bytes, stale decision then remote pass");
    expect_frame(18, 77, -1);
    send_frame(18, 77, '0, KEY_ONE_TAG);
    remote(18, epoch - 1'b1, 1'b1);
    remote(18, epoch, 1'b0);
    remote(17, epoch, 1'b1);
    late_expected++;

    // Seq 19 passes locally but its trailer reports an FCS error: TX_ER on its last word.
    // It is sent once seq 18 has started, so that the queue stays below the gap watermark.
    repeat (150) @(posedge core_clk);
    $display("port_tx_smoke: seq 19, 70 bytes, local pass, FCS error in the trailer");
    expect_frame(19, 70, 64);
    send_frame(19, 70, 5'b00001, NO_KEY);
    local_pass(19);

    repeat (600) @(posedge core_clk);
    if (frames_seen != 3) fail($sformatf("%0d frames on the wire, expected 3", frames_seen));
    check_count("sent", stats.sent, 3);
    check_count("errored", stats.errored, 1);
    check_count("dropped", stats.dropped, 1);
    check_count("late", stats.late, late_expected);

    // Seq 20 waits for its decision when bypass starts, so it leaves counted as released by
    // bypass; its drop decision comes too late
    $display("port_tx_smoke: seq 20, 90 bytes, waiting for its decision when bypass starts");
    expect_frame(20, 90, -1);
    send_frame(20, 90, '0, KEY_TWO_TAGS);
    repeat (200) @(posedge core_clk);
    if (frames_seen != 3) fail("seq 20 left before bypass started");
    releases_before = bypass_releases;
    set_bypass(1'b1);
    repeat (300) @(posedge core_clk);
    if (frames_seen != 4) fail($sformatf("%0d frames on the wire after bypass started, expected 4", frames_seen));
    expect_bypass_releases("seq 20", releases_before, 1);
    bypassed_expected++;
    check_count("bypassed", stats.bypassed, bypassed_expected);
    remote(20, epoch, 1'b1);
    late_expected++;
    repeat (20) @(posedge core_clk);
    check_count("late", stats.late, late_expected);

    // Seq 21 has a key but arrives in bypass and leaves without any decision, which is not counted
    $display("port_tx_smoke: seq 21, 90 bytes, arrives in bypass with no decision");
    expect_frame(21, 90, -1);
    send_frame(21, 90, '0, KEY_IPV4);
    repeat (300) @(posedge core_clk);
    set_bypass(1'b0);
    if (frames_seen != 5) fail($sformatf("%0d frames on the wire after seq 21, expected 5", frames_seen));
    check_count("bypassed", stats.bypassed, bypassed_expected);
    check_count("late", stats.late, late_expected);
    repeat (10) @(posedge core_clk);

    // Frames without a key never count, whenever their local pass comes: before bypass, at
    // the bypass edge, while the count reads the slot, and well after the release
    case_seq = 22;
    foreach (long_offsets[i]) begin
      keyless_at_bypass(case_seq, 70, long_offsets[i]);
      case_seq++;
    end
    foreach (runt_offsets[i]) begin
      keyless_at_bypass(case_seq, 20, runt_offsets[i]);
      case_seq++;
    end
    keyless_at_bypass(case_seq, 36, 4);
    case_seq++;

    // Runts with a key count when bypass releases them right after their key report
    keyed_runt_at_bypass(case_seq, 30, KEY_IPV4);
    case_seq++;
    keyed_runt_at_bypass(case_seq, 38, KEY_TWO_TAGS);
    case_seq++;

    // Back to back behind a frame that waits for its lookup, then all released by bypass:
    // only the frames with a key count, and their decisions come late
    burst_clear();
    burst_add(case_seq, 90, KEY_IPV4);
    burst_add(case_seq + 1, 64, NO_KEY);
    burst_add(case_seq + 2, 30, KEY_IPV4);
    burst_add(case_seq + 3, 20, NO_KEY);
    burst_add(case_seq + 4, 64, KEY_TWO_TAGS);
    burst_add(case_seq + 5, 40, NO_KEY);
    burst_add(case_seq + 6, 38, KEY_TWO_TAGS);
    $display("port_tx_smoke: seqs %0d to %0d back to back, %0d with a key, held, then released by bypass",
             case_seq, case_seq + 6, burst_keyed);
    seen_before = frames_seen;
    releases_before = bypass_releases;
    min_gap = 8;
    @(negedge core_clk);
    send_burst();
    repeat (100) @(posedge core_clk);
    if (frames_seen != seen_before) fail("the held frames left before bypass started");
    set_bypass(1'b1);
    repeat (1000) @(posedge core_clk);
    if (frames_seen != seen_before + 7) fail($sformatf("%0d of 7 held frames left in bypass", frames_seen - seen_before));
    expect_bypass_releases("held frames", releases_before, 7);
    bypassed_expected += burst_keyed;
    check_count("bypassed", stats.bypassed, bypassed_expected);
    foreach (burst_seq[i])
      if (burst_key[i] != NO_KEY) begin
        remote(burst_seq[i], epoch, 1'b0);
        late_expected++;
      end
    repeat (60) @(posedge core_clk);
    foreach (burst_seq[i]) if (burst_key[i] == NO_KEY) local_pass(burst_seq[i]);
    repeat (20) @(posedge core_clk);
    check_count("late", stats.late, late_expected);
    check_count("bypassed", stats.bypassed, bypassed_expected);
    set_bypass(1'b0);
    repeat (10) @(posedge core_clk);
    min_gap = 12;
    case_seq += 7;

    // Back to back across the bypass edge: bypass starts at the first data word of the third
    // frame, and only the frames with a key that arrived before it count
    burst_clear();
    burst_add(case_seq, 64, KEY_IPV4);
    burst_add(case_seq + 1, 20, NO_KEY);
    burst_add(case_seq + 2, 30, KEY_IPV4);
    burst_add(case_seq + 3, 64, KEY_TWO_TAGS);
    burst_add(case_seq + 4, 64, NO_KEY);
    burst_add(case_seq + 5, 38, KEY_TWO_TAGS);
    $display("port_tx_smoke: seqs %0d to %0d back to back, bypass from the first data word of seq %0d",
             case_seq, case_seq + 5, case_seq + 2);
    seen_before = frames_seen;
    releases_before = bypass_releases;
    min_gap = 8;
    @(negedge core_clk);
    fork
      send_burst();
      begin
        after_word(case_seq + 2, 0);
        bypass = 1'b1;
      end
    join
    repeat (1000) @(posedge core_clk);
    if (frames_seen != seen_before + 6) fail($sformatf("%0d of 6 frames left in bypass", frames_seen - seen_before));
    expect_bypass_releases("frames across the bypass edge", releases_before, 3);
    bypassed_expected += 2;
    check_count("bypassed", stats.bypassed, bypassed_expected);
    local_pass(case_seq + 1);
    local_pass(case_seq + 4);
    repeat (20) @(posedge core_clk);
    check_count("bypassed", stats.bypassed, bypassed_expected);
    check_count("late", stats.late, late_expected);
    set_bypass(1'b0);
    repeat (10) @(posedge core_clk);
    min_gap = 12;
    case_seq += 6;
    if (dut.queue.check_errors != 0) fail($sformatf("%0d hold queue flag check errors", dut.queue.check_errors));

    // Runts without a key on both sides of the offset where their local pass and bypass meet,
    // which moves with the length because a shorter runt starts to wait later against its trailer
    foreach (edge_lengths[i]) begin
      keyless_at_bypass(case_seq, edge_lengths[i], edge_offsets[i]);
      case_seq++;
    end

    // The next frame has a key, never gets a decision and leaves on the timeout
    $display("port_tx_smoke: seq %0d, 64 bytes, decision timeout", case_seq);
    sent_before = stats.sent;
    expect_frame(case_seq, 64, -1);
    send_frame(case_seq, 64, '0, KEY_IPV4);
    repeat (4000) @(posedge core_clk);
    if (stats.sent != sent_before) fail($sformatf("seq %0d left before the timeout", case_seq));
    repeat (600) @(posedge core_clk);
    check_count("timeouts", stats.timeouts, 1);
    check_count("bypassed", stats.bypassed, bypassed_expected);
    case_seq++;

    // The next frame is cut through at line rate when its source resets: it ends with TX_ER
    $display("port_tx_smoke: seq %0d, 1000 bytes at line rate, source reset while it is sent", case_seq);
    expect_frame(case_seq, 1000, CUT);
    fork
      send_frame_paced(case_seq, 1000, '0, NO_KEY, 7, 40);
      begin
        repeat (30) @(posedge core_clk);
        local_pass(case_seq);
      end
    join
    @(posedge core_clk);
    tx_stream_rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    tx_stream_rst <= 1'b0;
    epoch <= epoch + 1'b1;
    repeat (200) @(posedge core_clk);
    check_count("errored", stats.errored, 2);

    // The stream starts again at seq 0 of the next epoch, and access works at once
    $display("port_tx_smoke: seq 0 after the source reset, 66 bytes, local pass");
    expect_frame(0, 66, -1);
    send_frame(0, 66, '0, NO_KEY);
    local_pass(0);
    repeat (300) @(posedge core_clk);

    // Seq 1 arrives while the transmitter is in reset and is discarded
    $display("port_tx_smoke: seq 1, 80 bytes, transmitter in reset");
    core_rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    send_frame(1, 80, '0, NO_KEY);
    local_pass(1);
    repeat (100) @(posedge core_clk);
    core_rst <= 1'b0;
    check_count("discarded", stats.discarded, 1);
    if (dut.queue.check_errors != 0) fail($sformatf("%0d hold queue flag check errors", dut.queue.check_errors));
    if (dut.mac.check_errors != 0) fail($sformatf("%0d transmit MAC flag check errors", dut.mac.check_errors));

    $display("port_tx_smoke: seq 2 after the transmitter reset, 72 bytes, local pass");
    expect_frame(2, 72, -1);
    send_frame(2, 72, '0, NO_KEY);
    local_pass(2);
    repeat (300) @(posedge core_clk);

    // Seqs 3 to 9 fill the queue past the watermark before they are released: the
    // gaps shrink to 8 bytes while the queue is above it and return to 12 below it,
    // before seq 9, whose 11 words alone stay below the watermark
    $display("port_tx_smoke: seqs 3 to 8, 800 bytes each, and seq 9, 64 bytes, released together");
    gaps.delete();
    min_gap = 8;
    for (int seq = 3; seq <= 9; seq++) begin
      expect_frame(seq, seq == 9 ? 64 : 800, -1);
      send_frame(seq, seq == 9 ? 64 : 800, '0, NO_KEY);
    end
    for (int seq = 3; seq <= 9; seq++) local_pass(seq);
    repeat (6500) @(posedge core_clk);
    if (gaps.size() != 6) fail($sformatf("%0d gaps seen between seqs 3 to 9, expected 6", gaps.size()));
    else if (gaps[0] != 8 || gaps[5] != 12)
      fail($sformatf("gaps %0d first and %0d last, expected 8 and 12", gaps[0], gaps[5]));
    min_gap = 12;

    if (expected_seq.size() != 0) fail($sformatf("%0d expected frames never left", expected_seq.size()));
    if (frames_seen != frames_expected)
      fail($sformatf("%0d frames on the wire, expected %0d", frames_seen, frames_expected));
    check_count("sent", stats.sent, frames_expected);
    check_count("errored", stats.errored, 2);
    check_count("dropped", stats.dropped, 1);
    check_count("late", stats.late, late_expected);
    check_count("timeouts", stats.timeouts, 1);
    check_count("bypassed", stats.bypassed, bypassed_expected);
    check_count("discarded", stats.discarded, 1);
    if (dut.queue.check_errors != 0) fail($sformatf("%0d hold queue flag check errors", dut.queue.check_errors));
    if (dut.mac.check_errors != 0) fail($sformatf("%0d transmit MAC flag check errors", dut.mac.check_errors));

    if (errors == 0) $display("PASS port_tx_smoke");
    else $display("FAIL port_tx_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL port_tx_smoke: timed out");
    $finish;
  end

endmodule
