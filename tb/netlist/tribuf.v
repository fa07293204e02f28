// Yosys tristate buffer cell left in the netlist

// verilator lint_off DECLFILENAME
// The cell's name cannot be a file name.
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);
  assign Y = E ? A : 1'bz;
endmodule
// verilator lint_on DECLFILENAME
