// Input DDR register

module ddr_in #(
  parameter int WIDTH = 1,
  // verilator lint_off UNUSEDPARAM
  parameter string DELAY_MODE = "NONE"
  // verilator lint_on UNUSEDPARAM
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] rise,
  output logic [WIDTH-1:0] fall
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : lane
    logic delayed;

    // Centre the data on the clock after its insertion delay through the primary network
    if (DELAY_MODE == "NONE") begin : direct
      assign delayed = pad[i];
    end else begin : delay
      DELAYG #(.DEL_MODE(DELAY_MODE)) delay_cell (.A(pad[i]), .Z(delayed));
    end

    IDDRX1F iddr (.D(delayed), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end
`else
  // Present both halves on the rising edge, as the cell does
  logic [WIDTH-1:0] rise_capture;
  logic [WIDTH-1:0] fall_capture;

  always_ff @(posedge clk) rise_capture <= pad;
  always_ff @(negedge clk) fall_capture <= pad;

  always_ff @(posedge clk) begin
    rise <= rise_capture;
    fall <= fall_capture;
  end
`endif

endmodule
