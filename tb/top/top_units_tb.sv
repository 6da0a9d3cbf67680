// Top-level unit testbench

`timescale 1ns / 1ps

module top_units_tb;
  import shun_pkg::*;

  // Clocks
  logic core_clk = 1'b0;
  logic lookup_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic [PORT_COUNT-1:0] rx_clk = '0;
  bit lookup_running = 1'b1;
  bit sram_running = 1'b1;

  always #4 core_clk = !core_clk;
  always #5.556 if (lookup_running) lookup_clk = !lookup_clk;
  always #3.333 if (sram_running) sram_clk = !sram_clk;
  always #4.0004 rx_clk[0] = !rx_clk[0];
  always #3.9996 rx_clk[1] = !rx_clk[1];
  always #4.0002 rx_clk[2] = !rx_clk[2];
  always #3.9998 rx_clk[3] = !rx_clk[3];

  // Reset controller
  logic host_reset_n = 1'b1;
  logic pll_lock = 1'b1;
  logic [PORT_COUNT-1:0] phy_link = '1;
  logic [PORT_COUNT-1:0] reset_port = '0;
  logic reset_lookup = 1'b0;
  logic reset_sram = 1'b0;
  logic core_rst;
  logic [PORT_COUNT-1:0] rx_rst;
  logic [PORT_COUNT-1:0] port_rst;
  logic lookup_rst;
  logic sram_rst;
  logic [PORT_COUNT-1:0] link_up;
  logic request_hold;
  logic lookup_pulse = 1'b0;

  reset_ctrl #(.POWER_UP_CYCLES(64)) resets (
    .core_clk, .rx_clk, .lookup_clk, .sram_clk, .host_reset_n, .pll_lock, .phy_link,
    .reset_port, .reset_lookup, .reset_sram, .core_rst, .rx_rst, .port_rst, .lookup_rst, .sram_rst,
    .link_up, .request_hold, .port_hold());

  // Fault monitor, with a direct pulse on its lookup reset input for the short-reset case
  logic watchdog_lapsed = 1'b0;
  logic fault_clear = 1'b0;
  logic enforce_enable = 1'b0;
  logic enforce_disable = 1'b0;
  logic bypass;
  logic [4:0] fault_cause;
  logic fault_present;

  fault_monitor faults (
    .core_clk, .core_rst, .lookup_clk, .sram_clk, .pll_lock, .lookup_rst(lookup_rst || lookup_pulse),
    .sram_rst, .watchdog_lapsed, .fault_clear, .enforce_enable, .enforce_disable, .bypass,
    .fault_cause, .fault_present);

  // Time base at 1,000 core cycles a second
  logic [63:0] timestamp;
  logic [SECOND_W-1:0] second;
  logic [SECOND_W-1:0] lookup_second;
  logic lookup_second_valid;

  time_base #(.CYCLES_PER_SECOND(1000)) time_counters (
    .core_clk, .lookup_clk, .lookup_rst, .timestamp, .second, .lookup_second, .lookup_second_valid);

  // Checking
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ns: %s", $time, message);
    end else begin
      $display("ok   %s", message);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  typedef enum {CLEAR, ENABLE, DISABLE} control_t;

  task automatic pulse(input control_t control);
    @(negedge core_clk);
    fault_clear = control == CLEAR;
    enforce_enable = control == ENABLE;
    enforce_disable = control == DISABLE;
    @(negedge core_clk);
    fault_clear = 1'b0;
    enforce_enable = 1'b0;
    enforce_disable = 1'b0;
  endtask

  // Clear the faults and enable, then report whether bypass fell
  task automatic clear_and_enable();
    pulse(CLEAR);
    core_cycles(4);
    pulse(ENABLE);
    core_cycles(2);
  endtask

  // Wait for bypass to rise and return the core cycles it took
  task automatic cycles_to_bypass(input int limit, output int taken);
    taken = 0;
    while (!bypass && taken < limit) begin
      @(posedge core_clk);
      taken++;
    end
  endtask

  // Record when the hold, the PLL-side resets and bypass last changed
  realtime request_hold_rose = 0;
  realtime lookup_rst_rose = 0;
  realtime sram_rst_rose = 0;
  realtime lookup_rst_fell = 0;
  realtime sram_rst_fell = 0;
  realtime bypass_rose = 0;

  always @(posedge request_hold) request_hold_rose = $realtime;
  always @(posedge lookup_rst) lookup_rst_rose = $realtime;
  always @(posedge sram_rst) sram_rst_rose = $realtime;
  always @(negedge lookup_rst) lookup_rst_fell = $realtime;
  always @(negedge sram_rst) sram_rst_fell = $realtime;
  always @(posedge bypass) bypass_rose = $realtime;

  `include "lock_sequence_check.svh"

  int taken;
  realtime lock_fell;
  logic [SECOND_W-1:0] second_seen;

  initial begin
    // Power-up
    $display("power-up");
    wait (core_rst);
    wait (!core_rst);
    check(bypass, "bypass is high after power-up");
    check(fault_cause[4], "DOMAIN_RESET is set by the power-up reset");
    wait (!lookup_rst && !sram_rst && rx_rst == '0 && port_rst == '0);
    core_cycles(4);
    pulse(ENABLE);
    core_cycles(2);
    check(bypass, "enable is ignored while a fault is latched");
    clear_and_enable();
    check(fault_cause == '0, "clear empties every cause once the domains are out of reset");
    check(!bypass, "enforcement starts after clear and enable");

    // A domain reset shorter than a core cycle
    $display("short lookup reset");
    #1.3 lookup_pulse = 1'b1;
    #2 lookup_pulse = 1'b0;
    cycles_to_bypass(10, taken);
    check(bypass && taken <= 5, $sformatf("a 2 ns lookup reset gives bypass in %0d core cycles", taken));
    check(fault_cause[4], "DOMAIN_RESET holds after the reset has ended");
    core_cycles(20);
    check(bypass, "bypass holds until the host clears it");
    clear_and_enable();
    check(!bypass, "clear and enable leave bypass");

    // Lost lookup clock
    $display("lookup_clk stops");
    lookup_running = 1'b0;
    cycles_to_bypass(600, taken);
    check(bypass && fault_cause[1], $sformatf("a stopped lookup_clk gives bypass in %0d core cycles", taken));
    check(taken >= 512 - 40 && taken <= 512 + 8, "the loss is seen after about 512 core cycles");
    pulse(CLEAR);
    core_cycles(4);
    check(fault_cause[1], "clear keeps LOOKUP_CLOCK_LOST while the clock is still stopped");
    lookup_running = 1'b1;
    core_cycles(20);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "the clock back, clear and enable leave bypass");

    // Lost SRAM clock
    $display("sram_clk stops");
    sram_running = 1'b0;
    cycles_to_bypass(600, taken);
    check(bypass && fault_cause[2], $sformatf("a stopped sram_clk gives bypass in %0d core cycles", taken));
    sram_running = 1'b1;
    core_cycles(20);
    clear_and_enable();
    check(!bypass, "sram_clk back, clear and enable leave bypass");

    // PLL unlock runs the lookup and SRAM sequences
    $display("PLL unlock");
    @(negedge core_clk) pll_lock = 1'b0;
    lock_fell = $realtime;
    check_lock_sequence("lock low", lock_fell);
    core_cycles(10);
    check(fault_cause[0] && fault_cause[4], "PLL_UNLOCK and DOMAIN_RESET are set");
    check(port_rst == '0 && rx_rst == '0, "the port streams stay out of reset");
    pll_lock = 1'b1;
    wait (!lookup_rst && !sram_rst);
    core_cycles(4);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "lock back, clear and enable leave bypass");

    // LOCK drop shorter than a core cycle
    $display("2 ns LOCK drop");
    @(negedge core_clk);
    #1.3 pll_lock = 1'b0;
    lock_fell = $realtime;
    #2 pll_lock = 1'b1;
    check_lock_sequence("a 2 ns LOCK drop", lock_fell);
    wait (!lookup_rst && !sram_rst);
    #1;
    check(lookup_rst_fell - lookup_rst_rose >= 256.0 && sram_rst_fell - sram_rst_rose >= 256.0,
          $sformatf("lookup_rst lasts %0.1f ns and sram_rst %0.1f ns, each at least 32 core cycles",
                    lookup_rst_fell - lookup_rst_rose, sram_rst_fell - sram_rst_rose));
    check(fault_cause[0] && fault_cause[4], "PLL_UNLOCK and DOMAIN_RESET are set by the 2 ns drop");
    core_cycles(4);
    clear_and_enable();
    check(!bypass && fault_cause == '0, "clear and enable leave bypass after the 2 ns drop");

    // Watchdog
    $display("watchdog");
    @(negedge core_clk) watchdog_lapsed = 1'b1;
    cycles_to_bypass(10, taken);
    check(bypass && fault_cause[3], $sformatf("a watchdog lapse gives bypass in %0d core cycles", taken));
    @(negedge core_clk) watchdog_lapsed = 1'b0;
    clear_and_enable();
    check(!bypass, "restart, clear and enable leave bypass");
    pulse(DISABLE);
    core_cycles(2);
    check(bypass && fault_cause == '0, "enforce_disable gives bypass with no fault");
    pulse(ENABLE);
    core_cycles(2);
    check(!bypass, "enable alone returns when no fault is latched");

    // SRAM reset from the host takes the lookup side too
    $display("host SRAM reset");
    @(negedge core_clk) reset_sram = 1'b1;
    core_cycles(4);
    check(sram_rst && lookup_rst, "reset_sram holds sram_rst and lookup_rst");
    core_cycles(4);
    check(bypass && fault_cause[4], "reset_sram gives bypass with DOMAIN_RESET within 8 core cycles");
    @(negedge core_clk) reset_sram = 1'b0;
    wait (!lookup_rst && !sram_rst);
    @(posedge lookup_clk);
    check(!lookup_second_valid, "the lookup copy of the second is invalid after a lookup reset");
    core_cycles(200);
    check(lookup_second_valid && lookup_second == second,
          "the lookup copy is valid and current within 200 core cycles");
    clear_and_enable();

    // A host lookup reset leaves SRAM alone
    $display("host lookup reset");
    @(negedge core_clk) reset_lookup = 1'b1;
    core_cycles(4);
    check(lookup_rst && !sram_rst, "reset_lookup holds lookup_rst only");
    @(negedge core_clk) reset_lookup = 1'b0;
    wait (!lookup_rst);
    core_cycles(4);
    clear_and_enable();

    // A lost link resets only its own port
    $display("port 2 link lost");
    @(negedge core_clk) phy_link[2] = 1'b0;
    core_cycles(9);
    check(port_rst == 4'b0100 && rx_rst == 4'b0100, "a lost link resets only port 2");
    check(!lookup_rst && !sram_rst && !bypass, "the lookup side and enforcement are untouched");
    phy_link[2] = 1'b1;
    core_cycles(8);
    check(port_rst == '0 && rx_rst == '0, "port 2 leaves reset when its link returns");
    @(negedge core_clk) reset_port[1] = 1'b1;
    core_cycles(8);
    check(port_rst == 4'b0010 && rx_rst == 4'b0010, "a host stream reset holds only port 1");
    @(negedge core_clk) reset_port[1] = 1'b0;

    // Second counter and its crossing
    $display("seconds");
    second_seen = second;
    core_cycles(2100);
    check(second == second_seen + 2, "the second counter advances every 1,000 core cycles");
    core_cycles(100);
    check(lookup_second == second, "the lookup copy follows the core second");

    // The host reset pin resets everything except time
    $display("host reset pin");
    second_seen = second;
    @(negedge core_clk) host_reset_n = 1'b0;
    core_cycles(4);
    check(core_rst && lookup_rst && sram_rst && port_rst == '1, "host_reset_n resets every domain");
    @(negedge core_clk) host_reset_n = 1'b1;
    check(second >= second_seen, "the second counter is not reset");
    wait (!core_rst);
    check(bypass && fault_cause[4], "after the host reset the device is in bypass with DOMAIN_RESET");

    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "top units testbench failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "top units testbench timed out");
  end

endmodule
