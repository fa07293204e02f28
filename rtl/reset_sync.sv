// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3,
  // flops of the last stage, each driving its own reset net
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_reset,
  output logic [COPIES-1:0] reset
);

  // Start asserted so that a domain without a reset source still gets a
  // power-on reset from the device's initial flop values.
  // Keep the chain apart from the copies below, which have the same inputs as
  // its last flop, so that synthesis merges none of them.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) chain <= '1;
    else             chain <= {chain[STAGES-2:0], 1'b0};

  assign reset[0] = chain[STAGES-1];

  // duplicate the last stage
  for (genvar i = 1; i < COPIES; i++) begin : copy
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic stage = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge async_reset)
      if (async_reset) stage <= 1'b1;
      else             stage <= chain[STAGES-2];

    assign reset[i] = stage;
  end

endmodule
