// Port transmit stream

module port_tx
  import shun_pkg::*;
  import port_tx_pkg::*;
#(
  // Kept so every port stream has the same parameter list
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit REPORT_MERGE = 1'b0
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               tx_stream_rst,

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

  output logic [3:0]         rgmii_txd,
  output logic               rgmii_tx_ctl,
  output logic               rgmii_txc,

  output port_tx_stats_t     stats,

  input  logic               report_ready,
  output logic               report_start,
  input  logic [63:0]        report_data,
  input  logic [7:0]         report_ctrl,
  input  logic               report_wr,
  output logic               report_rdy,
  output logic               report_cut,
  output logic               report_busy,
  output report_merge_events_t report_events
);

  // Push bus between the hold queue and the MAC
  logic [63:0] queue_data;
  logic [7:0] queue_ctrl;
  logic queue_wr;
  logic queue_rdy;
  logic queue_open;
  logic queue_pending;
  logic [LEVEL_W-1:0] queue_level;
  hold_queue_stats_t queue_stats;

  hold_queue queue (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .stream_rst(tx_stream_rst),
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
    .out_data(queue_data),
    .out_ctrl(queue_ctrl),
    .out_wr(queue_wr),
    .out_rdy(queue_rdy),
    .out_open(queue_open),
    .out_pending(queue_pending),
    .level(queue_level),
    .stats(queue_stats)
  );

  // Merge report frames on the chosen port, or pass the queue straight on
  logic [63:0] mac_data;
  logic [7:0] mac_ctrl;
  logic mac_wr;
  logic mac_rdy;
  logic [LEVEL_W-1:0] mac_level;
  logic mac_frame_done;

  if (REPORT_MERGE) begin : merge
    report_merge reports (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .queue_data(queue_data),
      .queue_ctrl(queue_ctrl),
      .queue_wr(queue_wr),
      .queue_rdy(queue_rdy),
      .queue_open(queue_open),
      .queue_pending(queue_pending),
      .queue_level(queue_level),
      .report_ready(report_ready),
      .report_start(report_start),
      .report_data(report_data),
      .report_ctrl(report_ctrl),
      .report_wr(report_wr),
      .report_rdy(report_rdy),
      .report_cut(report_cut),
      .mac_data(mac_data),
      .mac_ctrl(mac_ctrl),
      .mac_wr(mac_wr),
      .mac_rdy(mac_rdy),
      .mac_level(mac_level),
      .mac_frame_done(mac_frame_done),
      .busy(report_busy),
      .events(report_events)
    );
  end else begin : direct
    // No report path on this port
    logic unused_report;

    assign unused_report = ^{report_ready, report_data, report_ctrl, report_wr, queue_open, queue_pending,
                             mac_frame_done};
    assign mac_data = queue_data;
    assign mac_ctrl = queue_ctrl;
    assign mac_wr = queue_wr;
    assign queue_rdy = mac_rdy;
    assign mac_level = queue_level;
    assign report_start = 1'b0;
    assign report_rdy = 1'b0;
    assign report_cut = 1'b0;
    assign report_busy = 1'b0;
    assign report_events = '0;
  end

  // MAC and pads
  logic [7:0] tx_data;
  logic tx_en;
  logic tx_er;
  mac_tx_stats_t mac_stats;

  mac_tx mac (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .in_data(mac_data),
    .in_ctrl(mac_ctrl),
    .in_wr(mac_wr),
    .in_rdy(mac_rdy),
    .queue_level(mac_level),
    .tx_data(tx_data),
    .tx_en(tx_en),
    .tx_er(tx_er),
    .frame_done(mac_frame_done),
    .stats(mac_stats)
  );

  rgmii_tx pads (
    .core_clk(core_clk),
    .tx_data(tx_data),
    .tx_en(tx_en),
    .tx_er(tx_er),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txc(rgmii_txc)
  );

  assign stats.sent = mac_stats.sent;
  assign stats.bytes = mac_stats.bytes;
  assign stats.errored = mac_stats.errored;
  assign stats.dropped = queue_stats.dropped;
  assign stats.bypassed = queue_stats.bypassed;
  assign stats.timeouts = queue_stats.timeouts;
  assign stats.discarded = queue_stats.discarded;
  assign stats.late = queue_stats.late;
  assign stats.late_drops = queue_stats.late_drops;

endmodule
