// Crossing FIFO under reset checks

`timescale 1ns / 1ps

module crossing_check #(
  parameter string NAME = "fifo",
  parameter int INDEX = -1,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WRITER_USES_READY = 1'b1
) (
  input  logic wr_clk,
  input  logic wr_rst_in,
  input  logic hold,
  input  logic register_hold,
  input  logic offer_allowed,
  input  logic rd_clk,
  input  logic rd_rst_in,
  input  logic stop_traffic
);

  // Register the hold when async_fifo takes it at once
  // The holds are built for a FIFO whose ready falls in the cycle after a
  // wr_clk edge that sampled the hold, so the crossing is given that timing.
  logic hold_registered = 1'b0;

  always_ff @(posedge wr_clk) hold_registered <= hold;

  logic wr_valid;
  logic wr_ready;
  logic [31:0] wr_data;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [31:0] rd_data;
  logic wr_in_reset;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .wr_clk(wr_clk),
    .wr_rst_in(wr_rst_in),
    .wr_hold(register_hold ? hold_registered : hold),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_level(),
    .rd_clk(rd_clk),
    .rd_rst_in(rd_rst_in),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .wr_in_reset(wr_in_reset),
    .rd_in_reset()
  );

  string label;

  initial begin
    if (INDEX < 0)
      label = NAME;
    else
      label = $sformatf("%s[%0d]", NAME, INDEX);
  end

  // Counts read by the tests
  int writes = 0;
  int reads = 0;
  int violations = 0;
  int lost = 0;
  int phantoms = 0;
  int resets_ended = 0;
  int first_accept_worst = 0;

  // Write numbered words
  // The writer offers throughout every reset, so it offers in the first cycle
  // that the FIFO is out of reset, and the delay to the first accepted word is
  // measured in wr_clk cycles.
  logic offered = 1'b0;
  logic [31:0] next_word = '0;
  logic in_reset_seen = 1'b1;
  bit waiting_first = 1'b0;
  int first_delay = 0;
  logic [31:0] written[$];
  realtime written_at[$];
  realtime last_reset_at = 0;

  assign wr_valid = offered && offer_allowed;
  assign wr_data = next_word;

  always @(posedge wr_rst_in or posedge rd_rst_in) last_reset_at = $realtime;

  always @(posedge wr_clk) begin
    if (in_reset_seen && !wr_in_reset) begin
      resets_ended++;
      waiting_first = 1'b1;
      first_delay = 0;
    end
    if (wr_valid && (wr_ready || !WRITER_USES_READY)) begin
      if (wr_ready) begin
        writes++;
        written.push_back(next_word);
        written_at.push_back($realtime);
        if (rd_rst_in) begin
          violations++;
          if (violations <= 5)
            $display("FAIL at %0t: %s took word %0d while its reader was in reset", $time, label, next_word);
        end
        if (waiting_first) begin
          waiting_first = 1'b0;
          if (first_delay > first_accept_worst) first_accept_worst = first_delay;
        end
      end
      next_word <= next_word + 1'b1;
    end
    if (waiting_first) first_delay++;
    in_reset_seen <= wr_in_reset;
    offered <= (($urandom % 10) < 7 || wr_in_reset) && !stop_traffic;
  end

  // Read and match every word against the written ones
  // A word may go missing only if a reset came after it was written.
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      reads++;
      while (written.size() > 0 && written[0] != rd_data) begin
        if (last_reset_at < written_at[0]) begin
          lost++;
          if (lost <= 5)
            $display("FAIL at %0t: %s lost word %0d written at %0t with no reset since", $time, label,
                     written[0], written_at[0]);
        end
        void'(written.pop_front());
        void'(written_at.pop_front());
      end
      if (written.size() == 0) begin
        phantoms++;
        if (phantoms <= 5)
          $display("FAIL at %0t: %s returned word %0d that was never written or came out of order", $time,
                   label, rd_data);
      end else begin
        void'(written.pop_front());
        void'(written_at.pop_front());
      end
    end
    rd_ready <= ($urandom % 10) < 8;
  end

endmodule
