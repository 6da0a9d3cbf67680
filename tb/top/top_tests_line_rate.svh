// Line-rate tests

`ifndef TOP_TB_NETLIST
  localparam int LINE_KEYS = 1_500_000;
  localparam int LINE_PHASE_US = 10_000;
  localparam int HOLD_QUEUE_WORDS = 2048;
  localparam int REQUEST_FIFO_WORDS = 17;
  localparam real SPEC_LOOKUPS_PER_SECOND = 5.95e6;
  localparam real SRAM_ACCESS_BUDGET = 210.0e6;
  localparam int PHY_FRAMES = 1024;

  bit line_watching = 1'b0;

  // Deepest level of each hold queue, in 72-bit words
  longint unsigned hold_level_max[4] = '{default: 0};

  function automatic int hold_level(input int index);
    case (index)
      0: return int'(dut.port[0].transmit.queue_level);
      1: return int'(dut.port[1].transmit.queue_level);
      2: return int'(dut.port[2].transmit.queue_level);
      default: return int'(dut.port[3].transmit.queue_level);
    endcase
  endfunction

  always @(posedge dut.core_clk)
    if (line_watching)
      for (int p = 0; p < 4; p++)
        if (longint'(hold_level(p)) > hold_level_max[p])
          hold_level_max[p] = longint'(hold_level(p));

  // Inter-frame gaps at the transmit pins, from the PHY models' decoders
  int gap_next[4];
  int gap_shrunk[4];
  int gap_smallest[4];

  function automatic int phy_gap(input int index, input int frame);
    case (index)
      0: return port[0].phy.seen_gap[frame % PHY_FRAMES];
      1: return port[1].phy.seen_gap[frame % PHY_FRAMES];
      2: return port[2].phy.seen_gap[frame % PHY_FRAMES];
      default: return port[3].phy.seen_gap[frame % PHY_FRAMES];
    endcase
  endfunction

  always @(posedge osc_clk)
    if (line_watching)
      for (int p = 0; p < 4; p++)
        while (gap_next[p] < phy_frames_seen(p)) begin
          if (phy_gap(p, gap_next[p]) < 12)
            gap_shrunk[p]++;
          if (phy_gap(p, gap_next[p]) < gap_smallest[p])
            gap_smallest[p] = phy_gap(p, gap_next[p]);
          gap_next[p]++;
        end

  // Clean keys whose filter phase hit in the lookup engine
  // Each request is followed from the cycle the engine takes it, by its entry,
  // to the end of its filter phase. The model's verdict and filter hit for
  // the same key are taken in that cycle.
  key_t line_entry_key[16];
  bit line_entry_open[16] = '{default: 1'b0};
  int line_clean = 0;
  int line_reached = 0;
  int line_model_reached = 0;
  int line_disagreements = 0;
  longint unsigned line_requests = 0;
  longint unsigned line_first_request = 0;
  longint unsigned line_last_request = 0;

  function automatic void line_filter_step;
    int entry;
    int hit;
    bit drop;
    key_t key;
    for (int p = 0; p < 4; p++)
      if (dut.request_rd_valid[p] && dut.request_rd_ready[p]) begin
        entry = int'(dut.lookup.engine.created[3:0]);
        line_entry_key[entry] = worst_request_key(dut.request_rd[p].key);
        line_entry_open[entry] = 1'b1;
        if (line_requests == 0)
          line_first_request = now_ps();
        line_last_request = now_ps();
        line_requests++;
      end
    if (dut.lookup.engine.filter_done == '0)
      return;
    for (int e = 0; e < 16; e++)
      if (dut.lookup.engine.filter_done[e] && line_entry_open[e]) begin
        line_entry_open[e] = 1'b0;
        key = line_entry_key[e];
        drop = shun_model_lookup(model, key.high, key.low, second_now & SECOND_MASK, hit) != 0;
        if (drop)
          continue;
        line_clean++;
        line_reached += int'(dut.lookup.engine.push_vector[e]);
        line_model_reached += int'(hit != 0);
        line_disagreements += int'(dut.lookup.engine.push_vector[e] != (hit != 0));
      end
  endfunction

  always @(posedge dut.lookup_clk)
    if (line_watching)
      line_filter_step();

  // Wall-clock seconds, read through the shell
  function automatic real wall_seconds;
    int file;
    real value;
    value = 0.0;
    void'($system("date +%s.%N > line_rate_wall.txt"));
    file = $fopen("line_rate_wall.txt", "r");
    if (file == 0 || $fscanf(file, "%f", value) != 1)
      fail("cannot read the wall clock");
    if (file != 0)
      $fclose(file);
    return value;
  endfunction

  // Back-to-back frames on one port, lengths drawn in shuffled rounds
  bit line_stop = 1'b0;
  int line_running = 0;
  Frame line_frames[$];

  task automatic line_port(input int port, input int lengths[$], input int blocked_share);
    Frame frame;
    key_t key;
    int round[$];
    line_running++;
    while (!line_stop) begin
      if (send_queue[port].size() >= 2) begin
        #(50 * NS);
        continue;
      end
      if (round.size() == 0) begin
        round = lengths;
        round.shuffle();
      end
      if ($urandom_range(0, 99) < blocked_share)
        key = blocked_keys[$urandom_range(0, blocked_keys.size() - 1)];
      else
        key = clean_key($urandom_range(0, 2) == 0);
      frame = key_frame(port, key, round.pop_front(), 0);
      frame.gap = 12;
      send_queue[port].push_back(frame);
      line_frames.push_back(frame);
    end
    line_running--;
  endtask

  // Far ends of ports 0 and 1 run 100 ppm fast and those of ports 2 and 3 100 ppm slow
  // The models' offsets lengthen the period, so a fast clock takes the lower
  // figure, set against the oscillator's own offset and without wander.
  task automatic line_clocks;
    int ppm;
    int fast_ppb;
    int slow_ppb;
    if (!$value$plusargs("line_ppm=%d", ppm))
      ppm = 100;
    if (ppm != 100)
      fail($sformatf("far ends %0d ppm apart from the oscillator instead of the 100 ppm that the figures need", ppm));
    fast_ppb = int'(((1.0 + real'(osc_ppb) * 1.0e-9) / (1.0 + real'(ppm) * 1.0e-6) - 1.0) * 1.0e9);
    slow_ppb = int'(((1.0 + real'(osc_ppb) * 1.0e-9) / (1.0 - real'(ppm) * 1.0e-6) - 1.0) * 1.0e9);
    port[0].phy.swing_ppb = 0;
    port[1].phy.swing_ppb = 0;
    port[2].phy.swing_ppb = 0;
    port[3].phy.swing_ppb = 0;
    port[0].phy.center_ppb = fast_ppb;
    port[1].phy.center_ppb = fast_ppb;
    port[2].phy.center_ppb = slow_ppb;
    port[3].phy.center_ppb = slow_ppb;
    note($sformatf("clocks: oscillator period offset %0d ppb; receive clocks of ports 0 and 1 at %0d ppb (%0.1f ppm in frequency against the oscillator), ports 2 and 3 at %0d ppb (%0.1f ppm), no wander",
                   osc_ppb, fast_ppb, ((1.0 + real'(osc_ppb) * 1.0e-9) / (1.0 + real'(fast_ppb) * 1.0e-9) - 1.0) * 1.0e6,
                   slow_ppb, ((1.0 + real'(osc_ppb) * 1.0e-9) / (1.0 + real'(slow_ppb) * 1.0e-9) - 1.0) * 1.0e6));
  endtask

  // Tables of 1.5 million keys, expired entries ahead of the scanner, and the clocks
  task automatic line_setup(output key_t expired[$]);
    key_t key;
    int scan_index;

    // Top up duplicates of the preload so that exactly 1.5 million keys are in the tables
    while (blocked_keys.size() < LINE_KEYS) begin
      key = random_key(blocked_keys.size() % 3 == 2);
      if (shun_model_load_key(model, key.high, key.low, 100_000 + $urandom_range(0, 1000), initial_second)
          == ST_INSERTED)
        blocked_keys.push_back(key);
    end
    plant_expired(60, expired, scan_index);
    load_tables();
    note($sformatf("tables loaded by backdoor from the model's image: %0d blocked keys and %0d expired entries ahead of the aging scanner at bucket %0d",
                   blocked_keys.size(), expired.size(), scan_index));
    line_clocks();
    long_frames = 1'b0;
  endtask

  // One phase of line-rate traffic with operations through the pins, and its figures
  task automatic line_phase(input string phase, input int lengths[$], input int blocked_share, input int phase_us,
                            input bit rate_bars);
    Frame frame;
    longint unsigned start;
    longint unsigned stop;
    longint unsigned first_in;
    longint unsigned last_in;
    longint unsigned accesses_before[2];
    longint unsigned accesses[2];
    logic [31:0] completed_before;
    logic [31:0] completed_after;
    latency_tally_t latency_64;
    real wall_start;
    real seconds;
    real lookup_rate;
    real offered_rate;
    real operation_rate;
    real access_rate;
    real top_percent;
    real model_percent;
    int queued_before;
    int offered;
    int sent;
    int forwarded;
    int dropped;
    int lost;
    int cut;
    int checked;
    int mismatches;
    bit drop_allowed;
    bit pass_allowed;
    bit shrunk_any;

    // Clear the phase's figures
    line_frames = {};
    hold_level_max = '{default: 0};
    request_level_max = '{default: 0};
    for (int p = 0; p < 4; p++) begin
      gap_next[p] = phy_frames_seen(p);
      gap_shrunk[p] = 0;
      gap_smallest[p] = 1 << 30;
    end
    line_clean = 0;
    line_reached = 0;
    line_model_reached = 0;
    line_disagreements = 0;
    line_entry_open = '{default: 1'b0};
    line_requests = 0;
    accesses_before = accesses_at_pins;
    queued_before = flood_queued;
    read_register(REG_OP_COMPLETED, completed_before);

    // Run the traffic and the operations
    note($sformatf("phase %s: %0d us of back-to-back frames of %s bytes on four ports, %0d%% blocked keys, an operation every 9.8 us",
                   phase, phase_us, lengths.size() == 1 ? $sformatf("%0d", lengths[0]) : "64, 594 and 1,518 (7:4:1)",
                   blocked_share));
    wall_start = wall_seconds();
    line_watching = 1'b1;
    start = now_ps();
    line_stop = 1'b0;
    fork
      line_port(0, lengths, blocked_share);
      line_port(1, lengths, blocked_share);
      line_port(2, lengths, blocked_share);
      line_port(3, lengths, blocked_share);
    join_none
    flood_operations(start + longint'(phase_us) * US);
    line_stop = 1'b1;
    wait (line_running == 0);
    stop = now_ps();
    accesses[0] = accesses_at_pins[0] - accesses_before[0];
    accesses[1] = accesses_at_pins[1] - accesses_before[1];
    read_register(REG_OP_COMPLETED, completed_after);
    note($sformatf("phase %s: traffic stopped after %0d frames, draining", phase, line_frames.size()));
    drain_completions(200);

    // Empty the hold queues before the final sweep
    // drain_traffic allows 25 us after the last key, and a backlog at the gap
    // watermark with a long frame behind it takes longer than that to leave.
    for (int i = 0; i < 500 && (hold_level(0) + hold_level(1) + hold_level(2) + hold_level(3) != 0
                                || send_queue[0].size() + send_queue[1].size() + send_queue[2].size()
                                   + send_queue[3].size() != 0); i++)
      #(US);
    drain_traffic();
    line_watching = 1'b0;
    seconds = wall_seconds() - wall_start;
    if (bypass_any(start, stop))
      fail($sformatf("phase %s: the device entered bypass", phase));

    // Sort every frame of the phase by its outcome
    first_in = 0;
    last_in = 0;
    offered = 0;
    sent = 0;
    forwarded = 0;
    dropped = 0;
    lost = 0;
    cut = 0;
    checked = 0;
    mismatches = 0;
    latency_64 = '{default: 0};
    foreach (line_frames[i]) begin
      frame = line_frames[i];
      sent++;
      if (frame.started && frame.has_key) begin
        if (offered == 0 || frame.t_in < first_in)
          first_in = frame.t_in;
        if (frame.t_in > last_in)
          last_in = frame.t_in;
        offered++;
      end
      drop_allowed = 1'b0;
      pass_allowed = !frame.has_key;
      foreach (frame.sample_drop[j])
        if (frame.sample_drop[j])
          drop_allowed = 1'b1;
        else
          pass_allowed = 1'b1;
      checked += int'(frame.has_key);
      case (frame.state)
        FRAME_FORWARDED: begin
          forwarded++;
          mismatches += int'(!pass_allowed);
          if (frame.bytes.size() == 64)
            latency_add(latency_64, frame.t_out - frame.t_in);
        end
        FRAME_CUT: cut++;
        default: begin
          if (frame.started && drop_allowed) begin
            dropped++;
          end else begin
            lost++;
            mismatches++;
          end
        end
      endcase
    end

    // Figures
    // Both rates are taken over the frames of the phase, from the first to the
    // last request and from the first to the last frame in, so that a lookup
    // engine that falls behind shows as a longer span.
    lookup_rate = line_requests < 2 ? 0.0
                  : real'(line_requests - 1) / (real'(line_last_request - line_first_request) / 1.0e12);
    offered_rate = offered < 2 ? 0.0 : real'(offered - 1) / (real'(last_in - first_in) / 1.0e12);
    operation_rate = real'(completed_after - completed_before) / (real'(stop - start) / 1.0e12);
    top_percent = line_clean == 0 ? 100.0 : 100.0 * real'(line_reached) / real'(line_clean);
    model_percent = line_clean == 0 ? 100.0 : 100.0 * real'(line_model_reached) / real'(line_clean);
    note($sformatf("result lookups phase=%s frames=%0d sim_us=%0d per_second=%0.0f offered_per_second=%0.0f", phase,
                   line_requests, (stop - start) / US, lookup_rate, offered_rate));
    if (phase == "min")
      note($sformatf("%0.3f million lookups a second against the specification's 5.95 million", lookup_rate / 1.0e6));
    note($sformatf("result frames phase=%s sent=%0d forwarded=%0d dropped=%0d lost=%0d cut=%0d", phase, sent, forwarded,
                   dropped, lost, cut));
    note($sformatf("result verdicts phase=%s checked=%0d mismatches=%0d", phase, checked, mismatches));
    note($sformatf("result latency_64 phase=%s frames=%0d worst_ns=%0d mean_ns=%0d above_target=%0d", phase,
                   latency_64.count, latency_64.worst / NS, latency_mean(latency_64) / NS, latency_64.above_target));
    for (int p = 0; p < 4; p++)
      note($sformatf("result hold_queue phase=%s port=%0d deepest=%0d capacity=%0d", phase, p, hold_level_max[p],
                     HOLD_QUEUE_WORDS));
    for (int p = 0; p < 4; p++)
      note($sformatf("result request_fifo phase=%s port=%0d deepest=%0d capacity=%0d", phase, p, request_level_max[p],
                     REQUEST_FIFO_WORDS));
    note($sformatf("result operations phase=%s completed=%0d per_second=%0.0f", phase,
                   completed_after - completed_before, operation_rate));
    note($sformatf("operations queued in the phase %0d", flood_queued - queued_before));
    note($sformatf("result exact_share phase=%s clean=%0d reached=%0d top_percent=%0.4f model_percent=%0.4f", phase,
                   line_clean, line_reached, top_percent, model_percent));
    note($sformatf("clean lookups whose filter phase differed from the model's filter hit: %0d", line_disagreements));
    for (int b = 0; b < 2; b++) begin
      access_rate = real'(accesses[b]) / (real'(stop - start) / 1.0e12);
      note($sformatf("result sram phase=%s bank=%s accesses=%0d per_second=%0.0f", phase, b == 0 ? "A" : "B",
                     accesses[b], access_rate));
    end
    for (int p = 0; p < 4; p++)
      note($sformatf("result gap phase=%s port=%0d shrunk=%0d min_bytes=%0d", phase, p, gap_shrunk[p],
                     gap_smallest[p] == 1 << 30 ? 0 : gap_smallest[p]));
    note($sformatf("result wall phase=%s seconds=%0.0f", phase, seconds));

    // Bars
    if (phase_us < LINE_PHASE_US)
      fail($sformatf("phase %s ran %0d us, shorter than the %0d us that the figures need", phase, phase_us,
                     LINE_PHASE_US));
    if (lost != 0 || skewed("line_lost"))
      fail($sformatf("phase %s: %0d frames lost", phase, lost));
    if (cut != 0 || skewed("line_cut"))
      fail($sformatf("phase %s: %0d frames cut", phase, cut));
    if (mismatches != 0 || checked == 0 || skewed("line_verdicts"))
      fail($sformatf("phase %s: %0d of %0d verdicts differ from the model's", phase, mismatches, checked));
    if (latency_64.worst > LATENCY_LIMIT || skewed("line_latency"))
      fail($sformatf("phase %s: a 64-byte frame took %0d ns, above the 2 us limit", phase, latency_64.worst / NS));
    if (lookup_rate < 0.999 * offered_rate || longint'(offered) != line_requests || offered < 2
        || skewed("line_lookups"))
      fail($sformatf("phase %s: %0d lookups at %0.0f a second for %0d keyed frames offered at %0.0f a second", phase,
                     line_requests, lookup_rate, offered, offered_rate));
    if (rate_bars && (operation_rate < 100_000.0 || skewed("line_operations")))
      fail($sformatf("phase %s: %0.0f operations a second completed through the pins, below 100,000", phase,
                     operation_rate));
    if (top_percent > 1.0 || line_clean == 0 || skewed("line_exact"))
      fail($sformatf("phase %s: %0d of %0d clean keys reached the exact table (%0.4f%%), above 1%%", phase,
                     line_reached, line_clean, top_percent));
    for (int b = 0; b < 2; b++)
      if (real'(accesses[b]) / (real'(stop - start) / 1.0e12) > SRAM_ACCESS_BUDGET || accesses[b] == 0
          || skewed("line_sram"))
        fail($sformatf("phase %s: bank %s took %0d accesses at its pins", phase, b == 0 ? "A" : "B", accesses[b]));
    if (real'(accesses[0] + accesses[1]) / (real'(stop - start) / 1.0e12) > SRAM_ACCESS_BUDGET
        || skewed("line_sram"))
      fail($sformatf("phase %s: both banks together took %0d accesses, above 210 million a second", phase,
                     accesses[0] + accesses[1]));
    for (int p = 0; p < 4; p++) begin
      if (hold_level_max[p] > HOLD_QUEUE_WORDS || skewed("line_queues"))
        fail($sformatf("phase %s: hold queue of port %0d reached %0d words", phase, p, hold_level_max[p]));
      if (request_level_max[p] > REQUEST_FIFO_WORDS || skewed("line_queues"))
        fail($sformatf("phase %s: request FIFO of port %0d reached %0d words", phase, p, request_level_max[p]));
    end
    shrunk_any = 1'b0;
    for (int p = 0; p < 4; p++)
      shrunk_any |= gap_shrunk[p] > 0;
    if (phase == "mix" && (!shrunk_any || skewed("line_gap")))
      fail($sformatf("phase %s: no port shrank an inter-frame gap", phase));
  endtask

  function automatic int line_phase_us;
    int value;
    if (!$value$plusargs("line_us=%d", value))
      value = LINE_PHASE_US;
    return value;
  endfunction

  // line_rate_min: 64-byte frames back to back on all four ports
  task automatic test_line_rate_min;
    key_t expired[$];
    int lengths[$];
    require_lookup();
    require_sram_controller();
    line_setup(expired);
    lengths.push_back(64);
    line_phase("min", lengths, 25, line_phase_us(), 1'b1);
    check_aging(expired);
    check_tables(1'b0, "after the line-rate run");
  endtask

  // line_rate_mix: 1,518-byte frames, then 64, 594 and 1,518 bytes in the ratio 7:4:1
  // Every key is clean, so that each transmitter runs at its partner's receive
  // rate. A dropped frame would leave its gap idle and hide the backlog.
  task automatic test_line_rate_mix;
    key_t expired[$];
    int lengths[$];
    require_lookup();
    require_sram_controller();
    line_setup(expired);
    lengths.push_back(1518);
    line_phase("long", lengths, 0, line_phase_us(), 1'b0);
    lengths = {};
    for (int i = 0; i < 7; i++)
      lengths.push_back(64);
    for (int i = 0; i < 4; i++)
      lengths.push_back(594);
    lengths.push_back(1518);
    line_phase("mix", lengths, 0, line_phase_us(), 1'b0);
    check_aging(expired);
    check_tables(1'b0, "after the line-rate run");
  endtask

  initial begin : line_rate_min_process
    while (separate_test != 50) @(separate_test);
    test_line_rate_min();
    separate_done = 1'b1;
  end

  initial begin : line_rate_mix_process
    while (separate_test != 51) @(separate_test);
    test_line_rate_mix();
    separate_done = 1'b1;
  end
`endif
