// Enforcement edges: ENFORCE_ON at a hand-over, recorded drops across ENFORCE_OFF

`ifndef TOP_TB_NETLIST
  // Offsets of the enable from the hand-over, in core cycles
  int window_offsets[$] = '{-3, -2, -1, 0, 1, 2, 3, 5, 8, 20, 100};

  // Core edges and what the flops took at them
  // A process woken by a posedge reads the values from before the edge, which are
  // the values that the flops take at it.
  longint unsigned core_edge = 0;
  bit window_watch = 1'b0;
  longint unsigned window_handover;
  longint unsigned window_rejected;
  longint unsigned window_completion;
  longint unsigned window_enable;
  longint unsigned window_disable;
  bit window_allowed;

  always @(posedge osc_clk) begin
    core_edge++;
    if (window_watch) begin
      if (window_handover == 0 && dut.host_operation_valid && dut.host_operation_ready)
        window_handover = core_edge;
      if (window_rejected == 0 && dut.host.local_reject)
        window_rejected = core_edge;
      if (window_completion == 0 && dut.host_completion_valid && dut.host_completion_ready)
        window_completion = core_edge;
      if (window_enable == 0 && dut.enforce_enable) begin
        window_enable = core_edge;
        window_allowed = dut.enforce_allowed;
      end
      if (window_disable == 0 && dut.enforce_disable)
        window_disable = core_edge;
    end
  end

  // Lookup edges at which the operation reached the update engine and enforcement reached the lookup side
  longint unsigned lookup_edge = 0;
  longint unsigned window_arrival;
  longint unsigned window_lookup_enforcing;

  always @(posedge dut.lookup_clk) begin
    lookup_edge++;
    if (window_watch) begin
      if (window_arrival == 0 && dut.operation_rd_valid)
        window_arrival = lookup_edge;
      if (window_lookup_enforcing == 0 && dut.lookup_status.enforcing)
        window_lookup_enforcing = lookup_edge;
    end
  end

  // Slow the enforcing flag's crossing into lookup_clk
  // The flag at the output of lookup_control is forced to the synchronizer's
  // first stage delayed by one more flop plus flag_delay, so flag_delay 0 gives
  // the synchronizer's own timing. The output exists whether or not the lookup
  // side reads the flag, so the test builds against either.
  localparam int FLAG_DELAY_LIMIT = 4;
  int flag_delay = 0;
  logic [FLAG_DELAY_LIMIT:0] flag_stages = '0;
  logic flag_slowed;
  int flag_mismatches = 0;

  always @(posedge dut.lookup_clk or posedge dut.lookup_rst)
    if (dut.lookup_rst)
      flag_stages <= '0;
    else
      flag_stages <= {flag_stages[FLAG_DELAY_LIMIT-1:0], dut.lookup_status.enforcing_sync.stage};

  assign flag_slowed = flag_stages[flag_delay];

  // Force the flag again at every change of its slowed copy
  // The simulator holds the value that a forced expression had when the force
  // ran, and does not follow the expression later.
  always @(flag_slowed or flag_delay)
    if (flag_delay != 0)
      force dut.lookup_status.enforcing = flag_slowed;

  // Check that the force holds the flag
  always @(negedge dut.lookup_clk)
    if (flag_delay != 0 && dut.lookup_status.enforcing !== flag_slowed)
      flag_mismatches++;

  task automatic slow_flag(input int delay);
    flag_delay = delay;
    if (delay == 0)
      release dut.lookup_status.enforcing;
  endtask

  function automatic void window_restart;
    window_arrival = 0;
    window_lookup_enforcing = 0;
    window_handover = 0;
    window_rejected = 0;
    window_completion = 0;
    window_enable = 0;
    window_disable = 0;
    window_allowed = 1'b0;
    window_watch = 1'b1;
  endfunction

  // Shorten the sweeps of REBUILD and CLEAR
  // A full REBUILD takes about 0.2 s and a CLEAR 47 ms of simulated time, so once
  // each bank's sweep has written its first eight words its address is moved to
  // the last words of the sweep, and a REBUILD then counts only the last 16
  // buckets. The words skipped must already hold what the operation would write.
  localparam logic [21:0] SWEEP_MARK = 22'd8;
  localparam logic [21:0] FILTER_SWEEP_TAIL = 22'h1F_FFF0;
  localparam logic [21:0] CLEAR_SWEEP_TAIL = 22'h3F_FF00;
  localparam logic [18:0] REBUILD_FIRST_BUCKET = 19'h7_FFF0;
  localparam int REBUILD_FIRST_ADDRESS = 32'h20_0000 + 4 * 32'h7_FFF0;
  bit shorten_sweeps = 1'b0;
  int sweeps_shortened = 0;

  for (genvar b = 0; b < 2; b++) begin : sweep_shortener
    always @(negedge dut.lookup_clk)
      if (shorten_sweeps && dut.lookup.updates.bank[b].issuer.request_valid
          && dut.lookup.updates.bank[b].issuer.request_address == SWEEP_MARK) begin
        if (dut.lookup.updates.bank[b].issuer.kind_held == update_pkg::ACCESS_SWEEP_FILTER) begin
          dut.lookup.updates.bank[b].issuer.request_address = FILTER_SWEEP_TAIL;
          if (b == 0)
            dut.lookup.updates.rebuild_bucket = REBUILD_FIRST_BUCKET;
          sweeps_shortened++;
        end else if (dut.lookup.updates.bank[b].issuer.kind_held == update_pkg::ACCESS_SWEEP_ALL) begin
          dut.lookup.updates.bank[b].issuer.request_address = CLEAR_SWEEP_TAIL;
          dut.lookup.updates.bank[b].issuer.request_data = shun_pkg::ENTRY_WORD0_EMPTY;
          dut.lookup.updates.bank[b].issuer.request_lock = 1'b1;
          sweeps_shortened++;
        end
      end
  end

  // Count the words that the shortened REBUILD clears without counting them again
  // Its filter words must hold no count, and its buckets no valid entry.
  function automatic int rebuild_words_in_use;
    int used;
    used = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 16; address++)
        if (shun_model_read_word(model, bank, address) != FILTER_WORD_EMPTY)
          used++;
      for (int address = int'(FILTER_SWEEP_TAIL); address < BUCKET_BASE; address++)
        if (shun_model_read_word(model, bank, address) != FILTER_WORD_EMPTY)
          used++;
      for (int address = REBUILD_FIRST_ADDRESS; address < BANK_WORDS; address += 2)
        if (shun_model_read_word(model, bank, address) & (64'h1 << 35))
          used++;
    end
    return used;
  endfunction

  // Free those words: delete each preloaded key that uses them from the model, then load the banks again
  task automatic free_rebuild_words;
    int used;
    int now_used;
    int detail;
    int removed;
    used = rebuild_words_in_use();
    removed = 0;
    foreach (blocked_keys[i]) begin
      if (used == 0)
        break;
      void'(shun_model_apply(model, OP_DELETE, blocked_keys[i].high, blocked_keys[i].low, 0, second_now, detail));
      now_used = rebuild_words_in_use();
      if (now_used < used) begin
        removed++;
        used = now_used;
      end else begin
        void'(shun_model_load_key(model, blocked_keys[i].high, blocked_keys[i].low, 100_000, second_now));
      end
    end
    used = rebuild_words_in_use();
    if (removed != 0) begin
      load_tables();
      note($sformatf("%0d preloaded keys deleted from the model and the banks loaded again, because they used words of the shortened REBUILD",
                     removed));
    end
    if (used != 0)
      fail($sformatf("%0d words that the shortened REBUILD clears are still in use", used));
  endtask

  // Write marks into the words that the shortened CLEAR sweeps, so that the table check sees its writes
  task automatic mark_clear_words;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < int'(SWEEP_MARK); address++)
        sram_write(bank, address, 36'h0);
      for (int address = int'(CLEAR_SWEEP_TAIL); address < BANK_WORDS; address++)
        sram_write(bank, address, address % 2 == 0 ? 36'h0 : 36'h5);
    end
  endtask

  // Start a CONTROL write through the pins and hold it before the last rising SCLK edge
  bit held_write_done;

  task automatic start_held_control(input logic [31:0] value);
    host.hold_last = 1'b1;
    held_write_done = 1'b0;
    fork
      begin
        automatic logic [31:0] word = value;
        write_register(REG_CONTROL, word);
        held_write_done = 1'b1;
      end
    join_none
    while (!host.holding)
      @(posedge osc_clk);
  endtask

  task automatic finish_held_control;
    while (!held_write_done)
      @(posedge osc_clk);
  endtask

  // Release the held SCLK edge in the cycle before a chosen core edge
  task automatic release_before(input longint edge_number);
    while (longint'(core_edge) + 1 < edge_number)
      @(negedge osc_clk);
    host.hold_last = 1'b0;
  endtask

  // One enable at one offset from the hand-over of one operation
  task automatic window_case(input int opcode, input int offset, output bit passed);
    logic [31:0] value;
    longint write_latency;
    longint release_edge;
    longint handover_edge;
    longint last_edge;
    longint unsigned watch_start;
    longint lead;
    int tag;
    int status;
    int errors_before;
    bit handed_over;
    bit bypass_kept;
    bit bypass_read;
    bit expect_ignored;
    int expected_status;
    string what;
    string gate;
    string taken;
    string bypass_text;
    string verdict;

    errors_before = errors;
    what = $sformatf("%s offset %0d", opcode_name(opcode), offset);
    if (flag_delay != 0)
      what = $sformatf("%s, flag slowed %0d", what, flag_delay);

    // Leave enforcement, and time a CONTROL write from its released SCLK edge to its pulse
    window_restart();
    start_held_control(32'h1 << CONTROL_ENFORCE_OFF);
    release_edge = longint'(core_edge) + 4;
    release_before(release_edge);
    finish_held_control();
    if (window_disable == 0) begin
      fail($sformatf("%s: the ENFORCE_OFF write gave no enforce_disable pulse", what));
      passed = 1'b0;
      return;
    end
    write_latency = longint'(window_disable) - release_edge;
    for (int attempt = 0; attempt < 10; attempt++) begin
      read_register(REG_STATUS, value);
      if (value[STATUS_BYPASS])
        break;
      #(US);
    end
    if (!value[STATUS_BYPASS])
      fail($sformatf("%s: STATUS.BYPASS still reads 0 after ENFORCE_OFF", what));

    // Queue the operation with the host port's issue held, so that the hand-over waits at the head
    force dut.host.can_issue = 1'b0;
    queue_operation(opcode, '{0, 0}, 0, tag);
    repeat (40) @(posedge osc_clk);
    if (dut.host.issue_valid !== 1'b1)
      fail($sformatf("%s: the operation did not reach the head of the command FIFO", what));

    // Place the enable's SCLK edge and the hand-over so that they meet at the offset
    start_held_control(32'h1 << CONTROL_ENFORCE_ON);
    window_restart();
    watch_start = now_ps();
    release_edge = longint'(core_edge) + 4 + (offset > write_latency ? offset - write_latency : 0);
    handover_edge = release_edge + write_latency - offset;
    last_edge = release_edge > handover_edge ? release_edge : handover_edge;
    while (longint'(core_edge) + 1 <= last_edge) begin
      @(negedge osc_clk);
      if (longint'(core_edge) + 1 == release_edge)
        host.hold_last = 1'b0;
      if (longint'(core_edge) + 1 == handover_edge)
        release dut.host.can_issue;
    end
    finish_held_control();

    // Follow the operation to its completion
    handed_over = window_handover != 0;
    if (!handed_over && window_rejected != 0)
      local_status[tag] = ST_BAD_OPCODE;
    wait_completion(tag, 300, status);
    read_register(REG_STATUS, value);
    bypass_read = value[STATUS_BYPASS];
    bypass_kept = bypass_all(watch_start, now_ps());

    // Check the placement, then the interface's outcome
    if (window_enable == 0)
      fail($sformatf("%s: the ENFORCE_ON write gave no enforce_enable pulse", what));
    else if (!handed_over && window_rejected == 0)
      fail($sformatf("%s: the operation was neither handed over nor refused", what));
    else if (longint'(window_enable) - longint'(handed_over ? window_handover : window_rejected) != offset)
      fail($sformatf("%s: the enable came at edge %0d and the hand-over at %0d, not at the offset", what,
                     window_enable, handed_over ? window_handover : window_rejected));
    expect_ignored = offset >= 0;
    if (expect_ignored && handed_over && window_completion != 0 && window_completion <= window_enable)
      fail($sformatf("%s: the operation completed at edge %0d, before the enable", what, window_completion));
    if (opcode == OP_REBUILD)
      expected_status = expect_ignored ? ST_REBUILT : ST_BAD_OPCODE;
    else
      expected_status = ST_CLEARED;
    if (status != expected_status)
      fail($sformatf("%s: completed %s, expected %s", what, status_name(status), status_name(expected_status)));
    if (expect_ignored && !(bypass_kept && bypass_read))
      fail($sformatf("%s: the enable was taken (bypass %s, STATUS.BYPASS %0d after the completion)", what,
                     bypass_kept ? "held" : "fell", bypass_read));
    if (!expect_ignored && bypass_read)
      fail($sformatf("%s: the enable before the hand-over was ignored (STATUS.BYPASS 1)", what));
    check_tables(1'b0, $sformatf("after %s", what));

    // Report the case on one line
    passed = errors == errors_before;
    gate = window_allowed ? "open" : "closed";
    if (handed_over)
      taken = $sformatf("handed over at edge %0d, completed %s at edge %0d", window_handover, status_name(status),
                        window_completion);
    else
      taken = $sformatf("refused by the host port at edge %0d, completed %s", window_rejected, status_name(status));
    bypass_text = bypass_kept ? "held at 1" : "fell";
    if (handed_over && window_lookup_enforcing != 0) begin
      lead = longint'(window_arrival) - longint'(window_lookup_enforcing);
      if (lead < 0)
        taken = {taken, $sformatf(", enforcing flag in lookup_clk %0d lookup cycles after the operation", -lead)};
      else
        taken = {taken, $sformatf(", enforcing flag in lookup_clk %0d lookup cycles before the operation", lead)};
    end
    verdict = passed ? "ok" : "FAIL";
    note($sformatf("result %s: write latency %0d, enable at edge %0d (gate %s), %s, bypass %s, STATUS.BYPASS %0d: %s",
                   what, write_latency, window_enable, gate, taken, bypass_text, bypass_read, verdict));
    window_watch = 1'b0;
  endtask

  task automatic test_enforce_window_top;
    bit passed;
    string failed_rebuild[FLAG_DELAY_LIMIT+1];
    string failed_clear[FLAG_DELAY_LIMIT+1];
    require_lookup();
    require_sram_controller();

    // REBUILD over the preloaded table, which the shortened run must leave as it is
    free_rebuild_words();
    note("REBUILD and CLEAR are shortened: each bank's sweep jumps from word 8 to its last words, and REBUILD counts the last 16 buckets");
    shorten_sweeps = 1'b1;
    for (int delay = 0; delay <= FLAG_DELAY_LIMIT; delay++) begin
      note($sformatf("REBUILD with the enforcing flag slowed by %0d lookup cycles", delay));
      slow_flag(delay);
      failed_rebuild[delay] = "";
      foreach (window_offsets[i]) begin
        window_case(OP_REBUILD, window_offsets[i], passed);
        if (!passed)
          failed_rebuild[delay] = {failed_rebuild[delay], $sformatf(" %0d", window_offsets[i])};
      end
    end
    slow_flag(0);

    // CLEAR over an empty table with marks in the words that it sweeps
    shun_model_reset(model);
    load_tables();
    note("the model and both banks emptied for the CLEAR cases");
    for (int delay = 0; delay <= FLAG_DELAY_LIMIT; delay++) begin
      note($sformatf("CLEAR with the enforcing flag slowed by %0d lookup cycles", delay));
      slow_flag(delay);
      failed_clear[delay] = "";
      foreach (window_offsets[i]) begin
        mark_clear_words();
        window_case(OP_CLEAR, window_offsets[i], passed);
        if (!passed)
          failed_clear[delay] = {failed_clear[delay], $sformatf(" %0d", window_offsets[i])};
      end
    end
    slow_flag(0);
    shorten_sweeps = 1'b0;

    // Summarize by delay
    if (flag_mismatches != 0)
      fail($sformatf("the forced enforcing flag differed from its slowed copy in %0d lookup cycles", flag_mismatches));
    note($sformatf("%0d sweeps shortened", sweeps_shortened));
    for (int delay = 0; delay <= FLAG_DELAY_LIMIT; delay++) begin
      note($sformatf("flag slowed %0d: REBUILD offsets that fail:%s", delay,
                     failed_rebuild[delay] == "" ? " none" : failed_rebuild[delay]));
      note($sformatf("flag slowed %0d: CLEAR offsets that fail:%s", delay,
                     failed_clear[delay] == "" ? " none" : failed_clear[delay]));
    end
  endtask

  initial begin : enforce_window_top_process
    while (separate_test != 40) @(separate_test);
    test_enforce_window_top();
    separate_done = 1'b1;
  end
`endif

