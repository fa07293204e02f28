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
  input  logic [31:0]       word_frequency,
  output logic              word_read,
  input  logic              tag_async,
  // verilator lint_off UNUSEDSIGNAL
  input  harmonic_request_t harmonic_request,
  // verilator lint_on UNUSEDSIGNAL
  output harmonic_status_t  harmonic_status,
  output logic              harmonic_fault,
  output timing_t           timing [CHANNELS],
  output timing_t           timing_common,
  output timing_status_t    status,
  output logic              word_accepted,
  output logic              tag_fault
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

  // Take words and run the per-word arithmetic
  logic        ratio_busy, ratio_done;
  logic [35:0] new_period;
  logic [36:0] new_period_triple;
  logic [21:0] new_trim_limit;
  logic [17:0] new_ratio;
  logic [26:0] new_delay;
  logic [31:0] new_increment, new_advance;
  logic [31:0] pending_frequency;
  logic        ready;

  // Take no word in reset or in the first clock after it
  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= 1'b1;

  assign word_read = word_valid && ready && !ratio_busy && !harmonic_request.hold;

  // Hold the harmonic in force
  logic [6:0] harmonic;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                  harmonic <= '0;
    else if (harmonic_request.write_harmonic) harmonic <= harmonic_request.value;

  timing_ratio #(
    .FIXED_DELAY   (FIXED_DELAY),
    .CARRIER_DELAY (CARRIER_DELAY),
    .GROUP_DELAY   (GROUP_DELAY)
  ) ratio_unit (
    .clk            (clk),
    .rst            (rst),
    .start          (word_read),
    .frequency      (word_frequency[29:0]),
    .harmonic       (harmonic),
    .external_delay (settings.external_delay),
    .busy           (ratio_busy),
    .done           (ratio_done),
    .period         (new_period),
    .period_triple  (new_period_triple),
    .trim_limit     (new_trim_limit),
    .ratio          (new_ratio),
    .delay          (new_delay),
    .increment      (new_increment),
    .advance        (new_advance)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)            pending_frequency <= '0;
    else if (word_read) pending_frequency <= word_frequency;

  // Load the period and its limits first, so that the trim is clamped to the
  // new limit before the accumulator takes the new period one clock later
  logic        applying;
  logic [35:0] period;
  logic [36:0] period_triple;
  logic [21:0] trim_limit;
  logic [31:0] frequency;
  logic [15:0] words_accepted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      applying       <= 1'b0;
      period         <= '0;
      period_triple  <= '0;
      trim_limit     <= '0;
      frequency      <= '0;
      words_accepted <= '0;
    end else begin
      applying <= ratio_done;
      if (ratio_done) begin
        period        <= new_period;
        period_triple <= new_period_triple;
        trim_limit    <= new_trim_limit;
        frequency     <= pending_frequency;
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

  wire signed [23:0] limit      = {2'b0, trim_limit};
  wire signed [23:0] limit_next = {2'b0, ratio_done ? new_trim_limit : trim_limit};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trim_applied <= '0;
      period_step  <= '0;
    end else begin
      trim_applied <= trim > limit_next ? limit_next : trim < -limit_next ? -limit_next : trim;
      period_step  <= period - 36'(trim_applied) - ONE;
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_sync     <= '0;
      tag_previous <= 1'b0;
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
  logic        snap_valid;
  logic [35:0] snap_time;
  logic [8:0]  snap_raw;
  logic [5:0]  snap_label;
  logic        snap_previous;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snap_valid    <= 1'b0;
      snap_time     <= '0;
      snap_raw      <= '0;
      snap_label    <= '0;
      snap_previous <= 1'b0;
    end else begin
      snap_valid <= tag_now && running;
      if (tag_now) begin
        snap_time     <= grid_time;
        snap_raw      <= raw_index;
        snap_label    <= label_index[5:0];
        snap_previous <= {grid_time, 1'b0} > {1'b0, period};
      end
    end

  // Measure the error to grid sample 0
  logic signed [39:0] multiple;
  logic               index_inside;

  wire signed [39:0] period_wide  = 40'(period);
  wire signed [39:0] period_twice = 40'({period, 1'b0});

  always_comb begin
    index_inside = 1'b1;
    case (snap_label)
      6'd62:   multiple = -period_twice;
      6'd63:   multiple = -period_wide;
      6'd0:    multiple = '0;
      6'd1:    multiple = period_wide;
      6'd2:    multiple = period_twice;
      6'd3:    multiple = 40'(period_triple);
      default: begin
        multiple     = '0;
        index_inside = 1'b0;
      end
    endcase
  end

  logic               locked;
  logic               check_valid;
  logic               check_index;
  logic signed [39:0] tag_error;

  wire [8:0] zero_raw    = snap_raw - {8'd0, snap_previous};
  wire       relabel_now = snap_valid && !locked && !rearm;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked      <= 1'b0;
      check_valid <= 1'b0;
      check_index <= 1'b0;
      tag_error   <= '0;
      label_index <= '0;
    end else begin
      check_valid <= snap_valid && locked && !rearm;
      check_index <= index_inside;
      tag_error   <= 40'(snap_time) - multiple;
      if (rearm)            locked <= 1'b0;
      else if (relabel_now) locked <= 1'b1;

      if (relabel_now) label_index <= raw_index + {8'd0, fire} - zero_raw;
      else if (fire)   label_index <= label_index + 9'd1;
    end

  // Judge the tag
  wire tag_good = check_valid && check_index && tag_error <= period_twice && tag_error >= -period_twice;
  wire tag_bad  = check_valid && !tag_good;

  // Update the trim in four steps after a good tag: round the two terms, add the
  // integral step, clamp the integral, add the terms and clamp the sum. The integral
  // carries 8 more fraction bits than the trim, so that small errors still move it.
  logic [4:1]         trim_step;
  logic signed [31:0] integral, integral_sum, integral_step;
  logic signed [23:0] proportional;
  logic signed [24:0] trim_sum;

  wire signed [31:0] integral_limit = {2'b0, trim_limit, 8'b0};
  wire signed [24:0] limit_sum      = 25'(limit);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trim_step     <= '0;
      integral_step <= '0;
      proportional  <= '0;
      integral_sum  <= '0;
      integral      <= '0;
      trim_sum      <= '0;
      trim          <= '0;
    end else begin
      trim_step <= {trim_step[3:1], tag_good};

      if (tag_good) begin
        integral_step <= 32'((tag_error + 40'sd65536) >>> 17);
        proportional  <= 24'((tag_error + 40'sd16384) >>> 15);
      end

      if (trim_step[1]) integral_sum <= integral + integral_step;

      if (trim_step[2])
        integral <= integral_sum > integral_limit  ? integral_limit
                  : integral_sum < -integral_limit ? -integral_limit
                  : integral_sum;

      if (trim_step[3]) trim_sum <= 25'((integral + 32'sd128) >>> 8) + 25'(proportional);

      if (trim_step[4])
        trim <= trim_sum > limit_sum  ? limit
              : trim_sum < -limit_sum ? -limit
              : 24'(trim_sum);
    end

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

  slot_t                 pipe [RELABEL_STAGES];
  logic [RELABEL_STAGES-1:0] apply_chain;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < RELABEL_STAGES; i++) pipe[i] <= '0;
      apply_chain <= '0;
    end else begin
      pipe[0] <= {running, fire, grid_time[31:16], raw_index};
      for (int i = 1; i < RELABEL_STAGES; i++) pipe[i] <= pipe[i-1];
      apply_chain <= {apply_chain[RELABEL_STAGES-2:0], applying};
    end

  // Take the carrier words at the bundle's pace. The unit holds them until
  // the next word's division, which starts no earlier than this.
  logic [31:0] increment, advance;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      increment <= '0;
      advance   <= '0;
    end else if (apply_chain[RELABEL_STAGES-1]) begin
      increment <= new_increment;
      advance   <= new_advance;
    end

  slot_t slot;
  assign slot = pipe[RELABEL_STAGES-1];

  // Label the grid and assemble the bundle
  function automatic timing_t idle_bundle(int phase);
    timing_t bundle = '0;
    bundle.phase = 2'(phase % 4);
    return bundle;
  endfunction

  timing_t    source;
  logic       relabel_pending;
  logic [8:0] relabel_target;
  logic [8:0] label_offset;

  wire relabel_hit = relabel_pending && slot.fire && slot.raw == relabel_target && !rearm;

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
          source.grid_index <= slot.raw + label_offset;
        end
      end

      if (slipped_strobe) begin
        source.out_base <= slipped_position[26:18] + label_offset;
        source.out_mu   <= slipped_position[17:0];
      end

      // The oscillator reads the increment in launch clocks and the remodulator
      // latches the advance in the clock before, so one field carries both.
      source.increment <= source.phase[0] ? increment : advance;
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
    harmonic_status          = '0;
    harmonic_status.harmonic = harmonic;
  end

  assign harmonic_fault = 1'b0;

  // Report status
  always_comb begin
    status                = '0;
    status.words_accepted = words_accepted;
    status.frequency      = frequency;
    status.tag_fault      = tag_fault;
  end

endmodule
