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
    int filter_hit;
    return shun_model_lookup(model, key_high(key), key_low(key), int'(second_now), filter_hit) != 0;
  endfunction

  function automatic bit model_filter_hit(input key_t key);
    int filter_hit;
    void'(shun_model_lookup(model, key_high(key), key_low(key), int'(second_now), filter_hit));
    return filter_hit != 0;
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

  // A power of two: Verilator loses push_back on a bounds-checked element of an array of queues
  localparam int KIND_COUNT = 8;

  key_t pool_key[$];
  int pool_kind[$];
  bit pool_pre_drop[$];
  int kind_members[KIND_COUNT][$];
  bit known_tag[longint unsigned];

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
    bit flush_seen;

    function new(input int id_value, input int pool_value, input key_t key_value, input int port_value);
      id = id_value;
      pool = pool_value;
      key = key_value;
      port = port_value;
      epoch = '0;
      seq = '0;
      floor = 0;
      taken = 1'b0;
      decided = 1'b0;
      flushed = 1'b0;
      flush_seen = 1'b0;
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
  int latency_max_run = 0;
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

  lookup_request_t presented_request [PORT_COUNT];

  // Request FIFO write sides
  always @(posedge core_clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (request_wr_valid[p] && request_wr_ready[p] && presented[p] != null) begin
        bench::request_written(presented[p]);
        presented[p] = null;
        request_wait[p] = request_gap[p];
      end
      if (request_wait[p] > 0) request_wait[p]--;
      if (presented[p] == null && request_wait[p] == 0 && pending[p].size() > 0 && !port_dropping[p]) begin
        presented[p] = pending[p].pop_front();
        presented[p].epoch = port_epoch[p];
        presented[p].seq = port_seq[p];
        port_seq[p] = port_seq[p] + 1'b1;
        presented_request[p] = bench::request_of(presented[p]);
      end
      request_wr_valid[p] <= presented[p] != null;
      request_wr[p] <= presented_request[p];
    end
  end

  // Decision FIFO read sides
  always @(posedge core_clk) begin
    for (int p = 0; p < PORT_COUNT; p++)
      if (decision_rd_valid[p] && decision_rd_ready[p])
        bench::decision_delivered(p, decision_rd[p]);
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

  always @(posedge core_clk) begin
    if (completion_rd_valid) bench::completion_arrived(completion_rd);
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
