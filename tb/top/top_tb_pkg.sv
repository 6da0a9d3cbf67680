// Top-level testbench package
`timescale 1ps / 1ps

package top_tb_pkg;
  import shun_model_dpi_pkg::*;

  // Registers of the host port
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_FAULT = 16'h0014;
  localparam logic [15:0] REG_WATCHDOG_PERIOD = 16'h0020;
  localparam logic [15:0] REG_WATCHDOG_KICK = 16'h0024;
  localparam logic [15:0] REG_CURRENT_SECOND = 16'h0028;
  localparam logic [15:0] REG_OP_KEY_LOW = 16'h0040;
  localparam logic [15:0] REG_OP_COMMAND = 16'h004C;
  localparam logic [15:0] REG_OP_SPACE = 16'h0050;
  localparam logic [15:0] REG_OP_ISSUED = 16'h0054;
  localparam logic [15:0] REG_OP_COMPLETED = 16'h0058;
  localparam logic [15:0] REG_STATUS_HEAD = 16'h0060;
  localparam logic [15:0] REG_STATUS_DETAIL = 16'h0064;
  localparam logic [15:0] REG_STAT_BASE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5348_554E;

  localparam int CONTROL_ENFORCE_ON = 0;
  localparam int CONTROL_ENFORCE_OFF = 1;
  localparam int CONTROL_FAULT_CLEAR = 2;
  localparam int CONTROL_LOOKUP_RESET = 12;
  localparam int CONTROL_SRAM_RESET = 13;

  localparam int STATUS_BYPASS = 1;
  localparam int FAULT_REBUILD_NEEDED = 8;

  // Statistics counters, 16 per port
  localparam int STAT_RX_FRAMES = 0;
  localparam int STAT_TX_FRAMES = 8;
  localparam int STAT_DROPPED = 10;
  localparam int STAT_BYPASS_RELEASED = 11;
  localparam int STAT_DECISION_TIMEOUTS = 12;
  localparam int STAT_TX_DISCARDED = 13;
  localparam int STAT_LATE_DECISIONS = 14;
  localparam int STAT_LATE_DROPS = 15;
  localparam int STAT_BYPASS_ENTRIES = 64;

  // Operation codes and completion status
  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_REBUILD = 3;
  localparam int OP_CLEAR = 4;
  localparam int OP_AGE_DELETE = 5;

  localparam int ST_INSERTED = 0;
  localparam int ST_REFRESHED = 1;
  localparam int ST_DELETED = 2;
  localparam int ST_ABSENT = 3;
  localparam int ST_TABLE_FULL = 4;
  localparam int ST_TTL_REJECTED = 5;
  localparam int ST_BAD_OPCODE = 6;
  localparam int ST_REBUILT = 7;
  localparam int ST_CLEARED = 8;

  localparam int TTL_MAX = (1 << 23) - 2;
  localparam int SECOND_MASK = (1 << 24) - 1;

  // SRAM map
  localparam int BANK_WORDS = 1 << 22;
  localparam int BUCKET_BASE = 32'h200000;
  localparam longint unsigned FILTER_WORD_EMPTY = 64'h8_0402_0100;

  // Frame limits
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int MIN_FRAME_BYTES = 64;

  function automatic string status_name(input int status);
    /* verilator no_inline_task */
    case (status)
      ST_INSERTED: return "INSERTED";
      ST_REFRESHED: return "REFRESHED";
      ST_DELETED: return "DELETED";
      ST_ABSENT: return "ABSENT";
      ST_TABLE_FULL: return "TABLE_FULL";
      ST_TTL_REJECTED: return "TTL_REJECTED";
      ST_BAD_OPCODE: return "BAD_OPCODE";
      ST_REBUILT: return "REBUILT";
      ST_CLEARED: return "CLEARED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string opcode_name(input int opcode);
    /* verilator no_inline_task */
    case (opcode)
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      OP_REBUILD: return "REBUILD";
      OP_CLEAR: return "CLEAR";
      OP_AGE_DELETE: return "AGE_DELETE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // Keys: bit 64 in high, bits 63:0 in low
  typedef struct packed {
    logic [63:0] high;
    logic [63:0] low;
  } key_t;

  function automatic key_t ipv4_key(input logic [31:0] address);
    key_t key;
    key.high = 0;
    key.low = {32'b0, address};
    return key;
  endfunction

  function automatic key_t ipv6_key(input logic [63:0] prefix);
    key_t key;
    key.high = 1;
    key.low = prefix;
    return key;
  endfunction

  function automatic string key_text(input key_t key);
    /* verilator no_inline_task */
    if (key.high[0])
      return $sformatf("ipv6 %04h:%04h:%04h:%04h::/64", key.low[63:48], key.low[47:32], key.low[31:16],
                       key.low[15:0]);
    return $sformatf("ipv4 %0d.%0d.%0d.%0d", key.low[31:24], key.low[23:16], key.low[15:8], key.low[7:0]);
  endfunction

  function automatic longint unsigned key_tag(input key_t key);
    return {18'b0, key.high[0], key.low[63:19]};
  endfunction

  function automatic int key_low_bits(input key_t key);
    return int'(key.low[18:0]);
  endfunction

  // Reflected CRC-32 of Ethernet
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  // One QSPI frame for the host model to run
  class HostAccess;
    bit write;
    logic [15:0] address;
    logic [31:0] words[$];
    int count;
    bit done;
  endclass

  // One operation for the operation process to run to its completion
  class OperationRequest;
    int opcode;
    key_t key;
    int ttl;
    int want;
    bit trace;
    int status;
    bit done;
  endclass

  // Frame kinds of the traffic mix
  typedef enum int {
    KIND_IPV4,
    KIND_IPV6,
    KIND_NON_IP,
    KIND_THREE_TAGS
  } frame_kind_t;

  // One frame sent into a port, with what the checker learns about it
  class Frame;
    int port;
    int id;
    int phy_index;
    frame_kind_t kind;
    int tags;
    logic [7:0] bytes[$];
    int gap = 12;
    int error_start = 0;
    int error_length = 0;
    bit fcs_error;

    // Key as the model's parser reads it, and the byte that completes it
    bit has_key;
    key_t key;
    int key_end;

    // Expected at the partner's pins
    int out_length;
    bit bad_trailer;

    // Times in ps: first preamble bit in, last key byte in, first preamble bit out
    longint unsigned t_in;
    longint unsigned t_key;
    longint unsigned t_out;
    bit started;

    // Verdicts the model allows, each with the earliest time it could be taken
    bit sample_drop[$];
    longint unsigned sample_time[$];
    bit must_pass_bypass;
    bit strict;
    string note;

    // Outcome
    int state;
    bit cut_silent;
    int output_index;
  endclass

  localparam int FRAME_PENDING = 0;
  localparam int FRAME_FORWARDED = 1;
  localparam int FRAME_DROPPED = 2;
  localparam int FRAME_LOST = 3;
  localparam int FRAME_CUT = 4;

  // Build the bytes of a frame, FCS included
  function automatic void frame_build(Frame frame, input int length, input key_t key, input int tpid_mix,
                                      input logic [15:0] other_type);
    /* verilator no_inline_task */
    logic [7:0] header[$];
    logic [31:0] crc;
    logic [15:0] tpids[3];
    int body;

    tpids[0] = 16'h8100;
    tpids[1] = 16'h88A8;
    tpids[2] = 16'h9100;

    // Addresses: the source MAC carries the port and frame number
    header = {8'h02, 8'h5A, 8'h00, 8'h00, 8'h00, 8'(frame.port + 1)};
    header.push_back(8'h02);
    header.push_back(8'(frame.port));
    for (int i = 3; i >= 0; i--)
      header.push_back(8'(frame.id >> (8 * i)));

    // Tags
    for (int t = 0; t < frame.tags; t++) begin
      logic [15:0] tpid;
      tpid = tpids[(tpid_mix + t) % 3];
      header.push_back(tpid[15:8]);
      header.push_back(tpid[7:0]);
      header.push_back(8'(t + 1));
      header.push_back(8'(frame.id));
    end

    // Ethertype and network header
    case (frame.kind)
      KIND_IPV4: begin
        header.push_back(8'h08);
        header.push_back(8'h00);
        header = {header, 8'h45, 8'h00, 8'(length >> 8), 8'(length), 8'(frame.id >> 8), 8'(frame.id),
                  8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00};
        for (int i = 3; i >= 0; i--)
          header.push_back(8'(key.low >> (8 * i)));
        header = {header, 8'hC6, 8'h33, 8'h64, 8'(frame.port)};
      end
      KIND_IPV6: begin
        header.push_back(8'h86);
        header.push_back(8'hDD);
        header = {header, 8'h60, 8'h00, 8'h00, 8'h00, 8'(length >> 8), 8'(length), 8'h11, 8'h40};
        for (int i = 7; i >= 0; i--)
          header.push_back(8'(key.low >> (8 * i)));
        for (int i = 0; i < 8; i++)
          header.push_back(8'(frame.id + i));
        for (int i = 0; i < 16; i++)
          header.push_back(8'(8'h20 + i));
      end
      KIND_THREE_TAGS: begin
        header = {header, 8'h81, 8'h00, 8'h00, 8'h07, 8'h08, 8'h00};
        header = {header, 8'h45, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00};
        for (int i = 3; i >= 0; i--)
          header.push_back(8'(key.low >> (8 * i)));
      end
      default: begin
        header.push_back(other_type[15:8]);
        header.push_back(other_type[7:0]);
      end
    endcase

    // Cut or pad to the length before the FCS
    body = length - 4;
    frame.bytes = {};
    for (int i = 0; i < body; i++)
      frame.bytes.push_back(i < header.size() ? header[i] : 8'(frame.id * 7 + i));

    crc = '1;
    foreach (frame.bytes[i])
      crc = crc_step(crc, frame.bytes[i]);
    crc = ~crc;
    if (frame.fcs_error)
      crc[5] = ~crc[5];
    for (int i = 0; i < 4; i++)
      frame.bytes.push_back(crc[8 * i +: 8]);

    frame.out_length = length > MAX_FRAME_BYTES ? MAX_FRAME_BYTES : length;
    frame.bad_trailer = frame.fcs_error || frame.error_length > 0 || length < MIN_FRAME_BYTES
                        || length > MAX_FRAME_BYTES;
  endfunction

  function automatic string frame_text(Frame frame);
    /* verilator no_inline_task */
    string text;
    text = $sformatf("port %0d frame %0d (%0d bytes", frame.port, frame.id, frame.bytes.size());
    if (frame.has_key)
      text = {text, ", ", key_text(frame.key)};
    if (frame.note != "")
      text = {text, ", ", frame.note};
    return {text, ")"};
  endfunction

  // Read the key by position as the specification describes
  function automatic bit expected_key(Frame frame, output key_t key, output int key_end);
    /* verilator no_inline_task */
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
  function automatic Frame frame_make(input chandle model, input int port, input int id, input frame_kind_t kind,
                                      input int tags, input int length, input key_t key, input bit fcs_error,
                                      input int error_at, input int tpid_mix);
    /* verilator no_inline_task */
    Frame frame;
    longint unsigned key_high;
    longint unsigned key_low;
    int has_key;
    key_t position_key;
    int key_end;
    bit position_has;

    frame = new;
    frame.port = port;
    frame.id = id;
    frame.kind = kind;
    frame.tags = tags;
    frame.fcs_error = fcs_error;
    if (error_at >= 0) begin
      frame.error_start = error_at;
      frame.error_length = 1;
    end
    frame_build(frame, length, key, tpid_mix, 16'h88B5);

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

endpackage
