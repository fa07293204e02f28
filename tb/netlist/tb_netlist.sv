// Netlist smoke test bench

`timescale 1ps/1ps

module tb_netlist #(
  parameter logic [31:0] BUILD_ID    = 32'h0000_0000,
  parameter logic [1:0]  BUILD_FLAGS = 2'b10
);

  localparam int PINS = 74;

  // pin sources and the host in C++
  import "DPI-C" function longint netlist_source_first(input int source);
  import "DPI-C" function longint netlist_source_next(input int source, input longint now, output int pins);
  import "DPI-C" function void netlist_rgmii_receive(input longint now, output bit valid, output bit error,
                                                     output byte unsigned data);
  import "DPI-C" function void netlist_rgmii_transmit(input longint now, input bit rising, input bit control,
                                                      input bit [3:0] data);
  import "DPI-C" function void netlist_pins(input longint now, input bit [PINS-1:0] source_value,
                                            input bit [PINS-1:0] netlist_value, input bit equal);
  import "DPI-C" function longint netlist_tick(input longint now);


  // board pins, shared by both designs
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

  // outputs of the source
  wire         rtl_rf_off;
  wire [13:0]  rtl_dac_a_data, rtl_dac_b_data, rtl_dac_c_data, rtl_dac_d_data;
  wire         rtl_dac_a_clk, rtl_dac_b_clk, rtl_dac_c_clk, rtl_dac_d_clk;
  wire         rtl_dac_a_select, rtl_dac_b_select, rtl_dac_c_select, rtl_dac_d_select;
  wire         rtl_rgmii_txc, rtl_rgmii_tx_ctl;
  wire [3:0]   rtl_rgmii_txd;
  wire         rtl_mdc, rtl_phy_reset_n;
  wire         rtl_mdio;

  // outputs of the netlist
  wire         net_rf_off;
  wire [13:0]  net_dac_a_data, net_dac_b_data, net_dac_c_data, net_dac_d_data;
  wire         net_dac_a_clk, net_dac_b_clk, net_dac_c_clk, net_dac_d_clk;
  wire         net_dac_a_select, net_dac_b_select, net_dac_c_select, net_dac_d_select;
  wire         net_rgmii_txc, net_rgmii_tx_ctl;
  wire [3:0]   net_rgmii_txd;
  wire         net_mdc, net_phy_reset_n;
  wire         net_mdio;

  pullup (rtl_mdio);
  pullup (net_mdio);

  otfb_top #(.BUILD_ID(BUILD_ID), .BUILD_FLAGS(BUILD_FLAGS)) source (
    .adc_bit_clk, .adc_frame, .adc_data, .reference, .link_clk, .link_data, .link_frame, .tag,
    .rf_off(rtl_rf_off),
    .dac_a_data(rtl_dac_a_data), .dac_b_data(rtl_dac_b_data), .dac_a_clk(rtl_dac_a_clk), .dac_b_clk(rtl_dac_b_clk),
    .dac_a_select(rtl_dac_a_select), .dac_b_select(rtl_dac_b_select),
    .dac_c_data(rtl_dac_c_data), .dac_d_data(rtl_dac_d_data), .dac_c_clk(rtl_dac_c_clk), .dac_d_clk(rtl_dac_d_clk),
    .dac_c_select(rtl_dac_c_select), .dac_d_select(rtl_dac_d_select),
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc(rtl_rgmii_txc), .rgmii_tx_ctl(rtl_rgmii_tx_ctl), .rgmii_txd(rtl_rgmii_txd),
    .mdc(rtl_mdc), .mdio(rtl_mdio), .phy_reset_n(rtl_phy_reset_n));

  otfb_top_netlist netlist (
    .adc_bit_clk, .adc_frame, .adc_data, .reference, .link_clk, .link_data, .link_frame, .tag,
    .rf_off(net_rf_off),
    .dac_a_data(net_dac_a_data), .dac_b_data(net_dac_b_data), .dac_a_clk(net_dac_a_clk), .dac_b_clk(net_dac_b_clk),
    .dac_a_select(net_dac_a_select), .dac_b_select(net_dac_b_select),
    .dac_c_data(net_dac_c_data), .dac_d_data(net_dac_d_data), .dac_c_clk(net_dac_c_clk), .dac_d_clk(net_dac_d_clk),
    .dac_c_select(net_dac_c_select), .dac_d_select(net_dac_d_select),
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc(net_rgmii_txc), .rgmii_tx_ctl(net_rgmii_tx_ctl), .rgmii_txd(net_rgmii_txd),
    .mdc(net_mdc), .mdio(net_mdio), .phy_reset_n(net_phy_reset_n));

  // Every source keeps its own schedule in C++, as in the top-level bench.
  /* verilator lint_off ZERODLY */
  /* verilator lint_off UNUSEDSIGNAL */
  localparam int REFERENCE = 0;
  localparam int ADC       = 1;
  localparam int LINK      = 2;
  localparam int TAG       = 3;

  initial begin : reference_source
    longint next;
    int pins;
    next = netlist_source_first(REFERENCE);
    forever begin
      #(next - $time);
      next = netlist_source_next(REFERENCE, $time, pins);
      reference = pins[0];
    end
  end

  initial begin : adc_source
    longint next;
    int pins;
    next = netlist_source_first(ADC);
    forever begin
      #(next - $time);
      next = netlist_source_next(ADC, $time, pins);
      {adc_bit_clk, adc_frame, adc_data} = pins[17:0];
    end
  end

  initial begin : link_source
    longint next;
    int pins;
    next = netlist_source_first(LINK);
    forever begin
      #(next - $time);
      next = netlist_source_next(LINK, $time, pins);
      {link_frame, link_data, link_clk} = pins[2:0];
    end
  end

  initial begin : tag_source
    longint next;
    int pins;
    next = netlist_source_first(TAG);
    forever begin
      #(next - $time);
      next = netlist_source_next(TAG, $time, pins);
      tag = pins[0];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // The PHY changes each nibble a quarter period ahead of the clock edge
  // that takes it, at 125 MHz.
  bit           line_valid;
  bit           line_error;
  byte unsigned line_data;

  initial begin : rgmii_receive
    forever begin
      netlist_rgmii_receive($time, line_valid, line_error, line_data);
      rgmii_rxd    = line_data[3:0];
      rgmii_rx_ctl = line_valid;
      #2000 rgmii_rxc = 1'b1;
      #2000;
      rgmii_rxd    = line_data[7:4];
      rgmii_rx_ctl = line_valid ^ line_error;
      #2000 rgmii_rxc = 1'b0;
      #2000;
    end
  end

  // Read the source's transmit pins at both edges of its forwarded clock,
  // 1 ps late so that the ODDR models have settled.
  /* verilator lint_off STMTDLY */
  always @(posedge rtl_rgmii_txc) begin #1; netlist_rgmii_transmit($time, 1'b1, rtl_rgmii_tx_ctl, rtl_rgmii_txd); end
  always @(negedge rtl_rgmii_txc) begin #1; netlist_rgmii_transmit($time, 1'b0, rtl_rgmii_tx_ctl, rtl_rgmii_txd); end

  // compare the pins 1 ps after every edge of the source's clocks
  wire [PINS-1:0] rtl_pins = {
    rtl_rf_off, rtl_dac_a_data, rtl_dac_b_data, rtl_dac_c_data, rtl_dac_d_data,
    rtl_dac_a_clk, rtl_dac_b_clk, rtl_dac_c_clk, rtl_dac_d_clk,
    rtl_dac_a_select, rtl_dac_b_select, rtl_dac_c_select, rtl_dac_d_select,
    rtl_rgmii_txc, rtl_rgmii_tx_ctl, rtl_rgmii_txd, rtl_mdc, rtl_phy_reset_n, rtl_mdio};
  wire [PINS-1:0] net_pins = {
    net_rf_off, net_dac_a_data, net_dac_b_data, net_dac_c_data, net_dac_d_data,
    net_dac_a_clk, net_dac_b_clk, net_dac_c_clk, net_dac_d_clk,
    net_dac_a_select, net_dac_b_select, net_dac_c_select, net_dac_d_select,
    net_rgmii_txc, net_rgmii_tx_ctl, net_rgmii_txd, net_mdc, net_phy_reset_n, net_mdio};

  task automatic compare_pins();
    #1 netlist_pins($time, rtl_pins, net_pins, rtl_pins === net_pins);
  endtask

  always @(source.dsp_clk)      compare_pins();
  always @(source.eth_tx_clk)   compare_pins();
  always @(source.eth_tx_clk90) compare_pins();
  always @(source.guard_clk)    compare_pins();
  /* verilator lint_on STMTDLY */

  // The host ends the run, and checks the time on every microsecond.
  initial begin : host
    longint next;
    next = netlist_tick(0);
    while (next > $time) begin
      #(next - $time);
      next = netlist_tick($time);
    end
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
