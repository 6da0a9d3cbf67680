// Tests of the top-level testbench

  bit finished = 1'b0;

  // Fail a test at once when a unit it needs is missing, and go on to show the rest
  function automatic void require_lookup;
    if (!LOOKUP_BUILT)
      fail($sformatf("%s needs the lookup engine, the bank schedulers and the update engine, which are not built (rtl/top/placeholders/lookup_side.sv stands in for them)",
                     test_name));
  endfunction

  function automatic void require_sram_controller;
    if (!SRAM_CTRL_BUILT)
      fail($sformatf("%s needs the SRAM controller, which is not built (rtl/top/placeholders/sram_ctrl.sv stands in for it)",
                     test_name));
  endfunction

  // Common start: model, banks, second and power-up
  task automatic start_run(input int ttl_base, input bit enforce);
    if (initial_second != 0)
      set_second(initial_second);
    second_now = initial_second;
    preload(preload_count, ttl_base);
    skip_power_up_clear();
    bring_up(enforce);
  endtask

  // Short traffic on all four ports with a few operations and one expiry
  task automatic test_smoke;
    key_t expiring;
    int status;
    require_lookup();
    require_sram_controller();
    start_run(100_000, 1'b1);

    note($sformatf("traffic: %0d frames a port with %0d operations", frames_per_port, operation_count));
    fork
      run_traffic(0, frames_per_port);
      run_traffic(1, frames_per_port);
      run_traffic(2, frames_per_port);
      run_traffic(3, frames_per_port);
      run_operations(operation_count);
    join

    // Let a key expire while its frames run
    note("expiry: a key with a TTL of 2 s while the second steps");
    expiring = clean_key(1'b0);
    run_operation(OP_INSERT, expiring, 2, ST_INSERTED, status);
    operation_keys = {expiring};
    operation_share = 40;
    fork
      run_traffic(0, 12);
      run_traffic(1, 12);
      begin
        #(10 * US);
        step_second();
        #(5 * US);
        step_second();
        note($sformatf("second is now %0d, key %s has expired", int'(dut.second), key_text(expiring)));
      end
    join

    drain_traffic();
    drain_completions(100);
    void'(compare_tables(1'b0, "after the smoke run"));
  endtask

  task automatic run_test;
    case (test_name)
      "smoke": test_smoke();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  function automatic void pin_check(input int port_number, input int timing_errors, input int carrier_errors);
    if (timing_errors != 0)
      fail($sformatf("port %0d: %0d setup or hold violations on the transmit pins", port_number, timing_errors));
    if (carrier_errors != 0)
      fail($sformatf("port %0d: %0d bytes with TX_ER outside a frame", port_number, carrier_errors));
  endfunction

  // Print the tallies, the latency figures and the verdict
  task automatic finish_test;
    if (finished)
      return;
    finished = 1'b1;
    finalize_frames(1'b1);
    pin_check(0, port[0].phy.timing_errors, port[0].phy.carrier_errors);
    pin_check(1, port[1].phy.timing_errors, port[1].phy.carrier_errors);
    pin_check(2, port[2].phy.timing_errors, port[2].phy.carrier_errors);
    pin_check(3, port[3].phy.timing_errors, port[3].phy.carrier_errors);
    for (int p = 0; p < 4; p++)
      note($sformatf("port %0d: %0d frames in, %0d forwarded, %0d dropped, %0d lost or cut", p, frames_sent[p],
                     frames_forwarded[p], frames_dropped[p], frames_lost[p]));
    note($sformatf("operations: %0d completions at the bridge", completions_at_bridge));
    if (latency_count != 0) begin
      note($sformatf("latency: %0d frames, mean %0d ns, worst %0d ns (%s)", latency_count,
                     latency_sum / latency_count / NS, latency_worst / NS, latency_worst_what));
      if (latency_count_64 != 0)
        note($sformatf("latency of 64-byte frames: %0d frames, worst %0d ns", latency_count_64,
                       latency_worst_64 / NS));
      if (latency_worst <= LATENCY_TARGET)
        note($sformatf("latency target 1250 ns met by the worst frame (%0d ns), limit 2000 ns", latency_worst / NS));
      else
        note($sformatf("latency target 1250 ns missed by the worst frame (%0d ns), limit 2000 ns",
                       latency_worst / NS));
    end
    if (latency_file != 0)
      $fclose(latency_file);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask
