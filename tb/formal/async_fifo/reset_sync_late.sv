// Reset synchronizer with late release, for formal runs

// A release of rst_async since the falling edge of clk may reach the first
// flop one edge late, as a flop whose recovery time is violated would.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  (* anyseq *) logic late;
  logic rst_at_fall;
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(negedge clk)
    rst_at_fall <= rst_async;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], late && rst_at_fall};
  end

  assign rst = chain[STAGES-1];

endmodule
