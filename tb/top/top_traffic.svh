// Traffic and operation streams of the top-level testbench

  // Key pools
  key_t blocked_keys[$];
  key_t operation_keys[$];
  bit long_frames = 1'b1;
  int blocked_share = 35;
  int operation_share = 15;

  function automatic key_t random_key(input bit ipv6);
    if (ipv6)
      return ipv6_key({16'h2001, 16'($urandom), $urandom});
    return ipv4_key({8'(10 + $urandom_range(0, 100)), 24'($urandom)});
  endfunction

  // A key that the model passes and that no operation uses
  function automatic key_t clean_key(input bit ipv6);
    key_t key;
    do
      key = random_key(ipv6);
    while (model_drop(key, second_now) || key inside {operation_keys});
    return key;
  endfunction

  // Insert keys into the model and copy its image into both banks
  task automatic preload(input int count, input int ttl_base);
    key_t key;
    int status;
    for (int i = 0; i < count; i++) begin
      key = random_key(i % 3 == 2);
      status = shun_model_load_key(model, key.high, key.low, ttl_base + $urandom_range(0, 1000), initial_second);
      if (status == ST_INSERTED)
        blocked_keys.push_back(key);
    end
    load_tables();
    note($sformatf("%0d keys inserted into the model at second %0d and loaded into both banks", blocked_keys.size(),
                   initial_second));
  endtask

  // Read the key by position as the specification describes
  function automatic bit expected_key(Frame frame, output key_t key, output int key_end);
    int offset;
    int tags;
    logic [15:0] ethertype;
    key = '{0, 0};
    key_end = -1;
    offset = 12;
    tags = 0;
    forever begin
      if (frame.bytes.size() < offset + 2)
        return 1'b0;
      ethertype = {frame.bytes[offset], frame.bytes[offset + 1]};
      if (!(ethertype inside {16'h8100, 16'h88A8, 16'h9100}))
        break;
      tags++;
      if (tags == 3)
        return 1'b0;
      offset += 4;
    end
    offset += 2;
    if (ethertype == 16'h0800) begin
      key_end = offset + 15;
      if (frame.bytes.size() <= key_end)
        return 1'b0;
      for (int i = 12; i < 16; i++)
        key.low = {key.low[55:0], frame.bytes[offset + i]};
      return 1'b1;
    end
    if (ethertype == 16'h86DD) begin
      key_end = offset + 15;
      if (frame.bytes.size() <= key_end)
        return 1'b0;
      key.high = 1;
      for (int i = 8; i < 16; i++)
        key.low = {key.low[55:0], frame.bytes[offset + i]};
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Build a frame and learn its key from the model's parser
  function automatic Frame make_frame(input int port, input frame_kind_t kind, input int tags, input int length,
                                      input key_t key, input bit fcs_error, input int error_at);
    Frame frame;
    longint unsigned key_high;
    longint unsigned key_low;
    int has_key;
    key_t position_key;
    int key_end;
    bit position_has;

    frame = new;
    frame.port = port;
    frame.id = next_id[port]++;
    frame.kind = kind;
    frame.tags = tags;
    frame.fcs_error = fcs_error;
    if (error_at >= 0) begin
      frame.error_start = error_at;
      frame.error_length = 1;
    end
    frame_build(frame, length, key, $urandom_range(0, 2), 16'h88B5);

    shun_model_frame_begin(model);
    foreach (frame.bytes[i])
      shun_model_frame_byte(model, int'(frame.bytes[i]));
    has_key = shun_model_frame_end(model, key_high, key_low);
    frame.has_key = has_key != 0;
    frame.key = '{key_high, key_low};

    position_has = expected_key(frame, position_key, key_end);
    if (position_has != frame.has_key || (position_has && position_key != frame.key))
      $fatal(1, "the model's parser reads %s from %s, the specification reads %s", frame.has_key ?
             key_text(frame.key) : "no key", frame_text(frame), position_has ? key_text(position_key) : "no key");
    frame.key_end = frame.has_key ? key_end : 0;
    return frame;
  endfunction

  // Pick a frame from the traffic mix
  function automatic Frame random_frame(input int port);
    frame_kind_t kind;
    int tags;
    int length;
    int pick;
    key_t key;
    bit fcs_error;
    int error_at;

    // Key first, since it decides between IPv4 and IPv6
    pick = $urandom_range(0, 99);
    if (pick < blocked_share && blocked_keys.size() != 0)
      key = blocked_keys[$urandom_range(0, blocked_keys.size() - 1)];
    else if (pick < blocked_share + operation_share && operation_keys.size() != 0)
      key = operation_keys[$urandom_range(0, operation_keys.size() - 1)];
    else
      key = clean_key($urandom_range(0, 2) == 0);
    kind = key.high[0] ? KIND_IPV6 : KIND_IPV4;

    pick = $urandom_range(0, 99);
    if (pick < 12)
      kind = KIND_NON_IP;
    else if (pick < 15)
      kind = KIND_THREE_TAGS;
    tags = $urandom_range(0, 2);

    pick = $urandom_range(0, 99);
    if (pick < 6)
      length = $urandom_range(30 + 4 * tags, 63);
    else if (pick < 8)
      length = $urandom_range(20, 29);
    else if (pick < 10 && long_frames)
      length = $urandom_range(0, 1) == 0 ? 1518 : $urandom_range(1519, 2100);
    else
      length = $urandom_range(64, 200);

    pick = $urandom_range(0, 99);
    fcs_error = pick < 4;
    error_at = pick >= 4 && pick < 8 ? $urandom_range(0, length - 5) : -1;
    return make_frame(port, kind, tags, length, key, fcs_error, error_at);
  endfunction

  // Keep a port's PHY busy with frames from the mix
  task automatic run_traffic(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      while (send_queue[port].size() >= 2 || traffic_paused[port])
        #(100 * NS);
      send_queue[port].push_back(random_frame(port));
    end
  endtask

  task automatic send_frame(Frame frame);
    while (send_queue[frame.port].size() >= 2)
      #(100 * NS);
    send_queue[frame.port].push_back(frame);
  endtask

  // Insert, refresh and delete keys one at a time while traffic runs
  task automatic run_operations(input int count);
    int pick;
    int index;
    int status;
    key_t key;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(0, 99);
      if (operation_keys.size() < 4 || pick < 40) begin
        key = clean_key($urandom_range(0, 2) == 0);
        operation_keys.push_back(key);
        run_operation(OP_INSERT, key, $urandom_range(600, 7200), -1, status);
      end else if (pick < 60) begin
        index = $urandom_range(0, operation_keys.size() - 1);
        run_operation(OP_INSERT, operation_keys[index], $urandom_range(600, 7200), -1, status);
      end else if (pick < 85) begin
        index = $urandom_range(0, operation_keys.size() - 1);
        run_operation(OP_DELETE, operation_keys[index], 0, -1, status);
      end else if (pick < 95) begin
        run_operation(OP_DELETE, clean_key(1'b0), 0, ST_ABSENT, status);
      end else begin
        index = $urandom_range(0, operation_keys.size() - 1);
        run_operation(OP_INSERT, operation_keys[index], TTL_MAX + 1, ST_TTL_REJECTED, status);
      end
    end
  endtask

  // Wait until every queued frame has been sent and has had time to leave
  task automatic drain_traffic;
    bit busy;
    do begin
      #(US);
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        busy |= send_queue[p].size() != 0 || input_watch[p].size() != 0;
    end while (busy);
    #(25 * US);
    finalize_frames(1'b1);
  endtask
