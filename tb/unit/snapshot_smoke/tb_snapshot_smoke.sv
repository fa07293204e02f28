// Snapshot store smoke testbench
`timescale 1ps/1ps

module tb_snapshot_smoke;
  import otfb_pkg::*;

  localparam int     DEPTH    = 1024;
  localparam int     LATENCY  = 7;
  localparam longint DSP_HALF = 6250;
  localparam longint ETH_HALF = 4001;
  localparam int     SPACING  = 7;  // dsp clocks between grid samples

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // clocks and resets
  logic clk = 1'b0;
  logic eth_clk = 1'b0;

  always #(DSP_HALF) clk = !clk;
  always #(ETH_HALF) eth_clk = !eth_clk;

  logic dsp_reset_source = 1'b1;
  logic eth_reset_source = 1'b1;
  logic rst;
  logic eth_rst;

  reset_sync dsp_reset (.clk, .async_reset(dsp_reset_source), .reset(rst));
  reset_sync eth_reset (.clk(eth_clk), .async_reset(eth_reset_source), .reset(eth_rst));

  // device under test
  timing_t           timing = '0;
  harmonic_status_t  harmonic = '0;
  iq_t               comb_input [CHANNELS];
  history_index_t    comb_index = '0;
  switch_record_t    switch_record = '0;
  switch_record_t    live_record = '0;
  snapshot_request_t request = '0;
  snapshot_state_t   state;
  logic              read_enable = 1'b0;
  logic [2:0]        read_channel = '0;
  logic [9:0]        read_address = '0;
  logic              read_valid;
  logic              read_error;
  logic [35:0]       read_data;
  logic              frozen;
  snapshot_record_t  record;

  initial
    for (int c = 0; c < CHANNELS; c++) comb_input[c] = '0;

  snapshot dut (
    .clk, .rst, .timing, .comb_input, .comb_index, .harmonic, .switch_record, .live_record,
    .request, .state, .eth_clk, .eth_rst, .read_enable, .read_channel, .read_address,
    .read_valid, .read_error, .read_data, .frozen, .record);

  // ------------------------------------------------------------ expected store

  // The bench follows the specification's rules for which word is written.
  typedef enum int { WRITING, WAIT_TRIGGER, WAIT_SWITCH, STOPPING, HELD } mode_t;

  mode_t          mode = WRITING;
  int             sequence_number = 0;
  int             shadow [DEPTH];
  int             write_pointer = 0;
  int             labelled = 0;
  int             newest_index = 0;
  int             newest_turn = 0;
  int             turns = 0;
  int             kind = 0;
  int             event_turn = 0;
  int             stop_turn = 0;
  bit             armed_bank = 0;
  bit             flipped = 0;
  bit             after_reset = 0;
  switch_record_t event_state = '0;
  bit             streaming = 1;
  int             grid_index = 0;
  int             spacing_count = 0;
  int             quiet = 0;
  bit             jump = 0;
  bit             trigger_at_event = 0;
  bit             event_now;

  initial
    for (int a = 0; a < DEPTH; a++) shadow[a] = -1;

  function automatic logic [35:0] word_of(input int channel, input int number);
    return {3'(channel), 33'(number)};
  endfunction

  // Present one word every SPACING clocks between edges, and the commands
  // the bench queues, and follow the rules.
  snapshot_request_t next_request = '0;
  bit                request_queued = 0;

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) comb_input[c] = '0;
    live_record = {$urandom, $urandom, $urandom, $urandom};
    // Present no word for a few clocks after a dsp reset, while the store
    // still blocks its writes.
    if (rst) begin
      mode = (mode == HELD) ? HELD : WRITING;
      after_reset = 1;
      quiet = 6;
    end else if (quiet > 0) begin
      quiet--;
    end

    if (streaming && !rst && quiet == 0) spacing_count++;
    if (spacing_count >= SPACING) begin
      bit turn_start;
      bit written;
      spacing_count = 0;
      // A jump stands for a relabel that lands on a turn start.
      grid_index = jump ? (grid_index / 64 + 1) * 64 % 512 : (grid_index + 1) % 512;
      jump = 0;
      turn_start = grid_index % 64 == 0;
      if (turn_start) harmonic.turn_count = harmonic.turn_count + 16'd1;
      comb_index = 9'(grid_index);
      for (int c = 0; c < CHANNELS; c++) begin
        comb_input[c].valid = 1'b1;
        {comb_input[c].i, comb_input[c].q} = word_of(c, sequence_number);
      end
      if (mode == WAIT_SWITCH && harmonic.bank != armed_bank) flipped = 1;

      written = 1;
      event_now = turn_start && mode == WAIT_SWITCH && flipped
                  && harmonic.turn_count == harmonic.switch_turn;
      if (turn_start && (mode == WAIT_TRIGGER
                         || mode == WAIT_SWITCH && flipped && harmonic.turn_count == harmonic.switch_turn)) begin
        event_turn  = harmonic.turn_count;
        stop_turn   = (event_turn + turns) % 65536;
        event_state = mode == WAIT_TRIGGER ? live_record : switch_record;
        mode        = turns == 0 ? HELD : STOPPING;
        written     = turns != 0;
      end else if (turn_start && mode == STOPPING && harmonic.turn_count == 16'(stop_turn)) begin
        mode    = HELD;
        written = 0;
      end else if (mode == HELD) begin
        written = 0;
      end

      if (written) begin
        bit continuous;
        continuous = timing.locked && !after_reset && labelled != 0
                     && grid_index == (newest_index + 1) % 512;
        if (!timing.locked)      labelled = 0;
        else if (!continuous)    labelled = 1;
        else if (labelled < DEPTH) labelled++;
        after_reset = 0;
        newest_index = grid_index;
        if (turn_start) newest_turn = harmonic.turn_count;
        shadow[write_pointer] = sequence_number;
        write_pointer = (write_pointer + 1) % DEPTH;
      end
      sequence_number++;
    end

    // The command strobe executes on the coming edge, after that edge's word.
    request = '0;
    if (trigger_at_event && event_now) begin
      next_request = '0;
      next_request.trigger = 1'b1;
      next_request.turns = 5'd5;
      request_queued = 1;
      trigger_at_event = 0;
    end
    event_now = 0;
    if (request_queued) begin
      request = next_request;
      request_queued = 0;
      if (next_request.arm) begin
        mode = WAIT_SWITCH;
        armed_bank = harmonic.bank;
        flipped = 0;
        turns = next_request.turns;
        kind = 1;
      end else if (next_request.trigger && mode != STOPPING) begin
        mode = WAIT_TRIGGER;
        turns = next_request.turns;
        kind = 2;
      end
    end
  end

  task automatic command(input bit arm, input bit trigger, input bit resume, input int d);
    @(posedge clk);
    next_request = '0;
    next_request.arm = arm;
    next_request.trigger = trigger;
    next_request.resume = resume;
    next_request.turns = 5'(d);
    request_queued = 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_state(input snapshot_state_t wanted, input int limit, input string what);
    int count = 0;
    while (state != wanted && count < limit) begin
      @(posedge clk);
      count++;
    end
    check(state == wanted, $sformatf("%s: state %0d, expected %0d", what, state, wanted));
  endtask

  // -------------------------------------------------------------- reads

  typedef struct {
    longint edge_number;
    int     channel;
    int     address;
    bit     refused;
  } read_t;

  read_t  queue [$];
  longint eth_edge = 0;
  int     answers = 0;

  always @(posedge eth_clk) begin
    eth_edge++;
    if (read_valid) begin
      answers++;
      if (queue.size() == 0) check(0, "answer without request");
      else begin
        read_t r;
        r = queue.pop_front();
        check(eth_edge - r.edge_number == LATENCY,
              $sformatf("latency %0d", eth_edge - r.edge_number));
        check(read_error == r.refused,
              $sformatf("channel %0d address %0d error %0b", r.channel, r.address, read_error));
        if (!r.refused)
          check(read_data == (shadow[r.address] < 0 ? 36'd0 : word_of(r.channel, shadow[r.address])),
                $sformatf("channel %0d address %0d read %h expected %h", r.channel, r.address,
                          read_data, word_of(r.channel, shadow[r.address])));
      end
    end
  end

  task automatic read_words(input int first_channel, input int last_channel, input bit refused);
    for (int c = first_channel; c <= last_channel; c++)
      for (int a = 0; a < DEPTH; a++) begin
        @(negedge eth_clk);
        read_enable  = 1'b1;
        read_channel = 3'(c);
        read_address = 10'(a);
        queue.push_back('{eth_edge + 1, c, a, refused});
        if ($urandom_range(7) == 0) begin
          @(negedge eth_clk);
          read_enable = 1'b0;
        end
      end
    @(negedge eth_clk);
    read_enable = 1'b0;
    repeat (LATENCY + 2) @(negedge eth_clk);
    check(queue.size() == 0, $sformatf("%0d reads unanswered", queue.size()));
  endtask

  task automatic check_record(input string what);
    int first_index;
    int first_turn;
    first_index = (newest_index + 1) % 512;
    first_turn  = (newest_turn - 15 - (first_index % 64 != 0)) & 16'hFFFF;
    check(frozen, {what, ": frozen"});
    check(record.pointer == 10'(write_pointer),
          $sformatf("%s: pointer %0d expected %0d", what, record.pointer, write_pointer));
    check(record.first_index == 9'(first_index),
          $sformatf("%s: first index %0d expected %0d", what, record.first_index, first_index));
    check(record.labelled == 11'(labelled),
          $sformatf("%s: labelled %0d expected %0d", what, record.labelled, labelled));
    check(record.first_turn == 16'(first_turn),
          $sformatf("%s: first turn %0d expected %0d", what, record.first_turn, first_turn));
    check(record.event_turn == 16'(event_turn),
          $sformatf("%s: event turn %0d expected %0d", what, record.event_turn, event_turn));
    check(record.turns == 5'(turns), $sformatf("%s: turns %0d", what, record.turns));
    check(record.trigger == 2'(kind), $sformatf("%s: trigger %0d", what, record.trigger));
    check(record.state == event_state, {what, ": switch state"});
  endtask

  // Freeze, read every word of the given channels, and resume.
  task automatic freeze_and_read(input string what, input int first_channel, input int last_channel);
    wait_state(SNAPSHOT_FROZEN, 40 * 64 * SPACING, {what, ": freeze"});
    wait (frozen);
    repeat (4) @(posedge eth_clk);
    check_record(what);
    read_words(first_channel, last_channel, 0);
    command(0, 0, 1, 0);
    wait_state(SNAPSHOT_RELEASING, 200, {what, ": release"});
    // Hold the grid during the release, so that every presented word has a
    // known fate.
    streaming = 0;
    wait_state(SNAPSHOT_RUNNING, 200, {what, ": running"});
    mode = WRITING;
    streaming = 1;
  endtask

  // -------------------------------------------------------------- scenario

  initial begin
    #(20 * DSP_HALF);
    dsp_reset_source = 1'b0;
    eth_reset_source = 1'b0;

    // unlocked words, then 20 locked turns
    repeat (40 * SPACING) @(posedge clk);
    timing.locked = 1'b1;
    repeat (20 * 64 * SPACING) @(posedge clk);
    check(state == SNAPSHOT_RUNNING, "running after configuration");
    check(!frozen && record == '0, "record zero before the first freeze");
    read_words(0, 0, 1);

    $display("snapshot_smoke: trigger with D = 3");
    command(0, 1, 0, 3);
    check(state == SNAPSHOT_STOPPING, "stopping after the trigger");
    freeze_and_read("trigger D = 3", 0, 7);

    $display("snapshot_smoke: trigger with D = 0");
    repeat (18 * 64 * SPACING) @(posedge clk);
    repeat (20 * SPACING) @(posedge clk);
    command(0, 1, 0, 0);
    jump = 1;
    freeze_and_read("trigger D = 0 after a relabel", 2, 3);

    $display("snapshot_smoke: arm with D = 2, then a switch");
    repeat (3 * 64 * SPACING) @(posedge clk);
    command(1, 0, 0, 2);
    check(state == SNAPSHOT_ARMED, "armed");
    @(negedge clk);
    harmonic.switch_turn = harmonic.turn_count + 16'd1;
    repeat (5 * 64 * SPACING) @(posedge clk);
    check(state == SNAPSHOT_ARMED, "still armed at the switch turn count without a bank flip");
    // The switch turn is the next one, as the timing engine labels it.
    @(negedge clk);
    harmonic.switch_turn = harmonic.turn_count + 16'd1;
    harmonic.bank = !harmonic.bank;
    switch_record = {$urandom, $urandom, $urandom, $urandom};
    freeze_and_read("switch D = 2", 5, 5);

    $display("snapshot_smoke: arm with D = 16, then a switch");
    repeat (20 * 64 * SPACING) @(posedge clk);
    command(1, 0, 0, 16);
    repeat (64 * SPACING) @(posedge clk);
    @(negedge clk);
    harmonic.switch_turn = harmonic.turn_count + 16'd1;
    harmonic.bank = !harmonic.bank;
    switch_record = {$urandom, $urandom, $urandom, $urandom};
    freeze_and_read("switch D = 16", 7, 7);

    $display("snapshot_smoke: trigger on the clock of a switch's event word");
    repeat (3 * 64 * SPACING) @(posedge clk);
    command(1, 0, 0, 2);
    trigger_at_event = 1;
    @(negedge clk);
    harmonic.switch_turn = harmonic.turn_count + 16'd1;
    harmonic.bank = !harmonic.bank;
    switch_record = {$urandom, $urandom, $urandom, $urandom};
    freeze_and_read("trigger on the event word", 6, 6);
    check(!trigger_at_event, "trigger met the event word");

    $display("snapshot_smoke: dsp reset while armed, then while frozen");
    command(1, 0, 0, 1);
    repeat (100) @(posedge clk);
    #(DSP_HALF / 3) dsp_reset_source = 1'b1;
    repeat (10) @(posedge clk);
    check(state == SNAPSHOT_RUNNING, "a dsp reset disarms");
    #(DSP_HALF / 3) dsp_reset_source = 1'b0;
    repeat (20 * 64 * SPACING) @(posedge clk);
    command(0, 1, 0, 1);
    wait_state(SNAPSHOT_FROZEN, 40 * 64 * SPACING, "freeze before the reset");
    wait (frozen);
    #(DSP_HALF / 2) dsp_reset_source = 1'b1;
    repeat (50) @(posedge clk);
    check(state == SNAPSHOT_FROZEN, "frozen through a dsp reset");
    #(DSP_HALF / 2) dsp_reset_source = 1'b0;
    repeat (20 * SPACING) @(posedge clk);
    freeze_and_read("frozen through a dsp reset", 1, 1);

    $display("snapshot_smoke: reads refused while running");
    read_words(4, 4, 1);

    $display("snapshot_smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("FAIL time-out");
    $display("snapshot_smoke: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
