// Stand-in models of ECP5 DDR and delay cells for the netlist run

`timescale 1ps / 1ps

// Present both halves on the rising edge, as rtl/io/ddr_in.sv models the cell
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  reg rise_capture;
  reg fall_capture;

  always @(posedge SCLK) rise_capture <= D;
  always @(negedge SCLK) fall_capture <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_capture;
    Q1 <= fall_capture;
  end
endmodule

// Register both halves on the rising edge and send the second while the clock is low
module ODDRX1F (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);
  reg rise_hold;
  reg fall_hold;

  always @(posedge SCLK) begin
    rise_hold <= D0;
    fall_hold <= D1;
  end

  assign Q = SCLK ? rise_hold : fall_hold;
endmodule

// Pass the input through; the delay line's step is not modelled
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);
  assign Z = A;
endmodule

// Bidirectional pad, in place of the Yosys model: its test of T against z
// makes T a tristate port, which the Verilator build rejects
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  generate
    if (DIR == "INPUT") begin : input_pad
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : both
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
