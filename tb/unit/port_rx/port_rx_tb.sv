// Port receive unit testbench
`timescale 1ps / 1ps

module port_rx_tb;
  import shun_pkg::*;
  import port_pkg::*;

  localparam int PORT = 2;
  localparam int PARTNER = PORT ^ 1;
  localparam int CORE_HALF_PS = 4000;
  localparam int RING = 1 << 18;
  localparam int FRAMES = 4096;

  // Expected frame handling
  localparam int MODE_NORMAL = 0;
  localparam int MODE_MAY_LOSE = 1;
  localparam int MODE_ABORT = 2;

  // Clocks and resets
  logic core_clk = 1'b0;
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // Resets rise after time zero so that asynchronous resets see an edge
  logic rx_clk;
  logic rx_rst = 1'b0;
  logic core_rst = 1'b0;
  initial #1000 {rx_rst, core_rst} = 2'b11;
  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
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

  port_rx #(.PORT(PORT)) dut (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .timestamp(timestamp),
    .bypass(bypass),
    .epoch(epoch),
    .out_data(out_data),
    .out_ctrl(out_ctrl),
    .out_wr(out_wr),
    .out_rdy(out_rdy),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .local_valid(local_valid),
    .local_seq(local_seq),
    .keyed_valid(keyed_valid),
    .keyed_seq(keyed_seq),
    .link_up(link_up),
    .stats(stats)
  );

  // Receive clock 60 ppm slow, wandering 40 ppm either way
  logic unused_txc = 1'b0;
  logic unused_tx_ctl = 1'b0;
  logic [3:0] unused_txd = 4'h0;

  rgmii_phy #(.CENTER_PPB(-60_000), .SWING_PPB(40_000), .STEP_PPB(8), .START_PS(2700)) phy (
    .rxc(rx_clk),
    .rx_ctl(rgmii_rx_ctl),
    .rxd(rgmii_rxd),
    .txc(unused_txc),
    .tx_ctl(unused_tx_ctl),
    .txd(unused_txd)
  );

  // Timestamp counter, whose value at time t is (t - stamp_origin) / period
  longint unsigned stamp_origin = 0;
  always @(posedge core_clk) begin
    if (stamp_origin == 0) stamp_origin = $time;
    timestamp <= timestamp + 1'b1;
  end

  function automatic longint stamp_at(input longint unsigned time_ps);
    return (longint'(time_ps) - longint'(stamp_origin)) / (2 * CORE_HALF_PS);
  endfunction

  // Results
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "reset";

  task automatic fail(input string message);
    test_errors++;
    if (test_errors <= 12) $display("  FAIL %s: %s (at %0t ps)", test_name, message, $time);
  endtask

  // Simulator-independent random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Frame under construction
  logic [7:0] frame [0:4095];
  int frame_length;
  int serial = 0;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  function automatic void put16(input int offset, input logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endfunction

  // Fill addresses and payload; bytes 10 and 11 carry a serial number
  task automatic frame_begin(input int length);
    frame_length = length;
    for (int i = 0; i < length; i++) frame[i] = random32() >> 24;
    frame[0] = 8'h02;
    frame[6] = 8'h06;
    serial++;
    put16(10, 16'(serial));
  endtask

  // Write tags from offset 12 on and return the offset of the ethertype
  function automatic int frame_tags(input int count, input logic [15:0] first, input logic [15:0] second,
                                    input logic [15:0] third);
    logic [15:0] tpid [3];
    tpid[0] = first;
    tpid[1] = second;
    tpid[2] = third;
    for (int t = 0; t < count; t++) begin
      put16(12 + 4 * t, tpid[t]);
      put16(14 + 4 * t, 16'(random32()) & 16'h0FFF);
    end
    return 12 + 4 * count;
  endfunction

  // Build an IPv4 or IPv6 frame and return its source key
  function automatic logic [KEY_W-1:0] frame_ip(input int ethertype_offset, input logic ipv6,
                                                input logic [127:0] source);
    int ip;
    ip = ethertype_offset + 2;
    if (ipv6) begin
      put16(ethertype_offset, 16'h86DD);
      for (int i = 0; i < 16; i++)
        if (ip + 8 + i < frame_length) frame[ip + 8 + i] = source[127 - 8 * i -: 8];
      return {1'b1, source[127:64]};
    end else begin
      put16(ethertype_offset, 16'h0800);
      if (ip < frame_length) frame[ip] = 8'h45;
      for (int i = 0; i < 4; i++)
        if (ip + 12 + i < frame_length) frame[ip + 12 + i] = source[31 - 8 * i -: 8];
      return {1'b0, 32'b0, source[31:0]};
    end
  endfunction

  // Work out the expected key from the tags and the ethertype
  task automatic key_of_frame(input int length, output logic has_key, output logic [KEY_W-1:0] key);
    int offset;
    int tags;
    int ip;
    logic [15:0] ethertype;
    has_key = 1'b0;
    key = '0;
    offset = 12;
    tags = 0;
    forever begin
      if (offset + 1 >= length) return;
      ethertype = {frame[offset], frame[offset + 1]};
      if (ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100) begin
        tags++;
        if (tags > 2) return;
        offset += 4;
      end else begin
        break;
      end
    end
    ip = offset + 2;
    if (ip + 15 >= length) return;
    if (ethertype == 16'h0800) begin
      has_key = 1'b1;
      key = {1'b0, 32'b0, frame[ip + 12], frame[ip + 13], frame[ip + 14], frame[ip + 15]};
    end else if (ethertype == 16'h86DD) begin
      has_key = 1'b1;
      key = {1'b1, frame[ip + 8], frame[ip + 9], frame[ip + 10], frame[ip + 11],
             frame[ip + 12], frame[ip + 13], frame[ip + 14], frame[ip + 15]};
    end
  endtask

  // Expected frames, in the order they were sent
  logic [7:0] expect_ring [RING];
  int expect_start [FRAMES];
  int expect_length [FRAMES];
  logic [STATUS_W-1:0] expect_status [FRAMES];
  logic expect_has_key [FRAMES];
  logic [KEY_W-1:0] expect_key [FRAMES];
  int expect_mode [FRAMES];
  int expect_phy [FRAMES];
  int expect_head = 0;
  int expect_tail = 0;
  int expect_bytes = 0;
  int phy_frames = 0;

  // Append the FCS, hand the frame to the PHY and record what the port must make of it
  task automatic frame_send(input logic bad_fcs, input int gap, input int error_start,
                            input int error_length, input int mode);
    logic [31:0] crc;
    int slot;
    int bus_length;
    logic has_key;
    logic [KEY_W-1:0] key;
    crc = '1;
    for (int i = 0; i < frame_length; i++) crc = crc_step(crc, frame[i]);
    crc = ~crc ^ {31'b0, bad_fcs};
    for (int i = 0; i < 4; i++) frame[frame_length + i] = crc[8 * i +: 8];
    frame_length += 4;

    bus_length = frame_length > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : frame_length;
    key_of_frame(bus_length, has_key, key);
    slot = expect_tail % FRAMES;
    expect_start[slot] = expect_bytes;
    expect_length[slot] = frame_length;
    expect_has_key[slot] = has_key;
    expect_key[slot] = key;
    expect_mode[slot] = mode;
    expect_phy[slot] = phy_frames;
    expect_status[slot] = '0;
    expect_status[slot][STATUS_FCS_ERROR] = bad_fcs;
    expect_status[slot][STATUS_RX_ERROR] = error_length > 0 && error_start < bus_length;
    expect_status[slot][STATUS_TRUNCATED] = frame_length > MAX_FRAME_BYTES;
    expect_status[slot][STATUS_RUNT] = frame_length < 64;
    for (int i = 0; i < frame_length; i++) begin
      expect_ring[(expect_bytes + i) % RING] = frame[i];
      phy.queue_byte(frame[i]);
    end
    expect_bytes += frame_length;
    expect_tail++;
    phy.queue_frame(gap, error_start, error_length, 7);
    phy_frames++;
  endtask

  // Common frame shapes
  task automatic send_ip(input int length, input int tags, input logic ipv6, input logic bad_fcs,
                         input int gap);
    logic [127:0] source;
    logic [KEY_W-1:0] unused_key;
    int offset;
    source = {random32(), random32(), random32(), random32()};
    frame_begin(length - 4);
    offset = frame_tags(tags, 16'h8100, 16'h88A8, 16'h9100);
    unused_key = frame_ip(offset, ipv6, source);
    frame_send(bad_fcs, gap, 0, 0, MODE_NORMAL);
  endtask

  // Bus monitor
  logic rdy_last = 1'b1;
  int bus_state = 0;
  logic [7:0] bus_bytes [0:4095];
  int bus_byte_count;
  int bus_word_count;
  logic bus_last_seen;
  logic [63:0] bus_sequence;
  longint unsigned bus_sequence_stamp;
  int frames_checked = 0;
  int frames_aborted = 0;
  int frames_lost = 0;
  int writes_in_reset = 0;

  // Key reports, each due two cycles after the bus word that ends its frame's key
  int edge_now = 0;
  logic bus_keyed;
  int key_reports_in_reset = 0;

  `include "key_report_check.svh"

  // Reports of completed frames, checked against the request and local-pass records
  logic [EPOCH_W-1:0] done_epoch [FRAMES];
  logic [SEQ_W-1:0] done_seq [FRAMES];
  logic done_has_key [FRAMES];
  logic done_optional_key [FRAMES];
  logic [KEY_W-1:0] done_key [FRAMES];
  logic done_bypass [FRAMES];
  int done_count = 0;

  logic sequence_known = 1'b0;
  logic [SEQ_W-1:0] sequence_next;
  logic [EPOCH_W-1:0] epoch_expected = '0;
  logic epoch_known = 1'b0;

  task automatic bus_check_frame(input logic [63:0] trailer);
    int slot;
    int bus_length;
    int words;
    logic [STATUS_W-1:0] status;
    logic [STATUS_W-1:0] compare_mask;
    logic aborted;
    longint first_stamp;
    int done;

    aborted = trailer[32 + STATUS_ABORTED];
    // Find the frame by the serial number in bytes 10 and 11, and account for those skipped
    if (expect_head == expect_tail) begin
      fail("frame on the bus that was never sent");
      return;
    end
    if (bus_byte_count >= 12)
      for (int ahead = 0; ahead < 16 && expect_head + ahead < expect_tail; ahead++) begin
        slot = (expect_head + ahead) % FRAMES;
        if (expect_length[slot] >= 12
            && {bus_bytes[10], bus_bytes[11]} == {expect_ring[(expect_start[slot] + 10) % RING],
                                                  expect_ring[(expect_start[slot] + 11) % RING]}) begin
          for (int skipped = 0; skipped < ahead; skipped++) begin
            if (expect_mode[expect_head % FRAMES] == MODE_MAY_LOSE) frames_lost++;
            else fail($sformatf("frame %0d lost", expect_phy[expect_head % FRAMES]));
            expect_head++;
          end
          break;
        end
      end
    slot = expect_head % FRAMES;
    expect_head++;
    frames_checked++;

    // Data bytes
    bus_length = expect_length[slot] > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : expect_length[slot];
    if (aborted) begin
      frames_aborted++;
      if (expect_mode[slot] == MODE_NORMAL)
        fail($sformatf("frame %0d aborted", expect_phy[slot]));
      if (bus_byte_count > bus_length)
        fail($sformatf("aborted frame %0d longer than sent", expect_phy[slot]));
    end else begin
      if (expect_mode[slot] == MODE_ABORT)
        fail($sformatf("frame %0d not aborted", expect_phy[slot]));
      if (!bus_last_seen)
        fail($sformatf("frame %0d has no last-word mark", expect_phy[slot]));
      if (bus_byte_count != bus_length)
        fail($sformatf("frame %0d carries %0d bytes, sent %0d", expect_phy[slot], bus_byte_count,
                       bus_length));
    end
    for (int i = 0; i < bus_byte_count && i < bus_length; i++)
      if (bus_bytes[i] !== expect_ring[(expect_start[slot] + i) % RING]) begin
        fail($sformatf("frame %0d byte %0d is %h, sent %h", expect_phy[slot], i, bus_bytes[i],
                       expect_ring[(expect_start[slot] + i) % RING]));
        break;
      end

    // Trailer
    words = (bus_byte_count + 7) / 8;
    status = trailer[32 +: STATUS_W];
    if (!aborted) begin
      if (trailer[15:0] != 16'(bus_length))
        fail($sformatf("frame %0d trailer length %0d, expected %0d", expect_phy[slot], trailer[15:0],
                       bus_length));
      if (trailer[31:16] != 16'(words) || bus_word_count != words)
        fail($sformatf("frame %0d trailer word count %0d, %0d words seen, expected %0d",
                       expect_phy[slot], trailer[31:16], bus_word_count, words));
      compare_mask = '1;
      if (expect_status[slot][STATUS_TRUNCATED]) compare_mask[STATUS_FCS_ERROR] = 1'b0;
      if ((status & compare_mask) != (expect_status[slot] & compare_mask))
        fail($sformatf("frame %0d status %b, expected %b", expect_phy[slot], status,
                       expect_status[slot]));
    end else if (trailer[31:16] != 16'(bus_word_count)) begin
      fail($sformatf("aborted frame %0d trailer word count %0d, %0d words seen", expect_phy[slot],
                     trailer[31:16], bus_word_count));
    end

    // Timestamp between the first preamble byte and the sequence header
    first_stamp = stamp_at(phy.first_byte_time(expect_phy[slot]));
    if (longint'(bus_sequence[63:32]) < first_stamp - 1 || longint'(bus_sequence[63:32]) > longint'(bus_sequence_stamp))
      fail($sformatf("frame %0d timestamp %0d outside %0d to %0d", expect_phy[slot], bus_sequence[63:32],
                     first_stamp, bus_sequence_stamp));

    // Compare the key seen on the bus with the one the frame was built with
    if (!aborted && expect_mode[slot] == MODE_NORMAL && bus_keyed != expect_has_key[slot])
      fail($sformatf("frame %0d carries a key on the bus %0b, built with %0b", expect_phy[slot], bus_keyed,
                     expect_has_key[slot]));

    // Keep the frame for the request check
    done = done_count % FRAMES;
    done_epoch[done] = bus_sequence[19:16];
    done_seq[done] = bus_sequence[11:0];
    done_has_key[done] = expect_has_key[slot];
    done_optional_key[done] = aborted || expect_mode[slot] != MODE_NORMAL;
    done_key[done] = expect_key[slot];
    done_bypass[done] = bypass;
    done_count++;
  endtask

  always @(posedge core_clk) begin
    edge_now++;
    if (core_rst) begin
      // A report still due when the reset cuts its frame is lost with the frame
      if (keyed_valid === 1'b1) key_reports_in_reset++;
      key_due_edge.delete();
      key_due_seq.delete();
    end else begin
      check_key_report();
    end

    if (core_rst) begin
      if (out_wr === 1'b1) writes_in_reset++;
      bus_state = 0;
    end else if (out_wr === 1'b1) begin
      if (!out_rdy && !rdy_last) fail("word written with rdy low for two cycles");
      case (out_ctrl)
        CTRL_METADATA: begin
          if (bus_state != 0) fail($sformatf("metadata word inside a frame (state %0d)", bus_state));
          if (out_data !== {16'(1 << PARTNER), 16'h0, 16'(PORT), 16'h0})
            fail($sformatf("metadata word %h", out_data));
          bus_state = 1;
        end
        CTRL_SEQUENCE: begin
          if (bus_state != 1) fail("sequence header out of place");
          if (out_data[31:21] !== '0 || out_data[20] !== 1'b0 || out_data[15:12] !== '0)
            fail($sformatf("sequence header reserved bits set: %h", out_data));
          if (out_data[19:16] !== epoch)
            fail($sformatf("sequence header epoch %0d, port epoch %0d", out_data[19:16], epoch));
          if (epoch_known && out_data[19:16] !== epoch_expected)
            fail($sformatf("sequence header epoch %0d, expected %0d", out_data[19:16], epoch_expected));
          if (sequence_known && out_data[11:0] !== sequence_next)
            fail($sformatf("sequence number %0d, expected %0d", out_data[11:0], sequence_next));
          sequence_known = 1'b1;
          sequence_next = out_data[11:0] + 1'b1;
          bus_sequence = out_data;
          bus_sequence_stamp = timestamp;
          bus_byte_count = 0;
          bus_word_count = 0;
          bus_last_seen = 1'b0;
          bus_keyed = 1'b0;
          bus_state = 2;
          if (edge_now - key_word_edge < key_to_sequence_min) key_to_sequence_min = edge_now - key_word_edge;
        end
        CTRL_TRAILER: begin
          if (bus_state != 2) fail("trailer out of place");
          else bus_check_frame(out_data);
          bus_state = 0;
        end
        default: begin
          int key_end_before;
          key_end_before = bus_key_end(bus_byte_count);
          if (bus_state != 2 || bus_last_seen) begin
            fail($sformatf("data word out of place, ctrl %h", out_ctrl));
          end else if (out_ctrl == CTRL_DATA) begin
            for (int lane = 0; lane < 8; lane++) bus_bytes[bus_byte_count + lane] = out_data[63 - 8 * lane -: 8];
            bus_byte_count += 8;
            bus_word_count++;
          end else if ($onehot(out_ctrl)) begin
            // 0x80 marks one valid byte, 0x01 all eight
            for (int lane = 0; lane < 8; lane++) begin
              bus_bytes[bus_byte_count] = out_data[63 - 8 * lane -: 8];
              bus_byte_count++;
              if (out_ctrl[7 - lane]) break;
            end
            bus_word_count++;
            bus_last_seen = 1'b1;
          end else begin
            fail($sformatf("data ctrl %h is not one-hot", out_ctrl));
          end

          // Expect the report of a key that ends in this word
          if (key_end_before < 0 && bus_key_end(bus_byte_count) >= 0) begin
            key_due_edge.push_back(edge_now + 2);
            key_due_seq.push_back(bus_sequence[11:0]);
            key_word_edge = edge_now;
            bus_keyed = 1'b1;
          end
        end
      endcase
    end
    rdy_last <= out_rdy;
  end

  // Request and local-pass records, by epoch and sequence number
  localparam int SLOTS = 1 << (EPOCH_W + SEQ_W);
  int report_kind [SLOTS];
  logic [KEY_W-1:0] report_key [SLOTS];
  logic request_waiting = 1'b0;
  lookup_request_t request_held;
  int reports_in_reset = 0;
  int request_changes = 0;
  int requests_in_bypass = 0;

  initial for (int i = 0; i < SLOTS; i++) report_kind[i] = 0;

  // Check the hash fields against the generated functions
  task automatic check_hashes(input lookup_request_t seen);
    logic [FILTER_COUNT-1:0][FILTER_HASH_W-1:0] filters;
    logic [BANK_COUNT-1:0][BUCKET_W-1:0] buckets;
    logic [FILTER_HASH_W-1:0] filter;
    logic [BUCKET_W-1:0] bucket;
    filters = seen.filter;
    buckets = seen.bucket;
    for (int i = 0; i < FILTER_COUNT; i++) begin
      filter = shun_hash_pkg::filter_hash(i, seen.key);
      if (filters[i] !== filter)
        fail($sformatf("seq %0d filter index %0d is %h, expected %h", seen.seq, i, filters[i], filter));
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      bucket = seen.key[LOW_W-1:0] ^ shun_hash_pkg::bucket_hash(b, seen.key[KEY_W-1:LOW_W]);
      if (buckets[b] !== bucket)
        fail($sformatf("seq %0d bucket %0d is %h, expected %h", seen.seq, b, buckets[b], bucket));
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      if (request_valid === 1'b1 || local_valid === 1'b1) reports_in_reset++;
      request_waiting <= 1'b0;
    end else begin
      if (request_waiting && (request_valid !== 1'b1 || request !== request_held)) request_changes++;
      request_waiting <= request_valid === 1'b1 && request_ready !== 1'b1;
      request_held <= request;
      if (request_valid === 1'b1 && request_ready === 1'b1) begin
        if (bypass) requests_in_bypass++;
        report_kind[{request.epoch, request.seq}] += 1;
        report_key[{request.epoch, request.seq}] = request.key;
        check_hashes(request);
      end
      if (local_valid === 1'b1)
        report_kind[{epoch, local_seq}] += 100;
    end
  end

  // Match every completed frame with exactly one request or local pass
  int done_checked = 0;

  task automatic check_reports(input logic strict);
    int index;
    int slot;
    for (; done_checked < done_count; done_checked++) begin
      slot = done_checked % FRAMES;
      index = {done_epoch[slot], done_seq[slot]};
      if (report_kind[index] == 1) begin
        if (!done_has_key[slot] && !done_optional_key[slot])
          fail($sformatf("request for seq %0d, a frame without a key", done_seq[slot]));
        else if (report_key[index] !== done_key[slot])
          fail($sformatf("request for seq %0d has key %h, expected %h", done_seq[slot],
                         report_key[index], done_key[slot]));
        if (done_bypass[slot])
          fail($sformatf("request for seq %0d sent in bypass", done_seq[slot]));
      end else if (report_kind[index] == 100) begin
        if (done_has_key[slot] && !done_bypass[slot] && !done_optional_key[slot])
          fail($sformatf("local pass for seq %0d, a frame with key %h", done_seq[slot], done_key[slot]));
      end else begin
        fail($sformatf("seq %0d has %0d requests and %0d local passes", done_seq[slot],
                       report_kind[index] % 100, report_kind[index] / 100));
      end
      report_kind[index] = 0;
    end
    for (int i = 0; i < SLOTS; i++)
      if (report_kind[i] != 0) begin
        if (strict)
          fail($sformatf("report for epoch %0d seq %0d without a frame", i >> SEQ_W, i % (1 << SEQ_W)));
        report_kind[i] = 0;
      end
  endtask

  // Wait until the PHY has sent everything and the bus has been quiet a while
  task automatic wait_quiet;
    int quiet;
    phy.wait_sent();
    quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      quiet = (out_wr || request_valid || local_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic test_begin(input string name);
    test_name = name;
    test_errors = 0;
    $display("test %s", name);
  endtask

  task automatic test_end;
    wait_quiet();
    check_reports(1'b1);
    if (expect_head != expect_tail) begin
      for (int i = expect_head; i < expect_tail; i++)
        if (expect_mode[i % FRAMES] == MODE_MAY_LOSE) frames_lost++;
        else fail($sformatf("frame %0d never came out", expect_phy[i % FRAMES]));
      expect_head = expect_tail;
    end
    if (writes_in_reset != 0) fail($sformatf("%0d bus writes in reset", writes_in_reset));
    if (reports_in_reset != 0) fail($sformatf("%0d request or local strobes in reset", reports_in_reset));
    if (request_changes != 0) fail($sformatf("request withdrawn or changed %0d times before taken",
                                             request_changes));
    if (requests_in_bypass != 0) fail($sformatf("%0d requests taken in bypass", requests_in_bypass));
    if (key_reports_in_reset != 0) fail($sformatf("%0d key reports in reset", key_reports_in_reset));
    if (key_due_edge.size() != 0) fail($sformatf("%0d key reports still due", key_due_edge.size()));
    if (phy.timing_errors != 0) fail("PHY model timing error");
    writes_in_reset = 0;
    reports_in_reset = 0;
    request_changes = 0;
    requests_in_bypass = 0;
    key_reports_in_reset = 0;
    if (test_errors == 0) begin
      tests_passed++;
      $display("  pass %s (%0d frames checked, %0d aborted, %0d lost, %0d key reports)", test_name,
               frames_checked, frames_aborted, frames_lost, key_reports);
    end else begin
      tests_failed++;
      $display("  FAIL %s with %0d errors", test_name, test_errors);
    end
    frames_checked = 0;
    frames_aborted = 0;
    frames_lost = 0;
    key_reports = 0;
  endtask

  // Release the two halves of a port reset on their own clocks
  task automatic release_resets(input logic receive_first);
    if (receive_first) begin
      @(posedge rx_clk) rx_rst <= 1'b0;
      repeat (3) @(posedge core_clk);
      @(posedge core_clk) core_rst <= 1'b0;
    end else begin
      @(posedge core_clk) core_rst <= 1'b0;
      repeat (3) @(posedge rx_clk);
      @(posedge rx_clk) rx_rst <= 1'b0;
    end
  endtask

  // Back-pressure patterns
  int rdy_mode = 0;
  always @(posedge core_clk)
    case (rdy_mode)
      0: out_rdy <= 1'b1;
      1: out_rdy <= (random32() % 4) != 0;
      2: out_rdy <= (random32() % 16) < 3;
      default: out_rdy <= 1'b0;
    endcase

  // Wait until the PHY is a given number of bytes into its frame
  task automatic wait_phy_bytes(input int frame, input int bytes);
    while (phy.frames_sent < frame || (phy.frames_sent == frame && !phy.sending)) @(posedge rx_clk);
    repeat (8 + bytes) @(posedge rx_clk);
  endtask

  logic [EPOCH_W-1:0] epoch_before;
  int frame_index;
  int length;

  initial begin
    $display("port_rx unit test, port %0d", PORT);

    // Power-up: epoch zero, then one step at the first release
    test_begin("power_up_epoch");
    repeat (5) @(posedge core_clk);
    if (epoch !== '0) fail($sformatf("epoch %0d at power-up, expected 0", epoch));
    if (out_wr !== 1'b0 || request_valid !== 1'b0 || local_valid !== 1'b0 || keyed_valid !== 1'b0)
      fail("outputs active in reset");
    release_resets(1'b1);
    repeat (4) @(posedge core_clk);
    if (epoch !== 4'd1) fail($sformatf("epoch %0d after the first release, expected 1", epoch));
    epoch_expected = epoch;
    epoch_known = 1'b1;
    repeat (200) @(posedge core_clk);
    if (link_up !== 1'b1) fail("link not up from in-band status");
    test_end();

    // IPv4 and IPv6 with zero, one and two tags in every order, and sizes up to 1,518
    test_begin("ip_frames_and_tags");
    for (int v6 = 0; v6 < 2; v6++)
      for (int tags = 0; tags <= 2; tags++)
        for (int n = 0; n < 3; n++)
          send_ip(n == 0 ? 64 : random_range(64, 1518), tags, v6[0], 1'b0, 12);
    begin
      logic [15:0] tpids [3];
      logic [KEY_W-1:0] unused_key;
      int offset;
      tpids[0] = 16'h8100;
      tpids[1] = 16'h88A8;
      tpids[2] = 16'h9100;
      for (int first = 0; first < 3; first++)
        for (int second = 0; second < 3; second++)
          for (int v6 = 0; v6 < 2; v6++) begin
            frame_begin(random_range(60, 300));
            offset = frame_tags(2, tpids[first], tpids[second], 16'h0);
            unused_key = frame_ip(offset, v6[0], {random32(), random32(), random32(), random32()});
            frame_send(1'b0, 12, 0, 0, MODE_NORMAL);
          end
      for (int first = 0; first < 3; first++) begin
        frame_begin(100);
        offset = frame_tags(1, tpids[first], 16'h0, 16'h0);
        unused_key = frame_ip(offset, first[0], {random32(), random32(), random32(), random32()});
        frame_send(1'b0, 12, 0, 0, MODE_NORMAL);
      end
    end
    test_end();

    // Three tags, non-IP ethertypes and a tag over non-IP: no key
    test_begin("no_key_frames");
    begin
      logic [15:0] kinds [6];
      logic [KEY_W-1:0] unused_key;
      int offset;
      kinds[0] = 16'h0806;
      kinds[1] = 16'h88CC;
      kinds[2] = 16'h0842;
      kinds[3] = 16'h8847;
      kinds[4] = 16'h0801;
      kinds[5] = 16'h86DC;
      for (int k = 0; k < 6; k++) begin
        frame_begin(random_range(60, 200));
        offset = frame_tags(k % 3, 16'h88A8, 16'h8100, 16'h0);
        put16(offset, kinds[k]);
        frame_send(1'b0, 12, 0, 0, MODE_NORMAL);
      end
      for (int v6 = 0; v6 < 2; v6++) begin
        frame_begin(120);
        offset = frame_tags(3, 16'h8100, 16'h9100, 16'h88A8);
        unused_key = frame_ip(offset, v6[0], {random32(), random32(), random32(), random32()});
        frame_send(1'b0, 12, 0, 0, MODE_NORMAL);
        frame_begin(120);
        offset = frame_tags(3, 16'h88A8, 16'h88A8, 16'h8100);
        unused_key = frame_ip(offset, v6[0], {random32(), random32(), random32(), random32()});
        frame_send(1'b0, 12, 0, 0, MODE_NORMAL);
      end
    end
    test_end();

    // Frames that end just before and just at the last byte of the source field
    test_begin("short_of_the_key");
    for (int tags = 0; tags <= 2; tags++)
      for (int v6 = 0; v6 < 2; v6++) begin
        send_ip(30 + 4 * tags - 1, tags, v6[0], 1'b0, 12);
        send_ip(30 + 4 * tags, tags, v6[0], 1'b0, 12);
        send_ip(30 + 4 * tags + 1, tags, v6[0], 1'b0, 12);
      end
    for (int length_small = 5; length_small < 30; length_small += 4)
      send_ip(length_small, 0, 1'b0, 1'b0, 12);
    test_end();

    // Runts around 64 bytes, with good and bad FCS
    test_begin("runts_and_fcs_errors");
    for (length = 60; length <= 66; length++) begin
      send_ip(length, 1, length[0], 1'b0, 12);
      send_ip(length, 0, 1'b0, 1'b1, 12);
    end
    for (int n = 0; n < 6; n++)
      send_ip(random_range(64, 1518), n % 3, n[0], 1'b1, 12);
    test_end();

    // RX_ER in the header, in the key, in the payload and in the FCS
    test_begin("rx_er");
    begin
      int positions [6];
      logic [KEY_W-1:0] unused_key;
      int offset;
      positions[0] = 3;
      positions[1] = 27;
      positions[2] = 40;
      positions[3] = 200;
      positions[4] = 251;
      positions[5] = 253;
      for (int n = 0; n < 6; n++) begin
        frame_begin(252);
        offset = frame_tags(n % 3, 16'h9100, 16'h8100, 16'h0);
        unused_key = frame_ip(offset, n[0], {random32(), random32(), random32(), random32()});
        frame_send(1'b0, 12, positions[n], n == 3 ? 5 : 1, MODE_NORMAL);
      end
    end
    test_end();

    // Lengths around the 2,048-byte limit; the following frame must be whole
    test_begin("over_2048_bytes");
    send_ip(2047, 2, 1'b0, 1'b0, 12);
    send_ip(2048, 2, 1'b1, 1'b0, 12);
    send_ip(2049, 0, 1'b0, 1'b0, 12);
    send_ip(64, 0, 1'b0, 1'b0, 12);
    send_ip(2100, 1, 1'b1, 1'b0, 12);
    send_ip(3000, 0, 1'b0, 1'b1, 12);
    send_ip(64, 1, 1'b1, 1'b0, 12);
    test_end();

    // Minimum frames back to back at the 12-byte gap, then at an 8-byte gap
    test_begin("back_to_back");
    for (int n = 0; n < 120; n++)
      send_ip(n % 5 == 4 ? 60 : 64, n % 3, n[1], 1'b0, 12);
    for (int n = 0; n < 40; n++)
      send_ip(64, n % 3, n[0], 1'b0, 8);
    test_end();

    // Both extremes of the receive clock offset
    test_begin("clock_offset_extremes");
    phy.center_ppb = 100_000;
    phy.swing_ppb = 0;
    for (int n = 0; n < 10; n++) send_ip(n == 0 ? 2048 : 64, n % 3, n[0], 1'b0, 12);
    wait_quiet();
    phy.center_ppb = -100_000;
    for (int n = 0; n < 10; n++) send_ip(n == 0 ? 2048 : 64, n % 3, n[0], 1'b0, 12);
    wait_quiet();
    phy.center_ppb = 0;
    phy.swing_ppb = 100_000;
    phy.step_ppb = 50;
    for (int n = 0; n < 30; n++) send_ip(random_range(64, 600), n % 3, n[0], 1'b0, 12);
    test_end();

    // Random back-pressure on the push bus
    test_begin("out_rdy_backpressure");
    rdy_mode = 1;
    for (int n = 0; n < 60; n++) send_ip(random_range(60, 400), n % 3, n[0], n % 7 == 0, 12);
    wait_quiet();
    rdy_mode = 2;
    for (int n = 0; n < 20; n++) send_ip(random_range(60, 200), n % 3, n[0], 1'b0, 12);
    wait_quiet();
    rdy_mode = 0;
    test_end();

    // The hold queue full for long enough to overflow the frame FIFO
    test_begin("frame_fifo_overflow");
    rdy_mode = 3;
    for (int n = 0; n < 12; n++) begin
      frame_begin(1400);
      put16(12, 16'h0800);
      frame_send(1'b0, 12, 0, 0, MODE_MAY_LOSE);
    end
    phy.wait_sent();
    repeat (100) @(posedge core_clk);
    rdy_mode = 0;
    wait_quiet();
    for (; expect_head < expect_tail; expect_head++) frames_lost++;
    if (frames_lost + frames_aborted == 0) fail("nothing was lost, so the FIFO never overflowed");
    for (int n = 0; n < 10; n++) send_ip(random_range(64, 300), n % 3, n[0], 1'b0, 12);
    test_end();

    // Requests held until taken while frames keep arriving
    test_begin("request_held");
    @(posedge core_clk) request_ready <= 1'b0;
    for (int n = 0; n < 12; n++) send_ip(n % 2 ? 64 : 300, n % 3, n[0], 1'b0, 12);
    repeat (3000) @(posedge core_clk);
    request_ready <= 1'b1;
    wait_quiet();
    for (int n = 0; n < 30; n++) send_ip(64, n % 3, n[0], 1'b0, 12);
    for (int n = 0; n < 2000; n++) @(posedge core_clk) request_ready <= (random32() % 8) == 0;
    request_ready <= 1'b1;
    test_end();

    // Short frames whose key ends in their last word, held back and then sent back to back, so
    // that a sequence header follows a key word as closely as the bus allows
    test_begin("key_report_backlog");
    rdy_mode = 3;
    key_to_sequence_min = 1000;
    for (int n = 0; n < 12; n++)
      if (n % 4 == 3) send_ip(n % 8 == 3 ? 29 : 24, 0, 1'b0, 1'b0, 8);
      else send_ip(30 + 4 * (n % 3), n % 3, n[1], 1'b0, 8);
    phy.wait_sent();
    repeat (20) @(posedge core_clk);
    rdy_mode = 0;
    wait_quiet();
    $display("  %0d cycles at least from a key word to the next sequence header", key_to_sequence_min);
    if (key_to_sequence_min > 3)
      fail($sformatf("no sequence header came closer than %0d cycles after a key word", key_to_sequence_min));
    test_end();

    // Keyed frames pass locally in bypass
    test_begin("bypass");
    @(posedge core_clk) bypass <= 1'b1;
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < 12; n++) send_ip(random_range(64, 200), n % 3, n[0], 1'b0, 12);
    wait_quiet();
    @(posedge core_clk) bypass <= 1'b0;
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < 4; n++) send_ip(64, n % 3, n[0], 1'b0, 12);
    test_end();

    // Receive reset alone in mid-frame
    test_begin("rx_reset_mid_frame");
    epoch_before = epoch;
    send_ip(200, 0, 1'b0, 1'b0, 12);
    frame_index = phy_frames;
    send_ip(1500, 1, 1'b0, 1'b0, 200);
    expect_mode[(expect_tail - 1) % FRAMES] = MODE_ABORT;
    wait_phy_bytes(frame_index, 600);
    rx_rst <= 1'b1;
    repeat (20) @(posedge rx_clk);
    // Release while the rest of the frame is still on the pins
    @(posedge rx_clk) rx_rst <= 1'b0;
    phy.wait_sent();
    repeat (300) @(posedge rx_clk);
    for (int n = 0; n < 4; n++) send_ip(100, n % 3, n[0], 1'b0, 12);
    wait_quiet();
    if (epoch !== epoch_before) fail($sformatf("epoch stepped from %0d to %0d on a receive reset", epoch_before,
                                               epoch));
    test_end();

    // Receive reset alone, with a frame starting in the first cycle after it ends
    test_begin("rx_reset_first_cycle");
    phy.paused = 1'b1;
    rx_rst <= 1'b1;
    repeat (10) @(posedge rx_clk);
    send_ip(80, 1, 1'b1, 1'b0, 12);
    @(posedge rx_clk);
    rx_rst <= 1'b0;
    phy.paused = 1'b0;
    wait_quiet();
    test_end();

    // Port reset in mid-frame: nothing moves in reset, the epoch steps, the next frame is whole
    for (int order = 0; order < 2; order++) begin
      test_begin(order == 0 ? "port_reset_mid_frame" : "port_reset_core_first");
      epoch_before = epoch;
      send_ip(300, 2, 1'b0, 1'b0, 12);
      frame_index = phy_frames;
      send_ip(1200, 1, 1'b1, 1'b0, 12);
      send_ip(64, 0, 1'b0, 1'b0, 12);
      wait_phy_bytes(frame_index, 500);
      rx_rst <= 1'b1;
      core_rst <= 1'b1;
      phy.wait_sent();
      repeat (50) @(posedge core_clk);
      // Frames caught by the reset are gone; the monitor has already taken the ones before
      if (expect_head < expect_tail && expect_phy[expect_head % FRAMES] < frame_index)
        fail("frame before the reset never came out");
      expect_head = expect_tail;
      check_reports(1'b0);
      if (epoch !== epoch_before) fail("epoch changed while in reset");
      phy.paused = 1'b1;
      send_ip(90, 2, 1'b1, 1'b0, 12);
      send_ip(64, 0, 1'b0, 1'b0, 12);
      sequence_known = 1'b0;
      epoch_expected = epoch_before + 1'b1;
      release_resets(order == 0);
      phy.paused = 1'b0;
      wait_quiet();
      if (epoch !== epoch_before + 1'b1)
        fail($sformatf("epoch %0d after the port reset, expected %0d", epoch, epoch_before + 1'b1));
      test_end();
    end

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "port_rx unit test failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd400_000_000_000);
    $display("  FAIL time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "port_rx unit test timed out");
  end

endmodule
