// Transmit MAC of commit be6509f, the reference of the equivalence testbench

module mac_tx_reference
  import shun_pkg::*;
  import port_tx_pkg::*;
#(
  parameter int GAP_WATERMARK = QUEUE_WORDS / 8
) (
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic [63:0]        in_data,
  input  logic [7:0]         in_ctrl,
  input  logic               in_wr,
  output logic               in_rdy,

  input  logic [LEVEL_W-1:0] queue_level,

  output logic [7:0]         tx_data,
  output logic               tx_en,
  output logic               tx_er,

  output mac_tx_stats_t      stats
);

  localparam int BUFFER_LOG2 = 2;
  localparam int BUFFER_WORDS = 1 << BUFFER_LOG2;
  localparam int GAP_BYTES = 12;
  localparam int SHORT_GAP_BYTES = 8;
  localparam int GAP_W = 4;
  localparam int FRAME_BYTES_W = $clog2(MAX_FRAME_BYTES);
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;

  // Word buffer, with the control byte decoded on the way in
  typedef struct packed {
    logic metadata;
    logic seq_header;
    logic data;
    logic last;
    logic trailer;
    logic error;
    logic [3:0] bytes;
    logic [63:0] word;
  } entry_t;

  entry_t arriving;
  entry_t buffer [BUFFER_WORDS];
  entry_t head;
  logic [BUFFER_LOG2:0] write_ptr;
  logic [BUFFER_LOG2:0] read_ptr;
  logic [BUFFER_LOG2:0] fill;
  logic push;
  logic pop;
  logic head_valid;

  // Byte 0 sits in bits 63:56, so 8'h80 marks one valid byte and 8'h01 eight
  always_comb begin
    arriving.metadata = in_ctrl == CTRL_METADATA;
    arriving.seq_header = in_ctrl == CTRL_SEQUENCE;
    arriving.data = in_ctrl == CTRL_DATA;
    arriving.trailer = in_ctrl == CTRL_TRAILER;
    arriving.error = |in_data[32 +: STATUS_W];
    arriving.word = in_data;
    arriving.last = 1'b0;
    arriving.bytes = 4'd8;
    for (int lane = 0; lane < 8; lane++)
      if (in_ctrl == 8'(1 << lane)) begin
        arriving.last = 1'b1;
        arriving.bytes = 4'(8 - lane);
      end
  end

  assign fill = write_ptr - read_ptr;
  assign push = in_wr && !fill[BUFFER_LOG2];
  assign head_valid = fill != '0;
  assign head = buffer[read_ptr[BUFFER_LOG2-1:0]];

  always_ff @(posedge core_clk)
    if (push) buffer[write_ptr[BUFFER_LOG2-1:0]] <= arriving;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      in_rdy <= 1'b0;
    end else begin
      write_ptr <= write_ptr + (BUFFER_LOG2 + 1)'(push);
      read_ptr <= read_ptr + (BUFFER_LOG2 + 1)'(pop);
      in_rdy <= fill + (BUFFER_LOG2 + 1)'(push) <= (BUFFER_LOG2 + 1)'(BUFFER_WORDS - 2);
    end
  end

  // Staging word in front of the shifter. A data word is closed by the word behind it,
  // which tells whether it ends the frame: a trailer, or the next frame's header when
  // the frame was cut short. The trailer is taken as it closes the word.
  // The trailer's error flag is read as it closes a word, never from the staging word
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t staged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic staged_valid;
  logic staged_closed;
  logic staged_final;
  logic staged_bad;
  logic stage_hold;
  logic take;
  logic skip;
  logic close;

  assign close = staged_valid && (staged.data || staged.last) && !staged_closed && head_valid;
  assign pop = head_valid && (skip || (!stage_hold && (!staged_valid || take))
                              || (close && head.trailer));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      staged <= '0;
      staged_valid <= 1'b0;
      staged_closed <= 1'b0;
      staged_final <= 1'b0;
      staged_bad <= 1'b0;
    end else if (!stage_hold && (!staged_valid || take)) begin
      staged <= head;
      staged_valid <= head_valid;
      staged_closed <= 1'b0;
      staged_final <= 1'b0;
      staged_bad <= 1'b0;
    end else if (close) begin
      staged_closed <= 1'b1;
      staged_final <= staged.last || !head.data && !head.last;
      if (head.trailer) staged_bad <= head.error || !staged.last;
      else staged_bad <= staged.last || !head.data && !head.last;
    end else if (take) begin
      staged_valid <= 1'b0;
    end
  end

  // A word can go to the shifter once it is closed
  logic ready_word;

  assign ready_word = staged_valid && (staged.data || staged.last) && staged_closed;

  // Transmit state
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, CUT, DISCARD} tx_state_t;

  tx_state_t state;
  tx_state_t state_next;
  logic [63:0] shifter;
  logic [63:0] shifter_next;
  logic [3:0] bytes_left;
  logic [3:0] bytes_left_next;
  logic last_word;
  logic last_word_next;
  logic frame_bad;
  logic frame_bad_next;
  logic [2:0] preamble_count;
  logic [FRAME_BYTES_W-1:0] frame_bytes;
  logic [GAP_W-1:0] gap;
  logic short_gap;
  logic gap_ok;
  logic slot_en;
  logic slot_er;
  logic [7:0] slot_data;
  logic frame_end;
  logic word_end;
  logic final_byte;
  logic at_limit;

  assign gap_ok = gap >= GAP_W'(short_gap ? SHORT_GAP_BYTES : GAP_BYTES);

  // In IDLE the MAC also works on the buffer head itself, so the preamble starts in the
  // cycle the metadata word arrives; the rest of the frame is staged meanwhile.
  assign stage_hold = state == IDLE;

  always_comb begin
    state_next = state;
    shifter_next = shifter;
    bytes_left_next = bytes_left;
    last_word_next = last_word;
    frame_bad_next = frame_bad;
    take = 1'b0;
    skip = 1'b0;
    slot_en = 1'b0;
    slot_er = 1'b0;
    slot_data = 8'h00;
    frame_end = 1'b0;

    case (state)
      // Skip everything up to a metadata word, then start once the gap has passed
      IDLE:
        if (staged_valid) begin
          if (!staged.metadata || gap_ok) take = 1'b1;
          if (staged.metadata && gap_ok) begin
            slot_en = 1'b1;
            slot_data = PREAMBLE_BYTE;
            state_next = PREAMBLE;
          end
        end else if (head_valid) begin
          if (!head.metadata || gap_ok) skip = 1'b1;
          if (head.metadata && gap_ok) begin
            slot_en = 1'b1;
            slot_data = PREAMBLE_BYTE;
            state_next = PREAMBLE;
          end
        end

      // Drop the sequence header while the preamble goes out
      PREAMBLE: begin
        slot_en = 1'b1;
        slot_data = preamble_count == 3'd7 ? SFD_BYTE : PREAMBLE_BYTE;
        if (staged_valid && staged.seq_header) take = 1'b1;
        if (preamble_count == 3'd7) begin
          frame_bad_next = 1'b0;
          bytes_left_next = 4'd0;
          state_next = DATA;
          if (ready_word) begin
            take = 1'b1;
            shifter_next = staged.word;
            bytes_left_next = staged.last ? staged.bytes : 4'd8;
            last_word_next = staged_final;
            frame_bad_next = staged_final && staged_bad;
          end else if (staged_valid && !staged.data && !staged.last && !staged.seq_header) begin
            take = staged.trailer;
            state_next = CUT;
          end
        end
      end

      // Send a byte; an empty shifter sends an error byte until data arrives
      DATA: begin
        slot_en = 1'b1;
        if (bytes_left == 4'd0) begin
          slot_er = 1'b1;
          frame_bad_next = 1'b1;
        end else begin
          slot_data = shifter[63:56];
          slot_er = last_word && frame_bad;
          shifter_next = {shifter[55:0], 8'h00};
          bytes_left_next = bytes_left - 1'b1;
        end

        if (final_byte) begin
          frame_end = 1'b1;
          state_next = IDLE;
        end else if (at_limit) begin
          // Never send more than the longest frame the receive side passes on
          slot_er = 1'b1;
          frame_bad_next = 1'b1;
          frame_end = 1'b1;
          state_next = DISCARD;
        end else if (word_end) begin
          if (ready_word) begin
            take = 1'b1;
            shifter_next = staged.word;
            bytes_left_next = staged.last ? staged.bytes : 4'd8;
            last_word_next = staged_final;
            frame_bad_next = frame_bad_next || (staged_final && staged_bad);
          end else if (staged_valid && !staged.data && !staged.last) begin
            take = staged.trailer;
            state_next = CUT;
          end
        end
      end

      // End a frame that has no data word with one error byte
      CUT: begin
        slot_en = 1'b1;
        slot_er = 1'b1;
        frame_bad_next = 1'b1;
        frame_end = 1'b1;
        state_next = IDLE;
      end

      // Drop the rest of an over-long frame
      DISCARD:
        if (staged_valid) begin
          if (staged.metadata) begin
            state_next = IDLE;
          end else begin
            take = 1'b1;
            if (staged.trailer) state_next = IDLE;
          end
        end

      default:
        state_next = IDLE;
    endcase
  end

  // Power-up values keep the pins defined before the first clock edge of reset
  initial begin
    tx_data = '0;
    tx_en = 1'b0;
    tx_er = 1'b0;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      state <= IDLE;
      shifter <= '0;
      bytes_left <= '0;
      last_word <= 1'b0;
      frame_bad <= 1'b0;
      preamble_count <= '0;
      frame_bytes <= '0;
      word_end <= 1'b0;
      final_byte <= 1'b0;
      at_limit <= 1'b0;
      gap <= '0;
      short_gap <= 1'b0;
      tx_data <= '0;
      tx_en <= 1'b0;
      tx_er <= 1'b0;
    end else begin
      state <= state_next;
      shifter <= shifter_next;
      bytes_left <= bytes_left_next;
      last_word <= last_word_next;
      frame_bad <= frame_bad_next;
      preamble_count <= state_next == PREAMBLE ? preamble_count + 1'b1 : 3'd0;
      frame_bytes <= state == DATA ? frame_bytes + 1'b1 : '0;

      // Look one slot ahead: the end of a word, the end of the frame and the length limit
      word_end <= bytes_left_next <= 4'd1 && !(bytes_left_next == 4'd1 && last_word_next);
      final_byte <= bytes_left_next == 4'd1 && last_word_next;
      at_limit <= state == DATA && frame_bytes == FRAME_BYTES_W'(MAX_FRAME_BYTES - 2);
      if (slot_en) gap <= '0;
      else if (gap != '1) gap <= gap + 1'b1;
      short_gap <= queue_level > LEVEL_W'(GAP_WATERMARK);
      tx_data <= slot_data;
      tx_en <= slot_en;
      tx_er <= slot_er;
    end
  end

  // Statistics survive every port reset
  mac_tx_stats_t counters;

  initial counters = '0;

  // Count every byte after the SFD, error bytes included
  // frame_bytes counts the DATA slots before this one, and the slot that ends
  // the frame, in DATA or CUT, is one more.
  always_ff @(posedge core_clk) begin
    if (frame_end) counters.sent <= counters.sent + 1'b1;
    if (frame_end) counters.bytes <= counters.bytes + STAT_W'(frame_bytes) + 1'b1;
    if (frame_end && frame_bad_next) counters.errored <= counters.errored + 1'b1;
  end

  assign stats = counters;

endmodule
