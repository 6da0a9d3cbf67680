// Two-flop synchronizer with late capture, for the testbench

package sync_late;
  // Chance in percent that a bit is captured late when it may be
  int percent = 0;

  // Instances, named by the end of their paths, whose bits are always late when they may be
  string instance_names[$];
endpackage

// A bit of d that changed since the falling edge of clk may reach the first
// flop one edge late, as a metastable flop that resolves to the old value
// would.
module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  string path;

  initial path = $sformatf("%m");

  function automatic logic [WIDTH-1:0] late_bits();
    logic [WIDTH-1:0] bits;
    foreach (sync_late::instance_names[i]) begin
      string name;
      name = sync_late::instance_names[i];
      if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name)
        return '1;
    end
    for (int i = 0; i < WIDTH; i++)
      bits[i] = int'($urandom_range(99)) < sync_late::percent;
    return bits;
  endfunction

  logic [WIDTH-1:0] d_at_fall = RESET_VALUE;
  logic [WIDTH-1:0] stage;

  always @(negedge clk)
    d_at_fall <= d;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage <= d ^ (late_bits() & (d ^ d_at_fall));
      q <= stage;
    end
  end

endmodule
