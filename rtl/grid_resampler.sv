// Resampler onto the grid

module grid_resampler
  import otfb_pkg::*;
  import farrow_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  // The bundle is common to every unit; only the grid fields are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t        timing,
  // verilator lint_on UNUSEDSIGNAL
  input  iq_t            in,
  output iq_t            out,
  output history_index_t out_index
);

  localparam int SET_LATENCY = 5;
  localparam int INPUT_LEAD  = 3 * 4 + SET_LATENCY - 1;
  localparam int LATENCY     = 9;

  // subfilter bank at the input rate
  subfilter_set_t set;
  logic [1:0]     age;

  grid_bank #(.LATENCY(SET_LATENCY)) bank (
    .clk,
    .rst,
    .shift(in.valid),
    .sample_i(in.i),
    .sample_q(in.q),
    .set,
    .age
  );

  // register the grid slot
  logic           fire;
  logic [15:0]    frac;
  history_index_t index;

  always_ff @(posedge clk or posedge rst)
    if (rst) fire <= 1'b0;
    else fire <= timing.grid_fire;

  always_ff @(posedge clk) begin
    frac  <= timing.grid_frac;
    index <= timing.grid_index;
  end

  // The set age is the whole clocks from x[m-3] to the slot, so mu = (age + frac) / 4.
  // Centring subtracts one half, which inverts the top bit.
  operand_t mu;
  assign mu = {~age[1], age[0], frac};

  // Horner loops for I and Q
  logic           done_i;
  logic           done_q;
  sample_t        y_i;
  sample_t        y_q;

  farrow_loop loop_i (.clk, .rst, .load(fire), .branches(set.i), .mu, .done(done_i), .y(y_i));
  farrow_loop loop_q (.clk, .rst, .load(fire), .branches(set.q), .mu, .done(done_q), .y(y_q));

  // carry the index beside the loops
  history_index_t slot_index;
  logic [5:0]     step;

  always_ff @(posedge clk or posedge rst)
    if (rst) step <= '0;
    else step <= {step[4:0], fire};

  always_ff @(posedge clk)
    if (fire) slot_index <= index;

  // The next slot can load slot_index on the same edge, which still reads the old value.
  always_ff @(posedge clk)
    if (step[5]) out_index <= slot_index;

  // output
  assign out = {done_i & done_q, y_i, y_q};

`ifndef SYNTHESIS
  // Check the slot spacing, the input spacing, the set age and the latency. Slots closer
  // than six clocks would overlap in the Horner loops, and inputs closer than four clocks
  // would break the fraction. The input may pause at any time, so the age is checked
  // against the newest input whose set has loaded, and it stops at 3.
  longint           clock_count;
  longint           last_fire;
  longint           input_time [0:2];
  logic [LATENCY:1] fired;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clock_count <= 0;
      last_fire   <= -100;
      fired       <= '0;
      for (int n = 0; n < 3; n++) input_time[n] <= -100;
    end else begin : monitor
      longint loaded;
      longint newest;
      longint expected;

      clock_count <= clock_count + 1;
      fired       <= {fired[LATENCY-1:1], timing.grid_fire};
      if (in.valid) begin
        if (clock_count - input_time[0] < 4) $error("grid resampler inputs %0d clocks apart", clock_count - input_time[0]);
        input_time[0] <= clock_count;
        for (int n = 1; n < 3; n++) input_time[n] <= input_time[n-1];
      end

      if (timing.grid_fire) begin
        if (clock_count - last_fire < 6) $error("grid slots %0d clocks apart", clock_count - last_fire);
        last_fire <= clock_count;
      end

      // The captured set belongs to the latest input at or before the slot time plus
      // the 12 clocks from x[m-3] to x[m].
      loaded = clock_count - 1 - longint'(INPUT_LEAD) + 12;
      newest = -100;
      for (int n = 2; n >= 0; n--)
        if (input_time[n] <= loaded) newest = input_time[n];
      expected = loaded - newest > 3 ? 3 : loaded - newest;
      if (fire && longint'(age) != expected)
        $error("grid resampler set age %0d, expected %0d", age, expected);

      if (out.valid != fired[LATENCY]) $error("grid resampler output off its latency");
    end
`endif

endmodule
