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
    require_lookup();
    require_sram_controller();
    smoke_traffic();
    drain_traffic();
    drain_completions(100);
    check_statistics();
    check_rejected_operations();
    check_tables(1'b0, "after the smoke run");
  endtask

  // Traffic of the smoke test, also run with reporting on
  task automatic smoke_traffic;
    key_t expiring;
    int status;
    note($sformatf("traffic: %0d frames a port with %0d operations", frames_per_port, operation_count));
    fork
      run_traffic(0, frames_per_port);
      run_traffic(1, frames_per_port);
      run_traffic(2, frames_per_port);
      run_traffic(3, frames_per_port);
      run_operations(operation_count);
    join

`ifdef TOP_TB_NETLIST
    note("expiry phase left out: the netlist has no second counter to step");
`else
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
`endif
  endtask

  // Mixed traffic on all four ports with a few operations, without the expiry
  task automatic smoke_traffic_short(input int frames);
    note($sformatf("traffic: %0d frames a port with 4 operations", frames));
    fork
      run_traffic(0, frames);
      run_traffic(1, frames);
      run_traffic(2, frames);
      run_traffic(3, frames);
      run_operations(4);
    join
  endtask

  // Require that the lookup side rejected no operation
  // The smoke run queues only valid INSERT and DELETE operations, so BAD_OPCODE
  // (counter 79) must stay 0. An operation that nobody queued, sent after a
  // reset, shows here.
  task automatic check_rejected_operations;
    longint unsigned rejected;
    read_statistic(79, rejected);
    note($sformatf("BAD_OPCODE of the lookup side %0d", rejected));
    if (rejected != 0)
      fail($sformatf("BAD_OPCODE reads %0d, but no operation with a bad opcode was queued", rejected));
  endtask

  // Frames received and sent per port, from the statistics counters
  task automatic check_statistics;
    longint unsigned received;
    longint unsigned sent;
    for (int p = 0; p < 4; p++) begin
      read_statistic(16 * p + STAT_RX_FRAMES, received);
      read_statistic(16 * p + STAT_TX_FRAMES, sent);
      note($sformatf("port %0d: RX_FRAMES %0d, TX_FRAMES %0d", p, received, sent));
      if (received != frames_sent[p])
        fail($sformatf("RX_FRAMES of port %0d reads %0d, %0d frames were sent to it", p, received, frames_sent[p]));
      if (sent != outputs_total[p])
        fail($sformatf("TX_FRAMES of port %0d reads %0d, %0d frames left it", p, sent, outputs_total[p]));
    end
  endtask

  // Traffic on every port until stopped
  bit traffic_stop = 1'b0;
  int traffic_running = 0;

  task automatic run_traffic_until_stop(input int port);
    traffic_running++;
    while (!traffic_stop) begin
      if (send_queue[port].size() >= 2 || traffic_paused[port])
        #(100 * NS);
      else
        send_queue[port].push_back(random_frame(port));
    end
    traffic_running--;
  endtask

  task automatic start_traffic;
    traffic_stop = 1'b0;
    fork
      run_traffic_until_stop(0);
      run_traffic_until_stop(1);
      run_traffic_until_stop(2);
      run_traffic_until_stop(3);
    join_none
    #(NS);
  endtask

  task automatic stop_traffic;
    traffic_stop = 1'b1;
    wait (traffic_running == 0);
    traffic_stop = 1'b0;
  endtask

  // A frame that carries a given key
  function automatic Frame key_frame(input int port, input key_t key, input int length, input int tags);
    return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, length, key, 1'b0, -1);
  endfunction

  // Send a few frames of each key on every port
  task automatic frames_of(input key_t keys[$], input int each);
    for (int round = 0; round < each; round++)
      foreach (keys[k])
        send_frame(key_frame((k + round) % 4, keys[k], 64 + 8 * k, k % 3));
  endtask

  // Bucket index of a key in a bank, and entry addresses
  function automatic int bucket_of(input key_t key, input int bank);
    return shun_model_bucket_index(bank, key.high, key.low);
  endfunction

  function automatic int entry_address(input int bucket, input int slot, input int word);
    return BUCKET_BASE | (bucket << 2) | (slot << 1) | word;
  endfunction

  // An IPv4 key whose bucket in bank A is the given one
  function automatic key_t key_in_bucket_a(input int bucket);
    key_t key;
    logic [12:0] tag;
    do begin
      tag = 13'($urandom);
      key = ipv4_key({tag, 19'(bucket ^ shun_model_bucket_hash(0, 64'(tag)))});
    end while (model_drop(key, second_now) || key inside {operation_keys});
    return key;
  endfunction

  // An IPv4 key whose bucket in bank B is the given one, and the bank A bucket it then has
  function automatic key_t key_in_bucket_b(input int bucket, output int bucket_a);
    key_t key;
    logic [12:0] tag;
    do begin
      tag = 13'($urandom);
      key = ipv4_key({tag, 19'(bucket ^ shun_model_bucket_hash(1, 64'(tag)))});
    end while (model_drop(key, second_now) || key inside {operation_keys});
    bucket_a = bucket_of(key, 0);
    return key;
  endfunction

  // Expiry of the design's valid copy of a key, or -1
  function automatic int design_expiry(input key_t key);
    longint unsigned tag;
    int bucket;
    logic [35:0] word0;
    logic [35:0] word1;
    tag = key_tag(key);
    for (int bank = 0; bank < 2; bank++) begin
      bucket = bucket_of(key, bank);
      for (int slot = 0; slot < 2; slot++) begin
        word0 = sram_read(bank, entry_address(bucket, slot, 0));
        word1 = sram_read(bank, entry_address(bucket, slot, 1));
        if (word0[35] && ^{word0, word1} && {word0[34:0], word1[35:25]} == tag[45:0])
          return int'(word1[24:1]);
      end
    end
    return -1;
  endfunction

  function automatic void expect_expiry(input key_t key, input int expiry);
    int stored;
    stored = design_expiry(key);
    if (stored != expiry)
      fail($sformatf("%s is stored with expiry %0d, expected %0d", key_text(key), stored, expiry));
    else
      note($sformatf("%s is stored with expiry %0d", key_text(key), stored));
  endfunction

  // Bypass must be entered within 100 ns of a lookup-side reset
  task automatic expect_bypass_after(input longint unsigned reset_at, input string what);
    longint unsigned deadline;
    deadline = reset_at + 2 * US;
    while (bypass_a !== 1'b1 && now_ps() < deadline)
      @(posedge osc_clk);
    if (bypass_a !== 1'b1)
      fail($sformatf("%s: no bypass within 2 us", what));
    else if (now_ps() - reset_at > 100 * NS + 16 * NS)
      fail($sformatf("%s: bypass %0d ns after the reset, above 0.1 us", what, (now_ps() - reset_at) / NS));
    else
      note($sformatf("%s: bypass %0d ns after the reset", what, (now_ps() - reset_at) / NS));
  endtask

  // Host soft resets
  task automatic control_resets(input logic [31:0] value);
    write_register(REG_CONTROL, value);
  endtask

`ifndef TOP_TB_NETLIST
  // A 64-byte frame behind 1,518-byte and 2,048-byte frames on every port
  task automatic long_then_short(input int port, input int rounds);
    Frame frame;
    int lengths[2];
    lengths[0] = 1518;
    lengths[1] = 2048;
    for (int round = 0; round < rounds; round++)
      foreach (lengths[i]) begin
        frame = key_frame(port, round == 1 ? blocked_keys[port] : clean_key(1'b0), lengths[i], i);
        frame.note = "long";
        send_frame(frame);
        frame = key_frame(port, clean_key(round % 2 == 1), 64, 2);
        frame.note = $sformatf("64 bytes behind %0d", lengths[i]);
        send_frame(frame);
      end
  endtask

  task automatic test_latency_behind_long;
    require_lookup();
    require_sram_controller();
    note("each port: 1,518 and 2,048-byte frames, each followed by a 64-byte frame with two tags, with operations running");
    fork
      long_then_short(0, 3);
      long_then_short(1, 3);
      long_then_short(2, 3);
      long_then_short(3, 3);
      run_operations(8);
    join
    drain_traffic();
    drain_completions(100);
    if (latency_count_64 == 0)
      fail("no 64-byte frame was forwarded");
    else if (latency_worst_64 <= LATENCY_TARGET)
      note($sformatf("64-byte frames behind long frames: worst %0d ns, within the 1.25 us target and the 2 us limit",
                     latency_worst_64 / NS));
    else
      note($sformatf("64-byte frames behind long frames: worst %0d ns, above the 1.25 us target", latency_worst_64 / NS));
  endtask

  // A lost link on port 1 with lookups in flight while operations continue
  task automatic test_link_drop_midtraffic;
    longint unsigned down_at;
    longint unsigned up_at;
    longint unsigned value;
    int acknowledged;
    bit operations_done;
    logic [3:0] epoch_before;
    Frame frame;
    int window;
    int output_window;
    require_lookup();
    require_sram_controller();
    operations_done = 1'b0;
    operations_stop = 1'b0;
    start_traffic();
    fork
      begin
        run_operations(1_000_000);
        operations_done = 1'b1;
      end
    join_none
    #(15 * US);

    // Fill port 1 with blocked keys so that its lookups are in flight at the drop
    traffic_paused[1] = 1'b1;
    while (send_queue[1].size() != 0)
      @(queues_moved);
    for (int i = 0; i < 6; i++)
      send_frame(key_frame(1, blocked_keys[i], 64, i % 3));
    while (send_queue[1].size() != 0)
      @(queues_moved);
    #(400 * NS);
    epoch_before = dut.epoch[1];
    acknowledged = completions_at_bridge;
    down_at = now_ps();
    window = open_loss_window(4'b0010, down_at, WINDOW_LOSSY);
    output_window = open_loss_window(4'b0001, down_at, WINDOW_LOSSY_OUTPUT);
    note("port 1 link down");
    phy_link[1] = 1'b0;
    port[1].phy.link = 1'b0;
    port[1].phy.paused = 1'b1;
    #(40 * US);
    acknowledged = completions_at_bridge - acknowledged;
    if (acknowledged == 0)
      fail("no operation was acknowledged while port 1's link was down");
    else
      note($sformatf("%0d operations acknowledged while the link was down", acknowledged));

    phy_link[1] = 1'b1;
    port[1].phy.link = 1'b1;
    wait (dut.port_rst[1] === 1'b0);
    up_at = now_ps();
    close_loss_window(window, up_at);
    close_loss_window(output_window, up_at);
    note("port 1 link up");
    #(200 * NS);
    if (dut.epoch[1] == epoch_before)
      fail("port 1's epoch did not change across its reset");

    // Clean keys first after the return, so that a stale drop shows
    port[1].phy.paused = 1'b0;
    for (int i = 0; i < 8; i++) begin
      frame = key_frame(1, i < 4 ? clean_key(i % 2 == 1) : blocked_keys[i + 2], 64, i % 3);
      frame.strict = 1'b1;
      frame.note = "after the link returned";
      send_frame(frame);
    end
    while (send_queue[1].size() != 0)
      @(queues_moved);
    traffic_paused[1] = 1'b0;
    #(30 * US);
    operations_stop = 1'b1;
    stop_traffic();
    wait (operations_done);
    operations_stop = 1'b0;
    drain_traffic();
    drain_completions(100);
    read_statistic(16 + 7, value);
    if (value == 0)
      fail("LINK_LOSSES of port 1 reads 0");
    if (frames_lost[2] != 0 || frames_lost[3] != 0)
      fail("ports 2 and 3 lost frames during port 1's outage");
  endtask

  // Inserts that straddle the wrap of the 24-bit second counter
  task automatic test_ttl_wrap;
    key_t wrap_key;
    key_t zero_key;
    key_t two_key;
    int status;
    require_lookup();
    require_sram_controller();
    note($sformatf("second deposited as %0d", initial_second));

    wrap_key = clean_key(1'b0);
    run_operation(OP_INSERT, wrap_key, 3600, ST_INSERTED, status);
    expect_expiry(wrap_key, (initial_second + 3600) & SECOND_MASK);

    set_second(SECOND_MASK - 1);
    #(2 * US);
    zero_key = clean_key(1'b0);
    two_key = clean_key(1'b1);
    run_operation(OP_INSERT, zero_key, 2, ST_INSERTED, status);
    run_operation(OP_INSERT, two_key, 4, ST_INSERTED, status);
    expect_expiry(zero_key, 0);
    expect_expiry(two_key, 2);

    operation_keys = {wrap_key, zero_key, two_key};
    operation_share = 45;
    long_frames = 1'b0;
    start_traffic();
    for (int step = 0; step < 4; step++) begin
      #(12 * US);
      step_second();
      note($sformatf("second %0d", int'(dut.second)));
    end
    #(12 * US);
    stop_traffic();
    drain_traffic();
    check_tables(1'b0, "after the wrap");
  endtask

  // TTLs outside 1 to 2^23 - 2 are refused and change nothing
  task automatic test_ttl_rejected;
    key_t present;
    key_t absent;
    int status;
    int detail;
    int writes;
    int ttls[4];
    require_lookup();
    require_sram_controller();
    present = blocked_keys[0];
    absent = clean_key(1'b0);
    ttls[0] = 0;
    ttls[1] = TTL_MAX + 1;
    ttls[2] = SECOND_MASK;
    ttls[3] = 1 << 23;

    writes = sram_writes;
    foreach (ttls[i]) begin
      run_operation(OP_INSERT, absent, ttls[i], ST_TTL_REJECTED, status);
      run_operation(OP_INSERT, present, ttls[i], ST_TTL_REJECTED, status);
      if (shun_model_apply(model, OP_INSERT, absent.high, absent.low, ttls[i], second_now, detail) != ST_TTL_REJECTED)
        fail($sformatf("the model accepts a TTL of %0d", ttls[i]));
    end
    if (sram_writes != writes)
      fail($sformatf("rejected INSERTs wrote %0d SRAM words", sram_writes - writes));
    frames_of({present, absent}, 3);
    drain_traffic();

    run_operation(OP_INSERT, absent, TTL_MAX, ST_INSERTED, status);
    expect_expiry(absent, (second_now + TTL_MAX) & SECOND_MASK);
    run_operation(OP_INSERT, present, 1, ST_REFRESHED, status);
    frames_of({present, absent}, 3);
    drain_traffic();
    check_tables(1'b0, "after the rejected and accepted TTLs");
  endtask

  // A conditional aging delete racing a refresh of the same key
  int race_tags[$];

  task automatic queue_held(input key_t key);
    int tag;
    queue_operation(OP_INSERT, key, 3600, tag);
    race_tags.push_back(tag);
  endtask

  task automatic test_age_delete_vs_refresh;
    key_t keys[$];
    int buckets[$];
    int scan_index;
    int status;
    int refreshed;
    int inserted;
    longint unsigned deadline;
    require_lookup();
    require_sram_controller();
    blocked_share = 0;
    long_frames = 1'b0;
    start_traffic();

    // Find the scanner: with only clean traffic every bucket read is its own
    watch_bank = 0;
    watch_address = -1;
    sram_log = {};
    sram_logging = 1'b1;
    #(6 * US);
    sram_logging = 1'b0;
    scan_index = -1;
    foreach (sram_log[i])
      if (!sram_log[i].write && sram_log[i].bank == 0 && sram_log[i].address >= BUCKET_BASE)
        scan_index = (sram_log[i].address >> 2) & 20'h7FFFF;
    if (scan_index < 0) begin
      note("no bucket reads seen, stepping the second to start a pass");
      step_second();
      scan_index = 0;
    end
    note($sformatf("the scanner is near bucket %0d", scan_index));

    // Keys in buckets ahead of it, each with a TTL of 1 s
    for (int i = 0; i < 6; i++) begin
      buckets.push_back((scan_index + 90 + 10 * i) & 20'h7FFFF);
      keys.push_back(key_in_bucket_a(buckets[i]));
      run_operation(OP_INSERT, keys[i], 1, ST_INSERTED, status);
    end
    step_second();
    #(2 * US);
    note($sformatf("second %0d: the six keys have expired", int'(dut.second)));

    // Release each refresh a little later after the scan of its bucket
    foreach (keys[i]) begin
      host.hold_last = 1'b1;
      fork
        queue_held(keys[i]);
      join_none
      wait (host.holding);
      watch_address = entry_address(buckets[i], 0, 0);
      watch_seen = 0;
      deadline = now_ps() + 400 * US;
      while (watch_seen == 0 && now_ps() < deadline)
        #(20 * NS);
      if (watch_seen == 0) begin
        fail($sformatf("the scanner did not read bucket %0d within 400 us; the test expects the aging scan to move up one bucket index every 128 lookup_clk cycles",
                       buckets[i]));
        host.hold_last = 1'b0;
        break;
      end
      #(longint'(150 * i) * NS);
      host.hold_last = 1'b0;
      wait (!host.holding);
      note($sformatf("refresh of %s released %0d ns after the scan of bucket %0d", key_text(keys[i]),
                     (now_ps() - watch_seen) / NS, buckets[i]));
      #(500 * NS);
    end
    watch_address = -1;
    drain_completions(100);
    #(10 * US);

    // Each key must be present and live after its refresh
    refreshed = 0;
    inserted = 0;
    foreach (race_tags[i])
      if (final_status.exists(race_tags[i])) begin
        if (final_status[race_tags[i]] == ST_REFRESHED)
          refreshed++;
        else if (final_status[race_tags[i]] == ST_INSERTED)
          inserted++;
      end
    note($sformatf("refreshes: %0d completed REFRESHED (the refresh ran first), %0d INSERTED (the aging delete ran first)",
                   refreshed, inserted));
    foreach (keys[i]) begin
      if (design_expiry(keys[i]) != ((int'(dut.second) + 3600) & SECOND_MASK)
          && design_expiry(keys[i]) != ((int'(dut.second) + 3599) & SECOND_MASK))
        fail($sformatf("%s is not present with its refreshed expiry after the race (expiry %0d)", key_text(keys[i]),
                       design_expiry(keys[i])));
    end
    operation_keys = keys;
    operation_share = 60;
    #(20 * US);
    stop_traffic();
    drain_traffic();
    check_tables(1'b0, "after the races");
  endtask

  // Each domain reset alone in mid-traffic
  task automatic force_rx_reset(input int port, input bit value);
    case (port)
      0: if (value) force dut.rx_rst[0] = 1'b1; else release dut.rx_rst[0];
      1: if (value) force dut.rx_rst[1] = 1'b1; else release dut.rx_rst[1];
      2: if (value) force dut.rx_rst[2] = 1'b1; else release dut.rx_rst[2];
      default: if (value) force dut.rx_rst[3] = 1'b1; else release dut.rx_rst[3];
    endcase
  endtask

  task automatic pause_phy(input int index, input bit value);
    case (index)
      0: port[0].phy.paused = value;
      1: port[1].phy.paused = value;
      2: port[2].phy.paused = value;
      default: port[3].phy.paused = value;
    endcase
  endtask

  // Whether a PHY has finished its frame and its gap
  function automatic bit phy_idle(input int index);
    case (index)
      0: return !port[0].phy.sending && port[0].phy.gap_left == 0;
      1: return !port[1].phy.sending && port[1].phy.gap_left == 0;
      2: return !port[2].phy.sending && port[2].phy.gap_left == 0;
      default: return !port[3].phy.sending && port[3].phy.gap_left == 0;
    endcase
  endfunction

  task automatic wait_phys_idle;
    for (int p = 0; p < 4; p++)
      while (!phy_idle(p))
        #(10 * NS);
  endtask

  // Hold a frame at every PHY, to start in the first receive cycle after a reset ends
  // Each PHY finishes the frame it is sending, so a reset can still cut it. The
  // first frame is strict unless the port's receive MAC may still be held, and a
  // strict frame follows it.
  task automatic hold_first_frames(input bit strict_first);
    Frame frame;
    for (int p = 0; p < 4; p++)
      traffic_paused[p] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      while (!(send_queue[p].size() == 0 && input_watch[p].size() == 0))
        @(queues_moved);
      pause_phy(p, 1'b1);
      frame = key_frame(p, blocked_keys[p], 96, 1);
      frame.strict = strict_first;
      frame.note = "first after reset";
      send_queue[p].push_back(frame);
      frame = key_frame(p, blocked_keys[p + 4], 80, 0);
      frame.strict = 1'b1;
      frame.note = "second after reset";
      send_queue[p].push_back(frame);
    end
  endtask

  // A PHY takes its next byte a quarter period before the rising edge that
  // samples it, so a frame released at or before that point starts at that edge.
  task automatic release_first_frame(input int index);
    pause_phy(index, 1'b0);
    traffic_paused[index] = 1'b0;
  endtask

  task automatic release_first_frames;
    for (int p = 0; p < 4; p++)
      release_first_frame(p);
  endtask

  // Release a port's held frame as its receive domain leaves reset
  task automatic release_after_rx_reset(input int index);
    case (index)
      0: begin wait (dut.rx_rst[0] === 1'b1); wait (dut.rx_rst[0] === 1'b0); end
      1: begin wait (dut.rx_rst[1] === 1'b1); wait (dut.rx_rst[1] === 1'b0); end
      2: begin wait (dut.rx_rst[2] === 1'b1); wait (dut.rx_rst[2] === 1'b0); end
      default: begin wait (dut.rx_rst[3] === 1'b1); wait (dut.rx_rst[3] === 1'b0); end
    endcase
    release_first_frame(index);
  endtask

  // A host access in the first core cycle after a reset
  task automatic first_cycle_host_access(input string what, input bit bypass_expected);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[STATUS_BYPASS] != bypass_expected)
      fail($sformatf("%s: STATUS read in the first cycle after the reset is %08h", what, value));
  endtask

  task automatic reset_rx_alone(input int port);
    int window;
    logic [3:0] epoch_before;
    longint unsigned start;
    hold_first_frames(1'b1);
    #(100 * NS);
    epoch_before = dut.epoch[port];
    start = now_ps();
    window = open_loss_window(1 << port, start, WINDOW_LOSSY);
    force_rx_reset(port, 1'b1);
    #(400 * NS);
    wait_phys_idle();

    // Release on a falling edge, so that the held frames start at the next rising edge
    case (port)
      0: @(negedge rgmii_rxc[0]);
      1: @(negedge rgmii_rxc[1]);
      2: @(negedge rgmii_rxc[2]);
      default: @(negedge rgmii_rxc[3]);
    endcase
    force_rx_reset(port, 1'b0);
    release_first_frames();
    close_loss_window(window, now_ps());
    first_cycle_host_access($sformatf("rx_clk[%0d] reset", port), 1'b0);
    #(5 * US);
    if (bypass_any(start, now_ps()))
      fail($sformatf("rx_clk[%0d] reset alone entered bypass", port));
    if (dut.epoch[port] != epoch_before)
      fail($sformatf("rx_clk[%0d] reset alone changed the epoch", port));
    note($sformatf("rx_clk[%0d] reset alone done", port));
  endtask

  // End of the last lookup-side reset, and when the held operation was taken after it
  longint unsigned side_reset_end = 0;
  longint unsigned side_operation_taken = 0;

  // A lookup-side reset with an operation waiting at its end: from the host
  // the operation is queued while the reset holds, and with the LOCK drop it is
  // in flight when the reset comes, so its replay is seen. A control bit of -2
  // sets the host port's LOOKUP_RESET level directly, just before a request is
  // offered, so that a request FIFO accepting it into the reset shows.
  task automatic reset_lookup_side(input string what, input int control_bit);
    longint unsigned start;
    int tag;
    int status;
    key_t key;
    int completions_before;
    key = clean_key(1'b1);
    operation_keys.push_back(key);
    side_reset_end = 0;
    side_operation_taken = 0;

    // At the end of the reset: frames on every port, a host access and the held operation
    fork
      begin
        wait (dut.lookup_rst === 1'b1);
        wait (dut.lookup_rst === 1'b0);
        side_reset_end = now_ps();
        release_first_frames();
        fork
          first_cycle_host_access(what, 1'b1);
        join_none
        while (side_operation_taken == 0 && now_ps() < side_reset_end + 10 * US) begin
          @(posedge dut.lookup_clk);
          if (dut.operation_rd_valid && dut.operation_rd_ready)
            side_operation_taken = now_ps();
        end
      end
    join_none

    if (control_bit == -2)
      lookup_reset_before_request();
    if (control_bit >= 0 || control_bit == -2) begin
      if (control_bit >= 0)
        control_resets(32'h1 << control_bit);
      wait (dut.lookup_rst === 1'b1);
      start = now_ps();
      expect_bypass_after(start, what);
      completions_before = completions_at_bridge;
      queue_operation(OP_INSERT, key, 3600, tag);
      #(US);
      if (completions_at_bridge != completions_before)
        fail($sformatf("%s: an operation completed while the lookup side was in reset", what));
      hold_first_frames(1'b1);
      wait_phys_idle();
      control_resets(0);
    end else begin
      hold_first_frames(1'b1);
      wait_phys_idle();
      queue_operation(OP_INSERT, key, 3600, tag);
      wait (operation_busy);
      @(posedge osc_clk);
      #(2 * NS);
      start = now_ps();
      drop_lock(1'b1);
      #(8 * NS);
      drop_lock(1'b0);
      expect_bypass_after(start, what);
      check_lock_sequence(what, start);
    end
    wait (side_reset_end != 0);
    while (side_operation_taken == 0 && now_ps() < side_reset_end + 10 * US)
      #(100 * NS);
    if (side_operation_taken == 0)
      fail($sformatf("%s: the held operation was not taken within 10 us of the reset", what));
    else
      note($sformatf("%s: the held operation was taken %0d ns after the reset ended", what, (side_operation_taken - side_reset_end) / NS));
    expect_fault_bits(what, 32'h1 << FAULT_BIT_DOMAIN_RESET | 32'h1 << FAULT_REBUILD_NEEDED, 0);
    wait_completion(tag, 100, status);
    if (status != ST_INSERTED && status != ST_REFRESHED)
      fail($sformatf("%s: the held INSERT completed %s", what, status_name(status)));
    #(2 * US);
    if (!acks_by_tag.exists(tag) || acks_by_tag[tag] != 1)
      fail($sformatf("%s: the held operation completed %0d times at the bridge", what,
                     acks_by_tag.exists(tag) ? acks_by_tag[tag] : 0));
    leave_bypass(what, 1'b1);
    #(5 * US);
  endtask

  string reset_names[3];

  task automatic test_domain_reset_each;
    longint unsigned start;
    int window;
    int output_window;
    longint unsigned before_second;
    logic [31:0] value;
    logic [3:0] epochs[4];
    require_lookup();
    require_sram_controller();
    start_traffic();
    fork
      run_operations(6);
    join
    #(5 * US);

    // Each receive clock domain alone
    for (int p = 0; p < 4; p++)
      reset_rx_alone(p);

    // A port's stream from a host command
    hold_first_frames(1'b1);
    epochs[2] = dut.epoch[2];
    start = now_ps();
    window = open_loss_window(4'b0100, start, WINDOW_LOSSY);
    output_window = open_loss_window(4'b1000, start, WINDOW_LOSSY_OUTPUT);
    control_resets(32'h1 << (8 + 2));
    #(2 * US);
    wait_phys_idle();
    fork
      release_after_rx_reset(2);
    join_none
    control_resets(0);
    wait (dut.port_rst[2] === 1'b0);
    release_first_frame(0);
    release_first_frame(1);
    release_first_frame(3);
    first_cycle_host_access("stream reset of port 2", 1'b0);
    close_loss_window(window, now_ps());
    close_loss_window(output_window, now_ps());
    #(5 * US);
    if (dut.epoch[2] != 4'(epochs[2] + 1))
      fail($sformatf("the epoch of port 2 went from %0d to %0d across its reset", epochs[2], dut.epoch[2]));
    note("stream reset of port 2 done");

    // Lookup, lock and SRAM
    reset_names[0] = "lookup reset";
    reset_names[1] = "one-cycle LOCK drop";
    reset_names[2] = "SRAM reset";
    for (int kind = 0; kind < 3; kind++)
      reset_lookup_side(reset_names[kind], kind == 0 ? CONTROL_LOOKUP_RESET : kind == 1 ? -1 : CONTROL_SRAM_RESET);

    // Core: a QSPI frame already under way when the reset ends is ignored
    stop_traffic();
    drain_completions(100);
    drain_traffic();
    check_tables(1'b1, "before the core reset");
    for (int p = 0; p < 4; p++)
      epochs[p] = dut.epoch[p];
    before_second = dut.second;
    start_traffic();
    #(5 * US);

    // Each port's receive MAC stays in reset until its frame FIFO has seen the
    // core side leave reset, a few cycles after rx_rst, so the first frame may be lost
    hold_first_frames(1'b0);
    host.hold_select();
    start = now_ps();
    window = open_loss_window(4'b1111, start, WINDOW_LOSSY_OUTPUT);
    fork
      release_after_rx_reset(0);
      release_after_rx_reset(1);
      release_after_rx_reset(2);
      release_after_rx_reset(3);
    join_none
    host_reset_n = 1'b0;
    #(2 * US);
    wait_phys_idle();
    host_reset_n = 1'b1;
    wait (dut.core_rst === 1'b0);
    host.clock_write_selected(REG_SCRATCH, 32'hA5A5_0001);
    host.release_select();
    close_loss_window(window, now_ps() + 2 * US);
    read_register(REG_SCRATCH, value);
    if (value != 0)
      fail($sformatf("a write clocked while CS# was low across the core reset took effect (SCRATCH %08h)", value));
    write_register(REG_SCRATCH, 32'h1234_ABCD);
    read_register(REG_SCRATCH, value);
    if (value != 32'h1234_ABCD)
      fail($sformatf("the first write after the core reset was lost (SCRATCH %08h)", value));
    for (int p = 0; p < 4; p++)
      if (dut.epoch[p] != 4'(epochs[p] + 1))
        fail($sformatf("the core reset moved the epoch of port %0d from %0d to %0d, the port reset it holds steps it by one",
                       p, epochs[p], dut.epoch[p]));
      else
        note($sformatf("epoch of port %0d: %0d before the core reset, %0d after", p, epochs[p], dut.epoch[p]));
    if (dut.second < before_second)
      fail("the core reset moved the second counter back");
    if (!bypass_any(start, now_ps()))
      fail("the core reset did not enter bypass");
    read_register(REG_FAULT, value);
    if ((value & 32'hFFFF_FEEE) != 0 || !value[FAULT_BIT_DOMAIN_RESET] || !value[FAULT_REBUILD_NEEDED])
      fail($sformatf("FAULT reads %08h after the core reset, expected 00000110 or 00000111", value));
    else
      note($sformatf("FAULT reads %08h after the core reset", value));
    leave_bypass("core reset", 1'b1);
    #(20 * US);
    stop_traffic();
    drain_traffic();
    check_tables(1'b1, "after every reset");
  endtask

  // A filter lane with bad parity is saturated when another counter in its word changes
  task automatic test_parity_update_saturates;
    key_t blocked;
    key_t neighbour;
    int hash_blocked;
    int hash_neighbour;
    int word_address;
    int lane;
    int bit_index;
    int status;
    int errors_before;
    logic [35:0] word;
    logic [35:0] wanted;
    require_lookup();
    require_sram_controller();

    // Two clean keys sharing their partition 0 word in different lanes
    neighbour = clean_key(1'b0);
    hash_neighbour = shun_model_filter_hash(0, neighbour.high, neighbour.low);
    for (int tries = 0; tries < 64_000_000; tries++) begin
      blocked = ipv4_key($urandom);
      hash_blocked = shun_model_filter_hash(0, blocked.high, blocked.low);
      if (hash_blocked >> 3 == hash_neighbour >> 3 && (hash_blocked & 6) != (hash_neighbour & 6)
          && !model_drop(blocked, second_now))
        break;
    end
    if (hash_blocked >> 3 != hash_neighbour >> 3) begin
      fail("no key found that shares a filter word");
      return;
    end
    word_address = hash_blocked >> 3;
    lane = (hash_blocked & 7) / 2;
    note($sformatf("%s and %s share filter word %05h of partition 0, lanes %0d and %0d", key_text(blocked),
                   key_text(neighbour), word_address, lane, (hash_neighbour & 7) / 2));

    run_operation(OP_INSERT, blocked, 7200, ST_INSERTED, status);
    frames_of({blocked}, 2);
    drain_traffic();

    // Flip one bit of the blocked key's counter in both the design and the model
    bit_index = 9 * lane + 4 * (hash_blocked & 1);
    word = sram_read(0, word_address);
    word[bit_index] = ~word[bit_index];
    sram_write(0, word_address, word);
    shun_model_write_word(model, 0, word_address, 64'(word));
    note($sformatf("filter word now %09h, lane %0d has bad parity", word, lane));
    frames_of({blocked}, 2);
    drain_traffic();

    errors_before = shun_model_filter_parity_errors(model);
    run_operation(OP_INSERT, neighbour, 7200, ST_INSERTED, status);
    word = sram_read(0, word_address);
    wanted = 36'(shun_model_read_word(model, 0, word_address));
    if (word[9 * lane +: 9] !== 9'h1FF)
      fail($sformatf("lane %0d of word %09h was not saturated to 15 and 15 with good parity", lane, word));
    if (word !== wanted)
      fail($sformatf("filter word %09h differs from the model's %09h", word, wanted));
    if (shun_model_filter_parity_errors(model) != errors_before + 1)
      fail("the model did not count the parity error");
    note($sformatf("filter word after the neighbour's insert: %09h", word));
    frames_of({blocked, neighbour}, 3);
    drain_traffic();

    run_operation(OP_DELETE, blocked, 0, ST_DELETED, status);
    word = sram_read(0, word_address);
    if (word[9 * lane +: 9] !== 9'h1FF)
      fail($sformatf("the saturated lane changed on delete (%09h)", word));
    frames_of({blocked, neighbour}, 2);
    drain_traffic();
    check_tables(1'b0, "after the saturation");
  endtask

  // Run an operation with its SRAM writes compared with the model's program
  task automatic run_traced(input int opcode, input key_t key, input int ttl, input int want);
    int status;
    trace_next_operation = 1'b1;
    run_operation(opcode, key, ttl, want, status);
  endtask

  // Fill bank B's bucket for a key: each filler's bank A bucket is filled first
  task automatic fill_bucket_b(input int bucket, input int ttl);
    key_t filler;
    key_t blocker;
    int bucket_a;
    int status;
    for (int slot = 0; slot < 2; slot++) begin
      filler = key_in_bucket_b(bucket, bucket_a);
      for (int i = 0; i < 2; i++) begin
        blocker = key_in_bucket_a(bucket_a);
        operation_keys.push_back(blocker);
        run_operation(OP_INSERT, blocker, 7200, ST_INSERTED, status);
      end
      operation_keys.push_back(filler);
      run_operation(OP_INSERT, filler, ttl, ST_INSERTED, status);
    end
  endtask

  task automatic test_entry_word_order;
    key_t key;
    key_t filler;
    int status;
    require_lookup();
    require_sram_controller();
    blocked_share = 10;
    long_frames = 1'b0;
    start_traffic();

    // Free slot, refresh and delete
    key = clean_key(1'b0);
    operation_keys.push_back(key);
    run_traced(OP_INSERT, key, 3600, ST_INSERTED);
    run_traced(OP_INSERT, key, 7200, ST_REFRESHED);
    run_traced(OP_DELETE, key, 0, ST_DELETED);

    // Every home slot taken, so the insert moves an entry
    key = clean_key(1'b0);
    fill_bucket_b(bucket_of(key, 1), 7200);
    for (int i = 0; i < 2; i++) begin
      filler = key_in_bucket_a(bucket_of(key, 0));
      operation_keys.push_back(filler);
      run_operation(OP_INSERT, filler, 7200, ST_INSERTED, status);
    end
    operation_keys.push_back(key);
    run_traced(OP_INSERT, key, 3600, ST_INSERTED);
    run_traced(OP_DELETE, key, 0, ST_DELETED);

    // Every home slot taken and the bank A occupants expired, so the insert retires one
    key = clean_key(1'b0);
    fill_bucket_b(bucket_of(key, 1), 7200);
    for (int i = 0; i < 2; i++) begin
      filler = key_in_bucket_a(bucket_of(key, 0));
      operation_keys.push_back(filler);
      run_operation(OP_INSERT, filler, 1, ST_INSERTED, status);
    end
    step_second();
    step_second();
    #(2 * US);
    operation_keys.push_back(key);
    run_traced(OP_INSERT, key, 3600, ST_INSERTED);

    stop_traffic();
    drain_traffic();
    if (rule_errors == 0)
      note("every entry access at the pins kept the word order of the specification");
    check_tables(1'b0, "after the traced operations");
  endtask

  // REBUILD is refused while enforcement is on
  task automatic test_rebuild_enforcing;
    int status;
    int writes;
    require_lookup();
    require_sram_controller();
    start_traffic();
    #(10 * US);
    writes = sram_writes;
    run_operation(OP_REBUILD, '{0, 0}, 0, ST_BAD_OPCODE, status);
    if (status == ST_REBUILT || sram_writes != writes)
      fail("REBUILD ran while enforcement was on");
    #(10 * US);
    stop_traffic();
    drain_traffic();
    check_tables(1'b0, "after the refused REBUILD");
  endtask

  // Hold the lookup engine's requests for a while
  task automatic hold_requests(input bit value);
    if (value) begin
      force dut.request_rd_valid = 4'b0000;
      force dut.request_rd_ready = 4'b0000;
    end else begin
      release dut.request_rd_valid;
      release dut.request_rd_ready;
    end
  endtask

  // A stalled lookup engine ends in bypass through the decision timeout
  // The timeout must raise DOMAIN_RESET through the lookup reset that it pulses,
  // count the timed-out frames and come before any frame FIFO overflows.
  localparam longint unsigned STALL_LIMIT = 4096 * 8 * NS + LATENCY_LIMIT;

  task automatic test_decision_timeout;
    longint unsigned start;
    int window;
    int slow_window;
    longint unsigned entered;
    longint unsigned value;
    longint unsigned timeouts;
    longint unsigned overflows[4];
    longint unsigned reset_rise;
    longint unsigned reset_fall;
    longint unsigned deadline;
    longint unsigned stall_limit;
    require_lookup();
    require_sram_controller();
    for (int p = 0; p < 4; p++)
      read_statistic(16 * p + COUNTER_RX_OVERFLOWS, overflows[p]);
    start_traffic();
    #(10 * US);
    start = now_ps();
    window = open_loss_window(4'b1111, start, WINDOW_OPEN);
    slow_window = open_loss_window(4'b1111, start, WINDOW_SLOW);
    note("lookup requests held; latency is not checked until the stalled queues have emptied");
    hold_requests(1'b1);
    timeout_first_port = -1;
    timeout_watch_from = start;
    timeout_watch = 1'b1;
    stall_worst = 0;
    stall_watch_until = 64'hFFFF_FFFF_FFFF_FFFF;
    stall_watch = 1'b1;
    fork
      measure_fail_open("decision_timeout", start, 36 * US);
    join_none
    while (bypass_a !== 1'b1 && now_ps() < start + 80 * US)
      @(posedge osc_clk);
    entered = now_ps();
    if (bypass_a !== 1'b1)
      fail("no bypass within 80 us of holding the lookup engine");
    else if (entered - start < 32 * US || entered - start > 36 * US)
      fail($sformatf("bypass came %0d ns after the hold, expected the 4,096-cycle (32.8 us) timeout", (entered - start) / NS));
    else
      note($sformatf("bypass %0d ns after the hold", (entered - start) / NS));

    // The lookup reset must be pulsed around the timeout, and must end
    reset_rise = 0;
    reset_fall = 0;
    deadline = entered + 10 * US;
    while (reset_fall == 0 && now_ps() < deadline) begin
      if (reset_rise == 0 && dut.lookup_rst === 1'b1)
        reset_rise = now_ps();
      else if (reset_rise != 0 && dut.lookup_rst === 1'b0)
        reset_fall = now_ps();
      @(posedge osc_clk);
    end
    hold_requests(1'b0);
    close_loss_window(window, now_ps());
    if (reset_rise == 0)
      fail("the decision timeout did not pulse the lookup reset");
    else if (reset_fall == 0)
      fail("the lookup reset pulsed by the decision timeout did not end within 10 us of bypass");
    else
      note($sformatf("lookup reset pulsed for %0d ns, from %0d ns after bypass", (reset_fall - reset_rise) / NS,
                     (reset_rise - entered) / NS));
    expect_fault_bits("decision timeout", 32'h1 << FAULT_BIT_DOMAIN_RESET | 32'h1 << FAULT_REBUILD_NEEDED, 0);
    wait (fail_open_done);
    timeout_watch = 1'b0;

    timeouts = 0;
    for (int p = 0; p < 4; p++) begin
      read_statistic(16 * p + STAT_DECISION_TIMEOUTS, value);
      note($sformatf("DECISION_TIMEOUTS of port %0d reads %0d", p, value));
      timeouts += value;
      if (p == timeout_first_port && value == 0)
        fail($sformatf("the first frame released by the timeout left port %0d, whose DECISION_TIMEOUTS reads 0", p));
    end
    if (timeouts == 0)
      fail("DECISION_TIMEOUTS reads 0 on every port");
    for (int p = 0; p < 4; p++) begin
      read_statistic(16 * p + COUNTER_RX_OVERFLOWS, value);
      if (value != overflows[p])
        fail($sformatf("RX_OVERFLOWS of port %0d went from %0d to %0d: its frame FIFO overflowed before the timeout",
                       p, overflows[p], value));
    end
    leave_bypass("decision timeout", 1'b1);
    #(5 * US);
    expect_enforcing("after the decision timeout");
    #(10 * US);
    stop_traffic();

    // Let the stalled queues empty before latency counts again
    // Line-rate traffic drains the 32.8 us that the stall queued only through the
    // shortened gap, 4 bytes a frame. Each frame behind the stall is held to the
    // timeout plus the 2 us limit instead, and every queue is empty that long
    // after its last frame has arrived.
    wait_queues_taken();
    port[0].phy.wait_sent();
    port[1].phy.wait_sent();
    port[2].phy.wait_sent();
    port[3].phy.wait_sent();
    #(STALL_LIMIT);
    close_loss_window(slow_window, now_ps());
    stall_watch_until = now_ps();

    // Check the latency limit again on fresh traffic
    note("traffic again with the queues empty; latency is checked");
    start_traffic();
    #(10 * US);
    stop_traffic();
    drain_traffic();
    stall_watch = 1'b0;
    stall_limit = planted("stall_limit") ? LATENCY_LIMIT : STALL_LIMIT;
    if (stall_worst > stall_limit)
      fail($sformatf("a frame queued behind the stall took %0d ns, above the timeout and the 2 us limit (%0d ns)",
                     stall_worst / NS, stall_limit / NS));
    else
      note($sformatf("worst latency behind the stall %0d ns, limit %0d ns", stall_worst / NS, stall_limit / NS));
  endtask

  // Requests held below the timeout are still decided, none passed locally
  task automatic test_request_hold;
    longint unsigned start;
    int window;
    require_lookup();
    require_sram_controller();
    blocked_share = 60;
    long_frames = 1'b0;
    start_traffic();
    #(10 * US);
    start = now_ps();
    window = open_loss_window(4'b1111, start, WINDOW_SLOW);
    note("lookup requests held for 10 us; latency is not checked until the traffic stops");
    hold_requests(1'b1);
    #(10 * US);
    hold_requests(1'b0);
    if (bypass_any(start, now_ps()))
      fail("the hold entered bypass");
    #(20 * US);
    stop_traffic();
    close_loss_window(window, now_ps());
    drain_traffic();
  endtask

  // The real power-up clear followed by CLEAR, with junk in both banks first
  task automatic test_power_up_clear;
    int status;
    int mismatches;
    logic [35:0] word;
    logic [35:0] wanted;
    require_lookup();
    require_sram_controller();
    real_clear = 1'b1;
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK_WORDS; address++)
        sram_write(bank, address, 36'({$urandom, $urandom}));
    note("both banks filled with random words; the power-up clear runs for real");
    operation_limit_us = 200_000;
    bring_up(1'b0);
    mismatches = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK_WORDS; address++) begin
        word = sram_read(bank, address);
        wanted = address < BUCKET_BASE ? 36'(FILTER_WORD_EMPTY) : address[0] ? 36'h0 : 36'h1;
        if (word !== wanted) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("bank %0d address %06h holds %09h after CLEAR, expected %09h", bank, address, word, wanted));
        end
      end
    if (mismatches == 0)
      note("both banks hold the empty image after CLEAR");
    enable_enforcement();
    for (int i = 0; i < 4; i++)
      send_frame(key_frame(i, clean_key(1'b0), 80, 0));
    drain_traffic();
  endtask

`endif

`ifndef TOP_TB_NETLIST
  // Counterexamples of doc/protocol_models.rst, each as a top-level test

  // Hold a port's decisions in the lookup engine: its decision FIFO shows no room
  task automatic hold_decisions(input int port, input bit value);
    case (port)
      0: if (value) force dut.decision_wr_ready[0] = 1'b0; else release dut.decision_wr_ready[0];
      1: if (value) force dut.decision_wr_ready[1] = 1'b0; else release dut.decision_wr_ready[1];
      2: if (value) force dut.decision_wr_ready[2] = 1'b0; else release dut.decision_wr_ready[2];
      default: if (value) force dut.decision_wr_ready[3] = 1'b0; else release dut.decision_wr_ready[3];
    endcase
  endtask

  // An SRAM reset that lands in a chosen cycle: the host port's SRAM_RESET level is set
  // directly, and stays until the next CONTROL write clears it
  task automatic sram_reset_now;
    force dut.reset_sram = 1'b1;
    @(posedge osc_clk);
    release dut.reset_sram;
  endtask

  // End an SRAM reset, let the held operation finish, and enforce again
  task automatic recover_from_reset(input int tag, output int status);
    #(US);
    control_resets(0);
    wait (dut.lookup_rst === 1'b0);
    wait_completion(tag, 200, status);
    clear_faults(0);
    enable_enforcement();
  endtask

  // Writes of the operation in flight reach the SRAM before its completion, and each
  // written bank is read after its last write before the completion
  function automatic void check_fenced(input longint unsigned acked);
    longint unsigned last_write[2];
    bit fenced[2];
    last_write[0] = 0;
    last_write[1] = 0;
    fenced[0] = 1'b1;
    fenced[1] = 1'b1;
    foreach (sram_log[i])
      if (sram_log[i].at <= acked) begin
        if (sram_log[i].write) begin
          last_write[sram_log[i].bank] = sram_log[i].at;
          fenced[sram_log[i].bank] = 1'b0;
        end else if (last_write[sram_log[i].bank] != 0) begin
          fenced[sram_log[i].bank] = 1'b1;
        end
      end
    for (int b = 0; b < 2; b++)
      if (!fenced[b])
        fail($sformatf("bank %s: the completion came before any read followed the operation's last write",
                       b == 0 ? "A" : "B"));
  endfunction

  // reset_before_completion: SRAM reset at each offset of an insert
  task automatic test_reset_before_completion;
    key_t key;
    int tag;
    int status;
    longint unsigned taken;
    operation_keys = {};
    long_frames = 1'b0;
    start_traffic();
    for (int offset = 0; offset <= 1200; offset += 100) begin
      key = clean_key(offset % 200 == 0);
      operation_keys.push_back(key);
      queue_operation(OP_INSERT, key, 3600, tag);
      while (!(operation_busy && operation_now.tag == tag))
        @(operation_moved);
      taken = now_ps();
      #(longint'(offset) * NS);
      if (acks_by_tag.exists(tag)) begin
        note($sformatf("offset %0d ns: the insert completed before the reset", offset));
        wait_completion(tag, 100, status);
        continue;
      end
      sram_reset_now();
      note($sformatf("offset %0d ns: SRAM reset during the insert of %s", offset, key_text(key)));
      recover_from_reset(tag, status);
      if (status != ST_INSERTED && status != ST_REFRESHED)
        fail($sformatf("offset %0d ns: the replayed insert completed %s", offset, status_name(status)));
      frames_of({key}, 1);
      #(5 * US);
    end
    stop_traffic();
    drain_traffic();
    check_tables(1'b1, "after the reset sweep");
  endtask

  // lookup_straddles_ack: a lookup that read the filter before an insert decides after its writes
  task automatic test_lookup_straddles_ack;
    key_t key;
    Frame frame;
    int tag;
    int status;
    long_frames = 1'b0;
    key = clean_key(1'b0);
    operation_keys = {key};
    hold_decisions(0, 1'b1);
    frame = key_frame(0, key, 64, 0);
    frame.note = "lookup held across the insert";
    send_frame(frame);
    #(2 * US);
    queue_operation(OP_INSERT, key, 3600, tag);
    #(8 * US);
    if (acks_by_tag.exists(tag))
      fail("the insert completed while a lookup issued before its writes had not decided");
    else
      note("the insert waits for the held lookup");
    hold_decisions(0, 1'b0);
    wait_completion(tag, 100, status);
    if (status != ST_INSERTED)
      fail($sformatf("the insert completed %s", status_name(status)));
    frames_of({key}, 2);
    drain_traffic();
  endtask

  // Keys arranged so that inserting the returned key moves `moved` from bank A to bank B
  task automatic arrange_move(output key_t moved, output key_t mover);
    key_t other;
    int status;
    moved = clean_key(1'b0);
    operation_keys.push_back(moved);
    run_operation(OP_INSERT, moved, 7200, ST_INSERTED, status);
    other = key_in_bucket_a(bucket_of(moved, 0));
    operation_keys.push_back(other);
    run_operation(OP_INSERT, other, 7200, ST_INSERTED, status);
    mover = key_in_bucket_a(bucket_of(moved, 0));
    fill_bucket_b(bucket_of(mover, 1), 7200);
    operation_keys.push_back(mover);
    note($sformatf("%s sits in bank A bucket %0d; inserting %s moves it", key_text(moved), bucket_of(moved, 0),
                   key_text(mover)));
  endtask

  // reset_during_move: SRAM resets at offsets across a move
  task automatic test_reset_during_move;
    key_t moved;
    key_t mover;
    int tag;
    int status;
    long_frames = 1'b0;
    for (int offset = 0; offset <= 1400; offset += 200) begin
      arrange_move(moved, mover);
      queue_operation(OP_INSERT, mover, 7200, tag);
      while (!(operation_busy && operation_now.tag == tag))
        @(operation_moved);
      #(longint'(offset) * NS);
      if (acks_by_tag.exists(tag)) begin
        note($sformatf("offset %0d ns: the move completed before the reset", offset));
        wait_completion(tag, 100, status);
      end else begin
        sram_reset_now();
        note($sformatf("offset %0d ns: SRAM reset during the move of %s", offset, key_text(moved)));
        recover_from_reset(tag, status);
      end
      if (!design_has_key(moved))
        fail($sformatf("offset %0d ns: %s is gone after a reset during its move", offset, key_text(moved)));
      frames_of({moved, mover}, 1);
      drain_traffic();
    end
    check_tables(1'b1, "after the resets during moves");
  endtask

  // lookup_straddles_move: lookups of the moved key all through its move
  task automatic test_lookup_straddles_move;
    key_t moved;
    key_t mover;
    Frame frame;
    int tag;
    int status;
    long_frames = 1'b0;
    arrange_move(moved, mover);
    queue_operation(OP_INSERT, mover, 7200, tag);
    while (!acks_by_tag.exists(tag)) begin
      for (int p = 0; p < 4; p++)
        if (send_queue[p].size() == 0) begin
          frame = key_frame(p, moved, 64, 2);
          frame.note = "lookup of the key being moved";
          send_queue[p].push_back(frame);
        end
      #(100 * NS);
    end
    wait_completion(tag, 100, status);
    if (status != ST_INSERTED)
      fail($sformatf("the moving insert completed %s", status_name(status)));
    frames_of({moved, mover}, 2);
    drain_traffic();
    check_tables(1'b0, "after the move");
  endtask

  // link_drop_stale_return: port 0 resets with its lookups in flight behind an insert's writes,
  // and port 2's lookups take the entries that port 0's flushed lookups leave
  task automatic test_link_drop_stale_return;
    Frame frame;
    key_t key;
    int tag;
    int status;
    int window;
    long_frames = 1'b0;
    for (int round = 0; round < 6; round++) begin
      key = clean_key(round % 2 == 1);
      operation_keys = {key};
      for (int i = 0; i < 3; i++)
        send_frame(key_frame(0, blocked_keys[i + 3 * round], 64, i % 3));
      queue_operation(OP_INSERT, key, 3600, tag);
      while (!(operation_busy && operation_now.tag == tag))
        @(operation_moved);
      #(longint'(100 * round) * NS);
      window = open_loss_window(4'b0011, now_ps(), WINDOW_LOSSY);
      phy_link[0] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        frame = key_frame(2, i % 2 == 0 ? clean_key(i == 2) : blocked_keys[100 + i + 4 * round], 64, i % 3);
        frame.strict = 1'b1;
        frame.note = "port 2 lookup after port 0's reset";
        send_frame(frame);
      end
      #(3 * US);
      phy_link[0] = 1'b1;
      wait (dut.port_rst[0] === 1'b0);
      close_loss_window(window, now_ps());
      wait_completion(tag, 100, status);
      drain_traffic();
    end
    note($sformatf("port 0 reset six times with its lookups in flight"));
  endtask

  // link_drop_drain: a port reset while an operation waits for its lookups to drain
  task automatic test_link_drop_drain;
    key_t key;
    int tag;
    int status;
    int window;
    longint unsigned down_at;
    long_frames = 1'b0;
    key = clean_key(1'b0);
    operation_keys = {key};
    hold_decisions(0, 1'b1);
    for (int i = 0; i < 3; i++)
      send_frame(key_frame(0, blocked_keys[i], 64, 0));
    while (send_queue[0].size() != 0)
      @(queues_moved);
    #(2 * US);
    queue_operation(OP_INSERT, key, 3600, tag);
    #(5 * US);
    if (acks_by_tag.exists(tag))
      fail("the insert completed while lookups issued before it had not decided");
    down_at = now_ps();
    window = open_loss_window(4'b0011, down_at, WINDOW_LOSSY);
    phy_link[0] = 1'b0;
    note("port 0 link down while the insert waits for its lookups");
    while (!acks_by_tag.exists(tag) && now_ps() < down_at + 20 * US)
      #(100 * NS);
    if (!acks_by_tag.exists(tag))
      fail("the insert did not complete within 20 us of the port reset");
    else
      note($sformatf("the insert completed %0d ns after the port reset", (now_ps() - down_at) / NS));
    hold_decisions(0, 1'b0);
    phy_link[0] = 1'b1;
    wait (dut.port_rst[0] === 1'b0);
    close_loss_window(window, now_ps());
    wait_completion(tag, 100, status);
    frames_of({key}, 2);
    drain_traffic();
  endtask

  // scanner_never_writes: the scanner passes expired entries and only the update engine writes
  task automatic test_scanner_never_writes;
    key_t keys[$];
    int status;
    long_frames = 1'b0;
    blocked_share = 0;
    for (int i = 0; i < 4; i++) begin
      keys.push_back(key_in_bucket_a(12 + 3 * i));
      run_operation(OP_INSERT, keys[i], 1, ST_INSERTED, status);
    end
    step_second();
    step_second();
    start_traffic();
    #(100 * US);
    stop_traffic();
    drain_traffic();
    if (foreign_writes == 0)
      note("every write placed in either bank came from the update engine");
    check_tables(1'b0, "after the aging scan");
  endtask

  // reset_between_bank_writes: SRAM resets at fine offsets through inserts, deletes and retires
  task automatic test_reset_between_bank_writes;
    key_t key;
    key_t expired;
    int tag;
    int status;
    int opcode;
    long_frames = 1'b0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 1300; offset += kind == 2 ? 260 : 65) begin
        opcode = kind == 1 ? OP_DELETE : OP_INSERT;
        key = clean_key(1'b0);
        operation_keys = {key};
        if (kind == 1) begin
          run_operation(OP_INSERT, key, 7200, ST_INSERTED, status);
        end else if (kind == 2) begin
          // An insert over expired occupants retires one of them
          fill_bucket_b(bucket_of(key, 1), 7200);
          for (int k = 0; k < 2; k++) begin
            expired = key_in_bucket_a(bucket_of(key, 0));
            run_operation(OP_INSERT, expired, 1, ST_INSERTED, status);
          end
          step_second();
          step_second();
          #(2 * US);
        end
        queue_operation(opcode, key, 3600, tag);
        while (!(operation_busy && operation_now.tag == tag))
          @(operation_moved);
        #(longint'(offset) * NS);
        if (acks_by_tag.exists(tag)) begin
          wait_completion(tag, 100, status);
          continue;
        end
        sram_reset_now();
        if (verbose)
          note($sformatf("SRAM reset %0d ns into %s %s", offset, opcode_name(opcode), key_text(key)));
        recover_from_reset(tag, status);
        frames_of({key}, 1);
      end
    drain_traffic();
    check_tables(1'b1, "after the resets between bank writes");
  endtask
`endif

  task automatic run_test;
    case (test_name)
      "ttl_wrap": if (!$test$plusargs("second=")) initial_second = 16_776_000;
      "age_delete_vs_refresh": if (!$test$plusargs("second=")) initial_second = 5000;
      // Reset away from second 0, where a cleared second counter reads the same as a kept one
      "domain_reset_each": if (!$test$plusargs("second=")) initial_second = 5_000_000;
      "entry_bit_flips": if (!$test$plusargs("second=")) initial_second = 16_000_000;
      "runt_flood": if (!$test$plusargs("second=")) initial_second = 1000;
      "line_rate_min", "line_rate_mix": if (!$test$plusargs("second=")) initial_second = 1000;
      default: ;
    endcase
    if (test_name != "power_up_clear" && test_name != "rebuild_full")
      start_run(100_000, test_name != "bypass_arrivals");
    case (test_name)
      "smoke": test_smoke();
`ifndef TOP_TB_NETLIST
      "latency_behind_long": run_separate(10);
      "link_drop_midtraffic": run_separate(11);
      "ttl_wrap": run_separate(12);
      "ttl_rejected": run_separate(13);
      "age_delete_vs_refresh": run_separate(14);
      "domain_reset_each": run_separate(15);
      "parity_update_saturates": run_separate(16);
      "entry_word_order": run_separate(17);
      "rebuild_enforcing": run_separate(18);
      "decision_timeout": run_separate(19);
      "fail_open_pll_long": run_separate(20);
      "fail_open_pll_short": run_separate(21);
      "fail_open_lookup_clock": run_separate(22);
      "fail_open_sram_clock": run_separate(23);
      "fail_open_watchdog": run_separate(24);
      "rx_clock_stop": run_separate(25);
      "reset_smoke": run_separate(26);
      "rebuild_full": run_separate(27);
      "reset_during_move_locked": run_separate(28);
      "reset_between_bank_writes_locked": run_separate(29);
      "request_hold": run_separate(30);
      "power_up_clear": run_separate(31);
      "reset_before_completion": run_separate(32);
      "lookup_straddles_ack": run_separate(33);
      "reset_during_move": run_separate(34);
      "lookup_straddles_move": run_separate(35);
      "link_drop_stale_return": run_separate(36);
      "link_drop_drain": run_separate(37);
      "scanner_never_writes": run_separate(38);
      "reset_between_bank_writes": run_separate(39);
      "statistics": run_separate(1);
      "bypass_arrivals": run_separate(7);
      "bypass_keyless": run_separate(8);
      "bypass_drops": run_separate(41);
      "registers": run_separate(2);
      "entry_bit_flips": run_separate(3);
      "runt_flood": run_separate(4);
      "aging_stale": run_separate(5);
      "latency_worst": run_separate(6);
      "line_rate_min": run_separate(50);
      "line_rate_mix": run_separate(51);
      "enforce_window_top": run_separate(40);
      "report_smoke": run_separate(60);
      "report_latency": run_separate(61);
      "report_resets": run_separate(62);
      "report_mode_changes": run_separate(63);
      "report_timestamps": run_separate(64);
      "report_partial_load": run_separate(65);
`endif
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // Start each directed test in a process of its own
  // A process and every task that it calls become one coroutine in the C++
  // model, and one coroutine holding every test took the compiler 14 minutes.
`ifndef TOP_TB_NETLIST
  initial begin : latency_behind_long_process
    while (separate_test != 10) @(separate_test);
    test_latency_behind_long();
    separate_done = 1'b1;
  end

  initial begin : link_drop_midtraffic_process
    while (separate_test != 11) @(separate_test);
    test_link_drop_midtraffic();
    separate_done = 1'b1;
  end

  initial begin : ttl_wrap_process
    while (separate_test != 12) @(separate_test);
    test_ttl_wrap();
    separate_done = 1'b1;
  end

  initial begin : ttl_rejected_process
    while (separate_test != 13) @(separate_test);
    test_ttl_rejected();
    separate_done = 1'b1;
  end

  initial begin : age_delete_vs_refresh_process
    while (separate_test != 14) @(separate_test);
    test_age_delete_vs_refresh();
    separate_done = 1'b1;
  end

  initial begin : domain_reset_each_process
    while (separate_test != 15) @(separate_test);
    test_domain_reset_each();
    separate_done = 1'b1;
  end

  initial begin : parity_update_saturates_process
    while (separate_test != 16) @(separate_test);
    test_parity_update_saturates();
    separate_done = 1'b1;
  end

  initial begin : entry_word_order_process
    while (separate_test != 17) @(separate_test);
    test_entry_word_order();
    separate_done = 1'b1;
  end

  initial begin : rebuild_enforcing_process
    while (separate_test != 18) @(separate_test);
    test_rebuild_enforcing();
    separate_done = 1'b1;
  end

  initial begin : decision_timeout_process
    while (separate_test != 19) @(separate_test);
    test_decision_timeout();
    separate_done = 1'b1;
  end

  initial begin : fail_open_pll_long_process
    while (separate_test != 20) @(separate_test);
    test_fail_open("pll_long");
    separate_done = 1'b1;
  end

  initial begin : fail_open_pll_short_process
    while (separate_test != 21) @(separate_test);
    test_fail_open("pll_short");
    separate_done = 1'b1;
  end

  initial begin : fail_open_lookup_clock_process
    while (separate_test != 22) @(separate_test);
    test_fail_open("lookup_clock");
    separate_done = 1'b1;
  end

  initial begin : fail_open_sram_clock_process
    while (separate_test != 23) @(separate_test);
    test_fail_open("sram_clock");
    separate_done = 1'b1;
  end

  initial begin : fail_open_watchdog_process
    while (separate_test != 24) @(separate_test);
    test_fail_open("watchdog");
    separate_done = 1'b1;
  end

  initial begin : rx_clock_stop_process
    while (separate_test != 25) @(separate_test);
    test_rx_clock_stop();
    separate_done = 1'b1;
  end

  initial begin : reset_smoke_process
    while (separate_test != 26) @(separate_test);
    test_reset_smoke();
    separate_done = 1'b1;
  end

  initial begin : rebuild_full_process
    while (separate_test != 27) @(separate_test);
    test_rebuild_full();
    separate_done = 1'b1;
  end

  initial begin : reset_during_move_locked_process
    while (separate_test != 28) @(separate_test);
    test_reset_during_move();
    separate_done = 1'b1;
  end

  initial begin : reset_between_bank_writes_locked_process
    while (separate_test != 29) @(separate_test);
    test_reset_between_bank_writes();
    separate_done = 1'b1;
  end

  initial begin : request_hold_process
    while (separate_test != 30) @(separate_test);
    test_request_hold();
    separate_done = 1'b1;
  end

  initial begin : power_up_clear_process
    while (separate_test != 31) @(separate_test);
    test_power_up_clear();
    separate_done = 1'b1;
  end

  initial begin : reset_before_completion_process
    while (separate_test != 32) @(separate_test);
    test_reset_before_completion();
    separate_done = 1'b1;
  end

  initial begin : lookup_straddles_ack_process
    while (separate_test != 33) @(separate_test);
    test_lookup_straddles_ack();
    separate_done = 1'b1;
  end

  initial begin : reset_during_move_process
    while (separate_test != 34) @(separate_test);
    test_reset_during_move();
    separate_done = 1'b1;
  end

  initial begin : lookup_straddles_move_process
    while (separate_test != 35) @(separate_test);
    test_lookup_straddles_move();
    separate_done = 1'b1;
  end

  initial begin : link_drop_stale_return_process
    while (separate_test != 36) @(separate_test);
    test_link_drop_stale_return();
    separate_done = 1'b1;
  end

  initial begin : link_drop_drain_process
    while (separate_test != 37) @(separate_test);
    test_link_drop_drain();
    separate_done = 1'b1;
  end

  initial begin : scanner_never_writes_process
    while (separate_test != 38) @(separate_test);
    test_scanner_never_writes();
    separate_done = 1'b1;
  end

  initial begin : reset_between_bank_writes_process
    while (separate_test != 39) @(separate_test);
    test_reset_between_bank_writes();
    separate_done = 1'b1;
  end
`endif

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
    final_sweep();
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
