// Path sum and remodulator

module remodulator
  import otfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  timing_t              timing,
  input  iq_t                  comb_path,
  input  iq_t                  direct_path,
  input  phase_t [1:0]         loop_phase,
  input  tone_t                tone,
  output logic                 dac_valid,
  output logic [DAC_WIDTH-1:0] dac_code,
  output iq_t                  drive,
  output logic                 saturated
);

  localparam int SHIFT = 20;

  // oscillator ahead of the common phase
  phase_t  offset;
  logic    wave_valid;
  logic    wave_sine;
  sample_t wave;

  always_ff @(posedge clk)
    offset <= timing.increment + loop_phase[timing.bank];

  oscillator osc (
    .clk,
    .rst,
    .timing,
    .offset,
    .out_valid(wave_valid),
    .out_sine(wave_sine),
    .out_value(wave)
  );

  // hold the latest sample of each path
  sample_t comb_i;
  sample_t comb_q;
  sample_t direct_i;
  sample_t direct_q;
  sample_t sum_i;
  sample_t sum_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      comb_i   <= '0;
      comb_q   <= '0;
      direct_i <= '0;
      direct_q <= '0;
    end else begin
      if (comb_path.valid) begin
        comb_i <= comb_path.i;
        comb_q <= comb_path.q;
      end
      if (direct_path.valid) begin
        direct_i <= direct_path.i;
        direct_q <= direct_path.q;
      end
    end

  // sum the paths and the tone, saturated once
  localparam int SUM_WIDTH = DATA_WIDTH + 2;

  typedef logic signed [SUM_WIDTH-1:0] wide_t;

  function automatic sample_t saturate(input wide_t sum);
    if (sum > wide_t'(2 ** (DATA_WIDTH - 1) - 1)) return sample_t'(2 ** (DATA_WIDTH - 1) - 1);
    if (sum < -wide_t'(2 ** (DATA_WIDTH - 1))) return sample_t'(-(2 ** (DATA_WIDTH - 1)));
    return sample_t'(sum);
  endfunction

  wide_t   loop_i;
  wide_t   loop_q;
  wide_t   total_i;
  wide_t   total_q;
  sample_t drive_i;
  sample_t drive_q;
  logic    clipped;

  sample_t comb_word_i;
  sample_t comb_word_q;
  sample_t direct_word_i;
  sample_t direct_word_q;

  assign comb_word_i   = comb_path.valid ? comb_path.i : comb_i;
  assign comb_word_q   = comb_path.valid ? comb_path.q : comb_q;
  assign direct_word_i = direct_path.valid ? direct_path.i : direct_i;
  assign direct_word_q = direct_path.valid ? direct_path.q : direct_q;
  assign loop_i  = wide_t'(comb_word_i) + wide_t'(direct_word_i);
  assign loop_q  = wide_t'(comb_word_q) + wide_t'(direct_word_q);
  assign total_i = loop_i + (tone.enable ? wide_t'(tone.i) : '0);
  assign total_q = loop_q + (tone.enable ? wide_t'(tone.q) : '0);
  assign sum_i   = saturate(total_i);
  assign sum_q   = saturate(total_q);
  assign drive_i = saturate(loop_i);
  assign drive_q = saturate(loop_q);
  assign clipped = wide_t'(sum_i) != total_i || wide_t'(sum_q) != total_q;

  logic               launch;
  logic [3:1]         stage;
  sample_t            operand;
  sample_t            waiting_q;
  logic signed [35:0] product;

  assign launch = ~timing.phase[0];

  // Launches before the oscillator has filled its pipeline after reset give no output.
  always_ff @(posedge clk or posedge rst)
    if (rst) stage <= '0;
    else stage <= {stage[2], stage[1] & wave_valid, launch};

  // multiply I by cosine, then Q by sine
  always_ff @(posedge clk) begin
    if (launch) begin
      operand   <= sum_i;
      waiting_q <= sum_q;
    end else begin
      operand <= waiting_q;
    end
    product <= operand * wave;
  end

  // I cos - Q sin, rounded
  logic signed [36:0] first;
  logic signed [36:0] difference;

  always_ff @(posedge clk)
    if (stage[2]) first <= 37'(product) + 37'sd2 ** (SHIFT - 1);

  assign difference = first - 37'(product);

  // saturate to 14 bits and convert to offset binary
  logic signed [36-SHIFT:0] scaled;
  logic                     in_range;
  logic [DAC_WIDTH-1:0]     code;

  assign scaled = (37-SHIFT)'(difference >>> SHIFT);
  assign in_range = &scaled[36-SHIFT:DAC_WIDTH-1] | ~|scaled[36-SHIFT:DAC_WIDTH-1];
  assign code   = in_range ? {~scaled[DAC_WIDTH-1], scaled[DAC_WIDTH-2:0]} : {DAC_WIDTH{~scaled[36-SHIFT]}};

  always_ff @(posedge clk or posedge rst)
    if (rst) dac_valid <= 1'b0;
    else dac_valid <= stage[3];

  // drive before the tone, and the launch's saturation with its code
  logic [3:1] clipped_stage;
  logic       drive_valid;
  sample_t    drive_held_i;
  sample_t    drive_held_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drive_valid   <= 1'b0;
      clipped_stage <= '0;
      saturated     <= 1'b0;
    end else begin
      drive_valid   <= launch;
      clipped_stage <= {clipped_stage[2:1], launch & clipped};
      saturated     <= stage[3] & (clipped_stage[3] | ~in_range);
    end

  always_ff @(posedge clk)
    if (launch) begin
      drive_held_i <= drive_i;
      drive_held_q <= drive_q;
    end

  assign drive = {drive_valid, drive_held_i, drive_held_q};

  always_ff @(posedge clk)
    if (stage[3]) dac_code <= code;

`ifndef SYNTHESIS
  // check that the cosine word meets every launch
  always_ff @(posedge clk or posedge rst)
    if (!rst && stage[1] && wave_valid && wave_sine) $error("remodulator: oscillator out of step");
`endif

endmodule
