`timescale 1ps/1ps
// LUT4 simulation model

module LUT4 (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
  parameter [15:0] INIT = 16'h0000;

  assign Z = INIT[{D, C, B, A}];
endmodule
