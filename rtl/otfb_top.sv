// One-turn feedback image, top level

module otfb_top
  import otfb_pkg::*;
#(
  parameter logic [31:0] BUILD_ID    = 32'h0000_0000,
  parameter logic [1:0]  BUILD_FLAGS = 2'b10
) (
  // ADC, left banks 6 and 7
  input  logic        adc_bit_clk,
  input  logic        adc_frame,
  input  logic [15:0] adc_data,

  // machine reference, revolution link and tag, right bank 3
  // The port name is fixed by the pin file.
  /* verilator lint_off SYMRSVDWORD */
  input  logic        reference,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        link_clk,
  input  logic        link_data,
  input  logic        link_frame,
  input  logic        tag,
  output logic        rf_off,

  // DACs A and B, top bank 1
  output logic [13:0] dac_a_data,
  output logic [13:0] dac_b_data,
  output logic        dac_a_clk,
  output logic        dac_b_clk,
  output logic        dac_a_select,
  output logic        dac_b_select,

  // DACs C and D, right bank 2
  output logic [13:0] dac_c_data,
  output logic [13:0] dac_d_data,
  output logic        dac_c_clk,
  output logic        dac_d_clk,
  output logic        dac_c_select,
  output logic        dac_d_select,

  // RGMII and PHY management, top bank 0
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n
);

  // ---------------------------------------------------------------- clocks

  // These clock nets are constrained by name in the pin file. The ADC edge
  // clock is used inside the capture only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic adc_eclk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic adc_sclk;
  logic dsp_clk;
  logic eth_rx_clk;
  logic eth_tx_clk;
  logic eth_tx_clk90;
  logic guard_clk;

  logic adc_rst;
  logic dsp_rst;
  logic [CHANNELS-1:0] dsp_channel_rst;
  logic reference_strobe;
  logic link_rst;
  logic eth_rx_rst;
  logic eth_tx_rst;
  logic eth_tx_register_rst;
  logic eth_tx_capture_rst;
  logic eth_tx_snapshot_rst;
  logic eth_tx_request_rst;
  logic guard_rst;

  logic dsp_pll_lock;
  logic reference_marker;
  logic reference_toggle;
  logic dsp_heartbeat;
  logic adc_clock_toggle;
  logic link_clock_toggle;
  logic eth_rx_clock_toggle;

  logic select_pll;
  logic dsp_hold;
  logic adc_clock_lost;
  logic link_clock_lost;
  logic eth_rx_clock_lost;
  logic dsp_reset_request;
  logic adc_reset_request;
  logic link_reset_request;

  // Buffer the receive clock so that eth_rx_clk is a net of its own.
  DCCA eth_rx_clock_buffer (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(eth_rx_clk));

  clock_reset #(.CHANNELS(CHANNELS)) clocks (
    .reference_clk(reference), .adc_sclk, .link_clk, .eth_rx_clk,
    .select_pll, .dsp_hold, .dsp_reset_request, .reference_strobe,
    .adc_clock_lost, .adc_reset_request,
    .link_clock_lost, .link_reset_request, .eth_rx_clock_lost,
    .dsp_clk, .guard_clk, .eth_tx_clk, .eth_tx_clk90, .dsp_pll_lock,
    .adc_rst, .dsp_rst, .dsp_channel_rst, .link_rst, .eth_rx_rst, .eth_tx_rst,
    .eth_tx_register_rst, .eth_tx_capture_rst, .eth_tx_snapshot_rst, .eth_tx_request_rst, .guard_rst,
    .reference_marker, .reference_toggle, .dsp_heartbeat,
    .adc_clock_toggle, .link_clock_toggle, .eth_rx_clock_toggle);

  // ------------------------------------------------------------------- ADC

  logic        adc_valid;
  adc_sample_t adc_sample [CHANNELS];
  logic        adc_fault;
  logic [31:0] adc_status;


  timing_t timing [CHANNELS];
  timing_t timing_common;

  adc_capture adc (
    .adc_bit_clk, .adc_frame, .adc_data,
    .adc_eclk, .adc_sclk, .adc_rst,
    .dsp_clk, .dsp_rst, .timing_common, .reference_marker, .reference_strobe,
    .adc_valid, .adc_sample, .adc_fault, .adc_status);

  // ------------------------------------------------------ link and timing

  logic           link_write_ready;
  logic           link_write_full;
  logic           link_write_valid;
  logic [15:0]    link_write_sequence;
  logic [31:0]    link_write_frequency;
  logic [15:0]    crc_errors;
  logic [15:0]    sequence_errors;
  logic [15:0]    sequence_gaps;
  logic [15:0]    range_errors;
  logic [15:0]    dropped_words;
  logic           word_valid;
  // The sequence count is checked in the link domain already.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]    word_sequence;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]    word_frequency;
  logic           word_read;
  timing_status_t link_status;
  timing_status_t engine_status;
  timing_status_t timing_status;
  logic           word_accepted;
  logic           tag_fault;
  timing_config_t    timing_config;
  harmonic_request_t harmonic_request;
  harmonic_status_t  harmonic_status;
  logic              harmonic_fault;
  switch_record_t    switch_record;
  switch_record_t    live_record;
  snapshot_request_t snapshot_request;
  snapshot_state_t   snapshot_state;

  link_receiver link (
    .clk(link_clk), .rst(link_rst), .link_data, .link_frame,
    .write_ready(link_write_ready), .write_full(link_write_full), .word_valid(link_write_valid),
    .word_sequence(link_write_sequence), .word_frequency(link_write_frequency),
    .crc_errors, .sequence_errors, .sequence_gaps, .range_errors, .dropped_words);

  link_crossing link_fifo (
    .link_clk, .link_rst, .dsp_clk, .dsp_rst,
    .write_ready(link_write_ready), .write_full(link_write_full), .write_valid(link_write_valid),
    .write_sequence(link_write_sequence), .write_frequency(link_write_frequency),
    .crc_errors, .sequence_errors, .sequence_gaps, .range_errors, .dropped_words,
    .word_valid, .word_sequence, .word_frequency, .word_read, .link_status);

  // Loop delays outside the turn buffer, Q8.8 clocks, from the unit latencies
  // and confirmed by the one-turn and carrier phase checks of the top-level
  // testbench.
  timing_engine #(
    .FIXED_DELAY(16'h7802),
    .CARRIER_DELAY(16'h1303)
  ) timing_unit (
    .clk(dsp_clk), .rst(dsp_rst), .settings(timing_config),
    .word_valid, .word_frequency, .word_read, .tag_async(tag),
    .harmonic_request, .harmonic_status, .harmonic_fault,
    .timing, .timing_common, .status(engine_status), .word_accepted, .tag_fault,
    .switch_record, .live_record);

  // The two status halves fill disjoint fields and leave the rest at zero.
  assign timing_status = engine_status | link_status;

  // ------------------------------------------------------------- channels

  channel_config_t     channel_config [CHANNELS];
  logic                dac_valid [CHANNELS];
  logic [13:0]         dac_code  [CHANNELS];
  iq_t                 comb_input [CHANNELS];
  history_index_t      comb_index [CHANNELS];
  tone_t               tone [CHANNELS];
  logic [CHANNELS-1:0] drive_select;
  logic [CHANNELS-1:0] detect_select;
  iq_t                 drive [CHANNELS];
  logic [CHANNELS-1:0] drive_saturated;
  iq_t                 detected [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_slice
    channel channel_unit (
      .clk(dsp_clk), .rst(dsp_channel_rst[c]), .timing(timing[c]), .settings(channel_config[c]),
      .adc_valid, .adc_sample(adc_sample[c]),
      .dac_valid(dac_valid[c]), .dac_code(dac_code[c]),
      .comb_input(comb_input[c]), .comb_index(comb_index[c]),
      .tone(tone[c]), .drive_select(drive_select[c]), .detect_select(detect_select[c]),
      .drive(drive[c]), .drive_saturated(drive_saturated[c]), .detected(detected[c]));
  end


  // ------------------------------------------------------ DACs and RF-off

  logic        trip;
  logic [13:0] bus_data   [CHANNELS/2];
  logic        bus_clk    [CHANNELS/2];
  logic        bus_select [CHANNELS/2];

  dac_interface dac (
    .clk(dsp_clk), .rst(dsp_rst), .trip, .dac_valid, .dac_code,
    .bus_data, .bus_clk, .bus_select);

  assign dac_a_data   = bus_data[0];
  assign dac_b_data   = bus_data[1];
  assign dac_c_data   = bus_data[2];
  assign dac_d_data   = bus_data[3];
  assign dac_a_clk    = bus_clk[0];
  assign dac_b_clk    = bus_clk[1];
  assign dac_c_clk    = bus_clk[2];
  assign dac_d_clk    = bus_clk[3];
  assign dac_a_select = bus_select[0];
  assign dac_b_select = bus_select[1];
  assign dac_c_select = bus_select[2];
  assign dac_d_select = bus_select[3];

  // accepted link words, as a toggle for the guard
  logic word_toggle;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst)            word_toggle <= 1'b0;
    else if (word_accepted) word_toggle <= !word_toggle;

  logic        host_trip;
  logic        trip_clear;
  logic [15:0] trip_clear_count;
  logic        trip_clear_refused;
  logic        clock_stable;
  logic [8:0]  fault_present;
  logic [8:0]  fault_latched;
  logic [15:0] trip_count;
  logic [7:0]  guard_status;

  guard protection (
    .clk(guard_clk), .rst(guard_rst),
    .reference_toggle, .dsp_pll_lock, .dsp_heartbeat, .word_toggle, .tag_fault, .adc_fault,
    .harmonic_fault, .adc_clock_toggle, .link_clock_toggle, .eth_rx_clock_toggle,
    .host_trip, .trip_clear, .trip_clear_count, .trip_clear_refused,
    .rf_off, .trip, .select_pll, .dsp_hold, .adc_clock_lost, .link_clock_lost,
    .eth_rx_clock_lost, .clock_stable, .fault_present, .fault_latched, .trip_count);

  // Report RF-off from the trip latch, because the pin register drives only
  // its pad and the two share every state.
  assign guard_status = {eth_rx_clock_lost, link_clock_lost, adc_clock_lost, clock_stable,
                         dsp_hold, select_pll, trip, trip};

  // ------------------------------------------------------ post-mortem store

  logic           capture_read_enable;
  logic [2:0]     capture_read_channel;
  logic [12:0]    capture_read_address;
  logic           capture_read_valid;
  logic           capture_read_error;
  logic [35:0]    capture_read_data;
  logic           capture_frozen;
  logic [12:0]    capture_frozen_pointer;
  history_index_t capture_frozen_index;
  logic [12:0]    capture_frozen_labelled;
  logic [6:0]     capture_frozen_harmonic;
  logic [15:0]    capture_frozen_turn;
  logic [15:0]    capture_frozen_switch_turn;

  postmortem capture (
    .clk(dsp_clk), .rst(dsp_rst), .timing(timing_common), .comb_input,
    .comb_index(comb_index[0]), .harmonic(harmonic_status), .trip,
    .eth_clk(eth_tx_clk), .eth_rst(eth_tx_capture_rst),
    .read_enable(capture_read_enable), .read_channel(capture_read_channel),
    .read_address(capture_read_address), .read_valid(capture_read_valid),
    .read_error(capture_read_error), .read_data(capture_read_data),
    .frozen(capture_frozen), .frozen_pointer(capture_frozen_pointer),
    .frozen_index(capture_frozen_index), .frozen_labelled(capture_frozen_labelled),
    .frozen_harmonic(capture_frozen_harmonic), .frozen_turn(capture_frozen_turn),
    .frozen_switch_turn(capture_frozen_switch_turn));

  // ------------------------------------------------------ switch snapshot

  logic             snapshot_read_enable;
  logic [2:0]       snapshot_read_channel;
  logic [9:0]       snapshot_read_address;
  logic             snapshot_read_valid;
  logic             snapshot_read_error;
  logic [35:0]      snapshot_read_data;
  logic             snapshot_frozen;
  snapshot_record_t snapshot_record;

  // Give the store its inputs through one register stage of its own, every
  // input delayed alike, so that the store sees the same sequence one clock
  // later. Without it, synthesis shared the grid index decode of the
  // post-mortem store with the snapshot store's event logic, and every seed's
  // worst dsp path ran from channel 0's grid index through both into the
  // event record's clock enable (11.7 to 13.0 ns, eight LUTs).
  // The stage is kept, because the post-mortem store registers the same
  // grid index and turn count, and merged flops would share the decode
  // again. The timing bundle is not kept, because the store uses only its
  // lock flag.
  timing_t                      snapshot_timing;
  (* keep *) iq_t               snapshot_input [CHANNELS];
  (* keep *) history_index_t    snapshot_index;
  (* keep *) harmonic_status_t  snapshot_harmonic;
  (* keep *) switch_record_t    snapshot_switch_record;
  (* keep *) switch_record_t    snapshot_live_record;
  (* keep *) snapshot_request_t snapshot_command;

  // one process per channel, because Icarus takes no whole array of
  // structures on the left
  for (genvar c = 0; c < CHANNELS; c++) begin : snapshot_stage
    always_ff @(posedge dsp_clk)
      snapshot_input[c] <= comb_input[c];
  end

  always_ff @(posedge dsp_clk) begin
    snapshot_timing        <= timing_common;
    snapshot_index         <= comb_index[0];
    snapshot_harmonic      <= harmonic_status;
    snapshot_switch_record <= switch_record;
    snapshot_live_record   <= live_record;
    snapshot_command       <= snapshot_request;
  end

  snapshot snapshot_store (
    .clk(dsp_clk), .rst(dsp_rst), .timing(snapshot_timing), .comb_input(snapshot_input),
    .comb_index(snapshot_index), .harmonic(snapshot_harmonic),
    .switch_record(snapshot_switch_record), .live_record(snapshot_live_record),
    .request(snapshot_command), .state(snapshot_state),
    .eth_clk(eth_tx_clk), .eth_rst(eth_tx_snapshot_rst),
    .read_enable(snapshot_read_enable), .read_channel(snapshot_read_channel),
    .read_address(snapshot_read_address), .read_valid(snapshot_read_valid),
    .read_error(snapshot_read_error), .read_data(snapshot_read_data),
    .frozen(snapshot_frozen), .record(snapshot_record));

  // ------------------------------------------------------ registers and host

  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  // The harmonic and response write rules read the trip level in the dsp domain.
  logic              drives_tripped;
  response_config_t  response_config;
  response_request_t response_request;
  response_result_t  response_result;

  bit_sync #(.RESET_VALUE(1'b1)) drives_sync (
    .clk(dsp_clk), .rst(dsp_rst), .d(trip), .q(drives_tripped));

  register_file #(.BUILD_ID(BUILD_ID), .BUILD_FLAGS(BUILD_FLAGS)) registers (
    .eth_tx_clk, .eth_tx_rst(eth_tx_register_rst),
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .dsp_clk, .dsp_rst, .timing_config, .harmonic_request, .harmonic_status, .drives_tripped,
    .snapshot_request, .snapshot_state, .channel_config, .response_config, .response_request,
    .response_result, .timing_status, .adc_status,
    .guard_clk, .guard_rst, .host_trip, .dsp_reset_request, .adc_reset_request,
    .link_reset_request, .trip_clear, .trip_clear_count, .trip_clear_refused,
    .guard_status, .fault_present, .fault_latched, .trip_count);

  response_unit response (
    .clk(dsp_clk), .rst(dsp_rst), .settings(response_config), .request(response_request),
    .drives_tripped, .harmonic(harmonic_status.harmonic), .frequency(timing_status.frequency),
    .tone, .drive_select, .detect_select, .detected, .drive, .saturated(drive_saturated),
    .result(response_result));

  // RGMII receive registers, rising edge in Q0
  logic [3:0] rx_data_rise;
  logic [3:0] rx_data_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : rgmii_rx
    IDDRX1F rx_register (
      .D(rgmii_rxd[i]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_data_rise[i]), .Q1(rx_data_fall[i]));
  end

  IDDRX1F rx_ctl_register (
    .D(rgmii_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  // RGMII transmit registers, rising edge from D0
  logic [3:0] tx_data_rise;
  logic [3:0] tx_data_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : rgmii_tx
    ODDRX1F tx_register (
      .D0(tx_data_rise[i]), .D1(tx_data_fall[i]), .SCLK(eth_tx_clk), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_ctl_register (
    .D0(tx_ctl_rise), .D1(tx_ctl_fall), .SCLK(eth_tx_clk), .RST(1'b0), .Q(rgmii_tx_ctl));

  // The transmit clock comes from the 90 degree PLL output, so its edges
  // fall in the middle of the data.
  ODDRX1F tx_clock_register (
    .D0(1'b1), .D1(1'b0), .SCLK(eth_tx_clk90), .RST(1'b0), .Q(rgmii_txc));

  // PHY management data line
  logic mdio_out;
  logic mdio_drive;

  assign mdio = mdio_drive ? mdio_out : 1'bz;

  host_bridge bridge (
    .eth_rx_clk, .eth_rx_rst, .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .eth_tx_clk, .eth_tx_rst, .eth_tx_request_rst, .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .mdc, .mdio_out, .mdio_drive, .mdio_in(mdio), .phy_reset_n,
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .capture_read_enable, .capture_read_channel, .capture_read_address,
    .capture_read_valid, .capture_read_error, .capture_read_data,
    .capture_frozen, .capture_frozen_pointer, .capture_frozen_index, .capture_frozen_labelled,
    .capture_frozen_harmonic, .capture_frozen_turn, .capture_frozen_switch_turn,
    .snapshot_read_enable, .snapshot_read_channel, .snapshot_read_address,
    .snapshot_read_valid, .snapshot_read_error, .snapshot_read_data,
    .snapshot_frozen, .snapshot_record);

endmodule
