// Switch snapshot store

module snapshot
  import otfb_pkg::*;
(
  // write side, dsp domain
  input  logic              clk,
  input  logic              rst,
  // Only the lock flag of the bundle and the bank and turn counts of the
  // harmonic state are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t           timing,
  input  harmonic_status_t  harmonic,
  // verilator lint_on UNUSEDSIGNAL
  input  iq_t               comb_input [CHANNELS],
  input  history_index_t    comb_index,
  input  switch_record_t    switch_record,
  input  switch_record_t    live_record,
  input  snapshot_request_t request,
  output snapshot_state_t   state,

  // read side, eth_tx domain
  input  logic              eth_clk,
  input  logic              eth_rst,
  input  logic              read_enable,
  input  logic [2:0]        read_channel,
  input  logic [9:0]        read_address,
  output logic              read_valid,
  output logic              read_error,
  output logic [35:0]       read_data,
  output logic              frozen,
  output snapshot_record_t  record
);

  localparam logic [10:0] DEPTH = 11'd1024;

  // --------------------------------------------------------------- dsp side

  // Block writes from the reset edge on. The state machine reads a
  // registered copy, because the synchronizer's output rises asynchronously
  // with the reset and the state has several bits.
  logic blocked;
  logic resetting;

  bit_sync #(.RESET_VALUE(1'b1)) reset_hold (.clk, .rst, .d(1'b0), .q(blocked));

  always_ff @(posedge clk)
    resetting <= blocked;

  // The handshake, the record and the write strobe carry no reset, so that a
  // frozen store stays frozen through a dsp reset. All start from their
  // initial values at configuration.
  /* verilator lint_off PROCASSINIT */
  snapshot_state_t  phase             = SNAPSHOT_RUNNING;
  logic [1:0]       acknowledge_chain = '0;
  logic             write_strobe      = 1'b0;
  logic             hold              = 1'b0;
  logic             resume_pending    = 1'b0;
  logic             acknowledge       = 1'b0;
  logic [9:0]       pointer           = '0;
  logic [10:0]      labelled          = '0;
  history_index_t   newest_index      = '0;
  logic [15:0]      newest_turn       = '0;
  logic             broken            = 1'b0;
  logic             event_seen        = 1'b0;
  logic             armed_bank        = 1'b0;
  logic             flipped           = 1'b0;
  logic [4:0]       turns             = '0;
  logic [1:0]       trigger           = '0;
  logic [15:0]      event_turn        = '0;
  logic [15:0]      stop_turn         = '0;
  switch_record_t   event_state       = '0;
  snapshot_record_t frozen_record     = '0;
  /* verilator lint_on PROCASSINIT */
  logic             acknowledged;
  logic             read_open;

  assign state = phase;

  // eth_tx acknowledge, synchronized without reset
  always_ff @(posedge clk)
    acknowledge_chain <= {acknowledge_chain[0], acknowledge};

  assign acknowledged = acknowledge_chain[1];

  // classify the word presented on this clock
  logic word;
  logic turn_start;
  logic switch_event;
  logic trigger_event;
  logic stop_word;
  logic writing;

  // Select the valid bit by position, because Icarus cannot select a member of an
  // element of an unpacked array.
  assign word       = comb_input[0][2*DATA_WIDTH] && !resetting;
  assign turn_start = word && comb_index[5:0] == '0;

  assign switch_event = turn_start && phase == SNAPSHOT_ARMED
                        && (flipped || harmonic.bank != armed_bank)
                        && harmonic.turn_count == harmonic.switch_turn;

  assign trigger_event = turn_start && phase == SNAPSHOT_STOPPING && !event_seen;

  assign stop_word = (switch_event || trigger_event) && turns == '0
                     || turn_start && phase == SNAPSHOT_STOPPING && event_seen
                        && harmonic.turn_count == stop_turn;

  assign writing = phase == SNAPSHOT_RUNNING || phase == SNAPSHOT_ARMED
                   || phase == SNAPSHOT_STOPPING;

  // step the state
  always_ff @(posedge clk)
    case (phase)
      SNAPSHOT_RUNNING:
        if (resetting)            phase <= SNAPSHOT_RUNNING;
        else if (request.arm)     phase <= SNAPSHOT_ARMED;
        else if (request.trigger) phase <= SNAPSHOT_STOPPING;

      SNAPSHOT_ARMED:
        if (resetting)            phase <= SNAPSHOT_RUNNING;
        else if (stop_word)       phase <= SNAPSHOT_FROZEN;
        else if (switch_event)    phase <= SNAPSHOT_STOPPING;
        else if (request.trigger) phase <= SNAPSHOT_STOPPING;

      SNAPSHOT_STOPPING:
        if (resetting)            phase <= SNAPSHOT_RUNNING;
        else if (stop_word)       phase <= SNAPSHOT_FROZEN;

      SNAPSHOT_FROZEN:
        if (resume_pending && acknowledged) phase <= SNAPSHOT_RELEASING;

      SNAPSHOT_RELEASING:
        if (!acknowledged) phase <= SNAPSHOT_RUNNING;

      default:
        phase <= SNAPSHOT_RUNNING;
    endcase

  // Keep an accepted resume until the eth_tx side has opened the window and
  // acknowledged it.
  always_ff @(posedge clk)
    if (phase != SNAPSHOT_FROZEN) resume_pending <= 1'b0;
    else if (request.resume)      resume_pending <= 1'b1;

  // Send the hold one clock after the state, as the post-mortem store does.
  always_ff @(posedge clk)
    hold <= phase == SNAPSHOT_FROZEN;

  // take the command and the event
  always_ff @(posedge clk) begin
    if (phase == SNAPSHOT_RUNNING && !resetting && request.arm) begin
      armed_bank <= harmonic.bank;
      flipped    <= 1'b0;
      turns      <= request.turns;
      trigger    <= 2'd1;
      event_seen <= 1'b0;
    end else if ((phase == SNAPSHOT_RUNNING || phase == SNAPSHOT_ARMED && !switch_event)
                 && !resetting && !request.arm && request.trigger) begin
      turns      <= request.turns;
      trigger    <= 2'd2;
      event_seen <= 1'b0;
    end else if (switch_event || trigger_event) begin
      event_seen  <= 1'b1;
      event_turn  <= harmonic.turn_count;
      stop_turn   <= harmonic.turn_count + 16'(turns);
      event_state <= switch_event ? switch_record : live_record;
    end

    if (phase == SNAPSHOT_ARMED && harmonic.bank != armed_bank) flipped <= 1'b1;
  end

  // register the strobe and the label
  history_index_t write_index;
  logic           write_locked;
  logic [15:0]    write_turn;

  always_ff @(posedge clk) begin
    write_strobe <= comb_input[0][2*DATA_WIDTH] && writing && !blocked && !stop_word;
    write_index  <= comb_index;
    write_locked <= timing.locked;
    write_turn   <= harmonic.turn_count;
  end

  // advance the pointer and the label count
  logic continuous;

  assign continuous = write_locked && !broken && labelled != '0 && write_index == newest_index + 9'd1;

  always_ff @(posedge clk)
    if (write_strobe) begin
      pointer      <= pointer + 10'd1;
      newest_index <= write_index;
      if (!write_locked)          labelled <= '0;
      else if (!continuous)       labelled <= 11'd1;
      else if (labelled != DEPTH) labelled <= labelled + 11'd1;
      if (write_index[5:0] == '0) newest_turn <= write_turn;
    end

  // Restart the label count after a dsp reset without touching a frozen
  // record.
  always_ff @(posedge clk)
    if (resetting)         broken <= 1'b1;
    else if (write_strobe) broken <= 1'b0;

  // Take the record on the first frozen clock. The last word was written at
  // least five clocks before the stop word.
  history_index_t first_index;

  assign first_index = newest_index + 9'd1;

  always_ff @(posedge clk)
    if (phase == SNAPSHOT_FROZEN && !hold) begin
      frozen_record.pointer     <= pointer;
      frozen_record.first_index <= first_index;
      frozen_record.labelled    <= labelled;
      frozen_record.first_turn  <= newest_turn - 16'd15 - 16'(first_index[5:0] != '0);
      frozen_record.event_turn  <= event_turn;
      frozen_record.turns       <= turns;
      frozen_record.trigger     <= trigger;
      frozen_record.state       <= event_state;
    end

  // ---------------------------------------------------------- memories

  logic [CHANNELS-1:0]       granted;
  logic [CHANNELS-1:0][9:0]  granted_address;
  logic [CHANNELS-1:0][35:0] channel_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    snapshot_channel store (
      .write_clk(clk),
      .write_strobe,
      .write_address(pointer),
      .write_sample(comb_input[c][2*DATA_WIDTH-1:0]),
      .read_clk(eth_clk),
      .read_enable(granted[c]),
      .read_address(granted_address[c]),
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

  // Copy the record while the window is open. It was taken before the hold
  // rose and stays unchanged until the window has closed.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      frozen <= 1'b0;
      record <= '0;
    end else begin
      frozen <= read_open;
      if (read_open) record <= frozen_record;
    end

  // accept the request
  logic request_taken;
  logic request_error;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      request_taken <= 1'b0;
      request_error <= 1'b0;
    end else begin
      request_taken <= read_enable;
      request_error <= !read_open;
    end

  // Decide each channel's read in a flop of its own, with its own copy of the
  // address, so that each channel's selects read only local flops. These
  // flops take no reset. The reset holds the read enable low, which clears
  // them on the next clock, and the pending chain is reset itself.
  // Give each channel its own process, because Icarus takes only a constant index into
  // the outer dimension of a packed array on the left.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_request
    (* keep *) logic       taken;
    (* keep *) logic [9:0] address;

    always_ff @(posedge eth_clk) begin
      taken <= read_enable && read_open && read_channel == 3'(c);
      if (read_enable && read_channel == 3'(c)) address <= read_address;
    end

    assign granted[c]         = taken;
    assign granted_address[c] = address;
  end

  logic [5:1] pending;
  logic [5:1] pending_error;
  logic       selecting;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      pending       <= '0;
      pending_error <= '0;
      selecting     <= 1'b0;
    end else begin
      pending       <= {pending[4:1], request_taken};
      pending_error <= {pending_error[4:1], request_error};
      selecting     <= request_taken && !request_error;
    end

  // Acknowledge the hold until the last accepted read has reached its block,
  // so that no read is in flight when writing resumes. A flop of its own
  // stands for the block selects, which are set exactly when it is.
  always_ff @(posedge eth_clk)
    acknowledge <= read_open || (request_taken && !request_error) || selecting;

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
      read_valid <= pending[5];
      read_error <= pending[5] && pending_error[5];
    end

  always_ff @(posedge eth_clk)
    read_data <= half[0] | half[1];

`ifndef SYNTHESIS
  // Every channel runs on the common grid, so channel 0 stands for all.
  always_ff @(posedge clk)
    for (int c = 1; c < CHANNELS; c++)
      if (comb_input[c][2*DATA_WIDTH] !== comb_input[0][2*DATA_WIDTH])
        $error("snapshot input of channel %0d out of step with channel 0", c);
`endif

endmodule
