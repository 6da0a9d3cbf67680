// LOCK sequence check

// Included into a testbench module that has core_clk, lookup_rst, sram_rst,
// bypass, the rise times request_hold_rose, lookup_rst_rose, sram_rst_rose
// and bypass_rose in ns, and the tasks check and core_cycles.

  localparam realtime LOCK_HOLD_LEAD_NS = 16.0;
  localparam realtime LOCK_RESET_LIMIT_NS = 40.0;
  localparam realtime LOCK_BYPASS_LIMIT_NS = 24.0;

  // Check the sequence that a lost lock starts
  // Every rise must come after the drop, so a time left from an earlier reset
  // fails. Bypass comes through the catch flop, the fault monitor's two-flop
  // synchronizer and its bypass register, so it is up by the third core_clk
  // edge after the drop (24 ns), ahead of the resets.
  task automatic check_lock_sequence(input string what, input realtime fell);
    int waited;

    // Wait for both resets, then for the bypass register
    waited = 0;
    while (!(lookup_rst === 1'b1 && sram_rst === 1'b1) && waited < 10) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(4);

    check(request_hold_rose >= fell && lookup_rst_rose - request_hold_rose == LOCK_HOLD_LEAD_NS,
          $sformatf("%s: request_hold rises %0.1f ns and lookup_rst %0.1f ns after LOCK fell, 2 core cycles apart",
                    what, request_hold_rose - fell, lookup_rst_rose - fell));
    check(lookup_rst_rose >= fell && sram_rst_rose == lookup_rst_rose,
          $sformatf("%s: lookup_rst and sram_rst rise together, %0.1f and %0.1f ns after LOCK fell", what,
                    lookup_rst_rose - fell, sram_rst_rose - fell));
    check(lookup_rst_rose >= fell && lookup_rst_rose - fell <= LOCK_RESET_LIMIT_NS,
          $sformatf("%s: the resets rise %0.1f ns after LOCK fell, at most 5 core cycles", what,
                    lookup_rst_rose - fell));
    check(bypass === 1'b1 && bypass_rose >= fell && bypass_rose - fell <= LOCK_BYPASS_LIMIT_NS,
          $sformatf("%s: bypass rises %0.1f ns after LOCK fell, at most 3 core cycles", what, bypass_rose - fell));
  endtask
