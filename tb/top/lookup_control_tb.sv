// Enforcement gate and operation bridge testbench

`timescale 1ns / 1ps

module lookup_control_tb;
  import shun_pkg::*;

  logic core_clk = 1'b0;
  logic lookup_clk = 1'b0;
  logic core_rst = 1'b1;
  logic lookup_rst = 1'b1;

  always #4 core_clk = !core_clk;
  always #5.556 lookup_clk = !lookup_clk;

  // Gate under test, with four seconds to a stale table
  logic cleared = 1'b0;
  logic rebuild_running = 1'b0;
  logic second_valid = 1'b0;
  logic scan_pass_done = 1'b0;
  logic enforcing;
  logic [SECOND_W-1:0] second = '0;
  logic bypass = 1'b1;
  logic fault_present = 1'b0;
  logic operation_held = 1'b0;
  logic [OPCODE_W-1:0] operation_opcode = OP_NOP;
  logic clear_completed = 1'b0;
  logic enforce_allowed;
  logic tables_stale;

  lookup_control #(.STALE_SECONDS(4)) gate (
    .core_clk, .core_rst, .lookup_clk, .lookup_rst, .cleared, .rebuild_running, .second_valid,
    .scan_pass_done, .enforcing, .second, .bypass, .fault_present, .operation_held,
    .operation_opcode, .clear_completed, .enforce_allowed, .tables_stale);

  // Bridge under test, driven from both ends by the bench
  logic host_valid = 1'b0;
  logic host_ready;
  operation_t host_operation = '0;
  logic host_completion_valid;
  logic host_completion_ready = 1'b1;
  completion_t host_completion;
  logic held;
  logic send_valid;
  logic send_ready = 1'b1;
  operation_t send_operation;
  logic send_in_reset = 1'b0;
  logic return_valid = 1'b0;
  logic return_ready;
  completion_t return_completion = '0;

  operation_bridge bridge (
    .core_clk, .core_rst, .host_valid, .host_ready, .host_operation, .host_completion_valid,
    .host_completion_ready, .host_completion, .held, .send_valid, .send_ready, .send_operation,
    .send_in_reset, .return_valid, .return_ready, .return_completion);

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
    repeat (count) @(negedge core_clk);
  endtask

  task automatic lookup_cycles(input int count);
    repeat (count) @(negedge lookup_clk);
  endtask

  task automatic step_second();
    @(negedge core_clk);
    second = second + 1'b1;
    core_cycles(2);
  endtask

  task automatic pass_done();
    @(negedge lookup_clk);
    scan_pass_done = 1'b1;
    @(negedge lookup_clk);
    scan_pass_done = 1'b0;
    core_cycles(6);
  endtask

  task automatic complete_clear();
    @(negedge core_clk);
    clear_completed = 1'b1;
    @(negedge core_clk);
    clear_completed = 1'b0;
    core_cycles(2);
  endtask

  // Count every operation the bridge sends
  int sent = 0;

  always @(posedge core_clk)
    if (send_valid && send_ready) sent++;

  initial begin
    $display("lookup-control: gate");
    core_cycles(4);
    core_rst = 1'b0;
    lookup_cycles(2);
    lookup_rst = 1'b0;
    core_cycles(6);
    check(!enforce_allowed, "no enable before the power-up clear");

    second_valid = 1'b1;
    rebuild_running = 1'b1;
    core_cycles(6);
    check(!enforce_allowed, "no enable while the power-up clear runs");
    rebuild_running = 1'b0;
    cleared = 1'b1;
    core_cycles(6);
    check(enforce_allowed, "enable allowed once cleared with a valid second");

    second_valid = 1'b0;
    core_cycles(6);
    check(!enforce_allowed, "no enable without a valid second");
    second_valid = 1'b1;
    fault_present = 1'b1;
    core_cycles(6);
    check(!enforce_allowed, "no enable while a fault is present");
    fault_present = 1'b0;

    operation_held = 1'b1;
    operation_opcode = OP_REBUILD;
    core_cycles(3);
    check(!enforce_allowed, "no enable while a REBUILD is held");
    operation_opcode = OP_CLEAR;
    core_cycles(3);
    check(!enforce_allowed, "no enable while a CLEAR is held");
    operation_opcode = OP_INSERT;
    core_cycles(3);
    check(enforce_allowed, "an INSERT in flight does not stop the enable");
    operation_held = 1'b0;

    $display("lookup-control: enforcing flag");
    bypass = 1'b0;
    lookup_cycles(4);
    check(enforcing, "enforcing follows bypass into lookup_clk");
    bypass = 1'b1;
    lookup_cycles(4);
    check(!enforcing, "enforcing falls with bypass");

    $display("lookup-control: stale tables");
    repeat (3) step_second();
    pass_done();
    repeat (3) step_second();
    check(!tables_stale && enforce_allowed, "a pass every three seconds keeps the tables fresh");
    step_second();
    core_cycles(2);
    check(tables_stale && !enforce_allowed, "four seconds without a pass make the tables stale");
    pass_done();
    check(tables_stale, "a later pass leaves the tables stale");
    core_rst = 1'b1;
    core_cycles(2);
    core_rst = 1'b0;
    core_cycles(6);
    check(tables_stale, "a core reset leaves the tables stale");
    complete_clear();
    core_cycles(2);
    check(!tables_stale && enforce_allowed, "a completed CLEAR makes the tables fresh");

    $display("lookup-control: bridge");
    @(negedge core_clk);
    host_operation.opcode = OP_INSERT;
    host_operation.host_tag = 16'h1234;
    host_valid = 1'b1;
    @(negedge core_clk);
    host_valid = 1'b0;
    core_cycles(2);
    check(sent == 1 && held && !host_ready, "the operation is sent once and held");

    send_in_reset = 1'b1;
    core_cycles(3);
    send_in_reset = 1'b0;
    core_cycles(2);
    check(sent == 2 && send_operation.host_tag == 16'h1234, "a lookup reset sends it again");

    // Take the completion in the cycle in which the reset marks a resend
    send_in_reset = 1'b1;
    return_valid = 1'b1;
    return_completion.host_tag = 16'h1234;
    return_completion.status = ST_INSERTED;
    @(negedge core_clk);
    return_valid = 1'b0;
    core_cycles(2);
    send_in_reset = 1'b0;
    core_cycles(4);
    check(!held && host_ready, "the completion ends the hold");
    check(sent == 2, $sformatf("no resend after the completion (%0d sent)", sent));

    $display("%0d errors", errors);
    if (errors != 0) begin
      $display("lookup-control: FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $display("lookup-control: PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "lookup-control: timed out");
  end

endmodule
