// Port receive stream

module port_rx
  import shun_pkg::*;
  import port_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic               rx_clk,
  input  logic               rx_rst,
  input  logic [3:0]         rgmii_rxd,
  input  logic               rgmii_rx_ctl,

  input  logic               core_clk,
  input  logic               core_rst,
  input  logic [31:0]        timestamp,
  input  logic               bypass,
  output logic [EPOCH_W-1:0] epoch,

  output logic [63:0]        out_data,
  output logic [7:0]         out_ctrl,
  output logic               out_wr,
  input  logic               out_rdy,

  output logic               request_valid,
  output lookup_request_t    request,
  input  logic               request_ready,

  output logic               local_valid,
  output logic [SEQ_W-1:0]   local_seq,
  output logic               keyed_valid,
  output logic [SEQ_W-1:0]   keyed_seq,

  output logic               link_up,
  output port_rx_stats_t     stats
);

  // Receive side
  logic rx_dv;
  logic rx_er;
  logic [7:0] rx_byte;
  logic rx_link_up;

  rgmii_rx rgmii (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte),
    .link_up(rx_link_up)
  );

  logic fifo_wr;
  logic [FRAME_WORD_W-1:0] fifo_wr_data;
  logic [FRAME_FIFO_DEPTH_LOG2:0] fifo_level;
  logic fifo_wr_rst;
  logic fifo_wr_in_reset;
  logic [3:0] drop_count_gray;

  mac_rx #(.FIFO_DEPTH_LOG2(FRAME_FIFO_DEPTH_LOG2)) mac (
    .rx_clk(rx_clk),
    .rx_rst(fifo_wr_rst),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte),
    .fifo_wr(fifo_wr),
    .fifo_data(fifo_wr_data),
    .fifo_level(fifo_level),
    .fifo_in_reset(fifo_wr_in_reset),
    .drop_count_gray(drop_count_gray)
  );

  // Crossing to core_clk
  logic fifo_rd_valid;
  logic fifo_rd_ready;
  logic [FRAME_WORD_W-1:0] fifo_rd_data;
  logic fifo_rd_rst;
  logic fifo_rd_in_reset;

  frame_fifo #(.WIDTH(FRAME_WORD_W), .DEPTH_LOG2(FRAME_FIFO_DEPTH_LOG2)) fifo (
    .wr_clk(rx_clk),
    .wr_rst_in(rx_rst),
    .wr_valid(fifo_wr),
    .wr_data(fifo_wr_data),
    .wr_level(fifo_level),
    .wr_rst(fifo_wr_rst),
    .wr_in_reset(fifo_wr_in_reset),
    .rd_clk(core_clk),
    .rd_rst_in(core_rst),
    .rd_valid(fifo_rd_valid),
    .rd_ready(fifo_rd_ready),
    .rd_data(fifo_rd_data),
    .rd_rst(fifo_rd_rst),
    .rd_in_reset(fifo_rd_in_reset)
  );

  // Core side stream
  logic out_cut;

  logic stream_hold;

  framer #(.PORT(PORT)) frame (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .timestamp(timestamp),
    .fifo_valid(fifo_rd_valid),
    .fifo_ready(fifo_rd_ready),
    .fifo_data(fifo_rd_data),
    .fifo_in_reset(fifo_rd_in_reset),
    .out_data(out_data),
    .out_ctrl(out_ctrl),
    .out_wr(out_wr),
    .out_rdy(out_rdy && !stream_hold),
    .out_cut(out_cut),
    .epoch(epoch)
  );

  logic parse_valid;
  logic [SEQ_W-1:0] parse_seq;
  logic [EPOCH_W-1:0] parse_epoch;
  logic parse_has_key;
  logic [KEY_W-1:0] parse_key;

  parser parse (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .bus_data(out_data),
    .bus_ctrl(out_ctrl),
    .bus_wr(out_wr),
    .parse_valid(parse_valid),
    .parse_seq(parse_seq),
    .parse_epoch(parse_epoch),
    .parse_has_key(parse_has_key),
    .parse_key(parse_key)
  );

  // Tell the hold queue which frames have a key, straight from the parser's flops
  assign keyed_valid = parse_valid && parse_has_key;
  assign keyed_seq = parse_seq;

  logic count_no_key;
  logic count_refused;

  key_hash hash (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .parse_valid(parse_valid),
    .parse_seq(parse_seq),
    .parse_epoch(parse_epoch),
    .parse_has_key(parse_has_key),
    .parse_key(parse_key),
    .bypass(bypass),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .local_valid(local_valid),
    .local_seq(local_seq),
    .count_no_key(count_no_key),
    .count_refused(count_refused),
    .stream_hold(stream_hold)
  );

  // Link status from the in-band bits
  sync_bits link_sync (.clk(core_clk), .rst(core_rst), .d(rx_link_up), .q(link_up));

  // Bring the whole-frame drop count across
  // Both ends of the gray count are reset by the FIFO's paired reset, so they
  // restart together.
  logic [3:0] drop_gray_at_core;
  logic [3:0] drop_seen;
  logic [3:0] drop_now;
  logic [3:0] drop_new;

  sync_bits #(.WIDTH(4)) drop_sync (
    .clk(core_clk), .rst(fifo_rd_rst), .d(drop_count_gray), .q(drop_gray_at_core));

  assign drop_now = drop_gray_at_core ^ (drop_gray_at_core >> 1) ^ (drop_gray_at_core >> 2)
                    ^ (drop_gray_at_core >> 3);

  always_ff @(posedge core_clk or posedge fifo_rd_rst) begin
    if (fifo_rd_rst) begin
      drop_seen <= '0;
      drop_new <= '0;
    end else begin
      drop_seen <= drop_now;
      drop_new <= drop_now - drop_seen;
    end
  end

  // Count from the trailers on the bus
  // The counts and the registers before them have only configuration values,
  // so a port reset leaves them running and the statistics path reads them
  // across it. A frame that the reset cuts off the bus is counted as a frame
  // and an overflow, with none of its bytes.
  logic stream_alive;
  /* verilator lint_off PROCASSINIT */
  logic frame_open = 1'b0;
  logic reset_cut = 1'b0;
  logic trailer_seen = 1'b0;
  logic trailer_cut = 1'b0;
  logic [15:0] trailer_bytes = '0;
  logic [STATUS_W-1:0] trailer_status = '0;
  logic no_key_seen = 1'b0;
  logic refused_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      stream_alive <= 1'b0;
    else
      stream_alive <= 1'b1;
  end

  initial stats = '0;

  always_ff @(posedge core_clk) begin
    trailer_seen <= out_wr && out_ctrl == CTRL_TRAILER;
    trailer_cut <= out_cut;
    trailer_bytes <= out_data[15:0];
    trailer_status <= out_data[32 +: STATUS_W];
    no_key_seen <= count_no_key;
    refused_seen <= count_refused;

    // Track the frame on the bus
    reset_cut <= frame_open && !stream_alive;
    if (!stream_alive || (out_wr && out_ctrl == CTRL_TRAILER))
      frame_open <= 1'b0;
    else if (out_wr && out_ctrl == CTRL_METADATA)
      frame_open <= 1'b1;

    // Add only on a known event, so the counts stay clean before the first reset
    if (trailer_seen || reset_cut)
      stats.frames <= stats.frames + 1'b1;
    if (trailer_seen) begin
      stats.bytes <= stats.bytes + 48'(trailer_bytes);
      stats.fcs_errors <= stats.fcs_errors + 32'(trailer_status[STATUS_FCS_ERROR]);
      stats.rx_errors <= stats.rx_errors + 32'(trailer_status[STATUS_RX_ERROR]);
      stats.runts <= stats.runts + 32'(trailer_status[STATUS_RUNT]);
      stats.truncated <= stats.truncated + 32'(trailer_status[STATUS_TRUNCATED]);
    end
    if (drop_new != '0 || trailer_seen || reset_cut)
      stats.overflows <= stats.overflows + 32'(drop_new)
                         + 32'(trailer_seen && trailer_status[STATUS_ABORTED] && !trailer_cut) + 32'(reset_cut);
    if (no_key_seen)
      stats.no_key <= stats.no_key + 1'b1;
    if (refused_seen)
      stats.refused <= stats.refused + 1'b1;
  end

endmodule
