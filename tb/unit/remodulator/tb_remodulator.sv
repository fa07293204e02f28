// Remodulator test wrapper, alone and behind the demodulator, decimator and direct path

module tb_remodulator
  import otfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,
  input  logic [31:0] increment,
  input  logic [31:0] advance,
  input  logic [31:0] loop_phase,
  input  logic [31:0] loop_phase_next,
  input  logic        bank,
  input  logic        comb_valid,
  input  logic [17:0] comb_i,
  input  logic [17:0] comb_q,
  input  logic        direct_valid,
  input  logic [17:0] direct_i,
  input  logic [17:0] direct_q,
  output logic        dac_valid,
  output logic [13:0] dac_code,
  input  logic        adc_valid,
  input  logic [13:0] adc_sample,
  input  logic [17:0] direct_gain,
  output logic        chain_valid,
  output logic [13:0] chain_code
);

  timing_t      timing;
  phase_t [1:0] loop_phases;

  // carry the increment in launch clocks and the advance between them
  always_comb begin
    timing           = '0;
    timing.phase     = phase;
    timing.increment = phase[0] ? advance : increment;
    timing.bank      = bank;
  end

  assign loop_phases = {loop_phase_next, loop_phase};

  // unit alone
  iq_t comb_path;
  iq_t direct_path;

  assign comb_path   = '{valid: comb_valid, i: comb_i, q: comb_q};
  assign direct_path = '{valid: direct_valid, i: direct_i, q: direct_q};

  // The tone, the drive and the saturation flag are checked at the top level.
  tone_t tone;
  /* verilator lint_off UNUSEDSIGNAL */
  iq_t   drive;
  logic  saturated;
  iq_t   chain_drive;
  logic  chain_saturated;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tone = '0;

  remodulator dut (.*, .loop_phase(loop_phases));

  // pass-through chain with the comb path idle
  logic    mixed_valid;
  logic    mixed_quadrature;
  logic    mixed_keep;
  sample_t mixed;
  iq_t     decimated;
  iq_t     direct;

  demodulator demod (
    .clk,
    .rst,
    .timing,
    .adc_valid,
    .adc_sample,
    .out_valid(mixed_valid),
    .out_quadrature(mixed_quadrature),
    .out_keep(mixed_keep),
    .out_sample(mixed)
  );

  decimator decim (
    .clk,
    .rst,
    .in_valid(mixed_valid),
    .in_quadrature(mixed_quadrature),
    .in_keep(mixed_keep),
    .in_sample(mixed),
    .out(decimated)
  );

  direct_path direct_stage (
    .clk,
    .rst,
    .in(decimated),
    .direct_gain,
    .out(direct)
  );

  remodulator remod (
    .clk,
    .rst,
    .timing,
    .comb_path('0),
    .direct_path(direct),
    .loop_phase(loop_phases),
    .tone('0),
    .dac_valid(chain_valid),
    .dac_code(chain_code),
    .drive(chain_drive),
    .saturated(chain_saturated)
  );

endmodule
