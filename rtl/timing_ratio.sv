// Grid period, ratio and carrier arithmetic per link word

module timing_ratio #(
  parameter logic [15:0] FIXED_DELAY   = 16'h7000,
  parameter logic [23:0] GROUP_DELAY   = 24'h00_0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [29:0] frequency,
  input  logic [6:0]  harmonic,
  input  logic [6:0]  harmonic_next,
  input  logic [15:0] external_delay,
  input  logic [16:0] carrier_sum,
  output logic        busy,
  output logic        done,
  output logic        carrier_done,
  output logic [35:0] period,
  output logic [21:0] trim_limit,
  output logic [17:0] ratio,
  output logic [26:0] delay,
  output logic [31:0] increment,
  output logic [31:0] increment_next,
  output logic [31:0] advance,
  output logic [31:0] advance_next
);

  localparam logic [30:0] PERIOD_REMAINDER = 31'd320_000_000;    // 5.12e9 >> 4
  localparam logic [16:0] UNIT_DIVISOR     = 17'd78_125;         // 40e6 / 2^9

  localparam logic [5:0] PERIOD_LAST  = 6'd35;
  localparam logic [5:0] QUOTIENT_LAST = 6'd31;
  localparam logic [5:0] PRODUCT_LAST = 6'd48;
  localparam logic [5:0] DELAY_SUM    = 6'd49;
  localparam logic [5:0] DONE_STEP    = 6'd57;
  localparam logic [5:0] STEP_LAST    = 6'd62;

  // Sequence the steps. Done comes after step 57 as in the first release, and
  // the unit stays busy until the last advance is in at the end of step 62.
  logic [5:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      carrier_done <= 1'b0;
      step         <= '0;
    end else begin
      done         <= busy && step == DONE_STEP;
      carrier_done <= busy && step == STEP_LAST;
      if (start && !busy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == STEP_LAST) busy <= 1'b0;
      end
    end

  wire load     = start && !busy;
  wire quotient = busy && step <= QUOTIENT_LAST;
  wire product  = busy && step > QUOTIENT_LAST && step <= PRODUCT_LAST;

  // Latch the operands
  logic [29:0] divisor;
  logic [6:0]  harmonic_first, harmonic_second;
  logic [16:0] fixed_bits;
  logic [16:0] carrier_bits;

  always_ff @(posedge clk)
    if (load) divisor <= frequency;

  // Divide 5.12e9 * 2^32 by F for the grid period, one quotient bit per step
  logic [29:0] period_remainder;
  wire  [30:0] period_trial = {period_remainder, 1'b0};
  wire         period_bit   = period_trial >= {1'b0, divisor};

  always_ff @(posedge clk)
    if (load) begin
      period_remainder <= PERIOD_REMAINDER[29:0];
    end else if (busy && step <= PERIOD_LAST) begin
      period_remainder <= period_bit ? 30'(period_trial - {1'b0, divisor}) : period_trial[29:0];
      period           <= {period[34:0], period_bit};
    end

  // Derive the trim limit
  always_ff @(posedge clk)
    if (busy && step == PERIOD_LAST + 6'd1)
      trim_limit <= 22'(period >> 15) + 22'(period >> 16) + 22'(period >> 18);

  // Divide F * 2^18 by 78125 for u, the increment per unit harmonic with 7 guard bits
  logic [16:0] unit_remainder;
  logic [31:0] unit;
  wire         unit_tail  = step <= 6'd13 && divisor[5'(6'd13 - step)];
  wire  [17:0] unit_trial = {unit_remainder, unit_tail};
  wire         unit_bit   = unit_trial >= {1'b0, UNIT_DIVISOR};

  always_ff @(posedge clk)
    if (load) begin
      unit_remainder <= {1'b0, frequency[29:14]};
    end else if (quotient) begin
      unit_remainder <= unit_bit ? 17'(unit_trial - {1'b0, UNIT_DIVISOR}) : unit_trial[16:0];
      unit           <= {unit[30:0], unit_bit};
    end

  // R = F 2^32 / 5.12e9 = F 2^16 / 78125 is u / 4 rounded down, because 5.12e9 is
  // 78125 2^16. It stays below 0.25 and fits 30 bits.
  wire [29:0] ratio_full = unit[31:2];

  assign ratio = ratio_full[29:12];

  // Multiply the fixed time by the ratio, LSB first, then add the group delay.
  // Each step drops one bit, which leaves the floor of the full product.
  logic [29:0] delay_product;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [30:0] delay_sum = {1'b0, delay_product} + (fixed_bits[0] ? {1'b0, ratio_full} : 31'd0);
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (load) begin
      fixed_bits    <= {1'b0, FIXED_DELAY} + {1'b0, external_delay};
      delay_product <= '0;
    end else if (product) begin
      fixed_bits    <= fixed_bits >> 1;
      delay_product <= delay_sum[30:1];
    end

  always_ff @(posedge clk)
    if (busy && step == DELAY_SUM)
      delay <= {2'b0, delay_product[29:5]} + {3'b0, GROUP_DELAY};

  // Multiply u by T_x, LSB first, for w = u T_x / 2^9. The dropped bits shift into
  // the multiplier register, so the product ends in {unit_product, carrier_bits}.
  logic [31:0] unit_product;
  wire  [32:0] unit_sum = {1'b0, unit_product} + (carrier_bits[0] ? {1'b0, unit} : 33'd0);

  always_ff @(posedge clk)
    if (load) begin
      carrier_bits <= carrier_sum;
      unit_product <= '0;
    end else if (product) begin
      carrier_bits <= {unit_sum[0], carrier_bits[16:1]};
      unit_product <= unit_sum[32:1];
    end

  wire [38:0] unit_advance = {unit_product[30:0], carrier_bits[16:9]};

  // Form INC and the advance for both harmonics by 7-bit passes over h, LSB first:
  // INC of the first harmonic in steps 32 to 38, of the second in 39 to 45, the
  // advances in 49 to 55 and 56 to 62. The pass flags are decoded a clock ahead,
  // and each harmonic rotates through its register, so it is whole again after a
  // pass. A pass ends by loading its result and clearing the accumulator.
  logic [38:0] harmonic_product;
  logic        pass_active, pass_second, pass_advance, pass_last;

  wire [5:0] step_next = step + 6'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pass_active  <= 1'b0;
      pass_second  <= 1'b0;
      pass_advance <= 1'b0;
      pass_last    <= 1'b0;
    end else begin
      pass_active  <= busy && ((step_next >= 6'd32 && step_next <= 6'd45) || step_next >= 6'd49)
                      && step != STEP_LAST;
      pass_second  <= (step_next >= 6'd39 && step_next <= 6'd45) || step_next >= 6'd56;
      pass_advance <= step_next >= 6'd49;
      pass_last    <= busy && (step_next == 6'd38 || step_next == 6'd45 || step_next == 6'd55 || step_next == 6'd62);
    end

  always_ff @(posedge clk)
    if (load) begin
      harmonic_first  <= harmonic;
      harmonic_second <= harmonic_next;
    end else if (pass_active && !pass_second) begin
      harmonic_first <= {harmonic_first[0], harmonic_first[6:1]};
    end else if (pass_active) begin
      harmonic_second <= {harmonic_second[0], harmonic_second[6:1]};
    end

  wire        multiplier_bit = pass_second ? harmonic_second[0] : harmonic_first[0];
  wire [38:0] pass_operand   = !multiplier_bit ? 39'd0 : pass_advance ? unit_advance : {7'b0, unit};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] pass_sum       = {1'b0, harmonic_product} + {1'b0, pass_operand};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (load || pass_last) harmonic_product <= '0;
    else if (pass_active)  harmonic_product <= pass_sum[39:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      increment      <= '0;
      increment_next <= '0;
      advance        <= '0;
      advance_next   <= '0;
    end else if (pass_last)
      case ({pass_advance, pass_second})
        2'b00: increment      <= pass_sum[32:1];
        2'b01: increment_next <= pass_sum[32:1];
        2'b10: advance        <= pass_sum[32:1];
        2'b11: advance_next   <= pass_sum[32:1];
      endcase

endmodule
