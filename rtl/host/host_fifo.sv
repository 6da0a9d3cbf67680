// Synchronous FIFO

module host_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  // Start the storage at zero, as the LUT RAM powers up from its INITVAL, so
  // the head of an empty FIFO is never unknown in a four-state simulation
  initial
    for (int i = 0; i < DEPTH; i++)
      storage[i] = '0;
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic do_push;
  logic do_pop;

  assign do_push = push && !full;
  assign do_pop = pop && !empty;
  assign head = storage[read_pointer];

  always_ff @(posedge clk)
    if (do_push) storage[write_pointer] <= push_data;

  // Keep the level and both flags in registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (do_push) write_pointer <= write_pointer + 1'b1;
      if (do_pop) read_pointer <= read_pointer + 1'b1;
      if (do_push && !do_pop) begin
        level <= level + 1'b1;
        empty <= 1'b0;
        full <= level == (DEPTH_LOG2 + 1)'(DEPTH - 1);
      end else if (do_pop && !do_push) begin
        level <= level - 1'b1;
        empty <= level == (DEPTH_LOG2 + 1)'(1);
        full <= 1'b0;
      end
    end
  end

endmodule
