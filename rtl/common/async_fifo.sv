// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_in,
  input  logic             wr_hold,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_in,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  output logic             wr_in_reset,
  output logic             rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL = {1'b1, {DEPTH_LOG2{1'b0}}};

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Reset both sides together
  // A reset on either side is taken by both, and neither side moves until the
  // other has left reset too, so the two pointers always restart as a pair.
  // verilator lint_off SYNCASYNCNET
  logic wr_rst_local;
  logic rd_rst_local;
  // verilator lint_on SYNCASYNCNET
  logic rd_rst_at_wr;
  logic wr_rst_at_rd;
  logic wr_rst;
  logic rd_rst;
  logic wr_alive;
  logic rd_alive;
  logic rd_alive_at_wr;
  logic wr_alive_at_rd;

  reset_sync wr_local_sync (.clk(wr_clk), .rst_async(wr_rst_in), .rst(wr_rst_local));
  reset_sync rd_local_sync (.clk(rd_clk), .rst_async(rd_rst_in), .rst(rd_rst_local));

  // Take the other side's reset on the clock
  // An asynchronous clear from the other domain could change this side's outputs
  // between its clock edges and tear a word that the logic behind it is taking.
  sync_bits #(.RESET_VALUE(1'b1)) rd_reset_seen (
    .clk(wr_clk), .rst(wr_rst_local), .d(rd_rst_local), .q(rd_rst_at_wr));
  sync_bits #(.RESET_VALUE(1'b1)) wr_reset_seen (
    .clk(rd_clk), .rst(rd_rst_local), .d(wr_rst_local), .q(wr_rst_at_rd));

  reset_sync wr_reset_sync (.clk(wr_clk), .rst_async(wr_rst_in | rd_rst_at_wr), .rst(wr_rst));
  reset_sync rd_reset_sync (.clk(rd_clk), .rst_async(rd_rst_in | wr_rst_at_rd), .rst(rd_rst));

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_alive <= 1'b0;
    else wr_alive <= 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_alive <= 1'b0;
    else rd_alive <= 1'b1;

  sync_bits rd_alive_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_alive), .q(rd_alive_at_wr));
  sync_bits wr_alive_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_alive), .q(wr_alive_at_rd));

  // Register the in-reset flags
  // Each side's flag is one flop behind the other side's synchronized alive
  // bit, so the ready and valid flags below can be registered from the value
  // that the in-reset flag takes at the same edge.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_in_reset <= 1'b1;
    else wr_in_reset <= !rd_alive_at_wr;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_in_reset <= 1'b1;
    else rd_in_reset <= !wr_alive_at_rd;

  // Pointers and storage
  logic [DEPTH_LOG2:0] wr_pointer;
  logic [DEPTH_LOG2:0] wr_pointer_gray;
  logic [DEPTH_LOG2:0] rd_pointer;
  logic [DEPTH_LOG2:0] rd_pointer_gray;
  logic [WIDTH-1:0] storage [DEPTH];

  // Write side
  // wr_ready is registered from two room flags that compare flip-flops only,
  // in gray code, so the writer's wr_valid and wr_hold pass one or two LUTs
  // before it. The FIFO is full when the write pointer equals the synchronized
  // read pointer with its two top bits inverted, and wr_pointer_gray_ahead
  // shows the same for the pointer after this cycle's write. An equal compare
  // is enough because wr_ready keeps the level between 0 and FULL. Space freed
  // by a read shows a few cycles late, never early, and a hold sampled at one
  // edge stops writes from the next. The flags are kept as nets so that
  // synthesis does not fold wr_valid into the compares.
  localparam logic [DEPTH_LOG2:0] FULL_GRAY = to_gray(FULL);

  logic [DEPTH_LOG2:0] rd_pointer_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_pointer_gray_ahead;
  logic [DEPTH_LOG2:0] wr_filled;
  logic wr_fire;
  (* keep *) logic wr_room;
  (* keep *) logic wr_room_after;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_rst), .d(rd_pointer_gray), .q(rd_pointer_gray_at_wr));

  assign wr_fire = wr_valid && wr_ready;
  assign wr_room = rd_alive_at_wr && wr_pointer_gray != (rd_pointer_gray_at_wr ^ FULL_GRAY);
  assign wr_room_after = !wr_ready || wr_pointer_gray_ahead != (rd_pointer_gray_at_wr ^ FULL_GRAY);

  always_ff @(posedge wr_clk)
    if (wr_fire) storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_pointer_gray <= '0;
      wr_pointer_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
      wr_ready <= 1'b0;
    end else begin
      if (wr_fire) begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_pointer_gray <= wr_pointer_gray_ahead;
        wr_pointer_gray_ahead <= to_gray(wr_pointer + (DEPTH_LOG2 + 1)'(2));
      end
      wr_ready <= !wr_hold && wr_room && (!wr_valid || wr_room_after);
    end
  end

  // Report the level from the decoded read pointer
  // Nothing in the design reads wr_level, so its decode and subtract stay off
  // the ready path.
  assign wr_filled = wr_pointer - from_gray(rd_pointer_gray_at_wr);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_level <= '0;
    else wr_level <= wr_filled + {{DEPTH_LOG2{1'b0}}, wr_fire};

  // Read side
  // The word at the head is moved into an output register ahead of the
  // reader, and rd_pointer counts the words moved out of storage. The
  // register is emptied as soon as the write side is seen in reset, in case
  // that bit resolves a cycle before the reset itself reaches this side.
  logic [DEPTH_LOG2:0] wr_pointer_gray_at_rd;
  logic rd_stored;
  logic rd_load;

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_pointer_gray), .q(wr_pointer_gray_at_rd));

  assign rd_stored = wr_pointer_gray_at_rd != rd_pointer_gray;
  assign rd_load = wr_alive_at_rd && rd_stored && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_pointer_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
      end
      rd_valid <= wr_alive_at_rd && (rd_load || (rd_valid && !rd_ready));
    end
  end

  always_ff @(posedge rd_clk)
    if (rd_load) rd_data <= storage[rd_pointer[DEPTH_LOG2-1:0]];

endmodule
