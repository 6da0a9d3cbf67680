// Host procedures of the top-level testbench

  // Deposit a value in a named variable of the design, found by its module
  function automatic bit deposit(input string module_name, input string variable, input longint value);
    string scope;
    scope = top_tb_find_instance(module_name);
    if (scope == "")
      return 1'b0;
    return top_tb_deposit({scope, ".", variable}, value) != 0;
  endfunction

  function automatic bit peek(input string module_name, input string variable, output longint value);
    string scope;
    value = 0;
    scope = top_tb_find_instance(module_name);
    if (scope == "")
      return 1'b0;
    return top_tb_peek({scope, ".", variable}, value) != 0;
  endfunction

  // Skip the power-up clear: the banks are loaded by backdoor instead
  task automatic skip_power_up_clear;
    if (real_clear)
      return;
`ifdef TOP_TB_NETLIST
    netlist_force_cleared();
    if (1'b1)
`else
    if (deposit("update_engine", "cleared_flag", 1) || deposit("update_engine", "cleared", 1))
`endif
      note("power-up clear skipped: the update engine's cleared flag was deposited and both banks were loaded by backdoor from the model");
    else
      fail("cannot skip the power-up clear: no update_engine scope with a public 'cleared' flag (the update engine is not built)");
  endtask

  // Set the second counter, keeping the step of the second well away
  function automatic void set_second(input int second);
    if (!deposit("time_base", "second_count", second))
      fail("cannot deposit the second counter: time_base.second_count is not public");
    void'(deposit("time_base", "prescale", 0));
    second_deposited = 1'b1;
    second_before = second_now;
    second_now = second;
    second_step_time = now_ps();
  endfunction

  // Step the second within a few cycles
  task automatic step_second;
`ifdef TOP_TB_NETLIST
    fail("the second counter cannot be stepped in the netlist");
