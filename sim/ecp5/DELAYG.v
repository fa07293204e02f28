`timescale 1ps/1ps
// DELAYG simulation model

module DELAYG (
  input  A,
  output Z
);
  // verilator lint_off UNUSEDPARAM
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  // verilator lint_on UNUSEDPARAM

  // The delay is fixed and well under a bit, so the model passes the lane
  // through and the testbench's lanes keep their timing.
  assign Z = A;
endmodule
