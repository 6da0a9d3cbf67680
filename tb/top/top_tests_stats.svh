// Statistics, register and entry upset tests

  // Planted expectations, to show that a check can fail
  // +plant=NAME skews the expectation of the checks called NAME, and +plant=all
  // skews every one of them.
  string plant_name = "";

  function automatic bit skewed(input string name);
    if (plant_name == "")
      void'($value$plusargs("plant=%s", plant_name));
    return plant_name != "" && (plant_name == "all" || plant_name == name);
  endfunction

  // Registers that the package leaves out
  localparam logic [15:0] REG_VERSION = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h001C;
  localparam logic [15:0] REG_TIMESTAMP_LOW = 16'h002C;
  localparam logic [15:0] REG_TIMESTAMP_HIGH = 16'h0030;
  localparam logic [15:0] REG_PHY_CONTROL = 16'h0034;
  localparam logic [15:0] REG_MDIO_COMMAND = 16'h0038;
  localparam logic [15:0] REG_MDIO_STATUS = 16'h003C;
  localparam logic [15:0] REG_OP_KEY_HIGH = 16'h0044;
  localparam logic [15:0] REG_OP_KEY_TTL = 16'h0048;
  localparam logic [15:0] REG_OP_DROPPED = 16'h005C;
  localparam logic [15:0] REG_STATUS_LEVEL = 16'h0068;

  // Each of the tests of these files runs in a process of its own, started
  // from run_test, so that Verilator compiles it as a function of its own
  // rather than into one very large function with every other test.
  // The processes wait on a change of separate_test, never on an expression,
  // because Verilator evaluates the expression of every wait statement in every
  // pass of its scheduler, waiting or not, and that slowed every test down.
  int separate_test = 0;
  bit separate_done = 1'b0;

  task automatic run_separate(input int which);
    separate_test = which;
    wait (separate_done);
  endtask

  // Hold the decisions of a port's lookups inside the lookup engine
  // The FIFO's own ready is forced, because forcing the ready net at the top
  // leaves the FIFO taking the held decision again in every cycle.
  task automatic hold_decision_fifo(input int p, input bit value);
