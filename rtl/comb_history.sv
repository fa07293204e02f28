// Turn buffer, one DP16KD as 1024 x 18

module comb_history (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [9:0]  a_address,
  input  logic [17:0] a_data,
  output logic [17:0] a_q
);

  logic [17:0] memory [0:1023];

  always_ff @(posedge clk)
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_data;
      else a_q <= memory[a_address];
    end

endmodule
