// Snapshot memory of one channel

module snapshot_channel (
  // write port, dsp domain
  input  logic        write_clk,
  input  logic        write_strobe,
  input  logic [9:0]  write_address,
  input  logic [35:0] write_sample,

  // read port, eth_tx domain
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [35:0] read_data
);

  localparam int BLOCKS = 2;

  // register the word
  logic [35:0] write_data;

  always_ff @(posedge write_clk)
    write_data <= write_sample;

  // Copy the write for this channel's blocks, so that every channel keeps its
  // own address and strobe beside its blocks.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic strobe = 1'b0;
  /* verilator lint_on PROCASSINIT */
  (* keep *) logic [9:0] address;
  logic [35:0] word_in;

  always_ff @(posedge write_clk)
    strobe <= write_strobe;

  always_ff @(posedge write_clk)
    if (write_strobe) begin
      address <= write_address;
      word_in <= write_data;
    end

  // select the block and hold the word address
  logic [BLOCKS-1:0] block_select;
  logic [BLOCKS-1:0] held_select;
  (* keep *) logic [8:0] read_offset;

  always_ff @(posedge read_clk)
    for (int b = 0; b < BLOCKS; b++)
      block_select[b] <= read_enable && read_address[9] == 1'(b);

  always_ff @(posedge read_clk)
    if (read_enable) read_offset <= read_address[8:0];

  always_ff @(posedge read_clk)
    held_select <= block_select;

  // one 512 x 36 block per 512 words, read through its output register
  logic [BLOCKS-1:0][35:0] block_data;

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic        write_enable;
    logic [35:0] word;

    assign write_enable = strobe && address[9] == 1'(b);

    // Instantiate the block, because Yosys does not infer its output
    // register. Port A writes all four bytes, port B reads.
    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
      .GSR("AUTO")
    ) memory_block (
      .CLKA(write_clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(address[8]), .ADA12(address[7]), .ADA11(address[6]), .ADA10(address[5]),
      .ADA9(address[4]), .ADA8(address[3]), .ADA7(address[2]), .ADA6(address[1]),
      .ADA5(address[0]), .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
      .DIA17(word_in[17]), .DIA16(word_in[16]), .DIA15(word_in[15]), .DIA14(word_in[14]), .DIA13(word_in[13]),
      .DIA12(word_in[12]), .DIA11(word_in[11]), .DIA10(word_in[10]), .DIA9(word_in[9]), .DIA8(word_in[8]),
      .DIA7(word_in[7]), .DIA6(word_in[6]), .DIA5(word_in[5]), .DIA4(word_in[4]), .DIA3(word_in[3]),
      .DIA2(word_in[2]), .DIA1(word_in[1]), .DIA0(word_in[0]),
      .DIB17(word_in[35]), .DIB16(word_in[34]), .DIB15(word_in[33]), .DIB14(word_in[32]), .DIB13(word_in[31]),
      .DIB12(word_in[30]), .DIB11(word_in[29]), .DIB10(word_in[28]), .DIB9(word_in[27]), .DIB8(word_in[26]),
      .DIB7(word_in[25]), .DIB6(word_in[24]), .DIB5(word_in[23]), .DIB4(word_in[22]), .DIB3(word_in[21]),
      .DIB2(word_in[20]), .DIB1(word_in[19]), .DIB0(word_in[18]),
      .CLKB(read_clk), .CEB(block_select[b]), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_offset[8]), .ADB12(read_offset[7]), .ADB11(read_offset[6]), .ADB10(read_offset[5]),
      .ADB9(read_offset[4]), .ADB8(read_offset[3]), .ADB7(read_offset[2]), .ADB6(read_offset[1]),
      .ADB5(read_offset[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DOA17(word[17]), .DOA16(word[16]), .DOA15(word[15]), .DOA14(word[14]), .DOA13(word[13]),
      .DOA12(word[12]), .DOA11(word[11]), .DOA10(word[10]), .DOA9(word[9]), .DOA8(word[8]),
      .DOA7(word[7]), .DOA6(word[6]), .DOA5(word[5]), .DOA4(word[4]), .DOA3(word[3]),
      .DOA2(word[2]), .DOA1(word[1]), .DOA0(word[0]),
      .DOB17(word[35]), .DOB16(word[34]), .DOB15(word[33]), .DOB14(word[32]), .DOB13(word[31]),
      .DOB12(word[30]), .DOB11(word[29]), .DOB10(word[28]), .DOB9(word[27]), .DOB8(word[26]),
      .DOB7(word[25]), .DOB6(word[24]), .DOB5(word[23]), .DOB4(word[22]), .DOB3(word[21]),
      .DOB2(word[20]), .DOB1(word[19]), .DOB0(word[18]));

    assign block_data[b] = word;
  end

  // Pick the block that was read two clocks ago. Its output register holds
  // the word, and the other block still holds its last read, so the two are
  // not ORed.
  logic output_hit;
  logic output_pick;

  always_ff @(posedge read_clk) begin
    output_hit  <= held_select != '0;
    output_pick <= held_select[1];
  end

  always_ff @(posedge read_clk)
    if (!output_hit) read_data <= '0;
    else             read_data <= block_data[output_pick];

endmodule
