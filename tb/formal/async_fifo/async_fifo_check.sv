// Crossing FIFO formal harness

module async_fifo_check #(
  parameter int DEPTH_LOG2 = 2,
  parameter int MAX_LEVEL_STEPS = 2,
  parameter int LATE_EDGES = 0
) (
  input logic step,
  input logic wr_clk_in,
  input logic rd_clk_in,
  input logic wr_rst_request,
  input logic rd_rst_request,
  input logic wr_valid_in,
  input logic wr_hold_in,
  input logic rd_ready_in,
  input logic pick
);

  localparam int WIDTH = DEPTH_LOG2 + 6;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* gclk *) logic global_clock;
  assign global_clock = step;

  // Two free clocks
  // Each level lasts one to MAX_LEVEL_STEPS steps, so the ratio of the two
  // clocks and their jitter are free within that bound.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic [1:0] wr_level_steps = '0;
  logic [1:0] rd_level_steps = '0;
  logic wr_rise;
  logic rd_rise;

  assign wr_rise = !wr_clk && wr_clk_in;
  assign rd_rise = !rd_clk && rd_clk_in;

  always @(posedge global_clock) begin
    wr_clk <= wr_clk_in;
    rd_clk <= rd_clk_in;
    wr_level_steps <= wr_clk_in != wr_clk ? 2'd1 : wr_level_steps + 2'd1;
    rd_level_steps <= rd_clk_in != rd_clk ? 2'd1 : rd_level_steps + 2'd1;
  end

  always @* begin
    assume (wr_level_steps < 2'(MAX_LEVEL_STEPS) || wr_clk_in != wr_clk);
    assume (rd_level_steps < 2'(MAX_LEVEL_STEPS) || rd_clk_in != rd_clk);
  end

  // Reset inputs, asserted at power-up and at any later step
  // Once asserted, a reset input stays high across two rising edges of each
  // clock, as the reset controller holds every domain reset far longer.
  logic wr_rst_in = 1'b1;
  logic rd_rst_in = 1'b1;
  logic [1:0] wr_rst_wr_edges = '0;
  logic [1:0] wr_rst_rd_edges = '0;
  logic [1:0] rd_rst_wr_edges = '0;
  logic [1:0] rd_rst_rd_edges = '0;

  always @(posedge global_clock) begin
    wr_rst_in <= wr_rst_request;
    rd_rst_in <= rd_rst_request;
    wr_rst_wr_edges <= !wr_rst_in ? 2'd0 : wr_rst_wr_edges + 2'(wr_rise && wr_rst_wr_edges != 2'd3);
    wr_rst_rd_edges <= !wr_rst_in ? 2'd0 : wr_rst_rd_edges + 2'(rd_rise && wr_rst_rd_edges != 2'd3);
    rd_rst_wr_edges <= !rd_rst_in ? 2'd0 : rd_rst_wr_edges + 2'(wr_rise && rd_rst_wr_edges != 2'd3);
    rd_rst_rd_edges <= !rd_rst_in ? 2'd0 : rd_rst_rd_edges + 2'(rd_rise && rd_rst_rd_edges != 2'd3);
  end

  always @* begin
    if (wr_rst_in && (wr_rst_wr_edges < 2'd2 || wr_rst_rd_edges < 2'd2))
      assume (wr_rst_request);
    if (rd_rst_in && (rd_rst_wr_edges < 2'd2 || rd_rst_rd_edges < 2'd2))
      assume (rd_rst_request);
  end

  // Writer and reader, each moving only at its own rising edge
  // The writer offers the number of words accepted so far, so that a lost,
  // repeated or reordered word shows in the values read.
  logic wr_valid = 1'b0;
  logic wr_hold = 1'b0;
  logic rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_count = '0;
  logic wr_ready;
  logic [DEPTH_LOG2:0] wr_level;
  logic rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic wr_in_reset;
  logic rd_in_reset;
  logic wr_fire;
  logic rd_fire;

  assign wr_fire = wr_rise && wr_valid && wr_ready;
  assign rd_fire = rd_rise && rd_valid && rd_ready;

  always @(posedge global_clock) begin
    if (wr_rise) begin
      wr_valid <= wr_valid_in;
      wr_hold <= wr_hold_in;
    end
    if (rd_rise)
      rd_ready <= rd_ready_in;
    if (wr_fire)
      wr_count <= wr_count + 1'b1;
  end

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .wr_clk,
    .wr_rst_in,
    .wr_hold,
    .wr_valid,
    .wr_ready,
    .wr_data(wr_count),
    .wr_level,
    .rd_clk,
    .rd_rst_in,
    .rd_valid,
    .rd_ready,
    .rd_data,
    .wr_in_reset,
    .rd_in_reset
  );

  // Check the handshakes against resets and the hold
  // A hold sampled at one write edge keeps wr_ready low from that edge on. A
  // reset reaches the far side within two of its edges, or three when the
  // synchronizers may capture late (LATE_EDGES 1).
  logic hold_sampled = 1'b0;

  always @(posedge global_clock)
    if (wr_rise)
      hold_sampled <= wr_hold;

  always @* begin
    assert (!(wr_ready && hold_sampled));
    assert (!(wr_ready && wr_in_reset));
    assert (!(rd_valid && rd_in_reset));
    if (wr_rst_in)
      assert (wr_in_reset);
    if (rd_rst_in)
      assert (rd_in_reset);
    if (rd_rst_in && rd_rst_wr_edges >= 2'(2 + LATE_EDGES))
      assert (wr_in_reset);
    if (wr_rst_in && wr_rst_rd_edges >= 2'(2 + LATE_EDGES))
      assert (rd_in_reset);
    assert (wr_level <= (DEPTH_LOG2 + 1)'(DEPTH));
  end

  // Follow one word chosen at random
  // Until a reset input is asserted after the word was taken, every word read
  // before it must be older, it must be read once, the next word read must be
  // newer, and the reader may not see an empty FIFO at more than three of its
  // edges while the word waits, or four with late capture.
  logic tracking = 1'b0;
  logic tracked_read = 1'b0;
  logic reset_since = 1'b0;
  logic [WIDTH-1:0] tracked = '0;
  logic [2:0] empty_edges = '0;
  logic [WIDTH-1:0] distance;
  logic newer;

  assign distance = rd_data - tracked;
  assign newer = distance != '0 && !distance[WIDTH-1];

  always @(posedge global_clock) begin
    if (!tracking) begin
      if (wr_fire && pick) begin
        tracking <= 1'b1;
        tracked_read <= 1'b0;
        tracked <= wr_count;
        reset_since <= wr_rst_in || rd_rst_in;
        empty_edges <= '0;
      end
    end else begin
      if (wr_rst_in || rd_rst_in)
        reset_since <= 1'b1;
      if (rd_rise && !rd_valid && !rd_in_reset && !tracked_read && empty_edges != 3'(3 + LATE_EDGES))
        empty_edges <= empty_edges + 3'd1;
      if (rd_fire) begin
        if (tracked_read) begin
          assert (newer);
          tracking <= 1'b0;
        end else if (rd_data == tracked) begin
          tracked_read <= 1'b1;
        end else if (newer || reset_since) begin
          assert (reset_since);
          tracking <= 1'b0;
        end
      end
    end
  end

  always @* begin
    if (tracking && !tracked_read && !reset_since && rd_rise && !rd_valid && !rd_in_reset)
      assert (empty_edges != 3'(3 + LATE_EDGES));
  end

  // Present only words written and not yet taken
  // Every word accepted before the write side was last in reset is older than
  // write_floor. Once rd_in_reset has risen after that, no such word may be
  // presented, while before it a word accepted just ahead of a reset may still
  // arrive. A word presented at a read edge must lie between the oldest word
  // that may still be presented and the newest word accepted, so a word taken
  // before, one from before a reset that the read side has seen, and one never
  // written all fail.
  logic [WIDTH-1:0] write_floor = '0;
  logic [WIDTH-1:0] read_floor = '0;
  logic read_in_reset_before = 1'b1;
  logic read_saw_reset = 1'b0;

  always @(posedge global_clock) begin
    read_in_reset_before <= rd_in_reset;
    if (wr_in_reset)
      write_floor <= wr_count;
    if (rd_in_reset && (!read_in_reset_before || read_saw_reset)) begin
      read_saw_reset <= 1'b1;
      read_floor <= wr_in_reset ? wr_count : write_floor;
    end else begin
      if (!rd_in_reset)
        read_saw_reset <= 1'b0;
      if (rd_fire)
        read_floor <= rd_data + 1'b1;
    end
  end

  always @* begin
    if (rd_rise && rd_valid)
      assert (rd_data - read_floor < wr_count - read_floor);
  end

  // Show that the output register can load while no word is in flight, as it
  // does when a write-side reset changes the pointer that the read side sees
  // before the reset itself arrives. Plain synchronizers never reach it.
  if (LATE_EDGES != 0) begin : stale_load
    always @* cover (rd_rise && fifo.rd_load && read_floor == wr_count && !rd_in_reset);
  end

  // Show that every word of the storage and the output register can be
  // used, and that a word taken after a reset in mid-run arrives
  logic [WIDTH-1:0] in_flight = '0;
  logic in_reset_before = 1'b1;
  logic [1:0] resets = 2'd1;
  logic picked_after_reset = 1'b0;

  always @(posedge global_clock) begin
    if (wr_rst_in || rd_rst_in)
      in_flight <= '0;
    else
      in_flight <= in_flight + WIDTH'(wr_fire) - WIDTH'(rd_fire);
    in_reset_before <= wr_rst_in || rd_rst_in;
    if ((wr_rst_in || rd_rst_in) && !in_reset_before && resets != 2'd3)
      resets <= resets + 2'd1;
    if (!tracking && wr_fire && pick)
      picked_after_reset <= resets >= 2'd2;
  end

  always @* begin
    cover (in_flight == WIDTH'(DEPTH + 1));
    cover (tracking && tracked_read && picked_after_reset);
  end

endmodule
