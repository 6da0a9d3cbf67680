// Two-flop synchronizer with late capture, for formal runs

// A bit of d that changed since the falling edge of clk may reach the first
// flop one edge late, as a metastable flop that resolves to the old value
// would. A gray-coded pointer changes at most one bit in that half period,
// while a reset that clears several pointer bits at once lets each of them
// arrive on either edge. The late choice is left undriven, so the formal flow
// makes it free at every step.
module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_at_fall;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(negedge clk)
    d_at_fall <= d;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage <= d ^ (late & (d ^ d_at_fall));
      q <= stage;
    end
  end

endmodule
