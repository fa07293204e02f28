// Identification registers, block 0

module identification
  import identification_pkg::*;
#(
  parameter logic [31:0] BUILD_ID    = 32'h0000_0000,
  parameter logic [1:0]  BUILD_FLAGS = 2'b10
) (
  input  logic [3:0]  address,
  output logic [31:0] data
);

  localparam logic [31:0] IDENT_VALUE = 32'h4F54_4642;

  // Fill the unused words so that every LUT depends on all four address bits
  // for any identifier. The register file answers bad-address above word 4.
  function automatic logic [15:0] column(logic [4:0] position);
    logic [31:0] words [16];
    words[0] = IDENT_VALUE;
    words[1] = 32'({RELEASE_MAJOR, RELEASE_MINOR});
    words[2] = 32'(INTERFACE_REVISION);
    words[3] = BUILD_ID;
    words[4] = 32'(BUILD_FLAGS);
    words[5] = ~words[4];
    words[6] = ~words[2];
    words[7] = words[4];
    for (int a = 8; a < 16; a++) words[a] = ~words[a - 8];
    for (int a = 0; a < 16; a++) column[a] = words[a][position];
  endfunction

  // Keep every LUT as instantiated, because opt_lut_ins in synth_ecp5 ties an
  // input that the INIT value ignores to a constant. The address must come
  // from flops, so that the packer finds no constant input either.
  for (genvar b = 0; b < 32; b++) begin : rom
    (* keep *)
    LUT4 #(.INIT(column(5'(b)))) bit_lut (
      .A(address[0]), .B(address[1]), .C(address[2]), .D(address[3]), .Z(data[b]));
  end

endmodule
