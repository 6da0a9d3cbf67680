// Transmit MAC

module mac_tx
  import shun_pkg::*;
  import port_tx_pkg::*;
#(
  parameter int GAP_WATERMARK = 512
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

  // Word buffer
  logic [71:0] buffer [BUFFER_WORDS];
  logic [BUFFER_LOG2:0] write_ptr;
  logic [BUFFER_LOG2:0] read_ptr;
  logic [BUFFER_LOG2:0] fill;
  logic push;
  logic [1:0] pop;

  assign fill = write_ptr - read_ptr;
  assign push = in_wr && !fill[BUFFER_LOG2];

  always_ff @(posedge core_clk)
    if (push) buffer[write_ptr[BUFFER_LOG2-1:0]] <= {in_ctrl, in_data};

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

  // Decode the head word and the one behind it
  logic [71:0] head;
  logic [7:0] head_ctrl;
  logic [7:0] next_ctrl;
  logic [STATUS_W-1:0] next_status;
  logic head_valid;
  logic next_valid;
  logic head_data;
  logic head_last;
  logic next_trailer;
  logic next_error;
  logic [3:0] last_bytes;

  assign head = buffer[read_ptr[BUFFER_LOG2-1:0]];
  assign head_ctrl = head[71:64];
  assign {next_ctrl, next_status} = {buffer[read_ptr[BUFFER_LOG2-1:0] + 1'b1][71:64],
                                     buffer[read_ptr[BUFFER_LOG2-1:0] + 1'b1][32 +: STATUS_W]};
  assign head_valid = fill != '0;
  assign next_valid = fill > (BUFFER_LOG2 + 1)'(1);
  assign head_data = head_ctrl == CTRL_DATA;
  assign head_last = head_ctrl != '0 && (head_ctrl & (head_ctrl - 1'b1)) == '0;
  assign next_trailer = next_ctrl == CTRL_TRAILER;
  assign next_error = |next_status;

  // Byte 0 sits in bits 63:56, so 8'h80 marks one valid byte and 8'h01 eight
  always_comb begin
    last_bytes = 4'd8;
    for (int lane = 0; lane < 8; lane++)
      if (head_ctrl[lane]) last_bytes = 4'(8 - lane);
  end

  // Take the next word into the shifter; a last word waits until its trailer is in
  logic load_ok;
  logic load_cut;
  logic [1:0] load_pop;
  logic load_last;
  logic load_bad;

  always_comb begin
    load_ok = 1'b0;
    load_cut = 1'b0;
    load_pop = 2'd0;
    load_last = 1'b0;
    load_bad = 1'b0;
    if (!head_valid) begin
      load_ok = 1'b0;
    end else if (head_data) begin
      load_ok = 1'b1;
      load_pop = 2'd1;
    end else if (head_last) begin
      if (next_valid) begin
        load_ok = 1'b1;
        load_last = 1'b1;
        load_pop = next_trailer ? 2'd2 : 2'd1;
        load_bad = !next_trailer || next_error;
      end
    end else begin
      // A trailer with no last word, or the next frame's header: the frame was cut short
      load_cut = 1'b1;
      load_pop = {1'b0, head_ctrl == CTRL_TRAILER};
    end
  end

  // Transmit state
  typedef enum logic [2:0] {IDLE, HEADER, READY, PREAMBLE, DATA, CUT, DISCARD} tx_state_t;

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
  logic at_limit;

  assign gap_ok = gap >= GAP_W'(short_gap ? SHORT_GAP_BYTES : GAP_BYTES);
  assign at_limit = frame_bytes == FRAME_BYTES_W'(MAX_FRAME_BYTES - 1);

  always_comb begin
    state_next = state;
    shifter_next = shifter;
    bytes_left_next = bytes_left;
    last_word_next = last_word;
    frame_bad_next = frame_bad;
    pop = 2'd0;
    slot_en = 1'b0;
    slot_er = 1'b0;
    slot_data = 8'h00;
    frame_end = 1'b0;

    case (state)
      // Skip everything up to a metadata word
      IDLE:
        if (head_valid) begin
          pop = 2'd1;
          if (head_ctrl == CTRL_METADATA) state_next = HEADER;
        end

      HEADER:
        if (head_valid) begin
          if (head_ctrl == CTRL_SEQUENCE) begin
            pop = 2'd1;
            state_next = READY;
          end else if (head_ctrl == CTRL_METADATA) begin
            pop = 2'd1;
          end else begin
            state_next = IDLE;
          end
        end

      // Start once the gap has passed and the first word can be sent whole
      READY:
        if (head_valid) begin
          if (head_data || (head_last && next_valid)) begin
            if (gap_ok) begin
              slot_en = 1'b1;
              slot_data = PREAMBLE_BYTE;
              state_next = PREAMBLE;
            end
          end else if (!head_last) begin
            pop = {1'b0, head_ctrl == CTRL_TRAILER};
            state_next = IDLE;
          end
        end

      PREAMBLE: begin
        slot_en = 1'b1;
        slot_data = preamble_count == 3'd7 ? SFD_BYTE : PREAMBLE_BYTE;
        if (preamble_count == 3'd7) begin
          frame_bad_next = 1'b0;
          state_next = DATA;
          bytes_left_next = 4'd0;
          if (load_ok) begin
            pop = load_pop;
            shifter_next = head[63:0];
            bytes_left_next = load_last ? last_bytes : 4'd8;
            last_word_next = load_last;
            frame_bad_next = load_bad;
          end else if (load_cut) begin
            pop = load_pop;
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

        if (bytes_left == 4'd1 && last_word) begin
          frame_end = 1'b1;
          state_next = IDLE;
        end else if (at_limit) begin
          // Never send more than the longest frame the receive side passes on
          slot_er = 1'b1;
          frame_bad_next = 1'b1;
          frame_end = 1'b1;
          state_next = DISCARD;
        end else if (bytes_left <= 4'd1) begin
          if (load_ok) begin
            pop = load_pop;
            shifter_next = head[63:0];
            bytes_left_next = load_last ? last_bytes : 4'd8;
            last_word_next = load_last;
            frame_bad_next = frame_bad_next || load_bad;
          end else if (load_cut) begin
            pop = load_pop;
            state_next = CUT;
          end
        end
      end

      // End a cut frame with one error byte
      CUT: begin
        slot_en = 1'b1;
        slot_er = 1'b1;
        frame_bad_next = 1'b1;
        frame_end = 1'b1;
        state_next = IDLE;
      end

      // Drop the rest of an over-long frame
      DISCARD:
        if (head_valid) begin
          if (head_ctrl == CTRL_METADATA) begin
            state_next = IDLE;
          end else begin
            pop = 2'd1;
            if (head_ctrl == CTRL_TRAILER) state_next = IDLE;
          end
        end

      default:
        state_next = IDLE;
    endcase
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
      preamble_count <= state == PREAMBLE || state_next == PREAMBLE ? preamble_count + 1'b1 : 3'd0;
      frame_bytes <= state == DATA ? frame_bytes + 1'b1 : '0;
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

  always_ff @(posedge core_clk) begin
    if (frame_end) counters.sent <= counters.sent + 1'b1;
    if (frame_end && frame_bad_next) counters.errored <= counters.errored + 1'b1;
  end

  assign stats = counters;

endmodule
