// Receive statistics across port resets
`timescale 1ps / 1ps

module port_rx_stats_tb;
  import shun_pkg::*;
  import port_pkg::*;
  import port_tx_pkg::*;
  import host_pkg::*;

  localparam int CORE_HALF_PS = 4000;
  localparam int KINDS = 7;

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "RX_FRAMES";
      1: return "RX_BYTES";
      2: return "RX_FCS_ERRORS";
      3: return "RX_ERRORS";
      4: return "RX_RUNTS";
      5: return "RX_TRUNCATED";
      default: return "RX_OVERFLOWS";
    endcase
  endfunction

  // Clocks and resets
  // The port reset reaches both halves of the port at once and is released on
  // each clock, as the reset controller does. The core reset is the device
  // reset of the statistics path, and it resets the port as well.
  logic core_clk = 1'b0;
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  logic rx_clk;
  logic device_rst = 1'b0;
  logic port_core_rst = 1'b0;
  logic port_rx_rst = 1'b0;
  initial #1000 {device_rst, port_core_rst, port_rx_rst} = 3'b111;

  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
  logic [63:0] out_data;
  logic [7:0] out_ctrl;
  logic out_wr;
  logic out_rdy = 1'b1;
  logic request_valid;
  lookup_request_t request;
  logic local_valid;
  logic [SEQ_W-1:0] local_seq;
  logic keyed_valid;
  logic [SEQ_W-1:0] keyed_seq;
  logic link_up;
  logic [EPOCH_W-1:0] epoch;
  port_rx_stats_t rx_stats;
  port_events_t events;

  port_rx #(.PORT(0)) dut (
    .rx_clk(rx_clk),
    .rx_rst(port_rx_rst),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .core_clk(core_clk),
    .core_rst(port_core_rst),
    .timestamp(32'd0),
    .bypass(1'b1),
    .epoch(epoch),
    .out_data(out_data),
    .out_ctrl(out_ctrl),
    .out_wr(out_wr),
    .out_rdy(out_rdy),
    .request_valid(request_valid),
    .request(request),
    .request_ready(1'b1),
    .local_valid(local_valid),
    .local_seq(local_seq),
    .keyed_valid(keyed_valid),
    .keyed_seq(keyed_seq),
    .link_up(link_up),
    .stats(rx_stats)
  );

  port_events event_source (
    .core_clk(core_clk),
    .core_rst(device_rst),
    .rx_stats(rx_stats),
    .tx_stats('0),
    .link_up(1'b1),
    .events(events)
  );

  logic unused_txc = 1'b0;
  logic unused_tx_ctl = 1'b0;
  logic [3:0] unused_txd = 4'h0;

  rgmii_phy #(.CENTER_PPB(45_000), .SWING_PPB(30_000), .STEP_PPB(8), .START_PS(1900)) phy (
    .rxc(rx_clk),
    .rx_ctl(rgmii_rx_ctl),
    .rxd(rgmii_rxd),
    .txc(unused_txc),
    .tx_ctl(unused_tx_ctl),
    .txd(unused_txd)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("port_rx_stats: FAIL %s", what);
    end
  endtask

  // Sums the statistics path must reach, from the bus and the MAC's drop count
  longint expected [KINDS];
  longint counted [KINDS];
  int frames_cut = 0;
  int drops_seen = 0;
  logic frame_on_bus = 1'b0;

  task automatic clear_sums();
    for (int k = 0; k < KINDS; k++) begin
      expected[k] = 0;
      counted[k] = 0;
    end
  endtask

  // Read the trailers on the bus
  // A trailer that the framer makes for a receive-side reset is not an
  // overflow. Port resets here reset both sides, so it does not occur.
  always @(posedge core_clk) begin
    if (out_wr && out_ctrl == CTRL_METADATA)
      frame_on_bus = 1'b1;
    if (out_wr && out_ctrl == CTRL_TRAILER) begin
      frame_on_bus = 1'b0;
      expected[0] += 1;
      expected[1] += out_data[15:0];
      expected[2] += out_data[32 + STATUS_FCS_ERROR];
      expected[3] += out_data[32 + STATUS_RX_ERROR];
      expected[4] += out_data[32 + STATUS_RUNT];
      expected[5] += out_data[32 + STATUS_TRUNCATED];
      expected[6] += out_data[32 + STATUS_ABORTED] && !dut.out_cut;
    end
  end

  // Count the frames the MAC drops whole
  logic [3:0] drop_count_seen = '0;

  always @(posedge rx_clk) begin
    if (!port_rx_rst && dut.mac.drop_count != drop_count_seen) begin
      expected[6] += 4'(dut.mac.drop_count - drop_count_seen);
      drops_seen += 4'(dut.mac.drop_count - drop_count_seen);
    end
    drop_count_seen <= port_rx_rst ? 4'd0 : dut.mac.drop_count;
  end

  // Add up the events
  always @(posedge core_clk) begin
    if (!device_rst) begin
      counted[0] += events.rx_frame;
      counted[1] += events.rx_frame ? events.rx_bytes : 12'd0;
      counted[2] += events.rx_fcs_error;
      counted[3] += events.rx_error;
      counted[4] += events.rx_runt;
      counted[5] += events.rx_truncated;
      counted[6] += events.rx_overflow;
    end
  end

  // Port reset from a core_clk edge, released on each clock
  task automatic port_reset(input int cycles);
    @(negedge core_clk);
    if (frame_on_bus) begin
      expected[0] += 1;
      expected[6] += 1;
      frames_cut++;
      frame_on_bus = 1'b0;
    end
    port_core_rst = 1'b1;
    port_rx_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    fork
      @(posedge core_clk) port_core_rst <= 1'b0;
      @(posedge rx_clk) port_rx_rst <= 1'b0;
    join
  endtask

  // Frames of random bytes, with their own FCS
  longint sent_bytes = 0;
  int sent_frames = 0;

  task automatic send_frame(input int length, input logic bad_fcs, input int error_at);
    for (int i = 0; i < length - 4; i++)
      phy.queue_byte(i == 0 ? 8'h02 : 8'($urandom));
    phy.queue_fcs(bad_fcs);
    phy.queue_frame(12, error_at, error_at >= 0 ? 2 : 0, 7);
    sent_bytes += length > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : length;
    sent_frames++;
  endtask

  task automatic wait_quiet();
    int quiet;
    phy.wait_sent();
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = out_wr ? 0 : quiet + 1;
    end
  endtask

  task automatic compare(input string what);
    for (int k = 0; k < KINDS; k++)
      check(counted[k] == expected[k],
            $sformatf("%s: %s counted %0d, expected %0d", what, kind_name(k), counted[k], expected[k]));
    $display("port_rx_stats: %s: %0d frames, %0d bytes, %0d overflows", what, counted[0], counted[1], counted[6]);
  endtask

  initial begin
    clear_sums();

    $display("port_rx_stats: power-up");
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    device_rst = 1'b0;
    port_reset(4);
    repeat (200) @(posedge core_clk);

    $display("port_rx_stats: frames of every status, no resets");
    sent_bytes = 0;
    sent_frames = 0;
    for (int n = 0; n < 40; n++)
      case (n % 8)
        0: send_frame($urandom_range(63, 20), 1'b0, -1);
        1: send_frame($urandom_range(2200, 2049), 1'b0, -1);
        2: send_frame($urandom_range(1518, 64), 1'b1, -1);
        3: send_frame($urandom_range(1518, 64), 1'b0, $urandom_range(50, 10));
        default: send_frame($urandom_range(1518, 64), 1'b0, -1);
      endcase
    wait_quiet();
    compare("no resets");
    check(expected[0] == sent_frames && expected[1] == sent_bytes,
          $sformatf("bus carried %0d frames and %0d bytes, sent %0d and %0d", expected[0], expected[1],
                    sent_frames, sent_bytes));
    check(expected[2] == 5 && expected[3] == 5 && expected[4] == 5 && expected[5] == 5,
          "status counts differ from the frames sent");

    $display("port_rx_stats: frame FIFO overflow with the bus held off");
    out_rdy = 1'b0;
    for (int n = 0; n < 10; n++)
      send_frame(1200, 1'b0, -1);
    phy.wait_sent();
    repeat (100) @(posedge core_clk);
    out_rdy = 1'b1;
    wait_quiet();
    check(drops_seen > 0, "no frame was dropped whole");
    compare("overflow");

    $display("port_rx_stats: port resets with frames on the bus");
    for (int n = 0; n < 24; n++) begin
      send_frame($urandom_range(1518, 300), 1'b0, -1);
      send_frame($urandom_range(200, 64), 1'b0, -1);
      case (n % 3)
        0: wait (frame_on_bus);
        1: wait (!frame_on_bus && phy.sending);
        default: ;
      endcase
      repeat ($urandom_range(150, 1)) @(posedge core_clk);
      port_reset(n % 4 == 0 ? 300 : $urandom_range(8, 2));
      repeat ($urandom_range(400, 20)) @(posedge core_clk);
    end
    wait_quiet();
    check(frames_cut >= 4, $sformatf("only %0d frames were cut on the bus", frames_cut));
    compare("port resets");

    $display("port_rx_stats: device reset in traffic");
    for (int n = 0; n < 6; n++)
      send_frame(900, 1'b0, -1);
    wait (frame_on_bus);
    repeat (30) @(posedge core_clk);
    @(negedge core_clk);
    device_rst = 1'b1;
    port_reset(6);
    @(negedge core_clk);
    device_rst = 1'b0;
    clear_sums();
    frame_on_bus = 1'b0;
    for (int n = 0; n < 10; n++)
      send_frame($urandom_range(1518, 64), 1'b0, -1);
    wait_quiet();
    compare("after a device reset");

    $display("%0d passed, %0d failed", passed, failed);
    $display("port_rx_stats: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("port_rx_stats: FAIL, time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