`ifndef TOP_TB_NETLIST
  // Recorded drops across ENFORCE_OFF
  // The hold queue of port q sends the frames of port q ^ 1. Each frame is numbered from the
  // sequence header and the second data word behind it on the push bus (frame bytes 8 to 11, the
  // number in the source MAC address), so that the hold queue's drop decisions can be tied to the
  // frames seen at the pins.
  localparam int DROPS_SEQUENCES = 1 << shun_pkg::SEQ_W;

  bit drops_watching = 1'b0;
  int drops_frame_of[4][DROPS_SEQUENCES];
  int drops_sequence[4] = '{default: 0};
  int drops_words[4] = '{default: -1};
  int drops_unnumbered[4] = '{default: 0};

  // What each hold queue did with each frame, by frame number
  longint unsigned drops_taken_at[4][int];
  bit drops_taken_at_head[4][int];
  longint unsigned drops_sent_at[4][int];
  longint unsigned drops_dropped_at[4][int];
  bit drops_sent_in_bypass[4][int];
  longint unsigned drops_wire_at[4][int];
  int drops_written[4] = '{default: 0};
  bit drops_decided_in[4][int];
  int drops_decided_in_bypass[4] = '{default: 0};
  int drops_taken_slot[4] = '{default: 0};
  int drops_taken_head[4] = '{default: 0};
  int drops_released_in_bypass[4] = '{default: 0};
  int drops_held_in_bypass[4] = '{default: 0};
  int drops_late_taken[4] = '{default: 0};
  int drops_planted[4] = '{default: -1};

  function automatic void drops_taken(input int q, input int seq, input bit at_head);
    int frame;
    frame = drops_frame_of[q][seq];
    if (frame < 0) begin
      fail($sformatf("port %0d: a drop was taken for sequence %0d, whose frame number was not seen", q, seq));
      return;
    end
    if (drops_taken_at[q].exists(frame))
      fail($sformatf("port %0d: a drop for frame %0d of port %0d (sequence %0d) was taken at %0d ns, and once before at %0d ns",
                     q, frame, q ^ 1, seq, now_ps() / NS, drops_taken_at[q][frame] / NS));
    drops_taken_at[q][frame] = now_ps();
    drops_taken_at_head[q][frame] = at_head;
    if (at_head)
      drops_taken_head[q]++;
    else
      drops_taken_slot[q]++;
    if (drops_sent_at[q].exists(frame)) begin
      drops_late_taken[q]++;
      fail($sformatf("port %0d: a drop for frame %0d of port %0d (sequence %0d) was taken at %0d ns, after the frame was released to be sent at %0d ns",
                     q, frame, q ^ 1, seq, now_ps() / NS, drops_sent_at[q][frame] / NS));
    end
  endfunction

  function automatic void drops_decided(input int q, input int seq);
    if (drops_frame_of[q][seq] >= 0)
      drops_decided_in[q][drops_frame_of[q][seq]] = 1'b1;
  endfunction

  function automatic void drops_released(input int q, input int seq, input bit dropped, input bit in_bypass);
    int frame;
    frame = drops_frame_of[q][seq];
    if (frame < 0) begin
      drops_unnumbered[q]++;
      return;
    end
    if (in_bypass && drops_decided_in[q].exists(frame))
      drops_decided_in_bypass[q]++;
    if (dropped)
      drops_dropped_at[q][frame] = now_ps();
    if (!dropped) begin
      drops_sent_at[q][frame] = now_ps();
      drops_sent_in_bypass[q][frame] = in_bypass;
      if (drops_planted[q] == -2) begin
        drops_planted[q] = frame;
        note($sformatf("planted: frame %0d of port %0d, released to be sent by port %0d, is taken as a recorded drop",
                       frame, q ^ 1, q));
      end
    end
    // Count only drops from the scoreboard; one used at the head can meet the bypass edge
    if (!drops_taken_at[q].exists(frame) || drops_taken_at_head[q][frame] || !in_bypass)
      return;
    drops_released_in_bypass[q]++;
    if (dropped)
      drops_held_in_bypass[q]++;
  endfunction

  // Watch each hold queue's input, its lookup decisions and its releases
  // These are hierarchical names inside rtl/port/hold_queue.sv; a renamed one stops the build.
  for (genvar q = 0; q < 4; q++) begin : drop_watch
    always @(posedge dut.core_clk)
      if (drops_watching) begin
        // Number each frame on the push bus from its partner
        if (dut.stream_wr[q ^ 1]) begin
          if (dut.stream_ctrl[q ^ 1] == shun_pkg::CTRL_SEQUENCE) begin
            drops_sequence[q] = int'(dut.stream_data[q ^ 1][shun_pkg::SEQ_W-1:0]);
            drops_frame_of[q][drops_sequence[q]] = -1;
            drops_words[q] = 0;
          end else if (dut.stream_ctrl[q ^ 1] == shun_pkg::CTRL_TRAILER) begin
            drops_words[q] = -1;
          end else if (dut.stream_ctrl[q ^ 1] != shun_pkg::CTRL_METADATA && drops_words[q] >= 0) begin
            drops_words[q]++;
            if (drops_words[q] == 2) begin
              drops_frame_of[q][drops_sequence[q]] = int'(dut.stream_data[q ^ 1][63:32]);
              drops_words[q] = -1;
            end
          end
        end

        // Take the lookup drops that the queue writes into its scoreboard or uses at the head
        // A decision that releases the head can be written into its slot in the same cycle, and
        // is taken once
        if (dut.port[q].transmit.queue.remote_write) begin
          drops_written[q]++;
          drops_decided(q, int'(dut.port[q].transmit.queue.remote.seq));
        end
        if (dut.port[q].transmit.queue.release_frame && dut.port[q].transmit.queue.remote_drop)
          drops_taken(q, int'(dut.port[q].transmit.queue.head_seq), 1'b1);
        else if (dut.port[q].transmit.queue.remote_write && dut.port[q].transmit.queue.remote.drop)
          drops_taken(q, int'(dut.port[q].transmit.queue.remote.seq), 1'b0);
        if (dut.port[q].transmit.queue.release_frame)
          drops_released(q, int'(dut.port[q].transmit.queue.head_seq), dut.port[q].transmit.queue.drop_any,
                         dut.bypass);
      end
  end

  // Record every frame that leaves a port by its number
  function automatic logic [7:0] drops_wire_byte(input int p, input int frame, input int index);
    case (p)
      0: return port[0].phy.frame_byte(frame, index);
      1: return port[1].phy.frame_byte(frame, index);
      2: return port[2].phy.frame_byte(frame, index);
      default: return port[3].phy.frame_byte(frame, index);
    endcase
  endfunction

  int drops_wire_seen[4] = '{default: 0};
  int drops_wire_unnumbered[4] = '{default: 0};

  task automatic drops_watch_wire;
    int frame;
    while (drops_watching) begin
      for (int p = 0; p < 4; p++)
        while (drops_wire_seen[p] < phy_frames_seen(p)) begin
          if (phy_seen_length(p, drops_wire_seen[p]) >= 12 && drops_wire_byte(p, drops_wire_seen[p], 6) == 8'h02
              && drops_wire_byte(p, drops_wire_seen[p], 7) == 8'(p ^ 1)) begin
            frame = 0;
            for (int i = 8; i < 12; i++)
              frame = (frame << 8) | int'(drops_wire_byte(p, drops_wire_seen[p], i));
            drops_wire_at[p][frame] = now_ps();
          end else begin
            drops_wire_unnumbered[p]++;
          end
          drops_wire_seen[p]++;
        end
      #(500 * NS);
    end
  endtask

  // Last rise of bypass at the pins up to a time
  function automatic longint unsigned drops_bypass_rise(input longint unsigned at);
    longint unsigned rise;
    rise = 0;
    for (int i = 1; i < bypass_time.size() && bypass_time[i] <= at; i++)
      if (bypass_value[i] && !bypass_value[i - 1])
        rise = bypass_time[i];
    return rise;
  endfunction

  // Line-rate traffic: a third of the frames with a key in the table, three in four of 64 bytes
  key_t drops_keys[$];
  bit drops_stop = 1'b0;
  int drops_running = 0;

  function automatic Frame drops_frame(input int port);
    Frame frame;
    key_t key;
    int length;
    int pick;
    length = $urandom_range(0, 3) != 0 ? 64 : $urandom_range(65, 1463);
    pick = $urandom_range(0, 2);
    if (pick == 2) begin
      frame = make_frame(port, KIND_NON_IP, 0, length, '{0, 0}, 1'b0, -1);
    end else begin
      key = pick == 0 ? drops_keys[$urandom_range(0, drops_keys.size() - 1)] : clean_key($urandom_range(0, 2) == 0);
      frame = make_frame(port, key.high[0] ? KIND_IPV6 : KIND_IPV4, $urandom_range(0, 1), length, key, 1'b0, -1);
    end
    frame.gap = 12;
    return frame;
  endfunction

  task automatic drops_traffic(input int port);
    drops_running++;
    while (!drops_stop)
      send_frame(drops_frame(port));
    drops_running--;
  endtask

  // Hold every lookup decision at the read side of its decision FIFO, then let them go together
  // The FIFO's own ready is forced, so that it keeps the word, and so is the hold queue's valid.
  // Once let go, the queue takes a decision every few cycles, so the frames behind each head
  // frame have theirs in before they reach the head, which traffic at line rate alone seldom
  // gives (runs/bypass-drops.md).
  task automatic drops_hold_port(input int p, input bit value);
    case (p)
      0: if (value) begin
        force dut.crossings.crossing[0].decision_fifo.rd_ready = 1'b0;
        force dut.port[1].transmit.queue.decision_valid = 1'b0;
      end else begin
        release dut.crossings.crossing[0].decision_fifo.rd_ready;
        release dut.port[1].transmit.queue.decision_valid;
      end
      1: if (value) begin
        force dut.crossings.crossing[1].decision_fifo.rd_ready = 1'b0;
        force dut.port[0].transmit.queue.decision_valid = 1'b0;
      end else begin
        release dut.crossings.crossing[1].decision_fifo.rd_ready;
        release dut.port[0].transmit.queue.decision_valid;
      end
      2: if (value) begin
        force dut.crossings.crossing[2].decision_fifo.rd_ready = 1'b0;
        force dut.port[3].transmit.queue.decision_valid = 1'b0;
      end else begin
        release dut.crossings.crossing[2].decision_fifo.rd_ready;
        release dut.port[3].transmit.queue.decision_valid;
      end
      default: if (value) begin
        force dut.crossings.crossing[3].decision_fifo.rd_ready = 1'b0;
        force dut.port[2].transmit.queue.decision_valid = 1'b0;
      end else begin
        release dut.crossings.crossing[3].decision_fifo.rd_ready;
        release dut.port[2].transmit.queue.decision_valid;
      end
    endcase
  endtask

  task automatic drops_hold(input longint unsigned wait_first, input longint unsigned length);
    #(wait_first);
    for (int p = 0; p < 4; p++)
      drops_hold_port(p, 1'b1);
    #(length);
    for (int p = 0; p < 4; p++)
      drops_hold_port(p, 1'b0);
  endtask

  // Hold queue levels in words, ports 0 to 3
  function automatic string drops_levels;
    return $sformatf("%0d %0d %0d %0d", dut.port[0].transmit.queue_level, dut.port[1].transmit.queue_level,
                     dut.port[2].transmit.queue_level, dut.port[3].transmit.queue_level);
  endfunction

  // Read every counter in one burst
  task automatic drops_counters(output longint unsigned values[STAT_TOTAL]);
    logic [31:0] words[$];
    read_words(REG_STAT_BASE, 2 * STAT_TOTAL, words);
    for (int i = 0; i < STAT_TOTAL; i++)
      values[i] = {words[2 * i + 1], words[2 * i]};
  endtask

  function automatic string drops_four(input longint unsigned values[STAT_TOTAL],
                                       input longint unsigned first[STAT_TOTAL], input int offset);
    return $sformatf("%0d %0d %0d %0d", values[offset] - first[offset], values[16 + offset] - first[16 + offset],
                     values[32 + offset] - first[32 + offset], values[48 + offset] - first[48 + offset]);
  endfunction

  task automatic test_bypass_drops;
    longint unsigned first[STAT_TOTAL];
    longint unsigned last[STAT_TOTAL];
    longint unsigned confirmed;
    longint unsigned counted;
    longint unsigned expected;
    longint unsigned bypass_at;
    longint unsigned start;
    longint unsigned rise;
    longint unsigned dropped_rise;
    int dropped_seen_before[4];
    int in_bypass_before[4];
    int held_before[4];
    int round_in_bypass[4];
    int round_held[4];
    int rounds;
    int status;
    int needed;
    int reached;
    int taken;
    int frames_sent_before[4];
    string levels;
    string hold_text;
    int hold;
    int window;
    longint unsigned hold_length;
    longint unsigned hold_start;
    longint unsigned settle;
    longint unsigned delay;
    longint unsigned lead;
    longint unsigned released_at;
    longint unsigned write_latency;
    key_t key;
    require_lookup();
    require_sram_controller();
    long_frames = 1'b0;
    if (!$value$plusargs("drop_rounds=%d", rounds))
      rounds = 128;
    if (!$value$plusargs("drop_hold=%d", hold))
      hold = 1;
    if (rounds < 16)
      fail($sformatf("%0d rounds asked for, fewer than the 16 that the test needs", rounds));

    // Keys inserted through the host port, beside the preloaded ones
    for (int i = 0; i < 8; i++) begin
      key = clean_key(i % 3 == 2);
      operation_keys.push_back(key);
      run_operation(OP_INSERT, key, 7200, ST_INSERTED, status);
      drops_keys.push_back(key);
    end
    for (int i = 0; i < 56; i++)
      drops_keys.push_back(blocked_keys[$urandom_range(0, blocked_keys.size() - 1)]);
    note($sformatf("8 keys inserted through the host port; traffic keys in the table: %0d", drops_keys.size()));

    // Far ends within 100 ppm of the oscillator, two of them wandering across it
    set_far_end(0, osc_ppb - 90_000, 10_000);
    set_far_end(1, osc_ppb + 90_000, 10_000);
    set_far_end(2, osc_ppb - 30_000, 60_000);
    set_far_end(3, osc_ppb + 40_000, 50_000);
    note("far ends against the oscillator: port 0 80 to 100 ppm fast, port 1 80 to 100 ppm slow, port 2 90 ppm fast to 30 ppm slow, port 3 10 ppm fast to 90 ppm slow");

    // Counters at the start of the interval
    drops_counters(first);
    note($sformatf("counters before the traffic: CONFIRMED %0d, DROPPED %0d %0d %0d %0d, LATE_DROPS %0d %0d %0d %0d",
                   first[STAT_CONFIRMED], first[STAT_DROPPED], first[16 + STAT_DROPPED], first[32 + STAT_DROPPED],
                   first[48 + STAT_DROPPED], first[STAT_LATE_DROPS], first[16 + STAT_LATE_DROPS],
                   first[32 + STAT_LATE_DROPS], first[48 + STAT_LATE_DROPS]));
    for (int p = 0; p < 4; p++) begin
      dropped_seen_before[p] = frames_dropped[p];
      frames_sent_before[p] = frames_sent[p];
      drops_planted[p] = skewed("drops_wire") && p == 0 ? -2 : -1;
    end

    // Start the watchers and the traffic
    drops_watching = 1'b1;
    fork
      drops_watch_wire();
    join_none
    note("line-rate traffic with 12-byte gaps on every port: a third of the frames with a key in the table, a third with a clean key, a third without a key; three in four of 64 bytes, the rest 65 to 1,463 bytes");
    drops_stop = 1'b0;
    fork
      drops_traffic(0);
      drops_traffic(1);
      drops_traffic(2);
      drops_traffic(3);
    join_none
    #(10 * US);

    // ENFORCE_OFF for 2 us, then ENFORCE_ON, in rounds
    // The frames behind held decisions may take longer than 2 us, so the rounds are a slow window.
    if (hold) begin
      note($sformatf("%0d rounds: 2 to 4 us, then 0 to 2 us, ENFORCE_OFF, 2 us of bypass, ENFORCE_ON; decisions held for 1 to 3 us until 0 to 600 ns before bypass is expected",
                     rounds));
      window = open_loss_window(4'b1111, now_ps(), WINDOW_SLOW);
    end else begin
      note($sformatf("%0d rounds: 2 to 4 us, then 0 to 2 us, ENFORCE_OFF, 2 us of bypass, ENFORCE_ON", rounds));
    end
    write_latency = 1300 * NS;
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < 4; p++) begin
        in_bypass_before[p] = drops_released_in_bypass[p];
        held_before[p] = drops_held_in_bypass[p];
      end
      // Hold the decisions for 1 to 3 us, up to 0 to 600 ns before bypass is expected. The 2 to 4 us
      // after each ENFORCE_ON are spent at the start of the next round, so that the hold fits before
      // the write.
      settle = longint'($urandom_range(2000, 4000)) * NS;
      delay = longint'($urandom_range(0, 2000)) * NS;
      lead = longint'($urandom_range(0, 600)) * NS;
      hold_length = longint'($urandom_range(1000, 3000)) * NS;
      hold_start = settle + delay + write_latency - lead - hold_length;
      if (hold)
        fork
          drops_hold(hold_start, hold_length);
        join_none
      released_at = now_ps() + hold_start + hold_length;
      #(settle + delay);
      levels = drops_levels();
      start = now_ps();
      write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_OFF);
      while (bypass_a !== 1'b1 && now_ps() < start + 10 * US)
        #(10 * NS);
      if (bypass_a !== 1'b1)
        fail($sformatf("round %0d: bypass did not start within 10 us of ENFORCE_OFF", round));
      bypass_at = now_ps();
      write_latency = bypass_at - start;
      #(2 * US);
      write_register(REG_CONTROL, 32'h1 << CONTROL_ENFORCE_ON);
      start = now_ps();
      while (bypass_a !== 1'b0 && now_ps() < start + 10 * US)
        #(10 * NS);
      if (bypass_a !== 1'b0) begin
        fail($sformatf("round %0d: bypass did not end within 10 us of ENFORCE_ON", round));
        enable_enforcement();
      end
      for (int p = 0; p < 4; p++) begin
        round_in_bypass[p] = drops_released_in_bypass[p] - in_bypass_before[p];
        round_held[p] = drops_held_in_bypass[p] - held_before[p];
      end
      if (hold)
        hold_text = $sformatf("decisions held %0d ns up to %0d ns before bypass", hold_length / NS,
                              (longint'(bypass_at) - longint'(released_at)) / longint'(NS));
      else
        hold_text = "no hold";
      note($sformatf("round %0d: %s, hold queue levels %s words at ENFORCE_OFF, bypass from %0d to %0d ns; recorded drops released in bypass on ports 0 to 3: %0d %0d %0d %0d, of which held: %0d %0d %0d %0d",
                     round, hold_text, levels, bypass_at / NS, now_ps() / NS, round_in_bypass[0], round_in_bypass[1], round_in_bypass[2],
                     round_in_bypass[3], round_held[0], round_held[1], round_held[2], round_held[3]));
    end
    #(longint'($urandom_range(2000, 4000)) * NS);

    // Let every frame leave, then read the counters 10 us later
    drops_stop = 1'b1;
    wait (drops_running == 0);
    if (hold)
      close_loss_window(window, now_ps());
    drain_traffic();
    #(10 * US);
    drops_watching = 1'b0;
    #(US);
    drops_counters(last);
    for (int p = 0; p < 4; p++)
      note($sformatf("hold queue of port %0d: %0d frames in from port %0d, %0d left at the pins; %0d lookup decisions written into the scoreboard, %0d of them drops, and %0d drops taken at the head; %0d frames with a recorded decision released in bypass, %0d of them drops, %0d held",
                     p, frames_sent[p ^ 1] - frames_sent_before[p ^ 1], p ^ 1, drops_wire_seen[p], drops_written[p],
                     drops_taken_slot[p], drops_taken_head[p], drops_decided_in_bypass[p], drops_released_in_bypass[p],
                     drops_held_in_bypass[p]));
    note($sformatf("rises over the interval: CONFIRMED %0d; DROPPED %s; LATE_DROPS %s; BYPASS_RELEASED %s; LATE_DECISIONS %s; BYPASS_ENTRIES %0d",
                   last[STAT_CONFIRMED] - first[STAT_CONFIRMED], drops_four(last, first, STAT_DROPPED),
                   drops_four(last, first, STAT_LATE_DROPS), drops_four(last, first, STAT_BYPASS_RELEASED),
                   drops_four(last, first, STAT_LATE_DECISIONS), last[STAT_BYPASS_ENTRIES] - first[STAT_BYPASS_ENTRIES]));

    // CONFIRMED against DROPPED and LATE_DROPS of the four ports
    confirmed = last[STAT_CONFIRMED] - first[STAT_CONFIRMED];
    counted = 0;
    for (int p = 0; p < 4; p++)
      counted += last[16 * p + STAT_DROPPED] - first[16 * p + STAT_DROPPED]
                 + last[16 * p + STAT_LATE_DROPS] - first[16 * p + STAT_LATE_DROPS];
    expected = counted + longint'(skewed("drops_sum"));
    note($sformatf("CONFIRMED rose by %0d, DROPPED and LATE_DROPS of the four ports by %0d", confirmed, counted));
    if (confirmed != expected)
      fail($sformatf("CONFIRMED rose by %0d, but DROPPED and LATE_DROPS of the four ports rose by %0d together, %0d apart",
                     confirmed, expected, longint'(confirmed) - longint'(expected)));

    // DROPPED against the frames missing at the pins and the drops that the queues took
    for (int p = 0; p < 4; p++) begin
      dropped_rise = last[16 * p + STAT_DROPPED] - first[16 * p + STAT_DROPPED];
      taken = drops_taken_slot[p] + drops_taken_head[p] + int'(skewed("drops_taken"));
      if (dropped_rise != longint'(frames_dropped[p ^ 1] - dropped_seen_before[p ^ 1]) + longint'(skewed("drops_dropped")))
        fail($sformatf("DROPPED of port %0d rose by %0d, but %0d frames for it were dropped at its pins", p,
                       dropped_rise, frames_dropped[p ^ 1] - dropped_seen_before[p ^ 1] + int'(skewed("drops_dropped"))));
      if (dropped_rise != longint'(taken))
        fail($sformatf("DROPPED of port %0d rose by %0d, but its hold queue took %0d drops", p, dropped_rise, taken));
    end

    // No frame with a drop taken may leave
    for (int p = 0; p < 4; p++) begin
      longint unsigned left_at[int];
      string taken_text;
      string bypass_text;
      if (drops_unnumbered[p] != 0 || drops_wire_unnumbered[p] != 0)
        fail($sformatf("port %0d: %0d releases and %0d frames at the pins without a frame number, so the wire check cannot cover them",
                       p, drops_unnumbered[p], drops_wire_unnumbered[p]));
      left_at = drops_wire_at[p];
      foreach (left_at[frame]) begin
        if (!drops_sent_at[p].exists(frame))
          fail($sformatf("port %0d sent frame %0d of port %0d at %0d ns, which its hold queue was not seen to release",
                         p, frame, p ^ 1, left_at[frame] / NS));
        // Build the texts by branches, because a ternary pads the shorter string with spaces
        if (!drops_taken_at[p].exists(frame) && frame != drops_planted[p])
          continue;
        if (!drops_taken_at[p].exists(frame))
          taken_text = "by the plant";
        else if (drops_taken_at_head[p][frame])
          taken_text = $sformatf("at the head at %0d ns", drops_taken_at[p][frame] / NS);
        else
          taken_text = $sformatf("into its slot at %0d ns", drops_taken_at[p][frame] / NS);
        if (drops_sent_in_bypass[p].exists(frame) && drops_sent_in_bypass[p][frame])
          bypass_text = "high";
        else
          bypass_text = "low";
        rise = drops_sent_at[p].exists(frame) ? drops_bypass_rise(drops_sent_at[p][frame]) : 0;
        fail($sformatf("port %0d sent frame %0d of port %0d at %0d ns although its hold queue took its drop %s; released at %0d ns with bypass %s (last rise at the pins %0d ns)",
                       p, frame, p ^ 1, left_at[frame] / NS, taken_text,
                       drops_sent_at[p].exists(frame) ? drops_sent_at[p][frame] / NS : 0, bypass_text, rise / NS));
      end
    end

    // Require the case under test: recorded drops reaching their release in bypass
    reached = 0;
    for (int p = 0; p < 4; p++)
      reached += drops_released_in_bypass[p];
    needed = skewed("drops_cover") ? reached + 1 : rounds / 8;
    note($sformatf("%0d frames with a recorded drop reached their release in bypass over %0d rounds, %0d needed",
                   reached, rounds, needed));
    if (reached < needed)
      fail($sformatf("only %0d frames with a recorded drop reached their release in bypass, fewer than the %0d that the test needs",
                     reached, needed));
  endtask

  initial begin : bypass_drops_process
    while (separate_test != 41) @(separate_test);
    test_bypass_drops();
    separate_done = 1'b1;
  end
`endif
