// Post-mortem store

module postmortem
  import otfb_pkg::*;
(
  // write side, dsp domain
  input  logic             clk,
  input  logic             rst,
  // Only the lock flag of the bundle and the harmonic number and turn counts
  // of the harmonic state are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t          timing,
  input  harmonic_status_t harmonic,
  // verilator lint_on UNUSEDSIGNAL
  input  iq_t              comb_input [CHANNELS],
  input  history_index_t   comb_index,
  input  logic             trip,

  // read side, eth_tx domain
  input  logic             eth_clk,
  input  logic             eth_rst,
  input  logic             read_enable,
  input  logic [2:0]       read_channel,
  input  logic [12:0]      read_address,
  output logic             read_valid,
  output logic             read_error,
  output logic [35:0]      read_data,
  output logic             frozen,
  output logic [12:0]      frozen_pointer,
  output history_index_t   frozen_index,
  output logic [12:0]      frozen_labelled,
  output logic [6:0]       frozen_harmonic,
  output logic [15:0]      frozen_turn,
  output logic [15:0]      frozen_switch_turn
);

  localparam int          BLOCKS = 12;
  localparam logic [12:0] DEPTH  = 13'(BLOCKS * 512);

  // --------------------------------------------------------------- dsp side

  // trip from the guard domain, frozen while the dsp domain is in reset
  logic freeze;

  bit_sync #(.RESET_VALUE(1'b1)) trip_sync (.clk, .rst, .d(trip), .q(freeze));

  // The freeze handshake and the record carry no reset, because a dsp reset
  // must keep the stored history and its order. The write strobe has none
  // either, so that a reset asserted between two edges cannot leave the
  // pointer and the memory disagreeing. All start from their initial values
  // at configuration.
  typedef enum logic [1:0] {
    RELEASING = 2'b00,
    WRITING   = 2'b01,
    FROZEN    = 2'b10
  } state_t;

  /* verilator lint_off PROCASSINIT */
  state_t         state             = FROZEN;
  logic [1:0]     acknowledge_chain = '0;
  logic           write_strobe      = 1'b0;
  logic [12:0]    pointer           = '0;
  logic [12:0]    labelled          = '0;
  history_index_t newest_index      = '0;
  logic [6:0]     harmonic_in_force = '0;
  logic [15:0]    newest_turn       = '0;
  logic [15:0]    switch_turn       = '0;
  logic           acknowledge       = 1'b0;
  logic           hold              = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic           acknowledged;
  logic           read_open;

  // Send the hold one clock after the state, because the group copies in the blocks land
  // the last word one clock after the strobe.
  always_ff @(posedge clk)
    hold <= state[1];

  // eth_tx acknowledge, synchronized without reset
  always_ff @(posedge clk)
    acknowledge_chain <= {acknowledge_chain[0], acknowledge};

  assign acknowledged = acknowledge_chain[1];

  // Writing resumes only after the eth_tx side has acknowledged the hold and
  // then withdrawn the acknowledge, which it does once no read is left in
  // flight.
  always_ff @(posedge clk)
    case (state)
      WRITING:   if (freeze) state <= FROZEN;
      FROZEN:    if (!freeze && acknowledged) state <= RELEASING;
      RELEASING: if (!acknowledged) begin
                   if (freeze) state <= FROZEN;
                   else        state <= WRITING;
                 end
      default:   state <= FROZEN;
    endcase

  // register the strobe and the label
  history_index_t write_index;
  logic           write_locked;
  logic [15:0]    write_turn;

  // Select the valid bit by position, because Icarus cannot select a member of an
  // element of an unpacked array.
  always_ff @(posedge clk) begin
    write_strobe <= comb_input[0][2*DATA_WIDTH] && state == WRITING && !freeze;
    write_index  <= comb_index;
    write_locked <= timing.locked;
    write_turn   <= harmonic.turn_count;
  end

  // advance the pointer and the label record
  logic continuous;

  assign continuous = write_locked && labelled != '0 && write_index == newest_index + 9'd1;

  always_ff @(posedge clk)
    if (write_strobe) begin
      pointer      <= pointer == DEPTH - 13'd1 ? '0 : pointer + 13'd1;
      newest_index <= write_index;
      if (!write_locked)          labelled <= '0;
      else if (!continuous)       labelled <= 13'd1;
      else if (labelled != DEPTH) labelled <= labelled + 13'd1;
      if (write_index[5:0] == '0) newest_turn <= write_turn;
    end

  // Follow the harmonic state on the clocks that could accept a word. The
  // synchronized trip rises asynchronously with a dsp reset, so the values
  // that the reset clears never enter the record.
  always_ff @(posedge clk)
    if (state == WRITING && !freeze) begin
      harmonic_in_force <= harmonic.harmonic;
      switch_turn       <= harmonic.switch_turn;
    end

  // ---------------------------------------------------------- memories

  logic [CHANNELS-1:0]       granted;
  logic [CHANNELS-1:0][3:0]  granted_block;
  logic [CHANNELS-1:0][8:0]  granted_word;
  logic [CHANNELS-1:0][35:0] channel_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    postmortem_channel #(.BLOCKS(BLOCKS)) store (
      .write_clk(clk),
      .write_strobe,
      .write_address(pointer),
      .write_sample(comb_input[c][2*DATA_WIDTH-1:0]),
      .read_clk(eth_clk),
      .read_grant(granted[c]),
      .read_block(granted_block[c]),
      .read_word(granted_word[c]),
      .read_data(channel_data[c])
    );
  end

  // ---------------------------------------------------------- eth_tx side

  // hold, synchronized without reset so that an eth_tx reset cannot fake
  // the end of a read window
  /* verilator lint_off PROCASSINIT */
  logic [1:0] hold_chain = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_clk)
    hold_chain <= {hold_chain[0], hold};

  assign read_open = hold_chain[1];

  // Capture the record while the window is open. It last changed before the
  // hold rose and stays unchanged until the window has closed.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      frozen             <= 1'b0;
      frozen_pointer     <= '0;
      frozen_index       <= '0;
      frozen_labelled    <= '0;
      frozen_harmonic    <= '0;
      frozen_turn        <= '0;
      frozen_switch_turn <= '0;
    end else begin
      frozen <= read_open;
      if (read_open) begin
        frozen_pointer     <= pointer;
        frozen_index       <= newest_index;
        frozen_labelled    <= labelled;
        frozen_harmonic    <= harmonic_in_force;
        frozen_turn        <= newest_turn;
        frozen_switch_turn <= switch_turn;
      end
    end

  // accept the request
  logic           request;
  logic           request_error;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      request       <= 1'b0;
      request_error <= 1'b0;
    end else begin
      request       <= read_enable;
      request_error <= !read_open || read_address >= DEPTH;
    end

  logic [6:1] pending;
  logic [6:1] pending_error;
  logic       selecting;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      pending       <= '0;
      pending_error <= '0;
      selecting     <= 1'b0;
    end else begin
      pending       <= {pending[5:1], request};
      pending_error <= {pending_error[5:1], request_error};
      selecting     <= request && !request_error;
    end

  // Take each channel's request, block and word in flops of its own as the
  // request loads, so that every strip reads only local flops and no net of
  // the decision crosses the strips. The copies take no reset, because they
  // sit in every strip. The reset holds the read enable low, which clears the
  // grants, and the pending chain is reset itself.
  // Each copy decodes only the read enable, the channel and the read window,
  // so that the request reaches the strips through the decode alone. An
  // address of 6144 or more gives block 12 to 15, which no group decodes.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_select
    (* keep *) logic       grant;
    (* keep *) logic [3:0] block;
    (* keep *) logic [8:0] word;

    // The grant takes the window into its flop, so that the groups' decode
    // reads it without a gate between (seeds 1 and 4 of the first integrated
    // place and route met eth_tx by 0.12 and 0.55 ns through that gate).
    always_ff @(posedge eth_clk) begin
      grant <= read_enable && read_channel == 3'(c) && read_open;
      block <= read_address[12:9];
      word  <= read_address[8:0];
    end

    assign granted[c]       = grant;
    assign granted_block[c] = block;
    assign granted_word[c]  = word;
  end

  // Acknowledge the hold until the last accepted read has reached the
  // blocks, so that no read is in flight when writing resumes. The eth_tx
  // reset clears only the reads, which stops them. A flop of its own stands
  // for the block selects, which are set exactly when it is.
  always_ff @(posedge eth_clk)
    acknowledge <= read_open || (request && !request_error) || selecting;

  // Merge the channels in two halves, then the halves. Unselected channels give zero.
  logic [1:0][35:0] half_merged;
  logic [1:0][35:0] half;

  always_comb
    for (int h = 0; h < 2; h++) begin
      half_merged[h] = '0;
      for (int c = 0; c < CHANNELS / 2; c++) half_merged[h] |= channel_data[CHANNELS / 2 * h + c];
    end

  always_ff @(posedge eth_clk)
    half <= half_merged;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_valid <= pending[6];
      read_error <= pending[6] && pending_error[6];
    end

  always_ff @(posedge eth_clk)
    read_data <= half[0] | half[1];

`ifndef SYNTHESIS
  // Every channel runs on the common grid, so channel 0 stands for all.
  always_ff @(posedge clk)
    for (int c = 1; c < CHANNELS; c++)
      if (comb_input[c][2*DATA_WIDTH] !== comb_input[0][2*DATA_WIDTH])
        $error("post-mortem input of channel %0d out of step with channel 0", c);
`endif

endmodule
