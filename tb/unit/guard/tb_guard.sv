// Guard testbench
`timescale 1ps/1ps

module tb_guard;

  import otfb_pkg::*;

  localparam logic [13:0] MID_SCALE = 14'd8192;

  localparam int FAULT_REFERENCE = 0;
  localparam int FAULT_PLL       = 1;
  localparam int FAULT_HEARTBEAT = 2;
  localparam int FAULT_LINK      = 3;
  localparam int FAULT_TAG       = 4;
  localparam int FAULT_ADC       = 5;
  localparam int FAULT_ADC_CLOCK = 6;
  localparam int FAULT_HOST      = 7;
  localparam int FAULT_HARMONIC  = 8;

  // limits, ps
  localparam longint REFERENCE_LIMIT = 1_000_000;
  localparam longint WORD_LIMIT      = 4_000_000;
  localparam longint WORD_MINIMUM    = 2_000_000;
  localparam longint HEARTBEAT_LIMIT = 1_000_000;
  localparam longint MIDSCALE_LIMIT  = 500_000;
  localparam longint STABLE_MINIMUM  = 100_000_000;
  localparam longint STABLE_MAXIMUM  = 140_000_000;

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

  // board clocks
  bit reference_on = 1;
  bit adc_on       = 1;
  bit link_on      = 1;
  bit eth_rx_on    = 1;

  logic reference_clk = 1'b0;
  logic adc_sclk      = 1'b0;
  logic link_clk      = 1'b0;
  logic eth_rx_clk    = 1'b0;

  longint last_reference_edge = 0;

  always #12500 if (reference_on) reference_clk = !reference_clk;
  always #12500 if (adc_on)       adc_sclk      = !adc_sclk;
  always #5000  if (link_on)      link_clk      = !link_clk;
  always #4000  if (eth_rx_on)    eth_rx_clk    = !eth_rx_clk;

  always @(posedge reference_clk) last_reference_edge = $time;

  // clocks and resets
  logic dsp_clk, guard_clk, eth_tx_clk, eth_tx_clk90, dsp_pll_lock;
  logic adc_rst, dsp_rst, link_rst, eth_rx_rst, eth_tx_rst, guard_rst;
  logic reference_marker, reference_toggle, dsp_heartbeat;
  logic adc_clock_toggle, link_clock_toggle, eth_rx_clock_toggle;
  logic select_pll, dsp_hold, adc_clock_lost, link_clock_lost, eth_rx_clock_lost;
  logic dsp_reset_request = 1'b0;

  // derive the reference strobe as the ADC crossing does
  logic marker_fall, marker_sync, marker_last, reference_strobe;

  always_ff @(negedge dsp_clk) marker_fall <= reference_marker;

  always_ff @(posedge dsp_clk) begin
    marker_sync <= marker_fall;
    marker_last <= marker_sync;
  end

  assign reference_strobe = marker_sync && !marker_last;

  clock_reset clocks (
    .reference_clk, .adc_sclk, .link_clk, .eth_rx_clk,
    .select_pll, .dsp_hold, .dsp_reset_request, .reference_strobe,
    .adc_clock_lost, .adc_reset_request(1'b0),
    .link_clock_lost, .link_reset_request(1'b0), .eth_rx_clock_lost,
    .dsp_clk, .guard_clk, .eth_tx_clk, .eth_tx_clk90, .dsp_pll_lock,
    .adc_rst, .dsp_rst, .link_rst, .eth_rx_rst, .eth_tx_rst, .guard_rst,
    .reference_marker, .reference_toggle, .dsp_heartbeat,
    .adc_clock_toggle, .link_clock_toggle, .eth_rx_clock_toggle);

  // monitored sources
  logic        word_toggle      = 1'b0;
  logic        tag_fault        = 1'b0;
  logic        adc_fault        = 1'b0;
  logic        harmonic_fault   = 1'b0;
  logic        bench_host_trip  = 1'b0;
  logic        bench_clear      = 1'b0;
  logic [15:0] bench_clear_count = '0;
  bit          words_on         = 1;
  longint      last_word        = 0;

  initial forever begin
    #1_000_000;
    if (words_on) begin
      word_toggle = !word_toggle;
      last_word   = $time;
    end
  end

  // host controls from the bench or from the register file
  logic        register_host_trip;
  logic        register_clear;
  logic [15:0] register_clear_count;
  logic        host_trip;
  logic        trip_clear;
  logic [15:0] trip_clear_count;

  assign host_trip        = bench_host_trip || register_host_trip;
  assign trip_clear       = bench_clear || register_clear;
  assign trip_clear_count = register_clear ? register_clear_count : bench_clear_count;

  // device under test
  logic        trip_clear_refused;
  logic        rf_off;
  logic        trip;
  logic        clock_stable;
  logic [8:0]  fault_present;
  logic [8:0]  fault_latched;
  logic [15:0] trip_count;

  guard dut (
    .clk(guard_clk), .rst(guard_rst),
    .reference_toggle, .dsp_pll_lock, .dsp_heartbeat, .word_toggle, .tag_fault, .adc_fault,
    .harmonic_fault,
    .adc_clock_toggle, .link_clock_toggle, .eth_rx_clock_toggle,
    .host_trip, .trip_clear, .trip_clear_count, .trip_clear_refused,
    .rf_off, .trip, .select_pll, .dsp_hold, .adc_clock_lost, .link_clock_lost,
    .eth_rx_clock_lost, .clock_stable, .fault_present, .fault_latched, .trip_count);

  // DAC interface fed with fixed codes
  logic        dac_valid [8];
  logic [13:0] dac_code  [8];
  logic [13:0] bus_data  [4];
  logic        bus_clk   [4];
  logic        bus_select[4];
  logic        valid_phase = 1'b0;

  always @(posedge dsp_clk) valid_phase <= !valid_phase;

  always_comb
    for (int c = 0; c < 8; c++) begin
      dac_valid[c] = valid_phase;
      dac_code[c]  = 14'h1000 + 14'(c);
    end

  dac_interface dac (
    .clk(dsp_clk), .rst(dsp_rst), .trip, .dac_valid, .dac_code,
    .bus_data, .bus_clk, .bus_select);

  // register file, with its guard port on the guard and requests from the bench
  logic            request_valid   = 1'b0;
  logic            request_ready;
  logic            request_write   = 1'b0;
  logic [15:0]     request_address = '0;
  logic [31:0]     request_data    = '0;
  logic            response_valid;
  logic [2:0]      response_status;
  logic [31:0]     response_data;
  timing_config_t  timing_config;
  channel_config_t channel_config [CHANNELS];
  logic            register_dsp_reset_request;
  logic            register_adc_reset_request;
  logic            register_link_reset_request;
  logic [7:0]      guard_status;

  assign guard_status = {eth_rx_clock_lost, link_clock_lost, adc_clock_lost, clock_stable,
                         dsp_hold, select_pll, trip, trip};

  register_file registers (
    .eth_tx_clk, .eth_tx_rst,
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .dsp_clk, .dsp_rst, .timing_config, .harmonic_request(), .harmonic_status('0),
    .drives_tripped(1'b1), .snapshot_request(), .snapshot_state(SNAPSHOT_RUNNING), .channel_config,
    .response_config(), .response_request(), .response_result('0), .timing_status('0), .adc_status('0),
    .guard_clk, .guard_rst, .host_trip(register_host_trip),
    .dsp_reset_request(register_dsp_reset_request), .adc_reset_request(register_adc_reset_request),
    .link_reset_request(register_link_reset_request), .trip_clear(register_clear),
    .trip_clear_count(register_clear_count), .trip_clear_refused,
    .guard_status, .fault_present, .fault_latched, .trip_count);

  // The dsp domain must never run out of reset on the oscillator.
  always @(posedge dsp_clk)
    if (!dsp_rst && !select_pll) begin
      failed++;
      $display("FAIL at %0t ps: dsp domain out of reset while on the oscillator", $time);
    end

  // Every change of the select must come at least one guard clock after the
  // dsp reset was asserted, with the reset still held.
  localparam longint SELECT_LEAD = 10_000;

  longint dsp_reset_since = 0;
  longint select_lead_min = 1_000_000_000;
  int     select_changes  = 0;

  always @(posedge dsp_rst) dsp_reset_since = $time;

  always @(select_pll)
    if ($time > 0) begin
      select_changes++;
      if (dsp_rst !== 1'b1 || $time - dsp_reset_since < SELECT_LEAD) begin
        failed++;
        $display("FAIL at %0t ps: select moved to the %s %0d ps after the dsp reset was asserted (reset %b)",
                 $time, select_pll ? "PLL" : "oscillator", $time - dsp_reset_since, dsp_rst);
      end
      if (dsp_rst === 1'b1 && $time - dsp_reset_since < select_lead_min)
        select_lead_min = $time - dsp_reset_since;
    end

  // DAC clock activity
  int dac_clock_edges = 0;

  always @(posedge bus_clk[0]) dac_clock_edges++;

  // Time until RF-off (0), the dsp hold (1) or the reference fault (2) is
  // set, in ps, or -1 after the limit.
  function automatic logic probe(input int which);
    return which == 0 ? rf_off : which == 1 ? dsp_hold : fault_present[FAULT_REFERENCE];
  endfunction

  task automatic time_until(input longint limit, output longint elapsed, input int which);
    longint start = $time;
    elapsed = -1;
    while ($time - start <= limit) begin
      if (probe(which) === 1'b1) begin
        elapsed = $time - start;
        return;
      end
      #1000;
    end
  endtask

  task automatic midscale_at_pins(input longint limit, output longint elapsed);
    longint start = $time;
    elapsed = -1;
    while ($time - start <= limit) begin
      @(negedge bus_clk[0]);
      if (bus_data[0] == MID_SCALE && bus_data[3] == MID_SCALE) begin
        elapsed = $time - start;
        return;
      end
    end
  endtask

  // Request a trip clear on the guard clock and return whether it was refused.
  task automatic clear(input logic [15:0] count, output bit refused);
    @(negedge guard_clk);
    bench_clear       = 1'b1;
    bench_clear_count = count;
    #1;
    refused = trip_clear_refused;
    @(negedge guard_clk);
    bench_clear = 1'b0;
    @(negedge guard_clk);
  endtask

  task automatic expect_clear(input logic [15:0] count, input bit accepted, input string what);
    bit refused;
    clear(count, refused);
    check(refused != accepted, $sformatf("%s: clear %0d %s", what, count,
                                         accepted ? "accepted" : "refused"));
    if (accepted) check(!trip && !rf_off, $sformatf("%s: trip and RF-off released", what));
    else          check(trip && rf_off, $sformatf("%s: trip and RF-off held", what));
  endtask

  task automatic wait_us(input int us);
    repeat (us) #1_000_000;
  endtask

  // Apply a fault, check its detection, refusal, stale clear and clear.
  task automatic fault_cycle(input string name, input int bit_index, input longint detect_limit,
                             input bit is_level);
    longint      detected;
    longint      to_midscale;
    logic [15:0] count_before;

    count_before = trip_count;
    $display("fault %s", name);
    fork
      time_until(detect_limit + 100_000, detected, 0);
      midscale_at_pins(detect_limit + MIDSCALE_LIMIT + 100_000, to_midscale);
    join
    $display("  %s: RF-off after %0d ns, mid-scale at the DAC pins after %0d ns", name,
             detected / 1000, to_midscale / 1000);
    check(detected >= 0, $sformatf("%s: RF-off raised", name));
    check(fault_present[bit_index], $sformatf("%s: fault bit %0d present", name, bit_index));
    check(fault_latched[bit_index], $sformatf("%s: fault bit %0d latched", name, bit_index));
    check(trip_count == count_before + 16'd1, $sformatf("%s: trip count stepped once", name));
    check(to_midscale >= 0 && to_midscale <= detect_limit + MIDSCALE_LIMIT,
          $sformatf("%s: mid-scale at the pins within %0d ns", name,
                    (detect_limit + MIDSCALE_LIMIT) / 1000));
    if (is_level)
      check(to_midscale - detected <= MIDSCALE_LIMIT,
            $sformatf("%s: mid-scale within 500 ns of the fault", name));
    expect_clear(trip_count, 1'b0, {name, " present"});
  endtask

  task automatic fault_recovered(input string name, input longint settle);
    #(settle);
    check(fault_present == '0, $sformatf("%s: no fault present after recovery (%b)", name,
                                         fault_present));
    expect_clear(trip_count - 16'd1, 1'b0, {name, " stale count"});
    expect_clear(trip_count, 1'b1, {name, " current count"});
  endtask

  // Wait for the sequence to reach RUN, and return the time from a good
  // clock to the switch.
  task automatic wait_running(input longint good_since, input string what);
    longint switched;
    while (!select_pll) #1000;
    switched = $time;
    while (dsp_hold) #1000;
    $display("  %s: switched to the PLL %0d ns after the clock became good, released %0d ns later",
             what, (switched - good_since) / 1000, ($time - switched) / 1000);
    check(switched - good_since >= STABLE_MINIMUM,
          $sformatf("%s: switch after at least 100 us of stable clock", what));
    check(switched - good_since <= STABLE_MAXIMUM,
          $sformatf("%s: switch within 140 us of stable clock", what));
    while (dsp_rst) #1000;
  endtask

  // Run one host access. Inputs change and outputs are sampled on the falling
  // eth_tx edge, and an access that gets no answer ends with status 7.
  localparam logic [2:0]  HOST_OK              = 3'd0;
  localparam logic [2:0]  HOST_IN_RESET        = 3'd1;
  localparam logic [2:0]  HOST_NO_ANSWER       = 3'd7;
  localparam logic [15:0] GUARD_STATUS_ADDRESS = 16'h2000;
  localparam logic [15:0] TRIP_COUNT_ADDRESS   = 16'h2003;
  localparam logic [15:0] TRIP_CLEAR_ADDRESS   = 16'h2004;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read, input bit now = 1'b0);
    int clocks = 0;
    if (!now) @(negedge eth_tx_clk);
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    while (!request_ready && clocks < 1000) begin
      @(negedge eth_tx_clk);
      clocks++;
    end
    @(negedge eth_tx_clk);
    request_valid = 1'b0;
    while (!response_valid && clocks < 1000) begin
      @(negedge eth_tx_clk);
      clocks++;
    end
    status = response_valid ? response_status : HOST_NO_ANSWER;
    read   = response_data;
  endtask

  // Read the guard block back to back while traffic_on is set.
  bit traffic_on       = 0;
  bit traffic_busy     = 0;
  int traffic_ok       = 0;
  int traffic_in_reset = 0;
  int traffic_other    = 0;

  task automatic traffic();
    logic [2:0]  status;
    logic [31:0] read;
    int          k = 0;
    traffic_busy = 1;
    while (traffic_on) begin
      access(1'b0, k % 2 == 0 ? GUARD_STATUS_ADDRESS : TRIP_COUNT_ADDRESS, '0, status, read);
      if (status == HOST_OK)            traffic_ok++;
      else if (status == HOST_IN_RESET) traffic_in_reset++;
      else                              traffic_other++;
      k++;
    end
    traffic_busy = 0;
  endtask

  initial begin
    real    offset;
    longint detected;
    longint to_midscale;
    longint lock_time;
    int     edges;

    offset = 0.0;
    if ($value$plusargs("offset=%f", offset)) ;
    #1 clocks.oscillator.frequency_offset = offset;
    $display("guard: internal oscillator offset %0.2f", offset);

    // power-on state
    #200_000;
    check(rf_off && trip, "power-on: RF-off and trip set");
    check(dsp_hold && !select_pll, "power-on: dsp held on the oscillator");
    check(dsp_rst, "power-on: dsp domain in reset");
    #2_000_000;
    check(bus_data[0] == MID_SCALE && bus_data[3] == MID_SCALE, "power-on: mid-scale at the pins");
    check(dac_clock_edges > 50, "power-on: DAC clocks run on the oscillator");

    // startup sequence
    $display("startup");
    while (!dsp_pll_lock) #1000;
    lock_time = $time;
    wait_running(lock_time, "startup");
    wait_us(5);
    $display("  faults present after startup: %b", fault_present);
    check(fault_present == '0, "startup: no fault once running");
    expect_clear(trip_count, 1'b1, "startup");
    wait_us(2);
    check(bus_data[0] == 14'h1000 || bus_data[0] == 14'h1001, "running: codes reach the pins");
    edges = 0;
    repeat (8) begin
      @(negedge bus_clk[0]);
      edges += int'(bus_select[0]);
    end
    check(edges == 4, "running: select alternates");

    // level faults
    tag_fault = 1'b1;
    fault_cycle("tag", FAULT_TAG, 200_000, 1'b1);
    tag_fault = 1'b0;
    fault_recovered("tag", 1_000_000);

    adc_fault = 1'b1;
    fault_cycle("adc", FAULT_ADC, 200_000, 1'b1);
    adc_fault = 1'b0;
    fault_recovered("adc", 1_000_000);

    harmonic_fault = 1'b1;
    fault_cycle("harmonic", FAULT_HARMONIC, 200_000, 1'b1);
    begin
      logic [2:0]  status;
      logic [31:0] read;
      access(1'b0, 16'h2001, '0, status, read);
      check(status == HOST_OK && read == 32'h0000_0100,
            $sformatf("harmonic: FAULT_PRESENT reads %h through the register file", read));
      access(1'b0, 16'h2002, '0, status, read);
      check(status == HOST_OK && read == 32'h0000_0100,
            $sformatf("harmonic: FAULT_LATCHED reads %h through the register file", read));
    end
    harmonic_fault = 1'b0;
    fault_recovered("harmonic", 1_000_000);

    @(negedge guard_clk) bench_host_trip = 1'b1;
    fault_cycle("host", FAULT_HOST, 200_000, 1'b1);
    @(negedge guard_clk) bench_host_trip = 1'b0;
    fault_recovered("host", 1_000_000);

    // link words: one lost word is tolerated, a stop is not
    $display("link words");
    @(posedge word_toggle or negedge word_toggle);
    words_on = 0;
    #1_500_000;
    words_on = 1;
    #2_000_000;
    check(fault_present == '0 && !trip, "link: one missing word is tolerated");
    @(posedge word_toggle or negedge word_toggle);
    words_on = 0;
    fault_cycle("link", FAULT_LINK, WORD_LIMIT, 1'b0);
    check($time - last_word >= WORD_MINIMUM, "link: stop declared after more than 2 us");
    words_on = 1;
    fault_recovered("link", 3_000_000);

    // heartbeat
    dsp_reset_request = 1'b1;
    fault_cycle("heartbeat", FAULT_HEARTBEAT, HEARTBEAT_LIMIT, 1'b0);
    dsp_reset_request = 1'b0;
    fault_recovered("heartbeat", 2_000_000);

    // ADC clock
    adc_on = 0;
    fault_cycle("adc clock", FAULT_ADC_CLOCK, 500_000, 1'b0);
    check(adc_clock_lost && adc_rst, "adc clock: adc domain held in reset");
    adc_on = 1;
    #1_000_000;
    check(!adc_clock_lost && !adc_rst, "adc clock: adc domain out of reset after the clock returns");
    fault_recovered("adc clock", 100_000);

    // link and Ethernet receive clocks reset their domains without a trip
    $display("link and Ethernet receive clocks");
    link_on = 0;
    eth_rx_on = 0;
    #500_000;
    check(link_clock_lost && link_rst, "link clock: link domain held in reset");
    check(eth_rx_clock_lost && eth_rx_rst, "eth_rx clock: eth_rx domain held in reset");
    check(!trip, "link and eth_rx clocks: no trip");
    link_on = 1;
    eth_rx_on = 1;
    #500_000;
    check(!link_rst && !eth_rx_rst, "link and eth_rx clocks: domains out of reset again");

    // reference loss and return
    $display("reference loss");
    reference_on = 0;
    #1;
    begin
      longint stopped = $time;
      fork
        time_until(REFERENCE_LIMIT + 100_000, detected, 2);
        midscale_at_pins(REFERENCE_LIMIT + MIDSCALE_LIMIT + 1_000_000, to_midscale);
      join
      $display("  reference: loss declared %0d ns after the last edge, mid-scale at the pins after %0d ns",
               ($time - last_reference_edge) / 1000, to_midscale / 1000);
      check(detected >= 0 && stopped + detected - last_reference_edge <= REFERENCE_LIMIT,
            "reference: loss declared within 1 us of the last edge");
      check(trip && rf_off && dsp_hold, "reference: trip, RF-off and dsp hold");
      check(to_midscale >= 0, "reference: mid-scale reaches the pins");
      while (select_pll) #1000;
      check(dsp_rst, "reference: dsp reset asserted before the switch to the oscillator");
      edges = dac_clock_edges;
      #10_000_000;
      check(dac_clock_edges - edges > 500, "reference: DAC clocks keep running on the oscillator");
      check(bus_data[0] == MID_SCALE && bus_data[2] == MID_SCALE, "reference: pins at mid-scale");
      expect_clear(trip_count, 1'b0, "reference absent");
      #90_000_000;
      reference_on = 1;
      while (!dsp_pll_lock) #1000;
      lock_time = $time;
      check(dsp_hold && !select_pll, "reference: still on the oscillator when the PLL locks again");
      wait_running(lock_time, "reference return");
      wait_us(5);
      fault_recovered("reference", 0);
      wait_us(2);
      check(bus_data[0] == 14'h1000 || bus_data[0] == 14'h1001, "reference: codes reach the pins again");
    end

    // short reference glitch restarts the 100 us wait
    $display("reference glitch during the stable wait");
    reference_on = 0;
    while (select_pll) #1000;
    #2_000_000;
    reference_on = 1;
    while (!dsp_pll_lock) #1000;
    #50_000_000;
    reference_on = 0;
    #2_000_000;
    reference_on = 1;
    while (!dsp_pll_lock) #1000;
    lock_time = $time;
    wait_running(lock_time, "glitch");
    wait_us(5);
    fault_recovered("glitch", 0);

    // guard reset alone while running, in the middle of host traffic
    $display("guard reset alone in mid-traffic");
    begin
      longint      forced;
      longint      switched;
      longint      released;
      logic [2:0]  status;
      logic [31:0] read;
      int          tries;

      check(select_pll && !dsp_rst && !trip, "guard reset: running and cleared before the reset");
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_us(3);
      @(posedge eth_tx_clk iff (request_valid && request_ready));
      #($urandom_range(1, 120) * 1000);
      forced = $time;
      force clocks.guard_reset_sync.chain = '1;
      #1000;
      check(guard_rst && dsp_hold && dsp_rst, "guard reset: dsp hold and dsp reset asserted at once");
      check(rf_off && trip, "guard reset: RF-off and trip set at once");
      check(select_pll, "guard reset: select still on the PLL 1 ns after the reset");
      while (select_pll && $time - forced < 1_000_000) #1000;
      switched = $time;
      $display("  guard reset: dsp reset asserted %0d ps and select on the oscillator %0d ns after the reset",
               dsp_reset_since - forced, (switched - forced) / 1000);
      check(!select_pll, "guard reset: select moved to the oscillator");
      check(dsp_reset_since >= forced && dsp_reset_since - forced <= 1000,
            "guard reset: dsp reset asserted within 1 ns of the guard reset");

      // Stop the traffic inside the reset, so the next access meets its end.
      traffic_on = 0;
      wait (!traffic_busy);
      $display("  guard reset: traffic answered %0d ok, %0d in reset, %0d otherwise",
               traffic_ok, traffic_in_reset, traffic_other);
      check(traffic_in_reset > 0, "guard reset: accesses during the reset answered in reset");
      check(traffic_other == 0, "guard reset: every access answered ok or in reset");
      check(bus_data[0] == MID_SCALE && bus_data[3] == MID_SCALE, "guard reset: pins at mid-scale");
      #(forced + 1_000_000 - $time);
      release clocks.guard_reset_sync.chain;
      released = $time;

      // Offer an access on the first eth_tx clock after the guard reset ends.
      @(negedge guard_rst);
      @(negedge eth_tx_clk);
      tries = 0;
      do begin
        access(1'b0, TRIP_COUNT_ADDRESS, '0, status, read, tries == 0);
        tries++;
      end while (status == HOST_IN_RESET && tries < 10);
      $display("  guard reset: first access after the reset answered %0d after %0d tries", status, tries);
      check(status == HOST_OK && tries <= 4,
            $sformatf("guard reset: first access gives status %0d after %0d tries", status, tries));
      check(read == 32'd0, $sformatf("guard reset: trip count reads %0d after the reset", read));

      // Return to the PLL with the dsp reset held.
      @(posedge select_pll);
      check(dsp_rst && dsp_hold, "guard reset: select back on the PLL with the dsp reset held");
      wait_running(released, "guard reset");
      wait_us(5);
      check(fault_present == '0, $sformatf("guard reset: no fault present after the restart (%b)",
                                           fault_present));
      access(1'b1, TRIP_CLEAR_ADDRESS, 32'(trip_count), status, read);
      check(status == HOST_OK && !trip && !rf_off, "guard reset: clear through the register file accepted");
    end
    $display("select: %0d changes, the dsp reset led each by at least %0d ns", select_changes,
             select_lead_min / 1000);

    $display("guard: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: time-out");
    $display("guard: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