`else
    int previous;
    previous = int'(dut.second);
    if (!deposit("time_base", "prescale", shun_pkg::CORE_CYCLES_PER_SECOND - 8))
      fail("cannot deposit the second prescaler: time_base.prescale is not public");
    while (int'(dut.second) == previous)
      @(posedge osc_clk);
`endif
  endtask

  // Register access
  // Every QSPI frame is run by one process, so that the nibble loops of the
  // host model are compiled once rather than at every call.
  HostAccess host_accesses[$];

  task automatic host_access(HostAccess access);
    host_accesses.push_back(access);
    while (!access.done)
      @(posedge osc_clk);
  endtask

  task automatic write_words(input logic [15:0] address, input logic [31:0] words[$]);
    HostAccess access;
    access = new;
    access.write = 1'b1;
    access.address = address;
    access.words = words;
    host_access(access);
  endtask

  task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    HostAccess access;
    access = new;
    access.write = 1'b0;
    access.address = address;
    access.count = count;
    host_access(access);
    words = access.words;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    write_words(address, words);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    read_words(address, 1, words);
    value = words[0];
  endtask

  // Queue an operation with one burst from OP_KEY_LOW
  task automatic queue_operation(input int opcode, input key_t key, input int ttl, output int tag);
    logic [31:0] words[$];
    tag = next_tag;
    next_tag = next_tag == 16'hFFFF ? 1 : next_tag + 1;
    words.push_back(key.low[31:0]);
    words.push_back(key.low[63:32]);
    words.push_back({key.high[0], 7'b0, 24'(ttl)});
    words.push_back({12'b0, 4'(opcode), 16'(tag)});
    write_words(REG_OP_KEY_LOW, words);
    host_expected.push_back(tag);
    if (opcode != OP_INSERT && opcode != OP_DELETE && opcode != OP_REBUILD && opcode != OP_CLEAR)
      local_status[tag] = ST_BAD_OPCODE;
    else if (opcode == OP_INSERT && (ttl < 1 || ttl > TTL_MAX))
      local_status[tag] = ST_TTL_REJECTED;
    else if (opcode == OP_REBUILD && bypass_a === 1'b0)
      local_status[tag] = ST_BAD_OPCODE;
`ifdef TOP_TB_NETLIST
    if (!local_status.exists(tag)) begin
      operation_t operation;
      operation.opcode = 4'(opcode);
      operation.key = {key.high[0], key.low};
      operation.ttl = 24'(ttl);
      operation.host_tag = 16'(tag);
      operation_taken(operation);
    end
`endif
  endtask

  // Pop one completion from STATUS_HEAD and check it against the bridge
  task automatic pop_completion(output bit valid, output int tag, output int status, output int detail);
    logic [31:0] words[$];
    read_words(REG_STATUS_HEAD, 2, words);
    valid = words[0][31];
    tag = int'(words[0][15:0]);
    status = int'(words[0][19:16]);
    detail = int'(words[1][23:0]);
    if (!valid)
      return;
    if (host_expected.size() == 0) begin
      fail($sformatf("STATUS_HEAD returned tag %0d with no operation queued", tag));
      return;
    end
    if (tag != host_expected[0])
      fail($sformatf("STATUS_HEAD returned tag %0d, the oldest queued operation has tag %0d", tag, host_expected[0]));
    void'(host_expected.pop_front());
    final_status[tag] = status;
`ifdef TOP_TB_NETLIST
    if (!local_status.exists(tag)) begin
      completion_t completion;
      completion.host_tag = 16'(tag);
      completion.status = 4'(status);
      completion.detail = 24'(detail);
      operation_acked(completion);
    end
`endif
    if (local_status.exists(tag)) begin
      if (status != local_status[tag])
        fail($sformatf("tag %0d completed %s, expected %s from the host port", tag, status_name(status),
                       status_name(local_status[tag])));
      local_status.delete(tag);
    end else if (!completion_status.exists(tag)) begin
      fail($sformatf("tag %0d completed %s without passing the operation bridge", tag, status_name(status)));
    end else begin
      if (status != completion_status[tag])
        fail($sformatf("tag %0d reads %s at STATUS_HEAD but completed %s at the bridge", tag, status_name(status),
                       status_name(completion_status[tag])));
      completion_status.delete(tag);
    end
  endtask

  // Wait for the completion of a tag, popping older ones
  task automatic wait_completion(input int tag, input longint unsigned limit_us, output int status);
    bit valid;
    int popped;
    int detail;
    longint unsigned deadline;
    deadline = now_ps() + limit_us * US;
    status = -1;
    while (now_ps() < deadline) begin
      pop_completion(valid, popped, status, detail);
      if (valid && popped == tag)
        return;
      if (!valid)
        #(500 * NS);
    end
    status = -1;
    fail($sformatf("tag %0d had no completion within %0d us%s", tag, limit_us,
                   missing_units()));
  endtask

  // Run one operation to its completion, through the operation process
  longint unsigned operation_limit_us = 200;
  OperationRequest operation_requests[$];
  bit trace_next_operation = 1'b0;

  task automatic run_operation(input int opcode, input key_t key, input int ttl, input int want, output int status);
    OperationRequest request;
    request = new;
    request.opcode = opcode;
    request.key = key;
    request.ttl = ttl;
    request.want = want;
    request.trace = trace_next_operation;
    trace_next_operation = 1'b0;
    operation_requests.push_back(request);
    while (!request.done)
      @(posedge osc_clk);
    status = request.status;
  endtask

  task automatic run_operation_now(input int opcode, input key_t key, input int ttl, input int want, output int status);
    int tag;
    queue_operation(opcode, key, ttl, tag);
    wait_completion(tag, operation_limit_us, status);
    if (want >= 0 && status != want)
      fail($sformatf("%s %s ttl %0d completed %s, expected %s%s", opcode_name(opcode), key_text(key), ttl,
                     status_name(status), status_name(want), missing_units()));
  endtask

  // Wait until every queued operation has its completion
  task automatic drain_completions(input longint unsigned limit_us);
    bit valid;
    int tag;
    int status;
    int detail;
    longint unsigned deadline;
    deadline = now_ps() + limit_us * US;
    while (host_expected.size() != 0 && now_ps() < deadline) begin
      pop_completion(valid, tag, status, detail);
      if (!valid)
        #(500 * NS);
    end
    if (host_expected.size() != 0)
      fail($sformatf("%0d operations had no completion within %0d us%s", host_expected.size(), limit_us,
                     missing_units()));
  endtask

  // Clear faults and wait for FAULT bits 0 to 4 to read 0
  task automatic clear_faults(input logic [31:0] control_resets);
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      write_register(REG_CONTROL, control_resets | (32'h1 << CONTROL_FAULT_CLEAR));
      read_register(REG_FAULT, value);
      if (value[4:0] == 0)
        return;
      #(2 * US);
    end
    fail($sformatf("FAULT still reads %08h after FAULT_CLEAR", value));
  endtask

  // Enable enforcement; the rebuild is skipped by deposit because the tables match the model
  task automatic enable_enforcement;
    logic [31:0] value;
    read_register(REG_FAULT, value);
`ifdef TOP_TB_NETLIST
    if (value[FAULT_REBUILD_NEEDED]) begin
      netlist_force_rebuild_needed(1'b1);
      note("REBUILD skipped: REBUILD_NEEDED was forced to 0 for the ENFORCE_ON write because the banks hold the model's image");
    end
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_ON);
    netlist_force_rebuild_needed(1'b0);
`else
    if (value[FAULT_REBUILD_NEEDED]) begin
      if (deposit("host_port", "rebuild_needed", 0))
        note("REBUILD skipped: REBUILD_NEEDED was deposited as 0 because the banks hold the model's image");
      else
        fail("cannot deposit host_port.rebuild_needed");
    end
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_ON);
`endif
    for (int attempt = 0; attempt < 10; attempt++) begin
      read_register(REG_STATUS, value);
      if (!value[STATUS_BYPASS])
        return;
      #(US);
    end
    fail($sformatf("bypass did not end after ENFORCE_ON (STATUS %08h)", value));
  endtask

  // Bring the device up as the interface specification describes
  task automatic bring_up(input bit enforce);
    logic [31:0] value;
`ifdef TOP_TB_NETLIST
    #(12 * US);
`else
    #(100 * NS);
    wait (dut.core_rst === 1'b0 && dut.pll_lock === 1'b1);
    #(2 * US);
`endif
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    read_register(REG_FAULT, value);
    note($sformatf("FAULT reads %08h after power-up", value));
    if ((value & 32'hFFFF_FEEE) != 0 || !value[FAULT_REBUILD_NEEDED])
      fail($sformatf("FAULT reads %08h after power-up, expected 00000110 or 00000111", value));
    clear_faults(0);
    if (real_clear) begin
      int status;
      note("waiting for the power-up clear, then running CLEAR");
      run_operation(OP_CLEAR, '{0, 0}, 0, ST_CLEARED, status);
    end
    if (enforce)
      enable_enforcement();
    note("brought up");
  endtask

  // Read a statistics counter
  task automatic read_statistic(input int index, output longint unsigned value);
    logic [31:0] words[$];
    read_words(16'(REG_STAT_BASE + 8 * index), 2, words);
    value = {words[1], words[0]};
  endtask

  // Compare the tables with the model, through the settling process
  task automatic check_tables(input bit counters_may_be_high, input string when);
    table_high = counters_may_be_high;
    table_when = when;
    table_done = 1'b0;
    table_request = 1'b1;
    while (!table_done)
      #(100 * NS);
  endtask
