// Register file testbench
`timescale 1ps/1ps

module tb_register_file;

  import otfb_pkg::*;

  localparam logic [2:0] HOST_OK          = 3'd0;
  localparam logic [2:0] HOST_IN_RESET    = 3'd1;
  localparam logic [2:0] HOST_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] HOST_REFUSED     = 3'd4;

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
  logic eth_tx_clk = 1'b0;
  logic dsp_clk    = 1'b0;
  logic guard_clk  = 1'b0;

  always #4000 eth_tx_clk = !eth_tx_clk;
  always #6250 dsp_clk    = !dsp_clk;
  always #8065 guard_clk  = !guard_clk;

  logic eth_tx_reset_source = 1'b1;
  logic dsp_reset_source    = 1'b1;
  logic guard_reset_source  = 1'b1;
  logic eth_tx_rst, dsp_rst, guard_rst;

  reset_sync eth_tx_reset_sync (.clk(eth_tx_clk), .async_reset(eth_tx_reset_source), .reset(eth_tx_rst));
  reset_sync dsp_reset_sync    (.clk(dsp_clk),    .async_reset(dsp_reset_source),    .reset(dsp_rst));
  reset_sync guard_reset_sync  (.clk(guard_clk),  .async_reset(guard_reset_source),  .reset(guard_rst));

  // device under test
  logic            request_valid = 1'b0;
  logic            request_ready;
  logic            request_write = 1'b0;
  logic [15:0]     request_address = '0;
  logic [31:0]     request_data = '0;
  logic            response_valid;
  logic [2:0]      response_status;
  logic [31:0]     response_data;
  timing_config_t  timing_config;
  harmonic_request_t harmonic_request;
  harmonic_status_t harmonic_status;
  logic            drives_tripped = 1'b1;
  snapshot_request_t snapshot_request;
  snapshot_state_t   snapshot_state = SNAPSHOT_RUNNING;
  response_config_t  response_config;
  response_request_t response_request;
  response_result_t  response_result;
  response_result_t  unit_result = '0;
  channel_config_t channel_config [CHANNELS];
  timing_status_t  timing_status;
  logic [31:0]     adc_status;
  logic            host_trip;
  logic            dsp_reset_request;
  logic            adc_reset_request;
  logic            link_reset_request;
  logic            trip_clear;
  logic [15:0]     trip_clear_count;
  logic            trip_clear_refused;
  logic [7:0]      guard_status;
  logic [8:0]      fault_present;
  logic [8:0]      fault_latched;
  logic [15:0]     trip_count;

  // an identifier with every nibble different, and flags away from the default
  localparam logic [31:0] BUILD_ID    = 32'hC3A5_0F69;
  localparam logic [1:0]  BUILD_FLAGS = 2'b01;

  register_file #(.BUILD_ID(BUILD_ID), .BUILD_FLAGS(BUILD_FLAGS)) dut (.*);

  // Harmonic state of the timing engine. The requests arm, cancel and set
  // the harmonic, and the bench commits, switches and raises the fault.
  harmonic_status_t engine = '0;
  bit               commit_now = 0;
  bit               switch_now = 0;
  bit               fault_now = 0;
  bit               turns_on = 0;
  bit               settle_now = 0;
  bit               unsettle_now = 0;

  // The settled bit can follow the access clock, as the trip level can below.
  bit   settled_follows_access = 0;
  logic settled_level = 1'b0;

  always_comb begin
    harmonic_status = engine;
    if (settled_follows_access) harmonic_status.settled = settled_level;
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) engine <= '0;
    else begin
      if (harmonic_request.write_harmonic) begin
        engine.harmonic <= harmonic_request.value;
        engine.fault    <= 1'b0;
      end
      if (harmonic_request.write_next) begin
        engine.armed         <= 1'b1;
        engine.harmonic_next <= harmonic_request.value;
        engine.done          <= 1'b0;
      end
      if (harmonic_request.cancel) engine.armed <= 1'b0;
      if (commit_now) engine.committed <= 1'b1;
      if (fault_now) engine.fault <= 1'b1;
      if (settle_now) engine.settled <= 1'b1;
      if (unsettle_now) engine.settled <= 1'b0;
      if (switch_now) begin
        engine.harmonic    <= engine.harmonic_next;
        engine.armed       <= 1'b0;
        engine.committed   <= 1'b0;
        engine.done        <= 1'b1;
        engine.bank        <= !engine.bank;
        engine.switch_turn <= engine.turn_count;
      end
      if (turns_on) engine.turn_count <= engine.turn_count + 16'd1;
    end

  task automatic engine_event(ref bit event_flag);
    @(negedge dsp_clk);
    event_flag = 1;
    @(negedge dsp_clk);
    event_flag = 0;
    @(negedge dsp_clk);
  endtask

  // Every harmonic register write must hold the link words on the clock on
  // which it runs and on the next, and nothing else may hold them. Requests
  // come only on the next clock, and only for accepted writes.
  int   hold_errors = 0;
  int   strobes_seen = 0;
  bit   executing_seen = 0;
  logic harmonic_access;

  function automatic bit is_harmonic_write(input logic write, input logic [15:0] address);
    return write && (address == 16'h1000 || address == 16'h1003 || address == 16'h1004
                     || (address[15:7] == 9'h022 && (address[3:0] == 4'd3 || address[3:0] == 4'd4)));
  endfunction

  always @(negedge dsp_clk) begin
    harmonic_access = dut.dsp_access && is_harmonic_write(dut.dsp_access_write, dut.dsp_access_address);
    if (harmonic_request.hold !== (harmonic_access || executing_seen)) begin
      hold_errors++;
      if (hold_errors <= 5) $display("FAIL at %0t ps: hold %b, harmonic access %b, executing %b", $time,
                                     harmonic_request.hold, harmonic_access, executing_seen);
    end
    if ((harmonic_request.write_harmonic || harmonic_request.write_next || harmonic_request.cancel)
        && !executing_seen) begin
      hold_errors++;
      $display("FAIL at %0t ps: harmonic request outside the clock after an access", $time);
    end
    if (harmonic_request.write_harmonic || harmonic_request.write_next || harmonic_request.cancel)
      strobes_seen++;
    executing_seen = !dsp_rst && harmonic_access;
  end

  // A snapshot strobe comes only on the clock after an accepted
  // SNAPSHOT_CONTROL access, for one clock, with D of the written data.
  int                snapshot_errors = 0;
  int                snapshot_strobes = 0;
  snapshot_request_t last_snapshot = '0;
  bit                snapshot_access_seen = 0;
  logic [12:8]       snapshot_access_turns;

  always @(negedge dsp_clk) begin
    if (snapshot_request.arm || snapshot_request.trigger || snapshot_request.resume) begin
      last_snapshot = snapshot_request;
      snapshot_strobes++;
      if (!snapshot_access_seen || snapshot_request.turns != snapshot_access_turns
          || 32'(snapshot_request.arm) + 32'(snapshot_request.trigger) + 32'(snapshot_request.resume) != 1) begin
        snapshot_errors++;
        $display("FAIL at %0t ps: snapshot strobe %b%b%b with D %0d outside the clock after its access", $time,
                 snapshot_request.arm, snapshot_request.trigger, snapshot_request.resume, snapshot_request.turns);
      end
    end
    snapshot_access_seen  = !dsp_rst && dut.dsp_access && dut.dsp_access_write && dut.dsp_access_address == 16'h1007;
    snapshot_access_turns = dut.dsp_access_data[12:8];
  end

  // The snapshot state can follow the access clock as well.
  bit              state_follows_access = 0;
  snapshot_state_t state_on_access;
  snapshot_state_t state_otherwise;

  always @(posedge dsp_clk) begin
    if (state_follows_access) begin
      #1000;
      snapshot_state = dut.dsp_access ? state_on_access : state_otherwise;
    end
  end

  always @(posedge dsp_clk)
    if (settled_follows_access) begin
      #1000;
      settled_level = dut.dsp_access ^ trip_inverted;
    end

  // Make the trip level follow the access clock, so that only the level on
  // that clock can decide.
  bit trip_follows_access = 0;
  bit trip_inverted       = 0;

  always @(posedge dsp_clk)
    if (trip_follows_access) begin
      #1000;
      drives_tripped = dut.dsp_access ^ trip_inverted;
    end

  // Response unit stand-in: the bench sets the state and the result.
  assign response_result = unit_result;

  // A start or abort strobe comes only on the clock after a RESPONSE_CONTROL
  // access, for one clock, and a start only for an accepted one.
  int         response_strobe_errors = 0;
  int         starts_seen = 0;
  int         aborts_seen = 0;
  bit         control_access_seen = 0;
  logic [1:0] control_bits;

  always @(negedge dsp_clk) begin
    if (response_request.start || response_request.abort) begin
      if (response_request.start) starts_seen++;
      if (response_request.abort) aborts_seen++;
      if (!control_access_seen || response_request.start && response_request.abort
          || response_request.start && control_bits != 2'b01 || response_request.abort && !control_bits[1]) begin
        response_strobe_errors++;
        $display("FAIL at %0t ps: response strobes %b%b after control bits %b, access seen %b", $time,
                 response_request.start, response_request.abort, control_bits, control_access_seen);
      end
    end
    control_access_seen = !dsp_rst && dut.dsp_access && dut.dsp_access_write && dut.dsp_access_address == 16'h1025;
    control_bits        = dut.dsp_access_data[1:0];
  end

  // The tone-on bit must be clear on the clock after every clock with the trip.
  int tone_trip_errors = 0;
  int tone_on_clocks = 0;
  bit trip_before = 0;

  always @(negedge dsp_clk) begin
    if (trip_before && response_config.tone_on) begin
      tone_trip_errors++;
      $display("FAIL at %0t ps: tone on in the clock after a tripped clock", $time);
    end
    if (response_config.tone_on) tone_on_clocks++;
    trip_before = !dsp_rst && drives_tripped;
  end

  // status sources
  initial begin
    timing_status = '{words_accepted: 16'h1111, crc_errors: 16'h2222, sequence_errors: 16'h3333,
                      sequence_gaps: 16'h4444, range_errors: 16'h5555, frequency: 32'h0A0B_0C0D,
                      tag_fault: 1'b1, dropped_words: 16'h6666};
    adc_status    = 32'hADC0_5A7E;
    guard_status  = 8'h5A;
    fault_present = 9'h000;
    fault_latched = 9'h181;
    trip_count    = 16'd7;
  end

  // guard clear decision and record
  int          clears_seen = 0;
  logic [15:0] last_clear;

  assign trip_clear_refused = trip_clear && (trip_clear_count != trip_count || fault_present != '0);

  always @(negedge guard_clk)
    if (trip_clear) begin
      clears_seen++;
      last_clear = trip_clear_count;
    end

  // Neither crossing may see a start while eth_tx is in reset, because their
  // request toggles have no reset.
  int starts_in_reset = 0;

  always @(posedge eth_tx_clk)
    if (eth_tx_rst && (dut.dsp_start || dut.guard_start)) starts_in_reset++;

  // dsp accesses and tag offset changes seen while tag offsets are refused
  int          dsp_accesses = 0;
  int          offset_changes = 0;
  logic [15:0] offset_seen = '0;
  logic [31:0] refused_offsets [3] = '{32'h0000_0187, 32'h0000_FFFF, 32'h7FFF_8000};

  always @(posedge dsp_clk) begin
    if (dut.dsp_access) dsp_accesses++;
    if (!dsp_rst && timing_config.tag_offset != offset_seen) offset_changes++;
    offset_seen <= timing_config.tag_offset;
  end

  // record responses and takes for the back-to-back run
  logic [2:0]  response_status_log [$];
  logic [31:0] response_data_log   [$];
  int          takes = 0;

  always @(posedge eth_tx_clk) begin
    if (response_valid) begin
      response_status_log.push_back(response_status);
      response_data_log.push_back(response_data);
    end
    if (request_valid && request_ready && !eth_tx_rst) takes++;
  end

  // Run one access on the host port. Inputs change and outputs are sampled
  // on the falling edge. Latency counts clocks from the taking edge to the
  // first edge with response_valid high.
  int latency;
  int ready_wait;
  int latency_min [5] = '{99, 99, 99, 99, 99};
  int latency_max [5] = '{0, 0, 0, 0, 0};
  int phase_min [3] = '{99, 99, 99};
  int phase_max [3] = '{0, 0, 0};

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read, input bit now = 1'b0);
    int kind;
    if (!now) @(negedge eth_tx_clk);
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    ready_wait = 0;
    while (!request_ready) begin
      @(negedge eth_tx_clk);
      ready_wait++;
    end
    @(negedge eth_tx_clk);
    request_valid = 1'b0;
    latency = 1;
    check(!request_ready || response_valid, $sformatf("ready held low while %h is in flight", address));
    while (!response_valid) begin
      @(negedge eth_tx_clk);
      latency++;
    end
    status = response_status;
    read   = response_data;
    kind   = status == HOST_IN_RESET ? 3 : address == 16'h1002 && status == HOST_REFUSED && data[15:0] > 16'd390 ? 4
           : address[15:12] == 4'h1 ? 1 : address[15:12] == 4'h2 ? 2 : 0;
    latency_min[kind] = latency < latency_min[kind] ? latency : latency_min[kind];
    latency_max[kind] = latency > latency_max[kind] ? latency : latency_max[kind];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [2:0]  status;
    logic [31:0] read;
    access(1'b0, address, '0, status, read);
    check(status == HOST_OK && read == value,
          $sformatf("%s: read %h gives status %0d data %h, expected %h", what, address, status, read, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value,
                              input logic [2:0] expected, input string what);
    logic [2:0]  status;
    logic [31:0] read;
    access(1'b1, address, value, status, read);
    check(status == expected && read == '0,
          $sformatf("%s: write %h gives status %0d data %h, expected status %0d", what, address,
                    status, read, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] expected,
                              input string what);
    logic [2:0]  status;
    logic [31:0] read;
    access(write, address, 32'hFFFF_FFFF, status, read);
    check(status == expected && read == '0,
          $sformatf("%s: %s %h gives status %0d data %h, expected %0d", what, write ? "write" : "read",
                    address, status, read, expected));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] expected [CHANNELS][5];

    #100_000;
    guard_reset_source  = 1'b0;
    dsp_reset_source    = 1'b0;
    eth_tx_reset_source = 1'b0;
    #200_000;

    // identity and decoding
    $display("identity and address decoding");
    expect_read(16'h0000, 32'h4F54_4642, "ident");
    expect_error(1'b1, 16'h0000, HOST_BAD_ADDRESS, "ident is read-only");
    expect_read(16'h0001, 32'h0000_0203, "release 2.3");
    expect_read(16'h0002, 32'h0000_0004, "interface revision 4");
    expect_read(16'h0003, BUILD_ID, "build identifier");
    expect_read(16'h0004, 32'(BUILD_FLAGS), "build flags");
    expect_error(1'b1, 16'h0003, HOST_BAD_ADDRESS, "build identifier is read-only");
    expect_error(1'b0, 16'h0005, HOST_BAD_ADDRESS, "local block past the identification");
    expect_error(1'b0, 16'h0008, HOST_BAD_ADDRESS, "local block, ROM word 8");
    expect_error(1'b0, 16'h0010, HOST_BAD_ADDRESS, "local block, ROM word 0 again");
    expect_error(1'b0, 16'h3000, HOST_BAD_ADDRESS, "block 3");
    expect_error(1'b0, 16'hF123, HOST_BAD_ADDRESS, "block 15");
    expect_error(1'b0, 16'h1007, HOST_BAD_ADDRESS, "dsp hole");
    expect_error(1'b0, 16'h1105, HOST_BAD_ADDRESS, "channel hole");
    expect_error(1'b0, 16'h117F, HOST_BAD_ADDRESS, "channel hole");
    expect_error(1'b1, 16'h1108, HOST_BAD_ADDRESS, "channel hole");
    expect_error(1'b0, 16'h1004, HOST_BAD_ADDRESS, "harmonic control is write-only");
    expect_error(1'b1, 16'h1005, HOST_BAD_ADDRESS, "harmonic status is read-only");
    expect_error(1'b1, 16'h1006, HOST_BAD_ADDRESS, "turn count is read-only");

    // harmonic registers after reset
    $display("harmonic registers after reset");
    expect_read(16'h1000, 32'h0000_0000, "harmonic reset");
    expect_read(16'h1003, 32'h0000_0000, "harmonic next reset");
    expect_read(16'h1005, 32'h0000_0000, "harmonic status reset");
    expect_read(16'h1006, 32'h0000_0000, "turn count reset");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read(16'h1103 + 16'(c * 16), 32'h0000_0000, $sformatf("channel %0d loop phase reset", c));
      expect_read(16'h1104 + 16'(c * 16), 32'h0000_0000, $sformatf("channel %0d loop phase next reset", c));
    end
    expect_error(1'b0, 16'h1180, HOST_BAD_ADDRESS, "past the channels");
    expect_error(1'b0, 16'h2007, HOST_BAD_ADDRESS, "guard hole");

    // timing settings
    $display("timing settings");
    expect_write(16'h1000, 32'hFFFF_FFCD, HOST_OK, "harmonic");
    expect_write(16'h1001, 32'hFFFF_1234, HOST_OK, "external delay");
    expect_write(16'h1002, 32'hABCD_0156, HOST_OK, "tag offset");
    expect_read(16'h1000, 32'h0000_004D, "harmonic");
    expect_read(16'h1001, 32'h0000_1234, "external delay");
    expect_read(16'h1002, 32'h0000_0156, "tag offset");
    check(engine.harmonic == 7'h4D && timing_config.external_delay == 16'h1234
          && timing_config.tag_offset == 16'h0156, "timing settings reach the timing engine");

    // tag offset limit
    $display("tag offset limit");
    expect_write(16'h1002, 32'h0000_0186, HOST_OK, "tag offset of 390");
    expect_read(16'h1002, 32'h0000_0186, "tag offset of 390");
    check(timing_config.tag_offset == 16'd390, "tag offset of 390 reaches the timing engine");
    dsp_accesses    = 0;
    offset_changes  = 0;
    foreach (refused_offsets[k]) begin
      expect_write(16'h1002, refused_offsets[k], HOST_REFUSED, $sformatf("tag offset %h", refused_offsets[k]));
      check(latency == 2, $sformatf("refused tag offset answered two clocks after it is taken (%0d)", latency));
    end
    check(dsp_accesses == 0, $sformatf("no refused tag offset reaches the dsp domain (%0d accesses)", dsp_accesses));
    check(offset_changes == 0, "the tag offset port holds while writes are refused");
    expect_read(16'h1002, 32'h0000_0186, "tag offset kept after the refused writes");
    expect_write(16'h1002, 32'hFFFF_0000, HOST_OK, "tag offset of 0 with high bits set");
    expect_read(16'h1002, 32'h0000_0000, "tag offset of 0 with high bits set");

    // channel settings
    $display("channel settings");
    for (int c = 0; c < CHANNELS; c++)
      for (int f = 0; f < 5; f++) begin
        value = $urandom;
        expected[c][f] = f >= 3 ? value : {{14{value[17]}}, value[17:0]};
        expect_write(16'h1100 + 16'(c * 16 + f), value, HOST_OK, $sformatf("channel %0d field %0d", c, f));
      end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < 5; f++)
        expect_read(16'h1100 + 16'(c * 16 + f), expected[c][f], $sformatf("channel %0d field %0d", c, f));
      check(channel_config[c].direct_gain   == expected[c][0][17:0]
            && channel_config[c].comb_feedback == expected[c][1][17:0]
            && channel_config[c].comb_gain     == expected[c][2][17:0]
            && channel_config[c].loop_phase[0] == expected[c][3]
            && channel_config[c].loop_phase[1] == expected[c][4],
            $sformatf("channel %0d settings reach the channel, bank 0 in force", c));
    end

    // harmonic write rules
    $display("harmonic write rules");
    begin
      int strobes;

      // the grid has settled, so an arm can be accepted
      engine_event(settle_now);

      // HARMONIC: tripped and nothing armed
      strobes = strobes_seen;
      expect_write(16'h1000, 32'h0000_0123, HOST_OK, "harmonic with the drives tripped");
      check(strobes_seen == strobes + 1 && engine.harmonic == 7'h23, "accepted harmonic reaches the timing engine");
      drives_tripped = 1'b0;
      strobes = strobes_seen;
      expect_write(16'h1000, 32'h0000_0030, HOST_REFUSED, "harmonic with the drives live");
      check(strobes_seen == strobes && engine.harmonic == 7'h23, "refused harmonic sends no request");
      expect_read(16'h1005, 32'h0000_0028, "refused bit after a refused harmonic");
      expect_read(16'h1000, 32'h0000_0023, "harmonic kept after the refusal");
      expect_write(16'h1001, 32'h0000_1234, HOST_OK, "external delay between harmonic writes");
      expect_read(16'h1005, 32'h0000_0028, "refused bit kept over a write outside the harmonic table");

      // the trip level on the access clock decides
      trip_follows_access = 1;
      trip_inverted       = 0;
      expect_write(16'h1000, 32'h0000_0024, HOST_OK, "harmonic with the trip high only on the access clock");
      expect_read(16'h1005, 32'h0000_0020, "accepted harmonic clears the refused bit");
      trip_inverted = 1;
      expect_write(16'h1000, 32'h0000_0025, HOST_REFUSED, "harmonic with the trip low only on the access clock");
      trip_follows_access = 0;
      drives_tripped      = 1'b1;
      check(engine.harmonic == 7'h24, "only the write that saw the trip took effect");

      // HARMONIC_NEXT: range and arming
      strobes = strobes_seen;
      expect_write(16'h1003, 32'd29, HOST_REFUSED, "harmonic next of 29");
      expect_write(16'h1003, 32'd78, HOST_REFUSED, "harmonic next of 78");
      expect_write(16'h1003, 32'h0000_0000, HOST_REFUSED, "harmonic next of 0");
      check(strobes_seen == strobes && !engine.armed, "out-of-range harmonic next arms nothing");
      expect_read(16'h1005, 32'h0000_0028, "refused bit after an out-of-range harmonic next");
      engine_event(fault_now);
      expect_read(16'h1005, 32'h0000_0038, "fault and refused bits");
      expect_write(16'h1003, 32'hFFFF_FF9E, HOST_OK, "harmonic next of 30 with high bits set");
      check(engine.armed && engine.harmonic_next == 7'd30, "harmonic next arms the switch");
      expect_read(16'h1003, 32'd30, "armed harmonic next");
      expect_read(16'h1005, 32'h0000_0031, "armed and fault bits, refused bit cleared");
      expect_write(16'h1003, 32'd50, HOST_REFUSED, "harmonic next while armed");
      expect_read(16'h1003, 32'd30, "armed harmonic next kept");
      expect_write(16'h1000, 32'd40, HOST_REFUSED, "harmonic while armed, drives tripped");
      check(engine.fault, "refused harmonic leaves the fault");

      // loop phases while armed
      expect_write(16'h1123, 32'hDEAD_BEEF, HOST_REFUSED, "loop phase while armed");
      expect_write(16'h1174, 32'hDEAD_BEEF, HOST_REFUSED, "loop phase next while armed");
      expect_read(16'h1123, expected[2][3], "loop phase kept while armed");
      expect_read(16'h1174, expected[7][4], "loop phase next kept while armed");
      check(channel_config[2].loop_phase[0] == expected[2][3] && channel_config[7].loop_phase[1] == expected[7][4],
            "loop phase banks at the channel kept while armed");

      // cancel while armed, then nothing armed
      strobes = strobes_seen;
      expect_write(16'h1004, 32'h0000_0000, HOST_OK, "harmonic control with bit 0 clear");
      check(strobes_seen == strobes && engine.armed, "control with bit 0 clear changes nothing");
      expect_write(16'h1004, 32'hFFFF_FFFF, HOST_OK, "cancel while armed");
      check(strobes_seen == strobes + 1 && !engine.armed, "cancel disarms the switch");
      expect_write(16'h1004, 32'h0000_0001, HOST_OK, "cancel with nothing armed");
      check(strobes_seen == strobes + 1, "cancel with nothing armed sends no request");

      // cancel of a committed switch, and the switch itself
      expect_write(16'h1003, 32'd77, HOST_OK, "harmonic next of 77");
      expect_write(16'h1174, 32'h0BAD_CAFE, HOST_REFUSED, "loop phase next while armed");
      engine_event(commit_now);
      expect_read(16'h1005, 32'h0000_003B, "armed, committed, refused and fault bits");
      expect_write(16'h1004, 32'h0000_0001, HOST_REFUSED, "cancel of a committed switch");
      check(engine.armed && engine.committed, "refused cancel leaves the switch committed");
      expect_write(16'h1004, 32'h0000_0000, HOST_OK, "control with bit 0 clear while committed");
      expect_write(16'h1003, 32'd40, HOST_REFUSED, "harmonic next while committed");
      expect_write(16'h1103, 32'h1234_5678, HOST_REFUSED, "loop phase while committed");
      @(negedge dsp_clk);
      turns_on = 1;
      repeat (3) @(negedge dsp_clk);
      turns_on = 0;
      engine_event(switch_now);
      expect_read(16'h1005, {engine.switch_turn, 16'h003C},
                  "done, refused, fault and the switch turn after the switch");
      check(engine.switch_turn == 16'd3, $sformatf("switch turn %0d in the bench", engine.switch_turn));
      expect_read(16'h1006, 32'(engine.turn_count), "turn count");
      expect_read(16'h1000, 32'd77, "harmonic after the switch");

      // the bank flipped, so LOOP_PHASE and LOOP_PHASE_NEXT swap
      for (int c = 0; c < CHANNELS; c++) begin
        expect_read(16'h1103 + 16'(c * 16), expected[c][4], $sformatf("channel %0d loop phase after the switch", c));
        expect_read(16'h1104 + 16'(c * 16), expected[c][3], $sformatf("channel %0d loop phase next after the switch", c));
      end
      value = $urandom;
      expect_write(16'h1133, value, HOST_OK, "loop phase in bank 1");
      check(channel_config[3].loop_phase[1] == value && channel_config[3].loop_phase[0] == expected[3][3],
            "loop phase write reaches bank 1 in force");
      expected[3][4] = value;
      value = $urandom;
      expect_write(16'h1134, value, HOST_OK, "loop phase next in bank 0");
      check(channel_config[3].loop_phase[0] == value && channel_config[3].loop_phase[1] == expected[3][4],
            "loop phase next write reaches bank 0");
      expected[3][3] = value;
      expect_read(16'h1005, {engine.switch_turn, 16'h0034}, "done and fault after accepted writes");

      // HARMONIC clears the fault, then the state as at the start for the tests below
      drives_tripped = 1'b1;
      expect_write(16'h1000, 32'h0000_004D, HOST_OK, "harmonic after the switch");
      expect_read(16'h1005, {engine.switch_turn, 16'h0024}, "done alone");
      check(hold_errors == 0, $sformatf("hold on the access and executing clocks of every harmonic write (%0d errors)",
                                        hold_errors));
    end

    // switch rules of the settings and the settled grid
    $display("switch rules");
    begin
      logic [2:0]  status;
      logic [31:0] read;
      int          strobes;
      logic [15:0] delay_before;
      logic [15:0] offset_before;

      access(1'b0, 16'h1005, '0, status, read);
      check(status == HOST_OK && read[5] && !read[0], "settled bit 5 reads 1 with the grid settled");
      engine_event(unsettle_now);
      access(1'b0, 16'h1005, '0, status, read);
      check(status == HOST_OK && !read[5], "settled bit 5 reads 0 before the grid has settled");
      strobes = strobes_seen;
      expect_write(16'h1003, 32'd40, HOST_REFUSED, "harmonic next before the grid has settled");
      check(strobes_seen == strobes && !engine.armed, "harmonic next before the grid has settled arms nothing");
      access(1'b0, 16'h1005, '0, status, read);
      check(read[3] && !read[0], "refused bit after harmonic next before the grid has settled");
      engine_event(settle_now);
      expect_write(16'h1003, 32'd40, HOST_OK, "harmonic next after the grid has settled");
      check(engine.armed && engine.harmonic_next == 7'd40, "harmonic next after the grid has settled arms");
      access(1'b0, 16'h1005, '0, status, read);
      check(read[5] && read[0] && !read[3], "settled, armed, and the refused bit cleared by the arm");

      // settings while armed and while committed
      delay_before  = timing_config.external_delay;
      offset_before = timing_config.tag_offset;
      expect_write(16'h1001, 32'h0000_2A2A, HOST_REFUSED, "external delay while armed");
      expect_write(16'h1002, 32'h0000_0100, HOST_REFUSED, "tag offset while armed");
      expect_write(16'h1002, 32'h0000_0200, HOST_REFUSED, "tag offset above 390 while armed");
      check(timing_config.external_delay == delay_before && timing_config.tag_offset == offset_before,
            "settings at the timing engine port unchanged by writes while armed");
      expect_read(16'h1001, 32'(delay_before), "external delay kept while armed");
      expect_read(16'h1002, 32'(offset_before), "tag offset kept while armed");
      access(1'b0, 16'h1005, '0, status, read);
      check(read[3], "refused bit after a setting write while armed");
      engine_event(commit_now);
      expect_write(16'h1001, 32'h0000_2B2B, HOST_REFUSED, "external delay while committed");
      expect_write(16'h1002, 32'h0000_0101, HOST_REFUSED, "tag offset while committed");
      check(timing_config.external_delay == delay_before && timing_config.tag_offset == offset_before,
            "settings unchanged by writes while committed");
      engine_event(switch_now);
      expect_write(16'h1001, 32'h0000_2C2C, HOST_OK, "external delay after the switch");
      expect_write(16'h1002, 32'h0000_0102, HOST_OK, "tag offset after the switch");
      check(timing_config.external_delay == 16'h2C2C && timing_config.tag_offset == 16'h0102,
            "settings reach the timing engine after the switch");
      access(1'b0, 16'h1005, '0, status, read);
      check(read[3], "accepted setting writes leave the refused bit");
      expect_write(16'h1003, 32'd41, HOST_OK, "harmonic next to cancel");
      expect_write(16'h1004, 32'h0000_0001, HOST_OK, "cancel");
      expect_write(16'h1001, 32'h0000_2D2D, HOST_OK, "external delay after a cancel");
      expect_write(16'h1002, 32'h0000_0103, HOST_OK, "tag offset after a cancel");
      check(timing_config.external_delay == 16'h2D2D && timing_config.tag_offset == 16'h0103,
            "settings reach the timing engine after a cancel");

      // The settled bit of the access clock decides.
      settled_follows_access = 1;
      trip_inverted = 0;
      expect_write(16'h1003, 32'd42, HOST_OK, "harmonic next with the grid settled only on the access clock");
      settled_follows_access = 0;
      expect_write(16'h1004, 32'h0000_0001, HOST_OK, "cancel after the settled-clock arm");
      settled_follows_access = 1;
      trip_inverted = 1;
      expect_write(16'h1003, 32'd43, HOST_REFUSED, "harmonic next with the grid unsettled only on the access clock");
      check(!engine.armed, "harmonic next refused on the unsettled clock arms nothing");
      settled_follows_access = 0;
      trip_inverted = 0;
      expect_write(16'h1000, 32'h0000_004D, HOST_OK, "harmonic to clear the refused bit");
      check(hold_errors == 0, $sformatf("hold on the access and executing clocks of every harmonic write (%0d errors)",
                                        hold_errors));
    end

    // snapshot commands in every state
    $display("snapshot commands");
    begin
      logic [2:0]  status;
      logic [31:0] read;
      static int   turns_tried [4] = '{0, 16, 17, 31};
      int          strobes;

      expect_error(1'b0, 16'h1007, HOST_BAD_ADDRESS, "snapshot control is write-only");
      expect_error(1'b1, 16'h1008, HOST_BAD_ADDRESS, "snapshot state is read-only");
      for (int state_number = 0; state_number <= 4; state_number++) begin
        snapshot_state = snapshot_state_t'(state_number);
        expect_read(16'h1008, 32'(state_number), $sformatf("snapshot state %0d", state_number));
        for (int command = 0; command <= 3; command++)
          foreach (turns_tried[t]) begin
            automatic bit accept = turns_tried[t] <= 16
                         && (command == 1 && state_number == 0 || command == 2 && state_number <= 1
                             || command == 3 && state_number == 3);
            automatic logic [31:0] data = 32'hFFFF_E0FC | 32'(command) | 32'(turns_tried[t]) << 8;
            strobes = snapshot_strobes;
            last_snapshot = '0;
            access(1'b1, 16'h1007, data, status, read);
            check(status == (accept ? HOST_OK : HOST_REFUSED) && read == '0,
                  $sformatf("snapshot command %0d with D %0d in state %0d answers %0d, expected %0d", command,
                            turns_tried[t], state_number, status, accept ? HOST_OK : HOST_REFUSED));
            check(snapshot_strobes == strobes + (accept ? 1 : 0)
                  && (!accept || last_snapshot.arm == (command == 1) && last_snapshot.trigger == (command == 2)
                      && last_snapshot.resume == (command == 3) && last_snapshot.turns == 5'(turns_tried[t])),
                  $sformatf("snapshot command %0d with D %0d in state %0d: %0d strobes, expected %0d", command,
                            turns_tried[t], state_number, snapshot_strobes - strobes, accept ? 1 : 0));
          end
      end
      access(1'b0, 16'h1005, '0, status, read);
      check(!read[3], "refused snapshot commands leave the refused bit of HARMONIC_STATUS");

      // The state of the access clock decides.
      state_follows_access = 1;
      state_on_access = SNAPSHOT_FROZEN;
      state_otherwise = SNAPSHOT_RUNNING;
      expect_write(16'h1007, 32'h0000_0003, HOST_OK, "resume with the store frozen only on the access clock");
      expect_write(16'h1007, 32'h0000_0001, HOST_REFUSED, "arm with the store frozen only on the access clock");
      state_on_access = SNAPSHOT_RUNNING;
      state_otherwise = SNAPSHOT_FROZEN;
      expect_write(16'h1007, 32'h0000_0003, HOST_REFUSED, "resume with the store running only on the access clock");
      expect_write(16'h1007, 32'h0000_0501, HOST_OK, "arm with the store running only on the access clock");
      check(last_snapshot.arm && last_snapshot.turns == 5'd5, "arm on the running access clock strobes with its D");
      state_follows_access = 0;
      @(negedge dsp_clk);
      snapshot_state = SNAPSHOT_RUNNING;
      check(snapshot_errors == 0, $sformatf("snapshot strobes only on the clock after an accepted command (%0d)",
                                            snapshot_errors));
    end

    // response registers
    $display("response registers");
    begin
      logic [2:0]  status;
      logic [31:0] read;
      int          starts;
      int          aborts;
      int          on_clocks;
      logic [15:0] read_only [20] = '{16'h1026, 16'h1028, 16'h1029, 16'h102A, 16'h102B, 16'h102C, 16'h102D,
                                      16'h1030, 16'h1031, 16'h1032, 16'h1033, 16'h1034, 16'h1035, 16'h1036,
                                      16'h1037, 16'h1027, 16'h102E, 16'h102F, 16'h1038, 16'h103F};
      logic [15:0] readable [20] = '{16'h1020, 16'h1021, 16'h1022, 16'h1023, 16'h1024, 16'h1026, 16'h1028,
                                     16'h1029, 16'h102A, 16'h102B, 16'h102C, 16'h102D, 16'h1030, 16'h1031,
                                     16'h1032, 16'h1033, 16'h1034, 16'h1035, 16'h1036, 16'h1037};

      // reset values and access
      drives_tripped = 1'b0;
      foreach (readable[k]) expect_read(readable[k], 32'h0, $sformatf("response register %h after reset", readable[k]));
      check(response_config == '0 && response_request == '0, "response settings and strobes clear after reset");
      foreach (read_only[k])
        expect_error(1'b1, read_only[k], HOST_BAD_ADDRESS, $sformatf("write to read-only or absent %h", read_only[k]));
      foreach (read_only[k])
        if (k >= 15) expect_error(1'b0, read_only[k], HOST_BAD_ADDRESS, $sformatf("absent response address %h", read_only[k]));
      expect_error(1'b0, 16'h1025, HOST_BAD_ADDRESS, "response control is write-only");
      check(response_config == '0, "refused writes leave the settings");

      // a start while k still reads 0 after the reset, even with the tone on
      expect_write(16'h1022, 32'h0000_0001, HOST_OK, "tone on after reset");
      starts = starts_seen;
      expect_write(16'h1025, 32'h0000_0001, HOST_REFUSED, "start while k reads 0");
      check(starts_seen == starts, "refused start sends no strobe");
      expect_read(16'h1026, 32'h0000_0030, "refused and tone-on bits");

      // field widths, with every bit outside the fields set
      expect_write(16'h1020, 32'hFFFF_FFFF, HOST_OK, "frequency of -1");
      expect_read(16'h1020, 32'hFFFF_FFFF, "frequency of -1");
      expect_read(16'h1026, 32'h0000_0010, "accepted write clears the refused bit");
      expect_write(16'h1021, 32'hFFFF_C000, HOST_OK, "amplitude of 16,384 with high bits set");
      expect_read(16'h1021, 32'h0000_4000, "amplitude field");
      expect_write(16'h1022, 32'hFFFF_FF7E, HOST_OK, "excited channel 7, tone off, high bits set");
      expect_read(16'h1022, 32'h0000_0070, "excitation control fields");
      expect_write(16'h1023, 32'hFFFF_F6F5, HOST_OK, "detection channel 5, k 22, high bits set");
      expect_read(16'h1023, 32'h0000_1605, "response setup fields");
      expect_write(16'h1024, 32'hFFFF_FFFF, HOST_OK, "settle count with high bits set");
      expect_read(16'h1024, 32'h00FF_FFFF, "settle field");
      check(response_config.frequency == -32'sd1 && response_config.amplitude == 15'd16384 && !response_config.tone_on
            && response_config.excited_channel == 3'd7 && response_config.detection_channel == 3'd5
            && response_config.window == 5'd22 && response_config.settle == 24'hFF_FFFF,
            "response settings reach the unit's port");

      // limits of F, a and k, each refused write setting the refused bit and the next accepted one clearing it
      expect_write(16'h1020, 32'd107_374_182, HOST_OK, "frequency of 107,374,182");
      expect_write(16'h1020, 32'd107_374_183, HOST_REFUSED, "frequency of 107,374,183");
      expect_read(16'h1026, 32'h0000_0020, "refused bit after a refused frequency");
      expect_write(16'h1020, -32'sd107_374_183, HOST_REFUSED, "frequency of -107,374,183");
      expect_write(16'h1020, 32'h8000_0000, HOST_REFUSED, "frequency of -2^31");
      expect_write(16'h1020, 32'h7FFF_FFFF, HOST_REFUSED, "frequency of 2^31 - 1");
      expect_read(16'h1020, 32'd107_374_182, "frequency kept over the refusals");
      check(response_config.frequency == 32'sd107_374_182, "refused frequencies leave the port");
      expect_write(16'h1020, -32'sd107_374_182, HOST_OK, "frequency of -107,374,182");
      expect_read(16'h1020, -32'sd107_374_182, "frequency of -107,374,182");
      expect_read(16'h1026, 32'h0000_0000, "refused bit cleared by an accepted frequency");
      expect_write(16'h1021, 32'd16_385, HOST_REFUSED, "amplitude of 16,385");
      expect_write(16'h1021, 32'h0000_7FFF, HOST_REFUSED, "amplitude of 32,767");
      expect_read(16'h1021, 32'h0000_4000, "amplitude kept over the refusals");
      expect_read(16'h1026, 32'h0000_0020, "refused bit after a refused amplitude");
      expect_write(16'h1021, 32'd12_345, HOST_OK, "amplitude of 12,345");
      expect_read(16'h1026, 32'h0000_0000, "refused bit cleared by an accepted amplitude");
      for (int window = 0; window < 32; window++) begin
        logic [2:0] expected;
        expected = window >= 8 && window <= 22 ? HOST_OK : HOST_REFUSED;
        expect_write(16'h1023, 32'(window) << 8 | 32'h3, expected, $sformatf("k of %0d", window));
        expect_read(16'h1026, expected == HOST_OK ? 32'h0 : 32'h20, $sformatf("refused bit after k of %0d", window));
      end
      expect_read(16'h1023, 32'h0000_1603, "k of 22 kept over the refusals above it");
      check(response_config.window == 5'd22 && response_config.detection_channel == 3'd3, "setup at the unit's port");

      // tone on while the drives are tripped, by the trip level of the access clock
      drives_tripped = 1'b1;
      expect_write(16'h1022, 32'h0000_0031, HOST_REFUSED, "tone on while tripped");
      expect_read(16'h1022, 32'h0000_0070, "excitation control kept");
      expect_write(16'h1022, 32'h0000_0030, HOST_OK, "excited channel 3 with the tone off while tripped");
      expect_read(16'h1022, 32'h0000_0030, "excited channel 3");
      trip_follows_access = 1;
      trip_inverted       = 0;
      expect_write(16'h1022, 32'h0000_0021, HOST_REFUSED, "tone on with the trip high only on the access clock");
      expect_read(16'h1022, 32'h0000_0030, "refused tone on changes nothing");
      trip_inverted = 1;
      on_clocks = tone_on_clocks;
      expect_write(16'h1022, 32'h0000_0021, HOST_OK, "tone on with the trip low only on the access clock");
      check(tone_on_clocks == on_clocks + 1, $sformatf("tone on for exactly the one untripped clock after the access (%0d)",
                                                        tone_on_clocks - on_clocks));
      expect_read(16'h1022, 32'h0000_0020, "tone on cleared by the trip of the next clock");
      trip_follows_access = 0;
      drives_tripped      = 1'b0;
      @(negedge dsp_clk);

      // the trip switches the tone off and a clear does not switch it back on
      expect_write(16'h1022, 32'h0000_0041, HOST_OK, "tone on with the drives live");
      check(response_config.tone_on && response_config.excited_channel == 3'd4, "tone on at the unit's port");
      @(negedge dsp_clk);
      drives_tripped = 1'b1;
      @(negedge dsp_clk);
      drives_tripped = 1'b0;
      repeat (3) @(negedge dsp_clk);
      check(!response_config.tone_on, "a one-clock trip clears the tone-on bit for good");
      expect_read(16'h1022, 32'h0000_0040, "tone-on bit after the trip");
      expect_read(16'h1026, 32'h0000_0000, "status tone-on bit after the trip");

      // starts, restarts and aborts
      expect_write(16'h1022, 32'h0000_0041, HOST_OK, "tone on again");
      starts = starts_seen;
      aborts = aborts_seen;
      expect_write(16'h1025, 32'h0000_0000, HOST_OK, "control with neither bit");
      check(starts_seen == starts && aborts_seen == aborts, "control with neither bit sends no strobe");
      for (int state = 0; state < 4; state++) begin
        unit_result.state = response_state_t'(state);
        starts = starts_seen;
        expect_write(16'h1025, 32'hFFFF_FFFD, HOST_OK, $sformatf("start in state %0d", state));
        check(starts_seen == starts + 1, $sformatf("start in state %0d strobes once", state));
        aborts = aborts_seen;
        expect_write(16'h1025, 32'h0000_0002, HOST_OK, $sformatf("abort in state %0d", state));
        expect_write(16'h1025, 32'h0000_0003, HOST_OK, $sformatf("start and abort together in state %0d", state));
        check(aborts_seen == aborts + 2 && starts_seen == starts + 1,
              $sformatf("both writes in state %0d abort, and neither starts", state));
      end
      unit_result.state = RESPONSE_IDLE;
      expect_write(16'h1022, 32'h0000_0040, HOST_OK, "tone off");
      starts = starts_seen;
      expect_write(16'h1025, 32'h0000_0001, HOST_REFUSED, "start with the tone off");
      check(starts_seen == starts, "refused start sends no strobe");
      expect_read(16'h1026, 32'h0000_0020, "refused bit after a refused start");
      aborts = aborts_seen;
      expect_write(16'h1025, 32'h0000_0002, HOST_OK, "abort with the tone off");
      check(aborts_seen == aborts + 1, "abort accepted with the tone off");
      expect_read(16'h1026, 32'h0000_0000, "accepted abort clears the refused bit");

      // setting writes while a measurement runs
      expect_write(16'h1022, 32'h0000_0061, HOST_OK, "tone on, channel 6");
      for (int state = 1; state <= 2; state++) begin
        unit_result.state = response_state_t'(state);
        expect_write(16'h1020, 32'h0000_1234, HOST_REFUSED, $sformatf("frequency in state %0d", state));
        expect_write(16'h1021, 32'h0000_0100, HOST_REFUSED, $sformatf("amplitude in state %0d", state));
        expect_write(16'h1022, 32'h0000_0011, HOST_REFUSED, $sformatf("excitation control in state %0d", state));
        expect_write(16'h1023, 32'h0000_0A01, HOST_REFUSED, $sformatf("setup in state %0d", state));
        expect_write(16'h1024, 32'h0000_0100, HOST_REFUSED, $sformatf("settle count in state %0d", state));
        expect_read(16'h1026, 32'h0000_0030 | 32'(state), $sformatf("refused and tone-on bits in state %0d", state));
        check(response_config.frequency == -32'sd107_374_182 && response_config.amplitude == 15'd12345
              && response_config.excited_channel == 3'd6 && response_config.tone_on && response_config.window == 5'd22
              && response_config.settle == 24'hFF_FFFF, $sformatf("settings kept in state %0d", state));
        starts = starts_seen;
        expect_write(16'h1025, 32'h0000_0001, HOST_OK, $sformatf("restart in state %0d", state));
        check(starts_seen == starts + 1, $sformatf("restart in state %0d strobes", state));
      end

      // result registers in DONE, and settings accepted there
      unit_result.state            = RESPONSE_DONE;
      unit_result.tripped          = 1'b1;
      unit_result.harmonic_changed = 1'b0;
      unit_result.detect_i         = 64'hF123_4567_89AB_CDEF;
      unit_result.detect_q         = 64'h0FED_CBA9_8765_4321;
      unit_result.drive_i          = 64'h8000_0000_0000_0001;
      unit_result.drive_q          = 64'h7FFF_FFFF_FFFF_FFFE;
      unit_result.detect_count     = 24'hA5A5A5;
      unit_result.drive_count      = 24'h5A5A5A;
      unit_result.saturated        = 24'h123456;
      unit_result.harmonic_start   = 7'd30;
      unit_result.harmonic_end     = 7'd77;
      unit_result.frequency_start  = 32'hCAFE_0001;
      unit_result.frequency_end    = 32'hBEEF_0002;
      expect_read(16'h1026, 32'h0000_0017, "status in DONE with the trip bit");
      expect_read(16'h1028, 32'h00A5_A5A5, "detection count");
      expect_read(16'h1029, 32'h005A_5A5A, "drive count");
      expect_read(16'h102A, 32'h0012_3456, "saturated launches");
      expect_read(16'h102B, 32'h0000_4D1E, "harmonic at the first and last sample");
      expect_read(16'h102C, 32'hCAFE_0001, "FREQUENCY at the first sample");
      expect_read(16'h102D, 32'hBEEF_0002, "FREQUENCY at the last sample");
      expect_read(16'h1030, 32'h89AB_CDEF, "S_Y,I low");
      expect_read(16'h1031, 32'hF123_4567, "S_Y,I high");
      expect_read(16'h1032, 32'h8765_4321, "S_Y,Q low");
      expect_read(16'h1033, 32'h0FED_CBA9, "S_Y,Q high");
      expect_read(16'h1034, 32'h0000_0001, "S_A,I low");
      expect_read(16'h1035, 32'h8000_0000, "S_A,I high");
      expect_read(16'h1036, 32'hFFFF_FFFE, "S_A,Q low");
      expect_read(16'h1037, 32'h7FFF_FFFF, "S_A,Q high");
      unit_result.tripped          = 1'b0;
      unit_result.harmonic_changed = 1'b1;
      expect_read(16'h1026, 32'h0000_001B, "status in DONE with the harmonic bit");
      expect_write(16'h1020, 32'h0000_4321, HOST_OK, "frequency in DONE");
      expect_write(16'h1024, 32'h0000_0007, HOST_OK, "settle count in DONE");
      check(response_config.frequency == 32'sh4321 && response_config.settle == 24'd7, "settings written in DONE reach the port");
      expect_read(16'h1031, 32'hF123_4567, "result kept over the settings written in DONE");
      unit_result = '0;
      check(response_strobe_errors == 0, $sformatf("response strobes only on the clock after an accepted control access (%0d)",
                                                   response_strobe_errors));
      check(tone_trip_errors == 0, $sformatf("tone-on bit clear after every tripped clock (%0d)", tone_trip_errors));
      drives_tripped = 1'b1;
    end

    // status registers
    $display("status registers");
    expect_read(16'h1010, 32'h0000_1111, "words accepted");
    expect_read(16'h1011, 32'h0000_2222, "crc errors");
    expect_read(16'h1012, 32'h0000_3333, "sequence errors");
    expect_read(16'h1013, 32'h0000_4444, "sequence gaps");
    expect_read(16'h1014, 32'h0000_5555, "range errors");
    expect_read(16'h1015, 32'h0A0B_0C0D, "frequency");
    expect_read(16'h1016, 32'h0000_0001, "tag status");
    expect_read(16'h1017, 32'h0000_6666, "link dropped");
    expect_read(16'h1018, 32'hADC0_5A7E, "adc status");
    expect_error(1'b1, 16'h1010, HOST_BAD_ADDRESS, "words accepted is read-only");
    expect_error(1'b1, 16'h1018, HOST_BAD_ADDRESS, "adc status is read-only");
    expect_error(1'b1, 16'h1017, HOST_BAD_ADDRESS, "link dropped is read-only");
    expect_read(16'h1010, 32'h0000_1111, "words accepted unchanged");
    expect_read(16'h2000, 32'h0000_005A, "guard status");
    expect_read(16'h2001, 32'h0000_0000, "fault present");
    expect_read(16'h2002, 32'h0000_0181, "fault latched, harmonic bit 8");
    expect_read(16'h2003, 32'h0000_0007, "trip count");
    expect_error(1'b1, 16'h2003, HOST_BAD_ADDRESS, "trip count is read-only");
    expect_read(16'h2003, 32'h0000_0007, "trip count unchanged");

    // guard controls
    $display("guard controls");
    expect_write(16'h2005, 32'hFFFF_FFFF, HOST_OK, "host trip");
    check(host_trip, "host trip set");
    expect_read(16'h2005, 32'h0000_0001, "host trip");
    expect_write(16'h2005, 32'h0000_0000, HOST_OK, "host trip release");
    check(!host_trip, "host trip released");
    expect_write(16'h2006, 32'h0000_0005, HOST_OK, "reset control");
    check(dsp_reset_request && !adc_reset_request && link_reset_request, "reset requests set");
    expect_read(16'h2006, 32'h0000_0005, "reset control");
    expect_write(16'h2006, 32'h0000_0000, HOST_OK, "reset control release");
    check(!dsp_reset_request && !adc_reset_request && !link_reset_request, "reset requests released");

    // trip clear
    $display("trip clear");
    expect_write(16'h2004, 32'h0000_0006, HOST_REFUSED, "stale trip clear");
    check(clears_seen == 1 && last_clear == 16'd6, "stale clear reaches the guard once");
    fault_present = 9'h100;
    expect_write(16'h2004, 32'h0000_0007, HOST_REFUSED, "trip clear with a fault present");
    fault_present = 9'h000;
    expect_write(16'h2004, 32'h0000_0007, HOST_OK, "trip clear");
    check(clears_seen == 3 && last_clear == 16'd7, "each clear reaches the guard once");
    expect_read(16'h2004, 32'h0000_0000, "trip clear reads zero");
    check(clears_seen == 3, "reading the trip clear clears nothing");

    // dsp reset
    $display("dsp reset");
    expect_write(16'h1003, 32'd5, HOST_REFUSED, "harmonic next of 5 before the dsp reset");
    drives_tripped = 1'b0;
    expect_write(16'h1022, 32'h0000_0051, HOST_OK, "tone on before the dsp reset");
    expect_write(16'h1021, 32'd20_000, HOST_REFUSED, "amplitude of 20,000 before the dsp reset");
    drives_tripped = 1'b1;
    dsp_reset_source = 1'b1;
    #100_000;
    check(timing_config == '0 && channel_config[3] == '0, "dsp reset clears the settings");
    check(response_config == '0 && response_request == '0 && !dut.response_refused,
          "dsp reset clears the response settings, strobes and refused bit");
    check(!dut.harmonic_refused && !harmonic_request.hold && !harmonic_request.write_harmonic
          && !harmonic_request.write_next && !harmonic_request.cancel,
          "dsp reset clears the refused bit and the requests");
    expect_error(1'b0, 16'h1000, HOST_IN_RESET, "read from a dsp domain in reset");
    expect_error(1'b1, 16'h1000, HOST_IN_RESET, "write to a dsp domain in reset");
    expect_error(1'b1, 16'h1002, HOST_REFUSED, "tag offset above 390 to a dsp domain in reset");
    expect_read(16'h2003, 32'h0000_0007, "guard still answers");
    dsp_reset_source = 1'b0;
    #200_000;
    expect_read(16'h1000, 32'h0000_0000, "harmonic after the reset");
    expect_read(16'h1005, 32'h0000_0000, "harmonic status after the reset");
    for (int address = 'h1020; address <= 'h1024; address++)
      expect_read(16'(address), 32'h0, $sformatf("response setting %h after the reset", address));
    expect_read(16'h1026, 32'h0000_0000, "response status after the reset");
    expect_write(16'h1000, 32'h0000_001E, HOST_OK, "harmonic after the reset");
    expect_read(16'h1000, 32'h0000_001E, "harmonic written after the reset");

    // Ethernet transmit reset keeps every setting
    $display("eth_tx reset");
    eth_tx_reset_source = 1'b1;
    #100_000;
    check(!request_ready && !response_valid, "no access accepted in eth_tx reset");
    eth_tx_reset_source = 1'b0;
    #100_000;
    expect_read(16'h1000, 32'h0000_001E, "harmonic kept over an eth_tx reset");

    // back-to-back requests
    $display("back-to-back requests");
    begin
      logic [15:0] addresses [16];
      logic        writes    [16];
      logic [31:0] values    [16];
      logic [2:0]  statuses  [16];
      logic [31:0] reads     [16];
      int          first_take;
      int          waited;

      for (int n = 0; n < 4; n++) begin
        values[n]      = $urandom;
        addresses[n]   = 16'h1103 + 16'(n * 16);
        writes[n]      = 1'b1;
        statuses[n]    = HOST_OK;
        reads[n]       = '0;
        addresses[n+8] = addresses[n];
        writes[n+8]    = 1'b0;
        values[n+8]    = '0;
        statuses[n+8]  = HOST_OK;
        reads[n+8]     = values[n];
      end
      addresses[4]  = 16'h0000; writes[4]  = 1'b0; values[4]  = '0; statuses[4]  = HOST_OK;          reads[4]  = 32'h4F54_4642;
      addresses[5]  = 16'h3000; writes[5]  = 1'b0; values[5]  = '0; statuses[5]  = HOST_BAD_ADDRESS; reads[5]  = '0;
      addresses[6]  = 16'h2003; writes[6]  = 1'b0; values[6]  = '0; statuses[6]  = HOST_OK;          reads[6]  = 32'd7;
      addresses[7]  = 16'h2005; writes[7]  = 1'b1; values[7]  = 1;  statuses[7]  = HOST_OK;          reads[7]  = '0;
      addresses[12] = 16'h2005; writes[12] = 1'b0; values[12] = '0; statuses[12] = HOST_OK;          reads[12] = 32'd1;
      addresses[13] = 16'h2005; writes[13] = 1'b1; values[13] = '0; statuses[13] = HOST_OK;          reads[13] = '0;
      addresses[14] = 16'h1000; writes[14] = 1'b0; values[14] = '0; statuses[14] = HOST_OK;          reads[14] = 32'h1E;
      addresses[15] = 16'h0000; writes[15] = 1'b1; values[15] = '1; statuses[15] = HOST_BAD_ADDRESS; reads[15] = '0;

      // keep request_valid high and move to the next request after each take
      @(negedge eth_tx_clk);
      response_status_log.delete();
      response_data_log.delete();
      first_take    = takes;
      request_valid = 1'b1;
      for (int n = 0; n < 16; n++) begin
        request_write   = writes[n];
        request_address = addresses[n];
        request_data    = values[n];
        while (!request_ready) @(negedge eth_tx_clk);
        @(negedge eth_tx_clk);
      end
      request_valid = 1'b0;
      waited = 0;
      while (response_status_log.size() < 16 && waited < 400) begin
        @(negedge eth_tx_clk);
        waited++;
      end
      repeat (40) @(negedge eth_tx_clk);

      check(takes - first_take == 16, $sformatf("16 back-to-back requests taken once each (%0d)", takes - first_take));
      check(response_status_log.size() == 16,
            $sformatf("16 back-to-back responses (%0d)", response_status_log.size()));
      for (int n = 0; n < 16 && n < response_status_log.size(); n++)
        check(response_status_log[n] == statuses[n] && response_data_log[n] == reads[n],
              $sformatf("back-to-back %0d at %h: status %0d data %h, expected %0d %h", n, addresses[n],
                        response_status_log[n], response_data_log[n], statuses[n], reads[n]));
    end

    // eth_tx reset while the slice holds a request
    $display("eth_tx reset with a request held in the slice");
    for (int k = 0; k < 2; k++) begin
      logic [15:0] address;
      address = k == 0 ? 16'h1000 : 16'h2005;
      @(negedge eth_tx_clk);
      request_valid   = 1'b1;
      request_write   = 1'b1;
      request_address = address;
      request_data    = 32'h0000_0055;
      while (!request_ready) @(negedge eth_tx_clk);
      @(posedge eth_tx_clk);
      #1000;
      check(dut.held, $sformatf("write to %h held in the slice when the reset comes", address));
      eth_tx_reset_source = 1'b1;
      request_valid       = 1'b0;
      #100_000;
      eth_tx_reset_source = 1'b0;
      #200_000;
    end
    expect_read(16'h1000, 32'h0000_001E, "dsp write held across an eth_tx reset is dropped");
    expect_read(16'h2005, 32'h0000_0000, "guard write held across an eth_tx reset is dropped");
    check(!host_trip, "host trip untouched by the dropped write");

    $display("latency in eth_tx clocks so far: block 0 %0d to %0d, dsp %0d to %0d, guard %0d to %0d, in reset %0d to %0d",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1], latency_min[2], latency_max[2],
             latency_min[3], latency_max[3]);

    // first clock after each reset
    $display("access in the first clock after each reset ends");
    for (int k = 0; k < 10; k++) begin
      logic [2:0]  status;
      logic [31:0] read;
      eth_tx_reset_source = 1'b1;
      repeat ($urandom_range(1, 5)) @(posedge eth_tx_clk);
      eth_tx_reset_source = 1'b0;
      do @(negedge eth_tx_clk); while (eth_tx_rst);
      access(1'b0, 16'h1000, '0, status, read, 1'b1);
      check(ready_wait == 1, $sformatf("request offered in the first clock after eth_tx reset %0d taken on the second (%0d)",
                                       k, ready_wait));
      check(status == HOST_OK && read == 32'h0000_001E,
            $sformatf("first access after eth_tx reset %0d gives status %0d data %h", k, status, read));
    end

    for (int k = 0; k < 10; k++) begin
      logic [2:0]  status;
      logic [31:0] read;
      int          tries;
      dsp_reset_source = 1'b1;
      repeat ($urandom_range(3, 8)) @(posedge dsp_clk);
      dsp_reset_source = 1'b0;
      do @(negedge dsp_clk); while (dsp_rst);
      @(negedge eth_tx_clk);
      tries = 0;
      do begin
        access(1'b1, 16'h1002, 32'(k + 1), status, read, tries == 0);
        tries++;
      end while (status == HOST_IN_RESET && tries < 10);
      check(status == HOST_OK && tries <= 4,
            $sformatf("first access after dsp reset %0d gives status %0d after %0d tries", k, status, tries));
      expect_read(16'h1002, 32'(k + 1), $sformatf("tag offset written after dsp reset %0d", k));
    end

    for (int k = 0; k < 10; k++) begin
      logic [2:0]  status;
      logic [31:0] read;
      int          tries;
      guard_reset_source = 1'b1;
      repeat ($urandom_range(3, 8)) @(posedge guard_clk);
      guard_reset_source = 1'b0;
      do @(negedge guard_clk); while (guard_rst);
      @(negedge eth_tx_clk);
      tries = 0;
      do begin
        access(1'b1, 16'h2006, 32'(k % 2 + 2), status, read, tries == 0);
        tries++;
      end while (status == HOST_IN_RESET && tries < 10);
      check(status == HOST_OK && tries <= 4,
            $sformatf("first access after guard reset %0d gives status %0d after %0d tries", k, status, tries));
      expect_read(16'h2006, 32'(k % 2 + 2), $sformatf("reset control written after guard reset %0d", k));
    end
    expect_write(16'h2006, 32'h0000_0000, HOST_OK, "reset control release");

    // Take a dsp read and a guard read on each of the 25 eth_tx clocks of the
    // 200 ns period that the eth_tx and dsp clocks share, so that the dsp
    // latency is measured at every phase.
    $display("latency at every clock phase");
    for (int k = 0; k < 25; k++)
      for (int b = 1; b <= 2; b++) begin
        logic [2:0]  status;
        logic [31:0] read;
        do @(negedge eth_tx_clk); while (($time / 8000) % 25 != k);
        access(1'b0, b == 1 ? 16'h1000 : 16'h2003, '0, status, read, 1'b1);
        check(status == HOST_OK && ready_wait == 0,
              $sformatf("read of block %0d at phase %0d taken at once and answered ok", b, k));
        phase_min[b] = latency < phase_min[b] ? latency : phase_min[b];
        phase_max[b] = latency > phase_max[b] ? latency : phase_max[b];
      end
    $display("latency over the phases: dsp %0d to %0d, guard %0d to %0d",
             phase_min[1], phase_max[1], phase_min[2], phase_max[2]);

    // latency and reset hazards
    $display("latency in eth_tx clocks: block 0 %0d to %0d, dsp %0d to %0d, guard %0d to %0d, in reset %0d to %0d, %s %0d to %0d",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1], latency_min[2], latency_max[2],
             latency_min[3], latency_max[3], "refused tag offset", latency_min[4], latency_max[4]);
    check(latency_min[0] == 2 && latency_max[0] == 2, "block 0 answered two clocks after it is taken");
    check(latency_min[4] == 2 && latency_max[4] == 2, "refused tag offset answered two clocks after it is taken");
    check(latency_min[3] == 3 && latency_max[3] == 3, "in-reset answered three clocks after it is taken");
    check(phase_min[1] >= 14 && phase_max[1] <= 15, "dsp block answered 14 to 15 clocks after it is taken at every phase");
    check(phase_min[2] >= 14 && phase_max[2] <= 16, "guard block answered 14 to 16 clocks after it is taken at every phase");
    check(latency_min[1] >= 14 && latency_max[1] <= 17, "dsp block answered 14 to 17 clocks after it is taken, also after a dsp reset");
    check(latency_min[2] >= 14 && latency_max[2] <= 17, "guard block answered 14 to 17 clocks after it is taken, also after a guard reset");
    check(starts_in_reset == 0, $sformatf("no crossing start during an eth_tx reset (%0d)", starts_in_reset));

    $display("register_file: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL: time-out");
    $display("register_file: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
