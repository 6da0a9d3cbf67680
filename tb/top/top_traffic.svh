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

  // Build a frame and learn its key from the model's parser
  function automatic Frame make_frame(input int port, input frame_kind_t kind, input int tags, input int length,
                                      input key_t key, input bit fcs_error, input int error_at);
    Frame frame;
    frame = frame_make(model, port, next_id[port], kind, tags, length, key, fcs_error, error_at, $urandom_range(0, 2));
    next_id[port]++;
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
  bit operations_stop = 1'b0;

  task automatic run_operations(input int count);
    int pick;
    int index;
    int status;
    key_t key;
    for (int i = 0; i < count && !operations_stop; i++) begin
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

  // Judge every frame still waiting
  task automatic final_sweep;
    sweep_done = 1'b0;
    sweep_all = 1'b1;
    while (!sweep_done)
      #(100 * NS);
  endtask

  // Wait until every port's PHY model has taken its queued frames
  task automatic wait_queues_taken;
    while (!(send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0
             && send_queue[3].size() == 0))
      @(queues_moved);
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
    final_sweep();
  endtask

  // Frames without a key: 64 bytes of EtherType 0x88CC, or untagged IPv4 runts of 14 to 29 bytes
  // A runt of 14 or 15 bytes carries part of its frame number in its FCS, so the checker can take
  // it for a frame queued behind it. Such a runt is lengthened by two bytes when its number would
  // read as one of the next 256 frames.
  function automatic bit number_misread(Frame frame);
    int id;
    if (frame.bytes.size() < 12 || frame.bytes.size() >= 16)
      return 1'b0;
    id = int'({frame.bytes[8], frame.bytes[9], frame.bytes[10], frame.bytes[11]});
    return id > frame.id && id <= frame.id + 256;
  endfunction

  function automatic Frame keyless_frame(input int port);
    Frame frame;
    logic [31:0] crc;
    int length;
    if ($urandom_range(0, 1) == 0) begin
      frame = make_frame(port, KIND_NON_IP, 0, 64, '{0, 0}, 1'b0, -1);

      // Retype as LLDP and renew the FCS
      frame.bytes[12] = 8'h88;
      frame.bytes[13] = 8'hCC;
      crc = '1;
      for (int i = 0; i < 60; i++)
        crc = crc_step(crc, frame.bytes[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++)
        frame.bytes[60 + i] = crc[8 * i +: 8];
    end else begin
      length = $urandom_range(14, 29);
      frame = make_frame(port, KIND_IPV4, 0, length, '{0, 0}, 1'b0, -1);
      if (number_misread(frame))
        frame = make_frame(port, KIND_IPV4, 0, length + 2, '{0, 0}, 1'b0, -1);
    end
    if (frame.has_key)
      fail($sformatf("%s was meant to have no key", frame_text(frame)));
    frame.gap = 12;
    return frame;
  endfunction