`ifndef TOP_TB_NETLIST
    case (p)
      0: if (value) force dut.crossings.crossing[0].decision_fifo.wr_ready = 1'b0; else release dut.crossings.crossing[0].decision_fifo.wr_ready;
      1: if (value) force dut.crossings.crossing[1].decision_fifo.wr_ready = 1'b0; else release dut.crossings.crossing[1].decision_fifo.wr_ready;
      2: if (value) force dut.crossings.crossing[2].decision_fifo.wr_ready = 1'b0; else release dut.crossings.crossing[2].decision_fifo.wr_ready;
      default: if (value) force dut.crossings.crossing[3].decision_fifo.wr_ready = 1'b0; else release dut.crossings.crossing[3].decision_fifo.wr_ready;
    endcase
`endif
  endtask

  // Pin and model access by port number
  function automatic int phy_frames_seen(input int p);
    case (p)
      0: return port[0].phy.frames_seen;
      1: return port[1].phy.frames_seen;
      2: return port[2].phy.frames_seen;
      default: return port[3].phy.frames_seen;
    endcase
  endfunction

  function automatic int phy_seen_length(input int p, input int frame);
    case (p)
      0: return port[0].phy.frame_length(frame);
      1: return port[1].phy.frame_length(frame);
      2: return port[2].phy.frame_length(frame);
      default: return port[3].phy.frame_length(frame);
    endcase
  endfunction

  function automatic void set_phy_link(input int p, input bit value);
    case (p)
      0: port[0].phy.link = value;
      1: port[1].phy.link = value;
      2: port[2].phy.link = value;
      default: port[3].phy.link = value;
    endcase
  endfunction

  // Filter word of partition i for a key: bank, address and counter
  function automatic int filter_bank(input int i);
    return i / 2;
  endfunction

  function automatic int filter_address(input int i, input key_t key);
    return ((i % 2) << 20) | (shun_model_filter_hash(i, key.high, key.low) >> 3);
  endfunction

  function automatic int filter_counter(input int i, input key_t key);
    return shun_model_filter_hash(i, key.high, key.low) & 7;
  endfunction

  // Raise a key's four filter counters by one in the model and in both banks
  // A counter at 15 stays there, and each lane keeps odd parity.
  task automatic bump_counters(input key_t key);
    logic [35:0] word;
    int address;
    int counter;
    int lane;
    logic [3:0] value;
    for (int i = 0; i < 4; i++) begin
      address = filter_address(i, key);
      counter = filter_counter(i, key);
      lane = counter / 2;
      word = 36'(shun_model_read_word(model, filter_bank(i), address));
      if (!(^word[9 * lane +: 9]))
        fail($sformatf("filter word %06h of bank %0d has bad parity in lane %0d before the bump", address,
                       filter_bank(i), lane));
      value = word[9 * lane + 4 * (counter % 2) +: 4];
      if (value != 4'hF)
        word[9 * lane + 4 * (counter % 2) +: 4] = value + 4'd1;
      word[9 * lane + 8] = ~^word[9 * lane +: 8];
      shun_model_write_word(model, filter_bank(i), address, 64'(word));
      sram_write(filter_bank(i), address, word);
    end
  endtask

  // What a lookup of a key reads in the model's image: filter hit, drop, bad
  // selected lanes, and entries with bad parity in its two buckets
  function automatic void lookup_events(input key_t key, input int second, output bit filter_hit, output bit drop,
                                        output int bad_lanes, output int bad_entries);
    int hit;
    logic [35:0] word;
    logic [35:0] word1;
    int lane;
    int bucket;
    drop = shun_model_lookup(model, key.high, key.low, second & SECOND_MASK, hit) != 0;
    filter_hit = hit != 0;
    bad_lanes = 0;
    bad_entries = 0;
    for (int i = 0; i < 4; i++) begin
      word = 36'(shun_model_read_word(model, filter_bank(i), filter_address(i, key)));
      lane = filter_counter(i, key) / 2;
      if (!(^word[9 * lane +: 9]))
        bad_lanes++;
    end
    if (!filter_hit)
      return;
    for (int bank = 0; bank < 2; bank++) begin
      bucket = shun_model_bucket_index(bank, key.high, key.low);
      for (int slot = 0; slot < 2; slot++) begin
        word = 36'(shun_model_read_word(model, bank, BUCKET_BASE | (bucket << 2) | (slot << 1)));
        word1 = 36'(shun_model_read_word(model, bank, BUCKET_BASE | (bucket << 2) | (slot << 1) | 1));
        if (!(^{word, word1}))
          bad_entries++;
      end
    end
  endfunction

  // A CS# frame of a read cut short after some data nibbles
  task automatic cut_read(input logic [15:0] address, input int nibbles);
    host.hold_select();
    host.clock_nibble(4'h0, 1'b1);
    host.clock_nibble(4'hB, 1'b1);
    for (int i = 3; i >= 0; i--)
      host.clock_nibble(address[4 * i +: 4], 1'b1);
    for (int i = 0; i < 4 + nibbles; i++)
      host.clock_nibble(4'h0, 1'b0);
    host.release_select();
  endtask

`ifndef TOP_TB_NETLIST
  // Statistics test
  // Counter i must read between stat_firm[i] and stat_firm[i] + stat_slack[i].
  // The slack is the lookup-side events that a lookup-side reset may lose.
  localparam int STAT_TOTAL = 90;

  longint unsigned stat_firm[STAT_TOTAL];
  longint unsigned stat_slack[STAT_TOTAL];
  longint unsigned stat_last[STAT_TOTAL];
  bit stats_enforcing = 1'b1;
  bit stats_lookups_loose = 1'b0;
  longint unsigned stats_bypass_from = 0;
  int tx_seen_frames[4] = '{default: 0};
  longint unsigned tx_seen_bytes[4] = '{default: 0};
  bit tx_watching = 1'b0;
  int side_status[9] = '{default: 0};
  longint unsigned side_moves = 0;
  bit side_watching = 1'b0;
  bit side_pending = 1'b0;
  int side_pending_status;
  int stats_filter_parity_start;
  int stats_entry_parity_start;

  function automatic string stat_name(input int index);
    string names[16];
    names = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_ERRORS", "RX_RUNTS", "RX_TRUNCATED", "RX_OVERFLOWS",
              "LINK_LOSSES", "TX_FRAMES", "TX_BYTES", "DROPPED", "BYPASS_RELEASED", "DECISION_TIMEOUTS",
              "TX_DISCARDED", "LATE_DECISIONS", "LATE_DROPS"};
    if (index < 64)
      return $sformatf("%s[%0d]", names[index % 16], index / 16);
    case (index)
      64: return "BYPASS_ENTRIES";
      65: return "WATCHDOG_LAPSES";
      66: return "COMPLETIONS";
      67: return "LOOKUPS";
      68: return "FILTER_HITS";
      69: return "CONFIRMED";
      70: return "LOOKUP_FILTER_PARITY";
      71: return "LOOKUP_ENTRY_PARITY";
      72: return "FLUSHED";
      73: return "INSERTED";
      74: return "REFRESHED";
      75: return "DELETED";
      76: return "ABSENT";
      77: return "TABLE_FULL";
      78: return "TTL_REJECTED";
      79: return "BAD_OPCODE";
      80: return "AGE_DELETED";
      81: return "MOVES";
      82: return "UPDATE_FILTER_PARITY";
      83: return "ENTRIES_LOST";
      84: return "UNDERFLOWS";
      85: return "SCAN_LATE_STARTS";
      86: return "REPORT_FRAMES";
      87: return "REPORT_RECORDS";
      88: return "REPORT_LOST";
      default: return "REPORT_CUT";
    endcase
  endfunction

  // Count the frames and bytes that leave each port at the pins
  task automatic watch_tx;
    tx_watching = 1'b1;
    while (tx_watching) begin
      for (int p = 0; p < 4; p++)
        while (tx_seen_frames[p] < phy_frames_seen(p)) begin
          tx_seen_bytes[p] += longint'(phy_seen_length(p, tx_seen_frames[p]));
          tx_seen_frames[p]++;
        end
      #(500 * NS);
    end
  endtask

  // Completions of the lookup side, by status, with the model's moves for each INSERTED
  // The model takes the operation on the same edge, so its figures are read half a cycle later.
  always @(posedge osc_clk)
    if (side_watching && dut.host_completion_valid && dut.host_completion_ready) begin
      side_pending = 1'b1;
      side_pending_status = int'(dut.host_completion.status);
    end

  always @(negedge osc_clk)
    if (side_pending) begin
      int reads_a;
      int writes_a;
      int reads_b;
      int writes_b;
      int moves;
      side_pending = 1'b0;
      if (side_pending_status < 9)
        side_status[side_pending_status]++;
      if (side_pending_status == ST_INSERTED) begin
        shun_model_access_counts(model, reads_a, writes_a, reads_b, writes_b, moves);
        side_moves += longint'(moves);
      end
    end

  // Tally a lookup, firm or one that a lookup-side reset may lose
  function automatic void stats_lookup(input key_t key);
    bit filter_hit;
    bit drop;
    int bad_lanes;
    int bad_entries;
    lookup_events(key, second_now, filter_hit, drop, bad_lanes, bad_entries);
    if (stats_lookups_loose) begin
      stat_slack[67]++;
      stat_slack[68] += longint'(filter_hit);
      stat_slack[69] += longint'(drop);
      stat_slack[70] += longint'(bad_lanes);
      stat_slack[71] += longint'(bad_entries);
    end else begin
      stat_firm[67]++;
      stat_firm[68] += longint'(filter_hit);
      stat_firm[69] += longint'(drop);
      stat_firm[70] += longint'(bad_lanes);
      stat_firm[71] += longint'(bad_entries);
    end
  endfunction

  // Tally a frame's receive events and its lookup, then queue it
  task automatic stats_send(Frame frame);
    int p;
    int length;
    int kept;
    p = frame.port;
    length = frame.bytes.size();
    kept = length > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : length;
    stat_firm[16 * p + 0]++;
    stat_firm[16 * p + 1] += longint'(kept);
    if (frame.fcs_error && length <= MAX_FRAME_BYTES)
      stat_firm[16 * p + 2]++;
    if (frame.error_length > 0 && frame.error_start < kept)
      stat_firm[16 * p + 3]++;
    if (length < MIN_FRAME_BYTES)
      stat_firm[16 * p + 4]++;
    if (length > MAX_FRAME_BYTES)
      stat_firm[16 * p + 5]++;
    if (frame.has_key && stats_enforcing)
      stats_lookup(frame.key);
    send_frame(frame);
  endtask

  // One frame of the error mix
  function automatic Frame error_frame(input int port, input int pick);
    key_t key;
    int tags;
    bit blocked;
    blocked = $urandom_range(0, 1) == 1;
    key = blocked ? blocked_keys[$urandom_range(0, blocked_keys.size() - 1)] : clean_key($urandom_range(0, 2) == 0);
    tags = $urandom_range(0, 2);
    case (pick % 10)
      0: return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, $urandom_range(64, 200), key, 1'b0, -1);
      1: return make_frame(port, KIND_NON_IP, tags, $urandom_range(64, 200), key, 1'b0, -1);
      2: return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, $urandom_range(64, 200), key, 1'b1, -1);
      3: begin
        int length;
        length = $urandom_range(64, 200);
        return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, length, key, 1'b0,
                          $urandom_range(0, length - 5));
      end
      4: return make_frame(port, KIND_IPV4, tags, $urandom_range(30 + 4 * tags, 63), key, 1'b0, -1);
      5: return make_frame(port, KIND_NON_IP, 0, $urandom_range(20, 29), key, 1'b0, -1);
      6: return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, $urandom_range(2049, 2100), key, 1'b0, -1);
      7: return make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, tags, 1518, key, 1'b0, -1);
      8: return make_frame(port, KIND_THREE_TAGS, 0, 80, key, 1'b0, -1);
      default: return make_frame(port, KIND_IPV4, tags, $urandom_range(34 + 4 * tags, 63), key, 1'b1, -1);
    endcase
  endfunction

  // A runt of any length from 1 byte, with good preamble and SFD
  // Below 4 bytes the frame has no room for its FCS, so it counts as an FCS error.
  function automatic Frame runt_frame(input int port, input int length, input int gap);
    Frame frame;
    if (length >= 30)
      frame = make_frame(port, KIND_IPV4, 0, length, blocked_keys[$urandom_range(0, blocked_keys.size() - 1)], 1'b0,
                         -1);
    else
      frame = make_frame(port, KIND_NON_IP, 0, length < 4 ? 4 : length, '{0, 0}, 1'b0, -1);
    while (frame.bytes.size() > length)
      void'(frame.bytes.pop_back());
    if (length < 4)
      frame.fcs_error = 1'b1;
    frame.out_length = length;
    frame.gap = gap;
    return frame;
  endfunction

  // 64-byte frames, each followed by an 8-byte gap
  task automatic short_gap_run(input int port, input int count);
    Frame frame;
    for (int i = 0; i < count; i++) begin
      frame = make_frame(port, KIND_NON_IP, 0, 64, '{0, 0}, 1'b0, -1);
      frame.gap = 8;
      stats_send(frame);
    end
  endtask

  // Traffic that the statistics tests send on each port
  typedef enum {
    TRAFFIC_ERRORS,           // count picks of the error mix
    TRAFFIC_SHORT_GAPS,       // count 64-byte frames with 8-byte gaps
    TRAFFIC_BYPASS_ARRIVALS   // runts of 1 to 63 bytes, and count 64-byte frames after every ninth
  } traffic_t;

  task automatic port_traffic(input traffic_t kind, input int port, input int count);
    case (kind)
      TRAFFIC_ERRORS:
        for (int i = 0; i < count; i++)
          stats_send(error_frame(port, port + i));
      TRAFFIC_SHORT_GAPS:
        short_gap_run(port, count);
      TRAFFIC_BYPASS_ARRIVALS:
        for (int length = 1; length < 64; length++) begin
          stats_send(runt_frame(port, length, length % 2 == 1 ? 8 : 12));
          if (length % 9 == 0)
            short_gap_run(port, count);
        end
    endcase
    traffic_done++;
  endtask

  // The four ports in parallel; join_none and a count, because Verilator can
  // split a long process between the declaration and the use of a join
  int traffic_done;

  task automatic traffic_all(input traffic_t kind, input int count);
    traffic_done = 0;
    fork
      port_traffic(kind, 0, count);
      port_traffic(kind, 1, count);
      port_traffic(kind, 2, count);
      port_traffic(kind, 3, count);
    join_none
    wait (traffic_done == 4);
  endtask

  // Send a keyed frame whose lookup is held, so that bypass releases it and its decision comes late
  task automatic send_held_across_bypass(input Frame frame, input bit blocked);
    int partner;
    partner = frame.port ^ 1;
    frame.note = "held across ENFORCE_OFF";
    stats_send(frame);
    stat_firm[16 * partner + 11]++;
    stat_firm[16 * partner + 14]++;
    if (blocked)
      stat_firm[16 * partner + 15]++;
  endtask

  // Keyed frames of given keys, spread over the ports
  task automatic stats_frames_of(input key_t keys[$], input int each);
    for (int round = 0; round < each; round++)
      foreach (keys[k])
        stats_send(key_frame((k + round) % 4, keys[k], 64 + 8 * (k % 8), k % 3));
  endtask

  // Wait until every queued frame has left and the counters have settled
  task automatic stats_settle;
    drain_traffic();
    #(5 * US);
  endtask

  // Read every counter in one burst and compare it with the tally
  int snapshots = 0;

  task automatic stats_snapshot(input string when);
    logic [31:0] words[$];
    longint unsigned value;
    longint unsigned low;
    longint unsigned high;
    int mismatches;

    // Figures seen at the pins and by the checker
    for (int p = 0; p < 4; p++) begin
      stat_firm[16 * p + 8] = longint'(tx_seen_frames[p]);
      stat_firm[16 * p + 9] = tx_seen_bytes[p];
      stat_firm[16 * p + 10] = longint'(frames_dropped[p ^ 1]);
    end
    stat_firm[64] = 0;
    for (int i = 1; i < bypass_time.size(); i++)
      if (bypass_time[i] > stats_bypass_from && bypass_value[i] && !bypass_value[i - 1])
        stat_firm[64]++;
    stat_firm[66] = longint'(next_tag - 1);
    for (int s = 0; s < 4; s++)
      stat_firm[73 + s] = longint'(side_status[s]);
    stat_firm[77] = longint'(side_status[ST_TABLE_FULL]);
    stat_firm[78] = longint'(side_status[ST_TTL_REJECTED]);
    stat_firm[79] = longint'(side_status[ST_BAD_OPCODE]);
    stat_firm[81] = side_moves;
    stat_firm[82] = longint'(shun_model_filter_parity_errors(model) - stats_filter_parity_start);
    stat_firm[83] = longint'(shun_model_entry_parity_errors(model) - stats_entry_parity_start);

    read_words(REG_STAT_BASE, 2 * STAT_TOTAL, words);
    mismatches = 0;
    for (int i = 0; i < STAT_TOTAL; i++) begin
      value = {words[2 * i + 1], words[2 * i]};
      // Skew a ranged counter past its whole range, so the plant fails it too
      low = stat_firm[i] + (skewed($sformatf("stat%0d", i)) ? stat_slack[i] + 1 : 0);
      high = low + stat_slack[i];
      if (value < low || value > high) begin
        mismatches++;
        if (low == high)
          fail($sformatf("statistics %s: counter %0d %s reads %0d, expected %0d", when, i, stat_name(i), value, low));
        else
          fail($sformatf("statistics %s: counter %0d %s reads %0d, expected %0d to %0d", when, i, stat_name(i), value,
                         low, high));
      end
      if (value < stat_last[i])
        fail($sformatf("statistics %s: counter %0d %s went back from %0d to %0d", when, i, stat_name(i), stat_last[i],
                       value));
      stat_last[i] = value;
      if (verbose || when == "at the end")
        note($sformatf("counter %0d %s = %0d, expected %0d%s", i, stat_name(i), value, low,
                       high == low ? "" : $sformatf(" to %0d", high)));
    end
    snapshots++;
    note($sformatf("statistics %s: %0d of %0d counters as counted", when, STAT_TOTAL - mismatches, STAT_TOTAL));
  endtask

  // Quiet edges of bypass: no frame may be between its first bit and its request
  task automatic set_enforcement(input bit on);
    if (on) begin
      enable_enforcement();
    end else begin
      write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
      wait (bypass_a === 1'b1);
    end
    #(US);
    stats_enforcing = on;
  endtask

  // Find the aging scanner from its bucket reads in bank A, with no keyed traffic running
  task automatic find_scanner(output int index);
    watch_bank = 0;
    sram_log = {};
    sram_logging = 1'b1;
    #(6 * US);
    sram_logging = 1'b0;
    index = -1;
    foreach (sram_log[i])
      if (!sram_log[i].write && sram_log[i].bank == 0 && sram_log[i].address >= BUCKET_BASE)
        index = (sram_log[i].address >> 2) & 20'h7FFFF;
  endtask

  task automatic test_statistics;
    key_t keys[$];
    key_t moved;
    key_t mover;
    key_t parity_key;
    Frame frame;
    Frame held[$];
    int status;
    int tag;
    int scan_index;
    int window;
    int output_window;
    longint unsigned reset_at;
    longint unsigned earliest;
    longint unsigned latest;
    logic [31:0] value;
    logic [35:0] word;
    int address;
    int lane;
    require_lookup();
    require_sram_controller();
    long_frames = 1'b0;
    stats_bypass_from = now_ps();
    side_watching = 1'b1;
    fork
      watch_tx();
    join_none
    stats_filter_parity_start = shun_model_filter_parity_errors(model);
    stats_entry_parity_start = shun_model_entry_parity_errors(model);

    // Nothing has happened yet
    stats_snapshot("after bring-up");

    // Errors, runts, truncations and drops on every port
    note("error traffic: bad FCS, RX_ER, runts, truncated and long frames, blocked and clean keys");
    traffic_all(TRAFFIC_ERRORS, 30);
    stats_settle();
    stats_snapshot("after the error traffic");

    // Operations, with no keyed frame in flight, then frames of their keys
    note("operations: inserts, refreshes, deletes, absent deletes, a move and two refused by the host port");
    for (int i = 0; i < 6; i++) begin
      keys.push_back(clean_key(i % 2 == 1));
      operation_keys.push_back(keys[i]);
      run_operation(OP_INSERT, keys[i], 3600, ST_INSERTED, status);
    end
    run_operation(OP_INSERT, keys[0], 7200, ST_REFRESHED, status);
    run_operation(OP_INSERT, keys[1], 7200, ST_REFRESHED, status);
    run_operation(OP_DELETE, keys[2], 0, ST_DELETED, status);
    run_operation(OP_DELETE, keys[3], 0, ST_DELETED, status);
    run_operation(OP_DELETE, clean_key(1'b0), 0, ST_ABSENT, status);
    run_operation(OP_DELETE, clean_key(1'b1), 0, ST_ABSENT, status);
    arrange_move(moved, mover);
    run_operation(OP_INSERT, mover, 7200, ST_INSERTED, status);
    run_operation(OP_REBUILD, '{0, 0}, 0, ST_BAD_OPCODE, status);
    run_operation(9, keys[0], 0, ST_BAD_OPCODE, status);
    keys.push_back(moved);
    keys.push_back(mover);
    stats_frames_of(keys, 2);
    stats_settle();
    stats_snapshot("after the operations");

    // A filter lane with bad parity under lookups, then saturated by a delete
    parity_key = blocked_keys[7];
    address = filter_address(0, parity_key);
    lane = filter_counter(0, parity_key) / 2;
    word = 36'(shun_model_read_word(model, 0, address));
    word[9 * lane] = ~word[9 * lane];
    shun_model_write_word(model, 0, address, 64'(word));
    sram_write(0, address, word);
    note($sformatf("filter word %06h of bank A has bad parity in lane %0d, read by lookups of %s", address, lane,
                   key_text(parity_key)));
    stats_frames_of({parity_key}, 4);
    stats_settle();
    run_operation(OP_DELETE, parity_key, 0, ST_DELETED, status);
    word = sram_read(0, address);
    if (word[9 * lane +: 9] !== 9'h1FF)
      fail($sformatf("the delete did not saturate lane %0d of filter word %06h (%09h)", lane, address, word));
    stats_frames_of({parity_key}, 2);
    stats_settle();
    stats_snapshot("after the filter parity error");

    // Aging deletes of keys placed just ahead of the scanner
    find_scanner(scan_index);
    if (scan_index < 0) begin
      fail("no aging scan read was seen in bank A within 6 us");
      scan_index = 0;
    end
    note($sformatf("the aging scanner is near bucket %0d; four keys with a TTL of 1 s go just ahead of it",
                   scan_index));
    keys = {};
    for (int i = 0; i < 4; i++) begin
      keys.push_back(key_in_bucket_a((scan_index + 40 + 8 * i) & 20'h7FFFF));
      operation_keys.push_back(keys[i]);
      run_operation(OP_INSERT, keys[i], 1, ST_INSERTED, status);
    end
    step_second();
    step_second();
    watch_address = entry_address((scan_index + 40 + 24) & 20'h7FFFF, 0, 0);
    watch_seen = 0;
    earliest = now_ps();
    while (watch_seen == 0 && now_ps() < earliest + 400 * US)
      #(100 * NS);
    watch_address = -1;
    #(10 * US);
    foreach (keys[i])
      if (design_has_key(keys[i])) begin
        fail($sformatf("%s is still in the table after the aging scan passed its bucket", key_text(keys[i])));
      end else begin
        stat_firm[80]++;
        void'(shun_model_age_delete(model, keys[i].high, keys[i].low, second_now));
      end
    note($sformatf("%0d expired entries removed by aging", stat_firm[80]));
    stats_snapshot("after the aging deletes");

    // Frames held without decisions when bypass starts, whose decisions then come late
    note("lookup requests held, two keyed frames on each port, then ENFORCE_OFF");
    window = open_loss_window(4'b1111, now_ps(), WINDOW_SLOW);
    hold_requests(1'b1);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 2; i++) begin
        frame = key_frame(p, i == 0 ? blocked_keys[20 + p] : clean_key(p % 2 == 1), 64 + 32 * i, i);
        held.push_back(frame);
        send_held_across_bypass(frame, i == 0);
      end
    wait_queues_taken();
    #(3 * US);
    set_enforcement(1'b0);
    #(2 * US);
    hold_requests(1'b0);
    #(5 * US);
    close_loss_window(window, now_ps());
    note("traffic in bypass: the error mix, then 64-byte frames with 8-byte gaps");
    traffic_all(TRAFFIC_ERRORS, 10);
    traffic_all(TRAFFIC_SHORT_GAPS, 16);
    stats_settle();
    set_enforcement(1'b1);
    stats_snapshot("after the bypass");

    // A port reset from the host while a long frame arrives on port 2
    note("port 2: STREAM_RESET while a 1,500-byte frame arrives");
    frame = make_frame(2, KIND_NON_IP, 0, 1500, '{0, 0}, 1'b0, -1);
    frame.note = "cut by the stream reset";
    stats_send(frame);
    stat_firm[16 * 2 + 6]++;
    stat_firm[16 * 2 + 1] -= 1500;
    wait (frame.started);
    #(6 * US);
    window = open_loss_window(4'b0100, now_ps(), WINDOW_LOSSY);
    output_window = open_loss_window(4'b1000, now_ps(), WINDOW_LOSSY_OUTPUT);
    control_resets(32'h1 << (8 + 2));
    #(2 * US);
    control_resets(0);
    wait (dut.port_rst[2] === 1'b0);
    #(10 * US);
    close_loss_window(window, now_ps());
    close_loss_window(output_window, now_ps());

    // A lost link on port 1 with three lookups waiting to send their decisions and a frame arriving
    note("port 1: link lost with three lookups holding their decisions and a 1,500-byte frame arriving");
    hold_decision_fifo(1, 1'b1);
    keys = {};
    for (int i = 0; i < 3; i++) begin
      keys.push_back(clean_key(i == 1));
      frame = key_frame(1, keys[i], 64, i);
      frame.note = "flushed by the link loss";
      stats_send(frame);
    end
    stat_firm[72] += 3;
    frame = make_frame(1, KIND_NON_IP, 0, 1500, '{0, 0}, 1'b0, -1);
    frame.note = "cut by the link loss";
    stats_send(frame);
    stat_firm[16 * 1 + 6]++;
    stat_firm[16 * 1 + 7]++;
    stat_firm[16 * 1 + 1] -= 1500;
    wait (frame.started);
    #(6 * US);
    window = open_loss_window(4'b0011, now_ps(), WINDOW_LOSSY);
    phy_link[1] = 1'b0;
    set_phy_link(1, 1'b0);
    wait (dut.port_rst[1] === 1'b1);
    #(US);
    hold_decision_fifo(1, 1'b0);

    // A keyed frame is discarded when it reaches the head, and its decision comes late
    note("port 1 down: frames for it arrive on port 0");
    for (int i = 0; i < 6; i++) begin
      frame = i % 2 == 0 ? key_frame(0, clean_key(i == 2), 64 + 16 * i, i % 3)
                         : make_frame(0, KIND_NON_IP, 0, 100, '{0, 0}, 1'b0, -1);
      frame.note = "for port 1 while it is down";
      stats_send(frame);
      stat_firm[16 * 1 + 13]++;
      if (frame.has_key)
        stat_firm[16 * 1 + 14]++;
    end
    while (send_queue[0].size() != 0)
      @(queues_moved);
    #(20 * US);
    phy_link[1] = 1'b1;
    set_phy_link(1, 1'b1);
    wait (dut.port_rst[1] === 1'b0);
    #(2 * US);
    close_loss_window(window, now_ps());
    traffic_all(TRAFFIC_ERRORS, 10);
    stats_settle();
    stats_snapshot("after the port resets");

    // A watchdog lapse
    note("watchdog period 20 us, not restarted");
    write_register(REG_WATCHDOG_PERIOD, 20);
    wait (bypass_a === 1'b1);
    stats_enforcing = 1'b0;
    stat_firm[65]++;
    #(5 * US);
    write_register(REG_WATCHDOG_PERIOD, 0);
    clear_faults(0);
    set_enforcement(1'b1);
    stats_snapshot("after the watchdog lapse");

    // A lookup-side reset: lookups more than 2 us before it must be counted, later ones may be lost
    note("lookup-side reset with four lookups in its last 2 us");
    traffic_all(TRAFFIC_ERRORS, 6);
    while (!(send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0
             && send_queue[3].size() == 0 && input_watch[0].size() == 0 && input_watch[1].size() == 0
             && input_watch[2].size() == 0 && input_watch[3].size() == 0))
      @(queues_moved);
    #(20 * US);
    held = {};
    stats_lookups_loose = 1'b1;
    for (int p = 0; p < 4; p++) begin
      frame = key_frame(p, p % 2 == 0 ? blocked_keys[30 + p] : clean_key(1'b0), 64, 2);
      frame.note = "looked up in the last 2 us before the lookup-side reset";
      held.push_back(frame);
      stats_send(frame);
    end
    stats_lookups_loose = 1'b0;
    foreach (held[i])
      wait (held[i].started);
    latest = held[0].t_key;
    foreach (held[i])
      if (held[i].t_key > latest)
        latest = held[i].t_key;
    while (now_ps() < latest + 400 * NS)
      #(10 * NS);
    stats_enforcing = 1'b0;
    control_resets(32'h1 << CONTROL_LOOKUP_RESET);
    wait (dut.lookup_rst === 1'b1);
    reset_at = now_ps();
    foreach (held[i])
      if (held[i].t_key + 2 * US < reset_at || held[i].t_key + 900 * NS > reset_at)
        fail($sformatf("%s: its key ended %0d ns before the reset, outside the arranged 0.9 to 2 us",
                       frame_text(held[i]), (reset_at - held[i].t_key) / NS));
    note($sformatf("lookup-side reset %0d ns after the last of the four keys", (reset_at - latest) / NS));
    #(US);
    control_resets(0);
    wait (dut.lookup_rst === 1'b0);
    #(2 * US);
    clear_faults(0);
    set_enforcement(1'b1);
    stats_settle();
    stats_snapshot("after the lookup-side reset");

    // Traffic after every reset
    note("error traffic after every reset");
    traffic_all(TRAFFIC_ERRORS, 20);
    stats_settle();
    read_register(REG_OP_COMPLETED, value);
    if (longint'(value) != stat_firm[66])
      fail($sformatf("OP_COMPLETED reads %0d, %0d operations were queued", value, stat_firm[66]));
    stats_snapshot("at the end");
    tx_watching = 1'b0;
    check_tables(1'b0, "after the statistics run");
  endtask

  // Frames that arrive in bypass, and frames waiting for their decisions when bypass starts
  task automatic bypass_released_readings(input string when);
    note($sformatf("BYPASS_RELEASED %s: %0d %0d %0d %0d", when, stat_last[11], stat_last[27], stat_last[43],
                   stat_last[59]));
  endtask

  task automatic test_bypass_arrivals;
    Frame frame;
    int window;
    logic [31:0] value;
    require_lookup();
    require_sram_controller();
    stats_bypass_from = now_ps();
    side_watching = 1'b1;
    fork
      watch_tx();
    join_none
    stats_filter_parity_start = shun_model_filter_parity_errors(model);
    stats_entry_parity_start = shun_model_entry_parity_errors(model);
    read_register(REG_STATUS, value);
    if (!value[STATUS_BYPASS])
      fail($sformatf("STATUS reads %08h after bring-up without ENFORCE_ON, expected bypass", value));
    stats_enforcing = 1'b0;
    stats_snapshot("after bring-up");

    // Bypass since configuration
    note("bypass since configuration: runts of 1 to 63 bytes and runs of 64-byte frames with 8-byte gaps");
    traffic_all(TRAFFIC_BYPASS_ARRIVALS, 12);
    stats_settle();
    stats_snapshot("after the traffic in bypass since configuration");
    bypass_released_readings("after the traffic in bypass since configuration");

    // Three frames a port held without decisions when bypass starts
    set_enforcement(1'b1);
    note("lookup requests held, three keyed frames on each port, then ENFORCE_OFF");
    window = open_loss_window(4'b1111, now_ps(), WINDOW_SLOW);
    hold_requests(1'b1);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++) begin
        if (i == 2)
          frame = make_frame(p, KIND_IPV4, 0, 40, clean_key(1'b0), 1'b0, -1);
        else
          frame = key_frame(p, i == 0 ? blocked_keys[20 + p] : clean_key(p % 2 == 1), 64 + 32 * i, i);
        send_held_across_bypass(frame, i == 0);
      end
    wait_queues_taken();
    #(3 * US);

    // Send into bypass at once, and let the held decisions come late in the middle of it
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
    wait (bypass_a === 1'b1);
    stats_enforcing = 1'b0;
    note("ENFORCE_OFF: runts and 64-byte runs from the start of bypass, the held requests released 2 us later");
    fork
      begin
        #(2 * US);
        hold_requests(1'b0);
      end
    join_none
    traffic_all(TRAFFIC_BYPASS_ARRIVALS, 12);
    close_loss_window(window, now_ps());
    stats_settle();
    stats_snapshot("at the end");
    bypass_released_readings("at the end");
  endtask

  // Frames without a key across ENFORCE_OFF
  // Each port's latest frames are kept, so that every bypass edge can be placed against the end
  // of the last frame that each port received before it.
  Frame keyless_recent[4][$];
  bit keyless_stop = 1'b0;
  int keyless_running = 0;
  int keyless_since[4];
  int keyless_length[4];
  int keyless_bins[9];
  int keyless_near;

  task automatic keyless_traffic(input int port);
    Frame frame;
    keyless_running++;
    while (!keyless_stop) begin
      frame = keyless_frame(port);
      keyless_recent[port].push_back(frame);
      if (keyless_recent[port].size() > 16)
        void'(keyless_recent[port].pop_front());
      stats_send(frame);
    end
    keyless_running--;
  endtask

  task automatic start_keyless;
    keyless_stop = 1'b0;
    fork
      keyless_traffic(0);
      keyless_traffic(1);
      keyless_traffic(2);
      keyless_traffic(3);
    join_none
    #(NS);
  endtask

  task automatic stop_keyless;
    keyless_stop = 1'b1;
    wait (keyless_running == 0);
    keyless_stop = 1'b0;
  endtask

  // Set a far end's receive clock period offset and its wander, both in ppb
  function automatic void set_far_end(input int p, input int center_ppb, input int swing_ppb);
    case (p)
      0: begin
        port[0].phy.center_ppb = center_ppb;
        port[0].phy.swing_ppb = swing_ppb;
        port[0].phy.offset_ppb = center_ppb;
      end
      1: begin
        port[1].phy.center_ppb = center_ppb;
        port[1].phy.swing_ppb = swing_ppb;
        port[1].phy.offset_ppb = center_ppb;
      end
      2: begin
        port[2].phy.center_ppb = center_ppb;
        port[2].phy.swing_ppb = swing_ppb;
        port[2].phy.offset_ppb = center_ppb;
      end
      default: begin
        port[3].phy.center_ppb = center_ppb;
        port[3].phy.swing_ppb = swing_ppb;
        port[3].phy.offset_ppb = center_ppb;
      end
    endcase
  endfunction

  task automatic wait_frame_start(input int p);
    case (p)
      0: @(posedge rgmii_rx_ctl[0]);
      1: @(posedge rgmii_rx_ctl[1]);
      2: @(posedge rgmii_rx_ctl[2]);
      default: @(posedge rgmii_rx_ctl[3]);
    endcase
  endtask

  // Place a bypass edge against the last whole frame of each port, and tally it in 100 ns bins
  function automatic string place_edge(input longint unsigned at);
    longint unsigned frame_end;
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      keyless_since[p] = -1;
      keyless_length[p] = 0;
      foreach (keyless_recent[p][i])
        if (keyless_recent[p][i].started) begin
          frame_end = keyless_recent[p][i].t_in + longint'(8 + keyless_recent[p][i].bytes.size()) * 8 * NS;
          if (frame_end <= at) begin
            keyless_since[p] = int'((at - frame_end) / NS);
            keyless_length[p] = keyless_recent[p][i].bytes.size();
          end
        end
      if (keyless_since[p] >= 0)
        keyless_bins[keyless_since[p] >= 800 ? 8 : keyless_since[p] / 100]++;
      if (keyless_since[p] >= 0 && keyless_since[p] < 300 && keyless_length[p] < MIN_FRAME_BYTES)
        keyless_near++;
      text = {text, $sformatf("%s%0d ns (%0d bytes)", p == 0 ? "" : ", ", keyless_since[p], keyless_length[p])};
    end
    return text;
  endfunction

  task automatic test_bypass_keyless;
    Frame frame;
    int rounds;
    int window;
    int counted;
    longint unsigned phase;
    longint unsigned bypass_at;
    longint unsigned start;
    longint unsigned value;
    longint unsigned released_before[4];
    longint unsigned released[4];
    longint unsigned rises[4];
    longint unsigned entries_before;
    longint unsigned lookups_before;
    longint unsigned held_count;
    int behind[4];
    int near_needed;
    string edge_text;
    require_lookup();
    require_sram_controller();
    long_frames = 1'b0;
    if (!$value$plusargs("keyless_rounds=%d", rounds))
      rounds = 32;
    if (rounds < 16)
      fail($sformatf("%0d rounds asked for, fewer than the 16 that the test needs", rounds));
    stats_bypass_from = now_ps();
    side_watching = 1'b1;
    fork
      watch_tx();
    join_none
    stats_filter_parity_start = shun_model_filter_parity_errors(model);
    stats_entry_parity_start = shun_model_entry_parity_errors(model);
    stats_snapshot("after bring-up");

    // Far ends within 100 ppm of the oscillator, two of them wandering across it
    set_far_end(0, osc_ppb - 90_000, 10_000);
    set_far_end(1, osc_ppb + 90_000, 10_000);
    set_far_end(2, osc_ppb - 30_000, 60_000);
    set_far_end(3, osc_ppb + 40_000, 50_000);
    note("far ends against the oscillator: port 0 80 to 100 ppm fast, port 1 80 to 100 ppm slow, port 2 90 ppm fast to 30 ppm slow, port 3 10 ppm fast to 90 ppm slow");

    // ENFORCE_OFF and ENFORCE_ON rounds during keyless traffic
    note($sformatf("keyless traffic with 12-byte gaps on every port (64-byte LLDP frames and IPv4 runts of 14 to 29 bytes), %0d rounds of ENFORCE_OFF for 4 us",
                   rounds));
    entries_before = stat_last[64];
    lookups_before = stat_last[67];
    for (int p = 0; p < 4; p++) begin
      released_before[p] = stat_last[16 * p + 11];
      released[p] = released_before[p];
    end
    keyless_bins = '{default: 0};
    keyless_near = 0;
    counted = 0;
    start_keyless();
    #(5 * US);
    for (int round = 0; round < rounds; round++) begin
      // Spread the write over 700 ns after a frame start, one slice a round
      phase = (longint'(round) * 700_000 + longint'($urandom_range(0, 699_999))) / longint'(rounds);
      wait_frame_start(round % 4);
      #(phase);
      write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
      wait (bypass_a === 1'b1);
      bypass_at = now_ps();
      stats_enforcing = 1'b0;
      edge_text = place_edge(bypass_at);
      #(4 * US);

      write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_ON);
      start = now_ps();
      while (bypass_a !== 1'b0 && now_ps() < start + 10 * US)
        #(100 * NS);
      if (bypass_a !== 1'b0) begin
        fail($sformatf("round %0d: bypass did not end within 10 us of ENFORCE_ON", round));
        enable_enforcement();
      end
      stats_enforcing = 1'b1;
      #(2 * US);

      // Read the four counters to tie each count to its edge
      for (int p = 0; p < 4; p++) begin
        read_statistic(16 * p + 11, value);
        rises[p] = value - released[p];
        released[p] = value;
      end
      if (rises[0] + rises[1] + rises[2] + rises[3] != 0)
        counted++;
      note($sformatf("round %0d: ENFORCE_OFF %0d ns after a frame start on port %0d, bypass at %0d ns; last frames on ports 0 to 3 ended %s before it; BYPASS_RELEASED rose by %0d %0d %0d %0d",
                     round, phase / NS, round % 4, bypass_at / NS, edge_text, rises[0], rises[1], rises[2],
                     rises[3]));
    end
    stop_keyless();
    stats_settle();
    note($sformatf("bypass edges after the end of a port's last frame, in 100 ns bins from 0 to 800 ns and beyond: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                   keyless_bins[0], keyless_bins[1], keyless_bins[2], keyless_bins[3], keyless_bins[4],
                   keyless_bins[5], keyless_bins[6], keyless_bins[7], keyless_bins[8]));

    // Require edges just after runts, where a local decision comes last
    note($sformatf("%0d of %0d port edges came 0 to 300 ns after the end of a runt", keyless_near, 4 * rounds));
    near_needed = skewed("keyless_near") ? 4 * rounds + 1 : 8;
    if (keyless_near < near_needed)
      fail($sformatf("only %0d port edges came within 300 ns of the end of a runt, fewer than the %0d that the test needs",
                     keyless_near, near_needed));
    stats_snapshot("after the keyless rounds");
    bypass_released_readings("after the keyless rounds");
    for (int p = 0; p < 4; p++)
      rises[p] = stat_last[16 * p + 11] - released_before[p];
    if (rises[0] + rises[1] + rises[2] + rises[3] != 0)
      fail($sformatf("BYPASS_RELEASED rose by %0d %0d %0d %0d over %0d ENFORCE_OFF writes with only keyless frames, in %0d rounds; expected 0 on every port",
                     rises[0], rises[1], rises[2], rises[3], rounds, counted));
    if (stat_last[67] - lookups_before != longint'(skewed("keyless_lookups")))
      fail($sformatf("LOOKUPS rose by %0d with only keyless frames, expected %0d", stat_last[67] - lookups_before,
                     skewed("keyless_lookups")));
    if (stat_last[64] - entries_before != longint'(rounds) + longint'(skewed("keyless_entries")))
      fail($sformatf("BYPASS_ENTRIES rose by %0d over %0d ENFORCE_OFF writes, expected %0d", stat_last[64] - entries_before,
                     rounds, rounds + int'(skewed("keyless_entries"))));
    note($sformatf("after %0d rounds: BYPASS_ENTRIES rose by %0d, LOOKUPS by %0d", rounds,
                   stat_last[64] - entries_before, stat_last[67] - lookups_before));

    // Keyed frames held for their decisions, keyless frames behind them and arriving at the edge
    note("lookup requests held, a blocked and a clean keyed frame on each port, each with a keyless frame behind it, then ENFORCE_OFF during keyless traffic");
    for (int p = 0; p < 4; p++)
      released_before[p] = stat_last[16 * p + 11];
    window = open_loss_window(4'b1111, now_ps(), WINDOW_SLOW);
    hold_requests(1'b1);
    for (int p = 0; p < 4; p++) begin
      keyless_recent[p] = {};
      frame = key_frame(p, blocked_keys[20 + p], 64, 0);
      send_held_across_bypass(frame, 1'b1);
      frame = keyless_frame(p);
      keyless_recent[p].push_back(frame);
      stats_send(frame);
      frame = key_frame(p, clean_key(p % 2 == 1), 96, 1);
      send_held_across_bypass(frame, 1'b0);
      frame = keyless_frame(p);
      keyless_recent[p].push_back(frame);
      stats_send(frame);
    end
    wait_queues_taken();
    #(3 * US);
    start_keyless();
    #(longint'($urandom_range(0, 700)) * NS);
    write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
    wait (bypass_a === 1'b1);
    bypass_at = now_ps();
    stats_enforcing = 1'b0;
    stop_keyless();
    edge_text = place_edge(bypass_at);

    // Count the keyless frames queued behind the held ones when bypass started
    for (int p = 0; p < 4; p++) begin
      behind[p] = 0;
      foreach (keyless_recent[p][i])
        if (keyless_recent[p][i].started
            && keyless_recent[p][i].t_in + longint'(8 + keyless_recent[p][i].bytes.size()) * 8 * NS <= bypass_at)
          behind[p]++;
    end
    note($sformatf("bypass at %0d ns with %0d %0d %0d %0d keyless frames in from ports 0 to 3; last frames ended %s before it; held requests released 2 us later",
                   bypass_at / NS, behind[0], behind[1], behind[2], behind[3], edge_text));
    #(2 * US);
    hold_requests(1'b0);

    // Judge every frame before the window closes, because the frames queued behind the held ones
    // leave more than 2 us after they came in
    stats_settle();
    close_loss_window(window, now_ps());
    stats_snapshot("at the end");
    bypass_released_readings("at the end");
    for (int p = 0; p < 4; p++)
      rises[p] = stat_last[16 * p + 11] - released_before[p];
    held_count = 2 + longint'(skewed("keyless_held"));
    if (rises[0] != held_count || rises[1] != held_count || rises[2] != held_count || rises[3] != held_count)
      fail($sformatf("BYPASS_RELEASED rose by %0d %0d %0d %0d across the held frames, expected %0d on every port",
                     rises[0], rises[1], rises[2], rises[3], held_count));
    tx_watching = 1'b0;
  endtask
`endif

  // Registers test
  typedef struct {
    logic [15:0] address;
    string name;
    logic [31:0] value;
    logic [31:0] mask;
  } register_expect_t;

  logic [3:0] mdio_driving;
  longint unsigned last_sclk_rise = 0;
  int mdio_contention = 0;

  always @(posedge qspi_sclk)
    last_sclk_rise = now_ps();

`ifndef TOP_TB_NETLIST
  // The device must have released MDIO whenever a PHY drives it
  assign mdio_driving = {port[3].management.drive, port[2].management.drive, port[1].management.drive,
                         port[0].management.drive};

  always @(posedge osc_clk)
    if (dut.mdio_oe === 1'b1 && mdio_driving != 0)
      mdio_contention++;
`endif

  function automatic int mdio_frames(input int p);
    case (p)
      0: return port[0].management.frames_seen;
      1: return port[1].management.frames_seen;
      2: return port[2].management.frames_seen;
      default: return port[3].management.frames_seen;
    endcase
  endfunction

  function automatic logic [63:0] mdio_last_frame(input int p);
    case (p)
      0: return port[0].management.last_frame;
      1: return port[1].management.last_frame;
      2: return port[2].management.last_frame;
      default: return port[3].management.last_frame;
    endcase
  endfunction

  function automatic logic [15:0] mdio_register(input int p, input int r);
    case (p)
      0: return port[0].management.registers[r];
      1: return port[1].management.registers[r];
      2: return port[2].management.registers[r];
      default: return port[3].management.registers[r];
    endcase
  endfunction

  // Register checks, run by one process so that each call site stays small
  class RegisterCheck;
    logic [15:0] address;
    string name;
    logic [31:0] wanted;
    logic [31:0] mask;
    string when;
    bit done;
  endclass

  RegisterCheck register_checks[$];
  event register_checked;

  initial begin : register_checker
    RegisterCheck check;
    logic [31:0] value;
    forever begin
      @(posedge osc_clk);
      while (register_checks.size() != 0) begin
        check = register_checks.pop_front();
        read_register(check.address, value);
        if ((value & check.mask) !== (check.wanted & check.mask))
          fail($sformatf("%s %s reads %08h, expected %08h (bits %08h)", check.name, check.when, value, check.wanted,
                         check.mask));
        check.done = 1'b1;
        -> register_checked;
      end
    end
  end

  task automatic expect_register(input logic [15:0] address, input string name, input logic [31:0] wanted,
                                 input logic [31:0] mask, input string when);
    RegisterCheck check;
    check = new;
    check.address = address;
    check.name = name;
    check.wanted = wanted;
    check.mask = mask;
    check.when = when;
    register_checks.push_back(check);
    while (!check.done)
      @(register_checked);
  endtask

  // Set a statistics counter in its block RAM
  // A write can be lost to a visit of the counter scanner that fetched the old
  // value just before, so the value is read back and written again if needed.
  task automatic set_counter(input int index, input logic [63:0] value);
    logic [31:0] words[$];
    for (int attempt = 0; attempt < 4; attempt++) begin
`ifndef TOP_TB_NETLIST
      dut.host.statistics.counters[index] = value;
`endif
      #(2 * US);
      read_words(16'h1000 + 16'(8 * index), 2, words);
      if ({words[1], words[0]} == value)
        return;
    end
    fail($sformatf("counter %0d could not be set to %016h", index, value));
  endtask

  // Wait for host_irq_n to settle and compare it
  task automatic expect_irq(input bit asserted, input string what);
    bit wanted;
    wanted = asserted ^ skewed("irq");
    #(200 * NS);
    if ((host_irq_n === 1'b0) != wanted)
      fail($sformatf("host_irq_n is %b %s, expected %s", host_irq_n, what, wanted ? "low" : "high"));
  endtask

  // Queue an operation that the host port completes itself, with a TTL of 0
  task automatic queue_local(output int tag);
    queue_operation(OP_INSERT, clean_key(1'b0), 0, tag);
  endtask

  // Run one MDIO frame and wait for BUSY to clear; returns the time from the write to idle
  task automatic mdio_frame(input logic [1:0] op, input int phy, input int register, input logic [15:0] data,
                            output longint unsigned took);
    logic [31:0] value;
    longint unsigned start;
    write_register(REG_MDIO_COMMAND, {4'b0, op, 5'(phy), 5'(register), data});
    start = last_sclk_rise;
    read_register(REG_MDIO_STATUS, value);
    if (!value[31])
      fail($sformatf("MDIO_STATUS reads %08h right after MDIO_COMMAND, BUSY is 0", value));
    do
      read_register(REG_MDIO_STATUS, value);
    while (value[31] && now_ps() < start + 100 * US);
    took = now_ps() - start;
    if (value[31])
      fail("MDIO_STATUS.BUSY did not clear within 100 us");
  endtask

  function automatic logic [63:0] mdio_expected(input logic [1:0] op, input int phy, input int register,
                                                input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, op, 5'(phy), 5'(register), 2'b10, data};
  endfunction

`ifndef TOP_TB_NETLIST
  task automatic test_registers;
    register_expect_t resets[$];
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] held_value;
    longint unsigned stamp_before;
    longint unsigned stamp_time;
    longint unsigned reset_end;
    longint unsigned took;
    longint unsigned start;
    longint unsigned lapse;
    int tag;
    int tags[$];
    int status;
    int detail;
    int accepted;
    bit valid;
    key_t key;
    logic [15:0] unlisted[$];
    logic [15:0] read_only[$];
    logic [31:0] patterns[5];
    require_lookup();
    require_sram_controller();

    // Leave state behind in the registers, then reset the device
    note("registers written away from their reset values, then host_reset_n");
    write_register(REG_SCRATCH, 32'hDEAD_BEEF);
    write_register(REG_IRQ_ENABLE, 32'hF);
    write_register(REG_PHY_CONTROL, 32'h3);
    write_register(REG_WATCHDOG_PERIOD, 32'h0012_3456);
    write_words(REG_OP_KEY_LOW, {32'h1111_1111, 32'h2222_2222, 32'h8000_0033});
    queue_local(tag);
    #(2 * US);
    read_register(REG_TIMESTAMP_LOW, value);
    stamp_before = longint'(value);
    stamp_time = now_ps();
    host_reset_n = 1'b0;
    #(US);
    if (phy_reset_n !== 4'b0000)
      fail($sformatf("phy_reset_n reads %b during the device reset", phy_reset_n));
    #(US);
    host_reset_n = 1'b1;
    wait (dut.core_rst === 1'b0);
    reset_end = now_ps();
    host_expected = {};
    local_status.delete();
    #(2 * US);

    // Reset values
    note("reset values");
    resets.push_back('{16'h0000, "ID", 32'h5348_554E, '1});
    resets.push_back('{16'h0004, "VERSION", 32'h0001_0000, '1});
    resets.push_back('{16'h0008, "SCRATCH", 32'h0 ^ 32'(skewed("reset_value")), '1});
    resets.push_back('{16'h000C, "CONTROL", 32'h0, '1});
    resets.push_back('{16'h0010, "STATUS", 32'h0000_2FF3, '1});
    resets.push_back('{16'h0014, "FAULT", 32'h0000_0110, 32'hFFFF_FFFE});
    resets.push_back('{16'h0018, "IRQ_ENABLE", 32'h0, '1});
    resets.push_back('{16'h001C, "IRQ_STATUS", 32'hE, '1});
    resets.push_back('{16'h0020, "WATCHDOG_PERIOD", 32'd1_000_000, '1});
    resets.push_back('{16'h0028, "CURRENT_SECOND", 32'(second_now), '1});
    resets.push_back('{16'h0030, "TIMESTAMP_HIGH", 32'h0, '1});
    resets.push_back('{16'h0034, "PHY_CONTROL", 32'h0, '1});
    resets.push_back('{16'h0038, "MDIO_COMMAND", 32'h0, '1});
    resets.push_back('{16'h003C, "MDIO_STATUS", 32'h0, '1});
    resets.push_back('{16'h0040, "OP_KEY_LOW", 32'h0, '1});
    resets.push_back('{16'h0044, "OP_KEY_HIGH", 32'h0, '1});
    resets.push_back('{16'h0048, "OP_KEY_TTL", 32'h0, '1});
    resets.push_back('{16'h004C, "OP_COMMAND", 32'h0, '1});
    resets.push_back('{16'h0050, "OP_SPACE", 32'd16, '1});
    resets.push_back('{16'h0054, "OP_ISSUED", 32'h0, '1});
    resets.push_back('{16'h0058, "OP_COMPLETED", 32'h0, '1});
    resets.push_back('{16'h005C, "OP_DROPPED", 32'h0, '1});
    resets.push_back('{16'h0060, "STATUS_HEAD", 32'h0, '1});
    resets.push_back('{16'h0064, "STATUS_DETAIL", 32'h0, '1});
    resets.push_back('{16'h0068, "STATUS_LEVEL", 32'h0, '1});
    foreach (resets[i])
      expect_register(resets[i].address, resets[i].name, resets[i].value, resets[i].mask, "after the device reset");
    read_register(REG_WATCHDOG_KICK, value);
    if (value > 1_000_000 || value + 2 < 1_000_000 - (now_ps() - reset_end) / US || value[31:24] != 0)
      fail($sformatf("WATCHDOG_KICK reads %0d %0d us after the device reset, expected 1,000,000 less the time since",
                     value, (now_ps() - reset_end) / US));
    read_register(REG_TIMESTAMP_LOW, value);
    if (longint'(value) < stamp_before + (now_ps() - stamp_time) / (8 * NS) - 1000
        || longint'(value) > stamp_before + (now_ps() - stamp_time) / (8 * NS) + 1000)
      fail($sformatf("TIMESTAMP_LOW reads %08h, %0d us after %08h: the device reset must not restart it", value,
                     (now_ps() - stamp_time) / US, stamp_before));
    read_words(REG_STAT_BASE, 2 * STAT_TOTAL, words);
    foreach (words[i])
      if (words[i] != 0)
        fail($sformatf("STAT_%s[%0d] reads %08h after the device reset", i % 2 == 0 ? "LOW" : "HIGH", i / 2,
                       words[i]));

    // Read and write access by type
    note("read-back of RW registers, RO and reserved bits, unlisted addresses");
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h0};
    foreach (patterns[i]) begin
      write_register(REG_SCRATCH, patterns[i]);
      expect_register(REG_SCRATCH, "SCRATCH", patterns[i], '1, "after a write");
    end
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, "IRQ_ENABLE", 32'hF, '1, "after writing all ones");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_PHY_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_PHY_CONTROL, "PHY_CONTROL", 32'hF, '1, "after writing all ones");
    if (phy_reset_n !== 4'b0000)
      fail($sformatf("phy_reset_n reads %b with PHY_CONTROL 0xF", phy_reset_n));
    write_register(REG_PHY_CONTROL, 32'h5);
    #(100 * NS);
    if (phy_reset_n !== 4'b1010)
      fail($sformatf("phy_reset_n reads %b with PHY_CONTROL 0x5", phy_reset_n));
    write_register(REG_PHY_CONTROL, 32'h0);
    #(100 * NS);
    if (phy_reset_n !== 4'b1111)
      fail($sformatf("phy_reset_n reads %b with PHY_CONTROL 0", phy_reset_n));
    write_register(REG_OP_KEY_LOW, 32'hFFFF_FFFF);
    write_register(REG_OP_KEY_HIGH, 32'hFFFF_FFFF);
    write_register(REG_OP_KEY_TTL, 32'hFFFF_FFFF);
    expect_register(REG_OP_KEY_LOW, "OP_KEY_LOW", 32'hFFFF_FFFF, '1, "after writing all ones");
    expect_register(REG_OP_KEY_HIGH, "OP_KEY_HIGH", 32'hFFFF_FFFF, '1, "after writing all ones");
    expect_register(REG_OP_KEY_TTL, "OP_KEY_TTL", 32'h80FF_FFFF, '1, "after writing all ones");
    write_words(REG_OP_KEY_LOW, {32'h0, 32'h0, 32'h0});
    expect_register(REG_OP_KEY_TTL, "OP_KEY_TTL", 32'h0, '1, "after writing 0");

    // A write of OP_COMMAND queues an operation; opcode 15 is completed by the host port
    write_register(REG_OP_COMMAND, 32'hFFFF_FFFF);
    host_expected.push_back(16'hFFFF);
    local_status[16'hFFFF] = ST_BAD_OPCODE;
    expect_register(REG_OP_COMMAND, "OP_COMMAND", 32'h000F_FFFF, '1, "after writing all ones");
    pop_completion(valid, tag, status, detail);
    if (!valid || tag != 16'hFFFF || status != ST_BAD_OPCODE || detail != 0)
      fail($sformatf("OP_COMMAND 0xFFFFFFFF completed valid %0d tag %0d status %0d detail %0d, expected BAD_OPCODE for tag 65535 with detail 0",
                     valid, tag, status, detail));
    write_register(REG_OP_COMMAND, 32'h0);
    host_expected.push_back(0);
    local_status[0] = ST_BAD_OPCODE;
    pop_completion(valid, tag, status, detail);
    write_words(REG_OP_KEY_LOW, {32'h0, 32'h0, 32'h0});

    // RO registers ignore writes
    read_only = {16'h0000, 16'h0004, 16'h0014, 16'h001C, 16'h0028, 16'h0030, 16'h003C, 16'h0050, 16'h0054,
                 16'h0058, 16'h005C, 16'h0064, 16'h0068, 16'h1000 + 16'(8 * 66), 16'h1004 + 16'(8 * 66)};
    foreach (read_only[i]) begin
      read_register(read_only[i], held_value);
      write_register(read_only[i], 32'hFFFF_FFFF ^ held_value);
      read_register(read_only[i], value);
      if (value != held_value)
        fail($sformatf("read-only register %04h changed from %08h to %08h on a write", read_only[i], held_value, value));
    end
    write_register(REG_STATUS_HEAD, 32'hFFFF_FFFF);
    expect_register(REG_STATUS_LEVEL, "STATUS_LEVEL", 32'h0, '1, "after a write of STATUS_HEAD");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, "STATUS", 32'h0000_2FF3, '1, "after a write of all ones");

    // Unlisted addresses read 0 and ignore writes
    unlisted = {16'h006C, 16'h008C, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h12D0, 16'h12D4, 16'h13FC,
                16'h2000, 16'h4008, 16'h8034, 16'hC00C, 16'hFFFC};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      read_register(unlisted[i], value);
      if (value != 32'(skewed("unlisted")))
        fail($sformatf("unlisted address %04h reads %08h after a write", unlisted[i], value));
    end
    expect_register(REG_SCRATCH, "SCRATCH", 32'h0, '1, "after writes of unlisted addresses");
    expect_register(REG_CONTROL, "CONTROL", 32'h0, '1, "after writes of unlisted addresses");
    expect_register(REG_PHY_CONTROL, "PHY_CONTROL", 32'h0, '1, "after writes of unlisted addresses");

    // Address bits 1:0, bursts and the wrap from 0xFFFC
    for (int offset = 1; offset < 4; offset++)
      expect_register(16'(offset), "ID", ID_VALUE, '1, $sformatf("at byte address %0d", offset));
    write_register(16'h000B, 32'h0BAD_F00D);
    expect_register(REG_SCRATCH, "SCRATCH", 32'h0BAD_F00D, '1, "after a write to 0x000B");
    read_words(16'hFFFC, 2, words);
    if (words[0] != 0 || words[1] != ID_VALUE)
      fail($sformatf("a burst from 0xFFFC reads %08h %08h, expected 0 and the ID", words[0], words[1]));
    read_words(16'h0000, 3, words);
    if (words[0] != ID_VALUE || words[1] != 32'h0001_0000 || words[2] != 32'h0BAD_F00D)
      fail($sformatf("a burst from 0 reads %08h %08h %08h", words[0], words[1], words[2]));
    write_words(REG_SCRATCH, {32'h1357_9BDF, 32'h0});
    expect_register(REG_SCRATCH, "SCRATCH", 32'h1357_9BDF, '1, "after a burst write");

    // TIMESTAMP capture: the high half is taken by a read of the low half that the host sampled whole
    note("TIMESTAMP capture across a carry into the high half");
    // Deposit between core_clk edges, where the counter's own update cannot overwrite it
    @(negedge dut.core_clk);
    dut.time_counters.cycle_count = 64'h0000_0002_FFFF_F000;
    read_register(REG_TIMESTAMP_LOW, value);
    if (value < 32'hFFFF_F000)
      fail($sformatf("TIMESTAMP_LOW reads %08h after the counter was set to 0x2_FFFF_F000", value));
    expect_register(REG_TIMESTAMP_HIGH, "TIMESTAMP_HIGH", 32'h2, '1, "after a read of TIMESTAMP_LOW at 0x2_FFFF_Fxxx");
    #(40 * US);
    expect_register(REG_TIMESTAMP_HIGH, "TIMESTAMP_HIGH", 32'h2, '1, "after the counter passed 0x3_0000_0000 unread");
    cut_read(REG_TIMESTAMP_LOW, 5);
    expect_register(REG_TIMESTAMP_HIGH, "TIMESTAMP_HIGH", 32'h2, '1, "after a read of TIMESTAMP_LOW cut after five nibbles");
    read_words(REG_TIMESTAMP_LOW, 2, words);
    if (words[1] != 32'h3 + 32'(skewed("capture")) || words[0] > 32'h0010_0000)
      fail($sformatf("a burst of TIMESTAMP_LOW and HIGH reads %08h %08h, expected the high half 3", words[0],
                     words[1]));

    // Statistics capture, carry and wrap
    note("STAT capture, carry and wrap");
    set_counter(53, 64'h0000_0007_FFFF_FFFE);
    set_counter(45, 64'h0000_0009_0000_0003);
    read_register(16'h1000 + 16'(8 * 53), value);
    if (value != 32'hFFFF_FFFE)
      fail($sformatf("STAT_LOW[53] reads %08h after the counter was set to 0x7_FFFF_FFFE", value));
    expect_register(16'h1004 + 16'(8 * 53), "STAT_HIGH[53]", 32'h7, '1, "after STAT_LOW[53]");
    expect_register(16'h1004 + 16'(8 * 45), "STAT_HIGH[45]", 32'h7, '1, "after STAT_LOW[53]");
    expect_register(16'h1000 + 16'(8 * 45), "STAT_LOW[45]", 32'h3, '1, "after the counter was set");
    expect_register(16'h1004 + 16'(8 * 53), "STAT_HIGH[53]", 32'h9, '1, "after STAT_LOW[45]");
    cut_read(16'h1000 + 16'(8 * 53), 7);
    expect_register(16'h1004 + 16'(8 * 53), "STAT_HIGH[53]", 32'h9, '1,
                    "after a read of STAT_LOW[53] cut after seven nibbles");
    read_words(16'h1000 + 16'(8 * 53), 2, words);
    if (words[0] != 32'hFFFF_FFFE || words[1] != 32'h7 + 32'(skewed("capture")))
      fail($sformatf("a burst of STAT_LOW[53] and STAT_HIGH[53] reads %08h %08h", words[0], words[1]));
    set_counter(66, 64'h0000_0004_FFFF_FFFF);
    queue_local(tag);
    pop_completion(valid, tag, status, detail);
    #(2 * US);
    read_words(16'h1000 + 16'(8 * 66), 2, words);
    if ({words[1], words[0]} != 64'h0000_0005_0000_0000 + 64'(skewed("wrap")))
      fail($sformatf("COMPLETIONS reads %08h_%08h after one completion from 0x4_FFFF_FFFF", words[1], words[0]));
    set_counter(66, 64'hFFFF_FFFF_FFFF_FFFF);
    queue_local(tag);
    pop_completion(valid, tag, status, detail);
    #(2 * US);
    read_words(16'h1000 + 16'(8 * 66), 2, words);
    if ({words[1], words[0]} != 64'(skewed("wrap")))
      fail($sformatf("COMPLETIONS reads %08h_%08h after one completion from 2^64 - 1, expected the wrap to 0",
                     words[1], words[0]));

    // CONTROL: enforcement, fault clear and the reset fields
    note("CONTROL: ENFORCE_ON with faults, ENFORCE_ON with ENFORCE_OFF and with FAULT_CLEAR, reset fields");
    write_register(REG_CONTROL, 32'h1);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON with FAULT.DOMAIN_RESET set");
    write_register(REG_CONTROL, 32'h5);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON written with FAULT_CLEAR");
    expect_register(REG_FAULT, "FAULT", 32'h100, 32'h11F, "after FAULT_CLEAR: REBUILD_NEEDED stays");
    write_register(REG_CONTROL, 32'h1);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON with only REBUILD_NEEDED set");
    @(negedge dut.core_clk);
    if (!deposit("host_port", "rebuild_needed", 0))
      fail("cannot deposit host_port.rebuild_needed");
    write_register(REG_CONTROL, 32'h3);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON written with ENFORCE_OFF");
    write_register(REG_CONTROL, 32'h1);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h0, 32'h3, "after ENFORCE_ON with no fault");
    if (bypass_a !== 1'b0 || bypass_b !== 1'b0)
      fail("the bypass pins stay high after ENFORCE_ON");
    write_register(REG_CONTROL, 32'h3);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON and ENFORCE_OFF while enforcing");
    write_register(REG_CONTROL, 32'hFFFF_C0F8 | 32'h0000_0100);
    expect_register(REG_CONTROL, "CONTROL", 32'h0000_0100, '1, "after a write with the reserved bits set");
    write_register(REG_CONTROL, 32'h0000_0207);
    expect_register(REG_CONTROL, "CONTROL", 32'h0000_0200, '1, "after a write with the W1 bits set");
    write_register(REG_CONTROL, 32'h4);
    expect_register(REG_CONTROL, "CONTROL", 32'h0, '1, "after a FAULT_CLEAR write without reset fields");
    write_register(REG_CONTROL, 32'h0000_3000);
    expect_register(REG_CONTROL, "CONTROL", 32'h0000_3000, '1, "with LOOKUP_RESET and SRAM_RESET");
    expect_register(REG_FAULT, "FAULT", 32'h110, 32'h11F, "during LOOKUP_RESET and SRAM_RESET");
    write_register(REG_CONTROL, 32'h0);
    #(2 * US);
    clear_faults(0);
    expect_register(REG_FAULT, "FAULT", 32'h100, 32'h11F, "after FAULT_CLEAR: REBUILD_NEEDED stays");
    write_register(REG_CONTROL, 32'h1);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON with REBUILD_NEEDED set");

    // STATUS link bits from the pins and from the in-band status
    note("STATUS.LINK_UP and INBAND_LINK");
    phy_link[2] = 1'b0;
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h0000_0BB0, 32'h0000_0FF0, "with phy_link[2] low");
    phy_link[2] = 1'b1;
    set_phy_link(3, 1'b0);
    #(3 * US);
    expect_register(REG_STATUS, "STATUS", 32'h0000_07F0, 32'h0000_0FF0, "with PHY 3 reporting link down in band");
    set_phy_link(3, 1'b1);
    #(3 * US);
    expect_register(REG_STATUS, "STATUS", 32'h0000_0FF0, 32'h0000_0FF0, "with every link up");

    // Interrupt causes, one enable at a time
    note("IRQ_STATUS and host_irq_n for each cause");
    clear_faults(0);
    expect_register(REG_IRQ_STATUS, "IRQ_STATUS", 32'hC, '1, "with no completion, no fault, no operation and no MDIO frame");
    expect_irq(1'b0, "with IRQ_ENABLE 0");
    write_register(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "with STATUS_READY enabled and the status FIFO empty");
    queue_local(tag);
    #(2 * US);
    expect_register(REG_IRQ_STATUS, "IRQ_STATUS", 32'h1, 32'h1, "with a completion waiting");
    expect_irq(1'b1, "with STATUS_READY enabled and a completion waiting");
    pop_completion(valid, tag, status, detail);
    expect_irq(1'b0, "after the completion was taken");
    write_register(REG_IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "with FAULT enabled and no fault");
    control_resets(32'h1 << CONTROL_LOOKUP_RESET);
    control_resets(0);
    expect_irq(1'b1, "with FAULT enabled after a lookup-side reset");
    expect_register(REG_IRQ_STATUS, "IRQ_STATUS", 32'h2, 32'h2, "after a lookup-side reset");
    #(2 * US);
    clear_faults(0);
    expect_irq(1'b0, "after FAULT_CLEAR");
    write_register(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "with COMMAND_IDLE enabled and nothing queued");
    control_resets(32'h1 << CONTROL_LOOKUP_RESET);
    key = clean_key(1'b0);
    operation_keys.push_back(key);
    queue_operation(OP_INSERT, key, 3600, tag);
    expect_irq(1'b0, "with an operation waiting for the lookup side");
    expect_register(REG_IRQ_STATUS, "IRQ_STATUS", 32'h0, 32'h4, "with an operation waiting");
    expect_register(REG_STATUS, "STATUS", 32'h1000, 32'h1000, "with an operation handed over and waiting");
    control_resets(0);
    wait_completion(tag, 100, status);
    expect_irq(1'b1, "once the operation has completed");
    #(2 * US);
    clear_faults(0);
    write_register(REG_IRQ_ENABLE, 32'h8);
    expect_irq(1'b1, "with MDIO_IDLE enabled and no frame running");
    write_register(REG_MDIO_COMMAND, {4'b0, 2'b10, 5'd0, 5'd2, 16'h0});
    expect_irq(1'b0, "while an MDIO frame runs");
    expect_register(REG_IRQ_STATUS, "IRQ_STATUS", 32'h0, 32'h8, "while an MDIO frame runs");
    #(40 * US);
    expect_irq(1'b1, "after the MDIO frame");
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "with IRQ_ENABLE 0 again");

    // Command FIFO full, OP_DROPPED and a full status FIFO, with the lookup side held in reset
    note("command FIFO filled while the lookup side is held in reset");
    control_resets(32'h1 << CONTROL_LOOKUP_RESET);
    accepted = 0;
    for (int i = 0; i < 40; i++) begin
      read_register(REG_OP_SPACE, value);
      if (value == 0)
        break;
      if (value > 16)
        fail($sformatf("OP_SPACE reads %0d", value));
      key = clean_key(i % 2 == 1);
      operation_keys.push_back(key);
      queue_operation(i % 5 == 4 ? OP_DELETE : OP_INSERT, key, 3600, tag);
      tags.push_back(tag);
      accepted++;
    end
    read_register(REG_OP_ISSUED, held_value);
    write_words(REG_OP_KEY_LOW, {32'h0A00_0001, 32'h0, 32'h0000_0E10, {12'h0, 4'(OP_INSERT), 16'hBEEF}});
    expect_register(REG_OP_DROPPED, "OP_DROPPED", 32'h1, '1, "after a write to the full command FIFO");
    expect_register(REG_OP_ISSUED, "OP_ISSUED", held_value, '1, "after a write to the full command FIFO");
    note($sformatf("%0d operations accepted before OP_SPACE read 0", accepted));
    if (accepted < 16)
      fail($sformatf("only %0d operations were accepted before OP_SPACE read 0, the command FIFO holds 16", accepted));
    expect_register(REG_STATUS, "STATUS", 32'h0, 32'h2000, "with a full command FIFO");
    control_resets(0);
    #(60 * US);
    expect_register(REG_STATUS_LEVEL, "STATUS_LEVEL", 32'd16, '1, "with more operations done than it holds");
    cut_read(REG_STATUS_HEAD, 7);
    expect_register(REG_STATUS_LEVEL, "STATUS_LEVEL", 32'd16, '1, "after a read of STATUS_HEAD cut after 7 nibbles");
    read_register(REG_STATUS_HEAD, value);
    pop_expected_local(value, tags[0]);
    expect_register(REG_STATUS_DETAIL, "STATUS_DETAIL", 32'h0, '1, "after the first INSERTED");
    void'(tags.pop_front());
    drain_completions(200);
    expect_register(REG_STATUS_LEVEL, "STATUS_LEVEL", 32'h0, '1, "after every completion was taken");
    expect_register(REG_STATUS_HEAD, "STATUS_HEAD", 32'h0, '1, "when empty");
    expect_register(REG_STATUS_DETAIL, "STATUS_DETAIL", 32'h0, '1, "after reading an empty STATUS_HEAD");
    read_register(REG_OP_ISSUED, value);
    expect_register(REG_OP_COMPLETED, "OP_COMPLETED", value, '1, "after every completion");
    #(2 * US);
    clear_faults(0);

    // Details of a refresh, a delete and an absent delete
    run_operation(OP_INSERT, key, 7200, ST_REFRESHED, status);
    read_register(REG_STATUS_DETAIL, value);
    if (value != 1 + 32'(skewed("detail")))
      fail($sformatf("STATUS_DETAIL reads %0d after REFRESHED of one copy", value));
    run_operation(OP_DELETE, key, 0, ST_DELETED, status);
    read_register(REG_STATUS_DETAIL, value);
    if (value != 1)
      fail($sformatf("STATUS_DETAIL reads %0d after DELETED of one copy", value));
    run_operation(OP_DELETE, key, 0, ST_ABSENT, status);
    read_register(REG_STATUS_DETAIL, value);
    if (value != 0)
      fail($sformatf("STATUS_DETAIL reads %0d after ABSENT", value));

    // Watchdog: lapse between PERIOD and PERIOD + 1 us after the restart
    note("watchdog: period, kicks, lapse timing, recovery and period 0");
    enable_enforcement();
    write_register(REG_WATCHDOG_PERIOD, 60);
    start = last_sclk_rise;
    read_register(REG_WATCHDOG_KICK, value);
    if (value > 60 || value < 56)
      fail($sformatf("WATCHDOG_KICK reads %0d %0d ns after PERIOD 60 was written", value, (now_ps() - start) / NS));
    wait (bypass_a === 1'b1);
    lapse = now_ps() - start;
    if (lapse < 60 * US || lapse > 61 * US + 300 * NS || skewed("watchdog"))
      fail($sformatf("the watchdog lapsed %0d ns after its restart, expected 60 to 61 us", lapse / NS));
    else
      note($sformatf("watchdog lapse %0d ns after the restart", lapse / NS));
    expect_register(REG_FAULT, "FAULT", 32'h8, 32'h1F, "after the lapse");
    write_register(REG_CONTROL, 32'h4);
    expect_register(REG_FAULT, "FAULT", 32'h8, 32'h1F, "after FAULT_CLEAR while the lapse is present");
    write_register(REG_CONTROL, 32'h1);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON with FAULT.WATCHDOG set");
    write_register(REG_WATCHDOG_KICK, 32'h1234_5678);
    write_register(REG_CONTROL, 32'h5);
    #(2 * US);
    expect_register(REG_STATUS, "STATUS", 32'h2, 32'h2, "after ENFORCE_ON written with FAULT_CLEAR of the watchdog");
    expect_register(REG_FAULT, "FAULT", 32'h0, 32'h11F, "after the restart and FAULT_CLEAR");
    enable_enforcement();
    for (int i = 0; i < 5; i++) begin
      #(40 * US);
      write_register(REG_WATCHDOG_KICK, 32'h0);
    end
    start = last_sclk_rise;
    if (bypass_any(start - 200 * US, now_ps()))
      fail("the watchdog lapsed although it was restarted every 40 us with a period of 60 us");
    wait (bypass_a === 1'b1);
    lapse = now_ps() - start;
    if (lapse < 60 * US || lapse > 61 * US + 300 * NS)
      fail($sformatf("the watchdog lapsed %0d ns after its last kick, expected 60 to 61 us", lapse / NS));
    write_register(REG_WATCHDOG_PERIOD, 0);
    clear_faults(0);
    enable_enforcement();
    #(150 * US);
    if (bypass_a !== 1'b0)
      fail("the watchdog lapsed with a period of 0");
    expect_register(REG_WATCHDOG_PERIOD, "WATCHDOG_PERIOD", 32'h0, '1, "after writing 0");
    write_register(REG_WATCHDOG_PERIOD, 32'hFFFF_FFFF);
    expect_register(REG_WATCHDOG_PERIOD, "WATCHDOG_PERIOD", 32'h00FF_FFFF, '1, "after writing all ones");
    write_register(REG_WATCHDOG_PERIOD, 0);

    // MDIO against the four PHY models, PHY p at address p
    note("MDIO: clause 22 write and read, BUSY, a write while BUSY, other op codes, an absent PHY");
    begin
      int frames_before;
      logic [63:0] frame_wanted;
      frames_before = mdio_frames(1);
      write_register(REG_MDIO_COMMAND, {4'b0, 2'b01, 5'd1, 5'd9, 16'hBEEF});
      start = last_sclk_rise;
      if (skewed("mdio_contention")) begin
        port[0].management.drive_value = 1'b0;
        port[0].management.drive = 1'b1;
        #(2 * US);
        port[0].management.drive = 1'b0;
      end
      write_register(REG_MDIO_COMMAND, {4'b0, 2'b01, 5'd1, 5'd10, 16'h1234});
      do
        read_register(REG_MDIO_STATUS, value);
      while (value[31] && now_ps() < start + 100 * US);
      took = now_ps() - start;
      if (took < 32 * US || took > 36 * US)
        fail($sformatf("the MDIO write frame took %0d ns, expected 64 MDC periods (32.8 us)", took / NS));
      if (mdio_frames(1) != frames_before + 1)
        fail($sformatf("%0d MDIO frames were seen for two MDIO_COMMAND writes, the second while BUSY",
                       mdio_frames(1) - frames_before));
      frame_wanted = mdio_expected(2'b01, 1, 9, 16'hBEEF ^ 16'(skewed("mdio_frame")));
      if (mdio_last_frame(1) !== frame_wanted)
        fail($sformatf("the MDIO write frame on the line is %016h, expected %016h", mdio_last_frame(1), frame_wanted));
      if (mdio_register(1, 9) !== 16'hBEEF || mdio_register(1, 10) !== 16'hA10A || mdio_register(0, 9) !== 16'hA009)
        fail($sformatf("PHY registers after the write: PHY 1 reg 9 %04h, reg 10 %04h, PHY 0 reg 9 %04h",
                       mdio_register(1, 9), mdio_register(1, 10), mdio_register(0, 9)));
    end
    mdio_frame(2'b10, 1, 9, 16'h0, took);
    expect_register(REG_MDIO_STATUS, "MDIO_STATUS", 32'h0000_BEEF ^ 32'(skewed("mdio")), '1,
                    "after reading PHY 1 register 9");
    if (mdio_last_frame(1) !== mdio_expected(2'b10, 1, 9, 16'hBEEF))
      fail($sformatf("the MDIO read frame on the line is %016h, expected %016h", mdio_last_frame(1),
                     mdio_expected(2'b10, 1, 9, 16'hBEEF)));
    mdio_frame(2'b10, 3, 2, 16'h0, took);
    expect_register(REG_MDIO_STATUS, "MDIO_STATUS", 32'h0000_A302, '1, "after reading PHY 3 register 2");
    mdio_frame(2'b10, 17, 2, 16'h0, took);
    expect_register(REG_MDIO_STATUS, "MDIO_STATUS", 32'h0000_FFFF, '1, "after reading the absent PHY 17");
    mdio_frame(2'b00, 0, 4, 16'h5555, took);
    if (mdio_last_frame(0) !== mdio_expected(2'b00, 0, 4, 16'h5555))
      fail($sformatf("the MDIO frame with op 00 on the line is %016h, expected %016h", mdio_last_frame(0),
                     mdio_expected(2'b00, 0, 4, 16'h5555)));
    mdio_frame(2'b11, 0, 4, 16'hAAAA, took);
    if (mdio_last_frame(0) !== mdio_expected(2'b11, 0, 4, 16'hAAAA))
      fail($sformatf("the MDIO frame with op 11 on the line is %016h, expected %016h", mdio_last_frame(0),
                     mdio_expected(2'b11, 0, 4, 16'hAAAA)));
    if (mdio_register(0, 4) !== 16'hA004)
      fail($sformatf("PHY 0 register 4 reads %04h after frames with op 00 and 11", mdio_register(0, 4)));
    expect_register(REG_MDIO_STATUS, "MDIO_STATUS", 32'h0000_FFFF, '1, "after frames with op 00 and 11");
    write_register(REG_MDIO_COMMAND, {4'b0, 2'b10, 5'd2, 5'd3, 16'h0});
    expect_register(REG_MDIO_COMMAND, "MDIO_COMMAND", 32'h0, '1, "after a write");
    #(40 * US);
    expect_register(REG_MDIO_STATUS, "MDIO_STATUS", 32'h0000_A203, '1, "after reading PHY 2 register 3");
    if (port[0].management.shortest_period < 511 * NS || port[0].management.shortest_low < 250 * NS
        || port[0].management.shortest_high < 250 * NS)
      fail($sformatf("MDC: shortest period %0d ns, low %0d ns, high %0d ns, expected core_clk / 64",
                     port[0].management.shortest_period / NS, port[0].management.shortest_low / NS,
                     port[0].management.shortest_high / NS));
    if (port[0].management.changes_while_high != 0)
      fail($sformatf("the device changed MDIO %0d times while MDC was high", port[0].management.changes_while_high));
    if (mdio_contention != 0)
      fail($sformatf("the device drove MDIO in %0d core cycles while a PHY drove it", mdio_contention));
    note($sformatf("MDC period %0d ps at its shortest", port[0].management.shortest_period));
  endtask

  // Check a STATUS_HEAD word read alone against the oldest queued operation
  task automatic pop_expected_local(input logic [31:0] head, input int tag);
    if (!head[31] || int'(head[15:0]) != tag)
      fail($sformatf("STATUS_HEAD reads %08h, expected the completion of tag %0d", head, tag));
    if (host_expected.size() != 0 && host_expected[0] == tag) begin
      void'(host_expected.pop_front());
      if (completion_status.exists(tag)) begin
        if (int'(head[19:16]) != completion_status[tag])
          fail($sformatf("STATUS_HEAD reads status %0d for tag %0d, the bridge saw %0d", head[19:16], tag,
                         completion_status[tag]));
        completion_status.delete(tag);
      end
    end
  endtask

  // Upsets of invalidated and empty entries
  // Every bit of both forms is flipped in its own bucket. No key may then be
  // dropped through the entry, a DELETE of its key finds no copy and writes
  // nothing, and an INSERT of its key fills a home slot again.
  typedef struct {
    bit invalidated;
    int bit_index;
    int bank;
    int bucket;
    int slot;
    key_t key;
    key_t flipped_key;
    bit flipped_framed;
  } flip_case_t;

  // The key an entry would belong to, from its tag and its bucket
  function automatic key_t entry_key(input int bank, input int bucket, input logic [35:0] word0,
                                     input logic [35:0] word1);
    logic [45:0] tag;
    key_t key;
    tag = {word0[34:0], word1[35:25]};
    key.high = 64'(tag[45]);
    key.low = {tag[44:0], 19'(bucket ^ shun_model_bucket_hash(bank, 64'(tag)))};
    return key;
  endfunction

  // Whether a frame can carry a key: IPv6, or IPv4 with bits 63:32 zero
  function automatic bit key_framed(input key_t key);
    return key.high[0] || key.low[63:32] == 0;
  endfunction

  // Find the slot of a key's invalidated entry in its bank A or bank B bucket
  function automatic bit find_invalidated(input key_t key, output int bank, output int bucket, output int slot);
    logic [35:0] word0;
    logic [35:0] word1;
    longint unsigned tag;
    tag = key_tag(key);
    for (bank = 0; bank < 2; bank++) begin
      bucket = bucket_of(key, bank);
      for (slot = 0; slot < 2; slot++) begin
        word0 = sram_read(bank, entry_address(bucket, slot, 0));
        word1 = sram_read(bank, entry_address(bucket, slot, 1));
        if (!word0[35] && ^{word0, word1} && {~word0[34], word0[33:0], word1[35:25]} == tag[45:0])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_entry_bit_flips;
    flip_case_t cases[$];
    flip_case_t c;
    key_t lookups[$];
    key_t key;
    logic [35:0] word0;
    logic [35:0] word1;
    int address;
    int status;
    int writes;
    int entry_errors;
    longint unsigned parity_expected;
    longint unsigned lost_expected;
    longint unsigned parity_before;
    longint unsigned lost_before;
    longint unsigned value;
    bit filter_hit;
    bit drop;
    int bad_lanes;
    int bad_entries;
    require_lookup();
    require_sram_controller();
    long_frames = 1'b0;
    if (second_now < (1 << 23))
      fail($sformatf("entry_bit_flips needs a second above 2^23, so that the empty entry's expiry 0 is live; it is %0d",
                     second_now));

    // Invalidated entries: insert and delete IPv6 keys whose prefix bits 63:32 are zero
    note("72 keys inserted and deleted, leaving invalidated entries, and 72 empty entries planted");
    for (int b = 0; b < 72; b++) begin
      do
        key = ipv6_key({32'h0, $urandom});
      while (model_drop(key, second_now) || key inside {operation_keys});
      operation_keys.push_back(key);
      run_operation(OP_INSERT, key, 3600, ST_INSERTED, status);
      run_operation(OP_DELETE, key, 0, ST_DELETED, status);
      c.invalidated = 1'b1;
      c.bit_index = b;
      c.key = key;
      if (!find_invalidated(key, c.bank, c.bucket, c.slot))
        fail($sformatf("no invalidated entry of %s with odd parity after its delete", key_text(key)));
      cases.push_back(c);
    end

    // Empty entries, planted in the first home slot of the key that they name: word 0 = 1 is
    // tag bit 11, address bit 30 of an IPv4 key
    for (int b = 0; b < 72; b++) begin
      do
        key = ipv4_key({13'h0800, 19'($urandom)});
      while (model_drop(key, second_now) || key inside {operation_keys}
             || sram_read(0, entry_address(bucket_of(key, 0), 0, 0)) !== 36'h1
             || sram_read(0, entry_address(bucket_of(key, 0), 0, 1)) !== 36'h0);
      operation_keys.push_back(key);
      c.invalidated = 1'b0;
      c.bit_index = b;
      c.key = key;
      c.bank = 0;
      c.bucket = bucket_of(key, 0);
      c.slot = 0;
      for (int w = 0; w < 2; w++) begin
        shun_model_write_word(model, 0, entry_address(c.bucket, 0, w), w == 0 ? 64'h1 : 64'h0);
        sram_write(0, entry_address(c.bucket, 0, w), w == 0 ? 36'h1 : 36'h0);
      end
      cases.push_back(c);
    end

    // Flip one bit of each entry in both images, and give every key to be looked up nonzero counters
    foreach (cases[i]) begin
      address = entry_address(cases[i].bucket, cases[i].slot, cases[i].bit_index / 36);
      word0 = sram_read(cases[i].bank, address);
      word0[cases[i].bit_index % 36] = ~word0[cases[i].bit_index % 36];
      if (skewed("f3_good_parity") && cases[i].bit_index == 35)
        word0[34] = ~word0[34];
      sram_write(cases[i].bank, address, word0);
      shun_model_write_word(model, cases[i].bank, address, 64'(word0));
      word0 = sram_read(cases[i].bank, entry_address(cases[i].bucket, cases[i].slot, 0));
      word1 = sram_read(cases[i].bank, entry_address(cases[i].bucket, cases[i].slot, 1));
      cases[i].flipped_key = entry_key(cases[i].bank, cases[i].bucket, word0, word1);
      cases[i].flipped_framed = key_framed(cases[i].flipped_key) && cases[i].flipped_key != cases[i].key;
      if (^{word0, word1} && !skewed("f3_good_parity"))
        fail($sformatf("bucket %0d slot %0d of bank %0d has good parity after a single flip", cases[i].bucket,
                       cases[i].slot, cases[i].bank));
      bump_counters(cases[i].key);
      lookups.push_back(cases[i].key);
      if (cases[i].flipped_framed) begin
        bump_counters(cases[i].flipped_key);
        lookups.push_back(cases[i].flipped_key);
      end
    end

    // No key may be confirmed through a flipped entry
    parity_expected = 0;
    foreach (lookups[i]) begin
      lookup_events(lookups[i], second_now, filter_hit, drop, bad_lanes, bad_entries);
      if (!filter_hit)
        fail($sformatf("%s misses the filter after its counters were raised", key_text(lookups[i])));
      if (drop)
        fail($sformatf("%s is confirmed through an entry with one bit flipped", key_text(lookups[i])));
      parity_expected += longint'(bad_entries);
    end
    note($sformatf("%0d keys looked up, %0d of them the keys that a flipped tag names", lookups.size(),
                   lookups.size() - cases.size()));
    read_statistic(71, parity_before);
    foreach (lookups[i]) begin
      Frame frame;
      frame = key_frame(i % 4, lookups[i], 64, i % 3);
      frame.note = "";
      send_frame(frame);
    end
    drain_traffic();
    read_statistic(71, value);
    if (value - parity_before != parity_expected)
      fail($sformatf("LOOKUP_ENTRY_PARITY grew by %0d, the lookups read %0d entries with bad parity",
                     value - parity_before, parity_expected));

    // Update outcomes: DELETE finds no copy and writes nothing, INSERT takes the slot back
    note("DELETE and INSERT of every key, with each INSERT's writes compared with the model's program");
    read_statistic(83, lost_before);
    entry_errors = shun_model_entry_parity_errors(model);
    foreach (cases[i]) begin
      writes = sram_writes;
      run_operation(OP_DELETE, cases[i].key, 0, ST_ABSENT, status);
      if (cases[i].flipped_key != cases[i].key)
        run_operation(OP_DELETE, cases[i].flipped_key, 0, ST_ABSENT, status);
      if (sram_writes != writes)
        fail($sformatf("DELETE of %s (%s entry, bit %0d flipped) wrote %0d words", key_text(cases[i].key),
                       cases[i].invalidated ? "invalidated" : "empty", cases[i].bit_index, sram_writes - writes));
      run_traced(OP_INSERT, cases[i].key, 3600, ST_INSERTED);
      if (!design_has_key(cases[i].key))
        fail($sformatf("%s is not in the table after its INSERT", key_text(cases[i].key)));
    end
    lost_expected = longint'(shun_model_entry_parity_errors(model) - entry_errors);
    note($sformatf("%0d slots with bad parity vacated by the inserts", lost_expected));
    if (lost_expected != 2)
      fail($sformatf("the model counted %0d vacated entries with bad parity, expected the two whose valid bit was flipped",
                     lost_expected));
    read_statistic(83, value);
    if (value - lost_before != lost_expected)
      fail($sformatf("ENTRIES_LOST grew by %0d, the inserts vacated %0d entries with bad parity",
                     value - lost_before, lost_expected));

    // The keys now drop, and are deleted again
    lookups = {};
    foreach (cases[i]) begin
      if (!model_drop(cases[i].key, second_now))
        fail($sformatf("the model does not confirm %s after its INSERT", key_text(cases[i].key)));
      if (i % 9 == 0)
        lookups.push_back(cases[i].key);
    end
    frames_of(lookups, 1);
    drain_traffic();
    foreach (cases[i])
      run_operation(OP_DELETE, cases[i].key, 0, ST_DELETED, status);
    check_tables(1'b0, "after the flipped entries were reused");
  endtask

  initial begin : statistics_process
    while (separate_test != 1) @(separate_test);
    test_statistics();
    separate_done = 1'b1;
  end

  initial begin : bypass_arrivals_process
    while (separate_test != 7) @(separate_test);
    test_bypass_arrivals();
    separate_done = 1'b1;
  end

  initial begin : bypass_keyless_process
    while (separate_test != 8) @(separate_test);
    test_bypass_keyless();
    separate_done = 1'b1;
  end

  initial begin : registers_process
    while (separate_test != 2) @(separate_test);
    test_registers();
    separate_done = 1'b1;
  end

  initial begin : entry_bit_flips_process
    while (separate_test != 3) @(separate_test);
    test_entry_bit_flips();
    separate_done = 1'b1;
  end
`endif
