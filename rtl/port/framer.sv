// Frame header insertion

module framer
  import shun_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic [31:0]        timestamp,

  input  logic               fifo_valid,
  output logic               fifo_ready,
  input  logic [71:0]        fifo_data,
  input  logic               fifo_in_reset,

  output logic [63:0]        out_data,
  output logic [7:0]         out_ctrl,
  output logic               out_wr,
  input  logic               out_rdy,
  output logic               out_cut,

  output logic [EPOCH_W-1:0] epoch
);

  localparam logic [PORT_W-1:0] SOURCE = PORT_W'(PORT);
  localparam logic [PORT_W-1:0] PARTNER = SOURCE ^ PORT_W'(1);
  localparam logic [15:0] DESTINATION_ONE_HOT = 16'(1) << PARTNER;

  // Step the epoch at every release of core_rst
  // The epoch has no reset, only its power-up value, so that it outlives the
  // port reset it counts.
  logic reset_seen;
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_last = 1'b0;
  logic [EPOCH_W-1:0] epoch_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) reset_seen <= 1'b1;
    else reset_seen <= 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen_last <= reset_seen;
    if (reset_seen_last && !reset_seen) epoch_count <= epoch_count + 1'b1;
  end

  assign epoch = epoch_count;

  typedef enum logic [1:0] {
    S_IDLE,
    S_HEADER,
    S_DATA,
    S_ABORT
  } state_t;

  state_t state;
  logic [SEQ_W-1:0] seq;
  logic [31:0] stamp;
  logic stamp_taken;
  logic [15:0] word_count;
  logic cut;

  logic [7:0] fifo_ctrl;
  assign fifo_ctrl = fifo_data[71:64];
  assign fifo_ready = state == S_DATA && out_rdy && !cut;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      state <= S_IDLE;
      seq <= '0;
      stamp <= '0;
      stamp_taken <= 1'b0;
      word_count <= '0;
      cut <= 1'b0;
      out_wr <= 1'b0;
      out_cut <= 1'b0;
      out_data <= '0;
      out_ctrl <= '0;
    end else begin
      out_wr <= 1'b0;
      out_cut <= 1'b0;

      // Note a FIFO reset inside a frame, however short
      if (state == S_IDLE) cut <= 1'b0;
      else if (fifo_in_reset) cut <= 1'b1;

      case (state)
        // Stamp the frame when its first word shows, then send the metadata
        S_IDLE: begin
          if (fifo_valid && !stamp_taken) stamp <= timestamp;
          stamp_taken <= fifo_valid;
          if (fifo_valid && out_rdy) begin
            out_wr <= 1'b1;
            out_ctrl <= CTRL_METADATA;
            out_data <= {DESTINATION_ONE_HOT, 16'b0, 14'b0, SOURCE, 16'b0};
            word_count <= '0;
            stamp_taken <= 1'b0;
            state <= S_HEADER;
          end
        end

        S_HEADER:
          if (out_rdy) begin
            out_wr <= 1'b1;
            out_ctrl <= CTRL_SEQUENCE;
            out_data <= {stamp, 11'b0, 1'b0, epoch_count, 4'b0, seq};
            state <= S_DATA;
          end

        // Pass the words through up to the trailer
        S_DATA:
          if (cut) begin
            state <= S_ABORT;
          end else if (fifo_valid && out_rdy) begin
            out_wr <= 1'b1;
            out_ctrl <= fifo_ctrl;
            out_data <= fifo_data[63:0];
            if (fifo_ctrl == CTRL_TRAILER) begin
              seq <= seq + 1'b1;
              state <= S_IDLE;
            end else begin
              word_count <= word_count + 1'b1;
            end
          end

        // Close a frame whose receive side was reset under it
        S_ABORT:
          if (out_rdy) begin
            out_wr <= 1'b1;
            out_cut <= 1'b1;
            out_ctrl <= CTRL_TRAILER;
            out_data <= '0;
            out_data[32 + STATUS_ABORTED] <= 1'b1;
            out_data[31:16] <= word_count;
            out_data[15:0] <= {word_count[12:0], 3'b0};
            seq <= seq + 1'b1;
            state <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
