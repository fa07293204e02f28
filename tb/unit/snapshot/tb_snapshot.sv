// Switch snapshot testbench
`timescale 1ps/1ps
`include "probes.svh"

// Random delays are at least 200 ps, never zero.
/* verilator lint_off ZERODLY */

module tb_snapshot;
  import otfb_pkg::*;

  localparam int     DEPTH    = 1024;
  localparam longint LATENCY  = 8;
  localparam longint DSP_HALF = 6250;
  localparam int     GRID     = 73;  // grid period, tenths of a dsp clock
  localparam longint SPACING  = 8000;  // least time between a block write and read, ps
  localparam longint OPEN     = 64'h7fff_ffff_ffff;

  // eth_tx half period, ps, 4001 unless +eth_half= gives another
  longint eth_half = 4001;

  // +late_eth_reset moves the eth_tx reset after the reads, a bad input
  bit late_eth_reset = 0;

  initial begin
    void'($value$plusargs("eth_half=%d", eth_half));
    late_eth_reset = $test$plusargs("late_eth_reset");
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // clocks and resets
  logic clk = 1'b0;
  logic eth_clk = 1'b0;

  // eth_paused holds the eth_tx clock low, so that a scenario can act on the
  // dsp side before the eth_tx side sees the hold
  bit eth_paused = 0;

  initial fork
    forever #(DSP_HALF) clk = !clk;
    forever begin
      #(eth_half);
      if (!(eth_paused && !eth_clk)) eth_clk = !eth_clk;
    end
  join

  logic dsp_reset_source = 1'b1;
  logic eth_reset_source = 1'b1;
  logic rst;
  logic eth_rst;

  reset_sync dsp_reset_sync (.clk, .async_reset(dsp_reset_source), .reset(rst));
  reset_sync eth_reset_sync (.clk(eth_clk), .async_reset(eth_reset_source), .reset(eth_rst));

  function automatic longint eth_edges(input longint at);
    return at < eth_half ? 0 : (at - eth_half) / (2 * eth_half) + 1;
  endfunction

  // device under test
  timing_t           timing = '0;
  iq_t               comb_input [CHANNELS];
  history_index_t    comb_index = '0;
  harmonic_status_t  harmonic = '0;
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

  snapshot dut (.*);

  initial
    for (int c = 0; c < CHANNELS; c++) comb_input[c] = '{valid: 1'b0, i: '0, q: '0};

  function automatic logic [35:0] word_of(input int number, input int channel);
    logic [17:0] i;
    logic [17:0] q;
    i = {3'(channel), 15'(number)};
    q = 18'((number * 40503 + channel * 9973) ^ 18'h2a5a5);
    return {i, q};
  endfunction

  function automatic switch_record_t random_record(input logic [6:0] from_h, input logic [6:0] to_h);
    switch_record_t r;
    r.harmonic_before = from_h;
    r.harmonic_after  = to_h;
    r.frequency       = 30'($urandom);
    r.lock_error      = $urandom;
    r.lock_good       = 1'($urandom);
    r.trim            = 24'($urandom);
    return r;
  endfunction

  // ------------------------------------------------------------ reference

  // The reference follows the specification's states on the words, the
  // strobes and the dsp reset. The handshake out of FROZEN has no edge
  // timing in the specification, so the reference takes RELEASING and
  // RUNNING from the state port once a resume has been sent.
  snapshot_state_t  model_state = SNAPSHOT_RUNNING;
  logic [4:0]       model_turns;
  logic             model_bank;  // bank at the arm
  bit               event_known;
  snapshot_record_t expected = '0;
  bit               resume_sent = 0;

  logic [35:0] memory [CHANNELS][DEPTH];
  bit          known [DEPTH];
  int          written = 0;
  int          newest_index = 0;
  int          labelled = 0;
  bit          broken = 1;
  int          newest_start_turn = 0;
  bit          start_seen = 0;
  int          freezes = 0;
  int          words_while_frozen = 0;

  // the freeze's record from the reference's registers
  function automatic void take_record();
    int first_index = (newest_index + 1) % 512;
    expected.pointer     = 10'(written % DEPTH);
    expected.first_index = 9'(first_index);
    expected.labelled    = 11'(labelled);
    expected.first_turn  = 16'(newest_start_turn - 15 - (first_index % 64 != 0 ? 1 : 0));
    freezes++;
  endfunction

  // labels and turns of the reference memory
  int labels [DEPTH];
  int turns_at [DEPTH];

  function automatic void store_word(input int number, input int index, input bit locked, input int turn);
    for (int c = 0; c < CHANNELS; c++) memory[c][written % DEPTH] = word_of(number, c);
    known[written % DEPTH]    = 1;
    labels[written % DEPTH]   = index;
    turns_at[written % DEPTH] = turn;
    if (!locked) labelled = 0;
    else if (labelled != 0 && !broken && index == (newest_index + 1) % 512)
      labelled = labelled < DEPTH ? labelled + 1 : DEPTH;
    else labelled = 1;
    broken = 0;
    newest_index = index;
    if (index % 64 == 0) begin
      newest_start_turn = turn;
      start_seen = 1;
    end
    written++;
  endfunction

  // One dsp clock of inputs, from the falling edge before the edge that
  // takes them. dut_state and in_reset are the values in this clock.
  function automatic void model_step(input snapshot_state_t dut_state, input bit in_reset, input bit word,
                                     input int number, input int index, input bit locked, input int turn);
    bit stored = 0;

    // A dsp reset returns an armed or stopping store to RUNNING.
    if (in_reset) begin
      broken = 1;
      if (model_state == SNAPSHOT_ARMED || model_state == SNAPSHOT_STOPPING) model_state = SNAPSHOT_RUNNING;
    end

    // follow the handshake out of FROZEN
    if (resume_sent && model_state == SNAPSHOT_FROZEN && dut_state == SNAPSHOT_RELEASING)
      model_state = SNAPSHOT_RELEASING;
    if (resume_sent && (model_state == SNAPSHOT_FROZEN || model_state == SNAPSHOT_RELEASING)
        && dut_state == SNAPSHOT_RUNNING) begin
      model_state = SNAPSHOT_RUNNING;
      resume_sent = 0;
    end

    // a switch's event word, which a trigger on the same clock leaves in force
    if (!in_reset && word && model_state == SNAPSHOT_ARMED && harmonic.bank != model_bank
        && index % 64 == 0 && 16'(turn) == harmonic.switch_turn) begin
      expected.event_turn = 16'(turn);
      expected.turns      = model_turns;
      expected.trigger    = 2'd1;
      expected.state      = switch_record;
      event_known         = 1;
      model_state = SNAPSHOT_STOPPING;
    end

    // commands; the word on a trigger's own clock is stored and is not its event
    if (!in_reset) begin
      if (request.arm && model_state == SNAPSHOT_RUNNING) begin
        model_state = SNAPSHOT_ARMED;
        model_turns = request.turns;
        model_bank  = harmonic.bank;
      end else if (request.trigger && (model_state == SNAPSHOT_RUNNING || model_state == SNAPSHOT_ARMED)) begin
        model_state = SNAPSHOT_STOPPING;
        model_turns = request.turns;
        event_known = 0;
        if (word) store_word(number, index, locked, turn);
        return;
      end else if (request.resume && model_state == SNAPSHOT_FROZEN) resume_sent = 1;
    end

    if (!word || in_reset) return;

    case (model_state)
      SNAPSHOT_RUNNING, SNAPSHOT_ARMED: stored = 1;
      SNAPSHOT_STOPPING: begin
        if (!event_known && index % 64 == 0) begin
          expected.event_turn = 16'(turn);
          expected.turns      = model_turns;
          expected.trigger    = 2'd2;
          expected.state      = live_record;
          event_known         = 1;
        end
        if (event_known && index % 64 == 0 && 16'(turn) == 16'(expected.event_turn + 16'(expected.turns))) begin
          take_record();
          model_state = SNAPSHOT_FROZEN;
        end else stored = 1;
      end
      default: words_while_frozen++;
    endcase
    if (stored) store_word(number, index, locked, turn);
  endfunction

  // The state port against the reference, on every clock outside a dsp
  // reset. A word or a command changes it on the edge that takes it.
  int     state_errors = 0;
  longint reset_ended_at = 0;

  function automatic void compare_state(input snapshot_state_t dut_state, input bit in_reset, input longint clock);
    bit good;
    if (in_reset || dsp_reset_source || clock - reset_ended_at <= 3 || clock < 4) return;
    good = dut_state === model_state
        || (resume_sent && model_state == SNAPSHOT_FROZEN
            && (dut_state === SNAPSHOT_RELEASING || dut_state === SNAPSHOT_RUNNING))
        || (model_state == SNAPSHOT_RELEASING && dut_state === SNAPSHOT_RUNNING);
    if (!good) begin
      state_errors++;
      if (state_errors <= 5) $display("FAIL at %0t ps: state %0d, reference %0d", $time, dut_state, model_state);
    end
  endfunction

  // --------------------------------------------------------- dsp driver

  // One process drives every dsp input on the falling edge and steps the
  // reference, so nothing races the clock.
  bit     streaming = 0;
  int     period = GRID;
  int     accumulator = 0;
  int     next_number = 0;
  int     grid_index = 300;
  bit     grid_locked = 0;
  int     relabel_in = -1;
  int     lock_after = -1;  // words until the lock, -1 for none
  int     jump_to = -1;  // label of the next word after a relabel, -1 for none
  bit     keep_lock = 0;  // a dsp reset leaves the grid locked, a harsher input than the engine's
  longint dsp_clock = 0;
  int     words_sent = 0;

  // requests from the sequence
  bit                request_pending = 0;
  snapshot_request_t request_next;
  bit                trigger_meets_event = 0;  // hold the trigger for the event word
  bit                hold_for_turn_start = 0;  // hold the strobe for a turn start's clock
  bit                switch_pending = 0;
  int                switch_label = 40;
  int                reset_in = -1;  // quiet clocks before the dsp reset, -1 for none
  int                blocked_clocks = 2;  // clocks after the dsp reset that write nothing
  snapshot_state_t   state_at_reset;
  logic [6:0]        harmonic_in_force = 7'd40;

  task automatic assert_reset_between_edges();
    #($urandom_range(200, 5000));
    dsp_reset_source = 1'b1;
  endtask

  initial forever begin
    bit              word;
    bit              quiet;
    bit              asserting;
    bit              event_now;
    int              number;
    logic [35:0]     value;
    snapshot_state_t dut_state;
    bit              in_reset;

    @(negedge clk);
    dsp_clock++;
    dut_state = state;
    in_reset  = rst || blocked_clocks > 0;
    blocked_clocks = rst ? 2 : blocked_clocks > 0 ? blocked_clocks - 1 : 0;
    if (!rst && dsp_reset_source == 1'b0 && reset_ended_at < 0) reset_ended_at = dsp_clock;
    compare_state(dut_state, in_reset, dsp_clock);

    // No word is presented on the clock before a dsp reset or on its own.
    asserting = reset_in == 0;
    quiet     = reset_in >= 0;
    if (reset_in >= 0) reset_in--;
    if (asserting) state_at_reset = dut_state;

    // the grid
    word = 0;
    if (streaming && !quiet) begin
      accumulator += 10;
      if (accumulator >= period) begin
        accumulator -= period;
        word = 1;
      end
    end
    if (word) begin
      if (lock_after == 0) begin
        grid_locked = 1;
        relabel_in  = 2;
      end
      if (lock_after >= 0) lock_after--;
      if (relabel_in == 0) grid_index = 61;
      if (relabel_in >= 0) relabel_in--;
      if (jump_to >= 0) grid_index = jump_to;
      jump_to = -1;
      if (grid_index % 64 == 0) harmonic.turn_count = harmonic.turn_count + 16'd1;
      // the timing engine switches in the turn before the event word
      if (switch_pending && grid_index % 64 == switch_label) begin
        automatic logic [6:0] next_h = 7'($urandom_range(30, 77));
        harmonic.bank        = !harmonic.bank;
        harmonic.switch_turn = harmonic.turn_count + 16'd1;
        switch_record        = random_record(harmonic_in_force, next_h);
        harmonic_in_force    = next_h;
        harmonic.harmonic    = next_h;
        switch_pending       = 0;
      end
      number = next_number++;
      for (int c = 0; c < CHANNELS; c++) begin
        value = word_of(number, c);
        comb_input[c] = '{valid: 1'b1, i: value[35:18], q: value[17:0]};
      end
      comb_index    = 9'(grid_index);
      timing.locked = grid_locked;
      grid_index    = (grid_index + 1) % 512;
      words_sent++;
    end else
      for (int c = 0; c < CHANNELS; c++) comb_input[c].valid = 1'b0;

    // The harmonic fault, the armed and committed bits and the armed h
    // change at random, and the store must ignore them.
    if ($urandom_range(0, 499) == 0) begin
      harmonic.fault         = 1'($urandom);
      harmonic.armed         = 1'($urandom);
      harmonic.committed     = 1'($urandom);
      harmonic.done          = 1'($urandom);
      harmonic.harmonic_next = 7'($urandom);
      harmonic.settled       = 1'($urandom);
    end

    live_record = random_record(harmonic_in_force, harmonic_in_force);

    // one strobe, held for a turn start or a switch's event word when asked
    request = '0;
    event_now = word && int'(comb_index) % 64 == 0;
    if (request_pending && !quiet) begin
      automatic bit meets = event_now && harmonic.bank != model_bank && harmonic.turn_count == harmonic.switch_turn;
      if (trigger_meets_event ? meets : !hold_for_turn_start || event_now) begin
        request = request_next;
        request_pending = 0;
        if (trigger_meets_event || hold_for_turn_start)
          $display("  strobe on the word of grid index %0d in turn %0d", comb_index, harmonic.turn_count);
        trigger_meets_event = 0;
        hold_for_turn_start = 0;
      end
    end

    model_step(dut_state, in_reset || asserting, word, number, int'(comb_index), grid_locked,
               int'(harmonic.turn_count));

    if (asserting) fork assert_reset_between_edges(); join_none
  end

  // The engine's reset clears the harmonic state and the lock.
  always @(posedge dsp_reset_source)
    if (!keep_lock) begin
      harmonic          = '0;
      harmonic_in_force = '0;
      grid_locked       = 0;
      lock_after        = -1;
    end

  task automatic send(input bit arm, input bit trigger, input bit resume, input int turns);
    request_next = '{arm: arm, trigger: trigger, resume: resume, turns: 5'(turns)};
    request_pending = 1;
    while (request_pending) @(negedge clk);
    @(negedge clk);
    #1;
  endtask

  task automatic wait_words(input int count);
    int target = words_sent + count;
    while (words_sent < target) @(negedge clk);
  endtask

  // Wait until the next word to be presented carries the label.
  task automatic wait_label(input int label);
    while (grid_index % 64 != label % 64) @(negedge clk);
  endtask

  task automatic schedule_switch(input int label = -1);
    switch_label   = label >= 0 ? label : $urandom_range(8, 60);
    switch_pending = 1;
  endtask

  task automatic wait_switch();
    while (switch_pending) @(negedge clk);
  endtask

  // Assert the dsp reset between two edges after quiet clocks, hold it and
  // release it between two edges. A word on each of the first clocks after
  // it finds the two that must not write.
  task automatic dsp_reset(input int hold_ns, input int quiet = 2);
    reset_in = quiet;
    while (reset_in >= 0) @(negedge clk);
    @(negedge clk);
    reset_ended_at = 64'h7fff_ffff_ffff;
    if (hold_ns > 0) #(hold_ns * 1000);
    @(negedge clk);
    #($urandom_range(200, 5000));
    dsp_reset_source = 1'b0;
    @(negedge rst);
    reset_ended_at = -1;
    begin
      automatic int saved = period;
      period = 10;
      repeat (4) @(negedge clk);
      period = saved;
    end
  endtask

  // Lock the grid again after a dsp reset, as the engine does on its first tag.
  task automatic relock();
    lock_after = $urandom_range(20, 60);
    wait (grid_locked);
    wait_words(4);
  endtask

  // ------------------------------------------------------------ host reads

  typedef struct {
    int          channel;
    int          address;
    longint      edge_number;
    bit          known;
    logic [35:0] expected;
  } request_t;

  typedef struct {
    request_t    request;
    logic        error;
    logic [35:0] data;
    longint      answered;
  } response_t;

  request_t  queued [$];
  request_t  outstanding [$];
  response_t answers [$];
  int        refused = 0;
  int        dropped = 0;
  bit        frozen_at [longint];  // frozen in the eth_tx clock before each edge
  int        latency_errors = 0;

  initial forever begin
    longint   now;
    request_t r;

    @(negedge eth_clk);
    now = eth_edges($time);
    frozen_at[now + 1] = frozen;

    if (read_valid) begin
      if (outstanding.size() == 0) begin
        latency_errors++;
        if (latency_errors <= 5) $display("FAIL at %0t ps: response without a request", $time);
      end else begin
        r = outstanding.pop_front();
        answers.push_back('{request: r, error: read_error, data: read_data, answered: now});
        if (now - r.edge_number != longint'(LATENCY - 1)) begin
          latency_errors++;
          if (latency_errors <= 5)
            $display("FAIL at %0t ps: answer in clock %0d after the request, expected %0d", $time,
                     now - r.edge_number + 1, LATENCY);
        end
      end
    end
    while (outstanding.size() > 0 && outstanding[0].edge_number + LATENCY - 1 < now) begin
      void'(outstanding.pop_front());
      latency_errors++;
      if (latency_errors <= 5) $display("FAIL at %0t ps: request without an answer", $time);
    end

    // an eth_tx reset drops every request in flight and refuses the next one
    if (eth_rst) begin
      dropped += outstanding.size();
      outstanding.delete();
    end

    read_enable = 1'b0;
    if (queued.size() > 0) begin
      r = queued.pop_front();
      if (r.channel >= 0) begin
        read_enable   = 1'b1;
        read_channel  = 3'(r.channel);
        read_address  = 10'(r.address);
        r.edge_number = now + 1;
        r.known       = known[r.address];
        r.expected    = memory[r.channel][r.address];
        if (eth_rst) refused++;
        else outstanding.push_back(r);
      end
    end
  end

  task automatic queue_read(input int channel, input int address);
    queued.push_back('{channel: channel, address: address, edge_number: 0, known: 0, expected: '0});
  endtask

  task automatic queue_idle(input int clocks);
    repeat (clocks) queued.push_back('{channel: -1, address: 0, edge_number: 0, known: 0, expected: '0});
  endtask

  task automatic queue_random(input int count);
    repeat (count) queue_read($urandom_range(0, 7), $urandom_range(0, DEPTH - 1));
  endtask

  task automatic drain();
    while (queued.size() > 0 || outstanding.size() > 0) @(negedge eth_clk);
    repeat (3) @(negedge eth_clk);
  endtask

  function automatic void clear_counts();
    answers.delete();
    refused = 0;
    dropped = 0;
  endfunction

  // A read taken while frozen was high in the clocks on both sides of its
  // edge must return the word, and one taken while it was low on both sides
  // must be refused. At the two edges where frozen changes either answer is
  // allowed, but data must still be the stored word.
  int data_answers;
  int error_answers;

  task automatic check_answers(input string what, input int count = -1);
    int wrong = 0;
    data_answers  = 0;
    error_answers = 0;
    foreach (answers[k]) begin
      request_t r = answers[k].request;
      bit open_before = frozen_at.exists(r.edge_number) && frozen_at[r.edge_number];
      bit open_after  = frozen_at.exists(r.edge_number + 1) && frozen_at[r.edge_number + 1];
      bit good;
      if (answers[k].error) good = !(open_before && open_after) && answers[k].data == '0;
      else good = (open_before || open_after) && (!r.known || answers[k].data == r.expected);
      if (answers[k].error) error_answers++;
      else data_answers++;
      if (!good) begin
        wrong++;
        if (wrong <= 5)
          $display("FAIL: %s: channel %0d address %0d taken on eth_tx edge %0d read %h error %b, frozen %b%b, expected %h",
                   what, r.channel, r.address, r.edge_number, answers[k].data, answers[k].error, open_before, open_after,
                   r.expected);
      end
    end
    $display("  %s: %0d answers, %0d with data, %0d with an error", what, answers.size(), data_answers,
             error_answers);
    check(wrong == 0, $sformatf("%s: every answer as expected (%0d wrong)", what, wrong));
    check(latency_errors == 0, $sformatf("%s: every answer %0d clocks after its request (%0d errors)", what,
                                         LATENCY, latency_errors));
    if (count >= 0)
      check(answers.size() == count, $sformatf("%s: %0d answers, expected %0d", what, answers.size(), count));
  endtask

  task automatic read_all(input string what);
    clear_counts();
    for (int a = 0; a < DEPTH; a++)
      for (int c = 0; c < CHANNELS; c++) begin
        queue_read(c, a);
        if ($urandom_range(0, 9) == 0) queue_idle($urandom_range(1, 4));
      end
    drain();
    check_answers(what, CHANNELS * DEPTH);
    check(data_answers == CHANNELS * DEPTH, $sformatf("%s: every word answered with data", what));
  endtask

  task automatic expect_refused(input string what);
    clear_counts();
    queue_random(20);
    drain();
    check_answers(what, 20);
    check(error_answers == 20, $sformatf("%s: every read refused", what));
  endtask

  // ----------------------------------------------------------------- checks

  function automatic string describe(input snapshot_record_t r);
    return $sformatf("pointer %0d first_index %0d labelled %0d first_turn %0d event_turn %0d turns %0d trigger %0d h %0d>%0d frequency %h error %h good %b trim %h",
                     r.pointer, r.first_index, r.labelled, r.first_turn, r.event_turn, r.turns, r.trigger,
                     r.state.harmonic_before, r.state.harmonic_after, r.state.frequency, r.state.lock_error,
                     r.state.lock_good, r.state.trim);
  endfunction

  task automatic check_record(input string what);
    check(frozen === 1'b1, $sformatf("%s: frozen", what));
    check(state === SNAPSHOT_FROZEN, $sformatf("%s: state FROZEN, read %0d", what, state));
    check(record.pointer == expected.pointer,
          $sformatf("%s: pointer %0d, expected %0d", what, record.pointer, expected.pointer));
    check(record.first_index == expected.first_index,
          $sformatf("%s: first_index %0d, expected %0d", what, record.first_index, expected.first_index));
    check(record.labelled == expected.labelled,
          $sformatf("%s: labelled %0d, expected %0d", what, record.labelled, expected.labelled));
    check(record.first_turn == expected.first_turn,
          $sformatf("%s: first_turn %0d, expected %0d", what, record.first_turn, expected.first_turn));
    check(record.event_turn == expected.event_turn,
          $sformatf("%s: event_turn %0d, expected %0d", what, record.event_turn, expected.event_turn));
    check(record.turns == expected.turns, $sformatf("%s: turns %0d, expected %0d", what, record.turns, expected.turns));
    check(record.trigger == expected.trigger,
          $sformatf("%s: trigger %0d, expected %0d", what, record.trigger, expected.trigger));
    check(record.state == expected.state,
          $sformatf("%s: switch state %s, expected %s", what, describe(record), describe(expected)));
  endtask

  // Place every labelled word from the record alone, as the host does, and
  // find the oldest word's turn when the store is fully labelled.
  task automatic check_turns(input string what);
    int wrong = 0;
    for (int k = 0; k < int'(record.labelled); k++) begin
      int address = (int'(record.pointer) + DEPTH - 1 - k) % DEPTH;
      int label   = (int'(record.first_index) + 512 * 4 - 1 - k) % 512;
      if (!known[address] || labels[address] != label) wrong++;
    end
    check(wrong == 0, $sformatf("%s: grid index of every labelled word from the record (%0d wrong)", what, wrong));
    if (record.labelled == 11'(DEPTH))
      check(16'(turns_at[record.pointer]) == record.first_turn && labels[record.pointer] == int'(record.first_index),
            $sformatf("%s: oldest word in turn %0d at index %0d, record %0d and %0d", what,
                      turns_at[record.pointer], labels[record.pointer], record.first_turn, record.first_index));
  endtask

  task automatic wait_frozen(input bit value, input string what, input int limit = 200);
    int clocks = 0;
    while (frozen !== value && clocks < limit) begin
      @(negedge eth_clk);
      clocks++;
    end
    check(frozen === value, $sformatf("%s: frozen = %b within %0d eth_tx clocks", what, value, limit));
  endtask

  task automatic wait_state(input snapshot_state_t value, input string what, input int limit = 40000);
    int clocks = 0;
    while (state !== value && clocks < limit) begin
      @(negedge clk);
      clocks++;
    end
    check(state === value, $sformatf("%s: state %0d, expected %0d", what, state, value));
  endtask

  // Stop on the event turn plus D and check the whole freeze.
  task automatic resume(input string what);
    send(0, 0, 1, 0);
    wait_frozen(0, $sformatf("%s: window closes after the resume", what), 400);
    wait_state(SNAPSHOT_RUNNING, $sformatf("%s: running after the resume", what), 2000);
  endtask

  task automatic inspect(input string what, input bit everything = 1);
    wait_frozen(1, what, 400);
    repeat (3) @(negedge eth_clk);
    check_record(what);
    check_turns(what);
    if (everything) read_all(what);
    else begin
      clear_counts();
      queue_random(300);
      drain();
      check_answers(what, 300);
      check(data_answers == 300, $sformatf("%s: every word answered with data", what));
    end
  endtask

  // ------------------------------------------------------------- monitors

  // No block may be written while the read window is open, and none read
  // within SPACING of a write. The record must hold still while the window
  // is open, and its copy while frozen is high. The run script names the
  // store's internal signals.
  logic [CHANNELS-1:0] block_writes;
  logic [CHANNELS-1:0] block_reads;

  for (genvar c = 0; c < CHANNELS; c++) begin : probe
    assign block_writes[c] = `SNAPSHOT_BLOCK_WRITE(c);
    assign block_reads[c]  = `SNAPSHOT_BLOCK_READ(c);
  end

  int     window_writes = 0;
  int     close_accesses = 0;
  longint block_read_times [$];
  int     record_changes = 0;
  int     copy_changes = 0;
  longint last_write = -OPEN;
  longint last_read = -OPEN;

  // Writing periods of the state port, from the dsp edge that enters one
  // to the edge that leaves it.
  typedef struct {
    longint first;
    longint last;
  } period_t;

  period_t writing_periods [$];

  function automatic int reads_while_writing();
    int     count = 0;
    longint margin = OPEN;
    foreach (block_read_times[k])
      foreach (writing_periods[w]) begin
        if (block_read_times[k] >= writing_periods[w].first && block_read_times[k] < writing_periods[w].last)
          count++;
        if (block_read_times[k] < writing_periods[w].first && writing_periods[w].first - block_read_times[k] < margin)
          margin = writing_periods[w].first - block_read_times[k];
      end
    $display("  %0d block reads, %0d writing periods, the last block read at least %0d ps before writing resumed",
             block_read_times.size(), writing_periods.size(), margin);
    return count;
  endfunction

  initial begin
    static bit was_writing = 1;
    writing_periods.push_back('{first: 0, last: OPEN});
    forever begin
      bit is_writing;
      @(negedge clk);
      is_writing = state == SNAPSHOT_RUNNING || state == SNAPSHOT_ARMED || state == SNAPSHOT_STOPPING;
      if (is_writing && !was_writing) writing_periods.push_back('{first: $time - DSP_HALF, last: OPEN});
      if (!is_writing && was_writing) writing_periods[$].last = $time - DSP_HALF;
      was_writing = is_writing;
    end
  end

  initial forever begin
    @(negedge clk);
    if (block_writes != '0 && `SNAPSHOT_OPEN) window_writes++;
    if (block_writes != '0) begin
      last_write = $time + DSP_HALF;
      if (last_write - last_read < SPACING) close_accesses++;
    end
  end

  initial begin
    snapshot_record_t taken;
    static snapshot_record_t last_taken = '0;
    static snapshot_record_t last_copy = '0;
    static bit        last_frozen = 0;
    forever begin
      @(negedge eth_clk);
      if (block_writes != '0 && `SNAPSHOT_OPEN) window_writes++;
      if (block_reads != '0) block_read_times.push_back($time + eth_half);
      if (block_reads != '0) begin
        last_read = $time + eth_half;
        if (last_read - last_write < SPACING) close_accesses++;
      end
      taken = `SNAPSHOT_RECORD;
      if (`SNAPSHOT_OPEN && taken !== last_taken) record_changes++;
      if (frozen && last_frozen && record !== last_copy) copy_changes++;
      last_taken = taken;
      last_copy   = record;
      last_frozen = frozen;
    end
  end

  // The record copy holds its value while the window is closed, and reads
  // zero before the first freeze.
  int held_errors = 0;
  snapshot_record_t last_seen = '0;

  always @(negedge eth_clk)
    if (eth_rst) last_seen = '0;
    else begin
      if (!frozen && record !== last_seen && freezes > 0) held_errors++;
      if (freezes == 0 && record !== '0) held_errors++;
      if (frozen) last_seen = record;
    end

  // ----------------------------------------------------------- sequence

  task automatic wait_freeze();
    int count = freezes;
    while (freezes == count) @(negedge clk);
  endtask

  // Fill the store, stop it by a switch or a trigger with D turns, and check
  // the record and the words.
  task automatic freeze_and_check(input string what, input bit by_switch, input int turns,
                                  input bit everything = 1);
    wait_words(64 * 17 - 64 * turns + $urandom_range(0, 63));
    if (by_switch) begin
      send(1, 0, 0, turns);
      check(state === SNAPSHOT_ARMED, $sformatf("%s: armed on the clock after the strobe", what));
      wait_words($urandom_range(10, 200));
      schedule_switch();
      wait_switch();
    end else begin
      send(0, 1, 0, turns);
      check(state === SNAPSHOT_STOPPING, $sformatf("%s: stopping on the clock after the strobe", what));
    end
    wait_freeze();
    inspect(what, everything);
  endtask

  task automatic arm_and_switch(input int turns);
    wait_words(64 * 17);
    send(1, 0, 0, turns);
    schedule_switch();
    wait_switch();
  endtask

  int stop_turns [4] = '{0, 1, 8, 16};

  initial begin
    int first_event;

    $display("configuration");
    for (int a = 0; a < DEPTH; a++) known[a] = 0;
    #100_000;
    eth_reset_source = 1'b0;
    dsp_reset_source = 1'b0;
    @(negedge rst);
    repeat (10) @(negedge eth_clk);
    check(state === SNAPSHOT_RUNNING, $sformatf("configuration: state RUNNING, read %0d", state));
    check(frozen === 1'b0 && record === '0, "configuration: not frozen and the record at zero");
    expect_refused("configuration: reads while running");

    $display("fill");
    streaming = 1;
    lock_after = 150;
    wait_words(300 + DEPTH);
    expect_refused("reads while running");

    foreach (stop_turns[k]) begin
      automatic string what = $sformatf("switch, D = %0d", stop_turns[k]);
      $display("%s", what);
      freeze_and_check(what, 1, stop_turns[k]);
      resume(what);
      expect_refused($sformatf("%s: reads after the resume", what));
      what = $sformatf("trigger, D = %0d", stop_turns[k]);
      $display("%s", what);
      freeze_and_check(what, 0, stop_turns[k]);
      resume(what);
    end

    $display("trigger while armed");
    wait_words(64 * 20);
    send(1, 0, 0, 3);
    wait_words(100);
    send(0, 1, 0, 2);
    check(state === SNAPSHOT_STOPPING, "trigger while armed: stopping on the clock after the strobe");
    wait_freeze();
    inspect("trigger while armed", 0);
    check(record.trigger == 2'd2 && record.turns == 5'd2, "trigger while armed: the trigger's event and D");
    resume("trigger while armed");

    // The word on the trigger's own clock is never its event word, so a
    // trigger on a turn start's clock stops D turns after the next one.
    $display("trigger on a turn start's clock");
    wait_words(64 * 17);
    hold_for_turn_start = 1;
    send(0, 1, 0, 2);
    first_event = int'(harmonic.turn_count);
    wait_freeze();
    inspect("trigger on a turn start's clock", 0);
    check(record.trigger == 2'd2 && record.event_turn == 16'(first_event + 1),
          $sformatf("trigger on a turn start's clock: event turn %0d is the next turn start", first_event + 1));
    resume("trigger on a turn start's clock");

    // A resume sent before the eth_tx side has seen the hold is kept.
    $display("resume before the window opens");
    wait_words(64 * 17);
    send(0, 1, 0, 1);
    wait_freeze();
    // Stop the eth_tx clock until the resume is sent: at most one eth_tx edge
    // has passed since the freeze, and the window needs three.
    eth_paused = 1;
    @(negedge clk);
    send(0, 0, 1, 0);
    check(frozen === 1'b0, "resume before the window opens: sent while the window was still closed");
    eth_paused = 0;
    wait_frozen(1, "resume before the window opens: the window opens", 400);
    wait_frozen(0, "resume before the window opens: and closes again", 400);
    wait_state(SNAPSHOT_RUNNING, "resume before the window opens: running", 2000);
    expect_refused("resume before the window opens: reads refused after it");

    $display("trigger on the clock of the switch's event word");
    arm_and_switch(4);
    trigger_meets_event = 1;
    send(0, 1, 0, 9);
    wait_freeze();
    inspect("trigger on the event word's clock", 0);
    check(record.trigger == 2'd1 && record.turns == 5'd4,
          "trigger on the event word's clock: stops for the switch with the arm's D");
    resume("trigger on the event word's clock");

    // A trigger strobe after the event word finds the store stopping, or
    // frozen with D = 0, and changes nothing.
    for (int turns = 0; turns <= 5; turns += 5) begin
      automatic string what = $sformatf("trigger strobe on the clock after the event word, D = %0d", turns);
      $display("%s", what);
      arm_and_switch(turns);
      wait_label(0);
      wait_words(1);
      send(0, 1, 0, 9);
      if (turns > 0) wait_freeze();
      inspect(what, 0);
      check(record.trigger == 2'd1 && record.turns == 5'(turns), $sformatf("%s: the switch is kept", what));
      resume(what);
    end

    $display("switch while stopping");
    wait_words(64 * 17);
    send(0, 1, 0, 6);
    wait_words(64 * 2);
    schedule_switch();
    wait_switch();
    wait_freeze();
    inspect("switch while stopping", 0);
    check(record.trigger == 2'd2, "switch while stopping: the trigger is kept");

    $display("switch while frozen");
    schedule_switch();
    wait_switch();
    wait_words(64 * 3);
    check(state === SNAPSHOT_FROZEN && frozen === 1'b1, "switch while frozen: still frozen");
    check_record("switch while frozen");
    read_all("switch while frozen");
    resume("switch while frozen");

    $display("second switch while stopping for a switch");
    arm_and_switch(10);
    first_event = int'(harmonic.switch_turn);
    wait_words(64 * 3);
    schedule_switch();
    wait_switch();
    wait_freeze();
    inspect("second switch while stopping", 0);
    check(record.trigger == 2'd1 && record.event_turn == 16'(first_event),
          $sformatf("second switch while stopping: the first switch (turn %0d) is kept", first_event));
    resume("second switch while stopping");

    $display("arm between the switch and its event word");
    wait_words(64 * 17);
    schedule_switch(10);
    wait_switch();
    send(1, 0, 0, 2);
    wait_label(0);
    wait_words(64 * 2);
    check(state === SNAPSHOT_ARMED, "arm between the switch and its event word: still armed after that event");
    wait_words(64 * 14);
    schedule_switch();
    wait_switch();
    wait_freeze();
    inspect("arm between the switch and its event word", 0);
    resume("arm between the switch and its event word");

    $display("dsp reset while armed");
    wait_words(64 * 2);
    send(1, 0, 0, 1);
    wait_words(30);
    dsp_reset(1000);
    check(state_at_reset === SNAPSHOT_ARMED, "dsp reset while armed: armed when the reset came");
    wait_state(SNAPSHOT_RUNNING, "dsp reset while armed: running", 10);
    relock();
    schedule_switch();
    wait_switch();
    wait_words(64 * 3);
    check(state === SNAPSHOT_RUNNING && frozen === 1'b0,
          "dsp reset while armed: the switch after the reset finds nothing armed");

    $display("dsp reset while stopping");
    send(0, 1, 0, 16);
    wait_words(64 * 2);
    dsp_reset(700);
    check(state_at_reset === SNAPSHOT_STOPPING, "dsp reset while stopping: stopping when the reset came");
    wait_state(SNAPSHOT_RUNNING, "dsp reset while stopping: running", 10);
    relock();
    wait_words(64 * 17);
    check(state === SNAPSHOT_RUNNING && frozen === 1'b0, "dsp reset while stopping: no freeze");

    // the labels restart after the reset
    $display("freeze after a dsp reset");
    freeze_and_check("freeze after a dsp reset", 1, 3);

    $display("dsp reset while frozen, with reads in flight");
    fork
      read_all("dsp reset while frozen");
      begin
        #($urandom_range(100_000, 300_000));
        dsp_reset(2000);
        check(state_at_reset === SNAPSHOT_FROZEN, "dsp reset while frozen: frozen when the reset came");
        check(frozen === 1'b1 && state === SNAPSHOT_FROZEN, "dsp reset while frozen: still frozen after it");
      end
    join
    check_record("after the dsp reset while frozen");
    relock();

    $display("eth_tx reset while frozen, with reads in flight");
    clear_counts();
    queue_random(400);
    fork
      drain();
      begin
        if (late_eth_reset) wait (queued.size() == 0 && outstanding.size() == 0);
        else #($urandom_range(300_000, 600_000));
        eth_reset_source = 1'b1;
        repeat (2) @(negedge eth_clk);
        check(frozen === 1'b0 && record === '0, "eth_tx reset: status outputs clear in the reset");
        #200_000;
        eth_reset_source = 1'b0;
        @(negedge eth_rst);
      end
    join
    $display("  %0d dropped in flight, %0d refused in reset", dropped, refused);
    check_answers("eth_tx reset", 400 - dropped - refused);
    check(refused > 0 && dropped > 0, "eth_tx reset: requests were made in reset and in flight");
    wait_frozen(1, "after the eth_tx reset");
    repeat (3) @(negedge eth_clk);
    check_record("after the eth_tx reset");

    $display("first clock after an eth_tx reset");
    eth_reset_source = 1'b1;
    #50_000;
    eth_reset_source = 1'b0;
    @(negedge eth_rst);
    clear_counts();
    queue_read(4, 567);
    drain();
    check_answers("first read after an eth_tx reset", 1);
    check(data_answers == 1, "first read after an eth_tx reset answered with data");

    $display("first clock after a dsp reset");
    dsp_reset(100);
    clear_counts();
    queue_read(6, 432);
    drain();
    check_answers("first read after a dsp reset", 1);
    check(data_answers == 1, "first read after a dsp reset answered with data");
    read_all("after both resets");
    relock();

    $display("dsp reset while releasing");
    request_next = '{arm: 1'b0, trigger: 1'b0, resume: 1'b1, turns: 5'd0};
    request_pending = 1;
    while (state !== SNAPSHOT_RELEASING) @(negedge clk);
    dsp_reset(300, 0);
    check(state_at_reset === SNAPSHOT_RELEASING, "dsp reset while releasing: releasing when the reset came");
    wait_frozen(0, "dsp reset while releasing: window closed", 400);
    wait_state(SNAPSHOT_RUNNING, "dsp reset while releasing: running", 400);
    expect_refused("dsp reset while releasing: reads refused");
    relock();
    freeze_and_check("freeze after a reset while releasing", 0, 2);

    // A short dsp reset that leaves the grid locked and its labels
    // continuous must still restart the label count.
    $display("labels after a dsp reset that keeps the lock");
    resume("freeze after a reset while releasing");
    wait_words(64 * 17);
    keep_lock = 1;
    dsp_reset(0);
    keep_lock = 0;
    wait_words(64 * 3);
    send(0, 1, 0, 1);
    wait_freeze();
    inspect("labels after a dsp reset that keeps the lock", 0);
    check(record.labelled < 11'(DEPTH), "labels after a dsp reset that keeps the lock: the count restarted");

    // A relabel that lands on a turn start makes it the stop word, so the
    // newest stored word is not the last of its turn.
    $display("relabel onto the stop word");
    resume("labels after a dsp reset that keeps the lock");
    wait_words(64 * 17);
    wait_label(2);
    send(0, 1, 0, 1);
    wait (event_known);
    wait_label(20 + $urandom_range(0, 30));
    jump_to = 0;
    wait_freeze();
    inspect("relabel onto the stop word", 0);
    check(record.first_index % 64 != 0, "relabel onto the stop word: first_index inside a turn");
    resume("relabel onto the stop word");
    freeze_and_check("switch after the relabel", 1, 2, 0);

    // Reads on every eth_tx clock across the resume and the next freeze, with
    // a word on every dsp clock, at twelve phases of the two clocks.
    $display("resumes with reads in flight and a word on every clock");
    for (int round = 0; round < 12; round++) begin
      clear_counts();
      queue_random(60);
      repeat (10) @(negedge eth_clk);
      #($urandom_range(200, 12500));
      period = 10;
      send(0, 0, 1, 0);
      drain();
      check_answers($sformatf("reads across resume %0d", round), 60);
      check(data_answers > 0 && error_answers > 0,
            $sformatf("reads across resume %0d: both kinds answered", round));
      period = GRID;
      wait_state(SNAPSHOT_RUNNING, $sformatf("resume %0d", round), 2000);
      wait_words(64 * 2);
      wait_label(2);
      send(0, 1, 0, 0);
      wait_label(56);
      period = 10;
      clear_counts();
      queue_random(eth_half > 10000 ? 100 : 300);
      drain();
      period = GRID;
      check_answers($sformatf("reads across freeze %0d", round), eth_half > 10000 ? 100 : 300);
      check(data_answers > 0 && error_answers > 0,
            $sformatf("reads across freeze %0d: both kinds answered", round));
      inspect($sformatf("freeze %0d with a word on every clock", round), round == 11);
    end

    check(window_writes == 0, $sformatf("no word written while the read window is open (%0d)", window_writes));
    check(close_accesses == 0, $sformatf("no block read within %0d ps of a write (%0d)", SPACING, close_accesses));
    begin
      automatic int count = reads_while_writing();
      check(count == 0, $sformatf("no block read while the state port shows a writing state (%0d of %0d reads)",
                                  count, block_read_times.size()));
    end
    check(record_changes == 0, $sformatf("record unchanged while the read window is open (%0d)", record_changes));
    check(copy_changes == 0, $sformatf("record copy unchanged while frozen (%0d)", copy_changes));
    check(held_errors == 0, $sformatf("record copy zero before the first freeze and held while closed (%0d)",
                                      held_errors));
    check(state_errors == 0, $sformatf("state as the specification gives it on every dsp clock (%0d)",
                                       state_errors));
    check(words_while_frozen > 0, "words were presented while frozen");
    $display("  %0d freezes", freezes);

    $display("snapshot: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up well after the sequence should have ended.
  initial begin
    #(64'd40_000_000_000);
    $display("FAIL: time-out");
    $display("snapshot: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
