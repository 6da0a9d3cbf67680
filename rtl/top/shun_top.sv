// Shun-list enforcer top level

module shun_top
  import shun_pkg::*;
  import port_pkg::*;
  import port_tx_pkg::*;
  import host_pkg::*;
#(
  // Phases of the forwarded SRAM clocks in steps of 15 degrees after
  // sram_clk, from the SRAM budget
  parameter int FORWARD_A_STEPS = 12,
  parameter int FORWARD_B_STEPS = 11,
  parameter int POWER_UP_CYCLES = 1024,
  parameter int CYCLES_PER_SECOND = CORE_CYCLES_PER_SECOND,
  parameter int REPORT_PORT = 0
) (
  input  logic        osc_clk,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_link,
  output logic        mdc,
  inout  wire         mdio,

  output logic        sram_a_clk,
  output logic [21:0] sram_a_address,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,
  output logic        sram_a_oe_n,
  output logic        sram_a_cke_n,
  output logic [3:0]  sram_a_bw_n,

  output logic        sram_b_clk,
  output logic [21:0] sram_b_address,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,
  output logic        sram_b_oe_n,
  output logic        sram_b_cke_n,
  output logic [3:0]  sram_b_bw_n,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n,
  input  logic        host_reset_n,
  output logic        bypass_a,
  output logic        bypass_b
);

  // Clocks
  logic core_clk;
  logic sram_clk;
  logic lookup_clk;
  logic forward_clk_a;
  logic forward_clk_b;
  logic pll_lock;
  logic [PORT_COUNT-1:0] rx_clk;

  clock_gen #(
    .FORWARD_A_STEPS(FORWARD_A_STEPS),
    .FORWARD_B_STEPS(FORWARD_B_STEPS)
  ) clocks (
    .osc_clk(osc_clk),
    .core_clk(core_clk),
    .sram_clk(sram_clk),
    .lookup_clk(lookup_clk),
    .forward_clk_a(forward_clk_a),
    .forward_clk_b(forward_clk_b),
    .pll_lock(pll_lock)
  );

  assign rx_clk = rgmii_rxc;

  // Resets
  logic core_rst;
  logic [PORT_COUNT-1:0] rx_rst;
  logic [PORT_COUNT-1:0] port_rst;
  logic lookup_rst;
  logic sram_rst;
  logic [BANK_COUNT-1:0] sram_bank_rst;
  logic [PORT_COUNT-1:0] link_up;
  logic [PORT_COUNT-1:0] reset_port;
  logic reset_lookup;
  logic reset_sram;
  logic lookup_stopped;
  logic sram_stopped;
  logic [PORT_COUNT-1:0] decision_timeout;
  logic request_hold;
  logic [PORT_COUNT-1:0] port_hold;

  reset_ctrl #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) resets (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .lookup_clk(lookup_clk),
    .sram_clk(sram_clk),
    .host_reset_n(host_reset_n),
    .pll_lock(pll_lock),
    .phy_link(phy_link),
    .reset_port(reset_port),
    .reset_lookup(reset_lookup),
    .reset_sram(reset_sram),
    .lookup_stopped(lookup_stopped),
    .sram_stopped(sram_stopped),
    .decision_timeout(|decision_timeout),
    .core_rst(core_rst),
    .rx_rst(rx_rst),
    .port_rst(port_rst),
    .lookup_rst(lookup_rst),
    .sram_rst(sram_rst),
    .sram_bank_rst(sram_bank_rst),
    .link_up(link_up),
    .request_hold(request_hold),
    .port_hold(port_hold)
  );

  // Faults and bypass
  logic bypass;
  logic bypass_next;
  logic [4:0] fault_cause;
  logic fault_present;
  logic watchdog_lapsed;
  logic fault_clear;
  logic enforce_enable;
  logic enforce_disable;
  logic enforce_allowed;

  fault_monitor faults (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .lookup_clk(lookup_clk),
    .sram_clk(sram_clk),
    .pll_lock(pll_lock),
    .lookup_rst(lookup_rst),
    .sram_rst(sram_rst),
    .watchdog_lapsed(watchdog_lapsed),
    .fault_clear(fault_clear),
    .enforce_enable(enforce_enable && enforce_allowed),
    .enforce_disable(enforce_disable),
    .bypass(bypass),
    .bypass_next(bypass_next),
    .fault_cause(fault_cause),
    .fault_present(fault_present),
    .lookup_stopped(lookup_stopped),
    .sram_stopped(sram_stopped)
  );

  assign bypass_a = bypass;
  assign bypass_b = bypass;

  // Time
  logic [63:0] timestamp;
  logic [SECOND_W-1:0] second;
  logic [SECOND_W-1:0] lookup_second;
  logic lookup_second_valid;

  time_base #(.CYCLES_PER_SECOND(CYCLES_PER_SECOND)) time_counters (
    .core_clk(core_clk),
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .timestamp(timestamp),
    .second(second),
    .lookup_second(lookup_second),
    .lookup_second_valid(lookup_second_valid)
  );

  // Port streams
  logic [PORT_COUNT-1:0][EPOCH_W-1:0] epoch;
  logic [PORT_COUNT-1:0][63:0] stream_data;
  logic [PORT_COUNT-1:0][7:0] stream_ctrl;
  logic [PORT_COUNT-1:0] stream_wr;
  logic [PORT_COUNT-1:0] stream_rdy;
  logic [PORT_COUNT-1:0] request_wr_valid;
  logic [PORT_COUNT-1:0] request_wr_ready;
  lookup_request_t [PORT_COUNT-1:0] request_wr;
  logic [PORT_COUNT-1:0] local_valid;
  logic [PORT_COUNT-1:0][SEQ_W-1:0] local_seq;
  logic [PORT_COUNT-1:0] keyed_valid;
  logic [PORT_COUNT-1:0][SEQ_W-1:0] keyed_seq;
  logic [PORT_COUNT-1:0] stream_link_up;
  port_rx_stats_t [PORT_COUNT-1:0] rx_stats;
  port_tx_stats_t [PORT_COUNT-1:0] tx_stats;
  port_events_t [PORT_COUNT-1:0] events;

  logic [PORT_COUNT-1:0] decision_rd_valid;
  logic [PORT_COUNT-1:0] decision_rd_ready;
  decision_t [PORT_COUNT-1:0] decision_rd;

  // Report frames between the builder and the merge stage of port REPORT_PORT
  logic report_ready;
  logic [63:0] report_data;
  logic [7:0] report_ctrl;
  logic report_wr;
  logic [PORT_COUNT-1:0] report_start;
  logic [PORT_COUNT-1:0] report_rdy;
  logic [PORT_COUNT-1:0] report_cut;
  logic [PORT_COUNT-1:0] report_busy;
  report_merge_events_t [PORT_COUNT-1:0] merge_events;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : port
    localparam int PARTNER = p ^ 1;
    localparam bit MERGE = p == REPORT_PORT;

    port_rx #(.PORT(p)) receive (
      .rx_clk(rx_clk[p]),
      .rx_rst(rx_rst[p]),
      .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .rgmii_rx_ctl(rgmii_rx_ctl[p]),
      .core_clk(core_clk),
      .core_rst(port_rst[p]),
      .timestamp(timestamp[31:0]),
      .bypass(bypass),
      .epoch(epoch[p]),
      .out_data(stream_data[p]),
      .out_ctrl(stream_ctrl[p]),
      .out_wr(stream_wr[p]),
      .out_rdy(stream_rdy[p]),
      .request_valid(request_wr_valid[p]),
      .request(request_wr[p]),
      .request_ready(request_wr_ready[p]),
      .local_valid(local_valid[p]),
      .local_seq(local_seq[p]),
      .keyed_valid(keyed_valid[p]),
      .keyed_seq(keyed_seq[p]),
      .link_up(stream_link_up[p]),
      .stats(rx_stats[p])
    );

    // Send the partner's frames, held until their decisions arrive
    port_tx #(.PORT(p), .REPORT_MERGE(MERGE)) transmit (
      .core_clk(core_clk),
      .core_rst(port_rst[p]),
      .tx_stream_rst(port_rst[PARTNER]),
      .in_data(stream_data[PARTNER]),
      .in_ctrl(stream_ctrl[PARTNER]),
      .in_wr(stream_wr[PARTNER]),
      .in_rdy(stream_rdy[PARTNER]),
      .epoch(epoch[PARTNER]),
      .decision_valid(decision_rd_valid[PARTNER]),
      .decision(decision_rd[PARTNER]),
      .decision_ready(decision_rd_ready[PARTNER]),
      .local_valid(local_valid[PARTNER]),
      .local_seq(local_seq[PARTNER]),
      .keyed_valid(keyed_valid[PARTNER]),
      .keyed_seq(keyed_seq[PARTNER]),
      .bypass(bypass),
      .rgmii_txd(rgmii_txd[4*p +: 4]),
      .rgmii_tx_ctl(rgmii_tx_ctl[p]),
      .rgmii_txc(rgmii_txc[p]),
      .stats(tx_stats[p]),
      .report_ready(MERGE && report_ready),
      .report_start(report_start[p]),
      .report_data(report_data),
      .report_ctrl(report_ctrl),
      .report_wr(MERGE && report_wr),
      .report_rdy(report_rdy[p]),
      .report_cut(report_cut[p]),
      .report_busy(report_busy[p]),
      .report_events(merge_events[p])
    );

    // Turn the port's counters into statistics events
    port_events event_source (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .rx_stats(rx_stats[p]),
      .tx_stats(tx_stats[p]),
      .link_up(link_up[p]),
      .events(events[p])
    );

    assign decision_timeout[p] = events[p].decision_timeout;
  end

  // Lookup-side ends of the request and decision crossings
  logic [PORT_COUNT-1:0] request_rd_valid;
  logic [PORT_COUNT-1:0] request_rd_ready;
  lookup_request_t [PORT_COUNT-1:0] request_rd;
  logic [PORT_COUNT-1:0] decision_wr_valid;
  logic [PORT_COUNT-1:0] decision_wr_ready;
  decision_t [PORT_COUNT-1:0] decision_wr;
  logic [PORT_COUNT-1:0] decision_wr_in_reset;
  logic [PORT_COUNT-1:0] port_flush;

  // Host operations and their completions
  logic host_operation_valid;
  logic host_operation_ready;
  operation_t host_operation;
  logic host_completion_valid;
  logic host_completion_ready;
  completion_t host_completion;
  logic operation_held;

  logic operation_wr_valid;
  logic operation_wr_ready;
  operation_t operation_wr;
  logic operation_wr_enforcing;
  logic operation_wr_in_reset;
  logic completion_rd_valid;
  logic completion_rd_ready;
  completion_t completion_rd;

  operation_bridge operations (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .host_valid(host_operation_valid),
    .host_ready(host_operation_ready),
    .host_operation(host_operation),
    .enforcing(!bypass_next),
    .host_completion_valid(host_completion_valid),
    .host_completion_ready(host_completion_ready),
    .host_completion(host_completion),
    .held(operation_held),
    .send_valid(operation_wr_valid),
    .send_ready(operation_wr_ready),
    .send_operation(operation_wr),
    .send_enforcing(operation_wr_enforcing),
    .send_in_reset(operation_wr_in_reset),
    .return_valid(completion_rd_valid),
    .return_ready(completion_rd_ready),
    .return_completion(completion_rd)
  );

  logic operation_rd_valid;
  logic operation_rd_ready;
  operation_t operation_rd;
  logic operation_rd_enforcing;
  logic completion_wr_valid;
  logic completion_wr_ready;
  completion_t completion_wr;

  // SRAM commands and read returns
  logic [BANK_COUNT-1:0] command_wr_valid;
  logic [BANK_COUNT-1:0] command_wr_ready;
  sram_command_t [BANK_COUNT-1:0] command_wr;
  logic [BANK_COUNT-1:0] command_rd_valid;
  logic [BANK_COUNT-1:0] command_rd_ready;
  sram_command_t [BANK_COUNT-1:0] command_rd;
  logic [BANK_COUNT-1:0] return_wr_valid;
  sram_return_t [BANK_COUNT-1:0] return_wr;
  logic [BANK_COUNT-1:0] return_rd_valid;
  logic [BANK_COUNT-1:0] return_rd_ready;
  sram_return_t [BANK_COUNT-1:0] return_rd;

  // Cross to and from lookup_clk
  lookup_crossings crossings (
    .core_clk(core_clk),
    .lookup_clk(lookup_clk),
    .sram_clk(sram_clk),
    .core_rst(core_rst),
    .port_rst(port_rst),
    .lookup_rst(lookup_rst),
    .sram_bank_rst(sram_bank_rst),
    .request_hold(request_hold),
    .port_hold(port_hold),
    .port_flush(port_flush),
    .request_wr_valid(request_wr_valid),
    .request_wr_ready(request_wr_ready),
    .request_wr(request_wr),
    .request_rd_valid(request_rd_valid),
    .request_rd_ready(request_rd_ready),
    .request_rd(request_rd),
    .decision_wr_valid(decision_wr_valid),
    .decision_wr_ready(decision_wr_ready),
    .decision_wr(decision_wr),
    .decision_wr_in_reset(decision_wr_in_reset),
    .decision_rd_valid(decision_rd_valid),
    .decision_rd_ready(decision_rd_ready),
    .decision_rd(decision_rd),
    .operation_wr_valid(operation_wr_valid),
    .operation_wr_ready(operation_wr_ready),
    .operation_wr(operation_wr),
    .operation_wr_enforcing(operation_wr_enforcing),
    .operation_wr_in_reset(operation_wr_in_reset),
    .operation_rd_valid(operation_rd_valid),
    .operation_rd_ready(operation_rd_ready),
    .operation_rd(operation_rd),
    .operation_rd_enforcing(operation_rd_enforcing),
    .completion_wr_valid(completion_wr_valid),
    .completion_wr_ready(completion_wr_ready),
    .completion_wr(completion_wr),
    .completion_rd_valid(completion_rd_valid),
    .completion_rd_ready(completion_rd_ready),
    .completion_rd(completion_rd),
    .command_wr_valid(command_wr_valid),
    .command_wr_ready(command_wr_ready),
    .command_wr(command_wr),
    .command_rd_valid(command_rd_valid),
    .command_rd_ready(command_rd_ready),
    .command_rd(command_rd),
    .return_wr_valid(return_wr_valid),
    .return_wr(return_wr),
    .return_rd_valid(return_rd_valid),
    .return_rd_ready(return_rd_ready),
    .return_rd(return_rd)
  );

  // Lookup side
  logic tables_cleared;
  logic table_rebuild_running;
  logic scan_pass_done;

  // Hit records for the report path
  logic hit_valid;
  hit_record_t hit;

  // Lookup-side statistics
  lookup_statistics_t lookup_statistics;

  lookup_side lookup (
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .request_valid(request_rd_valid),
    .request_ready(request_rd_ready),
    .request(request_rd),
    .decision_valid(decision_wr_valid),
    .decision_ready(decision_wr_ready),
    .decision(decision_wr),
    .decision_in_reset(decision_wr_in_reset),
    .port_flush(port_flush),
    .second(lookup_second),
    .second_valid(lookup_second_valid),
    .operation_valid(operation_rd_valid),
    .operation_ready(operation_rd_ready),
    .operation(operation_rd),
    .operation_enforcing(operation_rd_enforcing),
    .completion_valid(completion_wr_valid),
    .completion_ready(completion_wr_ready),
    .completion(completion_wr),
    .command_valid(command_wr_valid),
    .command_ready(command_wr_ready),
    .command(command_wr),
    .return_valid(return_rd_valid),
    .return_ready(return_rd_ready),
    .return_data(return_rd),
    .hit_valid(hit_valid),
    .hit(hit),
    // The host port has no status bit for the update engine's busy flag
    .update_busy(),
    .cleared(tables_cleared),
    .rebuild_running(table_rebuild_running),
    .scan_pass_done(scan_pass_done),
    .statistics(lookup_statistics)
  );

  // Carry the lookup side's statistics to the host port's counters
  logic lookup_increment_valid;
  logic lookup_increment_ready;
  lookup_increment_t lookup_increment;

  lookup_stats lookup_counts (
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .statistics(lookup_statistics),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .increment_valid(lookup_increment_valid),
    .increment_ready(lookup_increment_ready),
    .increment(lookup_increment)
  );

  // Gate the enforcement enable on the lookup side's state
  lookup_control lookup_status (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .cleared(tables_cleared),
    .rebuild_running(table_rebuild_running),
    .second_valid(lookup_second_valid),
    .scan_pass_done(scan_pass_done),
    // The update engine judges a REBUILD on the stamp that the operation
    // carries, so nothing here reads the synchronized flag.
    .enforcing(),
    .second(second),
    .bypass(bypass),
    .fault_present(fault_present),
    .operation_held(operation_held),
    .operation_opcode(operation_wr.opcode),
    .clear_completed(host_completion_valid && host_completion_ready
                     && host_completion.status == ST_CLEARED),
    .enforce_allowed(enforce_allowed),
    .tables_stale()
  );

  // Report path: records cross to core_clk and are built into report frames
  logic record_valid;
  hit_record_t record;
  logic report_enable;
  logic [15:0] report_timeout;
  logic [47:0] report_destination;
  logic [47:0] report_source;
  logic [15:0] report_ethertype;
  logic report_boundary;
  logic report_pending;
  logic report_sending;
  logic [1:0] builder_lost;
  logic builder_cut;
  report_merge_events_t merged;
  report_events_t report_events;

  report_ring records (
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .hit_valid(hit_valid),
    .hit(hit),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .record_valid(record_valid),
    .record(record)
  );

  report_builder #(.REPORT_PORT(REPORT_PORT)) builder (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .timestamp(timestamp[47:0]),
    .record_valid(record_valid),
    .record(record),
    .enable(report_enable),
    .timeout(report_timeout),
    .destination(report_destination),
    .source(report_source),
    .ethertype(report_ethertype),
    .boundary(report_boundary),
    .pending(report_pending),
    .sending(report_sending),
    .report_ready(report_ready),
    .report_start(report_start[REPORT_PORT]),
    .report_data(report_data),
    .report_ctrl(report_ctrl),
    .report_wr(report_wr),
    .report_rdy(report_rdy[REPORT_PORT]),
    .report_cut(report_cut[REPORT_PORT]),
    // Frames and their records are counted as the MAC sends them, by the merge stage
    .count_frame(),
    .count_records(),
    .count_lost(builder_lost),
    .count_cut(builder_cut)
  );

  // Count a frame cut after its trailer, which the merge stage sees, beside the builder's counts
  assign merged = merge_events[REPORT_PORT];
  assign report_events.frame = merged.sent;
  assign report_events.records = merged.sent ? merged.records : 2'd0;
  assign report_events.lost = 3'(builder_lost) + (merged.cut ? 3'(merged.records) : 3'd0);
  assign report_events.cut = 2'(builder_cut) + 2'(merged.cut);

  // SRAM banks
  logic [BANK_COUNT-1:0] forward_clk;
  logic [BANK_COUNT-1:0] sram_clk_pin;
  logic [BANK_COUNT-1:0][SRAM_ADDR_W-1:0] sram_address;
  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] dq_out;
  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] dq_in;
  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] dq_tristate;
  logic [BANK_COUNT-1:0] sram_ce_n;
  logic [BANK_COUNT-1:0] sram_we_n;
  logic [BANK_COUNT-1:0] sram_adv_ld_n;
  logic [BANK_COUNT-1:0] sram_oe_n;
  logic [BANK_COUNT-1:0] sram_cke_n;
  logic [BANK_COUNT-1:0][3:0] sram_bw_n;

  assign forward_clk = {forward_clk_b, forward_clk_a};

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank
    sram_ctrl #(.BANK(b)) controller (
      .sram_clk(sram_clk),
      .sram_rst(sram_bank_rst[b]),
      .forward_clk(forward_clk[b]),
      .cmd_valid(command_rd_valid[b]),
      .cmd_ready(command_rd_ready[b]),
      .cmd(command_rd[b]),
      .ret_valid(return_wr_valid[b]),
      .ret(return_wr[b]),
      .sram_clk_out(sram_clk_pin[b]),
      .sram_address(sram_address[b]),
      .dq_out(dq_out[b]),
      .dq_tristate(dq_tristate[b]),
      .dq_in(dq_in[b]),
      .sram_ce_n(sram_ce_n[b]),
      .sram_we_n(sram_we_n[b]),
      .sram_adv_ld_n(sram_adv_ld_n[b]),
      .sram_oe_n(sram_oe_n[b]),
      .sram_cke_n(sram_cke_n[b]),
      .sram_bw_n(sram_bw_n[b])
    );
  end

  // Bank A pins
  assign sram_a_clk = sram_clk_pin[0];
  assign sram_a_address = sram_address[0];
  assign sram_a_ce_n = sram_ce_n[0];
  assign sram_a_we_n = sram_we_n[0];
  assign sram_a_adv_ld_n = sram_adv_ld_n[0];
  assign sram_a_oe_n = sram_oe_n[0];
  assign sram_a_cke_n = sram_cke_n[0];
  assign sram_a_bw_n = sram_bw_n[0];

  for (genvar i = 0; i < SRAM_DATA_W; i++) begin : sram_a_pad
    BB dq (.I(dq_out[0][i]), .T(dq_tristate[0][i]), .O(dq_in[0][i]), .B(sram_a_dq[i]));
  end

  // Bank B pins
  assign sram_b_clk = sram_clk_pin[1];
  assign sram_b_address = sram_address[1];
  assign sram_b_ce_n = sram_ce_n[1];
  assign sram_b_we_n = sram_we_n[1];
  assign sram_b_adv_ld_n = sram_adv_ld_n[1];
  assign sram_b_oe_n = sram_oe_n[1];
  assign sram_b_cke_n = sram_cke_n[1];
  assign sram_b_bw_n = sram_bw_n[1];

  for (genvar i = 0; i < SRAM_DATA_W; i++) begin : sram_b_pad
    BB dq (.I(dq_out[1][i]), .T(dq_tristate[1][i]), .O(dq_in[1][i]), .B(sram_b_dq[i]));
  end

  // Host port
  logic [3:0] qspi_io_out_next;
  logic [3:0] qspi_io_oe_next;
  logic [3:0] qspi_io_in;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic [PORT_COUNT-1:0] phy_reset;

  host_port #(.REPORT_PORT(REPORT_PORT)) host (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .qspi_sclk(qspi_sclk),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io_in),
    .qspi_io_out(),
    .qspi_io_oe(),
    .qspi_io_out_next(qspi_io_out_next),
    .qspi_io_oe_next(qspi_io_oe_next),
    .host_irq_n(host_irq_n),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .phy_reset(phy_reset),
    .operation_valid(host_operation_valid),
    .operation_ready(host_operation_ready),
    .operation(host_operation),
    .completion_valid(host_completion_valid),
    .completion_ready(host_completion_ready),
    .completion(host_completion),
    .reset_port(reset_port),
    .reset_lookup(reset_lookup),
    .reset_sram(reset_sram),
    .watchdog_lapsed(watchdog_lapsed),
    .fault_clear(fault_clear),
    .enforce_enable(enforce_enable),
    .enforce_disable(enforce_disable),
    .bypass(bypass),
    .fault_cause(fault_cause),
    .fault_present(fault_present),
    .link_up(link_up),
    .inband_link_up(stream_link_up),
    .timestamp(timestamp),
    .second(second),
    .port_events(events),
    .lookup_increment_valid(lookup_increment_valid),
    .lookup_increment_ready(lookup_increment_ready),
    .lookup_increment(lookup_increment),
    .report_enable(report_enable),
    .report_timeout(report_timeout),
    .report_destination(report_destination),
    .report_source(report_source),
    .report_ethertype(report_ethertype),
    .report_boundary(report_boundary),
    .report_busy(report_pending || report_sending || report_busy[REPORT_PORT]),
    .report_events(report_events)
  );

  // Register each QSPI pin in its I/O cell
  // The output and tristate registers load the host port's next values, so they
  // change at the same edges as its own registers. The two registers of a cell
  // share one clock enable, so neither takes one, and keep stops synthesis from
  // merging the four tristate registers or an output register with the host
  // port's copy.
  for (genvar i = 0; i < 4; i++) begin : qspi_pad
`ifdef SYNTHESIS
    (* syn_useioff *)
`endif
    logic out_bit;
`ifdef SYNTHESIS
    (* syn_useioff *)
`endif
    logic released;

    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)
        out_bit <= 1'b0;
      else
        out_bit <= qspi_io_out_next[i];

    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst)
        released <= 1'b1;
      else
        released <= !qspi_io_oe_next[i];

    BB io (.I(out_bit), .T(released), .O(qspi_io_in[i]), .B(qspi_io[i]));
  end

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // Hold each PHY in reset with the core and on the host's request
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      phy_reset_n <= '0;
    else
      phy_reset_n <= ~phy_reset;
  end

endmodule
