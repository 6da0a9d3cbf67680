// RGMII PHY model
`timescale 1ps / 1ps

module rgmii_phy #(
  parameter int CENTER_PPB = 0,
  parameter int SWING_PPB = 0,
  parameter int STEP_PPB = 10,
  parameter int START_PS = 1300,
  parameter int TX_DELAY_PS = 2000,
  parameter int SETUP_PS = 1000,
  parameter int HOLD_PS = 800,
  parameter int RING_BYTES = 1 << 17,
  parameter int MAX_FRAMES = 1024
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD = 8'hD5;

  // Receive clock offset and wander, changeable by the testbench
  int center_ppb = CENTER_PPB;
  int swing_ppb = SWING_PPB;
  int step_ppb = STEP_PPB;
  int offset_ppb;
  logic rising_offset;
  logic link = 1'b1;
  logic paused = 1'b0;

  initial begin
    offset_ppb = CENTER_PPB;
    rising_offset = 1'b1;
  end

  // Frames queued for the receive pins
  logic [7:0] send_ring [RING_BYTES];
  int send_start [MAX_FRAMES];
  int send_length [MAX_FRAMES];
  int send_gap [MAX_FRAMES];
  int send_error_start [MAX_FRAMES];
  int send_error_length [MAX_FRAMES];
  int send_preamble [MAX_FRAMES];
  int bytes_queued = 0;
  int frame_open = 0;
  int frames_queued = 0;
  int frames_sent = 0;
  longint unsigned send_first_ps [MAX_FRAMES];
  longint unsigned send_last_ps [MAX_FRAMES];

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  function automatic int oldest_unsent;
    return frames_sent < frames_queued ? send_start[frames_sent % MAX_FRAMES] : frame_open;
  endfunction

  // Append a byte to the frame being built
  task automatic queue_byte(input logic [7:0] value);
    if (bytes_queued - oldest_unsent() >= RING_BYTES)
      $fatal(1, "rgmii_phy: send ring full");
    send_ring[bytes_queued % RING_BYTES] = value;
    bytes_queued++;
  endtask

  // Append the FCS of the bytes since the frame began, inverted in one bit when asked
  task automatic queue_fcs(input logic corrupt);
    logic [31:0] crc;
    crc = '1;
    for (int i = frame_open; i < bytes_queued; i++)
      crc = crc_step(crc, send_ring[i % RING_BYTES]);
    crc = ~crc ^ {31'b0, corrupt};
    for (int i = 0; i < 4; i++)
      queue_byte(crc[8 * i +: 8]);
  endtask

  // Close the frame: idle bytes after it, RX_ER over a byte range, preamble bytes before the SFD
  task automatic queue_frame(input int gap, input int error_start, input int error_length,
                             input int preamble);
    int slot;
    if (frames_queued - frames_sent >= MAX_FRAMES)
      $fatal(1, "rgmii_phy: too many frames queued");
    slot = frames_queued % MAX_FRAMES;
    send_start[slot] = frame_open;
    send_length[slot] = bytes_queued - frame_open;
    send_gap[slot] = gap;
    send_error_start[slot] = error_start;
    send_error_length[slot] = error_length;
    send_preamble[slot] = preamble;
    frame_open = bytes_queued;
    frames_queued++;
  endtask

  task automatic wait_sent;
    while (frames_sent < frames_queued)
      @(posedge rxc);
  endtask

  function automatic longint unsigned first_byte_time(input int frame);
    return send_first_ps[frame % MAX_FRAMES];
  endfunction

  function automatic longint unsigned last_byte_time(input int frame);
    return send_last_ps[frame % MAX_FRAMES];
  endfunction

  // Pick the next byte for the pins
  int slot_now;
  int position;
  int gap_left = 16;
  logic sending = 1'b0;

  task automatic next_byte(output logic valid, output logic error, output logic [7:0] value);
    int data_index;
    valid = 1'b0;
    error = 1'b0;
    value = link ? 8'hDD : 8'h00;
    if (!sending && !paused && gap_left == 0 && frames_sent < frames_queued) begin
      sending = 1'b1;
      slot_now = frames_sent % MAX_FRAMES;
      position = 0;
      send_first_ps[slot_now] = $time;
    end
    if (sending) begin
      valid = 1'b1;
      data_index = position - send_preamble[slot_now] - 1;
      if (data_index < -1) begin
        value = PREAMBLE;
      end else if (data_index == -1) begin
        value = SFD;
      end else begin
        value = send_ring[(send_start[slot_now] + data_index) % RING_BYTES];
        error = data_index >= send_error_start[slot_now]
                && data_index < send_error_start[slot_now] + send_error_length[slot_now];
        send_last_ps[slot_now] = $time;
      end
      position++;
      if (position - send_preamble[slot_now] - 1 >= send_length[slot_now]) begin
        sending = 1'b0;
        gap_left = send_gap[slot_now];
        frames_sent++;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
  endtask

  // Drive the receive pins
  // The PHY delays RXC by a quarter period, so each nibble is put out a
  // quarter period before the edge that samples it.
  longint unsigned edge_fs;
  longint unsigned half_fs;
  logic byte_valid;
  logic byte_error;
  logic [7:0] byte_value;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'b1101;
    edge_fs = 64'(START_PS) * 1000;
    #(START_PS);
    forever begin
      // Step the frequency offset along its triangle
      if (swing_ppb > 0) begin
        if (rising_offset) offset_ppb += step_ppb;
        else offset_ppb -= step_ppb;
        if (offset_ppb >= center_ppb + swing_ppb) rising_offset = 1'b0;
        if (offset_ppb <= center_ppb - swing_ppb) rising_offset = 1'b1;
      end else begin
        offset_ppb = center_ppb;
      end
      half_fs = 64'(4_000_000 + (longint'(offset_ppb) * 4) / 1000);

      next_byte(byte_valid, byte_error, byte_value);
      rx_ctl = byte_valid;
      rxd = byte_value[3:0];
      edge_fs += half_fs / 2;
      #(edge_fs / 1000 - $time);
      rxc = 1'b1;
      edge_fs += half_fs / 2;
      #(edge_fs / 1000 - $time);
      rx_ctl = byte_valid ^ byte_error;
      rxd = byte_value[7:4];
      edge_fs += half_fs / 2;
      #(edge_fs / 1000 - $time);
      rxc = 1'b0;
      edge_fs += half_fs / 2;
      #(edge_fs / 1000 - $time);
    end
  end

  // Delay the transmit clock as the PHY does inside
  logic txc_delayed = 1'b0;
  always @(txc) txc_delayed <= #(TX_DELAY_PS) txc;

  // Check setup and hold of the transmit pins at the delayed edges
  longint unsigned last_change = 0;
  int timing_errors = 0;
  always @(tx_ctl or txd) last_change = $time;

  always @(txc_delayed) begin
    longint unsigned sample_time;
    sample_time = $time;
    if (sample_time > 100_000 && sample_time - last_change < SETUP_PS) timing_errors++;
    #(HOLD_PS);
    if (last_change > sample_time) timing_errors++;
  end

  // Decode the transmit pins a byte at a time
  logic [7:0] seen_ring [RING_BYTES];
  logic seen_error_ring [RING_BYTES];
  int seen_start [MAX_FRAMES];
  int seen_length [MAX_FRAMES];
  int seen_gap [MAX_FRAMES];
  int seen_preamble [MAX_FRAMES];
  logic seen_sfd [MAX_FRAMES];
  logic seen_any_error [MAX_FRAMES];
  longint unsigned seen_time [MAX_FRAMES];
  int frames_seen = 0;
  int seen_bytes = 0;
  int idle_bytes = 1000;
  int carrier_errors = 0;
  int unknown_control = 0;
  int bytes_in_frame = 0;
  logic [4:0] rise_sample;
  logic tx_en;
  logic tx_er;
  logic [7:0] tx_byte;
  logic in_frame = 1'b0;

  always @(posedge txc_delayed) rise_sample <= {tx_ctl, txd};

  always @(negedge txc_delayed) begin
    int slot;
    tx_en = rise_sample[4];
    tx_er = rise_sample[4] ^ tx_ctl;
    tx_byte = {txd, rise_sample[3:0]};
    slot = frames_seen % MAX_FRAMES;
    if ((rise_sample[4] !== 1'b0 && rise_sample[4] !== 1'b1) || (tx_ctl !== 1'b0 && tx_ctl !== 1'b1))
      unknown_control++;
    if (tx_en === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        seen_start[slot] = seen_bytes;
        seen_gap[slot] = idle_bytes;
        seen_time[slot] = $time;
        seen_preamble[slot] = 0;
        seen_sfd[slot] = 1'b0;
        seen_any_error[slot] = 1'b0;
        bytes_in_frame = 0;
      end
      if (!seen_sfd[slot] && tx_byte == PREAMBLE && tx_er !== 1'b1) begin
        seen_preamble[slot]++;
      end else if (!seen_sfd[slot] && tx_byte == SFD && tx_er !== 1'b1) begin
        seen_sfd[slot] = 1'b1;
      end else begin
        seen_sfd[slot] = 1'b1;
        seen_ring[seen_bytes % RING_BYTES] = tx_byte;
        seen_error_ring[seen_bytes % RING_BYTES] = tx_er;
        seen_bytes++;
        bytes_in_frame++;
      end
      if (tx_er !== 1'b0) seen_any_error[slot] = 1'b1;
      idle_bytes = 0;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        seen_length[slot] = bytes_in_frame;
        frames_seen++;
      end
      if (tx_er === 1'b1) carrier_errors++;
      idle_bytes++;
    end
  end

  // Reach decoded frames from the testbench
  function automatic int frame_length(input int frame);
    return seen_length[frame % MAX_FRAMES];
  endfunction

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    return seen_ring[(seen_start[frame % MAX_FRAMES] + index) % RING_BYTES];
  endfunction

  function automatic logic frame_byte_error(input int frame, input int index);
    return seen_error_ring[(seen_start[frame % MAX_FRAMES] + index) % RING_BYTES];
  endfunction

  function automatic logic frame_error(input int frame);
    return seen_any_error[frame % MAX_FRAMES];
  endfunction

  function automatic int frame_gap(input int frame);
    return seen_gap[frame % MAX_FRAMES];
  endfunction

  function automatic int frame_preamble(input int frame);
    return seen_preamble[frame % MAX_FRAMES];
  endfunction

  function automatic longint unsigned frame_time(input int frame);
    return seen_time[frame % MAX_FRAMES];
  endfunction

  function automatic logic frame_fcs_ok(input int frame);
    logic [31:0] crc;
    int length;
    length = seen_length[frame % MAX_FRAMES];
    crc = '1;
    for (int i = 0; i < length; i++)
      crc = crc_step(crc, frame_byte(frame, i));
    return length >= 4 && crc == 32'hDEBB20E3;
  endfunction

  // Report whether the transmit pins are in a frame right now
  function automatic logic transmitting;
    return in_frame;
  endfunction

endmodule
