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
  input  logic        tone_enable,
  input  logic [17:0] tone_i,
  input  logic [17:0] tone_q,
  output logic        dac_valid,
  output logic [13:0] dac_code,
  output logic        drive_valid,
  output logic [17:0] drive_i,
  output logic [17:0] drive_q,
  output logic        saturated,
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
  iq_t   comb_path;
  iq_t   direct_path;
  tone_t tone;
  iq_t   drive;

  assign comb_path   = '{valid: comb_valid, i: comb_i, q: comb_q};
  assign direct_path = '{valid: direct_valid, i: direct_i, q: direct_q};
  assign tone        = '{enable: tone_enable, i: tone_i, q: tone_q};
  assign drive_valid = drive.valid;
  assign drive_i     = drive.i;
  assign drive_q     = drive.q;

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

  // The chain's drive and flag are checked on the unit alone.
  /* verilator lint_off PINCONNECTEMPTY */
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
    .drive(),
    .saturated()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
