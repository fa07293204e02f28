// Top-level testbench

`timescale 1ps/1ps

`include "tb_paths.svh"

module tb_top #(
  parameter logic [31:0] BUILD_ID    = 32'h0000_0000,
  parameter logic [1:0]  BUILD_FLAGS = 2'b10
);
  import otfb_pkg::*;

  // sources and monitors in C++
  import "DPI-C" function longint tb_source_first(input int source);
  import "DPI-C" function longint tb_source_next(input int source, input longint now, output int pins);
  import "DPI-C" function void tb_dsp_cycle(
    input longint now, input bit rst, input bit adc_valid, input bit [111:0] adc_sample,
    input bit word_valid, input bit word_read, input bit [15:0] word_sequence, input bit [31:0] word_frequency,
    input bit tag_sampled, input bit [31:0] timing_config, input bit [10:0] harmonic_request,
    input bit [943:0] channel_config, input bit trip_sampled);
  import "DPI-C" function void tb_dsp_observe(
    input longint now, input bit [92:0] timing, input bit tag_fault, input bit midscale);
  import "DPI-C" function void tb_channel_taps(
    input longint now, input bit demod_valid, input int demod_sample, input bit [36:0] decim, input bit [36:0] grid,
    input int grid_index, input bit read_enable, input int read_index, input bit [36:0] read_data, input bit [36:0] direct, input bit [36:0] back,
    input bit dac_valid, input int dac_code);
  import "DPI-C" function void tb_response_inputs(input bit [82:0] settings, input bit [1:0] request);
  import "DPI-C" function void tb_response_taps(
    input longint now, input bit [409:0] result, input bit [35:0] tone, input bit [72:0] detect, input bit [72:0] drive);
  import "DPI-C" function void tb_timing_parameters(
    input int fixed_delay, input int carrier_delay, input int group_delay, input int return_lead, input int fanout_stages);
  import "DPI-C" function int tb_clkdivf_start_phase();
  import "DPI-C" function void tb_dac_capture(input longint now, input int bus, input bit select, input int code);
  import "DPI-C" function void tb_dac_change(input longint now, input int bus, input int value);
  import "DPI-C" function void tb_pin_change(input longint now, input int pin, input bit value);
  import "DPI-C" function int tb_command(input longint now, output int argument, output int data);
  import "DPI-C" function void tb_rgmii_byte(input longint now, input bit enable, input bit error, input byte unsigned data);
  import "DPI-C" function void tb_reset_change(input longint now, input int domain, input bit level);
  import "DPI-C" function void tb_register_accepted(input longint now);
  import "DPI-C" function void tb_clock_event(input longint now, input int signal, input bit level);
  import "DPI-C" function void tb_guard_edge(input longint now);
  import "DPI-C" function void tb_link_frame(input longint now, input bit good, input bit [15:0] word_sequence);

  // board pins
  logic        reference = 1'b0;
  logic        adc_bit_clk = 1'b0;
  logic        adc_frame = 1'b0;
  logic [15:0] adc_data = '0;
  logic        link_clk = 1'b0;
  logic        link_data = 1'b0;
  logic        link_frame = 1'b0;
  logic        tag = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;

  wire         rf_off;
  wire [13:0]  dac_a_data, dac_b_data, dac_c_data, dac_d_data;
  wire         dac_a_clk, dac_b_clk, dac_c_clk, dac_d_clk;
  wire         dac_a_select, dac_b_select, dac_c_select, dac_d_select;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire [3:0]   rgmii_txd;
  // The PHY management pins are checked by the bridge's own testbench.
  /* verilator lint_off UNUSEDSIGNAL */
  wire         mdc, phy_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         mdio;

  pullup (mdio);

  otfb_top #(.BUILD_ID(BUILD_ID), .BUILD_FLAGS(BUILD_FLAGS)) dut (
    .adc_bit_clk, .adc_frame, .adc_data,
    .reference, .link_clk, .link_data, .link_frame, .tag,
    .rf_off,
    .dac_a_data, .dac_b_data, .dac_a_clk, .dac_b_clk, .dac_a_select, .dac_b_select,
    .dac_c_data, .dac_d_data, .dac_c_clk, .dac_d_clk, .dac_c_select, .dac_d_select,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n);

  // Every source runs its own schedule in C++ and returns the time of its
  // next edge, so the delays here are not constant. A source uses only the
  // low bits of its pin word.
  /* verilator lint_off ZERODLY */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int REFERENCE = 0;
  localparam int ADC       = 1;
  localparam int LINK      = 2;
  localparam int TAG       = 3;
  localparam int RGMII     = 4;

  initial begin : reference_source
    longint next;
    int pins;
    next = tb_source_first(REFERENCE);
    forever begin
      #(next - $time);
      next = tb_source_next(REFERENCE, $time, pins);
      reference = pins[0];
    end
  end

  initial begin : adc_source
    longint next;
    int pins;
    next = tb_source_first(ADC);
    forever begin
      #(next - $time);
      next = tb_source_next(ADC, $time, pins);
      {adc_bit_clk, adc_frame, adc_data} = pins[17:0];
    end
  end

  initial begin : link_source
    longint next;
    int pins;
    next = tb_source_first(LINK);
    forever begin
      #(next - $time);
      next = tb_source_next(LINK, $time, pins);
      {link_frame, link_data, link_clk} = pins[2:0];
    end
  end

  initial begin : tag_source
    longint next;
    int pins;
    next = tb_source_first(TAG);
    forever begin
      #(next - $time);
      next = tb_source_next(TAG, $time, pins);
      tag = pins[0];
    end
  end

  initial begin : rgmii_source
    longint next;
    int pins;
    next = tb_source_first(RGMII);
    forever begin
      #(next - $time);
      next = tb_source_next(RGMII, $time, pins);
      {rgmii_rxd, rgmii_rx_ctl, rgmii_rxc} = pins[5:0];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on ZERODLY */

  // The divider is never reset, so its phase is chosen once, before its first edge.
  initial `TB_CLKDIVF.start_phase = tb_clkdivf_start_phase();

  // The model takes the timing engine parameters that otfb_top sets.
  initial tb_timing_parameters(int'(`TB_TIMING_UNIT.FIXED_DELAY), int'(`TB_TIMING_UNIT.CARRIER_DELAY),
                               int'(`TB_TIMING_UNIT.GROUP_DELAY), `TB_TIMING_UNIT.RETURN_LEAD,
                               `TB_TIMING_UNIT.FANOUT_STAGES);

  // dsp-side crossing outputs, seen between edges so that they hold the
  // values that the next rising edge samples
  logic [111:0] adc_sample_bits;
  logic [943:0] channel_config_bits;

  always_comb
    for (int c = 0; c < CHANNELS; c++) begin
      adc_sample_bits[14*c +: 14] = `TB_ADC_SAMPLE[c];
      channel_config_bits[118*c +: 118] = `TB_CHANNEL_CONFIG[c];
    end

  always @(negedge `TB_DSP_CLK) begin
    tb_response_inputs(`TB_RESPONSE_CONFIG, `TB_RESPONSE_REQUEST);
    tb_dsp_cycle($time, `TB_DSP_RST, `TB_ADC_VALID, adc_sample_bits,
                 `TB_WORD_VALID, `TB_WORD_READ, `TB_WORD_SEQUENCE, `TB_WORD_FREQUENCY,
                 `TB_TAG_SAMPLED, `TB_TIMING_CONFIG, `TB_HARMONIC_REQUEST, channel_config_bits, `TB_TRIP_SAMPLED);
    tb_dsp_observe($time, `TB_TIMING, `TB_TAG_FAULT, `TB_MIDSCALE);
    tb_channel_taps($time, `TB_TAP_DEMOD_VALID, int'($signed(`TB_TAP_DEMOD_SAMPLE)), `TB_TAP_DECIM, `TB_TAP_GRID,
                    int'(`TB_TAP_GRID_INDEX), `TB_TAP_READ_ENABLE, int'(`TB_TAP_READ_INDEX), `TB_TAP_READ, `TB_TAP_DIRECT, `TB_TAP_BACK,
                    `TB_TAP_DAC_VALID, int'(`TB_TAP_DAC_CODE));
    tb_response_taps($time, `TB_RESPONSE_RESULT, `TB_RESPONSE_TONE, `TB_RESPONSE_DETECT, `TB_RESPONSE_DRIVE);
  end

  // DAC words, latched on the rising edge of each forwarded clock. The
  // word is read 1 ps after the edge, once the zero-delay models have
  // settled in that time step.
  // The monitors see the buses both at the latching edge and at every change.
  /* verilator lint_off SYNCASYNCNET */
  /* verilator lint_off STMTDLY */
  always @(posedge dac_a_clk) begin #1; tb_dac_capture($time - 1, 0, dac_a_select, int'(dac_a_data)); end
  always @(posedge dac_b_clk) begin #1; tb_dac_capture($time - 1, 1, dac_b_select, int'(dac_b_data)); end
  always @(posedge dac_c_clk) begin #1; tb_dac_capture($time - 1, 2, dac_c_select, int'(dac_c_data)); end
  always @(posedge dac_d_clk) begin #1; tb_dac_capture($time - 1, 3, dac_d_select, int'(dac_d_data)); end
  /* verilator lint_on STMTDLY */

  always @(dac_a_data or dac_a_select) tb_dac_change($time, 0, int'({dac_a_select, dac_a_data}));
  always @(dac_b_data or dac_b_select) tb_dac_change($time, 1, int'({dac_b_select, dac_b_data}));
  always @(dac_c_data or dac_c_select) tb_dac_change($time, 2, int'({dac_c_select, dac_c_data}));
  always @(dac_d_data or dac_d_select) tb_dac_change($time, 3, int'({dac_d_select, dac_d_data}));
  /* verilator lint_on SYNCASYNCNET */

  // protection outputs
  always @(rf_off) tb_pin_change($time, 0, rf_off);

  // Take each transmitted byte from the pins on the forwarded clock, and
  // hand it to the host while a frame lasts and once after it.
  logic [3:0] tx_low;
  logic       tx_enable;
  logic       tx_active;

  always @(posedge rgmii_txc) begin
    tx_low    <= rgmii_txd;
    tx_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable || tx_active) tb_rgmii_byte($time, tx_enable, tx_enable ^ rgmii_tx_ctl, {rgmii_txd, tx_low});
    tx_active <= tx_enable;
  end

  // resets that the host and the register checks follow
  always @(`TB_ETH_TX_RST) tb_reset_change($time, 3, `TB_ETH_TX_RST);
  always @(`TB_ETH_RX_RST) tb_reset_change($time, 4, `TB_ETH_RX_RST);
  always @(`TB_GUARD_RST)  tb_reset_change($time, 5, `TB_GUARD_RST);
  always @(`TB_LINK_RST)   tb_reset_change($time, 2, `TB_LINK_RST);

  initial begin
    #1000;
    tb_reset_change($time, 3, `TB_ETH_TX_RST);
    tb_reset_change($time, 4, `TB_ETH_RX_RST);
    tb_reset_change($time, 5, `TB_GUARD_RST);
    tb_reset_change($time, 2, `TB_LINK_RST);
  end

  // accesses taken by the register file, so that a reset can meet a request
  always @(posedge `TB_ETH_TX_CLK)
    if (`TB_REQUEST_VALID && `TB_REQUEST_READY) tb_register_accepted($time);

  // clock select, dsp and link resets, and guard clock edges
  /* verilator lint_off SYNCASYNCNET */
  always @(`TB_SELECT_PLL)   tb_clock_event($time, 0, `TB_SELECT_PLL);
  always @(`TB_DSP_RST)      tb_clock_event($time, 1, `TB_DSP_RST);
  /* verilator lint_on SYNCASYNCNET */
  always @(`TB_LINK_RST)     tb_clock_event($time, 2, `TB_LINK_RST);
  always @(posedge `TB_GUARD_CLK) tb_guard_edge($time);

  // frames judged by the link receiver
  always @(negedge `TB_LINK_CLK)
    if (`TB_LINK_CHECKED || `TB_LINK_FRAME_BAD) tb_link_frame($time, `TB_LINK_CHECKED, `TB_LINK_SEQUENCE);

  // scenario commands
  localparam int COMMAND_WAIT    = 0;
  localparam int COMMAND_FORCE   = 3;
  localparam int COMMAND_RELEASE = 4;
  localparam int COMMAND_FINISH  = 6;
  localparam int COMMAND_PULSE   = 7;

  // Release a forced reset in the background, so that accesses can wait on it.
  longint pulse_ps [6] = '{default: 0};

  for (genvar d = 0; d < 6; d++) begin : pulse
    initial forever begin
      wait (pulse_ps[d] != 0);
      /* verilator lint_off ZERODLY */
      #(pulse_ps[d]);
      /* verilator lint_on ZERODLY */
      pulse_ps[d] = 0;
      `TB_RELEASE_RESET(d)
    end
  end

  initial begin : script
    int command, argument, data;
    forever begin
      command = tb_command($time, argument, data);
      case (command)
        COMMAND_WAIT: begin
          /* verilator lint_off ZERODLY */
          #(longint'(unsigned'(argument)) * 1000);
          /* verilator lint_on ZERODLY */
        end
        COMMAND_FORCE:   `TB_FORCE_RESET(argument)
        COMMAND_RELEASE: `TB_RELEASE_RESET(argument)
        COMMAND_PULSE: begin
          `TB_FORCE_RESET(argument)
          pulse_ps[argument] = longint'(unsigned'(data));
        end
        COMMAND_FINISH:  $finish;
        default:         $fatal(1, "unknown script command %0d", command);
      endcase
    end
  end

endmodule
