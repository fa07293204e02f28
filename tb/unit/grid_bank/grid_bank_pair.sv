// Grid bank beside the Farrow bank

module grid_bank_pair
  import otfb_pkg::sample_t;
  import farrow_pkg::subfilter_set_t;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           shift,
  input  sample_t        sample_i,
  input  sample_t        sample_q,
  output subfilter_set_t reference_set,
  output logic [1:0]     reference_age,
  output subfilter_set_t candidate_set,
  output logic [1:0]     candidate_age
);

  farrow_bank #(.RETURN(1'b0), .LATENCY(5)) reference (
    .clk, .rst, .shift, .sample_i, .sample_q, .set(reference_set), .age(reference_age)
  );

  grid_bank #(.LATENCY(5)) candidate (
    .clk, .rst, .shift, .sample_i, .sample_q, .set(candidate_set), .age(candidate_age)
  );

endmodule
