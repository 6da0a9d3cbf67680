// Scoreboard of the top-level testbench

  // Note of the units that stand in as placeholders, for failure messages
  function automatic string missing_units;
    if (!LOOKUP_BUILT)
      return " (the update engine is not built)";
    return "";
  endfunction

  // Model verdict for a key at a second
  function automatic bit model_drop(input key_t key, input int second);
    int filter_hit;
    return shun_model_lookup(model, key.high, key.low, second & SECOND_MASK, filter_hit) != 0;
  endfunction

  function automatic void add_sample(Frame frame, input longint unsigned at, input bit drop);
    frame.sample_time.push_back(at);
    frame.sample_drop.push_back(drop);
  endfunction

  // First verdict of a frame, taken when its last key byte has arrived
  function automatic void take_key_sample(Frame frame);
    add_sample(frame, frame.t_key, model_drop(frame.key, second_now));
    if (now_ps() < second_step_time + SECOND_LAG)
      add_sample(frame, frame.t_key, model_drop(frame.key, second_before));
    open_frames.push_back(frame);
    report_expect(frame);
  endfunction

  // Bypass over an interval: any time high, and high throughout
  function automatic bit bypass_any(input longint unsigned start, input longint unsigned stop);
    bit value = 1'b1;
    for (int i = 0; i < bypass_time.size(); i++) begin
      if (bypass_time[i] > stop)
        break;
      value = bypass_value[i];
      if (value && (i + 1 == bypass_time.size() || bypass_time[i + 1] > start))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit bypass_all(input longint unsigned start, input longint unsigned stop);
    for (int i = 0; i < bypass_time.size(); i++) begin
      if (bypass_time[i] > stop)
        break;
      if (!bypass_value[i] && (i + 1 == bypass_time.size() || bypass_time[i + 1] > start))
        return 1'b0;
    end
    return bypass_time.size() != 0 && bypass_time[0] <= start;
  endfunction

  // Mark frames of some source ports as possibly lost or cut around a reset
  // A window is opened when the reset starts, so that no frame is judged
  // before it exists, and closed when the reset has ended.
  function automatic int open_loss_window(input int ports, input longint unsigned start, input int kind);
    loss_window_t window;
    window.ports = ports;
    window.kind = kind;
    if (kind == WINDOW_LOSSY || kind == WINDOW_LOSSY_OUTPUT)
      window.start = start > LOSS_BEFORE ? start - LOSS_BEFORE : 0;
    else
      window.start = start > LATENCY_LIMIT ? start - LATENCY_LIMIT : 0;
    window.stop = 64'hFFFF_FFFF_FFFF;
    loss_windows.push_back(window);
    return loss_windows.size() - 1;
  endfunction

  function automatic void close_loss_window(input int index, input longint unsigned stop);
    loss_windows[index].stop = loss_windows[index].kind inside {WINDOW_LOSSY, WINDOW_LOSSY_OUTPUT}
                               ? stop + LOSS_AFTER : stop;
  endfunction

  function automatic bit window_hit(Frame frame, input int kind);
    longint unsigned last_in;
    last_in = frame.t_in + longint'(frame.bytes.size() + 8) * 8 * NS;
    foreach (loss_windows[i])
      if ((loss_windows[i].kind == kind || (kind == WINDOW_SLOW && loss_windows[i].kind == WINDOW_OPEN))
          && loss_windows[i].ports[frame.port] && last_in >= loss_windows[i].start && frame.t_in <= loss_windows[i].stop)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit window_open(Frame frame);
    foreach (loss_windows[i])
      if (loss_windows[i].stop == 64'hFFFF_FFFF_FFFF && loss_windows[i].ports[frame.port]
          && frame.t_in + longint'(frame.bytes.size() + 8) * 8 * NS >= loss_windows[i].start)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_loss_window(Frame frame);
    return !frame.strict && (window_hit(frame, WINDOW_LOSSY) || window_hit(frame, WINDOW_LOSSY_OUTPUT));
  endfunction

  // End of the time in which a frame's lookup decides
  function automatic longint unsigned decision_end(Frame frame);
    longint unsigned stop;
    if (frame.state == FRAME_FORWARDED)
      return frame.t_out;
    stop = frame.t_in + LATENCY_LIMIT;
    foreach (loss_windows[i])
      if (loss_windows[i].kind != WINDOW_LOSSY && loss_windows[i].ports[frame.port] && frame.t_in >= loss_windows[i].start
          && frame.t_in <= loss_windows[i].stop && loss_windows[i].stop + LATENCY_LIMIT > stop)
        stop = loss_windows[i].stop + LATENCY_LIMIT;
    return stop;
  endfunction

  // Match a frame seen leaving port out_port with the partner's input frames
  function automatic void handle_output(input int out_port, input logic [7:0] bytes[$], input logic tx_error,
                                        input longint unsigned t_out, input int gap, input int preamble);
    int source;
    int id;
    int match;
    Frame frame;
    int first_difference;

    source = out_port ^ 1;
    outputs_total[out_port]++;
    if (preamble != 7)
      fail_frame($sformatf("port %0d sent a preamble of %0d bytes", out_port, preamble));
    if (gap < 8 && outputs_total[out_port] > 1)
      fail_frame($sformatf("port %0d sent an inter-frame gap of %0d bytes", out_port, gap));

    // Identify the frame by the number in its source MAC address
    id = -1;
    if (bytes.size() >= 12 && bytes[6] == 8'h02 && bytes[7] == 8'(source))
      id = int'({bytes[8], bytes[9], bytes[10], bytes[11]});
    match = -1;
    foreach (expected[source][i])
      if (expected[source][i].id == id) begin
        match = i;
        break;
      end

    if (match < 0) begin
      // Take a cut frame too short to carry its number as the oldest frame
      // Without TX_ER it is judged as a silent cut, which fails.
      if (expected[source].size() != 0 && (tx_error === 1'b1 || bytes.size() < 12)) begin
        frame = expected[source].pop_front();

        // Take a whole runt shorter than its number as forwarded
        if (bytes.size() == frame.out_length && frame.bytes.size() == frame.out_length && tx_error === frame.bad_trailer) begin
          first_difference = -1;
          foreach (bytes[i])
            if (bytes[i] !== frame.bytes[i]) begin
              first_difference = i;
              break;
            end
          if (first_difference < 0) begin
            frame.state = FRAME_FORWARDED;
            frame.t_out = t_out;
            note_open_frame(frame, out_port);
            resolved.push_back(frame);
            return;
          end
        end

        frame.state = FRAME_CUT;
        frame.t_out = t_out;
        frame.cut_silent = tx_error !== 1'b1;
        frame.output_index = bytes.size();
        resolved.push_back(frame);
        return;
      end
      fail_frame($sformatf("port %0d sent a %0d-byte frame that matches no frame received on port %0d", out_port,
                     bytes.size(), source));
      return;
    end

    // Frames ahead of the match were not forwarded
    for (int i = 0; i < match; i++) begin
      frame = expected[source].pop_front();
      frame.state = FRAME_DROPPED;
      resolved.push_back(frame);
    end

    frame = expected[source].pop_front();
    frame.t_out = t_out;
    first_difference = -1;
    for (int i = 0; i < bytes.size() && i < frame.out_length; i++)
      if (bytes[i] !== frame.bytes[i]) begin
        first_difference = i;
        break;
      end

    if (first_difference < 0 && bytes.size() == frame.out_length) begin
      frame.state = FRAME_FORWARDED;
      if (tx_error !== frame.bad_trailer) begin
        if (tx_error === 1'b1)
          frame.state = FRAME_CUT;
        else
          fail_frame($sformatf("%s left port %0d without TX_ER although its trailer is bad", frame_text(frame), out_port));
      end
    end else if (tx_error === 1'b1 && (first_difference < 0 || first_difference >= bytes.size() - 8)) begin
      frame.state = FRAME_CUT;
    end else if (first_difference < 0 && bytes.size() < frame.out_length) begin
      frame.state = FRAME_CUT;
      frame.cut_silent = 1'b1;
      frame.output_index = bytes.size();
    end else begin
      frame.state = FRAME_CUT;
      if (first_difference < 0)
        fail_frame($sformatf("%s left port %0d with %0d bytes instead of %0d", frame_text(frame), out_port, bytes.size(),
                       frame.out_length));
      else
        fail_frame($sformatf("%s left port %0d with byte %0d = %02h instead of %02h", frame_text(frame), out_port,
                       first_difference, bytes[first_difference], frame.bytes[first_difference]));
    end
    if (frame.state == FRAME_FORWARDED)
      note_open_frame(frame, out_port);
    resolved.push_back(frame);
  endfunction

  // Judge a frame whose fate and window are known
  function automatic void judge(Frame frame);
    longint unsigned window_end;
    longint unsigned latency;
    bit pass_allowed;
    bit drop_allowed;
    bit lost_allowed;
    int out_port;

    out_port = frame.port ^ 1;
    lost_allowed = in_loss_window(frame);
    window_end = decision_end(frame);

    pass_allowed = !frame.has_key || bypass_any(frame.t_in, window_end) || window_hit(frame, WINDOW_OPEN);
    drop_allowed = 1'b0;
    for (int i = 0; i < frame.sample_time.size(); i++)
      if (frame.sample_time[i] <= window_end) begin
        if (frame.sample_drop[i])
          drop_allowed = 1'b1;
        else
          pass_allowed = 1'b1;
      end

    // A frame that starts in bypass never had a request
    if (frame.has_key && bypass_all(frame.t_in, frame.t_key + BYPASS_SAMPLE))
      drop_allowed = 1'b0;

    case (frame.state)
      FRAME_FORWARDED: begin
        frames_forwarded[frame.port]++;
        if (!pass_allowed && !lost_allowed)
          fail_frame($sformatf("%s passed to port %0d, but the model confirms its key for the whole window", frame_text(frame),
                         out_port));
        latency = frame.t_out - frame.t_in;
        if (latency_file != 0)
          $fdisplay(latency_file, "%0d,%0d,%0d,%0d,%0d,%0d,%0d", frame.port, out_port, frame.id, frame.bytes.size(),
                    frame.t_in / NS, frame.t_out / NS, latency / NS);
        if (frame.note != "")
          note($sformatf("%s forwarded with a latency of %0d ns", frame_text(frame), latency / NS));
        if (!lost_allowed && !window_hit(frame, WINDOW_SLOW)) begin
          latency_sum += latency;
          latency_count++;
          if (latency > latency_worst) begin
            latency_worst = latency;
            latency_worst_what = frame_text(frame);
          end
          if (frame.bytes.size() == 64) begin
            latency_count_64++;
            if (latency > latency_worst_64)
              latency_worst_64 = latency;
          end
          if (latency > LATENCY_LIMIT)
            fail_frame($sformatf("%s took %0d ns from port %0d to port %0d, above the 2 us limit", frame_text(frame),
                           latency / NS, frame.port, out_port));
        end
        if (verbose && frame.note == "")
          note($sformatf("%s forwarded, latency %0d ns", frame_text(frame), latency / NS));
      end
      FRAME_CUT: begin
        frames_lost[frame.port]++;
        if (frame.cut_silent)
          fail_frame($sformatf("%s left port %0d cut short to %0d bytes without TX_ER", frame_text(frame), out_port,
                               frame.output_index));
        else if (!lost_allowed)
          fail_frame($sformatf("%s was cut short with TX_ER on port %0d outside any reset", frame_text(frame), out_port));
      end
      default: begin
        if (!frame.started) begin
          fail_frame($sformatf("%s was never sent by its PHY", frame_text(frame)));
        end else if (lost_allowed && !(drop_allowed && frame.has_key)) begin
          frames_lost[frame.port]++;
        end else begin
          frames_dropped[frame.port]++;
          if (!drop_allowed)
            fail_frame($sformatf("%s was not forwarded to port %0d, but the model does not confirm its key",
                           frame_text(frame), out_port));
          else if (verbose)
            note($sformatf("%s dropped", frame_text(frame)));
        end
      end
    endcase
  endfunction

  // Judge every resolved frame whose window has closed and that no operation in flight can still change
  function automatic void finalize_frames(input bit at_end);
    Frame keep[$];
    Frame frame;
    longint unsigned window_end;

    if (at_end)
      for (int p = 0; p < 4; p++)
        while (expected[p].size() != 0) begin
          frame = expected[p].pop_front();
          frame.state = FRAME_DROPPED;
          resolved.push_back(frame);
        end

    foreach (resolved[i]) begin
      frame = resolved[i];
      window_end = decision_end(frame);
      if (!at_end && (now_ps() < window_end + US || (operation_busy && operation_now.taken <= window_end)
                      || window_open(frame)
                      || (frame.has_key && frame.sample_time.size() == 0))) begin
        keep.push_back(frame);
      end else begin
        judge(frame);
        for (int j = 0; j < open_frames.size(); j++)
          if (open_frames[j] == frame) begin
            open_frames.delete(j);
            break;
          end
      end
    end
    resolved = keep;
  endfunction

  // Operation handed to the lookup side
  function automatic void operation_taken(input operation_t operation);
    if (operation_busy)
      fail($sformatf("the bridge took tag %0d while tag %0d had no completion", operation.host_tag,
                     operation_now.tag));
    operation_now.opcode = int'(operation.opcode);
    operation_now.key.high = 64'(operation.key[64]);
    operation_now.key.low = operation.key[63:0];
    operation_now.ttl = int'(operation.ttl);
    operation_now.tag = int'(operation.host_tag);
    operation_now.taken = now_ps();
    operation_now.replayed = 1'b0;
    operation_busy = 1'b1;
    last_take = now_ps();
    -> operation_moved;
    if (verbose)
      note($sformatf("tag %0d: %s %s taken", operation_now.tag, opcode_name(operation_now.opcode),
                     key_text(operation_now.key)));
  endfunction

  // Completion entering the status FIFO: apply the operation to the model and check the status
  function automatic void operation_acked(input completion_t completion);
    int status;
    int model_status;
    int detail;
    int second;
    bit accepted;

    completions_at_bridge++;
    status = int'(completion.status);
    if (!operation_busy) begin
      fail($sformatf("completion for tag %0d with no operation in flight", completion.host_tag));
      return;
    end
    if (int'(completion.host_tag) != operation_now.tag)
      fail($sformatf("completion carries tag %0d, the operation in flight has tag %0d", completion.host_tag,
                     operation_now.tag));

    // Let the model reclaim what aging may already have removed
`ifdef TOP_TB_NETLIST
    second = second_now;
`else
    second = dut.lookup_second_valid ? int'(dut.lookup_second) : second_now;
`endif
    if ((operation_now.opcode == OP_INSERT && status == ST_INSERTED)
        || (operation_now.opcode == OP_DELETE && status == ST_ABSENT))
      void'(shun_model_age_delete(model, operation_now.key.high, operation_now.key.low, second));

    // A REBUILD that finds enforcement on when it starts is refused by the lookup side and changes nothing
    if (operation_now.opcode == OP_REBUILD && status == ST_BAD_OPCODE && !bypass_all(operation_now.taken, now_ps()))
      model_status = ST_BAD_OPCODE;
    else
      model_status = shun_model_apply(model, operation_now.opcode, operation_now.key.high, operation_now.key.low,
                                      operation_now.ttl, second, detail);
    accepted = model_status == status;
    if (!accepted && operation_now.replayed)
      accepted = (model_status == ST_INSERTED && status == ST_REFRESHED)
                 || (model_status == ST_DELETED && status == ST_ABSENT);
    if (!accepted)
      fail($sformatf("tag %0d: %s %s completed %s, the model says %s%s", operation_now.tag,
                     opcode_name(operation_now.opcode), key_text(operation_now.key), status_name(status),
                     status_name(model_status),
                     missing_units()));
    else if (verbose)
      note($sformatf("tag %0d: %s %s completed %s", operation_now.tag, opcode_name(operation_now.opcode),
                     key_text(operation_now.key), status_name(status)));

    operation_now.acked = now_ps();
    operation_now.status = status;
    if (acks_by_tag.exists(operation_now.tag))
      acks_by_tag[operation_now.tag]++;
    else
      acks_by_tag[operation_now.tag] = 1;
    completion_status[operation_now.tag] = status;

    // Frames whose window reaches back to the take may see the new state
    foreach (open_frames[i])
      if (operation_now.opcode == OP_CLEAR || operation_now.opcode == OP_REBUILD
          || open_frames[i].key == operation_now.key)
        add_sample(open_frames[i], operation_now.taken, model_drop(open_frames[i].key, second_now));
    operation_busy = 1'b0;
  endfunction

  // Core second stepped: later lookups may see the new second
  function automatic void second_stepped(input int second);
    second_before = second_now;
    second_now = second;
    second_step_time = now_ps();
    foreach (open_frames[i])
      add_sample(open_frames[i], now_ps(), model_drop(open_frames[i].key, second));
  endfunction

  // Tables: compare both banks with the model word by word
  function automatic logic [35:0] sram_read(input int bank, input int address);
    return bank == 0 ? sram_a.backdoor_read(22'(address)) : sram_b.backdoor_read(22'(address));
  endfunction

  task automatic sram_write(input int bank, input int address, input logic [35:0] value);
    if (bank == 0)
      sram_a.backdoor_write(22'(address), value);
    else
      sram_b.backdoor_write(22'(address), value);
  endtask

  function automatic bit counters_cover(input logic [35:0] actual, input logic [35:0] wanted);
    for (int counter = 0; counter < 8; counter++)
      if (actual[9 * (counter / 2) + 4 * (counter % 2) +: 4] < wanted[9 * (counter / 2) + 4 * (counter % 2) +: 4])
        return 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (!(^actual[9 * lane +: 9]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string word_text(input int address, input logic [35:0] value);
    if (address < BUCKET_BASE)
      return $sformatf("filter word %09h", value);
    return $sformatf("bucket %0d slot %0d word %0d = %09h", (address >> 2) & 20'h7FFFF, (address >> 1) & 1,
                     address & 1, value);
  endfunction

  function automatic int compare_tables(input bit counters_may_be_high, input string when);
    int mismatches;
    logic [35:0] actual;
    logic [35:0] wanted;
    mismatches = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK_WORDS; address++) begin
        actual = sram_read(bank, address);
        wanted = 36'(shun_model_read_word(model, bank, address));
        if (actual === wanted)
          continue;
        if (counters_may_be_high && address < BUCKET_BASE && counters_cover(actual, wanted))
          continue;
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("tables %s: bank %s address %06h holds %s, the model has %09h", when, bank == 0 ? "A" : "B",
                         address, word_text(address, actual), wanted));
      end
    if (mismatches > 0)
      fail($sformatf("tables %s: %0d words differ from the model", when, mismatches));
    else
      note($sformatf("tables %s: both banks equal the model's image", when));
    return mismatches;
  endfunction

  // Copy the model's image into both banks
  task automatic load_tables;
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < BANK_WORDS; address++)
        sram_write(bank, address, 36'(shun_model_read_word(model, bank, address)));
  endtask

  // Whether the design's table holds a valid copy of a key
  function automatic bit design_has_key(input key_t key);
    longint unsigned tag;
    int bucket;
    logic [35:0] word0;
    logic [35:0] word1;
    tag = key_tag(key);
    for (int bank = 0; bank < 2; bank++) begin
      bucket = shun_model_bucket_index(bank, key.high, key.low);
      for (int slot = 0; slot < 2; slot++) begin
        word0 = sram_read(bank, BUCKET_BASE | (bucket << 2) | (slot << 1));
        word1 = sram_read(bank, BUCKET_BASE | (bucket << 2) | (slot << 1) | 1);
        if (word0[35] && ^{word0, word1} && {word0[34:0], word1[35:25]} == tag[45:0])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // SRAM commands in the order each bank takes them, write data filled in at its data edge
  typedef struct {
    longint unsigned at;
    int bank;
    bit write;
    int address;
    logic [35:0] data;
    logic [35:0] old;
    bit has_previous;
    bit previous_write;
    int previous_address;
  } pin_command_t;

  pin_command_t sram_log[$];
  bit pipe_valid[2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  bit pipe_write[2][2];
  bit sram_logging = 1'b0;
  int pipe_index[2][2];
  pin_command_t pipe_command[2][2];
  // The pairing of an entry's words is not required across a reset of the lookup or SRAM side
  bit previous_valid[2] = '{default: 1'b0};
  longint unsigned last_side_reset = 0;
  longint unsigned previous_time[2];
  bit previous_write[2];
  int previous_address[2];
  int rule_errors = 0;
  int watch_bank = -1;
  int watch_address = -1;
  longint unsigned watch_seen = 0;
  int sram_writes = 0;

  function automatic bit entry_address_of(input int address);
    return address >= BUCKET_BASE;
  endfunction

  function automatic void rule_fail(input string message);
    rule_errors++;
    fail(message);
  endfunction

  // Check a command at its address edge
  function automatic void sram_address_phase(ref pin_command_t command);
    string bank_name;
    bank_name = command.bank == 0 ? "A" : "B";
    if (last_side_reset != 0 && (command.at < last_side_reset + 200 * NS
                                 || previous_time[command.bank] <= last_side_reset))
      previous_valid[command.bank] = 1'b0;
    if (previous_valid[command.bank] && !previous_write[command.bank]
        && entry_address_of(previous_address[command.bank]) && previous_address[command.bank][0] == 1'b0
        && (command.write || command.address != previous_address[command.bank] + 1))
      rule_fail($sformatf("bank %s: read of entry word 0 at %06h is not followed by its word 1", bank_name,
                          previous_address[command.bank]));
    if (!command.write && entry_address_of(command.address) && command.address[0]
        && !(last_side_reset != 0 && command.at < last_side_reset + 200 * NS)
        && (!previous_valid[command.bank] || previous_write[command.bank]
            || previous_address[command.bank] != command.address - 1))
      rule_fail($sformatf("bank %s: read of entry word 1 at %06h does not follow its word 0", bank_name,
                          command.address));
    command.has_previous = previous_valid[command.bank];
    command.previous_write = previous_write[command.bank];
    command.previous_address = previous_address[command.bank];
    previous_valid[command.bank] = 1'b1;
    previous_write[command.bank] = command.write;
    previous_address[command.bank] = command.address;
    previous_time[command.bank] = command.at;
    if (command.bank == watch_bank && command.address == watch_address && !command.write && watch_seen == 0)
      watch_seen = command.at;
  endfunction

  // Check a write at its data edge, before the SRAM stores it
  function automatic void sram_data_phase(ref pin_command_t command);
    logic [35:0] word1;
    string bank_name;
    bank_name = command.bank == 0 ? "A" : "B";
    sram_writes++;
    if (!entry_address_of(command.address))
      return;
    if (command.address[0] == 1'b0 && command.data[35]) begin
      if (!command.has_previous || !command.previous_write || command.previous_address != command.address + 1)
        rule_fail($sformatf("bank %s: entry word 0 at %06h made valid without its word 1 written just before",
                            bank_name, command.address));
    end else if (command.address[0] == 1'b0) begin
      if (command.data !== 36'h1 && (!command.old[35] || command.data !== {1'b0, ~command.old[34], command.old[33:0]}))
        rule_fail($sformatf("bank %s: invalidation at %06h writes %09h over %09h", bank_name, command.address,
                            command.data, command.old));
    end else begin
      word1 = sram_read(command.bank, command.address - 1);
      if (word1[35] && command.data[35:25] !== command.old[35:25])
        rule_fail($sformatf("bank %s: word 1 at %06h of a valid entry overwritten with another tag", bank_name,
                            command.address));
    end
  endfunction

  // One edge of a bank's clock
  function automatic void sram_edge(input int bank, input logic cke_n, input logic ce_n, input logic adv_ld_n,
                                    input logic we_n, input logic [21:0] address, input logic [35:0] dq);
    pin_command_t command;
    if (cke_n !== 1'b0)
      return;
    if (pipe_valid[bank][1] && pipe_write[bank][1]) begin
      command = pipe_command[bank][1];
      command.data = dq;
      command.old = sram_read(bank, command.address);
      sram_data_phase(command);
      if (sram_logging && pipe_index[bank][1] >= 0 && pipe_index[bank][1] < sram_log.size())
        sram_log[pipe_index[bank][1]] = command;
    end
    pipe_valid[bank][1] = pipe_valid[bank][0];
    pipe_write[bank][1] = pipe_write[bank][0];
    pipe_command[bank][1] = pipe_command[bank][0];
    pipe_index[bank][1] = pipe_index[bank][0];
    pipe_valid[bank][0] = ce_n === 1'b0 && adv_ld_n === 1'b0;
    pipe_write[bank][0] = we_n === 1'b0;
    pipe_index[bank][0] = -1;
    if (pipe_valid[bank][0]) begin
      command.at = now_ps();
      command.bank = bank;
      command.write = we_n === 1'b0;
      command.address = int'(address);
      command.data = 'x;
      command.old = 'x;
      sram_address_phase(command);
      pipe_command[bank][0] = command;
      if (sram_logging) begin
        pipe_index[bank][0] = sram_log.size();
        sram_log.push_back(command);
      end
    end
  endfunction

  // Entry writes at the pins against the rules and the model's program
  function automatic void compare_traced_writes(input int opcode, input key_t key);
    int kind;
    int bank;
    int address;
    longint unsigned data;
    int model_writes[2][$];
    longint unsigned model_data[2][$];
    int design_writes[2][$];
    logic [35:0] design_data[2][$];
    int mismatches;
    for (int i = 0; i < shun_model_trace_length(model); i++)
      if (shun_model_trace_step(model, i, kind, bank, address, data) != 0 && kind == 1) begin
        model_writes[bank].push_back(address);
        model_data[bank].push_back(data);
      end
    foreach (sram_log[i])
      if (sram_log[i].write) begin
        design_writes[sram_log[i].bank].push_back(sram_log[i].address);
        design_data[sram_log[i].bank].push_back(sram_log[i].data);
      end
    mismatches = 0;
    for (int b = 0; b < 2; b++) begin
      if (design_writes[b].size() != model_writes[b].size()) begin
        mismatches++;
        fail($sformatf("%s %s: bank %s took %0d writes, the model's program has %0d", opcode_name(opcode),
                       key_text(key), b == 0 ? "A" : "B", design_writes[b].size(), model_writes[b].size()));
      end
      for (int i = 0; i < design_writes[b].size() && i < model_writes[b].size(); i++)
        if (design_writes[b][i] != model_writes[b][i] || design_data[b][i] !== 36'(model_data[b][i])) begin
          mismatches++;
          fail($sformatf("%s %s: write %0d of bank %s is %06h = %09h, the model writes %06h = %09h",
                         opcode_name(opcode), key_text(key), i, b == 0 ? "A" : "B", design_writes[b][i],
                         design_data[b][i], model_writes[b][i], model_data[b][i]));
        end
    end
    if (mismatches == 0)
      note($sformatf("%s %s: %0d writes in bank A and %0d in bank B, in the model's order", opcode_name(opcode),
                     key_text(key), design_writes[0].size(), design_writes[1].size()));
  endfunction

`ifndef TOP_TB_NETLIST
  // Transfers accepted into a domain in reset
  // Every crossing FIFO of shun_top is watched at its write clock and every push bus input at
  // core_clk, against the reset of the side that receives. A return FIFO has no ready at its
  // writer, so a return word counts as accepted when the FIFO's own write ready is high.
  int reset_transfers[string];
  bit plant_transfer_in_reset = 1'b0;

  function automatic void transfer_into_reset(input string crossing, input string reset_name, input bit accepted,
                                              input logic receiver_reset);
    if (!accepted || receiver_reset !== 1'b1)
      return;
    if (!reset_transfers.exists(crossing))
      reset_transfers[crossing] = 0;
    reset_transfers[crossing]++;
    if (reset_transfers[crossing] <= 3)
      fail($sformatf("%s accepted a transfer while %s was asserted", crossing, reset_name));
    else if (reset_transfers[crossing] == 4)
      fail($sformatf("%s: further transfers during %s are counted but not printed", crossing, reset_name));
    else
      errors++;
  endfunction

  initial plant_transfer_in_reset = $test$plusargs("plant=transfer_in_reset");

  for (genvar p = 0; p < 4; p++) begin : reset_transfer_port
    always @(posedge dut.core_clk) begin
      transfer_into_reset($sformatf("request FIFO of port %0d", p), "lookup_rst",
                          dut.request_wr_valid[p] && dut.request_wr_ready[p],
                          dut.lookup_rst || plant_transfer_in_reset);
      transfer_into_reset($sformatf("hold queue input of port %0d from port %0d", p ^ 1, p),
                          $sformatf("port_rst[%0d]", p), dut.stream_wr[p], dut.port_rst[p]);
      transfer_into_reset($sformatf("transmit MAC input of port %0d", p), $sformatf("port_rst[%0d]", p),
                          dut.port[p].transmit.queue_wr, dut.port_rst[p]);
    end

    always @(posedge dut.lookup_clk)
      transfer_into_reset($sformatf("decision FIFO of port %0d", p), $sformatf("port_rst[%0d]", p),
                          dut.decision_wr_valid[p] && dut.decision_wr_ready[p], dut.port_rst[p]);
  end

  for (genvar b = 0; b < 2; b++) begin : reset_transfer_bank
    always @(posedge dut.lookup_clk)
      transfer_into_reset($sformatf("command FIFO of bank %s", b == 0 ? "A" : "B"), "sram_rst",
                          dut.command_wr_valid[b] && dut.command_wr_ready[b], dut.sram_rst);

    always @(posedge dut.sram_clk)
      transfer_into_reset($sformatf("return FIFO of bank %s", b == 0 ? "A" : "B"), "lookup_rst",
                          dut.return_wr_valid[b] && dut.crossings.bank[b].return_fifo.wr_ready, dut.lookup_rst);
  end

  always @(posedge dut.core_clk)
    transfer_into_reset("operation FIFO", "lookup_rst", dut.operation_wr_valid && dut.operation_wr_ready,
                        dut.lookup_rst);

  // Return words written into a full return FIFO
  // The SRAM controller writes a returned word with no ready, so a word that
  // finds its FIFO full outside a reset is lost. The FIFO holds as many words as
  // the bank scheduler has read credits, so this must never fire.
  int return_words_lost[2] = '{default: 0};

  for (genvar b = 0; b < 2; b++) begin : lost_return
    always @(posedge dut.sram_clk)
      if (dut.return_wr_valid[b] === 1'b1 && dut.crossings.bank[b].return_fifo.wr_ready !== 1'b1
          && dut.crossings.bank[b].return_fifo.wr_in_reset !== 1'b1 && dut.lookup_rst !== 1'b1
          && dut.sram_rst !== 1'b1) begin
        return_words_lost[b]++;
        if (return_words_lost[b] <= 3)
          fail($sformatf("return FIFO of bank %s was written while full, and the word is lost", b == 0 ? "A" : "B"));
        else
          errors++;
      end
  end

  always @(posedge dut.lookup_clk)
    transfer_into_reset("completion FIFO", "core_rst", dut.completion_wr_valid && dut.completion_wr_ready,
                        dut.core_rst);
`endif
