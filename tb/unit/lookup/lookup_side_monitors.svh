// Lookup-domain monitors, pin checks and image compares

  // Reads placed and not yet returned, per bank
  typedef struct {
    logic [SRAM_TAG_W-1:0] tag;
    logic [SRAM_ADDR_W-1:0] address;
  } read_placed_t;

  read_placed_t reads_out [BANK_COUNT][$];

  // Writes of the last operation's first run, from the model's program
  int trace_bank[$];
  int trace_address[$];
  logic [SRAM_DATA_W-1:0] trace_data[$];
  logic [SRAM_DATA_W-1:0] trace_before[$];

  function automatic void record_trace();
    int length;
    trace_bank.delete();
    trace_address.delete();
    trace_data.delete();
    trace_before.delete();
    length = shun_model_trace_length(model);
    for (int i = 0; i < length; i++) begin
      int kind;
      int trace_bank_index;
      int address;
      longint unsigned data;
      void'(shun_model_trace_step(model, i, kind, trace_bank_index, address, data));
      if (kind == 1) begin
        trace_bank.push_back(trace_bank_index);
        trace_address.push_back(address);
        trace_data.push_back(SRAM_DATA_W'(data));
        trace_before.push_back(sram_word(trace_bank_index, address));
      end
    end
  endfunction

  // Operation start in the lookup domain: the model runs it once, at its first start
  bit record_traces = 1'b0;

  function automatic void host_start();
    host_operation op;
    int detail;
    op = held_op;
    if (op == null) begin
      fail("the update engine started a host operation that the core side does not hold");
      return;
    end
    op.starts++;
    if (op.applied) return;
    for (int i = 0; i < pool_key.size(); i++) pool_pre_drop[i] = model_drop(pool_key[i]);
    if (op.opcode == OP_REBUILD && enforcing) begin
      op.expect_status = int'(ST_BAD_OPCODE);
      op.expect_detail = 0;
    end else begin
      shun_model_set_trace(model, int'(record_traces));
      op.expect_status = shun_model_apply(model, int'(op.opcode), key_high(op.key), key_low(op.key), int'(op.ttl),
                                          int'(second_now), detail);
      op.expect_detail = detail;
      if (record_traces) record_trace();
    end
    op.applied = 1'b1;
    op.start_cycle = lookup_cycle;
    table_state += 2;
    op_active = 1'b1;
    op_rebuild_active = op.opcode == OP_REBUILD && !enforcing;
    table_changed(op_rebuild_active);
  endfunction

  // Aging deletes the testbench expects, from the scan reads it has seen
  key_t expected_age[$];
  logic [SRAM_DATA_W-1:0] scan_words [BANK_COUNT][4];
  int scan_count [BANK_COUNT];
  int scan_bucket [BANK_COUNT];
  int scan_last_bucket = 0;
  bit age_active = 1'b0;
  int age_deletes_run = 0;
  int age_deletes_expected = 0;
  int age_deleted_count = 0;
  longint age_start_cycle = 0;

  function automatic void age_start();
    key_t key;
    int status;
    if (expected_age.size() == 0) begin
      fail("the update engine started an aging delete that no scan read called for");
      return;
    end
    key = expected_age.pop_front();
    status = shun_model_age_delete(model, key_high(key), key_low(key), int'(second_now));
    age_active = 1'b1;
    age_deletes_run++;
    age_start_cycle = lookup_cycle;
    note($sformatf("aging delete of %017h started, model %s", key, status_name(status)));
    table_changed(1'b0);
  endfunction

  function automatic void scan_word(input int bank_index, input logic [SRAM_ADDR_W-1:0] address,
                                    input logic [SRAM_DATA_W-1:0] data);
    int bucket;
    bucket = int'(address[BUCKET_W+1:2]);
    if (scan_count[bank_index] != 0 && scan_bucket[bank_index] != bucket)
      fail($sformatf("scan of bank %0d moved to bucket %0h before bucket %0h was read", bank_index, bucket,
                     scan_bucket[bank_index]));
    scan_bucket[bank_index] = bucket;
    scan_last_bucket = bucket;
    scan_words[bank_index][address[1:0]] = data;
    scan_count[bank_index]++;
    if (scan_count[0] < 4 || scan_count[1] < 4) return;
    if (scan_bucket[0] != scan_bucket[1])
      fail($sformatf("scan read bucket %0h in bank A and %0h in bank B", scan_bucket[0], scan_bucket[1]));
    for (int b = 0; b < BANK_COUNT; b++)
      for (int slot = 0; slot < 2; slot++) begin
        logic [SRAM_DATA_W-1:0] word0;
        logic [SRAM_DATA_W-1:0] word1;
        logic [TAG_W-1:0] tag;
        word0 = scan_words[b][2 * slot];
        word1 = scan_words[b][2 * slot + 1];
        tag = {word0[34:0], word1[35:25]};
        if (word0[35] && ^{word0, word1} && !expiry_live(word1[24:1], second)) begin
          key_t key;
          key = {tag, LOW_W'(scan_bucket[b]) ^ LOW_W'(shun_model_bucket_hash(b, 64'(tag)))};
          expected_age.push_back(key);
          age_deletes_expected++;
        end
      end
    scan_count[0] = 0;
    scan_count[1] = 0;
  endfunction

  // Hit records against drop decisions
  typedef struct {
    int port;
    key_t key;
    longint cycle;
  } hit_event_t;

  hit_event_t hits_waiting[$];
  hit_event_t drops_waiting[$];
  longint last_flush_cycle [PORT_COUNT];
  longint hit_count = 0;

  function automatic void match_hits();
    for (int i = 0; i < drops_waiting.size(); i++) begin
      bit found;
      found = 1'b0;
      foreach (hits_waiting[j])
        if (hits_waiting[j].port == drops_waiting[i].port && hits_waiting[j].key == drops_waiting[i].key) begin
          hits_waiting.delete(j);
          found = 1'b1;
          break;
        end
      if (found) begin
        drops_waiting.delete(i);
        i--;
      end else if (lookup_cycle - drops_waiting[i].cycle > 4) begin
        fail($sformatf("port %0d dropped %017h with no hit record", drops_waiting[i].port, drops_waiting[i].key));
        drops_waiting.delete(i);
        i--;
      end
    end
    for (int i = 0; i < hits_waiting.size(); i++)
      if (lookup_cycle - hits_waiting[i].cycle > 4) begin
        if (lookup_cycle - last_flush_cycle[hits_waiting[i].port] > 64)
          fail($sformatf("hit record for port %0d key %017h with no drop decision", hits_waiting[i].port,
                         hits_waiting[i].key));
        hits_waiting.delete(i);
        i--;
      end
  endfunction

  // Lookup decisions as the decision FIFO takes them
  bit latency_check = 1'b0;
  int latency_over = 0;

  function automatic void lookup_decided(input int port_index, input decision_t value);
    lookup_record record;
    int lowest;
    record = null;
    foreach (in_flight[port_index][i])
      if (in_flight[port_index][i].epoch == value.epoch && in_flight[port_index][i].seq == value.seq) begin
        record = in_flight[port_index][i];
        in_flight[port_index].delete(i);
        break;
      end
    if (record == null) begin
      foreach (flushed_records[i])
        if (flushed_records[i].port == port_index && flushed_records[i].epoch == value.epoch &&
            flushed_records[i].seq == value.seq && !flushed_records[i].decided) begin
          record = flushed_records[i];
          break;
        end
      if (record == null) begin
        fail($sformatf("port %0d decision (epoch %0d seq %0d drop %0d) matches no lookup in flight", port_index,
                       value.epoch, value.seq, value.drop));
        return;
      end
      if (record.epoch == port_epoch[port_index] && !port_dropping[port_index])
        fail($sformatf("decision of a lookup discarded by a lookup-side reset: %s", record.describe()));
    end else begin
      delivering[port_index].push_back(record);
    end
    if (!record.taken)
      fail($sformatf("decision before the request was taken: %s", record.describe()));
    record.decided = 1'b1;
    record.drop = value.drop;
    decided_count++;
    lowest = record.floor > 2 * completions_lookup ? record.floor : 2 * completions_lookup;
    if (!record.allows(lowest, value.drop))
      fail($sformatf("decided %s, no table state allows it (lowest %0d): %s", value.drop ? "drop" : "pass", lowest,
                     record.describe()));
    if (value.drop) begin
      drop_count++;
      drops_waiting.push_back('{port: port_index, key: record.key, cycle: lookup_cycle});
    end
    if (record.taken) begin
      int latency;
      latency = int'(lookup_cycle - record.taken_cycle);
      latency_sum += latency;
      if (latency > latency_max) latency_max = latency;
      if (latency_check && latency > LOOKUP_LIMIT_CYCLES) begin
        latency_over++;
        if (latency_over <= 5)
          fail($sformatf("lookup took %0d lookup cycles from its FIFO to its decision, limit %0d: %s", latency,
                         LOOKUP_LIMIT_CYCLES, record.describe()));
      end
    end
  endfunction

  // Lookup-side reset: every lookup in flight is discarded
  function automatic void lookup_reset_seen();
    for (int p = 0; p < PORT_COUNT; p++) begin
      foreach (in_flight[p][i]) begin
        in_flight[p][i].flushed = 1'b1;
        flushed_records.push_back(in_flight[p][i]);
      end
      in_flight[p].delete();
      foreach (delivering[p][i]) flushed_records.push_back(delivering[p][i]);
      delivering[p].delete();
      last_flush_cycle[p] = lookup_cycle;
    end
    if (held_op != null && held_op.applied) held_op.disturbed = 1'b1;
    if (age_active) relaxed_compare_next = 1'b1;
    age_active = 1'b0;
    expected_age.delete();
    for (int b = 0; b < BANK_COUNT; b++) reads_out[b].delete();
    scan_count[0] = 0;
    scan_count[1] = 0;
    hits_waiting.delete();
    drops_waiting.delete();
  endfunction

  // Command stream, read returns and the order of placed writes

  typedef struct {
    int bank_index;
    bit write;
    logic [SRAM_TAG_W-1:0] tag;
    logic [SRAM_ADDR_W-1:0] address;
    logic [SRAM_DATA_W-1:0] data;
    longint cycle;
  } placement_t;

  placement_t placements[$];
  bit log_placements = 1'b0;
  longint writes_placed = 0;
  longint scan_reads_placed = 0;
  int last_scan_read_bucket [BANK_COUNT];
  longint last_update_write_cycle = 0;
  longint stale_returns = 0;
  int underflows = 0;
  int entry_lost_count = 0;
  int filter_parity_count = 0;

  function automatic void command_placed(input int bank_index, input sram_command_t command);
    if (held_op != null && held_op.applied && command.tag[7:6] == SOURCE_UPDATE) begin
      if (held_op.first_access_cycle < 0) held_op.first_access_cycle = lookup_cycle;
      if (command.write && held_op.first_write_cycle < 0) held_op.first_write_cycle = lookup_cycle;
      if (command.write && command.address[SRAM_ADDR_W-1] && command.address[0] && held_op.first_fill_cycle < 0)
        held_op.first_fill_cycle = lookup_cycle;
    end
    if (!command.write && command.tag[7:6] == SOURCE_SCAN) begin
      scan_reads_placed++;
      last_scan_read_bucket[bank_index] = int'(command.address[BUCKET_W+1:2]);
    end
    if (command.write) begin
      if (command.tag[7:6] != SOURCE_UPDATE)
        fail($sformatf("bank %0d placed a write to %06h from source %0d, only the update engine writes",
                       bank_index, command.address, command.tag[7:6]));
      writes_placed++;
      last_update_write_cycle = lookup_cycle;
    end else begin
      reads_out[bank_index].push_back('{tag: command.tag, address: command.address});
    end
    if (log_placements)
      placements.push_back('{bank_index: bank_index, write: command.write, tag: command.tag,
                             address: command.address, data: command.data, cycle: lookup_cycle});
  endfunction

  function automatic void word_returned(input int bank_index, input sram_return_t value);
    read_placed_t read;
    if (reads_out[bank_index].size() == 0) begin
      stale_returns++;
      fail($sformatf("bank %0d returned a word (tag %02h) with no read outstanding", bank_index, value.tag));
      return;
    end
    read = reads_out[bank_index].pop_front();
    if (read.tag != value.tag)
      fail($sformatf("bank %0d returned tag %02h for the read of %06h placed with tag %02h", bank_index, value.tag,
                     read.address, read.tag));
    if (read.tag[7:6] == SOURCE_SCAN) scan_word(bank_index, read.address, value.data);
  endfunction

  // Lookup-domain monitor
  bit busy_before = 1'b0;
  bit operation_valid_before = 1'b0;
  bit lookup_rst_before = 1'b0;

  always @(posedge lookup_clk) begin
    lookup_cycle++;
    if (lookup_rst) begin
      if (!lookup_rst_before) lookup_reset_seen();
      lookup_rst_before = 1'b1;
      busy_before = 1'b0;
      operation_valid_before = 1'b0;
    end else begin
      lookup_rst_before = 1'b0;

      // Requests taken from the FIFOs, in order
      for (int p = 0; p < PORT_COUNT; p++)
        if (request_rd_valid[p] && request_rd_ready[p]) begin
          lookup_record record;
          record = null;
          foreach (in_flight[p][i])
            if (!in_flight[p][i].taken) begin
              record = in_flight[p][i];
              break;
            end
          // A request written just before its port's reset can still be taken before the read
          // side sees that reset
          if (record == null)
            foreach (flushed_records[i])
              if (flushed_records[i].port == p && !flushed_records[i].taken &&
                  flushed_records[i].epoch == request_rd[p].epoch && flushed_records[i].seq == request_rd[p].seq) begin
                record = flushed_records[i];
                break;
              end
          if (record == null) begin
            fail($sformatf("port %0d request taken (seq %0d) with no request written", p, request_rd[p].seq));
          end else begin
            if (request_rd[p].epoch != record.epoch || request_rd[p].seq != record.seq ||
                request_rd[p].key != record.key)
              fail($sformatf("port %0d request taken as epoch %0d seq %0d key %017h: %s", p, request_rd[p].epoch,
                             request_rd[p].seq, request_rd[p].key, record.describe()));
            record.taken = 1'b1;
            record.taken_cycle = lookup_cycle;
          end
        end

      // Hit records, then decisions, then completions
      if (hit_valid) begin
        hit_count++;
        if (hit.second != second)
          fail($sformatf("hit record second %0d, lookup side second %0d", hit.second, second));
        hits_waiting.push_back('{port: int'(hit.port), key: hit.key, cycle: lookup_cycle});
      end
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (port_flush[p]) last_flush_cycle[p] = lookup_cycle;
        if (decision_wr_valid[p] && decision_wr_ready[p]) lookup_decided(p, decision_wr[p]);
      end
      match_hits();

      if (completion_wr_valid) operation_completed();

      // Operation starts: a host operation when one was offered, else an aging delete
      if (update_busy && !busy_before && cleared) begin
        if (operation_valid_before) host_start();
        else age_start();
      end
      if (!update_busy && busy_before) age_active = 1'b0;
      if (stat_age_deleted) age_deleted_count++;
      busy_before = update_busy;
      operation_valid_before = operation_rd_valid;

      for (int b = 0; b < BANK_COUNT; b++) begin
        if (command_wr_valid[b] && command_wr_ready[b]) command_placed(b, command_wr[b]);
        if (return_rd_valid[b] && return_rd_ready[b]) word_returned(b, return_rd[b]);
      end

      if (stat_entry_lost) entry_lost_count++;
      if (stat_update_filter_parity != 0) filter_parity_count += int'(stat_update_filter_parity);
      if (stat_underflow) begin
        underflows++;
        fail("the update engine decremented a counter at zero");
      end
    end
  end

  initial begin
    for (int p = 0; p < PORT_COUNT; p++) last_flush_cycle[p] = 0;
    scan_count[0] = 0;
    scan_count[1] = 0;
  end

  // Compare both banks with the model. A relaxed compare accepts filter words whose
  // counters are all at least the model's, as a replay leaves them, and copies them
  // into the model.
  function automatic bit counters_at_least(input logic [SRAM_DATA_W-1:0] actual,
                                           input logic [SRAM_DATA_W-1:0] expected);
    for (int lane = 0; lane < 4; lane++) begin
      if (!(^actual[9 * lane +: 9])) return 1'b0;
      for (int half = 0; half < 2; half++)
        if (actual[9 * lane + 4 * half +: 4] < expected[9 * lane + 4 * half +: 4] && ^expected[9 * lane +: 9])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int compare_image(input bit relaxed, input string context_text);
    int mismatches;
    int resynced;
    mismatches = 0;
    resynced = 0;
    image_compares++;
    for (int b = 0; b < BANK_COUNT; b++)
      for (int address = 0; address < BANK_WORDS; address++) begin
        logic [SRAM_DATA_W-1:0] actual;
        logic [SRAM_DATA_W-1:0] expected;
        actual = sram_word(b, address);
        expected = model_word(b, address);
        if (actual === expected) continue;
        if (relaxed && address < int'(BUCKET_BASE) && counters_at_least(actual, expected)) begin
          shun_model_write_word(model, b, address, 64'(actual));
          resynced++;
          continue;
        end
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: bank %0d word %06h is %09h, the model has %09h", context_text, b, address, actual,
                         expected));
      end
    if (mismatches > 8)
      fail($sformatf("%s: %0d words differ from the model in all", context_text, mismatches));
    if (resynced > 0) begin
      words_resynced += resynced;
      note($sformatf("%s: %0d filter words above the model's counts after a replay, taken into the model",
                     context_text, resynced));
    end
    return mismatches;
  endfunction

  // Words that the last traced operation wrote: each must hold its old value or a value the
  // operation wrote, and every valid entry among them must have good parity and a known tag
  function automatic int check_torn(input string what);
    int torn;
    torn = 0;
    foreach (trace_address[i]) begin
      logic [SRAM_DATA_W-1:0] actual;
      bit known;
      actual = sram_word(trace_bank[i], trace_address[i]);
      known = actual == trace_before[i];
      foreach (trace_address[j])
        if (trace_bank[j] == trace_bank[i] && trace_address[j] == trace_address[i] && trace_data[j] == actual)
          known = 1'b1;
      if (!known) begin
        torn++;
        fail($sformatf("%s: bank %0d word %06h is %09h, neither its old value %09h nor one the operation wrote",
                       what, trace_bank[i], trace_address[i], actual, trace_before[i]));
      end
      if (trace_address[i] >= int'(BUCKET_BASE)) begin
        logic [SRAM_DATA_W-1:0] word0;
        logic [SRAM_DATA_W-1:0] word1;
        int slot_address;
        slot_address = trace_address[i] & ~1;
        word0 = sram_word(trace_bank[i], slot_address);
        word1 = sram_word(trace_bank[i], slot_address + 1);
        if (word0[35] && (!(^{word0, word1}) || !known_tag.exists(64'({word0[34:0], word1[35:25]})))) begin
          torn++;
          fail($sformatf("%s: bank %0d slot %06h holds a torn entry %09h %09h", what, trace_bank[i], slot_address,
                         word0, word1));
        end
      end
    end
    return torn;
  endfunction

  // Compare the words of the last traced operation; filter words may be above the model after
  // a replay and are then taken into the model
  function automatic int compare_traced(input string what);
    int mismatches;
    mismatches = 0;
    foreach (trace_address[i]) begin
      logic [SRAM_DATA_W-1:0] actual;
      logic [SRAM_DATA_W-1:0] expected;
      actual = sram_word(trace_bank[i], trace_address[i]);
      expected = model_word(trace_bank[i], trace_address[i]);
      if (actual === expected) continue;
      if (trace_address[i] < int'(BUCKET_BASE) && counters_at_least(actual, expected)) begin
        shun_model_write_word(model, trace_bank[i], trace_address[i], 64'(actual));
        words_resynced++;
        continue;
      end
      mismatches++;
      fail($sformatf("%s: bank %0d word %06h is %09h, the model has %09h", what, trace_bank[i], trace_address[i],
                     actual, expected));
    end
    return mismatches;
  endfunction

  // Lookup-domain completion of the held operation
  function automatic void operation_completed();
    host_operation op;
    op = held_op;
    if (op == null) begin
      fail("the lookup side completed an operation that the core side does not hold");
      return;
    end
    if (!op.applied) fail($sformatf("%s completed without a start", opcode_name(op.opcode)));
    if (!op.completed_lookup) begin
      completions_lookup++;
      op.completed_lookup = 1'b1;
      op.done_cycle = lookup_cycle;
      op_active = 1'b0;
      op_rebuild_active = 1'b0;
    end
    if (compare_on_completion)
      void'(compare_image(op.disturbed || relaxed_compare_next,
                          $sformatf("after %s of %017h", opcode_name(op.opcode), op.key)));
    relaxed_compare_next = 1'b0;
  endfunction

  // Entry writes as the ZBT parts see them at their pins
  int pin_writes [BANK_COUNT];
  int pin_fills [BANK_COUNT];
  int pin_invalidations [BANK_COUNT];
  int pin_order_errors = 0;

  longint pin_write_count = 0;

  function automatic void pin_order_fail(input string message);
    pin_order_errors++;
    fail(message);
  endfunction

  function automatic void check_pin_write(input int bank_index, input logic [SRAM_ADDR_W-1:0] address,
                                          input logic [SRAM_DATA_W-1:0] data, input logic [SRAM_DATA_W-1:0] old_word,
                                          input logic [SRAM_DATA_W-1:0] partner, input bit previous_write,
                                          input logic [SRAM_ADDR_W-1:0] previous_address,
                                          input logic [SRAM_DATA_W-1:0] previous_data);
    pin_writes[bank_index]++;
    pin_write_count++;
    if (!address[SRAM_ADDR_W-1]) return;
    if (!address[0]) begin
      if (data[35]) begin
        pin_fills[bank_index]++;
        if (!previous_write || previous_address != (address | 22'd1))
          pin_order_fail($sformatf("bank %0d filled word 0 of %06h without word 1 of the slot just before it",
                                   bank_index, address));
        else if (!(^{data, previous_data}))
          pin_order_fail($sformatf("bank %0d filled %06h with an entry of bad parity", bank_index, address));
      end else begin
        pin_invalidations[bank_index]++;
        if (data != ENTRY_WORD0_EMPTY && data != entry_invalid_word0(old_word))
          pin_order_fail($sformatf("bank %0d invalidated %06h as %09h, word 0 was %09h", bank_index, address, data,
                                   old_word));
      end
    end else if (partner[35] && old_word[35:25] != data[35:25]) begin
      pin_order_fail($sformatf("bank %0d overwrote word 1 of %06h with another tag while word 0 is valid (%09h)",
                               bank_index, address, partner));
    end else if (partner[35] && !(^{partner, data})) begin
      pin_order_fail($sformatf("bank %0d rewrote word 1 of valid %06h with bad entry parity", bank_index, address));
    end
  endfunction

  for (genvar b = 0; b < BANK_COUNT; b++) begin : pins
    logic [1:0] write_valid = '0;
    logic [1:0][SRAM_ADDR_W-1:0] write_address;
    logic [1:0][SRAM_DATA_W-1:0] write_before;
    logic [1:0] write_previous;
    logic [1:0][SRAM_ADDR_W-1:0] write_previous_address;
    logic last_write = 1'b0;
    logic [SRAM_ADDR_W-1:0] last_address = '0;
    logic [SRAM_ADDR_W-1:0] last_written_address = '1;
    logic [SRAM_DATA_W-1:0] last_written_data = '0;
    logic access;

    assign access = bank[b].pin_cke_n === 1'b0 && bank[b].pin_ce_n === 1'b0 && bank[b].pin_adv_ld_n === 1'b0;

    always @(posedge bank[b].pin_clk) begin
      // Data of the write two edges back is on the bus at this edge
      if (write_valid[1]) begin
        logic [SRAM_ADDR_W-1:0] partner_address;
        logic [SRAM_DATA_W-1:0] partner;
        logic [SRAM_DATA_W-1:0] previous_data;
        partner_address = write_address[1] ^ 22'd1;
        partner = last_written_address == partner_address ? last_written_data : sram_word(b, int'(partner_address));
        previous_data = last_written_address == write_previous_address[1] ? last_written_data
                                                                          : sram_word(b, int'(write_previous_address[1]));
        check_pin_write(b, write_address[1], bank[b].dq, write_before[1], partner, write_previous[1],
                        write_previous_address[1], previous_data);
        last_written_address = write_address[1];
        last_written_data = bank[b].dq;
      end
      if (access && bank[b].pin_we_n === 1'b0 && held_op != null && held_op.applied &&
          held_op.first_pin_write_time < 0)
        held_op.first_pin_write_time = $time;
      write_valid = {write_valid[0], access && bank[b].pin_we_n === 1'b0};
      write_address = {write_address[0], bank[b].pin_address};
      write_before = {write_before[0], sram_word(b, int'(bank[b].pin_address))};
      write_previous = {write_previous[0], last_write};
      write_previous_address = {write_previous_address[0], last_address};
      if (access) begin
        last_write = bank[b].pin_we_n === 1'b0;
        last_address = bank[b].pin_address;
      end
    end
  end
