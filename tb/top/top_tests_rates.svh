// Rate and aging tests

`ifndef TOP_TB_NETLIST
  // Words through each bank's return FIFO, reads placed and seen at the pins,
  // and the level of each port's request FIFO, counted from time zero
  longint unsigned reads_placed[2] = '{default: 0};
  longint unsigned reads_at_pins[2] = '{default: 0};
  longint unsigned return_in[2] = '{default: 0};
  longint unsigned return_out[2] = '{default: 0};
  longint unsigned return_waiting_max[2] = '{default: 0};
  longint unsigned reads_outstanding_max[2] = '{default: 0};
  longint unsigned request_in[4] = '{default: 0};
  longint unsigned request_out[4] = '{default: 0};
  longint unsigned request_level_max[4] = '{default: 0};

  always @(posedge dut.sram_clk)
    for (int b = 0; b < 2; b++)
      if (dut.return_wr_valid[b] === 1'b1) begin
        return_in[b]++;
        if (return_in[b] - return_out[b] > return_waiting_max[b])
          return_waiting_max[b] = return_in[b] - return_out[b];
      end

  always @(posedge dut.lookup_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (dut.command_wr_valid[b] && dut.command_wr_ready[b] && !dut.command_wr[b].write) begin
        reads_placed[b]++;
        if (reads_placed[b] - return_out[b] > reads_outstanding_max[b])
          reads_outstanding_max[b] = reads_placed[b] - return_out[b];
      end
      if (dut.return_rd_valid[b] && dut.return_rd_ready[b])
        return_out[b]++;
    end
    for (int p = 0; p < 4; p++)
      if (dut.request_rd_valid[p] && dut.request_rd_ready[p])
        request_out[p]++;
  end

  always @(posedge dut.core_clk)
    for (int p = 0; p < 4; p++)
      if (dut.request_wr_valid[p] && dut.request_wr_ready[p]) begin
        request_in[p]++;
        if (request_in[p] - request_out[p] > request_level_max[p])
          request_level_max[p] = request_in[p] - request_out[p];
      end

  always @(posedge sram_a_clk)
    if (sram_a_cke_n === 1'b0 && sram_a_ce_n === 1'b0 && sram_a_adv_ld_n === 1'b0 && sram_a_we_n === 1'b1)
      reads_at_pins[0]++;

  always @(posedge sram_b_clk)
    if (sram_b_cke_n === 1'b0 && sram_b_ce_n === 1'b0 && sram_b_adv_ld_n === 1'b0 && sram_b_we_n === 1'b1)
      reads_at_pins[1]++;

  // Every command at each bank's pins, reads and writes alike
  longint unsigned accesses_at_pins[2] = '{default: 0};

  always @(posedge sram_a_clk)
    if (sram_a_cke_n === 1'b0 && sram_a_ce_n === 1'b0 && sram_a_adv_ld_n === 1'b0)
      accesses_at_pins[0]++;

  always @(posedge sram_b_clk)
    if (sram_b_cke_n === 1'b0 && sram_b_ce_n === 1'b0 && sram_b_adv_ld_n === 1'b0)
      accesses_at_pins[1]++;

  // Keys that hit the filter and pass, counted into both banks and the model
  task automatic make_filter_hits(input int count, output key_t keys[$]);
    key_t key;
    keys = {};
    for (int i = 0; i < count; i++) begin
      key = clean_key(1'b0);
      operation_keys.push_back(key);
      bump_counters(key);
      keys.push_back(key);
    end
  endtask

  // Require every key to hit the filter, and to drop or pass as wanted
  function automatic void expect_filter_hits(input key_t keys[$], input bit drop_wanted);
    bit filter_hit;
    bit drop;
    int bad_lanes;
    int bad_entries;
    foreach (keys[i]) begin
      lookup_events(keys[i], second_now, filter_hit, drop, bad_lanes, bad_entries);
      if (!filter_hit || drop != drop_wanted)
        fail($sformatf("%s should %s (hit %0d, drop %0d)", key_text(keys[i]),
                       drop_wanted ? "be confirmed" : "hit the filter and pass", filter_hit, drop));
    end
  endfunction

  // Latency figures of a set of frames
  typedef struct {
    int count;
    longint unsigned worst;
    longint unsigned sum;
    int above_target;
  } latency_tally_t;

  function automatic void latency_add(ref latency_tally_t tally, input longint unsigned latency);
    tally.count++;
    tally.sum += latency;
    if (latency > tally.worst)
      tally.worst = latency;
    if (latency > LATENCY_TARGET)
      tally.above_target++;
  endfunction

  function automatic longint unsigned latency_mean(input latency_tally_t tally);
    return tally.count == 0 ? 0 : tally.sum / longint'(tally.count);
  endfunction

  // Histograms keyed by a count of cycles or bytes
  function automatic void histogram_add(ref int histogram[int], input int value);
    if (histogram.exists(value))
      histogram[value]++;
    else
      histogram[value] = 1;
  endfunction

  // Print each bin as value:count, and bins above a ceiling as "over ceiling:count"
  function automatic string histogram_text(ref int histogram[int], input int ceiling = 0);
    string text;
    text = "";
    foreach (histogram[value])
      text = {text, ceiling > 0 && value > ceiling ? $sformatf(" over %0d:%0d", ceiling, histogram[value])
                                                   : $sformatf(" %0d:%0d", value, histogram[value])};
    return text;
  endfunction

  // Expired entries just ahead of the aging scanner, placed in the model only
  // A key whose bank A bucket is full lands in bank B, far from the scanner,
  // so it is taken out again and the next bucket is tried. The caller copies
  // the model's image into the banks afterwards.
  task automatic plant_expired(input int count, output key_t expired[$], output int scan_index);
    key_t key;
    int bucket;
    expired = {};
    find_scanner(scan_index);
    if (scan_index < 0)
      scan_index = 0;
    for (int i = 0; i < count; i++)
      for (int step = 0; step < 40; step++) begin
        bucket = (scan_index + 50 + 40 * i + step) & 20'h7FFFF;
        key = key_in_bucket_a(bucket);
        operation_keys.push_back(key);
        if (shun_model_load_key(model, key.high, key.low, 1, second_now - 10) != ST_INSERTED)
          break;
        if (model_bucket(key) == bucket) begin
          expired.push_back(key);
          break;
        end
        void'(shun_model_age_delete(model, key.high, key.low, second_now));
      end
  endtask

  // Bucket that holds a key's entry in the model's image, in either bank, or -1
  // The scanner reads the same bucket of both banks together, and in full
  // tables an entry often lies in its bank B bucket.
  function automatic int model_bucket(input key_t key);
    longint unsigned tag;
    int bucket;
    logic [35:0] word0;
    logic [35:0] word1;
    tag = key_tag(key);
    for (int bank = 0; bank < 2; bank++) begin
      bucket = bucket_of(key, bank);
      for (int slot = 0; slot < 2; slot++) begin
        word0 = 36'(shun_model_read_word(model, bank, entry_address(bucket, slot, 0)));
        word1 = 36'(shun_model_read_word(model, bank, entry_address(bucket, slot, 1)));
        if (word0[35] && ^{word0, word1} && {word0[34:0], word1[35:25]} == tag[45:0])
          return bucket;
      end
    end
    return -1;
  endfunction

  // Expired entries behind the scanner must be gone, those ahead may remain
  task automatic check_aging(input key_t expired[$]);
    int scan_index;
    int removed;
    find_scanner(scan_index);
    removed = 0;
    foreach (expired[i])
      if (!design_has_key(expired[i])) begin
        void'(shun_model_age_delete(model, expired[i].high, expired[i].low, second_now));
        removed++;
      end else if (scan_index >= 0 && model_bucket(expired[i]) < scan_index) begin
        fail($sformatf("%s in bucket %0d expired long ago and the scanner is at %0d, but it is still present",
                       key_text(expired[i]), model_bucket(expired[i]), scan_index));
      end
    note($sformatf("result aging removed=%0d of %0d scanner_bucket=%0d", removed, expired.size(), scan_index));
  endtask

  // A 30-byte IPv4 frame whose source field is its FCS
  // The parser takes bytes 26 to 29 by position, and in a 30-byte frame those
  // are the FCS. Bytes 22 to 25 (TTL, protocol and checksum of the IP header)
  // are chosen so that the FCS spells the key: reflected CRC-32 over four
  // bytes is 32 register shifts of the register XOR the bytes, and a shift
  // can be undone.
  function automatic logic [31:0] crc_unshift(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++)
      result = result[31] ? ((result ^ 32'hEDB88320) << 1) | 32'h1 : result << 1;
    return result;
  endfunction

  function automatic Frame forged_runt(input int port, input key_t key);
    Frame frame;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [31:0] fill;
    longint unsigned key_high;
    longint unsigned key_low;
    frame = make_frame(port, KIND_IPV4, 0, 30, key, 1'b0, -1);
    crc = '1;
    for (int i = 0; i < 22; i++)
      crc = crc_step(crc, frame.bytes[i]);
    fcs = {key.low[7:0], key.low[15:8], key.low[23:16], key.low[31:24]};
    fill = crc_unshift(~fcs) ^ crc;
    for (int i = 0; i < 4; i++) begin
      frame.bytes[22 + i] = fill[8 * i +: 8];
      frame.bytes[26 + i] = fcs[8 * i +: 8];
    end

    // The FCS must be good and the model's parser must read the key
    crc = '1;
    foreach (frame.bytes[i])
      crc = crc_step(crc, frame.bytes[i]);
    shun_model_frame_begin(model);
    foreach (frame.bytes[i])
      shun_model_frame_byte(model, int'(frame.bytes[i]));
    frame.has_key = shun_model_frame_end(model, key_high, key_low) != 0;
    frame.key = '{key_high, key_low};
    if (crc != 32'hDEBB20E3 || !frame.has_key || frame.key != key)
      $fatal(1, "forged runt: residue %08h, key %s instead of %s", crc, frame.has_key ? key_text(frame.key) : "none",
             key_text(key));
    frame.key_end = 29;
    return frame;
  endfunction

  // runt_flood: four ports of back-to-back 30-byte frames, every one a filter hit,
  // with 64-byte probes, host operations at 100,000 a second and aging running
  bit flood_stop = 1'b0;
  int flood_running = 0;
  Frame flood_probes[$];
  longint unsigned flood_frames = 0;

  task automatic flood_port(input int port, input key_t blocked[$], input key_t passing[$]);
    Frame frame;
    int count;
    flood_running++;
    count = 0;
    while (!flood_stop) begin
      if (send_queue[port].size() >= 2) begin
        #(50 * NS);
        continue;
      end
      if (count % 16 == 15) begin
        frame = key_frame(port, passing[$urandom_range(0, passing.size() - 1)], 64, 2);
        flood_probes.push_back(frame);
      end else if (count % 2 == 0) begin
        frame = forged_runt(port, blocked[$urandom_range(0, blocked.size() - 1)]);
      end else begin
        frame = forged_runt(port, passing[$urandom_range(0, passing.size() - 1)]);
      end
      frame.gap = 12;
      send_queue[port].push_back(frame);
      flood_frames++;
      count++;
    end
    flood_running--;
  endtask

  // Operations through the pins, one every 9.8 us, with completions taken as they come
  // The slot is a little shorter than 10 us so that the rate measured over the
  // flood, with its last operation still in flight, stays above 100,000 a second.
  int flood_queued = 0;
  int flood_popped = 0;

  task automatic flood_operations(input longint unsigned end_time);
    key_t present[$];
    key_t key;
    longint unsigned slot;
    int tag;
    int pick;
    int index;
    bit valid;
    int popped;
    int status;
    int detail;
    slot = now_ps();
    while (slot < end_time) begin
      while (now_ps() < slot)
        #(20 * NS);
      pick = $urandom_range(0, 99);
      if (present.size() < 8 || pick < 50) begin
        key = clean_key($urandom_range(0, 3) == 0);
        operation_keys.push_back(key);
        present.push_back(key);
        queue_operation(OP_INSERT, key, $urandom_range(600, 7200), tag);
      end else if (pick < 75) begin
        queue_operation(OP_INSERT, present[$urandom_range(0, present.size() - 1)], $urandom_range(600, 7200), tag);
      end else begin
        index = $urandom_range(0, present.size() - 1);
        queue_operation(OP_DELETE, present[index], 0, tag);
        present.delete(index);
      end
      flood_queued++;
      slot += 9800 * NS;
      for (int i = 0; i < 2 && now_ps() + 2500 * NS < slot; i++) begin
        pop_completion(valid, popped, status, detail);
        if (!valid)
          break;
        flood_popped++;
      end
    end
  endtask

  task automatic test_runt_flood;
    key_t blocked[$];
    key_t passing[$];
    key_t expired[$];
    int scan_index;
    int flood_us;
    longint unsigned start;
    longint unsigned stop;
    logic [31:0] completed_before;
    logic [31:0] completed_after;
    latency_tally_t probes;
    real rate;
    bit settled;
    require_lookup();
    require_sram_controller();
    if (!$value$plusargs("flood_us=%d", flood_us))
      flood_us = 4000;

    // Blocked keys and keys that hit the filter but not the table
    foreach (blocked_keys[i])
      if (!blocked_keys[i].high[0] && blocked.size() < 64)
        blocked.push_back(blocked_keys[i]);
    make_filter_hits(64, passing);
    expect_filter_hits(passing, 1'b0);
    expect_filter_hits(blocked, 1'b1);

    // Expired entries ahead of the aging scanner, loaded by backdoor
    plant_expired(60, expired, scan_index);
    load_tables();
    note($sformatf("%0d blocked and %0d passing keys, every one a filter hit; %0d expired entries ahead of the aging scanner at bucket %0d",
                   blocked.size(), passing.size(), expired.size(), scan_index));

    // Flood with operations
    note($sformatf("flood for %0d us: 30-byte frames back to back on four ports, a 64-byte probe with two tags every 16 frames, an operation every 9.8 us",
                   flood_us));
    long_frames = 1'b0;
    read_register(REG_OP_COMPLETED, completed_before);
    start = now_ps();
    flood_stop = 1'b0;
    fork
      flood_port(0, blocked, passing);
      flood_port(1, blocked, passing);
      flood_port(2, blocked, passing);
      flood_port(3, blocked, passing);
    join_none
    flood_operations(start + longint'(flood_us) * US);
    flood_stop = 1'b1;
    wait (flood_running == 0);
    stop = now_ps();
    read_register(REG_OP_COMPLETED, completed_after);
    drain_completions(200);
    drain_traffic();

    // No word lost through a return FIFO: wait until no read is outstanding, then every count must agree
    settled = 1'b0;
    for (int i = 0; i < 2000 && !settled; i++) begin
      @(posedge dut.lookup_clk);
      settled = reads_placed[0] == return_out[0] && reads_placed[1] == return_out[1];
    end
    if (!settled)
      fail($sformatf("reads were still outstanding after the flood: bank A %0d placed, %0d returned, bank B %0d placed, %0d returned",
                     reads_placed[0], return_out[0], reads_placed[1], return_out[1]));
    for (int b = 0; b < 2; b++) begin
      note($sformatf("result bank=%s reads_placed=%0d reads_at_pins=%0d words_in=%0d words_out=%0d most_waiting=%0d most_outstanding=%0d",
                     b == 0 ? "A" : "B", reads_placed[b], reads_at_pins[b], return_in[b], return_out[b],
                     return_waiting_max[b], reads_outstanding_max[b]));
      if (reads_at_pins[b] != reads_placed[b] || return_in[b] != reads_placed[b]
          || return_out[b] + longint'(skewed("return_words")) != return_in[b])
        fail($sformatf("bank %s: %0d reads placed, %0d at the pins, %0d words into the return FIFO, %0d out",
                       b == 0 ? "A" : "B", reads_placed[b], reads_at_pins[b], return_in[b], return_out[b]));
      if (reads_outstanding_max[b] > 32 || return_waiting_max[b] > 32)
        fail($sformatf("bank %s: %0d reads outstanding and %0d words waiting at most, above the 32 credits",
                       b == 0 ? "A" : "B", reads_outstanding_max[b], return_waiting_max[b]));
    end
    for (int p = 0; p < 4; p++)
      note($sformatf("result port=%0d requests=%0d request_fifo_max=%0d", p, request_in[p], request_level_max[p]));

    // Latency of the 64-byte probes, first bit in to first bit out
    probes = '{default: 0};
    foreach (flood_probes[i]) begin
      if (flood_probes[i].state != FRAME_FORWARDED) begin
        fail($sformatf("%s was not forwarded", frame_text(flood_probes[i])));
        continue;
      end
      latency_add(probes, flood_probes[i].t_out - flood_probes[i].t_in);
    end
    if (probes.count == 0) begin
      fail("no probe was forwarded");
    end else begin
      note($sformatf("result latency_64 frames=%0d worst_ns=%0d mean_ns=%0d above_target=%0d", probes.count,
                     probes.worst / NS, latency_mean(probes) / NS, probes.above_target));
      if (probes.worst > LATENCY_LIMIT || skewed("latency"))
        fail($sformatf("a 64-byte probe took %0d ns, above the 2 us limit", probes.worst / NS));
      note($sformatf("64-byte probes: worst %0d ns, %s the 1.25 us target", probes.worst / NS,
                     probes.worst <= LATENCY_TARGET ? "within" : "above"));
    end

    // Operation rate reached through the pins
    rate = real'(completed_after - completed_before) / (real'(stop - start) / 1.0e12);
    note($sformatf("result operations queued=%0d completed=%0d flood_us=%0d per_second=%0.0f", flood_queued,
                   completed_after - completed_before, (stop - start) / US, rate));
    if (rate < 100_000.0 + (skewed("rate") ? 1.0e9 : 0.0))
      fail($sformatf("%0.0f operations a second were completed through the pins, below 100,000", rate));
    note($sformatf("result frames=%0d lookups_per_us=%0.2f", flood_frames,
                   real'(request_in[0] + request_in[1] + request_in[2] + request_in[3]) / real'((stop - start) / US)));

    // Aging: expired entries behind the scanner are gone, those ahead are still there
    check_aging(expired);
    check_tables(1'b0, "after the flood");
  endtask

  // aging_stale: no complete aging pass for 2^22 seconds makes the tables stale
  // The second counter is run forward one second per core cycle, so that 2^22
  // steps take 33.6 ms rather than 48.5 days. No pass completes meanwhile,
  // since a pass takes 0.75 s.
  task automatic expect_enforcement(input bit allowed, input string when);
    logic [31:0] value;
    bit wanted;
    wanted = allowed ^ skewed("stale");
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_ON);
    #(10 * US);
    read_register(REG_STATUS, value);
    if (value[STATUS_BYPASS] == wanted)
      fail($sformatf("ENFORCE_ON %s: STATUS reads %08h, expected BYPASS %0d", when, value, !wanted));
    else
      note($sformatf("ENFORCE_ON %s: BYPASS %0d", when, value[STATUS_BYPASS]));
  endtask

  task automatic run_second_to(input int target);
    note($sformatf("second counter run forward from %0d to %0d, one second a core cycle", int'(dut.second), target));
    force dut.time_counters.second_tick = 1'b1;
    wait (int'(dut.second) == target);
    release dut.time_counters.second_tick;
    #(2 * US);
    if (int'(dut.second) != target)
      fail($sformatf("the second counter stopped at %0d instead of %0d", int'(dut.second), target));
  endtask

  task automatic test_aging_stale;
    key_t key;
    logic [31:0] value;
    int status;
    require_lookup();
    require_sram_controller();
    long_frames = 1'b0;
    if (initial_second != 0)
      fail("aging_stale counts the seconds from configuration and needs +second=0");
    key = clean_key(1'b0);
    operation_keys.push_back(key);

    // One second short of the limit the tables are still fresh
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
    run_second_to((1 << 22) - 1);
    run_operation(OP_INSERT, key, 3600, ST_INSERTED, status);
    expect_enforcement(1'b1, $sformatf("at %0d seconds without a complete aging pass", (1 << 22) - 1));
    frames_of({key}, 2);
    drain_traffic();
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
    #(2 * US);

    // At 2^22 seconds they are stale
    step_second();
    #(2 * US);
    expect_enforcement(1'b0, $sformatf("at %0d seconds without a complete aging pass", 1 << 22));
    frames_of({key}, 2);
    drain_traffic();

    // A device reset keeps them stale, and so does a cleared REBUILD_NEEDED
    note("device reset while the tables are stale");
    host_reset_n = 1'b0;
    #(2 * US);
    host_reset_n = 1'b1;
    wait (dut.core_rst === 1'b0);
    host_expected = {};
    #(5 * US);
    clear_faults(0);
    if (!deposit("host_port", "rebuild_needed", 0))
      fail("cannot deposit host_port.rebuild_needed");
    expect_enforcement(1'b0, "after a device reset, with REBUILD_NEEDED cleared");

    // A CLEAR makes them fresh again
    note("CLEAR over both banks, about 47 ms");
    operation_limit_us = 100_000;
    run_operation(OP_CLEAR, '{0, 0}, 0, ST_CLEARED, status);
    read_register(REG_FAULT, value);
    if (value[FAULT_REBUILD_NEEDED])
      fail($sformatf("FAULT reads %08h after CLEARED, REBUILD_NEEDED is still set", value));
    expect_enforcement(1'b1, "after CLEAR");
    frames_of({key}, 2);
    run_operation(OP_INSERT, key, 3600, ST_INSERTED, status);
    frames_of({key}, 2);
    drain_traffic();
    check_tables(1'b0, "after the CLEAR");
  endtask

  initial begin : runt_flood_process
    while (separate_test != 4) @(separate_test);
    test_runt_flood();
    separate_done = 1'b1;
  end

  initial begin : aging_stale_process
    while (separate_test != 5) @(separate_test);
    test_aging_stale();
    separate_done = 1'b1;
  end
`endif
