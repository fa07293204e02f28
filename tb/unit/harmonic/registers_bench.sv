// Harmonic change bench, register path

module registers_bench
  import otfb_pkg::*;
#(
  parameter logic [15:0] FIXED_DELAY   = 16'h7802,
  parameter logic [15:0] CARRIER_DELAY = 16'h1303
) (
  input  logic         eth_tx_clk,
  input  logic         eth_tx_rst,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         response_valid,
  output logic [2:0]   response_status,
  output logic [31:0]  response_data,

  input  logic         dsp_clk,
  input  logic         dsp_rst,
  input  logic         guard_clk,
  input  logic         guard_rst,
  input  logic         trip,

  input  logic         word_valid,
  input  logic [31:0]  word_frequency,
  output logic         word_read,
  output logic         word_accepted,
  input  logic         tag_async,

  output logic [1:0]   bundle_phase,
  output logic         locked,
  output logic         grid_fire,
  output logic [8:0]   grid_index,
  output logic         bank,
  output logic [31:0]  increment,

  output logic         request_hold,
  output logic         request_write_harmonic,
  output logic         request_write_next,
  output logic         request_cancel,

  output logic [6:0]   harmonic,
  output logic [6:0]   harmonic_next,
  output logic         armed,
  output logic         committed,
  output logic         done,
  output logic         fault,
  output logic         status_bank,
  output logic [15:0]  turn_count,
  output logic [15:0]  switch_turn,
  output logic         harmonic_fault,

  output logic [31:0]  loop_phase_bank0 [CHANNELS],
  output logic [31:0]  loop_phase_bank1 [CHANNELS]
);

  timing_config_t    timing_config;
  harmonic_request_t request;
  harmonic_status_t  status;
  switch_record_t    switch_record;
  switch_record_t    live_record;
  snapshot_request_t snapshot_request;
  channel_config_t   channel_config [CHANNELS];
  timing_status_t    engine_status;
  timing_t           timing [CHANNELS];
  timing_t           common;
  logic              tag_fault;
  logic              drives_tripped;
  logic              host_trip, trip_clear;
  logic              dsp_reset_request, adc_reset_request, link_reset_request;
  logic [15:0]       trip_clear_count;

  // trip level in the dsp domain, as the top level forms it
  bit_sync #(.RESET_VALUE(1'b1)) drives_sync (
    .clk(dsp_clk), .rst(dsp_rst), .d(trip), .q(drives_tripped));

  // The response registers have their own testbench.
  /* verilator lint_off UNUSEDSIGNAL */
  response_config_t  response_config;
  response_request_t response_request;
  /* verilator lint_on UNUSEDSIGNAL */

  register_file registers (
    .eth_tx_clk, .eth_tx_rst, .request_valid, .request_ready, .request_write, .request_address,
    .request_data, .response_valid, .response_status, .response_data,
    .dsp_clk, .dsp_rst, .timing_config, .harmonic_request(request), .harmonic_status(status),
    .drives_tripped, .snapshot_request, .snapshot_state(SNAPSHOT_RUNNING), .channel_config,
    .response_config, .response_request, .response_result('0), .timing_status(engine_status), .adc_status(32'h0),
    .guard_clk, .guard_rst, .host_trip, .dsp_reset_request, .adc_reset_request,
    .link_reset_request, .trip_clear, .trip_clear_count, .trip_clear_refused(1'b0),
    .guard_status(8'h00), .fault_present('0), .fault_latched('0), .trip_count(16'h0000));

  timing_engine #(
    .FIXED_DELAY(FIXED_DELAY),
    .CARRIER_DELAY(CARRIER_DELAY)
  ) engine (
    .clk(dsp_clk), .rst(dsp_rst), .settings(timing_config), .word_valid, .word_frequency, .word_read,
    .tag_async, .harmonic_request(request), .harmonic_status(status), .harmonic_fault,
    .timing, .timing_common(common), .status(engine_status), .word_accepted, .tag_fault,
    .switch_record, .live_record);

  assign bundle_phase = common.phase;
  assign locked       = common.locked;
  assign grid_fire    = common.grid_fire;
  assign grid_index   = common.grid_index;
  assign bank         = common.bank;
  assign increment    = common.increment;

  assign request_hold           = request.hold;
  assign request_write_harmonic = request.write_harmonic;
  assign request_write_next     = request.write_next;
  assign request_cancel         = request.cancel;

  assign harmonic      = status.harmonic;
  assign harmonic_next = status.harmonic_next;
  assign armed         = status.armed;
  assign committed     = status.committed;
  assign done          = status.done;
  assign fault         = status.fault;
  assign status_bank   = status.bank;
  assign turn_count    = status.turn_count;
  assign switch_turn   = status.switch_turn;

  for (genvar c = 0; c < CHANNELS; c++) begin : phases
    assign loop_phase_bank0[c] = channel_config[c].loop_phase[0];
    assign loop_phase_bank1[c] = channel_config[c].loop_phase[1];
  end

endmodule
