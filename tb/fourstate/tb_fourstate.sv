// Four-state run of otfb_top

`timescale 1ps/1ps

module tb_fourstate;

  // run length after the last reset release and after the host script, and the end of
  // a run that has not finished, in ps
  parameter longint AFTER_RELEASE = 20_000_000;
  parameter longint AFTER_SCRIPT  = 5_000_000;
  longint           deadline      = 600_000_000;

  // bad inputs for the planted fault runs
  string plant = "";

  logic        reference = 1'b0;
  logic        adc_bit_clk = 1'b0;
  logic        adc_frame = 1'b0;
  logic [15:0] adc_data = 16'd0;
  logic        link_clk = 1'b0;
  logic        link_data = 1'b0;
  logic        link_frame = 1'b0;
  logic        tag = 1'b0;
  wire         rgmii_rxc;
  wire         rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;

  wire         rf_off;
  wire  [13:0] dac_a_data, dac_b_data, dac_c_data, dac_d_data;
  wire         dac_a_clk, dac_b_clk, dac_c_clk, dac_d_clk;
  wire         dac_a_select, dac_b_select, dac_c_select, dac_d_select;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         mdc, phy_reset_n;
  wire         mdio;

  pullup (mdio);

  otfb_top dut (
    .adc_bit_clk, .adc_frame, .adc_data, .reference, .link_clk, .link_data, .link_frame, .tag,
    .rf_off, .dac_a_data, .dac_b_data, .dac_a_clk, .dac_b_clk, .dac_a_select, .dac_b_select,
    .dac_c_data, .dac_d_data, .dac_c_clk, .dac_d_clk, .dac_c_select, .dac_d_select,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n);

  // ---------------------------------------------------------------- sources

  // machine reference, 40 MHz
  always #12500 reference = !reference;

  // host on the RGMII pins, receive clock at 125 MHz
  fourstate_host host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  // Octal ADC at 140 MHz DDR. Frame n starts 6.1 ns after reference edge n, the frame
  // lane sends 1111000 and each channel a slow ramp.
  real       bit_time;
  integer    frame;
  integer    step;
  logic [13:0] word;

  initial begin
    bit_time = 25000.0 / 7.0;
    frame = 0;
    #6100;
    forever begin
      word = 14'(frame * 37);
      for (step = 0; step < 7; step = step + 1) begin
        adc_frame = step < 4;
        adc_data = {8{word[13 - step], word[6 - step]}};
        #(bit_time / 2.0) adc_bit_clk = !adc_bit_clk;
        #(bit_time / 2.0);
      end
      frame = frame + 1;
    end
  end

  // Revolution link at 100 Mb/s, one word per microsecond launched on the falling edge,
  // so that the timing engine runs and the grid and return streams carry samples. Bit 31
  // of f_rev carries the switch flag while link_flag is set.
  function automatic logic [15:0] crc16(input logic [47:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  localparam logic [31:0] FREQUENCY = 32'd716800000;  // 175 kHz in 2^-12 Hz
  logic [15:0] sequence_count = 16'hFFF0;
  logic [63:0] link_word;
  integer      link_bit = -1;
  integer      link_tick = 0;
  logic        link_flag = 1'b0;
  integer      flagged_words = 0;
  logic [31:0] link_field;

  always #5000 link_clk = !link_clk;

  always @(negedge link_clk) begin
    if (link_tick % 100 == 20) begin
      link_field = {link_flag, FREQUENCY[30:0]};
      link_word = {sequence_count, link_field, crc16({sequence_count, link_field})};
      if (link_flag) flagged_words = flagged_words + 1;
      sequence_count = sequence_count + 16'd1;
      link_bit = 0;
    end
    link_tick = link_tick + 1;
    if (link_bit >= 0 && link_bit < 64) begin
      link_data <= link_word[63 - link_bit];
      link_frame <= 1'b1;
      link_bit = link_bit + 1;
    end else begin
      link_data <= 1'b0;
      link_frame <= 1'b0;
      link_bit = -1;
    end
  end

  // tag, 50 ns once per turn at 175 kHz
  initial begin
    #1714286;
    forever begin
      tag = plant != "no_tag";
      #50000 tag = 1'b0;
      #(5714286 - 50000);
    end
  end

  // ---------------------------------------------------------------- resets

  localparam int DOMAINS = 6;
  localparam int GUARD   = 0;
  localparam int ETH_TX  = 1;
  localparam int ETH_RX  = 2;
  localparam int LINK    = 3;
  localparam int ADC     = 4;
  localparam int DSP     = 5;

  string  domain_name [DOMAINS] = '{"guard", "eth_tx", "eth_rx", "link", "adc", "dsp"};
  wire    [DOMAINS-1:0] domain_reset = {dut.dsp_rst, dut.adc_rst, dut.link_rst, dut.eth_rx_rst,
                                        dut.eth_tx_rst, dut.guard_rst};
  logic   [DOMAINS-1:0] asserted = '0;
  logic   [DOMAINS-1:0] released = '0;
  longint release_time [DOMAINS];
  longint latest_release = 0;
  integer releases = 0;
  integer failures = 0;

  // Record the first release of each reset after it has been asserted. A reset that
  // leaves an unknown value without having been asserted fails the run.
  logic [DOMAINS-1:0] previous_reset = '1;

  always @(domain_reset) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (domain_reset[d] === 1'b1 && previous_reset[d] !== 1'b1 && released[d])
        $display("four-state: %0s reset asserted at %0.3f us", domain_name[d], $time / 1.0e6);
      if (domain_reset[d] === 1'b0 && previous_reset[d] !== 1'b0) begin
        releases = releases + 1;
        latest_release = $time;
        if (released[d])
          $display("four-state: %0s reset released again at %0.3f us", domain_name[d], $time / 1.0e6);
      end
      if (domain_reset[d] === 1'b1) asserted[d] = 1'b1;
      if (domain_reset[d] === 1'b0 && !released[d]) begin
        if (!asserted[d]) begin
          $display("FAIL four-state: the %0s reset left an unknown value at %0.3f us without being asserted",
                   domain_name[d], $time / 1.0e6);
          failures = failures + 1;
        end
        released[d] = 1'b1;
        release_time[d] = $time;
        $display("four-state: %0s reset released at %0.3f us", domain_name[d], $time / 1.0e6);
      end
    end
    previous_reset = domain_reset;
  end

  // ---------------------------------------------------------------- checks

  // control signals, each with its domain and hierarchical name
  localparam int CHANNELS = 8;
  localparam int STREAMS  = 7;
  localparam int PINS     = 14;
  localparam int SIGNALS  = PINS + STREAMS * CHANNELS;

  wire [PINS-1:0] pins = {mdio, phy_reset_n, mdc, rgmii_txc, rgmii_tx_ctl, rf_off,
                          dac_d_select, dac_c_select, dac_b_select, dac_a_select,
                          dac_d_clk, dac_c_clk, dac_b_clk, dac_a_clk};
  string pin_name [PINS] = '{"dac_a_clk", "dac_b_clk", "dac_c_clk", "dac_d_clk",
                             "dac_a_select", "dac_b_select", "dac_c_select", "dac_d_select",
                             "rf_off", "rgmii_tx_ctl", "rgmii_txc", "mdc", "phy_reset_n", "mdio"};
  integer pin_domain [PINS] = '{DSP, DSP, DSP, DSP, DSP, DSP, DSP, DSP,
                                GUARD, ETH_TX, ETH_TX, ETH_TX, ETH_TX, ETH_TX};

  string stream_name [STREAMS] = '{"mixed_valid", "decimated.valid", "grid.valid", "comb_out.valid",
                                   "comb_path.valid", "direct.valid", "dac_valid"};

  wire [SIGNALS-1:0] control;
  string  control_name [SIGNALS];
  integer control_domain [SIGNALS];

  assign control[PINS-1:0] = pins;

  for (genvar c = 0; c < CHANNELS; c++) begin : stream
    assign control[PINS + STREAMS * c +: STREAMS] = {
      dut.channel_slice[c].channel_unit.dac_valid,
      dut.channel_slice[c].channel_unit.direct.valid,
      dut.channel_slice[c].channel_unit.comb_path.valid,
      dut.channel_slice[c].channel_unit.comb_out.valid,
      dut.channel_slice[c].channel_unit.grid.valid,
      dut.channel_slice[c].channel_unit.decimated.valid,
      dut.channel_slice[c].channel_unit.mixed_valid};
  end

  initial begin
    for (int p = 0; p < PINS; p++) begin
      control_name[p] = {"tb_fourstate.", pin_name[p]};
      control_domain[p] = pin_domain[p];
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int s = 0; s < STREAMS; s++) begin
        control_name[PINS + STREAMS * c + s] =
            $sformatf("tb_fourstate.dut.channel_slice[%0d].channel_unit.%0s", c, stream_name[s]);
        control_domain[PINS + STREAMS * c + s] = DSP;
      end
  end

  // Count the rising edges of each control after its release, so that a run in which a
  // stream never carries a sample fails instead of passing on constant flags.
  longint rises [SIGNALS];

  for (genvar s = 0; s < SIGNALS; s++) begin : activity
    initial rises[s] = 0;

    always @(posedge control[s])
      if (released[control_domain[s]] && control[s] === 1'b1) rises[s] = rises[s] + 1;
  end

  // The DAC data and rgmii_txd pins must be known from the third rising edge of their
  // clocks after configuration on, through every reset (protection and Ethernet sections).
  localparam int DATA_BITS = 60;

  wire [DATA_BITS-1:0] data = {dac_a_data, dac_b_data, dac_c_data, dac_d_data, rgmii_txd};
  longint first_unknown_data = -1;
  longint unknown_data = 0;
  logic   [DATA_BITS-1:0] data_reported = '0;
  integer dsp_edges = 0;
  integer eth_tx_edges = 0;

  // Count 1 ps late, so that the output registers have taken their new value on the
  // edge that opens the check.
  always @(posedge dut.dsp_clk) if (dsp_edges < 3) dsp_edges <= #1 dsp_edges + 1;
  always @(posedge dut.eth_tx_clk) if (eth_tx_edges < 3) eth_tx_edges <= #1 eth_tx_edges + 1;
  always @(dsp_edges or eth_tx_edges) scan_data("at the third clock edge");

  function automatic string data_name(input int bit_index);
    if (bit_index < 4) return $sformatf("rgmii_txd[%0d]", bit_index);
    return $sformatf("dac_%s_data[%0d]", (bit_index - 4) / 14 == 3 ? "a" : (bit_index - 4) / 14 == 2 ? "b"
                                        : (bit_index - 4) / 14 == 1 ? "c" : "d", (bit_index - 4) % 14);
  endfunction

  task automatic scan_data(input string moment);
    logic [DATA_BITS-1:0] valid;
    valid = {{DATA_BITS - 4{dsp_edges >= 3}}, {4{eth_tx_edges >= 3}}};
    if (^(data & valid) === 1'bx) begin
      unknown_data = unknown_data + 1;
      failures = failures + 1;
      if (first_unknown_data < 0) first_unknown_data = $time;
      for (int b = 0; b < DATA_BITS; b++)
        if (valid[b] && data[b] !== 1'b0 && data[b] !== 1'b1 && !data_reported[b]) begin
          $display("FAIL four-state: %0s is %b at %0.3f us (%0s)", data_name(b), data[b], $time / 1.0e6, moment);
          data_reported[b] = 1'b1;
        end
    end
  endtask

  always @(data) scan_data("on a change");

  // controls whose domain has left reset
  logic [SIGNALS-1:0] armed = '0;

  always @(released)
    for (int s = 0; s < SIGNALS; s++) armed[s] = released[control_domain[s]];

  longint checks = 0;
  longint unknown = 0;
  logic   [SIGNALS-1:0] reported = '0;

  // Check at every release and on every change, which sees every value that a control
  // takes, and once a microsecond besides. Any unknown bit makes the reduction unknown.
  task automatic scan(input string moment);
    checks = checks + 1;
    if (^(control & armed) === 1'bx)
      for (int s = 0; s < SIGNALS; s++)
        if (armed[s] && control[s] !== 1'b0 && control[s] !== 1'b1) begin
          unknown = unknown + 1;
          failures = failures + 1;
          if (!reported[s])
            $display("FAIL four-state: %0s is %b at %0.3f us (%0s), %0s reset released at %0.3f us",
                     control_name[s], control[s], $time / 1.0e6, moment, domain_name[control_domain[s]],
                     release_time[control_domain[s]] / 1.0e6);
          reported[s] = 1'b1;
        end
  endtask

  always @(control or armed) scan("on a change");

  // With +stream_unknown, one grid slot of channel 5 fires with an unknown value 5 us
  // after the dsp release, which the grid valid probe must report.
  initial begin
    #1;
    if ($test$plusargs("stream_unknown") || plant == "stream_unknown") begin
      wait (released[DSP]);
      #5_000_000;
      @(negedge dut.dsp_clk);
      force dut.channel_slice[5].channel_unit.grid_unit.fire = 1'bx;
      @(negedge dut.dsp_clk);
      release dut.channel_slice[5].channel_unit.grid_unit.fire;
      $display("four-state: planted an unknown grid fire in channel 5 at %0.3f us", $time / 1.0e6);
    end
  end

  // ---------------------------------------------------------------- host script

  // registers
  localparam logic [15:0] IDENT            = 16'h0000;
  localparam logic [15:0] HARMONIC         = 16'h1000;
  localparam logic [15:0] EXTERNAL_DELAY   = 16'h1001;
  localparam logic [15:0] TAG_OFFSET       = 16'h1002;
  localparam logic [15:0] HARMONIC_NEXT    = 16'h1003;
  localparam logic [15:0] HARMONIC_STATUS  = 16'h1005;
  localparam logic [15:0] TURN_COUNT       = 16'h1006;
  localparam logic [15:0] SNAPSHOT_CONTROL = 16'h1007;
  localparam logic [15:0] SNAPSHOT_STATE   = 16'h1008;
  localparam logic [15:0] LINK_DROPPED     = 16'h1017;
  localparam logic [15:0] CHANNEL_BASE     = 16'h1100;
  localparam logic [15:0] GUARD_STATUS     = 16'h2000;
  localparam logic [15:0] FAULT_PRESENT    = 16'h2001;
  localparam logic [15:0] TRIP_COUNT       = 16'h2003;
  localparam logic [15:0] TRIP_CLEAR       = 16'h2004;
  localparam logic [15:0] HOST_TRIP        = 16'h2005;
  localparam logic [15:0] RESET_CONTROL    = 16'h2006;
  localparam logic [15:0] CAPTURE_CHANNEL  = 16'h8004;
  localparam logic [15:0] SNAPSHOT_RECORD  = 16'hC000;
  localparam logic [15:0] SNAPSHOT_WINDOW  = 16'hC800;

  localparam int SNAPSHOT_ARM    = 1;
  localparam int SNAPSHOT_RESUME = 3;
  localparam int SNAPSHOT_TURNS  = 1;
  localparam int SNAPSHOT_FROZEN = 3;
  localparam int SNAPSHOT_WORDS  = 3;

  localparam int STATUS_OK       = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_REFUSED  = 4;

  localparam logic [13:0] MID_SCALE   = 14'h2000;
  localparam int          H_START     = 50;
  localparam int          H_SWITCHED  = 51;
  localparam int          TAG_DELAY   = 120;
  localparam logic [31:0] FREQUENCY_WORD = 32'd716800000;

  integer passed_checks = 0;
  integer failed_checks = 0;
  integer failed_requests = 0;
  logic   script_done = 1'b0;
  longint script_end = 0;
  integer kind;

  task automatic check(input logic ok, input string name, input string detail);
    if (ok === 1'b1) begin
      passed_checks = passed_checks + 1;
      $display("four-state: pass  %0s (%0s) at %0.3f us", name, detail, $time / 1.0e6);
    end else begin
      failed_checks = failed_checks + 1;
      failures = failures + 1;
      $display("FAIL four-state: %0s (%0s) at %0.3f us", name, detail, $time / 1.0e6);
    end
  endtask

  // Run the request in the host and require an executed or cached reply with one entry
  // per operation. A cached reply answers a copy sent again after a lost reply and gives
  // the statuses of the one execution. Statuses are left to the caller.
  task automatic run_request(input string name);
    host.exchange(1'b0, kind);
    if ((kind != 0 && kind != 1) || host.reply_entries != host.count) begin
      failed_requests = failed_requests + 1;
      failures = failures + 1;
      $display("FAIL four-state: request '%0s' got reply kind %0d with %0d of %0d entries at %0.3f us",
               name, kind, host.reply_entries, host.count, $time / 1.0e6);
    end
  endtask

  // DAC pins, as the DACs see them between clock edges
  function automatic logic drives_at_mid_scale();
    return dac_a_data === MID_SCALE && dac_b_data === MID_SCALE && dac_c_data === MID_SCALE
           && dac_d_data === MID_SCALE;
  endfunction

  // Count DAC A words away from mid-scale while the drives should be live.
  logic   drives_live = 1'b0;
  longint live_words = 0;
  longint off_mid_scale = 0;

  always @(posedge dac_a_clk)
    if (drives_live) begin
      live_words = live_words + 1;
      if (dac_a_data !== MID_SCALE) off_mid_scale = off_mid_scale + 1;
    end

  // settings as the netlist smoke test writes them, and three read-backs
  task automatic configure(input string name);
    integer bad;
    for (int attempt = 0; attempt < 6; attempt++) begin
      host.clear();
      host.write(HARMONIC, H_START);
      host.write(EXTERNAL_DELAY, 0);
      host.write(TAG_OFFSET, TAG_DELAY);
      for (int c = 0; c < CHANNELS; c++) begin
        host.write(CHANNEL_BASE + 16 * c, plant == "zero_gains" ? 0 : 32'h08000 + 32'h800 * c);
        host.write(CHANNEL_BASE + 16 * c + 1, 32'h10000);
        host.write(CHANNEL_BASE + 16 * c + 2, plant == "zero_gains" ? 0 : 32'h0C000);
        host.write(CHANNEL_BASE + 16 * c + 3, 32'h20000000 * c);
      end
      host.read(HARMONIC);
      host.read(TAG_OFFSET);
      host.read(CHANNEL_BASE + 16 * 7 + 2);
      run_request(name);
      bad = 0;
      for (int i = 0; i < host.count; i++) if (host.status[i] != STATUS_OK) bad = bad + 1;
      if (bad == 0 || attempt == 5) break;
      $display("four-state: %0d settings not taken, writing them again", bad);
      #5_000_000;
    end
    check(bad == 0, {name, ": settings written"}, $sformatf("%0d operations, %0d not ok", host.count, bad));
    check(host.data[35] === H_START && host.data[36] === TAG_DELAY && host.data[37] === (plant == "zero_gains" ? 0 : 32'h0C000),
          {name, ": settings read back"},
          $sformatf("HARMONIC %0d, TAG_OFFSET %0d, COMB_GAIN %05h", host.data[35], host.data[36], host.data[37]));
  endtask

  // wait for every fault to go, then clear the trip with the count
  task automatic clear_trip(input string name);
    logic [31:0] faults;
    logic [31:0] trips;
    faults = 32'hFFFFFFFF;
    for (int poll = 0; poll < 40 && faults != 0; poll++) begin
      host.clear();
      host.read(FAULT_PRESENT);
      host.read(TRIP_COUNT);
      run_request({name, ": fault poll"});
      faults = host.data[0];
      trips = host.data[1];
      if (faults != 0) #5_000_000;
    end
    check(faults === 0, {name, ": every fault gone"}, $sformatf("FAULT_PRESENT %03h", faults));
    if (plant == "missing_clear" && name == "host trip") begin
      $display("four-state: planted a missing clear after the host trip");
      #1_000_000;
    end else begin
      host.clear();
      host.write(TRIP_CLEAR, trips);
      host.read(GUARD_STATUS);
      run_request({name, ": trip clear"});
      check(host.status[0] == STATUS_OK && host.data[1][1:0] === 2'b00, {name, ": trip clear accepted"},
            $sformatf("status %0d, trip count %0d, GUARD_STATUS %02h", host.status[0], trips, host.data[1]));
      #500_000;
    end
    check(rf_off === 1'b0, {name, ": rf_off low after the clear"}, $sformatf("pin %b", rf_off));
    drives_live = rf_off === 1'b0;
  endtask

  // Read the snapshot record and three words of channel 2 around the switch turn's
  // start, then resume the store and see its window refused.
  task automatic read_snapshot(input logic [15:0] switch_turn);
    logic [9:0]  pointer;
    logic [9:0]  address [SNAPSHOT_WORDS];
    logic [31:0] record [10];
    integer      bad;
    integer      nonzero;
    integer      extended;

    host.clear();
    host.write(CAPTURE_CHANNEL, 2);
    for (int r = 0; r < 10; r++) host.read(SNAPSHOT_RECORD + r);
    run_request("snapshot record");
    bad = 0;
    for (int i = 0; i < host.count; i++) if (host.status[i] != STATUS_OK) bad = bad + 1;
    for (int r = 0; r < 10; r++) record[r] = host.data[r + 1];
    pointer = record[1][9:0];
    check(bad == 0 && record[0] === 1 && record[5][15:0] === switch_turn && record[5][20:16] === SNAPSHOT_TURNS
          && record[5][25:24] === 2'd1 && record[5][28] === 1'b1 && record[6][14:0] === {7'(H_SWITCHED), 1'b0, 7'(H_START)}
          && record[7][29:0] === FREQUENCY_WORD[29:0] && record[2][5:0] === 6'd0 && record[3] >= 64 * (SNAPSHOT_TURNS + 1),
          "snapshot record", $sformatf("%0d not ok, status %0d, pointer %0d, index %0d, labelled %0d, event %08h, harmonic %04h, frequency %0d, error %08h, trim %08h",
                                       bad, record[0], pointer, record[2], record[3], record[5], record[6], record[7],
                                       record[8], record[9]));

    // newest word, and the last word before and the first word of the switch turn
    address[0] = pointer - 10'd1;
    address[1] = pointer - 10'd64 * SNAPSHOT_TURNS - 10'd1;
    address[2] = pointer - 10'd64 * SNAPSHOT_TURNS;
    host.clear();
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      host.read(SNAPSHOT_WINDOW + 2 * address[w]);
      host.read(SNAPSHOT_WINDOW + 2 * address[w] + 1);
    end
    run_request("snapshot words");
    bad = 0;
    nonzero = 0;
    extended = 0;
    for (int i = 0; i < host.count; i++) begin
      if (host.status[i] != STATUS_OK) bad = bad + 1;
      if (host.data[i] !== 0) nonzero = nonzero + 1;
      if (host.data[i][31:17] === {15{host.data[i][17]}}) extended = extended + 1;
    end
    check(bad == 0 && nonzero > 0 && extended == host.count, "snapshot words read",
          $sformatf("%0d of %0d not ok, %0d nonzero, %0d sign-extended; word %0d I %08h Q %08h, %0d I %08h Q %08h, %0d I %08h Q %08h",
                    bad, host.count, nonzero, extended, address[0], host.data[0], host.data[1], address[1], host.data[2],
                    host.data[3], address[2], host.data[4], host.data[5]));

    // resume, and see the window refused while the store runs
    host.clear();
    if (plant == "no_resume") $display("four-state: planted a snapshot that is never resumed");
    else host.write(SNAPSHOT_CONTROL, SNAPSHOT_RESUME);
    run_request("snapshot resume");
    for (int poll = 0; poll < 10; poll++) begin
      #1_000_000;
      host.clear();
      host.read(SNAPSHOT_STATE);
      host.read(SNAPSHOT_RECORD);
      host.read(SNAPSHOT_WINDOW);
      run_request("snapshot release poll");
      if (host.data[0] === 0) break;
    end
    check(host.data[0] === 0 && host.data[1] === 0 && host.status[2] == STATUS_REFUSED,
          "snapshot resumed, window refused", $sformatf("SNAPSHOT_STATE %0d, SNAPSHOT_STATUS %0d, window status %0d",
                                                        host.data[0], host.data[1], host.status[2]));
  endtask

  initial begin : script
    logic [31:0] value;
    logic [31:0] trips;
    logic [15:0] switch_turn;
    integer      polls;
    longint      live_before;
    longint      off_before;

    // settle the bridge and see the dsp block in reset
    wait (released[ETH_TX]);
    if (plant == "bad_mac") host.destination = 48'h024F54464202;
    #2_000_000;
    host.exchange(1'b1, kind);
    check(kind == 3, "resync accepted", $sformatf("kind %0d, session %0d, %0d copies sent", kind, host.session,
                                                  host.retransmissions + 1));
    host.clear();
    host.read(IDENT);
    host.read(GUARD_STATUS);
    host.write(HARMONIC, H_START);
    run_request("identification");
    check(host.status[0] == STATUS_OK && host.data[0] === 32'h4F544642, "IDENT read",
          $sformatf("status %0d, %08h", host.status[0], host.data[0]));
    check(host.status[1] == STATUS_OK && host.data[1][3] === 1'b1 && host.data[1][1:0] === 2'b11,
          "GUARD_STATUS shows the dsp held and tripped", $sformatf("%02h", host.data[1]));
    check(host.status[2] == STATUS_IN_RESET, "HARMONIC write in the dsp reset answers error-in-reset",
          $sformatf("status %0d", host.status[2]));

    // wait for the guard to release the dsp domain
    value = 32'hFF;
    for (polls = 0; polls < (plant == "short_wait" ? 2 : 60) && value[3] !== 1'b0; polls++) begin
      #5_000_000;
      host.clear();
      host.read(GUARD_STATUS);
      run_request("GUARD_STATUS poll");
      value = host.data[0];
    end
    check(value[3] === 1'b0, "dsp domain released by the guard", $sformatf("GUARD_STATUS %02h", value));

    // settings, lock and the first clear
    configure("power-up");
    clear_trip("power-up");

    // wait for the grid to settle after the lock
    value = 0;
    for (polls = 0; polls < 20 && value[5] !== 1'b1; polls++) begin
      host.clear();
      host.read(HARMONIC_STATUS);
      run_request("settle poll");
      value = host.data[0];
      if (value[5] !== 1'b1) #2_000_000;
    end
    check(value[5] === 1'b1, "grid settled after the lock", $sformatf("HARMONIC_STATUS %08h", value));

    // arm the snapshot and the switch to h + 1
    host.clear();
    if (plant == "no_snapshot_arm") $display("four-state: planted a snapshot that is never armed");
    else host.write(SNAPSHOT_CONTROL, SNAPSHOT_TURNS << 8 | SNAPSHOT_ARM);
    host.write(HARMONIC_NEXT, plant == "arm_out_of_range" ? 78 : H_SWITCHED);
    host.read(HARMONIC_STATUS);
    host.read(SNAPSHOT_STATE);
    run_request("arm");
    check(host.status[host.count - 3] == STATUS_OK && host.data[host.count - 2][2:0] === 3'b001, "switch armed",
          $sformatf("status %0d, HARMONIC_STATUS %08h", host.status[host.count - 3], host.data[host.count - 2]));
    check(host.status[0] == STATUS_OK && host.data[host.count - 1] === 1, "snapshot armed",
          $sformatf("status %0d, SNAPSHOT_STATE %0d", host.status[0], host.data[host.count - 1]));

    // flag ten link words
    if (plant == "no_flag") $display("four-state: planted a link without the switch flag");
    else link_flag = 1'b1;
    #10_000_000;
    link_flag = 1'b0;
    $display("four-state: %0d link words flagged", flagged_words);

    // the switch must have run
    value = 0;
    for (polls = 0; polls < 10 && value[2] !== 1'b1; polls++) begin
      host.clear();
      host.read(HARMONIC_STATUS);
      host.read(HARMONIC);
      host.read(FAULT_PRESENT);
      run_request("switch poll");
      value = host.data[0];
      if (value[2] !== 1'b1) #2_000_000;
    end
    switch_turn = value[31:16];
    check(value[4:0] === 5'b00100 && host.data[1] === H_SWITCHED && host.data[2] === 0,
          "switch done", $sformatf("HARMONIC_STATUS %08h, HARMONIC %0d, FAULT_PRESENT %03h",
                                   value, host.data[1], host.data[2]));
    check(rf_off === 1'b0, "rf_off low through the switch", $sformatf("pin %b", rf_off));

    // the snapshot freezes a turn after the switch turn's sample 0
    value = 0;
    for (polls = 0; polls < 10 && value !== SNAPSHOT_FROZEN; polls++) begin
      host.clear();
      host.read(SNAPSHOT_STATE);
      run_request("snapshot poll");
      value = host.data[0];
      if (value !== SNAPSHOT_FROZEN) #2_000_000;
    end
    check(value === SNAPSHOT_FROZEN, "snapshot frozen", $sformatf("SNAPSHOT_STATE %0d", value));
    read_snapshot(switch_turn);

    // host trip: RF-off, mid-scale, a refused clear, held after the release, then cleared
    live_before = live_words;
    off_before = off_mid_scale;
    host.clear();
    host.write(HOST_TRIP, plant != "no_host_trip");
    run_request("host trip");
    #1_000_000;
    check(rf_off === 1'b1 && drives_at_mid_scale(), "host trip: rf_off high and drives at mid-scale",
          $sformatf("pin %b, DAC %04h %04h %04h %04h", rf_off, dac_a_data, dac_b_data, dac_c_data, dac_d_data));
    drives_live = 1'b0;
    check(live_before > 100 && off_before > live_before / 2, "drives carried signal before the trip",
          $sformatf("%0d of %0d DAC A words off mid-scale", off_before, live_before));

    if (plant == "early_release") begin
      $display("four-state: planted a host trip released before the first clear");
      host.clear();
      host.write(HOST_TRIP, 0);
      run_request("host trip release");
      #1_000_000;
    end
    host.clear();
    host.read(FAULT_PRESENT);
    host.read(TRIP_COUNT);
    run_request("host trip count");
    value = host.data[0];
    trips = host.data[1];
    host.clear();
    host.write(TRIP_CLEAR, trips);
    run_request("clear while tripped");
    check(host.status[0] == STATUS_REFUSED && value[7] === 1'b1, "host trip: clear refused while the fault is present",
          $sformatf("status %0d, FAULT_PRESENT %03h", host.status[0], value));
    host.clear();
    host.write(HOST_TRIP, 0);
    run_request("host trip release");
    #2_000_000;
    check(rf_off === 1'b1, "host trip: rf_off held after the fault has gone", $sformatf("pin %b", rf_off));
    clear_trip("host trip");
    #2_000_000;

    // dsp reset from the host while the link runs
    host.clear();
    if (plant == "no_dsp_reset") $display("four-state: planted a dsp reset that is never requested");
    else host.write(RESET_CONTROL, 1);
    host.read(LINK_DROPPED);
    run_request("dsp reset");
    #2_000_000;
    host.clear();
    host.read(HARMONIC);
    host.read(GUARD_STATUS);
    host.read(FAULT_PRESENT);
    run_request("dsp reset status");
    check(host.status[0] == STATUS_IN_RESET && host.data[1][1:0] === 2'b11 && host.data[2][2] === 1'b1,
          "dsp reset: block 1 in reset, heartbeat fault tripped",
          $sformatf("HARMONIC status %0d, GUARD_STATUS %02h, FAULT_PRESENT %03h", host.status[0], host.data[1],
                    host.data[2]));
    check(drives_at_mid_scale() && {dac_a_select, dac_b_select, dac_c_select, dac_d_select} === 4'b0000 && rf_off === 1'b1,
          "dsp reset: drives at mid-scale, selects low, rf_off high",
          $sformatf("DAC %04h %04h %04h %04h, selects %b%b%b%b, rf_off %b", dac_a_data, dac_b_data, dac_c_data,
                    dac_d_data, dac_a_select, dac_b_select, dac_c_select, dac_d_select, rf_off));
    host.clear();
    host.write(RESET_CONTROL, 0);
    run_request("dsp reset release");
    value = 32'hFF;
    for (polls = 0; polls < 10; polls++) begin
      #1_000_000;
      host.clear();
      host.read(HARMONIC);
      host.read(HARMONIC_STATUS);
      run_request("dsp release poll");
      if (host.status[0] == STATUS_OK) break;
    end
    check(host.status[0] == STATUS_OK && host.data[0] === 0 && host.data[1][4:0] === 5'b00000 && host.data[1][31:16] === 0,
          "dsp reset: harmonic state cleared",
          $sformatf("status %0d, HARMONIC %0d, HARMONIC_STATUS %08h", host.status[0], host.data[0], host.data[1]));

    // settings again, lock and clear
    configure("after the dsp reset");
    clear_trip("after the dsp reset");
    live_before = live_words;
    off_before = off_mid_scale;
    #5_000_000;
    check(live_words - live_before > 100 && off_mid_scale - off_before > (live_words - live_before) / 2,
          "drives carry signal after the dsp reset",
          $sformatf("%0d of %0d DAC A words off mid-scale", off_mid_scale - off_before, live_words - live_before));
    drives_live = 1'b0;

    check(failed_requests == 0 && host.bad_frames == 0, "every request executed with a good reply",
          $sformatf("%0d requests, %0d copies sent again, %0d reply frames, %0d bad, %0d not executed",
                    host.requests, host.retransmissions, host.frames_received, host.bad_frames, failed_requests));
    script_done = 1'b1;
    script_end = $time;
  end

  // Plants: an unknown bit in a DAC data register for one clock after the first
  // clear, and one in a transmit data register during a reply.
  initial begin
    #1;
    if (plant == "dac_unknown") begin
      wait (drives_live);
      #3_000_000;
      @(posedge dut.dsp_clk);
      #1000 force dut.dac.bus[1].data_bit[5].data_register.first = 1'bx;
      @(posedge dut.dsp_clk);
      #1000 release dut.dac.bus[1].data_bit[5].data_register.first;
      $display("four-state: planted an unknown bit in the dac_b_data[5] register at %0.3f us", $time / 1.0e6);
    end
  end

  initial begin
    #1;
    if (plant == "txd_unknown") begin
      wait (drives_live);
      @(posedge rgmii_tx_ctl);
      repeat (40) @(posedge dut.eth_tx_clk);
      #1000 force dut.rgmii_tx[2].tx_register.first = 1'bx;
      @(posedge dut.eth_tx_clk);
      #1000 release dut.rgmii_tx[2].tx_register.first;
      $display("four-state: planted an unknown bit in the rgmii_txd[2] register at %0.3f us", $time / 1.0e6);
    end
  end

  // ---------------------------------------------------------------- progress and end

  longint fewest;

  initial begin
    integer deadline_us;
    if ($value$plusargs("deadline_us=%d", deadline_us)) deadline = longint'(deadline_us) * 1_000_000;
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("four-state: planted fault '%0s' is active", plant);
    while ($time < deadline && !(script_done && &released && $time >= latest_release + AFTER_RELEASE
                                 && $time >= script_end + AFTER_SCRIPT)) begin
      #1_000_000;
      scan("sampled");
      scan_data("sampled");
      if ($time % 20_000_000 == 0)
        $display("four-state: %0d us, %0d of %0d resets released, %0d unknown control values, %0d unknown data values",
                 $time / 1_000_000, $countones(released), DOMAINS, unknown, unknown_data);
    end

    $display("four-state: %0d control signals checked at %0d changes and samples to %0.3f us",
             SIGNALS, checks, $time / 1.0e6);
    if (first_unknown_data < 0)
      $display("four-state: no DAC or RGMII data bit unknown from the third edge of its clock on");
    else
      $display("FAIL four-state: %0d unknown DAC or RGMII data values, the first at %0.3f us", unknown_data,
               first_unknown_data / 1.0e6);
    for (int s = 0; s < STREAMS; s++) begin
      fewest = rises[PINS + s];
      for (int c = 1; c < CHANNELS; c++)
        if (rises[PINS + STREAMS * c + s] < fewest) fewest = rises[PINS + STREAMS * c + s];
      $display("four-state: %0s rose at least %0d times in every channel", stream_name[s], fewest);
      if (fewest == 0) begin
        $display("FAIL four-state: %0s never rose in some channel, so its check saw only one level",
                 stream_name[s]);
        failures = failures + 1;
      end
    end
    for (int p = 0; p < 8; p++) begin
      $display("four-state: %0s rose %0d times", control_name[p], rises[p]);
      if (rises[p] == 0) begin
        $display("FAIL four-state: %0s never rose", control_name[p]);
        failures = failures + 1;
      end
    end
    for (int d = 0; d < DOMAINS; d++)
      if (!released[d]) begin
        $display("FAIL four-state: the %0s reset was never released by %0d us", domain_name[d],
                 deadline / 1_000_000);
        failures = failures + 1;
      end
    if (!script_done) begin
      $display("FAIL four-state: the host script did not finish by %0d us", deadline / 1_000_000);
      failures = failures + 1;
    end
    $display("four-state: host checks %0d passed, %0d failed; %0d resets released in all", passed_checks,
             failed_checks, releases);
    if (failures == 0)
      $display("PASS four-state: no control or data pin unknown, every host check passed, run %0.3f us past the last release",
               ($time - latest_release) / 1.0e6);
    else
      $display("FAIL four-state: %0d unknown control values, %0d unknown data values, %0d failures", unknown,
               unknown_data, failures);
    $finish;
  end

endmodule
