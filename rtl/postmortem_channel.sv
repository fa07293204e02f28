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
  input  logic [BLOCKS-1:0] block_select,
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

  // register the word
  logic [35:0] write_data;

  always_ff @(posedge write_clk)
    write_data <= write_sample;

  logic [GROUPS-1:0][35:0] group_data;
  logic [BLOCKS-1:0]       held_select;

  always_ff @(posedge read_clk)
    held_select <= block_select;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic        hit;
    logic [12:0] address;
    logic [35:0] data;
    // The strobe has no reset, like the strobe that drives it, and starts low at configuration.
    /* verilator lint_off PROCASSINIT */
    logic        strobe = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_comb begin
      hit = 1'b0;
      for (int s = 0; s < SPAN; s++)
        if (write_address[12:9] == 4'(SPAN * g + s)) hit = 1'b1;
    end

    // copy the write for this group
    always_ff @(posedge write_clk)
      strobe <= write_strobe && hit;

    always_ff @(posedge write_clk)
      if (write_strobe && hit) begin
        address <= write_address;
        data    <= write_data;
      end

    // one 512 x 36 block per 512 words
    logic [SPAN-1:0][35:0] block_data;

    for (genvar s = 0; s < SPAN; s++) begin : block
      localparam int B = SPAN * g + s;

      logic [35:0] memory [512];
      logic        write_enable;
      logic [35:0] word;
      logic [35:0] held;

      assign write_enable = strobe && address[12:9] == 4'(B);

      always_ff @(posedge write_clk)
        if (write_enable) memory[address[8:0]] <= data;

      always_ff @(posedge read_clk)
        if (block_select[B]) word <= memory[read_word];

      // Register the block output in the fabric next to it, because the
      // block's own output register cannot be inferred. Unselected blocks
      // are zeroed here, so the blocks can be merged with an OR.
      always_ff @(posedge read_clk)
        if (!held_select[B]) held <= '0;
        else                 held <= word;

      assign block_data[s] = held;
    end

    // merge the group
    logic [35:0] group_merged;

    always_comb begin
      group_merged = '0;
      for (int s = 0; s < SPAN; s++) group_merged |= block_data[s];
    end

    always_ff @(posedge read_clk)
      group_data[g] <= group_merged;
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
