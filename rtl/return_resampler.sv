// Return resampler from the grid to 40 MS/s

module return_resampler
  import otfb_pkg::*;
  import farrow_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  // The bundle is common to every unit; only the output instant fields are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t        timing,
  // verilator lint_on UNUSEDSIGNAL
  input  iq_t            in,
  input  history_index_t in_index,
  output iq_t            out
);

  localparam int READ_DELAY     = 9;
  localparam int SET_LATENCY    = 2;
  localparam int HORNER_LATENCY = 9;
  localparam int LATENCY        = READ_DELAY + SET_LATENCY + HORNER_LATENCY;

  // register the output instant
  logic           strobe;
  history_index_t base;
  history_index_t target;

  always_ff @(posedge clk or posedge rst)
    if (rst) strobe <= 1'b0;
    else strobe <= timing.out_strobe;

  always_ff @(posedge clk) base <= timing.out_base;

  // index of the newest tap
  assign target   = base + 9'd3;

  // Read the set late, so that the grid sample behind it has had time to reach the set memory.
  localparam int CAPTURE_DELAY = READ_DELAY + SET_LATENCY - 1;

  logic           strobe_delay [1:CAPTURE_DELAY];
  history_index_t target_delay [1:READ_DELAY-1];
  logic           read_enable;
  history_index_t read_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 1; n <= CAPTURE_DELAY; n++) strobe_delay[n] <= 1'b0;
    end else begin
      strobe_delay[1] <= strobe;
      for (int n = 2; n <= CAPTURE_DELAY; n++) strobe_delay[n] <= strobe_delay[n-1];
    end

  always_ff @(posedge clk) begin
    target_delay[1] <= target;
    for (int n = 2; n < READ_DELAY; n++) target_delay[n] <= target_delay[n-1];
  end

  assign read_enable = strobe_delay[READ_DELAY-1];
  assign read_index  = target_delay[READ_DELAY-1];

  // subfilter set of every grid sample
  subfilter_set_t set;

  return_sets sets (
    .clk,
    .rst,
    .in,
    .in_index,
    .read_enable,
    .read_index,
    .set
  );

  // delay the fraction in LUT RAM, one clock more because it is not registered first
  logic [3:0]  slot;
  logic [17:0] mu_line [0:15];
  logic [17:0] mu_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= '0;
    else slot <= slot + 4'd1;

  always_ff @(posedge clk) mu_line[slot] <= timing.out_mu;

  assign mu_late = mu_line[slot - 4'(CAPTURE_DELAY + 1)];

  // Horner in the centred fraction
  iq_t interpolated;

  farrow_pipeline horner (
    .clk,
    .rst,
    .load(strobe_delay[CAPTURE_DELAY]),
    .set,
    .mu({~mu_late[17], mu_late[16:0]}),
    .out(interpolated)
  );

  // Carry the zero mark of each instant to its output. The instants whose
  // window straddles a harmonic switch give zero.
  logic [LATENCY:1] zero_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) zero_line <= '0;
    else zero_line <= {zero_line[LATENCY-1:1], timing.out_strobe && timing.out_zero};

  always_comb begin
    out = interpolated;
    if (zero_line[LATENCY]) begin
      out.i = '0;
      out.q = '0;
    end
  end

`ifndef SYNTHESIS
  // Check that every output comes LATENCY clocks after its instant.
  logic [LATENCY:1] instant;

  always_ff @(posedge clk or posedge rst)
    if (rst) instant <= '0;
    else begin
      instant <= {instant[LATENCY-1:1], timing.out_strobe};
      if (out.valid != instant[LATENCY]) $error("return resampler output off its latency");
    end
`endif

endmodule
