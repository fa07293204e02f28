// ADC lane capture

module adc_capture
  import otfb_pkg::*;
#(
  // set when the lanes span banks 6 and 7
  parameter bit          BRIDGED       = 1'b1,
  parameter int          EXPECTED_FILL = 2,
  parameter int          START_DELAY   = 10,
  parameter logic        MARKER_PARITY = 1'b1
) (
  // pins
  input  logic        adc_bit_clk,
  input  logic        adc_frame,
  input  logic [15:0] adc_data,

  // adc domain
  output logic        adc_eclk,
  output logic        adc_sclk,
  input  logic        adc_rst,

  // dsp domain
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  timing_t     timing_common,
  input  logic        reference_marker,
  output logic        reference_strobe,
  output logic        adc_valid,
  output adc_sample_t adc_sample [CHANNELS],
  output logic        adc_fault,
  output logic [31:0] adc_status
);

  localparam int LANES = 2 * CHANNELS + 1;
  localparam int FRAME = LANES - 1;
  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;
  localparam int SETTLE_WORDS = 4;
  localparam int LOCK_WORDS = 8;

  // ----------------------------------------------------------- edge clocks

  logic align_slip;

  generate
    if (BRIDGED) begin : bridged
      // The edge clock synchronizer behind the bridge drives the edge clocks
      // of both banks, so every lane sees the same edge clock.
      logic bridge_clock;

      ECLKBRIDGECS bridge (.CLK0(adc_bit_clk), .CLK1(adc_bit_clk), .SEL(1'b0), .ECSOUT(bridge_clock));
      ECLKSYNCB edge_sync (.ECLKI(bridge_clock), .STOP(1'b0), .ECLKO(adc_eclk));
    end else begin : direct
      ECLKSYNCB edge_sync (.ECLKI(adc_bit_clk), .STOP(1'b0), .ECLKO(adc_eclk));
    end
  endgenerate

  // The divider is never reset. It resumes at an arbitrary word phase after
  // the bit clock returns, and the word alignment below finds the frame again.
  CLKDIVF #(.DIV("3.5")) divider (.CLKI(adc_eclk), .RST(1'b0), .ALIGNWD(align_slip), .CDIVX(adc_sclk));

  // ------------------------------------------------------------ deserializers

  logic [LANES-1:0] lane_pins;
  logic [6:0]       lane_q    [LANES];
  logic [6:0]       lane_word [LANES];

  logic [LANES-1:0] lane_delayed;

  assign lane_pins = {adc_frame, adc_data};

  // The fixed delay of the centred modes matches the edge clock's insertion,
  // so a bit clock centred at the pins stays centred at the gearbox. The
  // value is given as "DELAY0", because nextpnr lets a numeric DEL_VALUE,
  // which the front end writes for the default, override the mode.
  localparam LANE_DELAY = BRIDGED ? "ECLKBRIDGE_CENTERED" : "ECLK_CENTERED";

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    DELAYG #(.DEL_MODE(LANE_DELAY), .DEL_VALUE("DELAY0")) delay (.A(lane_pins[lane]), .Z(lane_delayed[lane]));

    IDDR71B deserializer (
      .D(lane_delayed[lane]), .SCLK(adc_sclk), .ECLK(adc_eclk),
      .RST(adc_rst), .ALIGNWD(align_slip),
      .Q0(lane_q[lane][6]), .Q1(lane_q[lane][5]), .Q2(lane_q[lane][4]), .Q3(lane_q[lane][3]),
      .Q4(lane_q[lane][2]), .Q5(lane_q[lane][1]), .Q6(lane_q[lane][0]));

    // register each word in fabric, first bit in time at bit 6
    always_ff @(posedge adc_sclk) lane_word[lane] <= lane_q[lane];
  end

  // ---------------------------------------------------------- word alignment

  logic       frame_good;
  logic       aligned;
  logic [2:0] settle;
  logic [2:0] good_words;
  logic [3:0] align_slips;

  assign frame_good = lane_word[FRAME] == FRAME_PATTERN;

  // Slip the divider one edge clock period, two bits, per mismatched frame
  // word. Seven slips visit every word boundary.
  always_ff @(posedge adc_sclk or posedge adc_rst)
    if (adc_rst) begin
      align_slip  <= 1'b0;
      aligned     <= 1'b0;
      settle      <= 3'(SETTLE_WORDS);
      good_words  <= '0;
      align_slips <= '0;
    end else begin
      align_slip <= 1'b0;
      if (settle != 0) begin
        settle <= settle - 3'd1;
      end else if (!frame_good) begin
        if (!aligned) begin
          align_slip <= 1'b1;
          if (align_slips != 4'hf) align_slips <= align_slips + 4'd1;
        end
        aligned    <= 1'b0;
        good_words <= '0;
        settle     <= 3'(SETTLE_WORDS);
      end else if (!aligned) begin
        if (good_words == 3'(LOCK_WORDS - 1)) aligned <= 1'b1;
        else good_words <= good_words + 3'd1;
      end
    end

  // ---------------------------------------------------------- sample words

  logic [14*CHANNELS-1:0] sample_word;
  logic [14*CHANNELS-1:0] read_word;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : assemble
    assign sample_word[14*channel +: 14] = {lane_word[2*channel], lane_word[2*channel + 1]};
    assign adc_sample[channel] = read_word[14*channel +: 14];
  end

  // ------------------------------------------------------------- crossing

  adc_fifo #(
    .WIDTH(14 * CHANNELS), .EXPECTED_FILL(EXPECTED_FILL), .START_DELAY(START_DELAY),
    .MARKER_PARITY(MARKER_PARITY)
  ) crossing (
    .write_clk(adc_sclk), .write_rst(adc_rst), .write_ready(aligned), .write_good(frame_good),
    .write_word(sample_word), .write_slips(align_slips),
    .read_clk(dsp_clk), .read_rst(dsp_rst), .phase_odd(timing_common.phase[0]),
    .reference_marker, .reference_strobe,
    .read_valid(adc_valid), .read_word, .fault(adc_fault), .status(adc_status));

  // Only the phase of the timing bundle is used here.
  /* verilator lint_off UNUSEDSIGNAL */
  timing_t unused_timing;
  assign unused_timing = timing_common;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
