// Post-mortem store testbench
`timescale 1ps/1ps

// Random delays are at least 200 ps, never zero.
/* verilator lint_off ZERODLY */

module tb_postmortem;
  import otfb_pkg::*;

  localparam int     DEPTH    = 6144;
  localparam longint LATENCY  = 8;
  localparam longint DSP_HALF = 6250;
  localparam int     GRID     = 73;  // grid period, tenths of a dsp clock
  localparam longint SPACING  = 8000;  // least time between a block write and read, ps

  // eth_tx half period, ps, 4001 unless +eth_half= gives another
  longint eth_half = 4001;

  // +late_eth_reset moves the eth_tx reset after the reads, and
  // +quiet_outage makes no request during a reference loss, both bad inputs
  bit late_eth_reset = 0;
  bit quiet_outage = 0;

  initial begin
    void'($value$plusargs("eth_half=%d", eth_half));
    late_eth_reset = $test$plusargs("late_eth_reset");
    quiet_outage = $test$plusargs("quiet_outage");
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
  logic clk;
  logic eth_clk;

  // Either clock can stop, as its PLL does when the reference is lost. It
  // restarts on its own grid, so the edge numbers below still follow from
  // the time.
  bit dsp_running = 1;
  bit eth_running = 1;

  initial begin
    clk     = 1'b0;
    eth_clk = 1'b0;
    fork
      forever #(DSP_HALF) clk = dsp_running && ($time / DSP_HALF) % 2 == 1;
      forever #(eth_half) eth_clk = eth_running && ($time / eth_half) % 2 == 1;
    join
  end

  logic dsp_reset_source = 1'b1;
  logic eth_reset_source = 1'b1;
  logic rst;
  logic eth_rst;

  reset_sync dsp_reset (.clk, .async_reset(dsp_reset_source), .reset(rst));
  reset_sync eth_reset (.clk(eth_clk), .async_reset(eth_reset_source), .reset(eth_rst));

  // Edge numbers follow from the time, so no process races a counter.
  function automatic longint dsp_edges(input longint at);
    return at < DSP_HALF ? 0 : (at - DSP_HALF) / (2 * DSP_HALF) + 1;
  endfunction

  function automatic longint eth_edges(input longint at);
    return at < eth_half ? 0 : (at - eth_half) / (2 * eth_half) + 1;
  endfunction

  function automatic longint dsp_edge_time(input longint edge_number);
    return DSP_HALF + (edge_number - 1) * 2 * DSP_HALF;
  endfunction

  function automatic longint eth_edge_time(input longint edge_number);
    return eth_half + (edge_number - 1) * 2 * eth_half;
  endfunction

  // device under test
  timing_t        timing = '0;
  iq_t            comb_input [CHANNELS];
  history_index_t comb_index = '0;
  logic           trip = 1'b1;
  logic           read_enable = 1'b0;
  logic [2:0]     read_channel = '0;
  logic [12:0]    read_address = '0;
  logic           read_valid;
  logic           read_error;
  logic [35:0]    read_data;
  logic           frozen;
  logic [12:0]    frozen_pointer;
  history_index_t frozen_index;
  logic [12:0]    frozen_labelled;
  logic [6:0]     frozen_harmonic;
  logic [15:0]    frozen_turn;
  logic [15:0]    frozen_switch_turn;
  harmonic_status_t harmonic = '0;

  postmortem dut (.*);

  initial
    for (int c = 0; c < CHANNELS; c++) comb_input[c] = '{valid: 1'b0, i: '0, q: '0};

  // ------------------------------------------------------------ grid source

  typedef struct {
    int     number;
    int     index;
    bit     locked;
    int     turn;
    longint edge_number;
  } grid_word_t;

  grid_word_t presented [$];
  int         next_number = 0;
  int         grid_index  = 300;
  bit         grid_locked = 0;
  int         relabel_in  = -1;

  function automatic logic [35:0] word_of(input int number, input int channel);
    logic [17:0] i;
    logic [17:0] q;
    i = {3'(channel), 15'(number)};
    q = 18'((number * 40503 + channel * 9973) ^ 18'h2a5a5);
    return {i, q};
  endfunction

  // Present count grid words, one every period/10 dsp clocks on average.
  // The lock starts at word lock_at, and the labels jump two words later,
  // as words already in the resampler keep their old labels.
  task automatic stream(input int count, input int period = GRID, input int lock_at = -1);
    int phase = 0;
    int sent = 0;
    while (sent < count) begin
      @(negedge clk);
      phase += 10;
      if (phase >= period) begin
        logic [35:0] word;
        phase -= period;
        if (sent == lock_at) begin
          grid_locked = 1;
          relabel_in  = 2;
        end
        if (relabel_in == 0) grid_index = 61;
        if (relabel_in >= 0) relabel_in--;
        for (int c = 0; c < CHANNELS; c++) begin
          word = word_of(next_number, c);
          comb_input[c] = '{valid: 1'b1, i: word[35:18], q: word[17:0]};
        end
        comb_index    = 9'(grid_index);
        timing.locked = grid_locked;
        if (grid_index % 64 == 0) harmonic.turn_count = harmonic.turn_count + 16'd1;
        presented.push_back('{number: next_number, index: grid_index, locked: grid_locked,
                              turn: int'(harmonic.turn_count), edge_number: dsp_edges($time) + 1});
        next_number++;
        grid_index = (grid_index + 1) % 512;
        sent++;
      end else begin
        for (int c = 0; c < CHANNELS; c++) comb_input[c].valid = 1'b0;
      end
    end
    @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) comb_input[c].valid = 1'b0;
  endtask

  // --------------------------------------------------------- harmonic state

  // The harmonic and the switch turn change at random between dsp edges, and
  // a dsp reset clears them with the turn count, as it clears the timing
  // engine. Each change takes effect from the next edge.
  typedef struct {
    longint     edge_number;
    logic [6:0] harmonic;
    logic [15:0] switch_turn;
  } harmonic_change_t;

  harmonic_change_t harmonic_changes [$] = '{'{edge_number: 0, harmonic: '0, switch_turn: '0}};

  function automatic void log_harmonic();
    harmonic_changes.push_back('{edge_number: dsp_edges($time) + 1, harmonic: harmonic.harmonic,
                                 switch_turn: harmonic.switch_turn});
  endfunction

  initial forever begin
    #($urandom_range(1_000_000, 5_000_000));
    if (dsp_running && !dsp_reset_source) begin
      @(negedge clk);
      #($urandom_range(200, 6000));
      harmonic.harmonic    = 7'($urandom_range(1, 127));
      harmonic.switch_turn = 16'($urandom);
      log_harmonic();
    end
  end

  always @(posedge dsp_reset_source) begin
    harmonic = '0;
    log_harmonic();
  end

  function automatic harmonic_change_t harmonic_at(input longint edge_number);
    harmonic_change_t found = harmonic_changes[0];
    foreach (harmonic_changes[k])
      if (harmonic_changes[k].edge_number <= edge_number) found = harmonic_changes[k];
    return found;
  endfunction

  // ------------------------------------------------------------ host reads

  typedef struct {
    int     channel;
    int     address;
    longint edge_number;
  } request_t;

  typedef struct {
    request_t    request;
    logic        error;
    logic [35:0] data;
  } response_t;

  request_t  queued [$];
  request_t  outstanding [$];
  response_t answers [$];
  longint    data_reads [$];
  int        unexpected = 0;
  int        late = 0;
  int        refused = 0;
  int        dropped = 0;

  // Issue and collect reads on the falling edge of eth_clk. The answers are
  // checked later, once the expected contents are known.
  initial forever begin
    longint   now;
    request_t r;

    @(negedge eth_clk);
    now = eth_edges($time);

    if (read_valid) begin
      if (outstanding.size() == 0 || outstanding[0].edge_number + LATENCY - 1 != now) begin
        unexpected++;
        if (unexpected <= 5) $display("FAIL at %0t ps: response without a request", $time);
      end else begin
        r = outstanding.pop_front();
        answers.push_back('{request: r, error: read_error, data: read_data});
      end
    end
    while (outstanding.size() > 0 && outstanding[0].edge_number + LATENCY - 1 < now) begin
      void'(outstanding.pop_front());
      late++;
    end

    // a reset drops every request in flight and refuses the next one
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
        read_address  = 13'(r.address);
        r.edge_number = now + 1;
        if (eth_rst) refused++;
        else outstanding.push_back(r);
      end
    end
  end

  task automatic queue_read(input int channel, input int address);
    queued.push_back('{channel: channel, address: address, edge_number: 0});
  endtask

  task automatic queue_idle(input int clocks);
    repeat (clocks) queued.push_back('{channel: -1, address: 0, edge_number: 0});
  endtask

  task automatic queue_random(input int count);
    repeat (count) queue_read($urandom_range(0, 7), $urandom_range(0, DEPTH - 1));
  endtask

  task automatic drain();
    while (queued.size() > 0 || outstanding.size() > 0) @(negedge eth_clk);
    repeat (2) @(negedge eth_clk);
  endtask

  function automatic void clear_counts();
    answers.delete();
    unexpected = 0;
    late       = 0;
    refused    = 0;
    dropped    = 0;
  endfunction

  // ----------------------------------------------------------------- windows

  // A word is stored when it is presented on a dsp edge inside a write
  // window, and a read is answered with data when it is taken on an eth_tx
  // edge inside a read window.
  typedef struct {
    longint first;
    longint last;
  } window_t;

  localparam longint OPEN = 64'h7fff_ffff_ffff;

  typedef struct {
    longint e3;
    int     window;
  } release_t;

  window_t  write_windows [$];
  window_t  read_windows [$];
  release_t releases [$];

  function automatic bit inside_window(input window_t windows [$], input longint edge_number);
    foreach (windows[w])
      if (edge_number >= windows[w].first && edge_number <= windows[w].last) return 1;
    return 0;
  endfunction

  // The state changes on dsp edge e and the hold follows HOLD_LATE edges later.
  localparam longint HOLD_LATE = 1;

  // The hold rises on dsp edge e + HOLD_LATE. The eth_tx side opens its window
  // on its second edge after that and takes reads from the third.
  task automatic open_read_window(input longint e);
    read_windows.push_back('{first: eth_edges(dsp_edge_time(e + HOLD_LATE)) + 3, last: OPEN});
  endtask

  // The hold falls on dsp edge e3 + HOLD_LATE. The eth_tx window closes on its
  // second edge f2, which still takes a read. The acknowledge falls on the
  // first edge after f2 that is three edges after the last read taken, and the
  // dsp side writes from the fourth dsp edge after it.
  task automatic release_on(input longint e3);
    longint f2 = eth_edges(dsp_edge_time(e3 + HOLD_LATE)) + 2;
    read_windows[$].last = f2;
    write_windows.push_back('{first: OPEN, last: OPEN});
    releases.push_back('{e3: e3, window: write_windows.size() - 1});
  endtask

  function automatic longint first_write_edge(input longint e3);
    longint f2          = eth_edges(dsp_edge_time(e3 + HOLD_LATE)) + 2;
    longint acknowledge = f2 + 1;
    longint d1;
    foreach (data_reads[k])
      if (data_reads[k] <= f2 && data_reads[k] + 3 > acknowledge) acknowledge = data_reads[k] + 3;
    d1 = dsp_edges(eth_edge_time(acknowledge)) + 1;
    return d1 + 3;
  endfunction

  // Trip edges fall between a falling and the next rising dsp edge.
  longint trip_changed_at;

  task automatic raise_trip();
    longint e0;
    @(negedge clk);
    #($urandom_range(200, 6000));
    trip = 1'b1;
    trip_changed_at = $time;
    e0 = dsp_edges($time);
    write_windows[$].last = e0 + 2;
    open_read_window(e0 + 3);
    $display("  trip raised, last stored edge %0d", e0 + 2);
  endtask

  task automatic clear_trip();
    @(negedge clk);
    #($urandom_range(200, 6000));
    trip = 1'b0;
    trip_changed_at = $time;
    release_on(dsp_edges($time) + 3);
    $display("  trip cleared");
  endtask

  // ------------------------------------------------------------ expectation

  grid_word_t  accepted [$];
  logic [35:0] image [CHANNELS][DEPTH];
  bit          known [DEPTH];
  logic [35:0] readback [DEPTH];
  int          expected_pointer;
  int          expected_index;
  int          expected_labelled;
  int          expected_harmonic;
  int          expected_turn;
  int          expected_switch_turn;

  // Settle the start of every write window from the reads taken before it.
  task automatic expect_contents();
    int total;
    foreach (releases[r])
      write_windows[releases[r].window].first = first_write_edge(releases[r].e3);
    accepted.delete();
    foreach (presented[k])
      if (inside_window(write_windows, presented[k].edge_number)) accepted.push_back(presented[k]);
    total = accepted.size();
    for (int a = 0; a < DEPTH; a++) known[a] = 0;
    for (int k = (total > DEPTH ? total - DEPTH : 0); k < total; k++) begin
      known[k % DEPTH] = 1;
      for (int c = 0; c < CHANNELS; c++) image[c][k % DEPTH] = word_of(accepted[k].number, c);
    end
    expected_pointer  = total % DEPTH;
    expected_index    = total > 0 ? accepted[total-1].index : 0;
    expected_labelled = 0;
    for (int k = total - 1; k >= 0 && expected_labelled < DEPTH; k--) begin
      if (!accepted[k].locked) break;
      if (k < total - 1 && accepted[k+1].index != (accepted[k].index + 1) % 512) break;
      expected_labelled++;
    end
    expected_turn = 0;
    for (int k = total - 1; k >= 0; k--)
      if (accepted[k].index % 64 == 0) begin
        expected_turn = accepted[k].turn;
        break;
      end
    begin
      longint          last_writing = -1;
      harmonic_change_t state;
      foreach (write_windows[w])
        if (write_windows[w].first != OPEN && write_windows[w].first <= write_windows[w].last
            && write_windows[w].last > last_writing)
          last_writing = write_windows[w].last;
      state = harmonic_at(last_writing < 0 ? 0 : last_writing);
      expected_harmonic    = last_writing < 0 ? 0 : int'(state.harmonic);
      expected_switch_turn = last_writing < 0 ? 0 : int'(state.switch_turn);
    end
    $display("  %0d words stored in all, pointer %0d, newest index %0d, %0d labelled, H %0d, N %0d, S %0d",
             total, expected_pointer, expected_index, expected_labelled, expected_harmonic, expected_turn,
             expected_switch_turn);
  endtask

  // Check every answer against the read windows and the expected contents.
  // Words never written since configuration may hold anything.
  int data_answers;
  int error_answers;

  task automatic check_answers(input string what, input int count = -1);
    int wrong = 0;
    data_answers  = 0;
    error_answers = 0;
    foreach (answers[k]) begin
      request_t r = answers[k].request;
      bit       want_error = !inside_window(read_windows, r.edge_number) || r.address >= DEPTH;
      bit       good;
      if (want_error) good = answers[k].error && answers[k].data == '0;
      else if (!known[r.address]) good = !answers[k].error;
      else good = !answers[k].error && answers[k].data == image[r.channel][r.address];
      if (answers[k].error) error_answers++;
      else begin
        data_answers++;
        if (r.channel == 0) readback[r.address] = answers[k].data;
      end
      if (!good) begin
        wrong++;
        if (wrong <= 5)
          $display("FAIL: %s: channel %0d address %0d taken on eth_tx edge %0d read %h error %b, expected %s %h",
                   what, r.channel, r.address, r.edge_number, answers[k].data, answers[k].error,
                   want_error ? "error" : "data", image[r.channel][r.address]);
      end
    end
    $display("  %s: %0d answers, %0d with data, %0d with an error", what, answers.size(),
             data_answers, error_answers);
    check(wrong == 0, $sformatf("%s: every answer as expected (%0d wrong)", what, wrong));
    check(unexpected == 0 && late == 0,
          $sformatf("%s: every answer %0d clocks after its request (%0d unexpected, %0d missing)",
                    what, LATENCY, unexpected, late));
    if (count >= 0)
      check(answers.size() == count, $sformatf("%s: %0d answers, expected %0d", what, answers.size(), count));
  endtask

  // Read every word of every channel, in order of address, with random
  // idle clocks between some of the reads.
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

  // ----------------------------------------------------------------- checks

  task automatic check_record(input string what);
    check(frozen, $sformatf("%s: frozen", what));
    check(frozen_pointer == 13'(expected_pointer),
          $sformatf("%s: pointer %0d, expected %0d", what, frozen_pointer, expected_pointer));
    check(frozen_index == 9'(expected_index),
          $sformatf("%s: newest index %0d, expected %0d", what, frozen_index, expected_index));
    check(frozen_labelled == 13'(expected_labelled),
          $sformatf("%s: labelled %0d, expected %0d", what, frozen_labelled, expected_labelled));
    check(frozen_harmonic == 7'(expected_harmonic),
          $sformatf("%s: harmonic %0d, expected %0d", what, frozen_harmonic, expected_harmonic));
    check(frozen_turn == 16'(expected_turn),
          $sformatf("%s: turn count %0d, expected %0d", what, frozen_turn, expected_turn));
    check(frozen_switch_turn == 16'(expected_switch_turn),
          $sformatf("%s: switch turn %0d, expected %0d", what, frozen_switch_turn, expected_switch_turn));
  endtask

  // Find the turn starts from the record alone, as the host does, and
  // compare the labels with those that were presented.
  task automatic check_turn_starts(input string what);
    int total = accepted.size();
    int starts = 0;
    int wrong = 0;
    int oldest_start = -1;
    int wrong_turns = 0;
    for (int k = 0; k < frozen_labelled && k < total; k++) begin
      int address = (int'(frozen_pointer) - 1 - k + DEPTH) % DEPTH;
      int label   = (int'(frozen_index) - k + 512 * 16) % 512;
      if (label != accepted[total-1-k].index || address != (total - 1 - k) % DEPTH) wrong++;
      if (label % 64 == 0) begin
        if (16'(int'(frozen_turn) - starts) != 16'(accepted[total-1-k].turn)) wrong_turns++;
        starts++;
        oldest_start = address;
      end
    end
    $display("  %s: %0d turn starts among %0d labelled words, the oldest at address %0d",
             what, starts, frozen_labelled, oldest_start);
    check(wrong == 0 && frozen_labelled > 0,
          $sformatf("%s: labels derived from the record match the grid (%0d wrong)", what, wrong));
    check(wrong_turns == 0 && starts > 0,
          $sformatf("%s: turn counts N - k of the turn starts match the grid (%0d wrong)", what, wrong_turns));
  endtask

  task automatic wait_frozen(input bit state, input string what);
    int clocks = 0;
    while (frozen !== state && clocks < 40) begin
      @(negedge eth_clk);
      clocks++;
    end
    $display("  %s: frozen = %b after %0d eth_tx clocks", what, state, clocks);
    check(frozen === state, $sformatf("%s: frozen = %b", what, state));
  endtask

  // ------------------------------------------------------------- monitors

  // No word may be written while the eth_tx side may read, and no block may
  // be read within SPACING of a write.
  int     window_writes = 0;
  int     close_accesses = 0;
  logic [CHANNELS-1:0][3:0] group_reads;

  // gather the block selects of every group
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_reads
    for (genvar g = 0; g < 4; g++) begin : group_read
      assign group_reads[c][g] = dut.channel[c].store.group[g].select != '0;
    end
  end

  longint last_write = -OPEN;
  longint last_read = -OPEN;

  initial forever begin
    @(negedge clk);
    if (dut.write_strobe && dut.read_open) window_writes++;
    if (dut.write_strobe) begin
      last_write = $time + DSP_HALF;
      if (last_write - last_read < SPACING) close_accesses++;
    end
  end

  // The record must not change while the window is open, and the status
  // must not change while it shows frozen.
  int record_changes = 0;
  int status_changes = 0;

  initial begin
    logic [73:0] record;
    logic [74:0] status;
    logic [73:0] last_record;
    logic [74:0] last_status;
    last_record = '0;
    last_status = '0;
    forever begin
      @(negedge eth_clk);
      if (dut.write_strobe && dut.read_open) window_writes++;
      if (group_reads != '0) begin
        last_read = $time + eth_half;
        if (last_read - last_write < SPACING) close_accesses++;
      end
      record = {dut.pointer, dut.newest_index, dut.labelled, dut.harmonic_in_force, dut.newest_turn,
                dut.switch_turn};
      status = {frozen, frozen_pointer, frozen_index, frozen_labelled, frozen_harmonic, frozen_turn,
                frozen_switch_turn};
      if (dut.read_open && record !== last_record) record_changes++;
      if (frozen && last_status[74] && status !== last_status) status_changes++;
      last_record = record;
      last_status = status;
    end
  end

  // Record the edge of every read that reaches the blocks.
  initial forever begin
    @(negedge eth_clk);
    if (dut.request && !dut.request_error) data_reads.push_back(eth_edges($time));
  end

  // Lose the reference while the dsp domain is already in reset. The eth_tx
  // PLL loses its lock, so that domain is reset and its clock stops, and the
  // guard raises the trip. Requests made while the eth_tx reset is held must
  // get no answer, and the status must read zero. The dsp clock comes back
  // first (on the internal oscillator in the device), then the eth_tx clock,
  // and the eth_tx reset ends while the dsp reset is still held.
  task automatic lose_reference(input string what);
    #($urandom_range(20_000, 200_000));
    eth_reset_source = 1'b1;
    #($urandom_range(1_000, 20_000));
    eth_running = 1'b0;
    #($urandom_range(100_000, 900_000));
    trip = 1'b1;
    check(frozen === 1'b0, $sformatf("%s: status reads zero in the eth_tx reset", what));
    #3_000_000;
    dsp_running = 1'b1;
    #2_000_000;
    eth_running = 1'b1;
    clear_counts();
    if (!quiet_outage) queue_random(40);
    #($urandom_range(300_000, 600_000));
    eth_reset_source = 1'b0;
    @(negedge eth_rst);
    expect_contents();
    drain();
    $display("  %s: %0d requests refused in the eth_tx reset", what, refused);
    check(refused > 0, $sformatf("%s: requests were made in the eth_tx reset", what));
    check_answers($sformatf("%s: requests around the eth_tx reset", what),
                  quiet_outage ? 0 : 40 - refused - dropped);
    wait_frozen(1, what);
  endtask

  // ----------------------------------------------------------- sequence

  initial begin
    longint burst_edge;
    longint trip_cleared_at;
    int     start_number;

    // The dsp domain stays in reset after power-up until the reads are done.
    $display("power-up with the trip raised");
    write_windows.push_back('{first: OPEN, last: OPEN});
    read_windows.push_back('{first: 3, last: OPEN});
    #100_000;
    eth_reset_source = 1'b0;
    repeat (20) @(negedge eth_clk);
    check(frozen === 1'b1, "power-up: frozen while the dsp domain is in reset");
    expect_contents();
    clear_counts();
    queue_read(0, 0);
    queue_read(7, DEPTH - 1);
    drain();
    check_answers("power-up", 2);
    check(data_answers == 2, "power-up: reads answered with data while frozen");
    dsp_reset_source = 1'b0;
    @(negedge rst);

    $display("release and fill");
    clear_trip();
    wait_frozen(0, "release");
    clear_counts();
    queue_random(20);
    drain();
    check_answers("writing", 20);
    check(error_answers == 20, "writing: every read refused with an error");
    stream(150);
    stream(96 * 64 + 300 + $urandom_range(0, 63), GRID, 0);

    // Words on every clock and reads on every eth_tx clock around the trip
    // find the last stored word and the first read answered.
    $display("freeze mid-turn");
    clear_counts();
    queue_random(120);
    fork
      stream(80, 10);
      begin
        repeat (40) @(negedge clk);
        raise_trip();
      end
    join
    drain();
    wait_frozen(1, "freeze");
    expect_contents();
    check_answers("reads across the freeze", 120);
    check(data_answers > 0 && error_answers > 0, "reads across the freeze: both kinds answered");
    check_record("freeze");
    check_turn_starts("freeze");
    read_all("freeze");

    $display("out of range");
    clear_counts();
    queue_read(3, DEPTH);
    queue_read(5, 8191);
    queue_read(2, DEPTH - 1);
    drain();
    check_answers("out of range", 3);
    check(error_answers == 2, "out of range: addresses 6144 and up give an error");

    $display("dsp reset while frozen, with reads in flight");
    fork
      read_all("dsp reset while frozen");
      begin
        #($urandom_range(100_000, 300_000));
        dsp_reset_source = 1'b1;
        $display("  dsp reset asserted");
        #2_000_000;
        check(frozen === 1'b1, "dsp reset while frozen: still frozen in reset");
        dsp_reset_source = 1'b0;
        @(negedge rst);
        $display("  dsp reset released");
      end
    join
    check_record("after dsp reset");

    $display("eth_tx reset while frozen, with reads in flight");
    clear_counts();
    queue_random(400);
    fork
      drain();
      begin
        if (late_eth_reset) wait (queued.size() == 0 && outstanding.size() == 0);
        else #($urandom_range(300_000, 600_000));
        eth_reset_source = 1'b1;
        #200_000;
        eth_reset_source = 1'b0;
        @(negedge eth_rst);
      end
    join
    $display("  %0d dropped in flight, %0d refused in reset", dropped, refused);
    check_answers("eth_tx reset", 400 - dropped - refused);
    check(refused > 0 && dropped > 0, "eth_tx reset: requests were made in reset and in flight");
    wait_frozen(1, "after eth_tx reset");

    // one read in the first clock after each reset ends
    $display("first clock after an eth_tx reset");
    eth_reset_source = 1'b1;
    #50_000;
    eth_reset_source = 1'b0;
    @(negedge eth_rst);
    clear_counts();
    queue_read(4, 1234);
    drain();
    check_answers("first read after an eth_tx reset", 1);
    check(data_answers == 1, "first read after an eth_tx reset answered with data");
    check_record("after eth_tx reset");

    $display("first clock after a dsp reset");
    dsp_reset_source = 1'b1;
    #50_000;
    dsp_reset_source = 1'b0;
    @(negedge rst);
    clear_counts();
    queue_read(6, 4321);
    drain();
    check_answers("first read after a dsp reset", 1);
    check(data_answers == 1, "first read after a dsp reset answered with data");
    read_all("after both resets");

    // Reads on every eth_tx clock keep the acknowledge up as long as they
    // can, and a word on every clock finds the first word stored.
    $display("unfreeze with reads in flight and a word on every clock");
    clear_counts();
    queue_random(30);
    repeat (10) @(negedge eth_clk);
    clear_trip();
    trip_cleared_at = trip_changed_at;
    burst_edge = dsp_edges($time) + 1;
    stream(40, 10);
    drain();
    wait_frozen(0, "unfreeze");
    check_answers("reads across the release", 30);
    check(data_answers > 0 && error_answers > 0, "reads across the release: both kinds answered");
    clear_counts();
    queue_random(20);
    drain();
    check_answers("unfreeze", 20);
    check(error_answers == 20, "unfreeze: every read refused with an error");
    start_number = next_number;
    fork
      stream(1020);
      begin
        wait (next_number >= start_number + 1000);
        raise_trip();
      end
    join
    wait_frozen(1, "second freeze");
    expect_contents();
    check_record("second freeze");
    check_turn_starts("second freeze");
    read_all("second freeze");

    // Find the first word of the burst that was read back. Three dsp clocks
    // to leave FROZEN, five eth_tx clocks to close the window and let the
    // last read pass, and four dsp clocks to see it and write bound its delay.
    begin
      longint resume;
      longint resume_limit;
      bit     found [int];
      resume = -1;
      for (int a = 0; a < DEPTH; a++) found[int'(readback[a][32:18])] = 1;
      foreach (presented[k])
        if (presented[k].edge_number >= burst_edge && presented[k].edge_number < burst_edge + 40
            && found.exists(presented[k].number % 32768) && resume < 0)
          resume = dsp_edge_time(presented[k].edge_number) - trip_cleared_at;
      resume_limit = 7 * 2 * DSP_HALF + 5 * 2 * eth_half;
      $display("  unfreeze: first burst word read back was presented %0d ps after the trip clear",
               resume);
      check(resume > 0 && resume <= resume_limit,
            $sformatf("unfreeze: writing resumes within %0d ps of the trip clear", resume_limit));
    end

    // The record keeps the turn count of the newest stored turn start, even
    // when later words of the next turn are stored without theirs.
    $display("turn start lost in a freeze");
    clear_trip();
    wait_frozen(0, "release before a turn start");
    stream((60 - grid_index + 64) % 64 + 64);
    raise_trip();
    stream(10);
    wait_frozen(1, "freeze before a turn start");
    clear_trip();
    wait_frozen(0, "release after a turn start");
    stream(20);
    raise_trip();
    wait_frozen(1, "freeze after the lost turn start");
    expect_contents();
    check(accepted[accepted.size()-1].turn != expected_turn,
          "turn start lost in a freeze: the newest words belong to a turn whose start was not stored");
    check_record("turn start lost in a freeze");

    $display("dsp reset while writing");
    clear_trip();
    stream(200);
    fork
      stream(300);
      begin
        longint e;
        #($urandom_range(400_000, 900_000));
        @(negedge clk);
        #($urandom_range(200, 6000));
        dsp_reset_source = 1'b1;
        e = dsp_edges($time);
        write_windows[$].last = e;
        open_read_window(e + 1);
        $display("  dsp reset asserted, last stored edge %0d", e);
        repeat (8) @(negedge eth_clk);
        check(frozen === 1'b1, "dsp reset while writing: frozen in reset");
        #1_000_000;
        dsp_reset_source = 1'b0;
        @(negedge rst);
        release_on(dsp_edges($time) + 3);
        $display("  dsp reset released");
      end
    join
    start_number = next_number;
    fork
      stream(520);
      begin
        wait (next_number >= start_number + 500);
        raise_trip();
      end
    join
    wait_frozen(1, "freeze after the dsp reset");
    expect_contents();
    check_record("freeze after the dsp reset");
    read_all("freeze after the dsp reset");

    // The dsp PLL loses its lock first, which resets the dsp domain between
    // two edges and freezes the store. Its clock stops one edge later, with
    // the last word still on its way to the block.
    $display("reference loss while writing");
    clear_trip();
    stream(DEPTH + 400);
    fork
      stream(400, 10);
      begin
        longint e;
        repeat (100) @(negedge clk);
        #($urandom_range(200, 6000));
        dsp_reset_source = 1'b1;
        e = dsp_edges($time);
        write_windows[$].last = e;
        open_read_window(e + 1);
        $display("  dsp reset asserted, last stored edge %0d", e);
        @(posedge clk);
        #1000;
        dsp_running = 1'b0;
        lose_reference("reference loss while writing");
      end
    join
    fork
      read_all("after the reference loss, dsp still in reset");
      begin
        #($urandom_range(100_000, 2_000_000));
        dsp_reset_source = 1'b0;
        @(negedge rst);
        $display("  dsp reset released with the trip raised");
      end
    join
    check_record("after the reference loss");
    check_turn_starts("after the reference loss");

    // A second loss finds the store frozen and must leave it as it is.
    $display("reference loss while frozen");
    dsp_reset_source = 1'b1;
    #($urandom_range(1_000, 50_000));
    dsp_running = 1'b0;
    lose_reference("reference loss while frozen");
    dsp_reset_source = 1'b0;
    @(negedge rst);
    read_all("after the second reference loss");
    check_record("after the second reference loss");

    check(window_writes == 0, $sformatf("no word written while the read window is open (%0d)", window_writes));
    check(close_accesses == 0,
          $sformatf("no block read within %0d ps of a write (%0d)", SPACING, close_accesses));
    check(record_changes == 0, $sformatf("record unchanged while the read window is open (%0d)", record_changes));
    check(status_changes == 0, $sformatf("status unchanged while frozen (%0d)", status_changes));

    $display("postmortem: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up well after the sequence should have ended.
  initial begin
    #(64'd50_000_000_000);
    $display("FAIL: time-out");
    $display("postmortem: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
