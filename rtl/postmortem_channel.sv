// Post-mortem memory of one channel

module postmortem_channel #(
  parameter int BLOCKS = 12
) (
  // write port, dsp domain
  input  logic              write_clk,
  input  logic              write_strobe,
  input  logic [12:0]       write_address,
  input  logic [35:0]       write_sample,

  // read port, eth_tx domain
  input  logic              read_clk,
  input  logic              read_grant,
  input  logic [3:0]        read_block,
  input  logic [8:0]        read_word,
  output logic [35:0]       read_data
);

  // Blocks are served in groups of three. Each group has its own copy of the write word
  // and its own partial merge, so that no net fans out to or gathers from all twelve
  // blocks, which the router could not resolve around the block rows.
  localparam int SPAN   = 3;
  localparam int GROUPS = BLOCKS / SPAN;

  if (GROUPS * SPAN != BLOCKS) begin : g_group_error
    $error("postmortem_channel: BLOCKS must be a multiple of %0d", SPAN);
  end

  // Copy the strobe, the address and the word into the channel first, because
  // a strobe decoded centrally drove every channel's groups from one net
  // across the device (13.3 ns on one seed). Every write lands a clock later.
  logic [35:0] write_data;
  logic [35:0] data_copy;
  // The copy has no reset, like the strobe that drives it, and starts low at configuration.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic        strobe_copy = 1'b0;
  /* verilator lint_on PROCASSINIT */
  (* keep *) logic [12:0] address_copy;

  always_ff @(posedge write_clk) begin
    write_data   <= write_sample;
    data_copy    <= write_data;
    strobe_copy  <= write_strobe;
    address_copy <= write_address;
  end

  logic [GROUPS-1:0][35:0] group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic        hit;
    logic [35:0] data;
    // Every channel's group would otherwise share one copy of the address and strobe.
    (* keep *) logic [12:0] address;
    // The strobe has no reset, like the strobe that drives it, and starts low at configuration.
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic strobe = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_comb begin
      hit = 1'b0;
      for (int s = 0; s < SPAN; s++)
        if (address_copy[12:9] == 4'(SPAN * g + s)) hit = 1'b1;
    end

    // copy the write for this group
    always_ff @(posedge write_clk)
      strobe <= strobe_copy && hit;

    always_ff @(posedge write_clk)
      if (strobe_copy && hit) begin
        address <= address_copy;
        data    <= data_copy;
      end

    // Decode the read in the group and load the group's own copy of the word
    // address, only for reads of its own blocks. One copy for all twelve
    // blocks spanned both block rows of the strip, and its nets took up to
    // 7 ns to route around them.
    logic [SPAN-1:0] select;
    logic [SPAN-1:0] held_select;
    logic            group_read;
    (* keep *) logic [8:0] read_address;

    always_comb begin
      group_read = 1'b0;
      for (int s = 0; s < SPAN; s++)
        if (read_block == 4'(SPAN * g + s)) group_read = read_grant;
    end

    always_ff @(posedge read_clk) begin
      for (int s = 0; s < SPAN; s++)
        select[s] <= read_grant && read_block == 4'(SPAN * g + s);
      if (group_read) read_address <= read_word;
      held_select <= select;
    end

    // one 512 x 36 block per 512 words, read through its output register
    logic [SPAN-1:0][35:0] block_data;

    for (genvar s = 0; s < SPAN; s++) begin : block
      localparam int B = SPAN * g + s;

      logic        write_enable;
      logic [35:0] word;

      assign write_enable = strobe && address[12:9] == 4'(B);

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
        .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]),
        .DIA12(data[12]), .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]),
        .DIA7(data[7]), .DIA6(data[6]), .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]),
        .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
        .DIB17(data[35]), .DIB16(data[34]), .DIB15(data[33]), .DIB14(data[32]), .DIB13(data[31]),
        .DIB12(data[30]), .DIB11(data[29]), .DIB10(data[28]), .DIB9(data[27]), .DIB8(data[26]),
        .DIB7(data[25]), .DIB6(data[24]), .DIB5(data[23]), .DIB4(data[22]), .DIB3(data[21]),
        .DIB2(data[20]), .DIB1(data[19]), .DIB0(data[18]),
        .CLKB(read_clk), .CEB(select[s]), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]), .ADB10(read_address[5]),
        .ADB9(read_address[4]), .ADB8(read_address[3]), .ADB7(read_address[2]), .ADB6(read_address[1]),
        .ADB5(read_address[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOA17(word[17]), .DOA16(word[16]), .DOA15(word[15]), .DOA14(word[14]), .DOA13(word[13]),
        .DOA12(word[12]), .DOA11(word[11]), .DOA10(word[10]), .DOA9(word[9]), .DOA8(word[8]),
        .DOA7(word[7]), .DOA6(word[6]), .DOA5(word[5]), .DOA4(word[4]), .DOA3(word[3]),
        .DOA2(word[2]), .DOA1(word[1]), .DOA0(word[0]),
        .DOB17(word[35]), .DOB16(word[34]), .DOB15(word[33]), .DOB14(word[32]), .DOB13(word[31]),
        .DOB12(word[30]), .DOB11(word[29]), .DOB10(word[28]), .DOB9(word[27]), .DOB8(word[26]),
        .DOB7(word[25]), .DOB6(word[24]), .DOB5(word[23]), .DOB4(word[22]), .DOB3(word[21]),
        .DOB2(word[20]), .DOB1(word[19]), .DOB0(word[18]));

      assign block_data[s] = word;
    end

    // Pick the block that was read two clocks ago. Its output register holds
    // the word, and the others hold their last reads, so they are not ORed.
    logic       output_hit;
    logic [1:0] output_pick;

    always_ff @(posedge read_clk) begin
      output_hit  <= held_select != '0;
      output_pick <= held_select[1] ? 2'd1 : held_select[2] ? 2'd2 : 2'd0;
    end

    always_ff @(posedge read_clk)
      if (!output_hit) group_data[g] <= '0;
      else             group_data[g] <= block_data[output_pick];
  end

  // merge the groups
  logic [35:0] merged;

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++) merged |= group_data[g];
  end

  always_ff @(posedge read_clk)
    read_data <= merged;

endmodule
