// Port receive smoke testbench

`timescale 1ps / 1ps

module port_rx_smoke_tb;
  import shun_pkg::*;
  import port_pkg::*;

  localparam int PORT = 0;
  localparam int PARTNER = PORT ^ 1;

  // Clocks, the core clock about 500 ppm fast against the receive clock
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  always #4000 rx_clk = ~rx_clk;
  always #3998 core_clk = ~core_clk;

  logic rx_rst = 1'b1;
  logic core_rst = 1'b1;
  logic [3:0] rgmii_rxd = 4'b1101;
  logic rgmii_rx_ctl = 1'b0;
  logic [31:0] timestamp = '0;
  logic bypass = 1'b0;
  logic [EPOCH_W-1:0] epoch;
  logic [63:0] out_data;
  logic [7:0] out_ctrl;
  logic out_wr;
  logic out_rdy = 1'b1;
  logic request_valid;
  lookup_request_t request;
  logic request_ready = 1'b1;
  logic local_valid;
  logic [SEQ_W-1:0] local_seq;
  logic keyed_valid;
  logic [SEQ_W-1:0] keyed_seq;
  logic link_up;
  port_rx_stats_t stats;

  port_rx #(.PORT(PORT)) dut (.*);

  always @(posedge core_clk) timestamp <= timestamp + 1'b1;

  // Push back on the bus one cycle in four, or hold it off entirely, or neither
  int rdy_phase = 0;
  logic hold_off = 1'b0;
  logic steady = 1'b0;
  always @(posedge core_clk) begin
    rdy_phase <= rdy_phase + 1;
    out_rdy <= ((rdy_phase % 4) != 3 || steady) && !hold_off;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  FAIL: %s", message);
  endtask

  // Frame under construction
  logic [7:0] frame [0:2047];
  int frame_length;

  // Expected words on the bus and reports from key hashing
  logic [71:0] expected_words [$];
  logic expected_has_key [$];
  logic [KEY_W-1:0] expected_key [$];
  logic [SEQ_W-1:0] expected_seq [$];
  logic expected_key_report [$];
  int frames_sent = 0;

  // In loose mode only the frame structure is checked
  logic loose = 1'b0;
  int error_byte = -1;

  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'b0, frame[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic put16(input int offset, input logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endtask

  // Start a frame with addresses and an ethertype or tag at offset 12
  task automatic start_frame(input int length);
    for (int i = 0; i < length; i++) frame[i] = 8'(i * 7 + 3);
    for (int i = 0; i < 6; i++) frame[i] = 8'h02 + 8'(i);
    for (int i = 6; i < 12; i++) frame[i] = 8'h20 + 8'(i);
    frame_length = length;
  endtask

  // Append the FCS and queue what the port must produce
  task automatic finish_frame(input logic has_key, input logic [KEY_W-1:0] key,
                              input logic bad_fcs);
    logic [31:0] fcs;
    int words;
    int last_lanes;
    int bus_length;
    logic [STATUS_W-1:0] status;
    logic [63:0] word;
    fcs = crc32(frame_length);
    if (bad_fcs) fcs = fcs ^ 32'h1;
    for (int i = 0; i < 4; i++) frame[frame_length + i] = fcs[8 * i +: 8];
    frame_length += 4;
    if (loose) return;

    bus_length = frame_length > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : frame_length;
    status = '0;
    status[STATUS_FCS_ERROR] = bad_fcs && frame_length <= MAX_FRAME_BYTES;
    status[STATUS_RX_ERROR] = error_byte >= 0 && error_byte < bus_length;
    status[STATUS_TRUNCATED] = frame_length > MAX_FRAME_BYTES;
    status[STATUS_RUNT] = frame_length < 64;

    expected_words.push_back({CTRL_METADATA, 16'(1 << PARTNER), 16'h0, 16'(PORT), 16'h0});
    expected_words.push_back({CTRL_SEQUENCE, 32'h0, 11'h0, 1'b0, epoch, 4'h0, 12'(frames_sent)});
    words = (bus_length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int lane = 0; lane < 8; lane++)
        if (8 * w + lane < bus_length) word[63 - 8 * lane -: 8] = frame[8 * w + lane];
      if (w == words - 1) begin
        last_lanes = bus_length - 8 * w;
        expected_words.push_back({8'h80 >> (last_lanes - 1), word});
      end else begin
        expected_words.push_back({CTRL_DATA, word});
      end
    end
    expected_words.push_back({CTRL_TRAILER, 27'h0, status, 16'(words), 16'(bus_length)});
    expected_has_key.push_back(has_key);
    expected_key_report.push_back(has_key);
    expected_key.push_back(key);
    expected_seq.push_back(12'(frames_sent));
    frames_sent++;
  endtask

  // Drive one byte over both clock edges, data centred on each edge
  task automatic rgmii_byte(input logic valid, input logic [7:0] value);
    @(negedge rx_clk);
    #2000;
    rgmii_rx_ctl = valid;
    rgmii_rxd = value[3:0];
    @(posedge rx_clk);
    #2000;
    rgmii_rx_ctl = valid;
    rgmii_rxd = value[7:4];
  endtask

  task automatic rgmii_idle(input int bytes);
    for (int i = 0; i < bytes; i++) rgmii_byte(1'b0, 8'hDD);
  endtask

  task automatic rgmii_error_byte(input logic [7:0] value);
    @(negedge rx_clk);
    #2000;
    rgmii_rx_ctl = 1'b1;
    rgmii_rxd = value[3:0];
    @(posedge rx_clk);
    #2000;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = value[7:4];
  endtask

  task automatic send_bytes(input int count);
    for (int i = 0; i < 7; i++) rgmii_byte(1'b1, 8'h55);
    rgmii_byte(1'b1, 8'hD5);
    for (int i = 0; i < count; i++)
      if (i == error_byte) rgmii_error_byte(frame[i]);
      else rgmii_byte(1'b1, frame[i]);
  endtask

  task automatic send_frame;
    send_bytes(frame_length);
    rgmii_idle(12);
  endtask

  task automatic wait_quiet;
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = out_wr ? 0 : quiet + 1;
    end
  endtask

  // Check the push-bus handshake and the frame structure
  logic rdy_last = 1'b0;
  int structure = 0;
  int data_words = 0;
  logic last_marked = 1'b0;
  logic [STATUS_W-1:0] last_status;
  always @(posedge core_clk) begin
    rdy_last <= out_rdy;
    if (out_wr) begin
      if (!rdy_last) fail("word written a cycle after ready was low");
      case (out_ctrl)
        CTRL_METADATA: begin
          if (structure != 0) fail("metadata inside a frame");
          structure = 1;
          data_words = 0;
          last_marked = 1'b0;
        end
        CTRL_SEQUENCE: begin
          if (structure != 1) fail("sequence header out of place");
          structure = 2;
        end
        CTRL_TRAILER: begin
          if (structure != 2) fail("trailer out of place");
          if (out_data[31:16] != 16'(data_words)) fail("trailer word count");
          if (!last_marked && !out_data[32 + STATUS_ABORTED]) fail("trailer after an unmarked word");
          last_status = out_data[32 +: STATUS_W];
          structure = 0;
        end
        default: begin
          if (structure != 2 || last_marked) fail("data word out of place");
          data_words++;
          last_marked = out_ctrl != CTRL_DATA;
        end
      endcase
    end
  end

  // Check key reports: one per frame with a key, two cycles after the bus word that ends the
  // key, carrying the frame's sequence number, and never beside a sequence header
  int edge_now = 0;
  logic [7:0] bus_bytes [0:63];
  int key_byte_count = 0;
  logic [SEQ_W-1:0] key_frame_seq = '0;
  logic key_frame_keyed = 1'b0;

  `include "key_report_check.svh"

  always @(posedge core_clk) begin
    edge_now++;
    if (core_rst) begin
      // The reset is high from time zero, so the parser's flops are unknown until the first edge
      if (keyed_valid === 1'b1) fail("key report in reset");
      key_due_edge.delete();
      key_due_seq.delete();
    end else begin
      check_key_report();
      if (keyed_valid === 1'b1) $display("  frame %0d: key report", keyed_seq);

      // Follow the frame on the bus and note the word that ends its key
      if (out_wr) begin
        case (out_ctrl)
          CTRL_METADATA: ;
          CTRL_SEQUENCE: begin
            key_frame_seq = out_data[SEQ_W-1:0];
            key_frame_keyed = 1'b0;
            key_byte_count = 0;
            if (edge_now - key_word_edge < key_to_sequence_min) key_to_sequence_min = edge_now - key_word_edge;
          end
          CTRL_TRAILER: begin
            if (!loose && expected_key_report.size() != 0
                && expected_key_report.pop_front() != key_frame_keyed)
              fail($sformatf("frame %0d carries a key on the bus %0b, built otherwise", key_frame_seq,
                             key_frame_keyed));
          end
          default: begin
            int key_end_before;
            key_end_before = bus_key_end(key_byte_count);
            for (int lane = 0; lane < 8; lane++) begin
              if (key_byte_count < 64) bus_bytes[key_byte_count] = out_data[63 - 8 * lane -: 8];
              key_byte_count++;
              if (out_ctrl[7 - lane]) break;
            end
            if (key_end_before < 0 && bus_key_end(key_byte_count) >= 0) begin
              key_due_edge.push_back(edge_now + 2);
              key_due_seq.push_back(key_frame_seq);
              key_word_edge = edge_now;
              key_frame_keyed = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Check every word on the bus
  int words_seen = 0;
  always @(posedge core_clk) begin
    if (out_wr && !loose) begin
      words_seen++;
      if (expected_words.size() == 0) begin
        fail($sformatf("unexpected word ctrl %02h data %016h", out_ctrl, out_data));
      end else begin
        logic [71:0] expected;
        expected = expected_words.pop_front();
        if (out_ctrl == CTRL_SEQUENCE) begin
          if (expected[71:64] != CTRL_SEQUENCE || out_data[31:0] != expected[31:0])
            fail($sformatf("sequence header %016h, expected low half %08h", out_data, expected[31:0]));
        end else if ({out_ctrl, out_data} != expected) begin
          fail($sformatf("word %02h_%016h, expected %02h_%016h", out_ctrl, out_data,
                         expected[71:64], expected[63:0]));
        end
      end
    end
  end

  // Check requests and local passes
  int reports_seen = 0;
  always @(posedge core_clk) begin
    if (((request_valid && request_ready) || local_valid) && !loose) begin
      reports_seen++;
      if (expected_seq.size() == 0) begin
        fail("report with none expected");
      end else begin
        logic has_key;
        logic [KEY_W-1:0] key;
        logic [SEQ_W-1:0] seq;
        has_key = expected_has_key.pop_front();
        key = expected_key.pop_front();
        seq = expected_seq.pop_front();
        if (local_valid) begin
          if (has_key) fail($sformatf("frame %0d passed locally, expected key %017h", seq, key));
          if (local_seq != seq) fail($sformatf("local seq %0d, expected %0d", local_seq, seq));
          $display("  frame %0d: local pass", local_seq);
        end else begin
          if (!has_key) fail($sformatf("frame %0d sent key %017h, expected none", seq, request.key));
          else if (request.key != key) fail($sformatf("key %017h, expected %017h", request.key, key));
          if (request.seq != seq || request.epoch != epoch)
            fail($sformatf("request seq %0d epoch %0d", request.seq, request.epoch));
          if (request.filter != {shun_hash_pkg::filter_hash(3, key), shun_hash_pkg::filter_hash(2, key),
                                 shun_hash_pkg::filter_hash(1, key), shun_hash_pkg::filter_hash(0, key)})
            fail($sformatf("filter indices %h", request.filter));
          if (request.bucket != {key[18:0] ^ shun_hash_pkg::bucket_hash(1, key[64:19]),
                                 key[18:0] ^ shun_hash_pkg::bucket_hash(0, key[64:19])})
            fail($sformatf("bucket indices %h", request.bucket));
          $display("  frame %0d: request key %017h", request.seq, request.key);
        end
      end
    end
  end

  // Frames
  initial begin
    $display("port_rx smoke: reset");
    rgmii_idle(4);
    rx_rst = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(posedge core_clk);
    if (epoch != 4'd1) fail($sformatf("epoch %0d after the first reset", epoch));

    $display("port_rx smoke: IPv4 frame");
    start_frame(60);
    put16(12, 16'h0800);
    frame[14] = 8'h45;
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A010203;
    finish_frame(1'b1, {1'b0, 32'h0, 32'h0A010203}, 1'b0);
    send_frame();

    $display("port_rx smoke: IPv6 frame");
    start_frame(78);
    put16(12, 16'h86DD);
    frame[14] = 8'h60;
    for (int i = 0; i < 8; i++) frame[22 + i] = 8'h20 + 8'(i * 17);
    finish_frame(1'b1, {1'b1, 64'h2031425364758697}, 1'b0);
    send_frame();

    $display("port_rx smoke: double-tagged IPv4 frame");
    start_frame(67);
    put16(12, 16'h88A8);
    put16(16, 16'h8100);
    put16(20, 16'h0800);
    {frame[34], frame[35], frame[36], frame[37]} = 32'hC0A80709;
    finish_frame(1'b1, {1'b0, 32'h0, 32'hC0A80709}, 1'b0);
    send_frame();

    $display("port_rx smoke: non-IP frame");
    start_frame(60);
    put16(12, 16'h0806);
    finish_frame(1'b0, '0, 1'b0);
    send_frame();

    $display("port_rx smoke: single-tagged IPv6 frame");
    start_frame(90);
    put16(12, 16'h9100);
    put16(16, 16'h86DD);
    for (int i = 0; i < 8; i++) frame[26 + i] = 8'hF0 - 8'(i * 3);
    finish_frame(1'b1, {1'b1, 64'hF0EDEAE7E4E1DEDB}, 1'b0);
    send_frame();

    $display("port_rx smoke: IPv4 frame with a bad FCS");
    start_frame(100);
    put16(12, 16'h0800);
    {frame[26], frame[27], frame[28], frame[29]} = 32'h01020304;
    finish_frame(1'b1, {1'b0, 32'h0, 32'h01020304}, 1'b1);
    send_frame();

    rgmii_idle(40);
    wait_quiet();

    $display("port_rx smoke: checking totals");
    if (expected_words.size() != 0) fail($sformatf("%0d bus words missing", expected_words.size()));
    if (expected_seq.size() != 0) fail($sformatf("%0d key reports missing", expected_seq.size()));
    if (stats.frames != 32'(frames_sent)) fail($sformatf("stats.frames %0d", stats.frames));
    if (stats.fcs_errors != 32'd1) fail($sformatf("stats.fcs_errors %0d", stats.fcs_errors));
    if (stats.no_key != 32'd1) fail($sformatf("stats.no_key %0d", stats.no_key));
    if (stats.runts != 32'd0 || stats.truncated != 32'd0 || stats.overflows != 32'd0
        || stats.rx_errors != 32'd0 || stats.refused != 32'd0)
      fail("unexpected error counts");
    if (stats.bytes != 48'(64 + 82 + 71 + 64 + 94 + 104)) fail($sformatf("stats.bytes %0d", stats.bytes));
    if (!link_up) fail("link_up low with in-band status up");

    $display("port_rx smoke: runt IPv4 frame");
    start_frame(36);
    put16(12, 16'h0800);
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A0B0C0D;
    finish_frame(1'b1, {1'b0, 32'h0, 32'h0A0B0C0D}, 1'b0);
    send_frame();

    $display("port_rx smoke: IPv4 frame too short for its source");
    start_frame(24);
    put16(12, 16'h0800);
    finish_frame(1'b0, '0, 1'b0);
    send_frame();

    $display("port_rx smoke: frame with RX_ER");
    start_frame(60);
    put16(12, 16'h86DD);
    for (int i = 0; i < 8; i++) frame[22 + i] = 8'h11 * 8'(i);
    error_byte = 40;
    finish_frame(1'b1, {1'b1, 64'h0011223344556677}, 1'b0);
    send_frame();
    error_byte = -1;

    $display("port_rx smoke: frame of 2,048 bytes");
    start_frame(2044);
    put16(12, 16'h0800);
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A000001;
    finish_frame(1'b1, {1'b0, 32'h0, 32'h0A000001}, 1'b0);
    send_frame();

    $display("port_rx smoke: frame of 2,100 bytes, truncated");
    start_frame(2096);
    put16(12, 16'h0800);
    {frame[26], frame[27], frame[28], frame[29]} = 32'h0A000002;
    finish_frame(1'b1, {1'b0, 32'h0, 32'h0A000002}, 1'b0);
    send_frame();

    $display("port_rx smoke: SFD with no bytes");
    send_bytes(0);
    rgmii_idle(12);

    $display("port_rx smoke: triple-tagged frame");
    start_frame(60);
    put16(12, 16'h8100);
    put16(16, 16'h8100);
    put16(20, 16'h8100);
    put16(24, 16'h0800);
    finish_frame(1'b0, '0, 1'b0);
    send_frame();

    rgmii_idle(40);
    wait_quiet();
    if (expected_words.size() != 0) fail($sformatf("%0d bus words missing", expected_words.size()));
    if (expected_seq.size() != 0) fail($sformatf("%0d key reports missing", expected_seq.size()));
    if (stats.runts != 32'd2 || stats.truncated != 32'd1 || stats.rx_errors != 32'd1
        || stats.no_key != 32'd3 || stats.overflows != 32'd0)
      fail($sformatf("error counts runts %0d truncated %0d rx_errors %0d no_key %0d overflows %0d",
                     stats.runts, stats.truncated, stats.rx_errors, stats.no_key, stats.overflows));

    $display("port_rx smoke: FIFO overflow with the bus held off");
    loose = 1'b1;
    hold_off = 1'b1;
    for (int n = 0; n < 8; n++) begin
      start_frame(996);
      put16(12, 16'h0800);
      finish_frame(1'b0, '0, 1'b0);
      send_frame();
    end
    hold_off = 1'b0;
    wait_quiet();
    if (stats.overflows == 32'd0) fail("no overflow counted");
    $display("  %0d frames on the bus, %0d overflows", stats.frames, stats.overflows);

    $display("port_rx smoke: receive reset inside a frame");
    start_frame(500);
    put16(12, 16'h0800);
    finish_frame(1'b0, '0, 1'b0);
    send_bytes(300);
    rx_rst = 1'b1;
    rgmii_byte(1'b1, 8'h00);
    rx_rst = 1'b0;
    for (int i = 301; i < frame_length; i++) rgmii_byte(1'b1, frame[i]);
    rgmii_idle(40);
    wait_quiet();
    if (!last_status[STATUS_ABORTED]) fail("frame cut by the receive reset not closed as aborted");
    loose = 1'b0;
    frames_sent = int'(stats.frames);

    $display("port_rx smoke: IPv4 frame after the reset");
    start_frame(60);
    put16(12, 16'h0800);
    {frame[26], frame[27], frame[28], frame[29]} = 32'hAC100001;
    finish_frame(1'b1, {1'b0, 32'h0, 32'hAC100001}, 1'b0);
    send_frame();
    rgmii_idle(40);
    wait_quiet();
    if (expected_words.size() != 0) fail($sformatf("%0d bus words missing", expected_words.size()));
    if (expected_seq.size() != 0) fail($sformatf("%0d key reports missing", expected_seq.size()));
    if (!link_up) fail("link_up low after the receive reset");

    $display("port_rx smoke: three runts with their key in the last word, held and then sent together");
    hold_off = 1'b1;
    steady = 1'b1;
    key_to_sequence_min = 1000;
    for (int tags = 0; tags < 3; tags++) begin
      start_frame(26 + 4 * tags);
      if (tags > 0) put16(12, 16'h8100);
      if (tags > 1) put16(16, 16'h88A8);
      put16(12 + 4 * tags, 16'h0800);
      finish_frame(1'b1, '0, 1'b0);
      expected_key[expected_key.size() - 1] = {1'b0, 32'h0, frame[26 + 4 * tags], frame[27 + 4 * tags],
                                               frame[28 + 4 * tags], frame[29 + 4 * tags]};
      send_frame();
    end
    rgmii_idle(20);
    hold_off = 1'b0;
    wait_quiet();
    steady = 1'b0;
    $display("  %0d cycles at least from a key word to the next sequence header", key_to_sequence_min);
    if (key_to_sequence_min > 3)
      fail($sformatf("no sequence header came closer than %0d cycles after a key word", key_to_sequence_min));
    if (expected_words.size() != 0) fail($sformatf("%0d bus words missing", expected_words.size()));
    if (expected_seq.size() != 0) fail($sformatf("%0d key reports missing", expected_seq.size()));
    if (key_due_edge.size() != 0) fail($sformatf("%0d key reports still due", key_due_edge.size()));

    $display("port_rx smoke: %0d bus words, %0d reports, %0d key reports, %0d errors", words_seen, reports_seen,
             key_reports, errors);
    if (errors == 0) $display("PASS port_rx_smoke");
    else $display("FAIL port_rx_smoke");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL port_rx_smoke: time-out");
    $finish;
  end

endmodule
