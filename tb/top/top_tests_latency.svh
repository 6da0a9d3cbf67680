// Worst-case latency test

`ifndef TOP_TB_NETLIST
  localparam int WORST_HOLD_UPDATE = 2;
  localparam int WORST_HOLD_SCAN = 3;

  // One lookup as the lookup side saw it
  // Figures are kept per phase and bank, at index 2 * phase + bank. A phase
  // starts at the request's arrival at the engine, or at the end of the filter
  // phase, and its window runs to the lookup's last read in that bank. The
  // waits are what the bank did in its busy run before the lookup's first read
  // there, counted from the arrival in the filter phase.
  class WorstLookup;
    int burst;
    int port;
    longint unsigned arrival;
    longint unsigned taken;
    longint unsigned filter_end;
    longint unsigned decided;
    bit has_decision;
    int entry = -1;
    logic [11:0] seq;
    bit open[4];
    int own[4];
    int window[4];
    int first_read[4];
    longint unsigned first_read_cycle[4];
    int others[4];
    int update_wait[4];
    int update_read_wait[4];
    int scan_wait[4];
    int stall[4];
    logic [15:0] ahead[4];
  endclass

  class WorstBurst;
    int index;
    int probe;
    int offset_ps;
    int stagger_ps;
    Frame frames[4];
    WorstLookup lookups[4];
  endclass

  bit worst_watching = 1'b0;
  longint unsigned worst_cycle = 0;
  longint unsigned worst_busy_cycles = 0;
  longint unsigned worst_update_groups[2] = '{default: 0};
  longint unsigned worst_update_read_groups[2] = '{default: 0};
  longint unsigned worst_last_group = 0;
  int worst_group_gaps[int];
  longint unsigned worst_reads[2][$];
  int worst_round_trip[int];
  WorstLookup worst_waiting[4];
  WorstLookup worst_entry[16];
  WorstLookup worst_undecided[4][$];
  WorstLookup worst_open[$];
  WorstBurst worst_expected[4][$];

  // Busy run of each bank: one code a cycle since the lookup engine last had no read to place
  localparam int WORST_READ = 0;
  localparam int WORST_UPDATE_READ = 1;
  localparam int WORST_UPDATE_WRITE = 2;
  localparam int WORST_SCAN = 3;
  localparam int WORST_STALL = 4;

  longint unsigned worst_run_cycle[2][$];
  int worst_run_kind[2][$];
  int worst_run_entry[2][$];

  function automatic void worst_take_run(WorstLookup record, input int index, input int bank,
                                         input longint unsigned from);
    foreach (worst_run_kind[bank][i]) begin
      if (worst_run_cycle[bank][i] < from)
        continue;
      case (worst_run_kind[bank][i])
        WORST_READ: begin
          record.others[index]++;
          record.ahead[index][worst_run_entry[bank][i]] = 1'b1;
        end
        WORST_UPDATE_READ: begin
          record.update_wait[index]++;
          record.update_read_wait[index]++;
        end
        WORST_UPDATE_WRITE: record.update_wait[index]++;
        WORST_SCAN: record.scan_wait[index]++;
        default: record.stall[index]++;
      endcase
    end
  endfunction

  // Test a handle for null on its own, since the simulator evaluates both sides of a logical operator
  function automatic bit worst_decided(WorstLookup record);
    if (record == null)
      return 1'b0;
    return record.has_decision;
  endfunction

  function automatic int worst_hold(input int bank);
    return bank == 0 ? int'(dut.lookup.bank[0].scheduler.hold) : int'(dut.lookup.bank[1].scheduler.hold);
  endfunction

  // First word of a locked update group placed in this cycle
  function automatic bit worst_group_start(input int bank);
    if (bank == 0)
      return dut.lookup.bank[0].scheduler.update_ready && dut.lookup.bank[0].scheduler.update_lock
             && int'(dut.lookup.bank[0].scheduler.hold) != WORST_HOLD_UPDATE;
    return dut.lookup.bank[1].scheduler.update_ready && dut.lookup.bank[1].scheduler.update_lock
           && int'(dut.lookup.bank[1].scheduler.hold) != WORST_HOLD_UPDATE;
  endfunction

  // Follow every request, read and decision of the lookup side for one cycle
  function automatic void worst_step;
    WorstLookup record;
    WorstBurst burst;
    logic [64:0] key;
    logic [7:0] tag;
    bit placed;
    bit lookup_read;
    bit blocked;
    int hold;
    int index;

    // Requests arriving at the engine and taken by it
    for (int p = 0; p < 4; p++) begin
      if (dut.request_rd_valid[p] && worst_waiting[p] == null) begin
        record = new;
        record.port = p;
        record.arrival = worst_cycle;
        record.seq = dut.request_rd[p].seq;
        record.open[0] = 1'b1;
        record.open[1] = 1'b1;
        key = dut.request_rd[p].key;
        if (worst_expected[p].size() == 0) begin
          fail($sformatf("port %0d sent a request for %s that no burst accounts for", p,
                         key_text(worst_request_key(key))));
          record.burst = -1;
        end else begin
          burst = worst_expected[p].pop_front();
          record.burst = burst.index;
          burst.lookups[p] = record;
          if (key != {burst.frames[p].key.high[0], burst.frames[p].key.low})
            fail($sformatf("burst %0d: port %0d requested %s, its frame carries %s", burst.index, p,
                           key_text(worst_request_key(key)), key_text(burst.frames[p].key)));
        end
        worst_waiting[p] = record;
        worst_open.push_back(record);
      end
      if (dut.request_rd_valid[p] && dut.request_rd_ready[p] && worst_waiting[p] != null) begin
        record = worst_waiting[p];
        record.taken = worst_cycle;
        record.entry = int'(dut.lookup.engine.created[3:0]);
        worst_entry[record.entry] = record;
        worst_undecided[p].push_back(record);
        worst_waiting[p] = null;
      end
    end

    // Sort each bank's cycle into the open windows and the busy run
    for (int b = 0; b < 2; b++) begin
      placed = dut.command_wr_valid[b] && dut.command_wr_ready[b];
      tag = dut.command_wr[b].tag;
      lookup_read = placed && tag[7:6] == shun_pkg::SOURCE_LOOKUP;
      blocked = dut.lookup.lookup_valid[b] && !dut.lookup.lookup_ready[b];
      hold = worst_hold(b);
      foreach (worst_open[i]) begin
        record = worst_open[i];
        for (int phase = 0; phase < 2; phase++) begin
          index = 2 * phase + b;
          if (!record.open[index])
            continue;
          record.window[index]++;
          if (lookup_read && record.entry == int'(tag[4:1]) && int'(tag[5]) == phase) begin
            record.own[index]++;
            if (record.own[index] == 1) begin
              record.first_read[index] = record.window[index] - 1;
              record.first_read_cycle[index] = worst_cycle;
              worst_take_run(record, index, b, phase == 0 ? record.arrival : 0);
            end
            if (record.own[index] == (phase == 0 ? 2 : 4))
              record.open[index] = 1'b0;
          end
        end
      end

      // Round trip of every read, from its placement to its word at the scheduler
      if (placed && !dut.command_wr[b].write)
        worst_reads[b].push_back(worst_cycle);
      if (dut.return_rd_valid[b] && dut.return_rd_ready[b] && worst_reads[b].size() != 0) begin
        histogram_add(worst_round_trip, int'(worst_cycle - worst_reads[b].pop_front()));
      end

      if (!dut.lookup.lookup_valid[b]) begin
        worst_run_cycle[b] = {};
        worst_run_kind[b] = {};
        worst_run_entry[b] = {};
      end else begin
        worst_run_cycle[b].push_back(worst_cycle);
        worst_run_entry[b].push_back(int'(tag[4:1]));
        if (lookup_read)
          worst_run_kind[b].push_back(WORST_READ);
        else if (blocked && hold == WORST_HOLD_UPDATE)
          worst_run_kind[b].push_back(dut.lookup.update_write[b] ? WORST_UPDATE_WRITE : WORST_UPDATE_READ);
        else if (blocked && hold == WORST_HOLD_SCAN)
          worst_run_kind[b].push_back(WORST_SCAN);
        else
          worst_run_kind[b].push_back(WORST_STALL);
      end

      if (worst_group_start(b)) begin
        worst_update_groups[b]++;
        if (!dut.lookup.update_write[b])
          worst_update_read_groups[b]++;
        index = worst_last_group == 0 || worst_cycle - worst_last_group > 64 ? 65 : int'(worst_cycle - worst_last_group);
        histogram_add(worst_group_gaps, index);
        worst_last_group = worst_cycle;
      end
    end

    // Open the bucket windows of a lookup whose filter phase ends here
    for (int e = 0; e < 16; e++)
      if (dut.lookup.engine.filter_done[e] && worst_entry[e] != null && !worst_decided(worst_entry[e])) begin
        worst_entry[e].filter_end = worst_cycle;
        if (dut.lookup.engine.push_vector[e]) begin
          worst_entry[e].open[2] = 1'b1;
          worst_entry[e].open[3] = 1'b1;
        end
      end

    // Decisions written into the decision FIFOs
    for (int p = 0; p < 4; p++)
      if (dut.decision_wr_valid[p] && dut.decision_wr_ready[p]) begin
        index = -1;
        foreach (worst_undecided[p][i])
          if (worst_undecided[p][i].seq == dut.decision_wr[p].seq) begin
            index = i;
            break;
          end
        if (index < 0) begin
          fail($sformatf("port %0d: decision for sequence number %0d matches no request", p, dut.decision_wr[p].seq));
          continue;
        end
        record = worst_undecided[p][index];
        worst_undecided[p].delete(index);
        record.decided = worst_cycle;
        record.has_decision = 1'b1;
        for (int i = 0; i < worst_open.size(); i++)
          if (worst_open[i] == record) begin
            worst_open.delete(i);
            break;
          end
      end

    if (dut.lookup.update_busy)
      worst_busy_cycles++;
    worst_cycle++;
  endfunction

  always @(posedge dut.lookup_clk)
    if (worst_watching)
      worst_step();

  // Tree of full buckets for an insert that searches to the move limit
  // Each level's keys are placed in buckets whose other bucket is empty, so
  // that bucket becomes the next level. Keys at the move limit need no next
  // level, since the search reads their buckets but not beyond them.
  typedef struct {
    int bank;
    int bucket;
    int depth;
  } worst_bucket_t;

  bit worst_used[int];

  function automatic bit worst_bucket_free(input int bank, input int bucket);
    logic [35:0] word;
    if (worst_used.exists(bank << 20 | bucket))
      return 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      word = 36'(shun_model_read_word(model, bank, entry_address(bucket, slot, 0)));
      if (word[35])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A live entry for a key in the model's image, counted in the filter
  task automatic worst_place(input key_t key, input int bank, input int bucket, input int slot, input int expiry);
    shun_pkg::entry_t entry;
    entry = shun_pkg::entry_make(shun_pkg::TAG_W'(key_tag(key)), shun_pkg::SECOND_W'(expiry));
    shun_model_write_word(model, bank, entry_address(bucket, slot, 0), 64'(shun_pkg::entry_word0(entry)));
    shun_model_write_word(model, bank, entry_address(bucket, slot, 1), 64'(shun_pkg::entry_word1(entry)));
    bump_counters(key);
    operation_keys.push_back(key);
  endtask

  // A key for a bucket whose other bucket is free, or any key when that does not matter
  function automatic key_t worst_key_for(input int bank, input int bucket, input bit other_free, output int other);
    key_t key;
    do begin
      if (bank == 0) begin
        key = key_in_bucket_a(bucket);
        other = bucket_of(key, 1);
      end else begin
        key = key_in_bucket_b(bucket, other);
      end
    end while (other_free && !worst_bucket_free(1 - bank, other));
    return key;
  endfunction

  // A clean key whose two buckets are both free
  function automatic key_t worst_root;
    key_t key;
    do
      key = clean_key(1'b0);
    while (!worst_bucket_free(0, bucket_of(key, 0)) || !worst_bucket_free(1, bucket_of(key, 1)));
    operation_keys.push_back(key);
    return key;
  endfunction

  task automatic worst_full_tree(input key_t root, input int expiry, output int buckets);
    worst_bucket_t pending[$];
    worst_bucket_t node;
    key_t key;
    int other;
    buckets = 0;
    for (int bank = 0; bank < 2; bank++) begin
      pending.push_back('{bank, bucket_of(root, bank), 1});
      worst_used[bank << 20 | bucket_of(root, bank)] = 1'b1;
    end
    while (pending.size() != 0) begin
      node = pending.pop_front();
      buckets++;
      for (int slot = 0; slot < 2; slot++) begin
        key = worst_key_for(node.bank, node.bucket, node.depth <= shun_pkg::MOVE_LIMIT, other);
        worst_place(key, node.bank, node.bucket, slot, expiry);
        if (node.depth <= shun_pkg::MOVE_LIMIT) begin
          worst_used[(1 - node.bank) << 20 | other] = 1'b1;
          pending.push_back('{1 - node.bank, other, node.depth + 1});
        end
      end
    end
  endtask

  // Full home buckets whose first occupant can move to a free bucket, so an insert makes one move
  task automatic worst_mover(input int expiry, output key_t mover);
    key_t key;
    int other;
    mover = worst_root();
    for (int bank = 0; bank < 2; bank++) begin
      worst_used[bank << 20 | bucket_of(mover, bank)] = 1'b1;
      for (int slot = 0; slot < 2; slot++) begin
        key = worst_key_for(bank, bucket_of(mover, bank), 1'b1, other);
        worst_used[(1 - bank) << 20 | other] = 1'b1;
        worst_place(key, bank, bucket_of(mover, bank), slot, expiry);
      end
    end
  endtask

  // Operations through the pins: the full-tree insert, an insert with a move, and its delete
  bit worst_updates_stop = 1'b0;
  bit worst_updates_done = 1'b0;
  int worst_operations = 0;
  int worst_operations_done = 0;
  longint unsigned worst_moves = 0;

  task automatic worst_update_stream(input key_t root, input key_t movers[$]);
    int tags[$];
    int wanted[$];
    int tag;
    int step;
    key_t mover;
    bit valid;
    int popped;
    int status;
    int detail;
    step = 0;
    worst_updates_done = 1'b0;
    while (!worst_updates_stop || tags.size() != 0) begin
      // Keep three operations queued
      while (!worst_updates_stop && tags.size() < 3) begin
        if (step % 3 == 0 || movers.size() == 0) begin
          queue_operation(OP_INSERT, root, 3600, tag);
          wanted.push_back(ST_TABLE_FULL);
          step = 1;
        end else if (step % 3 == 1) begin
          mover = movers.pop_front();
          queue_operation(OP_INSERT, mover, 3600, tag);
          wanted.push_back(ST_INSERTED);
          step = 2;
        end else begin
          queue_operation(OP_DELETE, mover, 0, tag);
          wanted.push_back(ST_DELETED);
          step = 0;
        end
        tags.push_back(tag);
        worst_operations++;
      end

      // Take the completions as they come
      pop_completion(valid, popped, status, detail);
      if (!valid) begin
        #(US);
        continue;
      end
      if (popped != tags[0]) begin
        fail($sformatf("completion of tag %0d arrived while tag %0d was the oldest", popped, tags[0]));
      end else if (status != wanted[0]) begin
        fail($sformatf("tag %0d completed %s, the arrangement wants %s", popped, status_name(status),
                       status_name(wanted[0])));
      end else if (status == ST_INSERTED) begin
        worst_moves += longint'(detail);
        if (detail == 0)
          fail($sformatf("tag %0d was inserted without a move", popped));
      end
      void'(tags.pop_front());
      void'(wanted.pop_front());
      worst_operations_done++;
    end
    worst_updates_done = 1'b1;
  endtask

  // Statistics over a set of probe latencies
  typedef struct {
    latency_tally_t latency;
    int in_line;
    int update_filter;
    int update_bucket;
    int update_both;
  } worst_tally_t;

  function automatic void worst_add(ref worst_tally_t tally, input longint unsigned latency, input bit in_line,
                                    input bit update_filter, input bit update_bucket);
    latency_add(tally.latency, latency);
    tally.in_line += int'(in_line);
    tally.update_filter += int'(in_line && update_filter);
    tally.update_bucket += int'(in_line && update_bucket);
    tally.update_both += int'(in_line && update_filter && update_bucket);
  endfunction

  function automatic string worst_tally_text(input worst_tally_t tally);
    if (tally.latency.count == 0)
      return "probes=0";
    return $sformatf("probes=%0d worst_ns=%0d mean_ns=%0d in_line=%0d update_filter=%0d update_bucket=%0d update_both=%0d",
                     tally.latency.count, tally.latency.worst / NS, latency_mean(tally.latency) / NS, tally.in_line,
                     tally.update_filter, tally.update_bucket, tally.update_both);
  endfunction

  // Waits of one phase are taken from the bank whose window closed last, or
  // on a tie from the one held longer by the update engine and the scanner
  function automatic int worst_bank(WorstLookup record, input int phase);
    int a;
    int b;
    a = 2 * phase;
    b = a + 1;
    if (record.window[b] != record.window[a])
      return record.window[b] > record.window[a] ? 1 : 0;
    return record.update_wait[b] + record.scan_wait[b] > record.update_wait[a] + record.scan_wait[a] ? 1 : 0;
  endfunction

  function automatic key_t worst_request_key(input logic [64:0] key);
    key_t result;
    result.high = 64'(key[64]);
    result.low = key[63:0];
    return result;
  endfunction

  function automatic string worst_phase_text(WorstLookup record, input int phase);
    int index;
    index = 2 * phase + worst_bank(record, phase);
    return $sformatf("bank %s, first read after %0d L, last after %0d L; ahead of it %0d reads of %0d other lookups, %0d L held by the update engine (%0d by bucket reads), %0d L by the scanner, %0d L stalled",
                     index % 2 == 0 ? "A" : "B", record.first_read[index], record.window[index] - 1, record.others[index],
                     $countones(record.ahead[index]), record.update_wait[index], record.update_read_wait[index],
                     record.scan_wait[index], record.stall[index]);
  endfunction

  // In line: the other three lookups' six filter reads came after the probe's arrival and before its own,
  // and their twelve bucket reads before its own, as when all four requests meet in one cycle
  function automatic bit worst_in_line(WorstLookup record);
    int filter;
    int bucket;
    filter = worst_bank(record, 0);
    bucket = 2 + worst_bank(record, 1);
    return $countones(record.ahead[filter]) == 3 && record.others[filter] >= 6
           && $countones(record.ahead[bucket]) == 3 && record.others[bucket] >= 12;
  endfunction

  // Place of a port's lookup among the burst's four, by the cycle each was taken
  function automatic int worst_place_in_line(WorstBurst burst, input int port);
    int place;
    place = 0;
    for (int p = 0; p < 4; p++)
      if (worst_decided(burst.lookups[p]))
        place += int'(burst.lookups[p].taken <= burst.lookups[port].taken);
    return place;
  endfunction

  // Cycles of a phase held by the update engine (which 0) or the scanner (which 1)
  function automatic int worst_waited(WorstLookup record, input int phase, input int which);
    int index;
    index = 2 * phase + worst_bank(record, phase);
    return which == 0 ? record.update_wait[index] : record.scan_wait[index];
  endfunction

  // latency_worst: bursts of four 64-byte frames meeting at the lookup side, the last of them the probe,
  // swept in phase against update traffic that holds the schedulers
  task automatic test_latency_worst;
    key_t passing[$];
    key_t root;
    key_t movers[$];
    key_t key;
    WorstBurst bursts[$];
    WorstBurst burst;
    WorstLookup record;
    Frame frame;
    int burst_count;
    int positions;
    int step_ps;
    int staggers[4];
    int updates;
    int expiry;
    int buckets;
    int status;
    int groups_before;
    longint unsigned start;
    longint unsigned stop;
    longint unsigned busy_before;
    longint unsigned cycle_before;
    longint unsigned deadline;
    longint unsigned limit;
    longint unsigned latency;
    longint unsigned worst;
    WorstBurst worst_burst;
    worst_tally_t by_offset[16];
    worst_tally_t by_stagger[4];
    worst_tally_t by_order[4];
    worst_tally_t all_probes;
    int lookup_histogram[int];
    int lookup_worst;
    int in_line;
    bit update_filter;
    bit update_bucket;
    bit scan_filter;
    bit scan_bucket;
    int lock_both;
    int scan_filter_count;
    int scan_bucket_count;
    int spacing_low;
    int spacing_high;
    int spacing;
    int close_groups;
    int all_groups;
    WorstLookup first;
    int update_filter_max;
    int update_bucket_max;
    int forwarded;
    string log_path;
    int log_file;
    require_lookup();
    require_sram_controller();
    if (!$value$plusargs("bursts=%d", burst_count))
      burst_count = 2560;
    if (!$value$plusargs("worst_updates=%d", updates))
      updates = 1;
    positions = 160;
    step_ps = 2500;
    staggers = '{0, 3000, 6000, 9000};
    limit = skewed("worst_limit") ? 1000 * NS : LATENCY_LIMIT;
    long_frames = 1'b0;

    // Keys that hit the filter and pass
    make_filter_hits(64, passing);

    // Full buckets for the update traffic
    expiry = (second_now + 200_000) & SECOND_MASK;
    root = worst_root();
    worst_full_tree(root, expiry, buckets);
    for (int i = 0; i < burst_count / 16 + 8; i++) begin
      worst_mover(expiry, key);
      movers.push_back(key);
    end
    load_tables();
    expect_filter_hits(passing, 1'b0);
    note($sformatf("%0d passing keys; %s has %0d full buckets in its search, %0d movers have full home buckets",
                   passing.size(), key_text(root), buckets, movers.size()));

    // Start watching with no read in flight, so that every return pairs with its placement
    while (dut.lookup.bank[0].scheduler.outstanding != 0 || dut.lookup.bank[1].scheduler.outstanding != 0
           || dut.command_wr_valid != 0)
      @(posedge dut.lookup_clk);
    worst_watching = 1'b1;

    // One insert into the full tree alone, to show the arrangement
    groups_before = int'(worst_update_read_groups[0] + worst_update_read_groups[1]);
    start = now_ps();
    run_operation(OP_INSERT, root, 3600, ST_TABLE_FULL, status);
    note($sformatf("insert of %s alone: %s in %0d ns with %0d bucket reads, each locking its scheduler for one entry pair at a time",
                   key_text(root), status_name(status), (now_ps() - start) / NS,
                   int'(worst_update_read_groups[0] + worst_update_read_groups[1]) - groups_before));

    // Update traffic through the pins
    worst_updates_stop = 1'b0;
    if (updates != 0) begin
      fork
        worst_update_stream(root, movers);
      join_none
      #(5 * US);
    end else begin
      note("update traffic switched off by +worst_updates=0");
    end

    // Bursts
    note($sformatf("%0d bursts: launch %0d offsets of %0d ps after an update group starts, probe staggered by 0, 3, 6 and 9 ns",
                   burst_count, positions, step_ps));
    start = now_ps();
    busy_before = worst_busy_cycles;
    cycle_before = worst_cycle;
    worst_last_group = 0;
    worst_group_gaps.delete();
    worst_update_groups = '{default: 0};
    worst_update_read_groups = '{default: 0};
    worst_round_trip.delete();
    for (int k = 0; k < burst_count; k++) begin
      burst = new;
      burst.index = k;
      burst.offset_ps = (k % positions) * step_ps;
      burst.stagger_ps = staggers[(k / positions) % 4];

      // Queue one frame a port behind paused PHYs
      for (int p = 0; p < 4; p++)
        pause_phy(p, 1'b1);
      for (int p = 0; p < 4; p++) begin
        frame = key_frame(p, passing[$urandom_range(0, passing.size() - 1)], 64, 2);
        burst.frames[p] = frame;
        worst_expected[p].push_back(burst);
        send_frame(frame);
      end
      while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() != 0)
        @(queues_moved);

      // The port that the round robin serves last is the probe, and it starts last
      burst.probe = (int'(dut.lookup.engine.take_port) + 3) % 4;

      // Start the burst at an offset after the next locked update group
      if (updates != 0) begin
        groups_before = int'(worst_update_groups[0] + worst_update_groups[1]);
        deadline = now_ps() + 20 * US;
        while (int'(worst_update_groups[0] + worst_update_groups[1]) == groups_before && now_ps() < deadline)
          @(posedge dut.lookup_clk);
      end
      #(longint'(burst.offset_ps));
      for (int p = 0; p < 4; p++)
        if (p != burst.probe)
          pause_phy(p, 1'b0);
      #(longint'(burst.stagger_ps));
      pause_phy(burst.probe, 1'b0);
      bursts.push_back(burst);
      if (k % 256 == 255)
        note($sformatf("burst %0d of %0d launched, %0d operations completed", k + 1, burst_count, worst_operations_done));

      // Let the burst leave before the next one
      deadline = now_ps() + 10 * US;
      #(1200 * NS);
      while (now_ps() < deadline && (burst.frames[0].t_out == 0 || burst.frames[1].t_out == 0
                                     || burst.frames[2].t_out == 0 || burst.frames[3].t_out == 0))
        #(100 * NS);
      #(200 * NS);
    end
    stop = now_ps();
    for (int p = 0; p < 4; p++)
      pause_phy(p, 1'b0);

    worst_updates_stop = 1'b1;
    if (updates != 0) begin
      deadline = now_ps() + 500 * US;
      while (!worst_updates_done && now_ps() < deadline)
        #(US);
      if (!worst_updates_done)
        fail("the update traffic did not finish within 500 us");
    end
    drain_traffic();
    drain_completions(200);
    worst_watching = 1'b0;

    note($sformatf("result updates operations=%0d completed=%0d moves=%0d per_second=%0.0f engine_busy=%0.1f%%",
                   worst_operations, worst_operations_done, worst_moves,
                   real'(worst_operations_done) / (real'(stop - start) / 1.0e12),
                   100.0 * real'(worst_busy_cycles - busy_before) / real'(worst_cycle - cycle_before + 1)));
    note($sformatf("result update groups bank A %0d (%0d bucket reads), bank B %0d (%0d bucket reads)",
                   worst_update_groups[0], worst_update_read_groups[0], worst_update_groups[1],
                   worst_update_read_groups[1]));
    note($sformatf("result update group spacing, start to start in either bank (L:groups)%s",
                   histogram_text(worst_group_gaps, 64)));
    note($sformatf("result read round trip, placement to the word at the scheduler (L:reads)%s",
                   histogram_text(worst_round_trip)));

    // Latency and waits of every probe
    log_file = 0;
    if ($value$plusargs("worst_log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      $fdisplay(log_file, "burst,offset_ps,stagger_ps,probe_port,place,in_line,latency_ns,lookup_L,taken_L,filter_first,filter_last,filter_others,filter_update,filter_scan,bucket_first,bucket_last,bucket_others,bucket_update,bucket_scan,filter_end_L");
    end
    worst = 0;
    forwarded = 0;
    lock_both = 0;
    scan_filter_count = 0;
    scan_bucket_count = 0;
    update_filter_max = 0;
    update_bucket_max = 0;
    lookup_worst = 0;
    spacing_low = 1000;
    spacing_high = 0;
    foreach (bursts[k]) begin
      burst = bursts[k];
      for (int p = 0; p < 4; p++) begin
        frame = burst.frames[p];
        record = burst.lookups[p];
        if (!worst_decided(record)) begin
          fail($sformatf("burst %0d: the lookup of %s was not seen to decide", k, frame_text(frame)));
          continue;
        end
      end
      frame = burst.frames[burst.probe];
      record = burst.lookups[burst.probe];
      if (!worst_decided(record))
        continue;
      if (frame.state != FRAME_FORWARDED) begin
        fail($sformatf("burst %0d: probe %s was not forwarded", k, frame_text(frame)));
        continue;
      end
      forwarded++;
      latency = frame.t_out - frame.t_in;

      in_line = int'(worst_in_line(record));

      // Cycles from the first lookup's first filter read to its first bucket read
      if (in_line) begin
        for (int p = 0; p < 4; p++)
          if (worst_place_in_line(burst, p) == 1)
            first = burst.lookups[p];
        spacing = int'(first.first_read_cycle[2] < first.first_read_cycle[3] ? first.first_read_cycle[2]
                                                                              : first.first_read_cycle[3])
                  - int'(first.first_read_cycle[0] < first.first_read_cycle[1] ? first.first_read_cycle[0]
                                                                                : first.first_read_cycle[1]);
        if (spacing < spacing_low)
          spacing_low = spacing;
        if (spacing > spacing_high)
          spacing_high = spacing;
      end
      update_filter = worst_waited(record, 0, 0) != 0;
      update_bucket = worst_waited(record, 1, 0) != 0;
      scan_filter = worst_waited(record, 0, 1) != 0;
      scan_bucket = worst_waited(record, 1, 1) != 0;
      lock_both += int'(in_line && (update_filter || scan_filter) && (update_bucket || scan_bucket));
      scan_filter_count += int'(in_line && scan_filter);
      scan_bucket_count += int'(in_line && scan_bucket);
      if (in_line && worst_waited(record, 0, 0) > update_filter_max)
        update_filter_max = worst_waited(record, 0, 0);
      if (in_line && worst_waited(record, 1, 0) > update_bucket_max)
        update_bucket_max = worst_waited(record, 1, 0);
      worst_add(all_probes, latency, in_line, update_filter, update_bucket);
      worst_add(by_offset[burst.offset_ps / 25000], latency, in_line, update_filter, update_bucket);
      worst_add(by_stagger[(k / positions) % 4], latency, in_line, update_filter, update_bucket);
      histogram_add(lookup_histogram, int'(record.decided - record.arrival));
      if (latency > worst) begin
        worst = latency;
        worst_burst = burst;
      end
      if (log_file != 0)
        $fdisplay(log_file, "%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d", k,
                  burst.offset_ps, burst.stagger_ps, burst.probe, worst_place_in_line(burst, burst.probe), in_line,
                  latency / NS, record.decided - record.arrival, record.decided - record.taken,
                  record.first_read[worst_bank(record, 0)], record.window[worst_bank(record, 0)] - 1,
                  record.others[worst_bank(record, 0)], worst_waited(record, 0, 0), worst_waited(record, 0, 1),
                  record.first_read[2 + worst_bank(record, 1)], record.window[2 + worst_bank(record, 1)] - 1,
                  record.others[2 + worst_bank(record, 1)], worst_waited(record, 1, 0), worst_waited(record, 1, 1),
                  record.filter_end - record.arrival);

      // Every frame of the burst by its place in line
      for (int p = 0; p < 4; p++)
        if (burst.frames[p].state == FRAME_FORWARDED && worst_decided(burst.lookups[p]))
          worst_add(by_order[worst_place_in_line(burst, p) - 1], burst.frames[p].t_out - burst.frames[p].t_in, 1'b0,
                    1'b0, 1'b0);
    end

    if (log_file != 0)
      $fclose(log_file);
    for (int i = 0; i < 16; i++)
      note($sformatf("result offset %0d-%0d ns %s", 25 * i, 25 * i + 24, worst_tally_text(by_offset[i])));
    for (int i = 0; i < 4; i++)
      note($sformatf("result stagger %0d ns %s", staggers[i] / 1000, worst_tally_text(by_stagger[i])));
    for (int i = 0; i < 4; i++)
      note($sformatf("result place %0d in line, every frame: %s", i + 1, worst_tally_text(by_order[i])));
    note($sformatf("result probe lookup cycles, arrival to decision (L:probes)%s", histogram_text(lookup_histogram)));
    note($sformatf("result probes %s", worst_tally_text(all_probes)));
    note($sformatf("result contention in_line=%0d update_filter=%0d update_bucket=%0d update_both=%0d scan_filter=%0d scan_bucket=%0d update_or_scan_both=%0d most_update_filter=%0d most_update_bucket=%0d",
                   all_probes.in_line, all_probes.update_filter, all_probes.update_bucket, all_probes.update_both,
                   scan_filter_count, scan_bucket_count, lock_both, update_filter_max, update_bucket_max));

    if (forwarded == 0) begin
      fail("no probe was forwarded");
    end else begin
      record = worst_burst.lookups[worst_burst.probe];
      frame = worst_burst.frames[worst_burst.probe];
      lookup_worst = int'(record.decided - record.arrival);
      note($sformatf("result worst probe %s in burst %0d (offset %0d ps, stagger %0d ps): %0d ns, place %0d in line%s",
                     frame_text(frame), worst_burst.index, worst_burst.offset_ps, worst_burst.stagger_ps, worst / NS,
                     worst_place_in_line(worst_burst, worst_burst.probe),
                     worst_in_line(record) ? ", behind all three in both phases" : ""));
      note($sformatf("result worst probe lookup side: %0d L from arrival to decision, %0d L from taken, against 53 L by the steps and about 55 L carried from measurement",
                     lookup_worst, int'(record.decided - record.taken)));
      note($sformatf("result worst probe filter phase: %s", worst_phase_text(record, 0)));
      note($sformatf("result worst probe bucket phase: %s", worst_phase_text(record, 1)));
      if (worst > limit)
        fail($sformatf("probe %s took %0d ns, above the %0d ns limit", frame_text(frame), worst / NS, limit / NS));
      if (worst <= LATENCY_TARGET)
        note($sformatf("1.25 us target met: worst probe %0d ns", worst / NS));
      else
        note($sformatf("1.25 us target missed: worst probe %0d ns, %0d ns over", worst / NS,
                       (worst - LATENCY_TARGET) / NS));
    end

    // The arrangement must have been met
    if (all_probes.update_filter + all_probes.update_bucket == 0)
      fail("arranged contention never seen: no probe waited behind three other lookups and a locked update group");
    else if (all_probes.update_both == 0) begin
      close_groups = 0;
      all_groups = 0;
      foreach (worst_group_gaps[cycles]) begin
        all_groups += worst_group_gaps[cycles];
        if (cycles >= spacing_low - 3 && cycles <= spacing_high + 3)
          close_groups += worst_group_gaps[cycles];
      end
      note($sformatf("arranged case not reached in full: no probe in line waited behind a locked update group in both phases. The first lookup of a burst in line placed its first bucket read %0d to %0d L after its first filter read, and %0d of %0d update groups started %0d to %0d L after the one before",
                     spacing_low, spacing_high, close_groups, all_groups, spacing_low - 3, spacing_high + 3));
    end
    else
      note($sformatf("arranged case reached: %0d probes waited behind three lookups and an update group in both phases",
                     all_probes.update_both));
    check_tables(1'b0, "after the bursts");
  endtask

  initial begin : latency_worst_process
    while (separate_test != 6) @(separate_test);
    test_latency_worst();
    separate_done = 1'b1;
  end
`endif
