// Lookup-side statistics crossing
`timescale 1ps / 1ps

module lookup_stats_tb;
  import shun_pkg::lookup_statistics_t;
  import host_pkg::*;

  localparam int COUNTERS = STAT_LOOKUP_COUNT;
  localparam int RUNNING = 6;
  localparam longint WINDOW_PS = 2_000_000;
  localparam longint LATENCY_PS = 500_000;
  localparam int HISTORY = 4096;

  // Clocks
  // lookup_clk runs near 90 MHz and drifts, and can be stopped.
  logic core_clk = 1'b0;
  logic lookup_clk = 1'b0;
  int lookup_half_ps = 5556;
  logic lookup_stopped = 1'b0;

  always #4000 core_clk = ~core_clk;

  always begin
    #(lookup_half_ps);
    if (!lookup_stopped)
      lookup_clk = ~lookup_clk;
  end

  // Resets
  // lookup_rst is asserted at any moment and released on lookup_clk, as its
  // reset synchronizer does. The device reset asserts the lookup reset too.
  logic core_rst = 1'b1;
  logic lookup_rst = 1'b1;

  // Lookup-side sources
  logic [31:0] running [RUNNING];
  logic pulse [RUNNING:COUNTERS-1];
  logic [2:0] update_filter_parity;
  logic increment_valid;
  logic increment_ready = 1'b1;
  lookup_increment_t increment;
  lookup_statistics_t statistics;

  assign statistics.lookups = running[STAT_LOOKUPS];
  assign statistics.filter_hits = running[STAT_FILTER_HITS];
  assign statistics.confirmed = running[STAT_CONFIRMED];
  assign statistics.lookup_filter_parity = running[STAT_LOOKUP_FILTER_PARITY];
  assign statistics.entry_parity = running[STAT_LOOKUP_ENTRY_PARITY];
  assign statistics.flushed = running[STAT_FLUSHED];
  assign statistics.inserted = pulse[STAT_INSERTED];
  assign statistics.refreshed = pulse[STAT_REFRESHED];
  assign statistics.deleted = pulse[STAT_DELETED];
  assign statistics.absent = pulse[STAT_ABSENT];
  assign statistics.table_full = pulse[STAT_TABLE_FULL];
  assign statistics.ttl_rejected = pulse[STAT_TTL_REJECTED];
  assign statistics.bad_opcode = pulse[STAT_BAD_OPCODE];
  assign statistics.age_deleted = pulse[STAT_AGE_DELETED];
  assign statistics.moved = pulse[STAT_MOVES];
  assign statistics.update_filter_parity = update_filter_parity;
  assign statistics.entry_lost = pulse[STAT_ENTRIES_LOST];
  assign statistics.underflow = pulse[STAT_UNDERFLOWS];
  assign statistics.scan_late_start = pulse[STAT_SCAN_LATE_STARTS];

  lookup_stats dut (
    .lookup_clk(lookup_clk),
    .lookup_rst(lookup_rst),
    .statistics(statistics),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .increment_valid(increment_valid),
    .increment_ready(increment_ready),
    .increment(increment)
  );

  // The host port takes an increment in most cycles, and refuses one while it
  // serves a host read or while the counter is still being written
  int ready_percent = 100;

  always @(negedge core_clk)
    increment_ready = $urandom_range(99) < ready_percent;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30)
        $display("lookup_stats: FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Event rates, in percent of lookup cycles, and the largest step of each source
  int rate = 0;

  function automatic int largest_step(input int k);
    case (k)
      STAT_LOOKUPS, STAT_FILTER_HITS, STAT_CONFIRMED: return 1;
      STAT_LOOKUP_FILTER_PARITY, STAT_LOOKUP_ENTRY_PARITY: return 3;
      STAT_FLUSHED: return 31;
      STAT_UPDATE_FILTER_PARITY: return 7;
      default: return 1;
    endcase
  endfunction

  // Make the events, as the lookup side would
  // The running counts are cleared by the lookup reset like the lookup
  // engine's, and the pulses are low during it.
  longint made [COUNTERS];
  logic [7:0] step_now [COUNTERS];

  always @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst) begin
      for (int k = 0; k < RUNNING; k++)
        running[k] <= '0;
      for (int k = RUNNING; k < COUNTERS; k++)
        pulse[k] <= 1'b0;
      update_filter_parity <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++)
        step_now[k] = ($urandom_range(99) < rate) ? 8'($urandom_range(largest_step(k), 1)) : 8'd0;
      for (int k = 0; k < RUNNING; k++)
        running[k] <= running[k] + 32'(step_now[k]);
      for (int k = RUNNING; k < COUNTERS; k++)
        if (k != STAT_UPDATE_FILTER_PARITY)
          pulse[k] <= step_now[k][0];
      update_filter_parity <= 3'(step_now[STAT_UPDATE_FILTER_PARITY]);
      for (int k = 0; k < COUNTERS; k++)
        made[k] += (k == STAT_UPDATE_FILTER_PARITY || k < RUNNING) ? step_now[k] : step_now[k][0];
    end
  end

  // Keep a history of the sums made, one sample per lookup cycle
  longint history_time [HISTORY];
  longint history_made [HISTORY][COUNTERS];
  int history_count = 0;

  always @(posedge lookup_clk) begin
    history_time[history_count % HISTORY] = $time;
    for (int k = 0; k < COUNTERS; k++)
      history_made[history_count % HISTORY][k] = made[k];
    history_count++;
  end

  // Sum made at or before a time, from the history
  function automatic longint made_at(input int k, input longint at);
    longint result = 0;
    for (int back = 1; back <= HISTORY && back <= history_count; back++) begin
      if (history_time[(history_count - back) % HISTORY] <= at)
        return history_made[(history_count - back) % HISTORY][k];
    end
    return result;
  endfunction

  // Add up what reaches core_clk, and hold it between the made sums
  longint counted [COUNTERS];
  longint allowed_loss [COUNTERS];
  logic latency_checks = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst && increment_valid && increment_ready) begin
      check(increment.index < LOOKUP_INDEX_W'(COUNTERS), $sformatf("index %0d out of range", increment.index));
      check(increment.amount != '0, "an increment of zero was sent");
      if (increment.index < LOOKUP_INDEX_W'(COUNTERS))
        counted[increment.index] += increment.amount;
    end
  end

  // Check every cycle that nothing is counted ahead of the source, and every
  // eighth cycle that nothing lags it by more than the latency bound
  int check_phase = 0;
  logic over;
  logic late;

  always @(negedge core_clk) begin
    over = 1'b0;
    late = 1'b0;
    for (int k = 0; k < COUNTERS; k++) begin
      over |= counted[k] > made[k];
      if (latency_checks && check_phase == 0)
        late |= counted[k] + allowed_loss[k] < made_at(k, $time - LATENCY_PS);
    end
    check(!over, "a counter counted more events than were made");
    if (latency_checks && check_phase == 0)
      check(!late, "a counter lags the events made 500 ns earlier");
    check_phase = (check_phase + 1) % 8;
  end

  task automatic clear_sums();
    for (int k = 0; k < COUNTERS; k++) begin
      made[k] = 0;
      counted[k] = 0;
      allowed_loss[k] = 0;
    end
    history_count = 0;
  endtask

  // Let the events of the last two microseconds go, then assert the lookup reset
  task automatic lookup_reset(input int cycles, input int offset_ps);
    #(offset_ps);
    for (int k = 0; k < COUNTERS; k++)
      allowed_loss[k] += made[k] - made_at(k, $time - WINDOW_PS);
    lookup_rst = 1'b1;
    repeat (cycles) @(posedge lookup_clk);
    @(posedge lookup_clk);
    #1 lookup_rst = 1'b0;
  endtask

  task automatic wait_quiet(input string what);
    int saved;
    saved = rate;
    rate = 0;
    #(WINDOW_PS);
    for (int k = 0; k < COUNTERS; k++)
      check(counted[k] + allowed_loss[k] >= made[k] && counted[k] <= made[k],
            $sformatf("%s: counter %0d counted %0d of %0d made, %0d may be lost", what, k, counted[k], made[k],
                      allowed_loss[k]));
    $display("lookup_stats: %s: %0d lookups, %0d flushed, %0d inserted counted", what, counted[STAT_LOOKUPS],
             counted[STAT_FLUSHED], counted[STAT_INSERTED]);
    rate = saved;
  endtask

  longint lost;

  initial begin
    clear_sums();
    $display("lookup_stats: power-up");
    #100_000;
    core_rst = 1'b0;
    @(posedge lookup_clk);
    #1 lookup_rst = 1'b0;
    #1_000_000;

    $display("lookup_stats: every source at its largest rate");
    latency_checks = 1'b1;
    rate = 100;
    #40_000_000;
    wait_quiet("full rate");

    $display("lookup_stats: random rates with lookup_clk drifting and the host port refusing increments");
    for (int n = 0; n < 20; n++) begin
      rate = $urandom_range(100, 5);
      ready_percent = $urandom_range(100, 60);
      lookup_half_ps = $urandom_range(5800, 5300);
      #($urandom_range(3_000_000, 500_000));
    end
    ready_percent = 100;
    wait_quiet("drifting clock");

    $display("lookup_stats: lookup resets in traffic, with the host port refusing some increments");
    ready_percent = 70;
    for (int n = 0; n < 40; n++) begin
      rate = $urandom_range(100, 20);
      #($urandom_range(4_000_000, 50_000));
      lookup_reset(n % 5 == 0 ? 200 : $urandom_range(6, 1), $urandom_range(11_000, 0));
    end
    wait_quiet("lookup resets");
    ready_percent = 100;
    lost = 0;
    for (int k = 0; k < COUNTERS; k++)
      lost += made[k] - counted[k];
    $display("lookup_stats: %0d events lost to 40 lookup resets", lost);

    $display("lookup_stats: lookup_clk stopped with sums pending");
    latency_checks = 1'b0;
    for (int n = 0; n < 10; n++) begin
      rate = 60;
      #($urandom_range(500_000, 20_000));
      lookup_stopped = 1'b1;
      #($urandom_range(3_000_000, 100_000));
      lookup_stopped = 1'b0;
    end
    wait_quiet("stopped clock");
    latency_checks = 1'b1;

    $display("lookup_stats: device resets in traffic");
    for (int n = 0; n < 8; n++) begin
      rate = 80;
      #($urandom_range(3_000_000, 200_000));
      latency_checks = 1'b0;
      @(negedge core_clk);
      core_rst = 1'b1;
      #($urandom_range(20_000, 3_000));
      lookup_rst = 1'b1;
      #($urandom_range(200_000, 20_000));
      @(posedge core_clk);
      #1 core_rst = 1'b0;
      clear_sums();
      @(posedge lookup_clk);
      #1 lookup_rst = 1'b0;
      latency_checks = 1'b1;
    end
    rate = 80;
    #3_000_000;
    wait_quiet("device resets");
    for (int k = 0; k < COUNTERS; k++)
      check(counted[k] == made[k], $sformatf("counter %0d lost events after a device reset", k));

    $display("%0d passed, %0d failed", passed, failed);
    $display("lookup_stats: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #2s;
    $display("lookup_stats: FAIL, time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
