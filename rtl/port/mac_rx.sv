// Receive MAC

module mac_rx
  import shun_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic                     rx_clk,
  input  logic                     rx_rst,

  input  logic                     rx_dv,
  input  logic                     rx_er,
  input  logic [7:0]               rx_byte,

  output logic                     fifo_wr,
  output logic [71:0]              fifo_data,
  input  logic [FIFO_DEPTH_LOG2:0] fifo_level,
  input  logic                     fifo_in_reset,

  output logic [3:0]               drop_count_gray
);

  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [11:0] RUNT_BYTES = 12'd64;
  localparam logic [11:0] MAX_BYTES = 12'(MAX_FRAME_BYTES);

  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  typedef enum logic [1:0] {
    S_DISCARD,
    S_IDLE,
    S_DATA,
    S_TRAILER
  } state_t;

  state_t state;
  logic [11:0] byte_count;
  logic [15:0] word_count;
  logic [63:0] buffer;
  logic word_full;
  logic [31:0] crc;
  logic error_seen;
  logic [STATUS_W-1:0] status;
  logic [3:0] drop_count;

  // Every data word is written with room left for the trailer and one more
  // word, so a frame cut short by a full FIFO can always be closed. The room
  // flags are registered and can miss the two writes before them, which only
  // the trailer of the previous frame can be when a frame starts, so starting
  // takes one slot more.
  logic room_word;
  logic room_frame;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      room_word <= 1'b0;
      room_frame <= 1'b0;
    end else begin
      room_word <= fifo_level <= (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 3);
      room_frame <= fifo_level <= (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 4);
    end
  end

  logic [2:0] lane;
  assign lane = byte_count[2:0];

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      // Hunt for a preamble at once; a frame joined after its SFD fails the 0x55 test
      state <= S_IDLE;
      byte_count <= '0;
      word_count <= '0;
      buffer <= '0;
      word_full <= 1'b0;
      crc <= '1;
      error_seen <= 1'b0;
      status <= '0;
      drop_count <= '0;
      drop_count_gray <= '0;
      fifo_wr <= 1'b0;
      fifo_data <= '0;
    end else begin
      fifo_wr <= 1'b0;
      drop_count_gray <= drop_count ^ (drop_count >> 1);

      case (state)
        // Wait for the end of a frame that is not taken
        S_DISCARD:
          if (!rx_dv) state <= S_IDLE;

        // Skip the preamble and start at the SFD
        S_IDLE:
          if (rx_dv) begin
            if (rx_byte == 8'hD5) begin
              byte_count <= '0;
              word_count <= '0;
              word_full <= 1'b0;
              crc <= '1;
              error_seen <= rx_er;
              if (fifo_in_reset) begin
                state <= S_DISCARD;
              end else if (!room_frame) begin
                state <= S_DISCARD;
                drop_count <= drop_count + 1'b1;
              end else begin
                state <= S_DATA;
              end
            end else if (rx_byte != 8'h55) begin
              state <= S_DISCARD;
            end
          end

        S_DATA: begin
          if (word_full && (!rx_dv || byte_count == MAX_BYTES || !room_word)) begin
            // Close the frame on its last full word
            fifo_wr <= 1'b1;
            fifo_data <= {8'h01, buffer};
            word_count <= word_count + 1'b1;
            state <= S_TRAILER;
            status <= '0;
            status[STATUS_RX_ERROR] <= error_seen;
            if (!rx_dv) begin
              status[STATUS_FCS_ERROR] <= crc != CRC_RESIDUE;
              status[STATUS_RUNT] <= byte_count < RUNT_BYTES;
            end else if (byte_count == MAX_BYTES) begin
              status[STATUS_TRUNCATED] <= 1'b1;
            end else begin
              status[STATUS_ABORTED] <= 1'b1;
            end
          end else if (!rx_dv) begin
            // Close the frame on a partial word, or forget an empty one
            if (byte_count == '0) begin
              state <= S_IDLE;
            end else begin
              fifo_wr <= 1'b1;
              fifo_data <= {8'h80 >> (lane - 3'd1), buffer};
              word_count <= word_count + 1'b1;
              state <= S_TRAILER;
              status <= '0;
              status[STATUS_RX_ERROR] <= error_seen;
              status[STATUS_FCS_ERROR] <= crc != CRC_RESIDUE;
              status[STATUS_RUNT] <= byte_count < RUNT_BYTES;
            end
          end else begin
            // Pass on a completed word and take the next byte
            if (word_full) begin
              fifo_wr <= 1'b1;
              fifo_data <= {CTRL_DATA, buffer};
              word_count <= word_count + 1'b1;
              buffer <= {rx_byte, 56'b0};
            end else begin
              buffer[63 - 8 * lane -: 8] <= rx_byte;
            end
            word_full <= lane == 3'd7;
            byte_count <= byte_count + 1'b1;
            crc <= crc_next(crc, rx_byte);
            error_seen <= error_seen | rx_er;
          end
        end

        // Write the trailer, then wait for the line to go idle
        S_TRAILER: begin
          fifo_wr <= 1'b1;
          fifo_data <= {CTRL_TRAILER, 27'b0, status, word_count, 4'b0, byte_count};
          state <= S_DISCARD;
        end

        default: state <= S_DISCARD;
      endcase
    end
  end

endmodule
