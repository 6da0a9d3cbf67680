// Statistics counters in block RAM

module host_stats
  import host_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,

  input  port_events_t [3:0]        port_events,
  input  logic                      bypass_entry,
  input  logic                      watchdog_lapse,
  input  logic                      completion,

  input  logic                      read_request,
  input  logic [STAT_INDEX_W-1:0]   read_index,
  output logic                      read_valid,
  output logic [63:0]               read_value
);

  localparam int LAST = STAT_COUNT - 1;

  // Map events to counter increments
  logic [STAT_COUNT-1:0][11:0] increment;

  always_comb begin
    increment = '0;
    for (int p = 0; p < 4; p++) begin
      increment[STAT_PORT_STRIDE * p + STAT_RX_FRAMES] = 12'(port_events[p].rx_frame);
      increment[STAT_PORT_STRIDE * p + STAT_RX_BYTES] =
        port_events[p].rx_frame ? port_events[p].rx_bytes : 12'd0;
      increment[STAT_PORT_STRIDE * p + STAT_RX_FCS_ERRORS] = 12'(port_events[p].rx_fcs_error);
      increment[STAT_PORT_STRIDE * p + STAT_RX_ERRORS] = 12'(port_events[p].rx_error);
      increment[STAT_PORT_STRIDE * p + STAT_RX_RUNTS] = 12'(port_events[p].rx_runt);
      increment[STAT_PORT_STRIDE * p + STAT_RX_TRUNCATED] = 12'(port_events[p].rx_truncated);
      increment[STAT_PORT_STRIDE * p + STAT_RX_OVERFLOWS] = 12'(port_events[p].rx_overflow);
      increment[STAT_PORT_STRIDE * p + STAT_LINK_LOSSES] = 12'(port_events[p].link_loss);
      increment[STAT_PORT_STRIDE * p + STAT_TX_FRAMES] = 12'(port_events[p].tx_frame);
      increment[STAT_PORT_STRIDE * p + STAT_TX_BYTES] =
        port_events[p].tx_frame ? port_events[p].tx_bytes : 12'd0;
      increment[STAT_PORT_STRIDE * p + STAT_DROPPED] = 12'(port_events[p].dropped);
      increment[STAT_PORT_STRIDE * p + STAT_BYPASS_RELEASED] = 12'(port_events[p].bypass_released);
      increment[STAT_PORT_STRIDE * p + STAT_DECISION_TIMEOUTS] = 12'(port_events[p].decision_timeout);
      increment[STAT_PORT_STRIDE * p + STAT_TX_DISCARDED] = 12'(port_events[p].tx_discarded);
      increment[STAT_PORT_STRIDE * p + STAT_LATE_DECISIONS] = 12'(port_events[p].late_decision);
    end
    increment[STAT_BYPASS_ENTRIES] = 12'(bypass_entry);
    increment[STAT_WATCHDOG_LAPSES] = 12'(watchdog_lapse);
    increment[STAT_COMPLETIONS] = 12'(completion);
  end

  // Scanner and host access slots
  logic clearing;
  logic [STAT_INDEX_W-1:0] clear_index;
  logic [STAT_INDEX_W-1:0] scan_index;
  logic host_waiting;
  logic [STAT_INDEX_W-1:0] host_index;
  logic host_conflict;
  logic take;
  logic host_slot;

  logic stage1_valid;
  logic stage1_host;
  logic [STAT_INDEX_W-1:0] stage1_index;
  logic [15:0] stage1_add;
  logic stage2_valid;
  logic [STAT_INDEX_W-1:0] stage2_index;
  logic [63:0] stage2_sum;

  // Hold a host read back while the scanner has its counter in flight
  assign host_conflict = (stage1_valid && stage1_index == host_index)
                      || (stage2_valid && stage2_index == host_index);
  assign host_slot = !clearing && host_waiting && !host_conflict;
  assign take = !clearing && !host_slot;

  // Accumulate increments between visits
  // Bytes can reach two maximum frames per visit, so their pending counts are
  // 16 bits wide. Every other event fits in 8 bits.
  logic [STAT_COUNT-1:0][15:0] pending;
  logic [15:0] taken;

  assign taken = pending[scan_index];

  for (genvar k = 0; k < STAT_COUNT; k++) begin : accumulate
    localparam bit WIDE = k % STAT_PORT_STRIDE == STAT_RX_BYTES || k % STAT_PORT_STRIDE == STAT_TX_BYTES;
    localparam int WIDTH = WIDE ? 16 : 8;

    logic [WIDTH-1:0] count;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst)
        count <= '0;
      else if (take && scan_index == STAT_INDEX_W'(k))
        count <= WIDTH'(increment[k]);
      else
        count <= count + WIDTH'(increment[k]);
    end

    assign pending[k] = 16'(count);
  end

  // Counter memory
  logic [63:0] counters [128];
  logic [63:0] counter_q;
  logic memory_write;
  logic [STAT_INDEX_W-1:0] memory_write_index;
  logic [63:0] memory_write_value;
  logic [STAT_INDEX_W-1:0] memory_read_index;

  assign memory_write = clearing || stage2_valid;
  assign memory_write_index = clearing ? clear_index : stage2_index;
  assign memory_write_value = clearing ? 64'd0 : stage2_sum;
  assign memory_read_index = host_slot ? host_index : scan_index;

  always_ff @(posedge core_clk) begin
    if (memory_write)
      counters[memory_write_index] <= memory_write_value;
    counter_q <= counters[memory_read_index];
  end

  // Clear every counter after reset, then visit them in turn
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
      scan_index <= '0;
      host_waiting <= 1'b0;
      host_index <= '0;
      stage1_valid <= 1'b0;
      stage1_host <= 1'b0;
      stage1_index <= '0;
      stage1_add <= '0;
      stage2_valid <= 1'b0;
      stage2_index <= '0;
      stage2_sum <= '0;
      read_valid <= 1'b0;
      read_value <= '0;
    end else begin
      read_valid <= 1'b0;

      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == STAT_INDEX_W'(LAST))
          clearing <= 1'b0;
      end

      if (read_request) begin
        host_waiting <= 1'b1;
        host_index <= read_index;
      end else if (host_slot) begin
        host_waiting <= 1'b0;
      end

      if (take)
        scan_index <= (scan_index == STAT_INDEX_W'(LAST)) ? '0 : scan_index + 1'b1;

      stage1_valid <= take;
      stage1_host <= host_slot;
      stage1_index <= scan_index;
      stage1_add <= taken;

      stage2_valid <= stage1_valid;
      stage2_index <= stage1_index;
      stage2_sum <= counter_q + 64'(stage1_add);

      if (stage1_host) begin
        read_valid <= 1'b1;
        read_value <= counter_q;
      end
    end
  end

endmodule
