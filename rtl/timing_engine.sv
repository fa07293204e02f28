// Timing engine

module timing_engine
  import otfb_pkg::*;
#(
  parameter logic [15:0] FIXED_DELAY   = 16'h7000,     // Q8.8 clocks
  parameter logic [15:0] CARRIER_DELAY = 16'h1D00,     // Q8.8 clocks
  parameter logic [23:0] GROUP_DELAY   = 24'h00_0000,  // Q6.18 grid samples
  parameter int          RETURN_LEAD   = 24,           // clocks
  parameter int          FANOUT_STAGES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  timing_config_t    settings,
  input  logic              word_valid,
  // Bit 30 is out of range, so the link receiver never passes it set.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       word_frequency,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              word_read,
  input  logic              tag_async,
  input  harmonic_request_t harmonic_request,
  output harmonic_status_t  harmonic_status,
  output logic              harmonic_fault,
  output timing_t           timing [CHANNELS],
  output timing_t           timing_common,
  output timing_status_t    status,
  output logic              word_accepted,
  output logic              tag_fault,
  output switch_record_t    switch_record,
  output switch_record_t    live_record
);

  // The bundle trails the accumulator by RELABEL_STAGES so that the first tag
  // can still rename a grid sample that fired up to five clocks before it.
  localparam int RELABEL_STAGES  = 7;
  localparam int LATENCY         = RELABEL_STAGES + 1 + FANOUT_STAGES;
  localparam int POSITION_STAGES = 3;
  localparam int SLIP            = RETURN_LEAD + RELABEL_STAGES - POSITION_STAGES;
  localparam int RING_BITS       = $clog2(SLIP);
  localparam int LEAVES          = CHANNELS + 1;

  localparam logic        OUT_PARITY = 1'((RETURN_LEAD + LATENCY) % 2);
  localparam logic [35:0] ONE        = 36'h1_0000_0000;

  // The turn choice leaves M = 32 clocks, plus the 7 from the core to the bundle source.
  // It is made at the read of the first flagged word, 65 clocks before its results
  // take effect, so the prediction must leave those clocks too. The sample 0 after
  // the predicted one is 64 T_eff later, with T_eff - 1 in Q4.16 and the rest in Q.11.
  localparam logic [18:0] CHOOSE_MARGIN = 19'((39 + 65) * 256);
  localparam logic [22:0] FOLLOW_MARGIN = 23'(CHOOSE_MARGIN * 8 - 64 * 2048);

  // Take words and run the per-word arithmetic
  logic        ratio_busy, ratio_done, carrier_done;
  logic [35:0] new_period;
  logic [21:0] new_trim_limit;
  logic [17:0] new_ratio;
  logic [26:0] new_delay;
  logic [31:0] increment, increment_next, advance, advance_next;
  logic [29:0] pending_frequency;
  logic        ready;

  // Take no word in reset or in the first clock after it
  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= 1'b1;

  assign word_read = word_valid && ready && !ratio_busy && !harmonic_request.hold;

  // Register the carrier delay T_x
  logic [16:0] carrier_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) carrier_sum <= '0;
    else     carrier_sum <= {1'b0, CARRIER_DELAY} + {1'b0, settings.external_delay};

  // Hold the harmonic registers and the switch's progress
  logic [6:0]  harmonic, harmonic_next;
  logic        armed, committed, switch_done, bank, epoch;
  logic [15:0] turn_count, turn_next, switch_turn;
  logic        switching;
  logic        settled;

  // Judge the flag of the word read: the first flagged word commits an armed
  // switch and faults when nothing is armed. Before the grid has settled the
  // prediction may count to a sample that the relabel renamed, so such a flag
  // faults and commits nothing.
  logic previous_flag;
  logic read_commit, read_epoch;

  wire flag_first = word_read && word_frequency[31] && !previous_flag;
  wire flag_edge  = flag_first && settled;
  wire flag_early = flag_first && !settled;
  wire commit    = flag_edge && armed && !committed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      previous_flag <= 1'b1;
      read_commit   <= 1'b0;
      read_epoch    <= 1'b0;
    end else if (word_read) begin
      previous_flag <= word_frequency[31];
      read_commit   <= commit;
      read_epoch    <= epoch;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      harmonic       <= '0;
      harmonic_next  <= '0;
      armed          <= 1'b0;
      committed      <= 1'b0;
      switch_done    <= 1'b0;
      harmonic_fault <= 1'b0;
      epoch          <= 1'b0;
      switch_turn    <= '0;
    end else begin
      if (harmonic_request.write_harmonic) begin
        harmonic       <= harmonic_request.value;
        harmonic_fault <= 1'b0;
      end
      if (harmonic_request.write_next && !armed) begin
        harmonic_next <= harmonic_request.value;
        armed         <= 1'b1;
        switch_done   <= 1'b0;
      end
      if (harmonic_request.cancel && !committed) armed <= 1'b0;
      if (commit) committed <= 1'b1;
      if (flag_edge && !armed) harmonic_fault <= 1'b1;
      if (flag_early) harmonic_fault <= 1'b1;

      if (switching) begin
        harmonic    <= harmonic_next;
        armed       <= 1'b0;
        committed   <= 1'b0;
        switch_done <= 1'b1;
        epoch       <= !epoch;
        switch_turn <= turn_next;
      end
    end

  timing_ratio #(
    .FIXED_DELAY   (FIXED_DELAY),
    .GROUP_DELAY   (GROUP_DELAY)
  ) ratio_unit (
    .clk            (clk),
    .rst            (rst),
    .start          (word_read),
    .frequency      (word_frequency[29:0]),
    .harmonic       (harmonic),
    .harmonic_next  (armed ? harmonic_next : harmonic),
    .external_delay (settings.external_delay),
    .carrier_sum    (carrier_sum),
    .busy                (ratio_busy),
    .done                (ratio_done),
    .carrier_done        (carrier_done),
    .period              (new_period),
    .trim_limit          (new_trim_limit),
    .ratio               (new_ratio),
    .delay               (new_delay),
    .increment           (increment),
    .increment_next      (increment_next),
    .advance             (advance),
    .advance_next        (advance_next)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)            pending_frequency <= '0;
    else if (word_read) pending_frequency <= word_frequency[29:0];

  // Load the period and its limits first, so that the trim is clamped to the
  // new limit before the accumulator takes the new period one clock later
  logic        applying;
  logic [35:0] period;
  logic [21:0] trim_limit;
  logic [29:0] frequency;
  logic [15:0] words_accepted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      applying       <= 1'b0;
      period         <= '0;
      trim_limit     <= '0;
      frequency      <= '0;
      words_accepted <= '0;
    end else begin
      applying <= ratio_done;
      if (ratio_done) begin
        period         <= new_period;
        trim_limit     <= new_trim_limit;
        frequency      <= pending_frequency;
        if (words_accepted != 16'hFFFF) words_accepted <= words_accepted + 16'd1;
      end
    end

  assign word_accepted = applying;

  // Load the rest in the next clock
  logic        running;
  logic [17:0] ratio;
  logic [26:0] delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      ratio   <= '0;
      delay   <= '0;
    end else if (applying) begin
      running <= 1'b1;
      ratio   <= new_ratio;
      delay   <= new_delay;
    end

  // Trim the period, limited to the window of the period in force
  logic signed [23:0] trim, trim_applied;
  logic        [35:0] period_step;

  wire signed [23:0] limit_next = {2'b0, ratio_done ? new_trim_limit : trim_limit};

  // Compare by the signs of L - trim and trim + L, which map onto carry chains.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [24:0] above = 25'(limit_next) - 25'(trim);
  wire [24:0] below = 25'(trim) + 25'(limit_next);
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trim_applied <= '0;
      period_step  <= '0;
    end else begin
      trim_applied <= above[24] ? limit_next : below[24] ? -limit_next : trim;
      period_step  <= {period[35:32] - 4'd1, period[31:0]} - 36'(trim_applied);
    end

  // Step the grid accumulator
  logic [35:0] grid_time;
  logic [8:0]  raw_index;
  logic [8:0]  label_index;

  wire fire = running && grid_time[35:32] == 4'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grid_time <= '0;
      raw_index <= '0;
    end else if (running) begin
      grid_time <= grid_time + (fire ? period_step : -ONE);
      if (fire) raw_index <= raw_index + 9'd1;
    end

  // Predict t_s of the next turn's sample 0 at every fire of a sample labelled 0,
  // as the time from the port clock that the bundle source assembles:
  // Y = g + 64 T_eff - 57, Q11.11 clocks. Y then falls by one per clock, which
  // leaves its fraction alone.
  logic signed [21:0] prediction;

  wire turn_fire = fire && label_index[5:0] == 6'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)            prediction <= '0;
    else if (turn_fire) prediction <= {period_step[35:16], 1'b0} + {8'b0, 3'd7, grid_time[31:21]};
    else                prediction[21:11] <= prediction[21:11] - 11'd1;

  // Re-arm the lock when the tag offset changes
  logic [15:0] offset_seen;
  logic        rearm;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offset_seen <= '0;
      rearm       <= 1'b0;
    end else begin
      offset_seen <= settings.tag_offset;
      rearm       <= settings.tag_offset != offset_seen;
    end

  // Synchronize the tag and delay its rising edge
  logic [1:0]  tag_sync;
  logic        tag_previous;
  logic        tag_waiting;
  logic [15:0] tag_count;

  wire tag_rise = tag_sync[1] && !tag_previous;
  wire tag_now  = tag_waiting && tag_count == 16'd0 && !rearm;

  // Reset the edge detector high, so that a tag already high when the
  // reset ends needs a low sample first and is not taken mid-pulse.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_sync     <= '1;
      tag_previous <= 1'b1;
      tag_waiting  <= 1'b0;
      tag_count    <= '0;
    end else begin
      tag_sync     <= {tag_sync[0], tag_async};
      tag_previous <= tag_sync[1];
      if (tag_now || rearm) begin
        tag_waiting <= 1'b0;
      end else if (tag_waiting) begin
        tag_count <= tag_count - 16'd1;
      end else if (tag_rise) begin
        tag_waiting <= 1'b1;
        tag_count   <= settings.tag_offset;
      end
    end

  // Capture the grid at the delayed tag
  logic       snap_valid;
  logic [8:0] snap_raw;
  logic       snap_previous;

  // Compare by the sign of 2 g - T_g, which maps onto a carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [37:0] half_turn = {1'b0, period} - {grid_time, 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_valid    <= 1'b0;
      snap_raw      <= '0;
      snap_previous <= 1'b0;
    end else begin
      snap_valid <= tag_now && running;
      if (tag_now) begin
        snap_raw      <= raw_index;
        snap_previous <= half_turn[37];
      end
    end

  logic locked;

  wire [8:0] zero_raw    = snap_raw - {8'd0, snap_previous};
  wire       relabel_now = snap_valid && !locked && !rearm;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked      <= 1'b0;
      label_index <= '0;
    end else begin
      if (rearm)            locked <= 1'b0;
      else if (relabel_now) locked <= 1'b1;

      if (relabel_now) label_index <= raw_index + {8'd0, fire} - zero_raw;
      else if (fire)   label_index <= label_index + 9'd1;
    end

  // Settle the grid on the first fire labelled 0 after the relabel, the first
  // that loads the prediction from the new labels
  always_ff @(posedge clk or posedge rst)
    if (rst)                       settled <= 1'b0;
    else if (rearm)                settled <= 1'b0;
    else if (locked && turn_fire)  settled <= 1'b1;

  // Judge the tag and update the trim one bit per clock, LSB first, on a count
  // that a delayed tag starts at 15 when no update runs. Bit i of e = g - n T_g
  // forms at count 15 + i and the tag is judged at count 54. I + s forms at
  // counts 32 to 63, I is clamped and written back at 64 to 95 while the trim
  // sum forms at 73 to 97, and the trim is clamped at 104 to 127 and loaded at
  // the end of 127. Delay lines hold each stream until its next pass.
  localparam logic [6:0] COUNT_START   = 7'd15;
  localparam logic [6:0] COUNT_ROUND   = 7'd29;
  localparam logic [6:0] COUNT_SUM     = 7'd31;
  localparam logic [6:0] COUNT_JUDGE   = 7'd54;
  localparam logic [6:0] COUNT_DECIDE  = 7'd63;
  localparam logic [6:0] COUNT_CARRY   = 7'd72;
  localparam logic [6:0] COUNT_SIDE    = 7'd97;
  localparam logic [6:0] COUNT_LAST    = 7'd127;

  logic [6:0]  serial_count;
  logic        refused, doubled, dropped, update;
  logic [35:0] serial_time, serial_period;
  logic [21:0] serial_limit;
  logic        error_inside, error_subtract;
  logic [1:0]  error_multiple;

  wire idle  = serial_count == 7'd0;
  wire take  = tag_now && idle;
  wire check = snap_valid && locked && !rearm;
  wire judge = serial_count == COUNT_JUDGE;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                        serial_count <= '0;
    else if (idle)                                  serial_count <= take ? COUNT_START : 7'd0;
    else if (serial_count == COUNT_START && !check) serial_count <= '0;
    else                                            serial_count <= serial_count + 7'd1;

  // Take g, T_g, L and n at the delayed tag and shift g and T_g out LSB first.
  // n is the label of the next grid sample, read as -2 to +3.
  wire [5:0] label = label_index[5:0];

  always_ff @(posedge clk) begin
    serial_time   <= take ? grid_time : {1'b0, serial_time[35:1]};
    serial_period <= take ? period : {1'b0, serial_period[35:1]};
    if (take) begin
      error_inside   <= label <= 6'd3 || label >= 6'd62;
      error_subtract <= label >= 6'd1 && label <= 6'd3;
      case (label)
        6'd1, 6'd63: error_multiple <= 2'd1;
        6'd2, 6'd62: error_multiple <= 2'd2;
        6'd3:        error_multiple <= 2'd3;
        default:     error_multiple <= 2'd0;
      endcase
    end
  end

  // Rotate L through its three windows, counts 8 to 29 modulo 32
  wire limit_window = serial_count >= 7'd32 && serial_count[4:0] >= 5'd8 && serial_count[4:0] <= 5'd29;
  wire limit_bit    = limit_window && serial_limit[0];

  always_ff @(posedge clk)
    if (take)              serial_limit <= trim_limit;
    else if (limit_window) serial_limit <= {serial_limit[0], serial_limit[21:1]};

  // Form e with 2 T_g as T_g delayed by a bit and 3 T_g as their serial sum, and
  // judge it by the signs of e + 2 T_g and 2 T_g - e
  logic period_previous, triple_carry, error_carry, low_carry, high_carry;
  logic multiple_bit;

  wire period_bit = serial_period[0];
  wire triple_bit = period_bit ^ period_previous ^ triple_carry;

  always_comb
    case (error_multiple)
      2'd1:    multiple_bit = period_bit;
      2'd2:    multiple_bit = period_previous;
      2'd3:    multiple_bit = triple_bit;
      default: multiple_bit = 1'b0;
    endcase

  wire operand   = multiple_bit ^ error_subtract;
  wire error_bit = serial_time[0] ^ operand ^ error_carry;
  wire low_bit   = error_bit ^ period_previous ^ low_carry;
  wire high_bit  = !error_bit ^ period_previous ^ high_carry;

  function automatic logic majority(logic a, logic b, logic c);
    return (a && b) || (a && c) || (b && c);
  endfunction

  always_ff @(posedge clk)
    if (take) begin
      period_previous <= 1'b0;
      triple_carry    <= 1'b0;
      error_carry     <= label >= 6'd1 && label <= 6'd3;
      low_carry       <= 1'b0;
      high_carry      <= 1'b1;
    end else begin
      period_previous <= period_bit;
      triple_carry    <= majority(period_bit, period_previous, triple_carry);
      error_carry     <= majority(serial_time[0], operand, error_carry);
      low_carry       <= majority(error_bit, period_previous, low_carry);
      high_carry      <= majority(!error_bit, period_previous, high_carry);
    end

  // A tag that falls while an update runs is bad, and so is the running one if
  // it has not been judged yet.
  wire extra_tag = refused && check;
  wire judged    = judge && !dropped && !rearm;
  wire tag_good  = judged && error_inside && !low_bit && !high_bit && !doubled && !extra_tag;
  wire tag_bad   = (judged && !tag_good) || extra_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refused <= 1'b0;
      doubled <= 1'b0;
      dropped <= 1'b0;
      update  <= 1'b0;
    end else begin
      refused <= tag_now && !idle;
      doubled <= !take && (doubled || extra_tag);
      dropped <= !take && (dropped || rearm);
      if (judge) update <= tag_good;
    end

  // Keep e of the last judged tag in 2^-24 clocks. Bits 8 to 38 of the stream
  // pass a shift register and bit 39 joins them at the judgement. e lies within
  // 26 clocks of zero, so these bits hold it whole and need no saturation.
  logic [30:0]        error_line;
  logic signed [31:0] lock_error;
  logic               lock_good;

  always_ff @(posedge clk)
    error_line <= {error_bit, error_line[30:1]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lock_error <= '0;
      lock_good  <= 1'b0;
    end else if (judged) begin
      lock_error <= {error_bit, error_line};
      lock_good  <= tag_good;
    end

  // Round the two terms from the e stream: P = (e >> 15) + e[14] enters its delay
  // line at counts 30 to 54, and s = (e >> 17) + e[16] meets I at counts 32 to 63.
  // I + s is compared with 256 L as it forms.
  logic [42:0]        proportional_line;
  logic [31:0]        sum_line;
  logic signed [31:0] integral;
  logic               round_carry, sum_carry, over_carry, under_carry;
  logic               integral_high, integral_low;

  wire proportional_bit = error_bit ^ round_carry;
  wire sum_bit          = integral[0] ^ error_bit ^ sum_carry;
  wire over_bit         = limit_bit ^ !sum_bit ^ over_carry;
  wire under_bit        = sum_bit ^ limit_bit ^ under_carry;

  always_ff @(posedge clk) begin
    proportional_line <= {proportional_bit, proportional_line[42:1]};
    sum_line          <= {sum_bit, sum_line[31:1]};
    round_carry       <= serial_count == COUNT_ROUND ? error_bit : error_bit && round_carry;
    if (serial_count == COUNT_SUM) begin
      sum_carry   <= error_bit;
      over_carry  <= 1'b1;
      under_carry <= 1'b0;
    end else begin
      sum_carry   <= majority(integral[0], error_bit, sum_carry);
      over_carry  <= majority(limit_bit, !sum_bit, over_carry);
      under_carry <= majority(sum_bit, limit_bit, under_carry);
    end
    if (serial_count == COUNT_DECIDE) begin
      integral_high <= over_bit;
      integral_low  <= under_bit;
    end
  end

  // Clamp I + s to 256 L, with -256 L formed as L with every bit above its
  // lowest one inverted, and write I back. The trim sum (I >> 8) + I[7] + P
  // reads the written bits a clock later from the top of I, which then holds
  // its sign for the last bit, and compares itself with L as it forms.
  logic        limit_seen, limit_previous;
  logic        trim_carry, above_carry, below_carry;
  logic        trim_high, trim_low;
  logic [30:0] trim_line;

  wire negative_bit = limit_bit ^ limit_seen;
  wire clamped_bit  = integral_high ? limit_bit : integral_low ? negative_bit : sum_line[0];
  wire rotate       = serial_count >= 7'd32 && serial_count <= 7'd95;
  wire write_back   = serial_count >= 7'd64 && update;
  wire trim_bit     = integral[31] ^ proportional_line[0] ^ trim_carry;
  wire above_bit    = limit_previous ^ !trim_bit ^ above_carry;
  wire below_bit    = trim_bit ^ limit_previous ^ below_carry;

  always_ff @(posedge clk or posedge rst)
    if (rst)         integral <= '0;
    else if (rotate) integral <= {write_back ? clamped_bit : integral[0], integral[31:1]};

  always_ff @(posedge clk) begin
    limit_seen     <= serial_count[4:0] != 5'd31 && (limit_seen || limit_bit);
    limit_previous <= limit_bit;
    if (serial_count == COUNT_CARRY) begin
      trim_carry  <= integral[31];
      above_carry <= 1'b1;
      below_carry <= 1'b0;
    end else begin
      trim_carry  <= majority(integral[31], proportional_line[0], trim_carry);
      above_carry <= majority(limit_previous, !trim_bit, above_carry);
      below_carry <= majority(trim_bit, limit_previous, below_carry);
    end
    if (serial_count == COUNT_SIDE) begin
      trim_high <= above_bit;
      trim_low  <= below_bit;
    end
  end

  // Clamp the trim sum to L at counts 104 to 127 and load the trim
  wire clamping     = serial_count >= 7'd104;
  wire trim_clamped = trim_high ? limit_bit : trim_low ? negative_bit : trim_line[0];

  wire [30:0] trim_line_next = {clamping ? trim_clamped : trim_bit, trim_line[30:1]};

  always_ff @(posedge clk)
    trim_line <= trim_line_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                       trim <= '0;
    else if (serial_count == COUNT_LAST && update) trim <= trim_line_next[30:7];

  // Declare a missing tag when grid sample 2 fires without one
  logic tag_seen;
  logic fault;

  wire window_end = fire && locked && label_index[5:0] == 6'd2;
  wire missing    = window_end && !(tag_seen || tag_now);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_seen  <= 1'b0;
      fault     <= 1'b0;
      tag_fault <= 1'b1;
    end else begin
      if (window_end)   tag_seen <= 1'b0;
      else if (tag_now) tag_seen <= 1'b1;

      if (rearm)                   fault <= 1'b0;
      else if (missing || tag_bad) fault <= 1'b1;
      else if (tag_good)           fault <= 1'b0;

      tag_fault <= !locked || fault;
    end

  // Track the latest grid sample before this clock
  logic        have_fire;
  logic [3:0]  age;
  logic [8:0]  last_raw;
  logic [15:0] last_frac;
  logic [26:0] last_delay;
  logic [17:0] last_ratio;
  logic [1:0]  core_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      have_fire  <= 1'b0;
      age        <= '0;
      last_raw   <= '0;
      last_frac  <= '0;
      last_delay <= '0;
      last_ratio <= '0;
      core_phase <= '0;
    end else begin
      core_phase <= core_phase + 2'd1;
      if (fire) begin
        have_fire  <= 1'b1;
        age        <= 4'd1;
        last_raw   <= raw_index;
        last_frac  <= grid_time[31:16];
        last_delay <= delay;
        last_ratio <= ratio;
      end else if (age != 4'd15) begin
        age <= age + 4'd1;
      end
    end

  // Form the history position of the output instant
  logic        position_strobe [POSITION_STAGES];
  logic [17:0] position_time, position_ratio;
  logic [26:0] position_sum [2];
  logic [18:0] position_product;
  logic [26:0] position;

  wire [17:0] elapsed = 18'(({age, 16'b0} - {4'b0, last_frac}) >> 2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < POSITION_STAGES; i++) position_strobe[i] <= 1'b0;
    end else begin
      position_strobe[0] <= have_fire && core_phase[0] == OUT_PARITY;
      position_strobe[1] <= position_strobe[0];
      position_strobe[2] <= position_strobe[1];
    end

  // The product's top bit and low 16 bits are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] product = position_time * position_ratio;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    position_time    <= elapsed;
    position_ratio   <= last_ratio;
    position_sum[0]  <= {last_raw - 9'd64, 18'b0} + last_delay;
    position_product <= product[34:16];
    position_sum[1]  <= position_sum[0];
    position         <= position_sum[1] + 27'(position_product);
  end

  // Hold the position until its output clock, in LUT RAM
  logic [26:0]          ring [1 << RING_BITS];
  logic [RING_BITS-1:0] ring_write;
  logic [26:0]          slipped_position;
  logic [SLIP-1:0]      strobe_chain;

  always_ff @(posedge clk)
    ring[ring_write] <= position;

  always_ff @(posedge clk)
    slipped_position <= ring[ring_write - RING_BITS'(SLIP - 1)];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_write   <= '0;
      strobe_chain <= '0;
    end else begin
      ring_write   <= ring_write + 1'b1;
      strobe_chain <= {strobe_chain[SLIP-2:0], position_strobe[POSITION_STAGES-1]};
    end

  wire slipped_strobe = strobe_chain[SLIP-1];

  // Delay the grid to the relabel point
  typedef struct packed {
    logic        running;
    logic        fire;
    logic [15:0] frac;
    logic [8:0]  raw;
  } slot_t;

  slot_t pipe [RELABEL_STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < RELABEL_STAGES; i++) pipe[i] <= '0;
    end else begin
      pipe[0] <= {running, fire, grid_time[31:16], raw_index};
      for (int i = 1; i < RELABEL_STAGES; i++) pipe[i] <= pipe[i-1];
    end

  slot_t      slot;
  logic [8:0] label_offset;
  logic       relabel_pending;
  logic [8:0] relabel_target;

  assign slot = pipe[RELABEL_STAGES-1];

  wire relabel_hit = relabel_pending && slot.fire && slot.raw == relabel_target && !rearm;

  // The carrier words are in force from the end of their passes. The word's tags
  // follow the last one, so a word read before a switch keeps its second harmonic
  // in force until a word read after it is complete. After is registered from the
  // next values of both epochs.
  logic word_epoch, after;
  logic pending;

  wire word_epoch_next = carrier_done ? read_epoch : word_epoch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_epoch <= 1'b0;
      after      <= 1'b0;
    end else begin
      word_epoch <= word_epoch_next;
      after      <= word_epoch_next != (epoch ^ switching);
    end

  // The bundle source assembles one port clock ahead of its own phase, and a
  // launch when that phase is odd. The prediction counts to the straddling
  // launch: its launch index Y / 2 is 0 there.
  timing_t            source;
  logic signed [31:0] delta;
  logic               launch;
  logic signed [9:0]  launch_index;

  assign delta        = increment_next - increment;
  assign launch       = source.phase[0];
  assign launch_index = prediction[21:12];

  // Choose the turn at the commit: the first sample 0 whose ramp start leaves the
  // 65 clocks to the results and M. The prediction gives the next sample 0, and the
  // one after it lies 64 T_eff later. A sample 0 that fires before the results
  // therefore never shortens the margin. The switch turn's sample 0 is then known,
  // and the windows that reach the turn before it are zeroed from here on.
  logic               starting, active, zero_active;
  logic [1:0]         turns_left;
  logic [2:0]         switch_label;
  logic signed [31:0] chosen_delta;

  // The second comparison takes the sign of Y - T_x + 64 (T_eff - 1) - 40, so that the
  // path from Y holds two carry chains.
  wire signed [18:0] choose_slack = 19'(prediction >>> 3) - $signed({2'b0, carrier_sum});
  wire signed [21:0] choose_fine  = {choose_slack, prediction[2:0]};
  wire signed [21:0] turn_span    = $signed({1'b0, period_step[35:16], 1'b0}) - $signed(22'(FOLLOW_MARGIN));
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [22:0] follow_sum   = 23'(choose_fine) + 23'(turn_span);
  /* verilator lint_on UNUSEDSIGNAL */
  wire               follow       = !follow_sum[22];
  wire               first        = choose_slack >= $signed(CHOOSE_MARGIN);
  wire        [1:0]  turns_ahead  = {!first && !follow, !first && follow};
  wire               choose       = pending && turns_left == 2'd0;

  // Count the fires labelled 0 from the commit down to the chosen turn, so that the
  // prediction counts to it when the turn is chosen. A fire in the commit clock is
  // the predicted sample 0 itself.
  wire [1:0] turns_base = commit ? turns_ahead : turns_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= 1'b0;
      starting   <= 1'b0;
      turns_left <= '0;
    end else begin
      if (choose)                            pending <= 1'b0;
      else if (carrier_done && read_commit) pending <= 1'b1;

      if (choose)                  starting <= 1'b1;
      else if (starting && launch) starting <= 1'b0;

      turns_left <= turns_base - 2'(turn_fire && turns_base != 2'd0);
    end

  always_ff @(posedge clk)
    if (commit) switch_label <= label_index[8:6] + 3'(label_index[5:0] != 6'd0) + 3'(turns_ahead);

  always_ff @(posedge clk)
    if (choose) chosen_delta <= delta;

  // Take a, f0 and the ramp start on the first launch clock after the choice.
  // T_x / 2 + 1 - a gives the index of the launch before the first ramp launch and
  // f0, with the 1 of the negation of a carried by an extra low bit. The multiplier
  // holds a, a spare zero and f0.
  logic [8:0]  ramp_start;
  logic [24:0] multiplier;

  wire [11:0] fraction_a  = prediction[11:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] start_sum   = {1'b0, carrier_sum, 3'b0, 1'b1} + {9'b0, ~fraction_a, 1'b1};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [20:0] start_point = start_sum[21:1];
  wire        begin_ramp  = starting && launch;

  always_ff @(posedge clk)
    if (begin_ramp) begin
      ramp_start <= start_point[20:12];
      multiplier <= {start_point[11:0], 1'b0, fraction_a};
    end

  // Form dINC a and dINC f0 LSB first in the ramp accumulator: 12 steps for a, one
  // that moves the product to the straddle and clears, and 12 for f0
  logic        producing;
  logic [4:0]  product_step;
  logic [32:0] ramp;
  logic [31:0] straddle;
  logic        ramp_first, ramp_on;

  wire        product_move   = producing && product_step == 5'd12;
  wire        product_shift  = producing && !product_move;
  wire        product_bit    = multiplier[product_step];
  wire        ramp_step      = ramp_on && !launch;
  wire [31:0] operand_source = ramp_step ? delta : chosen_delta;
  wire [32:0] ramp_operand   = ramp_step || (producing && product_bit) ? {operand_source[31], operand_source} : 33'd0;
  wire [32:0] ramp_sum       = ramp + ramp_operand;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      producing    <= 1'b0;
      product_step <= '0;
    end else if (begin_ramp) begin
      producing    <= 1'b1;
      product_step <= '0;
    end else if (producing) begin
      product_step <= product_step + 5'd1;
      if (product_step == 5'd24) producing <= 1'b0;
    end

  always_ff @(posedge clk)
    if (begin_ramp || product_move) ramp <= '0;
    else if (ramp_step)             ramp <= ramp_sum;
    else if (product_shift)         ramp <= {ramp_sum[32], ramp_sum[32:1]};

  always_ff @(posedge clk)
    if (product_move) straddle <= ramp[31:0];

  // Step through the ramp to the straddling launch, which switches. The straddle is
  // found in the clock before, where Y lies from 1 to 3.
  logic straddling;

  wire ramp_found = active && launch && launch_index == $signed({1'b0, ramp_start});

  assign switching = straddling;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      straddling <= 1'b0;
      ramp_first <= 1'b0;
      ramp_on    <= 1'b0;
      bank       <= 1'b0;
    end else begin
      straddling <= active && !launch && (prediction[21:11] == 11'd1 || prediction[21:11] == 11'd2);

      if (begin_ramp)      active <= 1'b1;
      else if (straddling) active <= 1'b0;

      if (ramp_found)   ramp_first <= 1'b1;
      else if (!launch) ramp_first <= 1'b0;

      if (ramp_found)      ramp_on <= 1'b1;
      else if (straddling) ramp_on <= 1'b0;

      if (ramp_first && !launch) bank <= !bank;
    end

  // Mark the switch turn's fires for the comb restart, and zero the output instants
  // whose window reaches into S0 - 64 to S0 - 1 until the windows have passed S0 + 1.
  // Both compare bundle labels with S0, a multiple of 64.
  logic       restart_window;
  wire  [8:0] fire_label    = slot.raw + label_offset;
  wire  [8:0] base_label    = slipped_position[26:18] + label_offset;
  wire        switch_fire   = restart_window && slot.fire && fire_label[8:6] == switch_label;
  wire  [8:0] zero_distance = {base_label[8:6] - switch_label, base_label[5:0]};
  wire        zero_hit      = zero_active && (zero_distance >= 9'd445 || zero_distance <= 9'd1);

  // Count turns by the bundle's labels, as the comb and the post-mortem store see them
  assign turn_next = turn_count + 16'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                      turn_count <= '0;
    else if (slot.fire && (relabel_hit || fire_label[5:0] == 6'd0)) turn_count <= turn_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_window <= 1'b0;
      zero_active    <= 1'b0;
    end else begin
      if (straddling)                                       restart_window <= 1'b1;
      else if (switch_fire && fire_label[5:0] == 6'd63)     restart_window <= 1'b0;

      if (commit) zero_active <= 1'b1;
      else if (slipped_strobe && zero_distance >= 9'd2 && zero_distance < 9'd256) zero_active <= 1'b0;
    end

  // Pick the carrier word for the port clock: the step in a launch clock, the
  // advance of the next launch otherwise, with the second harmonic's word from the
  // straddling launch until a word read after the switch is complete. The straddle
  // subtracts dINC a from INC2, with the 1 of the negation in an extra low bit.
  wire        second         = after || straddling;
  wire [31:0] carrier_base   = launch ? (second ? increment_next : increment) : (second ? advance_next : advance);
  wire [31:0] carrier_addend = straddling ? ~straddle : ramp_step ? ramp[31:0] : 32'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] field_total = {carrier_base, 1'b1} + {carrier_addend, straddling};
  /* verilator lint_on UNUSEDSIGNAL */


  // Label the grid and assemble the bundle
  function automatic timing_t idle_bundle(int phase);
    timing_t bundle = '0;
    bundle.phase = 2'(phase % 4);
    return bundle;
  endfunction


  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source          <= idle_bundle(FANOUT_STAGES);
      relabel_pending <= 1'b0;
      relabel_target  <= '0;
      label_offset    <= '0;
    end else begin
      source.phase      <= source.phase + 2'd1;
      source.running    <= slot.running;
      source.grid_fire  <= slot.fire;
      source.out_strobe <= slipped_strobe;

      if (relabel_now) begin
        relabel_pending <= 1'b1;
        relabel_target  <= zero_raw;
      end else if (rearm) begin
        relabel_pending <= 1'b0;
        source.locked   <= 1'b0;
      end

      if (slot.fire) begin
        source.grid_frac <= slot.frac;
        if (relabel_hit) begin
          source.grid_index <= '0;
          source.locked     <= 1'b1;
          label_offset      <= -relabel_target;
          relabel_pending   <= 1'b0;
        end else begin
          source.grid_index <= fire_label;
        end
      end

      if (slipped_strobe) begin
        source.out_base <= base_label;
        source.out_mu   <= slipped_position[17:0];
      end

      // The oscillator reads the increment in launch clocks and the remodulator
      // latches the advance in the clock before, so one field carries both.
      source.increment <= field_total[32:1];
      source.bank      <= bank ^ (ramp_first && !launch);
      source.restart   <= switch_fire;
      source.out_zero  <= slipped_strobe && zero_hit;
    end

  // Fan the bundle out through a registered tree
  function automatic int copies(int level);
    int count = 1;
    if (level >= FANOUT_STAGES) return LEAVES;
    for (int i = 0; i < level; i++) count = count * 3;
    return count < LEAVES ? count : LEAVES;
  endfunction

  for (genvar level = 1; level <= FANOUT_STAGES; level++) begin : tree
    localparam int COUNT   = copies(level);
    localparam int PARENTS = copies(level - 1);

    for (genvar i = 0; i < COUNT; i++) begin : copy
      (* keep *) timing_t node;
      timing_t parent;

      if (level == 1) begin : root
        assign parent = source;
      end else begin : branch
        assign parent = tree[level-1].copy[i * PARENTS / COUNT].node;
      end

      always_ff @(posedge clk or posedge rst)
        if (rst) node <= idle_bundle(FANOUT_STAGES - level);
        else     node <= parent;
    end
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : channel
    assign timing[i] = tree[FANOUT_STAGES].copy[i].node;
  end

  assign timing_common = tree[FANOUT_STAGES].copy[CHANNELS].node;

  // Report the harmonic state
  always_comb begin
    harmonic_status.harmonic      = harmonic;
    harmonic_status.harmonic_next = harmonic_next;
    harmonic_status.armed         = armed;
    harmonic_status.committed     = committed;
    harmonic_status.done          = switch_done;
    harmonic_status.fault         = harmonic_fault;
    harmonic_status.bank          = bank;
    harmonic_status.settled       = settled;
    harmonic_status.turn_count    = turn_count;
    harmonic_status.switch_turn   = switch_turn;
  end

  // Report the switch state of this clock
  always_comb begin
    live_record.harmonic_before = harmonic;
    live_record.harmonic_after  = harmonic;
    live_record.frequency       = frequency;
    live_record.lock_error      = lock_error;
    live_record.lock_good       = lock_good;
    live_record.trim            = trim_applied;
  end

  // Latch it on the clock on which the engine switches
  always_ff @(posedge clk or posedge rst)
    if (rst) switch_record <= '0;
    else if (switching) begin
      switch_record                <= live_record;
      switch_record.harmonic_after <= harmonic_next;
    end

  // Report status
  always_comb begin
    status                = '0;
    status.words_accepted = words_accepted;
    status.frequency      = {2'b0, frequency};
    status.tag_fault      = tag_fault;
  end

endmodule
