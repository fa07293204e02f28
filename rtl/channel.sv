// One feedback channel

module channel
  import otfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  timing_t              timing,
  input  channel_config_t      settings,
  input  logic                 adc_valid,
  input  adc_sample_t          adc_sample,
  output logic                 dac_valid,
  output logic [DAC_WIDTH-1:0] dac_code,
  output iq_t                  comb_input,
  output history_index_t       comb_index,
  input  tone_t                tone,
  input  logic                 drive_select,
  input  logic                 detect_select,
  output iq_t                  drive,
  output logic                 drive_saturated,
  output iq_t                  detected
);

  // demodulation and decimation to 20 MS/s
  logic    mixed_valid;
  logic    mixed_quadrature;
  logic    mixed_keep;
  sample_t mixed_sample;
  iq_t     decimated;

  demodulator demodulator_unit (
    .clk, .rst, .timing, .adc_valid, .adc_sample,
    .out_valid(mixed_valid), .out_quadrature(mixed_quadrature), .out_keep(mixed_keep),
    .out_sample(mixed_sample));

  decimator decimator_unit (
    .clk, .rst, .in_valid(mixed_valid), .in_quadrature(mixed_quadrature), .in_keep(mixed_keep),
    .in_sample(mixed_sample), .out(decimated));

  // comb path on the grid
  iq_t            grid;
  history_index_t grid_index;
  iq_t            comb_out;
  history_index_t comb_out_index;
  iq_t            comb_path;

  grid_resampler grid_unit (
    .clk, .rst, .timing, .in(decimated), .out(grid), .out_index(grid_index));

  comb comb_unit (
    .clk, .rst, .timing, .settings, .in(grid), .in_index(grid_index),
    .out(comb_out), .out_index(comb_out_index), .comb_input);

  return_resampler return_unit (
    .clk, .rst, .timing, .in(comb_out), .in_index(comb_out_index), .out(comb_path));

  // The grid index holds until the next grid slot, at least six clocks on,
  // so it still labels the comb input copy one clock after the grid sample.
  assign comb_index = grid_index;

  // direct path
  iq_t direct;

  direct_path direct_unit (
    .clk, .rst, .in(decimated), .direct_gain(settings.direct_gain), .out(direct));

  // sum and remodulation
  iq_t  loop_drive;
  logic saturated;

  remodulator remodulator_unit (
    .clk, .rst, .timing, .comb_path, .direct_path(direct), .loop_phase(settings.loop_phase),
    .tone, .dac_valid, .dac_code, .drive(loop_drive), .saturated);

  // gate the response unit's taps in the strip
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drive           <= '0;
      drive_saturated <= 1'b0;
      detected        <= '0;
    end else begin
      drive           <= drive_select ? loop_drive : '0;
      drive_saturated <= drive_select & saturated;
      detected        <= detect_select ? decimated : '0;
    end

endmodule
