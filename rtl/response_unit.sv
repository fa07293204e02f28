// Loop response unit

module response_unit
  import otfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  response_config_t    settings,
  input  response_request_t   request,
  input  logic                drives_tripped,
  input  logic [6:0]          harmonic,
  input  logic [31:0]         frequency,
  output tone_t               tone [CHANNELS],
  output logic [CHANNELS-1:0] drive_select,
  output logic [CHANNELS-1:0] detect_select,
  input  iq_t                 detected [CHANNELS],
  input  iq_t                 drive [CHANNELS],
  input  logic [CHANNELS-1:0] saturated,
  output response_result_t    result
);

  localparam int TONE_SHIFT = 17;
  localparam int HALVES     = 2;

  // local copy of the settings
  response_config_t held;

  always_ff @(posedge clk or posedge rst)
    if (rst) held <= '0;
    else held <= settings;

  // ------------------------------------------------------------ generator

  // Count the clock phase from the reset, as the timing bundle does. The
  // generator leads the channels by 12 clocks, which keeps the phase.
  logic    odd;
  timing_t generator_timing;
  logic    wave_valid;
  logic    wave_sine;
  sample_t wave;

  always_ff @(posedge clk or posedge rst)
    if (rst) odd <= 1'b0;
    else odd <= ~odd;

  always_comb begin
    generator_timing           = '0;
    generator_timing.phase     = {1'b0, odd};
    generator_timing.increment = held.frequency;
  end

  oscillator generator (
    .clk,
    .rst,
    .timing(generator_timing),
    .offset('0),
    .out_valid(wave_valid),
    .out_sine(wave_sine),
    .out_value(wave)
  );

  // scale by the amplitude, cosine then sine
  logic               product_cosine;
  logic               product_sine;
  logic signed [35:0] scaled;
  sample_t            tone_i;
  sample_t            unit_cosine;
  tone_t              source;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      product_cosine <= 1'b0;
      product_sine   <= 1'b0;
    end else begin
      product_cosine <= wave_valid & ~wave_sine;
      product_sine   <= wave_valid & wave_sine;
    end

  function automatic sample_t round_tone(input logic signed [35:0] value);
    return sample_t'((value + 36'sd2 ** (TONE_SHIFT - 1)) >>> TONE_SHIFT);
  endfunction

  always_ff @(posedge clk) begin
    scaled <= $signed({3'b000, held.amplitude}) * wave;
    if (product_cosine) tone_i <= round_tone(scaled);
    if (product_sine) begin
      source.enable <= 1'b0;
      source.i      <= tone_i;
      source.q      <= round_tone(scaled);
    end
  end

  // unit tone, held from the generator to the accumulators' capture
  logic [3:0][2*DATA_WIDTH-1:0] unit_tone;

  always_ff @(posedge clk) begin
    if (wave_valid && !wave_sine) unit_cosine <= wave;
    if (wave_valid && wave_sine) unit_tone <= {unit_tone[2:0], unit_cosine, wave};
  end

  // ------------------------------------------------------------- fan-out

  // Keep every copy, because the leaves sit in the channels' strips and
  // merged flops would drive all eight from one place.
  tone_t      fan_tone [HALVES];
  logic [7:0] fan_setup [HALVES];

  for (genvar h = 0; h < HALVES; h++) begin : fan
    (* keep *) tone_t      copy;
    (* keep *) logic [7:0] setup;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        copy  <= '0;
        setup <= '0;
      end else begin
        copy  <= source;
        setup <= {held.tone_on, held.excited_channel, 1'b0, held.detection_channel};
      end

    assign fan_tone[h]  = copy;
    assign fan_setup[h] = setup;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : leaf
    localparam int H = c * HALVES / CHANNELS;

    (* keep *) tone_t copy;
    (* keep *) logic  drive_copy;
    (* keep *) logic  detect_copy;

    // Take the copy through local nets, because Icarus stops on a bit select
    // of an element of an unpacked array.
    // The source's enable and the setup's spare bit are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    tone_t      word;
    logic [7:0] setup;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word  = fan_tone[H];
    assign setup = fan_setup[H];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        copy        <= '0;
        drive_copy  <= 1'b0;
        detect_copy <= 1'b0;
      end else begin
        copy.enable <= setup[7] && setup[6:4] == 3'(c);
        copy.i      <= word.i;
        copy.q      <= word.q;
        drive_copy  <= setup[6:4] == 3'(c);
        detect_copy <= setup[2:0] == 3'(c);
      end

    assign tone[c]          = copy;
    assign drive_select[c]  = drive_copy;
    assign detect_select[c] = detect_copy;
  end

  // ----------------------------------------------------------- selection

  // The channels gate their words, so two OR stages pick the selected one.
  iq_t  detect_half [HALVES];
  iq_t  drive_half [HALVES];
  logic saturated_half [HALVES];
  iq_t  detect_word;
  iq_t  drive_word;
  logic saturated_word;

  for (genvar h = 0; h < HALVES; h++) begin : gather
    localparam int FIRST = h * CHANNELS / HALVES;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        detect_half[h]    <= '0;
        drive_half[h]     <= '0;
        saturated_half[h] <= 1'b0;
      end else begin
        detect_half[h]    <= detected[FIRST] | detected[FIRST+1] | detected[FIRST+2] | detected[FIRST+3];
        drive_half[h]     <= drive[FIRST] | drive[FIRST+1] | drive[FIRST+2] | drive[FIRST+3];
        saturated_half[h] <= |saturated[FIRST+:CHANNELS/HALVES];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      detect_word    <= '0;
      drive_word     <= '0;
      saturated_word <= 1'b0;
    end else begin
      detect_word    <= detect_half[0] | detect_half[1];
      drive_word     <= drive_half[0] | drive_half[1];
      saturated_word <= saturated_half[0] | saturated_half[1];
    end

  // ------------------------------------------------------- state machine

  response_state_t state;
  logic            flush;
  logic            busy;
  logic [23:0]     skipped;
  logic [23:0]     detect_limit;
  logic [23:0]     drive_limit;
  logic [23:0]     detect_count;
  logic [23:0]     drive_count;
  logic [23:0]     saturated_count;
  logic            detect_full;
  logic            drive_full;
  logic            first_sample;
  logic            detect_take;
  logic            drive_take;
  logic            saturation_take;
  logic [2:0]      quiet;
  logic            tripped;
  logic            harmonic_changed;
  logic [6:0]      harmonic_previous;
  logic [6:0]      harmonic_start;
  logic [6:0]      harmonic_end;
  logic [31:0]     frequency_start;
  logic [31:0]     frequency_end;

  assign flush        = request.start | request.abort;
  assign busy         = state == RESPONSE_SETTLING || state == RESPONSE_ACCUMULATING;
  assign detect_full  = detect_count == detect_limit;
  assign drive_full   = drive_count == drive_limit;
  assign first_sample = state == RESPONSE_SETTLING && detect_word.valid && skipped == held.settle;
  assign detect_take  = detect_word.valid && (first_sample || state == RESPONSE_ACCUMULATING && !detect_full);
  assign drive_take   = drive_word.valid && (first_sample || state == RESPONSE_ACCUMULATING && !drive_full);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      detect_limit <= '0;
      drive_limit  <= '0;
    end else begin
      detect_limit <= 24'd1 << held.window;
      drive_limit  <= 24'd2 << held.window;
    end

  always_ff @(posedge clk) harmonic_previous <= harmonic;

  always_ff @(posedge clk or posedge rst)
    if (rst) state <= RESPONSE_IDLE;
    else if (flush && request.abort) state <= RESPONSE_IDLE;
    else if (flush) state <= RESPONSE_SETTLING;
    else if (first_sample) state <= RESPONSE_ACCUMULATING;
    else if (state == RESPONSE_ACCUMULATING && detect_full && drive_full && quiet == 3'd7) state <= RESPONSE_DONE;

  // The counts, records and sums clear on clock edges, during a reset and in
  // the clock after it, so the reset and the start share each flop's
  // set/reset input.
  logic reset_held;
  logic clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_held <= 1'b1;
    else reset_held <= 1'b0;

  assign clear = reset_held | flush;

  always_ff @(posedge clk)
    if (clear) begin
      skipped          <= '0;
      quiet            <= '0;
      tripped          <= 1'b0;
      harmonic_changed <= 1'b0;
      detect_count     <= '0;
      drive_count      <= '0;
      saturated_count  <= '0;
      harmonic_start   <= '0;
      harmonic_end     <= '0;
      frequency_start  <= '0;
      frequency_end    <= '0;
    end else begin
      // skip the settle count, then open both windows on one sample
      if (state == RESPONSE_SETTLING && detect_word.valid && !first_sample) skipped <= skipped + 24'd1;
      if (first_sample) begin
        harmonic_start  <= harmonic;
        frequency_start <= frequency;
      end

      // finish once both counts are in and the products have drained
      if (detect_take || drive_take) quiet <= '0;
      else if (quiet != 3'd7) quiet <= quiet + 3'd1;

      // count and record
      if (detect_take) begin
        detect_count  <= detect_count + 24'd1;
        harmonic_end  <= harmonic;
        frequency_end <= frequency;
      end
      if (drive_take) drive_count <= drive_count + 24'd1;
      if (saturation_take && saturated_word) saturated_count <= saturated_count + 24'd1;

      // flag a trip or a harmonic change
      if (busy && drives_tripped) tripped <= 1'b1;
      if (busy && harmonic != harmonic_previous) harmonic_changed <= 1'b1;
    end

  // ---------------------------------------------------------- detection

  // capture the sample with its unit tone
  logic [2*DATA_WIDTH-1:0] detect_sample;
  logic [2*DATA_WIDTH-1:0] detect_tone;
  logic [3:0]              detect_step;

  always_ff @(posedge clk)
    if (detect_word.valid) begin
      detect_sample <= {detect_word.i, detect_word.q};
      detect_tone   <= unit_tone[3];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) detect_step <= '0;
    else if (flush) detect_step <= '0;
    else detect_step <= {detect_step[2:0], detect_take};

  // Four products in four clocks: I by cosine, Q by sine, Q by cosine, I by
  // minus sine. The negated sine cannot overflow, because |s| < 2^17.
  sample_t            detect_operand;
  sample_t            detect_factor;
  logic [1:0]         detect_target;
  logic signed [35:0] detect_product;
  logic [1:0]         detect_product_target;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      detect_target         <= '0;
      detect_product_target <= '0;
    end else if (flush) begin
      detect_target         <= '0;
      detect_product_target <= '0;
    end else begin
      detect_target         <= {detect_step[2] | detect_step[3], detect_step[0] | detect_step[1]};
      detect_product_target <= detect_target;
    end

  always_ff @(posedge clk) begin
    case (1'b1)
      detect_step[0]: begin
        detect_operand <= detect_sample[2*DATA_WIDTH-1:DATA_WIDTH];
        detect_factor  <= detect_tone[2*DATA_WIDTH-1:DATA_WIDTH];
      end
      detect_step[1]: begin
        detect_operand <= detect_sample[DATA_WIDTH-1:0];
        detect_factor  <= detect_tone[DATA_WIDTH-1:0];
      end
      detect_step[2]: begin
        detect_operand <= detect_sample[DATA_WIDTH-1:0];
        detect_factor  <= detect_tone[2*DATA_WIDTH-1:DATA_WIDTH];
      end
      default: begin
        detect_operand <= detect_sample[2*DATA_WIDTH-1:DATA_WIDTH];
        detect_factor  <= -detect_tone[DATA_WIDTH-1:0];
      end
    endcase
    detect_product <= detect_operand * detect_factor;
  end

  // ---------------------------------------------------------------- drive

  logic [2*DATA_WIDTH-1:0] drive_sample;
  logic [2*DATA_WIDTH-1:0] drive_tone;
  logic [1:0]              drive_step;
  logic [2:1]              saturation_delay;

  always_ff @(posedge clk)
    if (drive_word.valid) begin
      drive_sample <= {drive_word.i, drive_word.q};
      drive_tone   <= unit_tone[3];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drive_step       <= '0;
      saturation_delay <= '0;
      saturation_take  <= 1'b0;
    end else if (flush) begin
      drive_step       <= '0;
      saturation_delay <= '0;
      saturation_take  <= 1'b0;
    end else begin
      drive_step       <= {drive_step[0], drive_take};
      saturation_delay <= {saturation_delay[1], drive_take};
      saturation_take  <= saturation_delay[2];
    end

  // Two products a clock: I by cosine and Q by cosine, then Q by sine and I
  // by minus sine.
  sample_t            drive_operand [2];
  sample_t            drive_factor [2];
  logic [1:0]         drive_target;
  logic signed [35:0] drive_product [2];
  logic [1:0]         drive_product_target;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drive_target         <= '0;
      drive_product_target <= '0;
    end else if (flush) begin
      drive_target         <= '0;
      drive_product_target <= '0;
    end else begin
      drive_target         <= {2{drive_step[0] | drive_step[1]}};
      drive_product_target <= drive_target;
    end

  always_ff @(posedge clk) begin
    if (drive_step[0]) begin
      drive_operand[0] <= drive_sample[2*DATA_WIDTH-1:DATA_WIDTH];
      drive_factor[0]  <= drive_tone[2*DATA_WIDTH-1:DATA_WIDTH];
      drive_operand[1] <= drive_sample[DATA_WIDTH-1:0];
      drive_factor[1]  <= drive_tone[2*DATA_WIDTH-1:DATA_WIDTH];
    end else begin
      drive_operand[0] <= drive_sample[DATA_WIDTH-1:0];
      drive_factor[0]  <= drive_tone[DATA_WIDTH-1:0];
      drive_operand[1] <= drive_sample[2*DATA_WIDTH-1:DATA_WIDTH];
      drive_factor[1]  <= -drive_tone[DATA_WIDTH-1:0];
    end
    drive_product[0] <= drive_operand[0] * drive_factor[0];
    drive_product[1] <= drive_operand[1] * drive_factor[1];
  end

  // --------------------------------------------------------- accumulators

  // Each sum adds its low word in one clock and the high word with the
  // carry in the next, so no 64-bit carry chain is needed. A sum is exact
  // one clock after its last product.
  logic signed [35:0] addend [4];

  assign addend[0] = detect_product_target[0] ? detect_product : '0;
  assign addend[1] = detect_product_target[1] ? detect_product : '0;
  assign addend[2] = drive_product_target[0] ? drive_product[0] : '0;
  assign addend[3] = drive_product_target[1] ? drive_product[1] : '0;

  logic [31:0] low [4];
  logic [31:0] high [4];
  logic [31:0] high_addend [4];
  logic        carry [4];

  for (genvar a = 0; a < 4; a++) begin : sum
    logic [32:0] low_sum;

    assign low_sum = {1'b0, low[a]} + {1'b0, addend[a][31:0]};

    always_ff @(posedge clk)
      if (clear) begin
        low[a]         <= '0;
        high[a]        <= '0;
        high_addend[a] <= '0;
        carry[a]       <= 1'b0;
      end else begin
        low[a]         <= low_sum[31:0];
        carry[a]       <= low_sum[32];
        high_addend[a] <= 32'($signed(addend[a][35:32]));
        high[a]        <= high[a] + high_addend[a] + 32'(carry[a]);
      end
  end

  // result
  always_comb begin
    result                  = '0;
    result.state            = state;
    result.tripped          = tripped;
    result.harmonic_changed = harmonic_changed;
    result.detect_i         = {high[0], low[0]};
    result.detect_q         = {high[1], low[1]};
    result.drive_i          = {high[2], low[2]};
    result.drive_q          = {high[3], low[3]};
    result.detect_count     = detect_count;
    result.drive_count      = drive_count;
    result.saturated        = saturated_count;
    result.harmonic_start   = harmonic_start;
    result.harmonic_end     = harmonic_end;
    result.frequency_start  = frequency_start;
    result.frequency_end    = frequency_end;
  end

endmodule
