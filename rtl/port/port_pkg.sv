// Port stream formats

package port_pkg;

  // Frame FIFO word: ctrl byte above the eight data bytes
  localparam int FRAME_WORD_W = 72;
  localparam int FRAME_FIFO_DEPTH_LOG2 = 9;


  // Receive statistics, counted in core_clk
  typedef struct packed {
    logic [31:0] frames;
    logic [47:0] bytes;
    logic [31:0] fcs_errors;
    logic [31:0] rx_errors;
    logic [31:0] runts;
    logic [31:0] truncated;
    logic [31:0] overflows;
    logic [31:0] no_key;
    logic [31:0] refused;
  } port_rx_stats_t;

endpackage
