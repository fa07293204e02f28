// One-turn recursive comb and turn buffer

module comb
  import otfb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  // Of the bundle only the fire and its restart mark are used here, and the
  // other channel settings belong to the neighbouring units.
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t         timing,
  input  channel_config_t settings,
  // verilator lint_on UNUSEDSIGNAL
  input  iq_t             in,
  input  history_index_t  in_index,
  output iq_t             out,
  output history_index_t  out_index,
  output iq_t             comb_input
);

  // turn buffer, I at even and Q at odd addresses
  logic        a_enable;
  logic        a_write;
  logic [9:0]  a_address;
  logic [17:0] a_data;
  logic [17:0] a_q;

  comb_history history (.*);

  // clear every location after reset
  logic       clearing;
  logic [9:0] sweep;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clearing <= 1'b1;
      sweep    <= '0;
    end else if (clearing) begin
      sweep    <= sweep + 10'd1;
      clearing <= sweep != 10'd1023;
    end

  // Delay the restart mark of each fire to its grid sample, which the grid
  // resampler hands over GRID_LATENCY clocks after the fire.
  localparam int GRID_LATENCY = 9;

  logic [GRID_LATENCY:1] restart_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) restart_line <= '0;
    else restart_line <= {restart_line[GRID_LATENCY-1:1], timing.grid_fire && timing.restart};

  // slot sequence
  logic           start;
  logic [5:1]     slot;
  sample_t        x_i;
  sample_t        x_q;
  history_index_t index;
  logic           restart;
  history_index_t previous;

  assign start    = in.valid && !clearing;
  assign previous = index - 9'(GRID_SAMPLES);

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= '0;
    else slot <= {slot[4:1], start};

  always_ff @(posedge clk)
    if (start) begin
      x_i     <= in.i;
      x_q     <= in.q;
      index   <= in_index;
      restart <= restart_line[GRID_LATENCY];
    end

  // registered settings
  logic signed [17:0] feedback;
  logic signed [17:0] gain;

  always_ff @(posedge clk) begin
    feedback <= settings.comb_feedback;
    gain     <= settings.comb_gain;
  end

  // b * x, I then Q
  sample_t            x_operand;
  logic signed [35:0] x_product;
  logic signed [19:0] x_scaled;

  always_ff @(posedge clk) begin
    x_operand <= slot[1] ? x_i : x_q;
    x_product <= gain * x_operand;
    x_scaled  <= 20'((x_product + 36'sd32768) >>> 16);
  end

  // a * y[n-64], I then Q, where the low product bits only decide the rounding.
  // The turn after a harmonic switch reads zero in place of y[n-64].
  sample_t            y_operand;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] y_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [20:0] total;

  always_ff @(posedge clk) begin
    y_operand <= restart ? '0 : a_q;
    y_product <= feedback * y_operand;
  end

  assign total = 21'($signed(y_product[35:17])) + 21'(y_product[16]) + 21'(x_scaled);

  function automatic sample_t saturate(input logic signed [20:0] value);
    if (value > 21'sd131071) return 18'sd131071;
    if (value < -21'sd131072) return -18'sd131072;
    return value[17:0];
  endfunction

  // port A: read y[n-64] on slot clocks 1 and 2, write y[n] on 5 and 6
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_enable  <= 1'b0;
      a_write   <= 1'b0;
      a_address <= '0;
    end else begin
      a_enable <= 1'b1;
      a_write  <= 1'b0;
      if (clearing) begin
        a_write   <= 1'b1;
        a_address <= sweep;
      end else if (start) begin
        a_address <= {in_index - 9'(GRID_SAMPLES), 1'b0};
      end else if (slot[1]) begin
        a_address <= {previous, 1'b1};
      end else if (slot[4] || slot[5]) begin
        a_write   <= 1'b1;
        a_address <= {index, slot[5]};
      end else begin
        a_enable <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    a_data <= clearing ? '0 : saturate(total);

  // y[n] as written, I and Q together on the clock after the Q write
  logic    out_valid;
  sample_t out_i;

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else out_valid <= slot[5];

  always_ff @(posedge clk)
    if (slot[5]) out_i <= a_data;

  assign out       = {out_valid, out_i, a_data};
  assign out_index = index;

  // copy for the post-mortem store
  logic    copy_valid;
  sample_t copy_i;
  sample_t copy_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) copy_valid <= 1'b0;
    else copy_valid <= in.valid;

  always_ff @(posedge clk) begin
    copy_i <= in.i;
    copy_q <= in.q;
  end

  assign comb_input = {copy_valid, copy_i, copy_q};

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && in.valid && !clearing && slot != '0)
      $error("comb inputs less than 6 clocks apart");
`endif

endmodule
