// Timestamp and second counters

module time_base
  import shun_pkg::*;
#(
  parameter int CYCLES_PER_SECOND = CORE_CYCLES_PER_SECOND,
  parameter int REPUBLISH_CYCLES = 64
) (
  input  logic                core_clk,
  input  logic                lookup_clk,
  input  logic                lookup_rst,

  output logic [63:0]         timestamp,
  output logic [SECOND_W-1:0] second,
  output logic [SECOND_W-1:0] lookup_second,
  output logic                lookup_second_valid
);

  // Count core cycles and seconds from configuration
  // No reset reaches these counters, so expiry times stay meaningful across
  // every domain reset.
  localparam int PRESCALE_W = $clog2(CYCLES_PER_SECOND);

  logic [63:0] cycle_count = '0;
  logic [PRESCALE_W-1:0] prescale = '0;
  logic [SECOND_W-1:0] second_count = '0;
  logic second_tick;

  assign second_tick = prescale == PRESCALE_W'(CYCLES_PER_SECOND - 1);

  always_ff @(posedge core_clk) begin
    cycle_count <= cycle_count + 1'b1;
    prescale <= second_tick ? '0 : prescale + 1'b1;
    if (second_tick)
      second_count <= second_count + 1'b1;
  end

  assign timestamp = cycle_count;
  assign second = second_count;

  // Publish the second to lookup_clk
  // The held copy changes only together with the toggle, and the toggle takes
  // two lookup_clk flops to arrive, so the copy is settled when it is sampled.
  // Republishing every few microseconds gives the lookup side a value soon
  // after its own reset.
  localparam int REPUBLISH_W = $clog2(REPUBLISH_CYCLES);

  logic [REPUBLISH_W-1:0] republish_count = '0;
  logic [SECOND_W-1:0] second_hold = '0;
  logic publish_toggle = 1'b0;

  always_ff @(posedge core_clk) begin
    republish_count <= republish_count + 1'b1;
    if (republish_count == '1) begin
      second_hold <= second_count;
      publish_toggle <= !publish_toggle;
    end
  end

  // Take each published value in lookup_clk
  // The toggle synchronizer and its edge detector are left out of the lookup
  // reset, so the first edge after a reset is a real one.
  logic publish_toggle_lookup;
  logic publish_toggle_seen = 1'b0;

  sync_bits toggle_sync (.clk(lookup_clk), .rst(1'b0), .d(publish_toggle), .q(publish_toggle_lookup));

  always_ff @(posedge lookup_clk)
    publish_toggle_seen <= publish_toggle_lookup;

  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst) begin
      lookup_second <= '0;
      lookup_second_valid <= 1'b0;
    end else if (publish_toggle_lookup != publish_toggle_seen) begin
      lookup_second <= second_hold;
      lookup_second_valid <= 1'b1;
    end
  end

endmodule
