// Report frame builder

module report_builder
  import shun_pkg::*;
#(
  parameter int REPORT_PORT = 0,
  parameter int FRAME_LOG2 = 4,
  parameter int CYCLES_PER_MICROSECOND = 125
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [47:0] timestamp,

  input  logic        record_valid,
  input  hit_record_t record,

  input  logic        enable,
  input  logic [15:0] timeout,
  input  logic [47:0] destination,
  input  logic [47:0] source,
  input  logic [15:0] ethertype,
  output logic        boundary,
  output logic        pending,
  output logic        sending,

  output logic        report_ready,
  input  logic        report_start,
  output logic [63:0] report_data,
  output logic [7:0]  report_ctrl,
  output logic        report_wr,
  input  logic        report_rdy,
  input  logic        report_cut,

  output logic        count_frame,
  output logic [1:0]  count_records,
  output logic [1:0]  count_lost,
  output logic        count_cut
);

  localparam int ENTRY_W = FRAME_LOG2 + 1;
  localparam int PRESCALE_W = 7;

  // Trailer byte of the record count
  localparam logic [5:0] BYTE_RECORDS = 6'd50;

  // Push-bus words while sending, numbered from the first data word
  localparam logic [3:0] WORD_METADATA = 4'd14;
  localparam logic [3:0] WORD_SEQUENCE = 4'd15;
  localparam logic [3:0] WORD_LAST = 4'd7;
  localparam logic [3:0] WORD_TRAILER = 4'd8;

  // State of the prescaler's LFSR (x^7 + x^6 + 1) after a number of steps from 1
  function automatic logic [PRESCALE_W-1:0] lfsr_after(input int steps);
    logic [PRESCALE_W-1:0] value;
    value = PRESCALE_W'(1);
    for (int i = 0; i < steps; i++)
      value = {value[PRESCALE_W-2:0], value[PRESCALE_W-1] ^ value[PRESCALE_W-2]};
    return value;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value ^ {24'b0, data};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    READY,
    SEND
  } state_t;

  state_t state;
  logic [5:0] position;
  logic [5:0] next_position;
  logic [3:0] read_byte;
  logic primed;
  logic [3:0] fetch_row;
  logic fetch;
  logic pair;
  logic finish;
  logic finish_sent;
  logic finish_cut;

  assign next_position = position + 1'b1;
  assign read_byte = position[3:0] + 4'd3;

  // Held frames
  // Every frame owns two entries, slot 0 and slot 1, and the open frame is
  // number frame_write. A frame closed by the timeout gets an unused mark in
  // slot 1.
  logic [FRAME_LOG2:0] frame_write;
  logic [FRAME_LOG2:0] frame_read;
  logic [FRAME_LOG2:0] frame_write_next;
  logic [FRAME_LOG2:0] frame_read_next;
  logic full;
  logic filling;
  logic open;
  logic take;
  logic lose;
  logic close;
  logic expired;
  logic [ENTRY_W:0] write_entry;

  assign frame_write_next = frame_write + 1'b1;
  assign frame_read_next = frame_read + 1'b1;
  assign filling = frame_write_next == {!frame_read[FRAME_LOG2], frame_read[FRAME_LOG2-1:0]};
  assign take = record_valid && enable && (open || !full);
  assign lose = record_valid && enable && !open && full;
  assign close = take && open || expired;
  assign write_entry = {frame_write, open};

  // Keep full as a register, so that a lost record is counted in one LUT
  // A frame is open only while there is room, so closing it fills the held
  // frames exactly when one entry was left, and a frame sent always leaves room.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      frame_write <= '0;
      frame_read <= '0;
      full <= 1'b0;
    end else begin
      if (close) frame_write <= frame_write_next;
      if (finish) frame_read <= frame_read_next;

      if (finish) full <= 1'b0;
      else if (close) full <= filling;
    end
  end

  // Stamp and store each record
  // The record stores are written in every cycle at the open frame's entry,
  // so their write ports need no enable. The write that closes a frame is the
  // last one to its entry, because frame_write moves on with it. The entries
  // are addressed by all bits of frame_write, which keeps the writes clear of
  // the held frames even when all of them are in use. tail holds the flags
  // byte of the slot and the upper timestamp bits that the trailer carries.
  logic [63:0] key_low;
  logic [31:0] tail;
  logic key_read;
  logic stamp_read;
  logic tail_read;
  logic slot;
  logic [7:0] key_byte;
  logic [7:0] stamp_byte;
  logic [7:0] tail_byte;

  assign key_low = record.key[63:0];
  assign tail = {record_valid && enable, record.key[KEY_W-1], 4'b0, record.port, 8'b0, timestamp[47:32]};

  report_store #(.BYTES(8), .ENTRY_W(ENTRY_W + 1)) key_store (
    .clk(core_clk), .write(1'b1), .write_entry, .write_data(key_low),
    .read(key_read), .read_entry({frame_read, slot}), .read_byte(read_byte[2:0]), .read_data(key_byte));

  report_store #(.BYTES(4), .ENTRY_W(ENTRY_W + 1)) stamp_store (
    .clk(core_clk), .write(1'b1), .write_entry, .write_data(timestamp[31:0]),
    .read(stamp_read), .read_entry({frame_read, slot}), .read_byte(read_byte[1:0]), .read_data(stamp_byte));

  report_store #(.BYTES(4), .ENTRY_W(ENTRY_W + 1)) tail_store (
    .clk(core_clk), .write(1'b1), .write_entry, .write_data(tail),
    .read(tail_read), .read_entry({frame_read, slot}), .read_byte(read_byte[1:0]), .read_data(tail_byte));

  // Close a frame on its second record, on the timeout or when reporting stops
  // The first record restarts the microsecond prescaler, so the wait is exactly
  // the timeout. A timeout of 0 closes at the first microsecond. The prescaler
  // is an LFSR, which needs no carry chain. The wait is compared at or above the
  // timeout, because a timeout lowered while a frame is open would otherwise be
  // passed and met again only after the count wraps.
  localparam logic [PRESCALE_W-1:0] PRESCALE_LAST = lfsr_after(CYCLES_PER_MICROSECOND - 1);

  logic [PRESCALE_W-1:0] prescale;
  logic [15:0] waited;
  logic tick;

  assign tick = prescale == PRESCALE_LAST;
  assign expired = open && !take && (tick && waited >= timeout || !enable);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      open <= 1'b0;
      prescale <= PRESCALE_W'(1);
      waited <= '0;
    end else begin
      if (take) open <= !open;
      else if (expired) open <= 1'b0;

      if (take && !open || tick)
        prescale <= PRESCALE_W'(1);
      else
        prescale <= {prescale[PRESCALE_W-2:0], prescale[PRESCALE_W-1] ^ prescale[PRESCALE_W-2]};

      if (take && !open) waited <= 16'd1;
      else if (tick) waited <= waited + 1'b1;
    end
  end

  // Copy the header and the trailer counts for this frame
  // Each frame gets its own rows, which lets the wide writes map onto the
  // 36-bit write ports of the block RAMs. The lost count restarts here.
  logic [127:0] header;
  logic [31:0] summary;
  logic [15:0] sequence_number;
  logic [15:0] lost;
  logic header_read;
  logic summary_read;
  logic [7:0] header_byte;
  logic [7:0] summary_byte;

  assign header = {destination, source, ethertype, 8'd1, 8'd2};
  assign summary = {sequence_number, lost};

  report_store #(.BYTES(16), .ENTRY_W(FRAME_LOG2)) header_store (
    .clk(core_clk), .write(state == SETUP), .write_entry(frame_read[FRAME_LOG2-1:0]), .write_data(header),
    .read(header_read), .read_entry(frame_read[FRAME_LOG2-1:0]), .read_byte(read_byte),
    .read_data(header_byte));

  report_store #(.BYTES(4), .ENTRY_W(FRAME_LOG2)) summary_store (
    .clk(core_clk), .write(state == SETUP), .write_entry(frame_read[FRAME_LOG2-1:0]), .write_data(summary),
    .read(summary_read), .read_entry(frame_read[FRAME_LOG2-1:0]), .read_byte({read_byte[2], read_byte[0]}),
    .read_data(summary_byte));

  // Read a frame byte three cycles ahead
  // Every store reads zero unless it owns the byte, so the byte is the OR of
  // all of them. The stores keep their output registers on, and the OR is
  // registered once more before the CRC. Slot 1 is read only when it is used.
  // Each owner is looked up from position in a constant mask, which keeps the
  // adder of the byte number off the block RAM address.
  function automatic logic [63:0] bytes_ahead(input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int p = 0; p < 64; p++)
      if ((p + 3) % 64 >= first && (p + 3) % 64 <= last) mask[p] = 1'b1;
    return mask;
  endfunction

  localparam logic [63:0] HEADER_BYTES = bytes_ahead(0, 15);
  localparam logic [63:0] KEY_BYTES = bytes_ahead(16, 23);
  localparam logic [63:0] TAIL_BYTES = bytes_ahead(24, 24) | bytes_ahead(54, 55);
  localparam logic [63:0] STAMP_BYTES = bytes_ahead(28, 31);
  localparam logic [63:0] SLOT1_BYTES = bytes_ahead(32, 47);
  localparam logic [63:0] SLOT1_KEY_BYTES = bytes_ahead(32, 39);
  localparam logic [63:0] SLOT1_TAIL_BYTES = bytes_ahead(40, 40);
  localparam logic [63:0] SLOT1_STAMP_BYTES = bytes_ahead(44, 47);
  localparam logic [63:0] SUMMARY_BYTES = bytes_ahead(48, 49) | bytes_ahead(52, 53);

  logic [1:0] records_byte;

  assign slot = state == SETUP || SLOT1_BYTES[position];
  assign header_read = HEADER_BYTES[position];
  assign key_read = KEY_BYTES[position] || SLOT1_KEY_BYTES[position] && pair;
  assign stamp_read = STAMP_BYTES[position] || SLOT1_STAMP_BYTES[position] && pair;
  assign tail_read = state == SETUP || TAIL_BYTES[position] || SLOT1_TAIL_BYTES[position] && pair;
  assign summary_read = SUMMARY_BYTES[position];

  // Set the record count as the stores' bytes come out
  always_ff @(posedge core_clk)
    records_byte <= position == BYTE_RECORDS - 6'd2 ? {pair, !pair} : 2'b00;

  // Take the byte into the FCS and the frame buffer
  // The FCS bytes are the complement of the low CRC byte. Feeding the CRC its
  // own low byte shifts it right by eight, which brings up the next FCS byte.
  logic [7:0] source_byte;
  logic [7:0] frame_byte;
  logic fcs_phase;
  logic [31:0] crc;

  always_ff @(posedge core_clk)
    source_byte <= header_byte | key_byte | stamp_byte | tail_byte | summary_byte | {6'b0, records_byte};

  // Mark the last four bytes a cycle ahead
  // The flag is only used while PREPARE steps position by one each cycle, so
  // it is set from next_position in every state.
  always_ff @(posedge core_clk)
    fcs_phase <= next_position[5:2] == 4'b1111;

  assign frame_byte = source_byte | (fcs_phase ? ~crc[7:0] : 8'h00);

  // Frame buffer
  // Two block RAMs of four bytes a row, written a byte at a time with byte
  // enables and read 36 bits wide through their output registers, because the
  // read port's own clock-to-out leaves too little of the cycle for the merge
  // stage and the MAC. The read latch and the output register form a two-word
  // prefetch that moves on with each word written, so the words keep the
  // cadence of a one-cycle fetch, which the MAC needs because it starts its
  // preamble on the metadata word. Outside SEND both registers load row 8,
  // which is never written and holds zero from configuration, so the metadata
  // and sequence words go out with zero from the buffer, and so does the
  // trailer after rows 8 and 9 follow the data.
  logic [7:0] lane_write;
  logic [63:0] frame_word;

  always_comb
    for (int i = 0; i < 8; i++)
      lane_write[i] = state == PREPARE && primed && position[2:0] == 3'(7 - i);

  assign fetch = state != SEND || report_wr;

  for (genvar half = 0; half < 2; half++) begin : frame
    logic [35:0] write_word;
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] read_word;
    // verilator lint_on UNUSEDSIGNAL
    logic [13:0] write_address;
    logic [13:0] read_address;

    assign write_word = {4{1'b0, frame_byte}};
    assign write_address = {6'b0, position[5:3], 1'b0, lane_write[4 * half +: 4]};
    assign read_address = {5'b0, fetch_row, 5'b0};

    // verilator lint_off PINMISSING
    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"),
      .CLKBMUX("CLKB"),
      .GSR("AUTO")
    ) block (
      .CLKA(core_clk), .WEA(1'b1), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
      .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
      .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
      .ADA1(write_address[1]), .ADA0(write_address[0]),
      .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
      .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
      .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
      .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
      .DIA1(write_word[1]), .DIA0(write_word[0]),
      .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]), .DIB14(write_word[32]),
      .DIB13(write_word[31]), .DIB12(write_word[30]), .DIB11(write_word[29]), .DIB10(write_word[28]),
      .DIB9(write_word[27]), .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
      .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]), .DIB2(write_word[20]),
      .DIB1(write_word[19]), .DIB0(write_word[18]),
      .CLKB(core_clk), .WEB(1'b0), .CEB(fetch), .OCEB(fetch), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
      .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
      .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
      .ADB1(read_address[1]), .ADB0(read_address[0]),
      .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
      .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
      .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
      .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
      .DOA1(read_word[1]), .DOA0(read_word[0]),
      .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
      .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
      .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
      .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
      .DOB1(read_word[19]), .DOB0(read_word[18])
    );
    // verilator lint_on PINMISSING

    for (genvar lane = 0; lane < 4; lane++) begin : unpack
      assign frame_word[32 * half + 8 * lane +: 8] = read_word[9 * lane +: 8];
    end
  end

  // Send the frame
  assign report_data = frame_word
                       | (position[3:0] == WORD_METADATA ? 64'(1) << (48 + REPORT_PORT) : 64'h0)
                       | (position[3:0] == WORD_TRAILER ? 64'h0008_0040 : 64'h0);

  always_comb begin
    case (position[3:0])
      WORD_METADATA: report_ctrl = CTRL_METADATA;
      WORD_SEQUENCE: report_ctrl = CTRL_SEQUENCE;
      WORD_LAST: report_ctrl = 8'h01;
      WORD_TRAILER: report_ctrl = CTRL_TRAILER;
      default: report_ctrl = CTRL_DATA;
    endcase
  end

  // Step through the frame
  // SETUP reads the head frame's slot 1 mark and copies the header. PREPARE
  // then reads one byte a cycle and takes it three cycles later, and SEND
  // writes each word at the earliest in its second cycle. primed is low in
  // those first cycles, and the mark is taken in the second of them. The
  // trailer's write is registered before it ends the frame, so that the merge
  // stage's ready never reaches the frame's bookkeeping in the same cycle.
  assign report_ready = state == READY;
  assign report_wr = state == SEND && primed && report_rdy && !report_cut;
  assign finish_cut = state == SEND && report_cut && !finish_sent;
  assign finish = finish_sent || finish_cut;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      state <= IDLE;
      position <= '0;
      primed <= 1'b0;
      fetch_row <= 4'd8;
      finish_sent <= 1'b0;
      pair <= 1'b0;
      crc <= '1;
    end else begin
      finish_sent <= report_wr && position[3:0] == WORD_TRAILER;
      if (state == IDLE) fetch_row <= 4'd8;
      else if (report_start && state == READY) fetch_row <= '0;
      else if (report_wr) fetch_row <= fetch_row + 1'b1;

      case (state)
        IDLE: begin
          position <= 6'd61;
          primed <= 1'b0;
          crc <= '1;
          if (frame_write != frame_read) state <= SETUP;
        end

        SETUP:
          state <= PREPARE;

        PREPARE: begin
          if (!primed && !position[0]) pair <= tail_byte[7];
          if (position == '1) primed <= 1'b1;
          position <= next_position;
          if (primed)
            crc <= crc_byte(crc, frame_byte ^ {8{fcs_phase}});
          if (primed && position == '1)
            state <= READY;
        end

        READY:
          if (report_start) begin
            state <= SEND;
            position <= 6'(WORD_METADATA);
            primed <= 1'b0;
          end

        SEND:
          if (finish) begin
            state <= IDLE;
          end else if (!primed) begin
            primed <= 1'b1;
          end else if (report_wr) begin
            position[3:0] <= next_position[3:0];
            primed <= 1'b0;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  // Trailer counts
  // The losses of each cycle are registered before they are added, which keeps
  // the record and cut terms off the carry chain. A loss in the cycle before
  // SETUP then counts in the next frame's trailer instead of this one's.
  logic [1:0] lost_now;
  logic [1:0] lost_late;
  logic [16:0] lost_sum;

  assign lost_now = 2'(lose) + (finish_cut ? 2'(pair) + 2'd1 : 2'd0);
  assign lost_sum = 17'(lost) + 17'(lost_late);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sequence_number <= '0;
      lost <= '0;
      lost_late <= '0;
    end else begin
      if (finish) sequence_number <= sequence_number + 1'b1;

      lost_late <= lost_now;
      if (state == SETUP) lost <= 16'(lost_late);
      else lost <= lost_sum[16] ? '1 : lost_sum[15:0];
    end
  end

  // Status and counter increments
  assign boundary = state == IDLE;
  assign sending = state == SEND;
  assign pending = open || frame_write != (state == SEND ? frame_read_next : frame_read);
  assign count_frame = finish_sent;
  assign count_records = finish_sent ? 2'(pair) + 2'd1 : 2'd0;
  assign count_lost = lost_late;
  assign count_cut = finish_cut;

endmodule

// The byte store and the block RAM cell share the builder's file, which the
// release file list names.
// verilator lint_off DECLFILENAME

// Byte store of the report builder
// Each entry is one 36-bit word in every block RAM of the store, and each
// block RAM holds the same bits of every byte, so no read mux is needed.
module report_store #(
  parameter int BYTES = 4,
  parameter int ENTRY_W = 5
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [ENTRY_W-1:0]       write_entry,
  input  logic [8*BYTES-1:0]       write_data,
  input  logic                     read,
  input  logic [ENTRY_W-1:0]       read_entry,
  input  logic [$clog2(BYTES)-1:0] read_byte,
  output logic [7:0]               read_data
);

  localparam int SLICES = BYTES / 4;
  localparam int WIDTH = 8 / SLICES;
  localparam int BYTE_W = $clog2(BYTES);

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [35:0] word;
    logic [13:0] write_address;
    logic [13:0] read_address;
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0] out;
    // verilator lint_on UNUSEDSIGNAL

    // Place byte i in unit i, filling four 9-bit lanes from the bottom
    // This is the order in which Yosys maps a wide write and a narrow read
    // onto one block RAM. The ninth bit of a lane is unused.
    for (genvar i = 0; i < BYTES; i++) begin : unit
      assign word[9 * (i / SLICES) + WIDTH * (i % SLICES) +: WIDTH] = write_data[8 * (BYTES - 1 - i) + WIDTH * s +: WIDTH];
    end

    for (genvar j = 0; j < 4; j++) begin : lane
      assign word[9 * j + 8] = 1'b0;
    end

    // Read the top half of the block RAM when the byte is not owned
    // That half is never written and holds zero from configuration, so the
    // output register needs no reset.
    assign write_address = {(9 - ENTRY_W)'(0), write_entry, 1'b0, {4{write}}};
    assign read_address = {!read, (8 - ENTRY_W)'(0), read_entry, read_byte, (5 - BYTE_W)'(0)};

    // Leave port A's read data and port B's upper bits open
    // verilator lint_off PINMISSING
    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(WIDTH == 8 ? 9 : WIDTH),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"),
      .CLKBMUX("CLKB"),
      .GSR("AUTO")
    ) block (
      .CLKA(clk), .WEA(1'b1), .CEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
      .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
      .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
      .ADA1(write_address[1]), .ADA0(write_address[0]),
      .DIA17(word[17]), .DIA16(word[16]), .DIA15(word[15]), .DIA14(word[14]), .DIA13(word[13]), .DIA12(word[12]),
      .DIA11(word[11]), .DIA10(word[10]), .DIA9(word[9]), .DIA8(word[8]), .DIA7(word[7]), .DIA6(word[6]),
      .DIA5(word[5]), .DIA4(word[4]), .DIA3(word[3]), .DIA2(word[2]), .DIA1(word[1]), .DIA0(word[0]),
      .DIB17(word[35]), .DIB16(word[34]), .DIB15(word[33]), .DIB14(word[32]), .DIB13(word[31]), .DIB12(word[30]),
      .DIB11(word[29]), .DIB10(word[28]), .DIB9(word[27]), .DIB8(word[26]), .DIB7(word[25]), .DIB6(word[24]),
      .DIB5(word[23]), .DIB4(word[22]), .DIB3(word[21]), .DIB2(word[20]), .DIB1(word[19]), .DIB0(word[18]),
      .CLKB(clk), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
      .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
      .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
      .ADB1(read_address[1]), .ADB0(read_address[0]),
      .DOB8(out[8]), .DOB7(out[7]), .DOB6(out[6]), .DOB5(out[5]), .DOB4(out[4]), .DOB3(out[3]),
      .DOB2(out[2]), .DOB1(out[1]), .DOB0(out[0])
    );
    // verilator lint_on PINMISSING

    assign read_data[WIDTH * s +: WIDTH] = out[WIDTH-1:0];
  end

endmodule

// Block RAM cell, in the modes that the byte stores use
// Yosys maps an inferred memory with the output register off, so the stores
// instantiate the cell to turn it on. Yosys reads this module as a black box
// and puts its own cell in its place. The body models port A as a 36-bit write
// port with byte enables on ADA3 to ADA0 and port B as a 2, 4, 9 or 36-bit read
// port, with the lane order of Yosys's mapping, and contents zero at start. A
// 36-bit read gives its low half on DOA and its high half on DOB.
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED"
) (
  input  wire CLKA, WEA, CEA, OCEA, RSTA, CSA2, CSA1, CSA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
  input  wire DIA2, DIA1, DIA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
  input  wire DIB2, DIB1, DIB0,
  input  wire CLKB, WEB, CEB, OCEB, RSTB, CSB2, CSB1, CSB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
  output wire DOA2, DOA1, DOA0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  logic [35:0] memory [512];
  logic [35:0] write_word;
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [35:0] latch;
  logic [35:0] out;

  assign write_word = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                       DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                       DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign read_address = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Reject a mode that the body does not model
  initial begin
    if (DATA_WIDTH_A != 36 || !(DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 36)
        || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD: only a 36-bit write port A and a 2, 4, 9 or 36-bit read port B are modelled");
    for (int i = 0; i < 512; i++)
      memory[i] = '0;
    latch = '0;
    out = '0;
  end

  // Write the enabled lanes
  logic [35:0] lanes;

  assign lanes = {{9{write_address[3]}}, {9{write_address[2]}}, {9{write_address[1]}}, {9{write_address[0]}}};

  always_ff @(posedge CLKA)
    if (CEA && WEA && write_address[3:0] != '0)
      memory[write_address[13:5]] <= memory[write_address[13:5]] & ~lanes | write_word & lanes;

  // Read a unit into the latch, then the output register
  function automatic logic [35:0] unit(input logic [35:0] word, input logic [4:0] select);
    logic [8:0] lane;
    lane = word[9 * select[4:3] +: 9];
    case (DATA_WIDTH_B)
      2: return {34'b0, lane[2 * select[2:1] +: 2]};
      4: return {32'b0, lane[4 * select[2] +: 4]};
      36: return word;
      default: return {27'b0, lane};
    endcase
  endfunction

  always @(posedge CLKB) begin
    if (CEB) latch <= unit(memory[read_address[13:5]], read_address[4:0]);
    if (OCEB) out <= latch;
    if (RSTB || WEB) $error("DP16KD: RSTB and WEB are not modelled and must stay low");
  end

  logic [35:0] data;

  assign data = REGMODE_B == "OUTREG" ? out : latch;

  // Split a 36-bit read over both ports' pins, and leave port A's low otherwise
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = DATA_WIDTH_B == 36 ? data[35:18] : data[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = DATA_WIDTH_B == 36 ? data[17:0] : '0;

endmodule
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on DECLFILENAME
