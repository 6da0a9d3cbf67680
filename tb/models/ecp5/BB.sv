// Bidirectional pad model

`timescale 1ns / 1ps

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  // Drive the pad unless T is high
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
