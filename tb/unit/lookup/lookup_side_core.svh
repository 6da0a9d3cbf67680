// Core side, pool and reference bookkeeping

  typedef logic [KEY_W-1:0] key_t;

  // Reporting
  int errors = 0;
  int error_limit = 300;
  int notes_printed = 0;
  longint lookup_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0t ns] ERROR %s", $time / 1000, message);
    else if (errors == error_limit + 1)
      $display("[%0t ns] ERROR further errors are counted but not printed", $time / 1000);
  endfunction

  function automatic void note(input string message);
    $display("[%0t ns] %s", $time / 1000, message);
  endfunction

  // Keys
  function automatic longint unsigned key_high(input key_t key);
    return 64'(key[64]);
  endfunction

  function automatic longint unsigned key_low(input key_t key);
    return key[63:0];
  endfunction

  function automatic string key_text(input key_t key);
    return $sformatf("%017h", key);
  endfunction

  function automatic key_t random_key();
    logic [31:0] address;
    address = $urandom();
    if ($urandom_range(1) == 0) return {1'b0, 32'b0, address};
    return {1'b1, 32'($urandom()), address};
  endfunction

  function automatic int bucket_of(input int bank_index, input key_t key);
    return shun_model_bucket_index(bank_index, key_high(key), key_low(key));
  endfunction

  // Key with the given bucket index in one bank
  function automatic key_t key_in_bucket(input int bank_index, input int bucket);
    key_t key;
    logic [TAG_W-1:0] tag;
    key = random_key();
    tag = key_tag(key);
    key[LOW_W-1:0] = LOW_W'(bucket) ^ LOW_W'(shun_model_bucket_hash(bank_index, 64'(tag)));
    return key;
  endfunction

  // Reference decisions at the lookup side's current second
  logic [SECOND_W-1:0] second_now;

  function automatic bit model_drop(input key_t key);
    int hit;
    return shun_model_lookup(model, key_high(key), key_low(key), int'(second_now), hit) != 0;
  endfunction

  function automatic bit model_filter_hit(input key_t key);
    int hit;
    void'(shun_model_lookup(model, key_high(key), key_low(key), int'(second_now), hit));
    return hit != 0;
  endfunction

  // SRAM image of both banks
  function automatic logic [SRAM_DATA_W-1:0] sram_word(input int bank_index, input int address);
    if (bank_index == 0) return bank[0].sram.memory[address];
    return bank[1].sram.memory[address];
  endfunction

  function automatic void sram_store(input int bank_index, input int address, input logic [SRAM_DATA_W-1:0] value);
    if (bank_index == 0) bank[0].sram.memory[address] = value;
    else bank[1].sram.memory[address] = value;
  endfunction

  function automatic logic [SRAM_DATA_W-1:0] model_word(input int bank_index, input int address);
    return SRAM_DATA_W'(shun_model_read_word(model, bank_index, address));
  endfunction

  // Write one word into both the model and the ZBT part
  function automatic void backdoor_word(input int bank_index, input int address,
                                        input logic [SRAM_DATA_W-1:0] value);
    shun_model_write_word(model, bank_index, address, 64'(value));
    sram_store(bank_index, address, value);
  endfunction

  // Key pool: every key the testbench looks up
  localparam int KIND_BLOCKED = 0;
  localparam int KIND_CLEAN = 1;
  localparam int KIND_EXPIRED = 2;
  localparam int KIND_ENTRY_DAMAGED = 3;
  localparam int KIND_FILTER_DAMAGED = 4;
  localparam int KIND_FILTER_HIT_CLEAN = 5;
  localparam int KIND_TEST = 6;
  localparam int KIND_RETIRED = 7;
  // A power of two: Verilator loses push_back on a bounds-checked element of an array of queues
  localparam int KIND_COUNT = 8;

  key_t pool_key[$];
  int pool_kind[$];
  bit pool_pre_drop[$];
  int kind_members[KIND_COUNT][$];
  bit known_tag[longint unsigned];

  function automatic int pool_add(input key_t key, input int kind);
    pool_key.push_back(key);
    pool_kind.push_back(kind);
    pool_pre_drop.push_back(1'b0);
    kind_members[kind].push_back(pool_key.size() - 1);
    known_tag[64'(key_tag(key))] = 1'b1;
    return pool_key.size() - 1;
  endfunction

  function automatic void pool_set_kind(input int index, input int kind);
    foreach (kind_members[pool_kind[index]][i])
      if (kind_members[pool_kind[index]][i] == index) begin
        kind_members[pool_kind[index]].delete(i);
        break;
      end
    pool_kind[index] = kind;
    kind_members[kind].push_back(index);
  endfunction

  function automatic int pool_pick(input int kind);
    if (kind_members[kind].size() == 0) return -1;
    return kind_members[kind][$urandom_range(kind_members[kind].size() - 1)];
  endfunction

  // A lookup as the core side sends it, with every table state it may see
  class lookup_record;
    int id;
    int pool;
    key_t key;
    int port;
    logic [EPOCH_W-1:0] epoch;
    logic [SEQ_W-1:0] seq;
    longint written_at;
    longint taken_cycle;
    int floor;
    int state_index[$];
    bit state_drop[$];
    bit taken;
    bit decided;
    bit drop;
    bit flushed;

    function new(input int id_value, input int pool_value, input key_t key_value, input int port_value);
      id = id_value;
      pool = pool_value;
      key = key_value;
      port = port_value;
      taken = 1'b0;
      decided = 1'b0;
      flushed = 1'b0;
    endfunction

    function void allow(input int index, input bit value);
      state_index.push_back(index);
      state_drop.push_back(value);
    endfunction

    function bit allows(input int lowest, input bit value);
      foreach (state_index[i])
        if (state_index[i] >= lowest && state_drop[i] == value) return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (state_index[i]) text = {text, $sformatf(" %0d:%0d", state_index[i], state_drop[i])};
      return $sformatf("lookup %0d port %0d epoch %0d seq %0d key %017h floor %0d states%s", id, port, epoch,
                       seq, key, floor, text);
    endfunction
  endclass

  // Table states: the model's state after operation k has index 2k, an operation's
  // intermediate states 2k - 1. A completion seen at the core or decided after
  // in the lookup domain raises the lowest state a lookup may still see.
  int table_state = 0;
  int completions_lookup = 0;
  int completions_core = 0;
  bit op_active = 1'b0;
  bit op_rebuild_active = 1'b0;

  // Lookup records by stage
  int record_count = 0;
  lookup_record pending [PORT_COUNT][$];
  lookup_record presented [PORT_COUNT];
  lookup_record in_flight [PORT_COUNT][$];
  lookup_record delivering [PORT_COUNT][$];
  lookup_record flushed_records[$];
  logic [EPOCH_W-1:0] port_epoch [PORT_COUNT];
  logic [SEQ_W-1:0] port_seq [PORT_COUNT];
  int request_gap [PORT_COUNT];
  int request_wait [PORT_COUNT];
  bit port_dropping [PORT_COUNT];
  logic [PORT_COUNT-1:0] decision_hold = '0;

  // Tallies
  longint written_count = 0;
  longint decided_count = 0;
  longint delivered_count = 0;
  longint drop_count = 0;
  longint stale_decisions = 0;
  longint requests_lost_in_reset = 0;
  int latency_max = 0;
  longint latency_sum = 0;
  int kind_lookups [KIND_COUNT];

  initial begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_epoch[p] = '0;
      port_seq[p] = '0;
      request_gap[p] = 0;
      request_wait[p] = 0;
      port_dropping[p] = 1'b0;
      presented[p] = null;
    end
    for (int k = 0; k < KIND_COUNT; k++) kind_lookups[k] = 0;
  end

  // Queue a lookup of a pool key on a port
  task automatic queue_lookup(input int port_index, input int pool_index);
    lookup_record record;
    record = new(record_count, pool_index, pool_key[pool_index], port_index);
    record_count++;
    kind_lookups[pool_kind[pool_index]]++;
    pending[port_index].push_back(record);
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int p = 0; p < PORT_COUNT; p++)
      total += pending[p].size() + (presented[p] != null) + in_flight[p].size() + delivering[p].size();
    return total;
  endfunction

  // Bookkeeping of a request entering its FIFO
  // A request written while the read side is in reset is dropped with the FIFO's contents,
  // since the write side sees that reset only through its synchronizer
  function automatic void request_written(input lookup_record record);
    record.written_at = $time;
    if (lookup_rst || request_rd_in_reset[record.port]) begin
      record.flushed = 1'b1;
      flushed_records.push_back(record);
      requests_lost_in_reset++;
      return;
    end
    record.floor = 2 * completions_core;
    record.allow(table_state, model_drop(record.key));
    if (op_active) record.allow(table_state - 2, pool_pre_drop[record.pool]);
    if (op_rebuild_active) record.allow(table_state - 1, 1'b0);
    in_flight[record.port].push_back(record);
    written_count++;
  endfunction

  // Every lookup still undecided may also see the table as it is now
  function automatic void table_changed(input bit rebuild);
    for (int p = 0; p < PORT_COUNT; p++)
      foreach (in_flight[p][i]) begin
        in_flight[p][i].allow(table_state, model_drop(in_flight[p][i].key));
        if (rebuild) in_flight[p][i].allow(table_state - 1, 1'b0);
      end
  endfunction

  // Request as key hashing sends it
  function automatic lookup_request_t request_of(input lookup_record record);
    lookup_request_t request;
    request.epoch = record.epoch;
    request.seq = record.seq;
    request.key = record.key;
    for (int i = 0; i < FILTER_COUNT; i++) begin
      logic [FILTER_HASH_W-1:0] hash;
      hash = FILTER_HASH_W'(shun_model_filter_hash(i, key_high(record.key), key_low(record.key)));
      request.filter[i].word = hash[FILTER_HASH_W-1:COUNTER_SEL_W];
      request.filter[i].counter = hash[COUNTER_SEL_W-1:0];
    end
    for (int b = 0; b < BANK_COUNT; b++)
      request.bucket[b] = BUCKET_W'(bucket_of(b, record.key));
    return request;
  endfunction

  lookup_request_t presented_request [PORT_COUNT];

  // Request FIFO write sides
  always @(posedge core_clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (request_wr_valid[p] && request_wr_ready[p] && presented[p] != null) begin
        request_written(presented[p]);
        presented[p] = null;
        request_wait[p] = request_gap[p];
      end
      if (request_wait[p] > 0) request_wait[p]--;
      if (presented[p] == null && request_wait[p] == 0 && pending[p].size() > 0 && !port_dropping[p]) begin
        presented[p] = pending[p].pop_front();
        presented[p].epoch = port_epoch[p];
        presented[p].seq = port_seq[p];
        port_seq[p] = port_seq[p] + 1'b1;
        presented_request[p] = request_of(presented[p]);
      end
      request_wr_valid[p] <= presented[p] != null;
      request_wr[p] <= presented_request[p];
    end
  end

  // Decision FIFO read sides
  function automatic void decision_delivered(input int port_index, input decision_t value);
    lookup_record record;
    record = null;
    foreach (delivering[port_index][i])
      if (delivering[port_index][i].epoch == value.epoch && delivering[port_index][i].seq == value.seq) begin
        record = delivering[port_index][i];
        delivering[port_index].delete(i);
        break;
      end
    if (record == null) begin
      foreach (flushed_records[i])
        if (flushed_records[i].port == port_index && flushed_records[i].epoch == value.epoch &&
            flushed_records[i].seq == value.seq && flushed_records[i].decided) begin
          record = flushed_records[i];
          flushed_records.delete(i);
          break;
        end
      if (record == null) begin
        fail($sformatf("port %0d delivered a decision (epoch %0d seq %0d drop %0d) for no lookup of this epoch",
                       port_index, value.epoch, value.seq, value.drop));
        return;
      end
      if (value.epoch != port_epoch[port_index]) stale_decisions++;
    end
    if (value.drop !== record.drop)
      fail($sformatf("port %0d delivered drop %0d, the lookup side decided %0d: %s", port_index, value.drop,
                     record.drop, record.describe()));
    delivered_count++;
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < PORT_COUNT; p++)
      if (decision_rd_valid[p] && decision_rd_ready[p])
        decision_delivered(p, decision_rd[p]);
    decision_rd_ready <= ~decision_hold;
  end

  // Host operations: the core side holds one until its completion and sends it again after a reset
  class host_operation;
    int id;
    logic [OPCODE_W-1:0] opcode;
    key_t key;
    logic [SECOND_W-1:0] ttl;
    logic [HOST_TAG_W-1:0] tag;
    bit applied;
    bit completed_lookup;
    bit completed_core;
    bit disturbed;
    int starts;
    int expect_status;
    int expect_detail;
    int status;
    int detail;
    longint sent_at;
    longint done_at;
    longint start_cycle;
    longint done_cycle;
    longint first_access_cycle;
    longint first_write_cycle;
    longint first_fill_cycle;
    longint first_pin_write_time;

    function new(input int id_value, input logic [OPCODE_W-1:0] opcode_value, input key_t key_value,
                 input logic [SECOND_W-1:0] ttl_value);
      id = id_value;
      opcode = opcode_value;
      key = key_value;
      ttl = ttl_value;
      tag = HOST_TAG_W'(id_value);
      applied = 1'b0;
      completed_lookup = 1'b0;
      completed_core = 1'b0;
      disturbed = 1'b0;
      starts = 0;
      first_access_cycle = -1;
      first_write_cycle = -1;
      first_fill_cycle = -1;
      first_pin_write_time = -1;
    endfunction
  endclass

  host_operation held_op = null;
  host_operation last_op = null;
  int operation_count = 0;
  bit op_unsent = 1'b0;
  bit op_resend_hold = 1'b0;
  bit compare_on_completion = 1'b1;
  bit relaxed_compare_next = 1'b0;
  int image_compares = 0;
  int words_resynced = 0;

  assign operation_wr_valid = op_unsent && !operation_wr_in_reset && !op_resend_hold;

  function automatic string opcode_name(input logic [OPCODE_W-1:0] opcode);
    case (opcode)
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      OP_REBUILD: return "REBUILD";
      OP_CLEAR: return "CLEAR";
      OP_AGE_DELETE: return "AGE_DELETE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic string status_name(input int status);
    case (status)
      0: return "INSERTED";
      1: return "REFRESHED";
      2: return "DELETED";
      3: return "ABSENT";
      4: return "TABLE_FULL";
      5: return "TTL_REJECTED";
      6: return "BAD_OPCODE";
      7: return "REBUILT";
      8: return "CLEARED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // Outcomes a replayed operation may report (specification, Operations)
  function automatic bit replay_outcome_ok(input host_operation op);
    case (op.opcode)
      OP_INSERT:
        return (op.status == ST_INSERTED && op.detail <= MOVE_LIMIT) ||
               (op.status == ST_REFRESHED && op.detail >= 1 && op.detail <= 4) ||
               (op.status == op.expect_status && op.detail == op.expect_detail);
      OP_DELETE:
        return (op.status == ST_DELETED && op.detail >= 1 && op.detail <= 4) ||
               (op.status == ST_ABSENT && op.detail == 0);
      OP_REBUILD: return op.status == ST_REBUILT;
      default: return op.status == op.expect_status && op.detail == op.expect_detail;
    endcase
  endfunction

  function automatic void completion_arrived(input completion_t value);
    host_operation op;
    op = held_op;
    if (op == null) begin
      fail($sformatf("completion (tag %0d, %s, detail %0d) with no operation held", value.host_tag,
                     status_name(int'(value.status)), value.detail));
      return;
    end
    if (value.host_tag != op.tag)
      fail($sformatf("completion tag %0d for operation tag %0d", value.host_tag, op.tag));
    op.status = int'(value.status);
    op.detail = int'(value.detail);
    op.completed_core = 1'b1;
    op.done_at = $time;
    if (!op.applied) begin
      fail($sformatf("%s completed (%s) before the lookup side started it", opcode_name(op.opcode),
                     status_name(op.status)));
    end else if (!op.disturbed) begin
      if (op.status != op.expect_status || op.detail != op.expect_detail)
        fail($sformatf("%s of %017h completed %s detail %0d, the model gives %s detail %0d", opcode_name(op.opcode),
                       op.key, status_name(op.status), op.detail, status_name(op.expect_status),
                       op.expect_detail));
    end else if (!replay_outcome_ok(op)) begin
      fail($sformatf("replayed %s of %017h completed %s detail %0d, first run by the model %s detail %0d",
                     opcode_name(op.opcode), op.key, status_name(op.status), op.detail,
                     status_name(op.expect_status), op.expect_detail));
    end
    completions_core++;
    last_op = op;
    held_op = null;
  endfunction

  always @(posedge core_clk) begin
    if (completion_rd_valid) completion_arrived(completion_rd);
    if (operation_wr_valid && operation_wr_ready) op_unsent <= 1'b0;
    else if (held_op != null && operation_wr_in_reset) op_unsent <= 1'b1;
  end

  // Hand an operation to the lookup side; the caller waits with wait_operation
  task automatic send_operation(input logic [OPCODE_W-1:0] opcode, input key_t key, input logic [SECOND_W-1:0] ttl);
    while (held_op != null) @(posedge core_clk);
    @(posedge core_clk);
    held_op = new(operation_count, opcode, key, ttl);
    operation_count++;
    held_op.sent_at = $time;
    operation_wr <= '{opcode: opcode, key: key, ttl: ttl, host_tag: HOST_TAG_W'(held_op.id)};
    op_unsent <= 1'b1;
  endtask

  // Wait for the held operation's completion at the core side
  task automatic wait_operation(input longint limit_cycles, output bit done);
    longint start;
    start = lookup_cycle;
    done = 1'b0;
    while (held_op != null && lookup_cycle - start < limit_cycles) @(posedge core_clk);
    if (held_op != null) begin
      fail($sformatf("%s of %017h not completed within %0d lookup cycles", opcode_name(held_op.opcode),
                     held_op.key, limit_cycles));
      return;
    end
    done = 1'b1;
  endtask

  task automatic run_operation(input logic [OPCODE_W-1:0] opcode, input key_t key, input logic [SECOND_W-1:0] ttl,
                               input longint limit_cycles);
    bit done;
    send_operation(opcode, key, ttl);
    wait_operation(limit_cycles, done);
  endtask

  // Lookup side second: invalid after a lookup reset until the next value arrives
  always @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst) begin
      second_valid <= 1'b0;
      second_publish_delay = $urandom_range(second_republish_limit);
    end else if (!second_valid) begin
      if (second_publish_delay == 0) begin
        second <= second_core;
        second_valid <= 1'b1;
      end else begin
        second_publish_delay--;
      end
    end else begin
      second <= second_core;
    end
  end

  assign second_now = second_core;

  // Step the second; every lookup in flight may be decided at either value
  task automatic set_second(input logic [SECOND_W-1:0] value);
    @(posedge lookup_clk);
    second_core = value;
    table_changed(1'b0);
    @(posedge lookup_clk);
    table_changed(1'b0);
  endtask
