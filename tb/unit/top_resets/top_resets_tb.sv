// Domain reset testbench

`timescale 1ns / 1ps

module top_resets_tb;
  import shun_pkg::*;
  import host_pkg::*;

  // Clocks
  logic core_clk = 1'b0;
  logic lookup_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic [PORT_COUNT-1:0] rx_clk = '0;
  bit lookup_running = 1'b1;
  bit sram_running = 1'b1;
  bit [PORT_COUNT-1:0] rx_running = '1;

  always #4 core_clk = !core_clk;
  always #5.5556 if (lookup_running) lookup_clk = !lookup_clk;
  always #3.3333 if (sram_running) sram_clk = !sram_clk;
  always #4.0004 if (rx_running[0]) rx_clk[0] = !rx_clk[0];
  always #3.9996 if (rx_running[1]) rx_clk[1] = !rx_clk[1];
  always #4.0002 if (rx_running[2]) rx_clk[2] = !rx_clk[2];
  always #3.9998 if (rx_running[3]) rx_clk[3] = !rx_clk[3];

  // Reset controller and fault monitor, connected as in shun_top
  logic host_reset_n = 1'b1;
  logic pll_lock = 1'b1;
  logic [PORT_COUNT-1:0] phy_link = '1;
  logic [PORT_COUNT-1:0] reset_port = '0;
  logic reset_lookup = 1'b0;
  logic reset_sram = 1'b0;
  logic decision_timeout = 1'b0;
  logic lookup_stopped;
  logic sram_stopped;
  logic core_rst;
  logic [PORT_COUNT-1:0] rx_rst;
  logic [PORT_COUNT-1:0] port_rst;
  logic lookup_rst;
  logic sram_rst;
  logic [PORT_COUNT-1:0] link_up;
  logic request_hold;
  logic [PORT_COUNT-1:0] port_hold;

  reset_ctrl #(.POWER_UP_CYCLES(64)) resets (
    .core_clk, .rx_clk, .lookup_clk, .sram_clk, .host_reset_n, .pll_lock, .phy_link, .reset_port,
    .reset_lookup, .reset_sram, .lookup_stopped, .sram_stopped, .decision_timeout, .core_rst, .rx_rst,
    .port_rst, .lookup_rst, .sram_rst, .link_up, .request_hold, .port_hold);

  logic watchdog_lapsed = 1'b0;
  logic fault_clear = 1'b0;
  logic enforce_enable = 1'b0;
  logic enforce_disable = 1'b0;
  logic bypass;
  logic [4:0] fault_cause;
  logic fault_present;

  fault_monitor faults (
    .core_clk, .core_rst, .lookup_clk, .sram_clk, .pll_lock, .lookup_rst, .sram_rst, .watchdog_lapsed,
    .fault_clear, .enforce_enable, .enforce_disable, .bypass, .fault_cause, .fault_present, .lookup_stopped,
    .sram_stopped);

  logic [PORT_COUNT-1:0] port_flush;

  sync_bits #(.WIDTH(PORT_COUNT), .RESET_VALUE('1)) flush_sync (
    .clk(lookup_clk), .rst(lookup_rst), .d(port_hold), .q(port_flush));

  // Find out whether async_fifo takes wr_hold on a register
  // The probe leaves reset before the device does, and its hold is raised
  // between two clock edges. A ready that falls at once marks a hold taken
  // without a register, and each crossing then adds one in front of it.
  logic probe_reset = 1'b1;
  logic probe_hold = 1'b0;
  logic probe_ready;
  bit probe_ready_before = 1'b0;
  bit hold_needs_register = 1'b0;

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(1)) probe (
    .wr_clk(core_clk), .wr_rst_in(probe_reset), .wr_hold(probe_hold), .wr_valid(1'b0), .wr_ready(probe_ready),
    .wr_data(1'b0), .wr_level(), .rd_clk(core_clk), .rd_rst_in(probe_reset), .rd_valid(), .rd_ready(1'b0),
    .rd_data(), .wr_in_reset(), .rd_in_reset());

  initial begin
    repeat (2) @(posedge core_clk);
    probe_reset = 1'b0;
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    probe_ready_before = probe_ready === 1'b1;
    probe_hold = 1'b1;
    #1 hold_needs_register = probe_ready !== 1'b1;
  end

  // Crossing FIFOs with the resets and holds of shun_top
  // The decision writer offers nothing to a port in flush, as the lookup
  // engine does, and the return writer ignores the ready, as the SRAM
  // controller does. The frame FIFO is stood in for by async_fifo with the
  // frame FIFO's resets.
  bit stop_traffic = 1'b0;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : port
    crossing_check #(.NAME("request"), .INDEX(p)) request (
      .wr_clk(core_clk), .wr_rst_in(port_rst[p]), .hold(request_hold), .register_hold(hold_needs_register),
      .offer_allowed(1'b1),
      .rd_clk(lookup_clk), .rd_rst_in(lookup_rst), .stop_traffic);

    crossing_check #(.NAME("decision"), .INDEX(p)) decision (
      .wr_clk(lookup_clk), .wr_rst_in(lookup_rst), .hold(port_flush[p]), .register_hold(hold_needs_register),
      .offer_allowed(!port_flush[p]),
      .rd_clk(core_clk), .rd_rst_in(port_rst[p]), .stop_traffic);

    crossing_check #(.NAME("frame"), .INDEX(p)) frame (
      .wr_clk(rx_clk[p]), .wr_rst_in(rx_rst[p]), .hold(1'b0), .register_hold(1'b0), .offer_allowed(1'b1),
      .rd_clk(core_clk), .rd_rst_in(port_rst[p]), .stop_traffic);
  end

  crossing_check #(.NAME("operation"), .DEPTH_LOG2(1)) operation (
    .wr_clk(core_clk), .wr_rst_in(core_rst), .hold(request_hold), .register_hold(hold_needs_register),
    .offer_allowed(1'b1),
    .rd_clk(lookup_clk), .rd_rst_in(lookup_rst), .stop_traffic);

  crossing_check #(.NAME("completion"), .DEPTH_LOG2(1)) completion (
    .wr_clk(lookup_clk), .wr_rst_in(lookup_rst), .hold(1'b0), .register_hold(1'b0), .offer_allowed(1'b1),
    .rd_clk(core_clk), .rd_rst_in(core_rst), .stop_traffic);

  crossing_check #(.NAME("command")) command (
    .wr_clk(lookup_clk), .wr_rst_in(lookup_rst), .hold(1'b0), .register_hold(1'b0), .offer_allowed(1'b1),
    .rd_clk(sram_clk), .rd_rst_in(sram_rst), .stop_traffic);

  crossing_check #(.NAME("return"), .DEPTH_LOG2(5), .WRITER_USES_READY(1'b0)) read_return (
    .wr_clk(sram_clk), .wr_rst_in(sram_rst || lookup_rst), .hold(1'b0), .register_hold(1'b0), .offer_allowed(1'b1),
    .rd_clk(lookup_clk), .rd_rst_in(lookup_rst), .stop_traffic);

  // Read round trip through a stand-in SRAM controller
  // The lookup side numbers its reads, and the controller returns each one
  // 12 sram_clk cycles after taking it, without a ready, and drops every read
  // while sram_rst is seen, as sram_ctrl does. A return that the lookup side
  // takes after a lookup reset must belong to a read placed after that reset.
  localparam int CONTROLLER_CYCLES = 12;

  logic [31:0] read_number = '0;
  logic [31:0] read_floor = '0;
  logic read_offered = 1'b0;
  logic read_ready;
  logic read_taken_valid;
  logic read_taken_ready;
  logic [31:0] read_taken;
  logic [CONTROLLER_CYCLES-1:0] pipe_valid = '0;
  logic [CONTROLLER_CYCLES-1:0][31:0] pipe_word;
  logic [1:0] controller_stop = '0;
  logic round_valid;
  logic [31:0] round_word;
  int round_trips = 0;
  int stale_returns = 0;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) trip_command (
    .wr_clk(lookup_clk), .wr_rst_in(lookup_rst), .wr_hold(1'b0), .wr_valid(read_offered), .wr_ready(read_ready),
    .wr_data(read_number), .wr_level(), .rd_clk(sram_clk), .rd_rst_in(sram_rst), .rd_valid(read_taken_valid),
    .rd_ready(read_taken_ready), .rd_data(read_taken), .wr_in_reset(), .rd_in_reset());

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) trip_return (
    .wr_clk(sram_clk), .wr_rst_in(sram_rst || lookup_rst), .wr_hold(1'b0), .wr_valid(pipe_valid[CONTROLLER_CYCLES-1]),
    .wr_ready(), .wr_data(pipe_word[CONTROLLER_CYCLES-1]), .wr_level(), .rd_clk(lookup_clk), .rd_rst_in(lookup_rst),
    .rd_valid(round_valid), .rd_ready(1'b1), .rd_data(round_word), .wr_in_reset(), .rd_in_reset());

  assign read_taken_ready = controller_stop == '0 && !sram_rst;

  always @(posedge lookup_clk) begin
    if (read_offered && read_ready) read_number <= read_number + 1'b1;
    read_offered <= ($urandom % 4) == 0 && !stop_traffic;
  end

  always @(negedge lookup_rst) read_floor = read_number;

  always @(posedge sram_clk) begin
    controller_stop <= {controller_stop[0], sram_rst};
    pipe_valid <= {pipe_valid[CONTROLLER_CYCLES-2:0], read_taken_valid && read_taken_ready}
                  & {CONTROLLER_CYCLES{!controller_stop[1]}};
    pipe_word <= {pipe_word[CONTROLLER_CYCLES-2:0], read_taken};
  end

  always @(posedge lookup_clk)
    if (round_valid) begin
      round_trips++;
      if (round_word < read_floor) begin
        stale_returns++;
        if (stale_returns <= 5)
          $display("FAIL at %0t: read %0d was returned after a lookup reset that came after it was placed", $time,
                   round_word);
      end
    end

  // QSPI slave, for a frame held across a core reset
  logic qspi_sclk = 1'b0;
  logic qspi_cs_n = 1'b1;
  logic [3:0] qspi_io = '0;
  logic write_valid;
  logic [15:2] write_address;
  logic [31:0] write_data;
  int qspi_writes = 0;
  logic [15:2] last_write_address;
  logic [31:0] last_write_data;

  qspi_slave slave (
    .core_clk, .core_rst, .qspi_sclk, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out(), .qspi_io_oe(),
    .write_valid, .write_address, .write_data, .read_request(), .read_address(), .read_burst(),
    .read_valid(1'b0), .read_data('0), .read_commit(), .commit_address());

  always @(posedge core_clk)
    if (write_valid) begin
      qspi_writes++;
      last_write_address = write_address;
      last_write_data = write_data;
    end

  task automatic qspi_nibble(input logic [3:0] nibble);
    qspi_io = nibble;
    #40 qspi_sclk = 1'b1;
    #40 qspi_sclk = 1'b0;
  endtask

  // Record when each reset and hold last rose
  realtime request_hold_rose = 0;
  realtime lookup_rst_rose = 0;
  realtime sram_rst_rose = 0;
  realtime core_rst_rose = 0;
  realtime sram_rst_fell = 0;
  realtime bypass_rose = 0;
  realtime port_hold_rose [PORT_COUNT];
  realtime rx_rst_rose [PORT_COUNT];
  realtime port_rst_rose [PORT_COUNT];
  int lookup_resets = 0;
  int sram_resets = 0;
  int port_resets [PORT_COUNT];

  always @(posedge request_hold) request_hold_rose = $realtime;
  always @(posedge lookup_rst) begin lookup_rst_rose = $realtime; lookup_resets++; end
  always @(posedge sram_rst) begin sram_rst_rose = $realtime; sram_resets++; end
  always @(posedge core_rst) core_rst_rose = $realtime;
  always @(negedge sram_rst) sram_rst_fell = $realtime;
  always @(posedge bypass) bypass_rose = $realtime;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : watch
    initial port_resets[p] = 0;
    always @(posedge port_hold[p]) port_hold_rose[p] = $realtime;
    always @(posedge rx_rst[p]) rx_rst_rose[p] = $realtime;
    always @(posedge port_rst[p]) begin port_rst_rose[p] = $realtime; port_resets[p]++; end
  end

  // Checking
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("ok   %s", message);
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int cycles(input realtime from, input realtime to);
    return $rtoi((to - from) / 8.0);
  endfunction

  // Wait for a condition for at most a number of core cycles
  task automatic wait_lookup_rst(input bit value, input int limit, output int taken);
    taken = 0;
    while (lookup_rst !== value && taken < limit) begin
      @(posedge core_clk);
      taken++;
    end
    #0.1;
  endtask

  task automatic pulse_control(input bit clear, input bit enable);
    @(negedge core_clk);
    fault_clear = clear;
    enforce_enable = enable;
    @(negedge core_clk);
    fault_clear = 1'b0;
    enforce_enable = 1'b0;
  endtask

  task automatic clear_and_enable();
    pulse_control(1'b1, 1'b0);
    core_cycles(4);
    pulse_control(1'b0, 1'b1);
    core_cycles(2);
  endtask

  int lookup_before;
  int sram_before;
  int ports_before [PORT_COUNT];
  int taken;
  realtime start;
  realtime ended;

  task automatic note_counts();
    lookup_before = lookup_resets;
    sram_before = sram_resets;
    for (int p = 0; p < PORT_COUNT; p++) ports_before[p] = port_resets[p];
  endtask

  function automatic bit other_ports_untouched(input int port);
    for (int p = 0; p < PORT_COUNT; p++)
      if (p != port && port_resets[p] != ports_before[p]) return 1'b0;
    return 1'b1;
  endfunction

  // Reset one port from a cause in core_clk and check its sequence
  task automatic port_sequence(input int port, input string what);
    wait (port_rst[port]);
    #0.1;
    check(port_rst_rose[port] - port_hold_rose[port] >= 32.0,
          $sformatf("%s: port_hold[%0d] leads port_rst by %0d core cycles, at least 4", what, port,
                    cycles(port_hold_rose[port], port_rst_rose[port])));
    check(rx_rst_rose[port] == port_rst_rose[port], $sformatf("%s: rx_rst[%0d] rises with port_rst", what, port));
    core_cycles(40);
    check(port_rst == 4'(1 << port) && rx_rst == 4'(1 << port), $sformatf("%s: only port %0d is in reset", what, port));
    check(lookup_resets == lookup_before && sram_resets == sram_before && !bypass,
          $sformatf("%s: the lookup and SRAM sides and enforcement are untouched", what));
  endtask

  `include "lock_sequence_check.svh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_hold_rose[p] = 0;
      rx_rst_rose[p] = 0;
      port_rst_rose[p] = 0;
    end

    // Power-up
    $display("power-up");
    core_cycles(20);
    check(probe_ready_before, "the probe FIFO is ready before its hold");
    if (hold_needs_register)
      $display("note async_fifo takes wr_hold at once, so a register is put in front of it");
    else
      $display("note async_fifo takes wr_hold on a register of its own");
    wait (!core_rst && !lookup_rst && !sram_rst && rx_rst == '0 && port_rst == '0);
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after power-up");

    // Host stream reset
    $display("host stream reset of port 1");
    note_counts();
    @(negedge core_clk) reset_port[1] = 1'b1;
    port_sequence(1, "stream reset");
    @(negedge core_clk) reset_port[1] = 1'b0;
    core_cycles(12);
    check(port_rst == '0 && rx_rst == '0, "port 1 leaves reset within 12 core cycles of the command's end");
    check(other_ports_untouched(1), "no other port was reset");

    // Lost link
    $display("port 2 link lost");
    note_counts();
    @(negedge core_clk) phy_link[2] = 1'b0;
    port_sequence(2, "link loss");
    #1us;
    check(port_rst[2] && rx_rst[2], "port 2 stays in reset while its link is down");
    phy_link[2] = 1'b1;
    core_cycles(14);
    check(port_rst == '0 && rx_rst == '0, "port 2 leaves reset within 14 core cycles of its link");
    check(other_ports_untouched(2), "no other port was reset");

    // Stopped receive clock
    $display("rx_clk[3] stops");
    note_counts();
    core_cycles(100);
    @(negedge core_clk) rx_running[3] = 1'b0;
    start = $realtime;
    fork
      begin
        wait (port_rst[3]);
      end
      begin
        #2us;
      end
    join_any
    disable fork;
    #0.1;
    check(port_rst[3] && cycles(start, port_rst_rose[3]) >= 64 && cycles(start, port_rst_rose[3]) <= 74,
          $sformatf("a stopped rx_clk[3] resets port 3 after %0d core cycles, 64 to 74",
                    cycles(start, port_rst_rose[3])));
    port_sequence(3, "rx_clk stop");
    #2us;
    check(port_rst[3] && rx_rst[3] && port_rst[2] == 1'b0, "port 3 stays in reset while rx_clk[3] is stopped");
    rx_running[3] = 1'b1;
    start = $realtime;
    wait (!port_rst[3]);
    check(cycles(start, $realtime) <= 12,
          $sformatf("port 3 leaves reset %0d core cycles after its clock returns", cycles(start, $realtime)));
    core_cycles(10);
    check(rx_rst == '0 && other_ports_untouched(3), "rx_rst[3] ends and no other port was reset");

    // Host lookup reset
    $display("host lookup reset");
    note_counts();
    @(negedge core_clk) reset_lookup = 1'b1;
    wait (lookup_rst);
    #0.1;
    check(lookup_rst_rose - request_hold_rose >= 8.0,
          $sformatf("request_hold leads lookup_rst by %0d core cycles, at least 1",
                    cycles(request_hold_rose, lookup_rst_rose)));
    core_cycles(30);
    check(!sram_rst && sram_resets == sram_before && port_rst == '0,
          "a lookup reset leaves the SRAM side and the ports");
    check(bypass && fault_cause[4], "a lookup reset gives bypass with DOMAIN_RESET");
    @(negedge core_clk) reset_lookup = 1'b0;
    wait (!lookup_rst);
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the lookup reset");

    // Host SRAM reset
    $display("host SRAM reset");
    note_counts();
    @(negedge core_clk) reset_sram = 1'b1;
    wait (sram_rst);
    #0.1;
    check(lookup_rst && sram_rst_rose == lookup_rst_rose && lookup_rst_rose - request_hold_rose >= 8.0,
          $sformatf("request_hold leads lookup_rst and sram_rst, which rise together, by %0d core cycles",
                    cycles(request_hold_rose, lookup_rst_rose)));
    core_cycles(30);
    check(port_rst == '0 && bypass && fault_cause[4], "an SRAM reset leaves the ports and gives bypass");
    @(negedge core_clk) reset_sram = 1'b0;
    wait (!lookup_rst && !sram_rst);
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the SRAM reset");

    // Decision timeout
    $display("decision timeout");
    note_counts();
    @(negedge core_clk) decision_timeout = 1'b1;
    @(negedge core_clk) decision_timeout = 1'b0;
    start = $realtime;
    wait_lookup_rst(1'b1, 10, taken);
    check(lookup_rst === 1'b1, $sformatf("a decision timeout asserts lookup_rst after %0d core cycles", taken));
    wait_lookup_rst(1'b0, 100, taken);
    ended = $realtime;
    check(lookup_rst === 1'b0 && ended - lookup_rst_rose >= 256.0,
          $sformatf("the pulse lasts %0d core cycles, at least 32", cycles(lookup_rst_rose, ended)));
    core_cycles(10);
    check(bypass && fault_cause[4] && fault_cause[3:0] == '0, "the timeout gives bypass with DOMAIN_RESET alone");
    check(sram_resets == sram_before && port_rst == '0, "the timeout leaves the SRAM side and the ports");
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the timeout");

    // Stopped lookup clock
    $display("lookup_clk stops");
    note_counts();
    @(negedge core_clk) lookup_running = 1'b0;
    start = $realtime;
    wait_lookup_rst(1'b1, 600, taken);
    check(lookup_rst === 1'b1 && lookup_stopped,
          $sformatf("a stopped lookup_clk asserts lookup_rst after %0d core cycles",
                                                           cycles(start, lookup_rst_rose)));
    check(lookup_rst_rose - request_hold_rose >= 8.0, "request_hold leads the lookup reset");
    #4us;
    check(lookup_rst && !sram_rst && sram_resets == sram_before && port_rst == '0,
          "lookup_rst holds while lookup_clk is stopped, and the SRAM side and ports run");
    check(bypass && fault_cause[1] && fault_cause[4], "bypass with LOOKUP_CLOCK_LOST and DOMAIN_RESET");
    lookup_running = 1'b1;
    start = $realtime;
    wait_lookup_rst(1'b0, 300, taken);
    check(lookup_rst === 1'b0, $sformatf("lookup_rst ends %0d core cycles after the clock returns", taken));
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the clock returns");

    // Stopped SRAM clock
    $display("sram_clk stops");
    note_counts();
    @(negedge core_clk) sram_running = 1'b0;
    start = $realtime;
    wait_lookup_rst(1'b1, 600, taken);
    check(lookup_rst === 1'b1 && sram_stopped, $sformatf("a stopped sram_clk asserts lookup_rst after %0d core cycles",
                                                         cycles(start, lookup_rst_rose)));
    core_cycles(4);
    check(sram_rst && sram_rst_rose == lookup_rst_rose && lookup_rst_rose - request_hold_rose >= 8.0,
          "request_hold leads sram_rst and lookup_rst, which rise together");
    #4us;
    check(lookup_rst && sram_rst && port_rst == '0, "both resets hold while sram_clk is stopped");
    check(bypass && fault_cause[2] && fault_cause[4], "bypass with SRAM_CLOCK_LOST and DOMAIN_RESET");
    sram_running = 1'b1;
    wait_lookup_rst(1'b0, 300, taken);
    check(lookup_rst === 1'b0 && !sram_rst,
          $sformatf("both resets end %0d core cycles after the clock returns", taken));
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after sram_clk returns");

    // PLL unlock
    $display("PLL unlock");
    note_counts();
    @(negedge core_clk);
    #1 pll_lock = 1'b0;
    start = $realtime;
    check_lock_sequence("lock low", start);
    #1us;
    check(lookup_rst && sram_rst && port_rst == '0 && lookup_resets == lookup_before + 1
          && sram_resets == sram_before + 1,
          "both resets hold, without a break, while the PLL is unlocked, and the ports run");
    check(bypass && fault_cause[0] && fault_cause[4], "bypass with PLL_UNLOCK and DOMAIN_RESET");
    pll_lock = 1'b1;
    wait_lookup_rst(1'b0, 100, taken);
    check(lookup_rst === 1'b0 && !sram_rst, $sformatf("both resets end %0d core cycles after the lock returns", taken));
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the lock returns");

    // One-cycle LOCK drop
    $display("one-cycle LOCK drop");
    note_counts();
    @(negedge core_clk);
    #1.3 pll_lock = 1'b0;
    start = $realtime;
    #2 pll_lock = 1'b1;
    check_lock_sequence("a 2 ns LOCK drop", start);
    check(lookup_resets == lookup_before + 1 && sram_resets == sram_before + 1 && fault_cause[0] && fault_cause[4],
          "a 2 ns LOCK drop resets both PLL domains once and sets PLL_UNLOCK and DOMAIN_RESET");
    wait (!lookup_rst && !sram_rst);
    #0.1;
    check(sram_rst_fell - sram_rst_rose >= 256.0 && $realtime - lookup_rst_rose >= 256.0,
          $sformatf("sram_rst lasts %0d core cycles and lookup_rst %0d, each at least 32",
                    cycles(sram_rst_rose, sram_rst_fell), cycles(lookup_rst_rose, $realtime)));
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the LOCK drop");

    // Core reset with a QSPI frame under way
    $display("host reset pin with CS# held low across it");
    qspi_cs_n = 1'b0;
    #40;
    @(negedge core_clk) host_reset_n = 1'b0;
    wait (core_rst);
    #0.1;
    check(lookup_rst_rose - request_hold_rose >= 8.0 && port_rst_rose[0] - port_hold_rose[0] >= 8.0,
          $sformatf("the holds lead the resets by %0d core cycle", cycles(request_hold_rose, lookup_rst_rose)));
    check(core_rst_rose == lookup_rst_rose && sram_rst_rose == lookup_rst_rose && port_rst_rose[0] == lookup_rst_rose
          && rx_rst_rose[0] == lookup_rst_rose, "every reset rises at the same time");
    check(cycles(request_hold_rose, core_rst_rose) <= 1, "the core reset is asserted 1 core cycle after the hold");
    core_cycles(20);
    @(negedge core_clk) host_reset_n = 1'b1;
    wait (!core_rst);
    qspi_writes = 0;
    qspi_nibble(QSPI_WRITE[7:4]);
    qspi_nibble(QSPI_WRITE[3:0]);
    for (int i = 3; i >= 0; i--) qspi_nibble(4'(16'h0020 >> (4 * i)));
    for (int i = 7; i >= 0; i--) qspi_nibble(4'(32'hDEAD_0001 >> (4 * i)));
    #40 qspi_cs_n = 1'b1;
    #200;
    check(qspi_writes == 0,
          $sformatf("a QSPI write clocked after the reset, with CS# low since before it, is ignored (%0d taken)",
                    qspi_writes));
    qspi_cs_n = 1'b0;
    #40;
    qspi_nibble(QSPI_WRITE[7:4]);
    qspi_nibble(QSPI_WRITE[3:0]);
    for (int i = 3; i >= 0; i--) qspi_nibble(4'(16'h0010 >> (4 * i)));
    for (int i = 7; i >= 0; i--) qspi_nibble(4'(32'hA5A5_0002 >> (4 * i)));
    #40 qspi_cs_n = 1'b1;
    #200;
    check(qspi_writes == 1 && last_write_address == 14'h0004 && last_write_data == 32'hA5A5_0002,
          "the first QSPI frame after CS# high is taken");
    wait (!lookup_rst && !sram_rst && port_rst == '0);
    check(bypass && fault_cause[4], "the core reset ends in bypass with DOMAIN_RESET");
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the core reset");

    // Drain the crossings and total their checks
    $display("crossings");
    core_cycles(50);
    stop_traffic = 1'b1;
    core_cycles(100);
    report_crossings();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Check every crossing's counts
  // Each must have been reset and carried traffic, must never have taken a
  // word while its reader was in reset, and must have lost no word outside a
  // reset.
  `define CROSSING_REPORT(path, label) \
    check(path.violations == 0 && path.lost == 0 && path.phantoms == 0, \
          $sformatf("%s: %0d writes, %0d reads, %0d taken while the reader was in reset, %0d lost, %0d out of order", \
                    label, path.writes, path.reads, path.violations, path.lost, path.phantoms)); \
    check(path.resets_ended >= 2 && path.writes > 100 && path.reads > 100, \
          $sformatf("%s: %0d resets ended, the first word after them taken within %0d writer cycles", label, \
                    path.resets_ended, path.first_accept_worst));

  task automatic report_crossings();
    `CROSSING_REPORT(port[0].request, "request[0]")
    `CROSSING_REPORT(port[1].request, "request[1]")
    `CROSSING_REPORT(port[2].request, "request[2]")
    `CROSSING_REPORT(port[3].request, "request[3]")
    `CROSSING_REPORT(port[0].decision, "decision[0]")
    `CROSSING_REPORT(port[1].decision, "decision[1]")
    `CROSSING_REPORT(port[2].decision, "decision[2]")
    `CROSSING_REPORT(port[3].decision, "decision[3]")
    `CROSSING_REPORT(port[0].frame, "frame[0]")
    `CROSSING_REPORT(port[1].frame, "frame[1]")
    `CROSSING_REPORT(port[2].frame, "frame[2]")
    `CROSSING_REPORT(port[3].frame, "frame[3]")
    `CROSSING_REPORT(operation, "operation")
    `CROSSING_REPORT(completion, "completion")
    `CROSSING_REPORT(command, "command")
    `CROSSING_REPORT(read_return, "return")
    check(round_trips > 100 && stale_returns == 0,
          $sformatf("read round trip: %0d returns, %0d of them placed before a lookup reset that they followed",
                    round_trips, stale_returns));
  endtask

  initial begin
    #2ms;
    $display("FAIL: timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top_resets testbench timed out");
  end

endmodule
