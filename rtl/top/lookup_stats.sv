// Lookup-side statistics to core_clk

module lookup_stats
  import shun_pkg::lookup_statistics_t;
  import host_pkg::*;
(
  input  logic              lookup_clk,
  input  logic              lookup_rst,

  // Running counts are cleared by the lookup reset. Only their low bits are
  // read, since each steps by less than 256 in a cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_statistics_t statistics,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              core_clk,
  input  logic              core_rst,
  output logic              increment_valid,
  input  logic              increment_ready,
  output lookup_increment_t increment
);

  localparam int RUNNING = 6;
  localparam int LOW_W = 8;
  localparam int LAST = STAT_LOOKUP_COUNT - 1;

  // Take each running count's step from its low bits
  logic [RUNNING-1:0][LOW_W-1:0] running_now;
  logic [RUNNING-1:0][LOW_W-1:0] running_seen;
  logic [RUNNING-1:0][LOW_W-1:0] running_step;

  assign running_now[STAT_LOOKUPS] = statistics.lookups[LOW_W-1:0];
  assign running_now[STAT_FILTER_HITS] = statistics.filter_hits[LOW_W-1:0];
  assign running_now[STAT_CONFIRMED] = statistics.confirmed[LOW_W-1:0];
  assign running_now[STAT_LOOKUP_FILTER_PARITY] = statistics.lookup_filter_parity[LOW_W-1:0];
  assign running_now[STAT_LOOKUP_ENTRY_PARITY] = statistics.entry_parity[LOW_W-1:0];
  assign running_now[STAT_FLUSHED] = statistics.flushed[LOW_W-1:0];

  for (genvar k = 0; k < RUNNING; k++) begin : step
    assign running_step[k] = running_now[k] - running_seen[k];
  end

  // Register this cycle's steps, one per counter
  // The event outputs of the update engine are decoded from its state, so
  // they are registered here before any other use.
  logic [STAT_LOOKUP_COUNT-1:0][LOOKUP_AMOUNT_W-1:0] arrived;

  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst) begin
      running_seen <= '0;
      arrived <= '0;
    end else begin
      running_seen <= running_now;
      for (int k = 0; k < RUNNING; k++)
        arrived[k] <= LOOKUP_AMOUNT_W'(running_step[k]);
      arrived[STAT_INSERTED] <= LOOKUP_AMOUNT_W'(statistics.inserted);
      arrived[STAT_REFRESHED] <= LOOKUP_AMOUNT_W'(statistics.refreshed);
      arrived[STAT_DELETED] <= LOOKUP_AMOUNT_W'(statistics.deleted);
      arrived[STAT_ABSENT] <= LOOKUP_AMOUNT_W'(statistics.absent);
      arrived[STAT_TABLE_FULL] <= LOOKUP_AMOUNT_W'(statistics.table_full);
      arrived[STAT_TTL_REJECTED] <= LOOKUP_AMOUNT_W'(statistics.ttl_rejected);
      arrived[STAT_BAD_OPCODE] <= LOOKUP_AMOUNT_W'(statistics.bad_opcode);
      arrived[STAT_AGE_DELETED] <= LOOKUP_AMOUNT_W'(statistics.age_deleted);
      arrived[STAT_MOVES] <= LOOKUP_AMOUNT_W'(statistics.moved);
      arrived[STAT_UPDATE_FILTER_PARITY] <= LOOKUP_AMOUNT_W'(statistics.update_filter_parity);
      arrived[STAT_ENTRIES_LOST] <= LOOKUP_AMOUNT_W'(statistics.entry_lost);
      arrived[STAT_UNDERFLOWS] <= LOOKUP_AMOUNT_W'(statistics.underflow);
      arrived[STAT_SCAN_LATE_STARTS] <= LOOKUP_AMOUNT_W'(statistics.scan_late_start);
    end
  end

  // Gather the steps and send one counter's sum per cycle, in turn
  // A counter is offered at least every 19 cycles while the FIFO accepts. Each
  // sum is wide enough for 19 of its largest steps (1, 3, 7 or 31) with room
  // for over 100 cycles of a FIFO held in its paired reset.
  function automatic int sum_width(input int k);
    case (k)
      STAT_FLUSHED: return LOOKUP_AMOUNT_W;
      STAT_LOOKUP_FILTER_PARITY, STAT_LOOKUP_ENTRY_PARITY, STAT_UPDATE_FILTER_PARITY: return 10;
      default: return 8;
    endcase
  endfunction

  logic [STAT_LOOKUP_COUNT-1:0][LOOKUP_AMOUNT_W-1:0] pending;
  logic [LOOKUP_INDEX_W-1:0] turn;
  logic send_valid;
  logic send_ready;
  logic advance;
  lookup_increment_t send;

  assign send.index = turn;
  assign send.amount = pending[turn];
  assign send_valid = send.amount != '0;
  assign advance = !send_valid || send_ready;

  for (genvar k = 0; k < STAT_LOOKUP_COUNT; k++) begin : sum
    localparam int WIDTH = sum_width(k);
    logic [WIDTH-1:0] total;

    always_ff @(posedge lookup_clk or posedge lookup_rst) begin
      if (lookup_rst)
        total <= '0;
      else if (advance && turn == LOOKUP_INDEX_W'(k))
        total <= WIDTH'(arrived[k]);
      else
        total <= total + WIDTH'(arrived[k]);
    end

    assign pending[k] = LOOKUP_AMOUNT_W'(total);
  end

  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst)
      turn <= '0;
    else if (advance)
      turn <= turn == LOOKUP_INDEX_W'(LAST) ? '0 : turn + 1'b1;
  end

  // Cross to core_clk
  // A reset on either side empties the FIFO, losing the sums in it. A
  // write-side reset can make the read side load an old entry, but the read
  // side's own reset, which reaches it no later, clears that entry at the same
  // edge, so no sum is offered twice (make formal-async-fifo, late_bmc tasks).
  async_fifo #(.WIDTH($bits(lookup_increment_t)), .DEPTH_LOG2(3)) increment_fifo (
    .wr_clk(lookup_clk),
    .wr_rst_in(lookup_rst),
    .wr_hold(1'b0),
    .wr_valid(send_valid),
    .wr_ready(send_ready),
    .wr_data(send),
    .wr_level(),
    .rd_clk(core_clk),
    .rd_rst_in(core_rst),
    .rd_valid(increment_valid),
    .rd_ready(increment_ready),
    .rd_data(increment),
    .wr_in_reset(),
    .rd_in_reset()
  );

endmodule
