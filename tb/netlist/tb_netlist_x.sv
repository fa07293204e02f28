// Four-state run of the netlist after power-up

`timescale 1ps/1ps

module tb_netlist_x;

  // run length after the last reset release, in ps
  parameter longint AFTER_RELEASE = 5_000_000;
  parameter longint DEADLINE      = 400_000_000;

  reg         reference = 1'b0;
  reg         adc_bit_clk = 1'b0;
  reg         adc_frame = 1'b0;
  reg  [15:0] adc_data = 16'd0;
  reg         link_clk = 1'b0;
  reg         link_data = 1'b0;
  reg         link_frame = 1'b0;
  reg         tag = 1'b0;
  reg         rgmii_rxc = 1'b0;
  reg         rgmii_rx_ctl = 1'b0;
  reg  [3:0]  rgmii_rxd = 4'd0;

  wire        rf_off;
  wire [13:0] dac_a_data, dac_b_data, dac_c_data, dac_d_data;
  wire        dac_a_clk, dac_b_clk, dac_c_clk, dac_d_clk;
  wire        dac_a_select, dac_b_select, dac_c_select, dac_d_select;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc, phy_reset_n;
  wire        mdio;

  pullup (mdio);

  otfb_top_netlist netlist (
    .adc_bit_clk(adc_bit_clk), .adc_frame(adc_frame), .adc_data(adc_data), .reference(reference),
    .link_clk(link_clk), .link_data(link_data), .link_frame(link_frame), .tag(tag), .rf_off(rf_off),
    .dac_a_data(dac_a_data), .dac_b_data(dac_b_data), .dac_a_clk(dac_a_clk), .dac_b_clk(dac_b_clk),
    .dac_a_select(dac_a_select), .dac_b_select(dac_b_select),
    .dac_c_data(dac_c_data), .dac_d_data(dac_d_data), .dac_c_clk(dac_c_clk), .dac_d_clk(dac_d_clk),
    .dac_c_select(dac_c_select), .dac_d_select(dac_d_select),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n));

  // ---------------------------------------------------------------- sources

  // machine reference, 40 MHz
  always #12500 reference = !reference;

  // RGMII receive clock, 125 MHz, idle line
  always #4000 rgmii_rxc = !rgmii_rxc;

  // Octal ADC: frame n starts 6.1 ns after reference edge n, seven bits
  // per lane, the frame lane sends 1111000 and each channel a ramp.
  real    bit_time;
  integer frame;
  integer step;
  reg [13:0] word;

  initial begin
    bit_time = 25000.0 / 7.0;
    frame = 0;
    #6100;
    forever begin
      word = 14'(frame * 37);
      for (step = 0; step < 7; step = step + 1) begin
        adc_frame = step < 4;
        adc_data = {8{word[13 - step], word[6 - step]}};
        #(bit_time / 2.0) adc_bit_clk = !adc_bit_clk;
        #(bit_time / 2.0);
      end
      frame = frame + 1;
    end
  end

  // revolution link: one 64-bit word per microsecond at 100 Mb/s, data
  // launched on the falling edge
  function [15:0] crc16;
    input [47:0] data;
    integer i;
    reg [15:0] crc;
    begin
      crc = 16'hFFFF;
      for (i = 47; i >= 0; i = i - 1)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
      crc16 = crc;
    end
  endfunction

  localparam [31:0] FREQUENCY = 32'd716800000;  // 175 kHz in 2^-12 Hz
  reg [15:0] sequence_count = 16'hFFF0;
  reg [63:0] link_word;
  integer    link_bit = -1;
  integer    link_tick = 0;

  always #5000 link_clk = !link_clk;

  always @(negedge link_clk) begin
    if (link_tick % 100 == 20) begin
      link_word = {sequence_count, FREQUENCY, crc16({sequence_count, FREQUENCY})};
      sequence_count = sequence_count + 16'd1;
      link_bit = 0;
    end
    link_tick = link_tick + 1;
    if (link_bit >= 0 && link_bit < 64) begin
      link_data <= link_word[63 - link_bit];
      link_frame <= 1'b1;
      link_bit = link_bit + 1;
    end else begin
      link_data <= 1'b0;
      link_frame <= 1'b0;
      link_bit = -1;
    end
  end

  // tag, 50 ns once per turn at 175 kHz
  initial begin
    #1714286;
    forever begin
      tag = 1'b1;
      #50000 tag = 1'b0;
      #(5714286 - 50000);
    end
  end

  // ---------------------------------------------------------------- checks

  // release time of each domain's reset, -1 until it is released
  longint dsp_release = -1;
  longint eth_tx_release = -1;
  longint guard_release = -1;
  longint adc_release = -1;
  longint link_release = -1;

  always @(negedge netlist.dsp_rst)    if (dsp_release < 0)    dsp_release = $time;
  always @(negedge netlist.eth_tx_rst) if (eth_tx_release < 0) eth_tx_release = $time;
  always @(negedge netlist.guard_rst)  if (guard_release < 0)  guard_release = $time;
  always @(negedge netlist.adc_rst)    if (adc_release < 0)    adc_release = $time;
  always @(negedge netlist.link_rst)   if (link_release < 0)   link_release = $time;

  // Latest release of the resets, or -1 while one is still held. The eth_rx
  // reset keeps no net of its own name in the netlist, so it is not timed.
  function longint last_release;
    input dummy;
    longint latest;
    begin
      latest = guard_release;
      if (dsp_release > latest) latest = dsp_release;
      if (eth_tx_release > latest) latest = eth_tx_release;
      if (adc_release > latest) latest = adc_release;
      if (link_release > latest) latest = link_release;
      if (guard_release < 0 || dsp_release < 0 || eth_tx_release < 0 || adc_release < 0 || link_release < 0)
        latest = -1;
      last_release = latest;
    end
  endfunction

  wire [3:0]  dac_controls = {dac_a_clk, dac_b_clk, dac_c_clk, dac_d_clk};
  wire [3:0]  dac_selects = {dac_a_select, dac_b_select, dac_c_select, dac_d_select};
  wire [55:0] dac_data = {dac_a_data, dac_b_data, dac_c_data, dac_d_data};
  wire [3:0]  eth_controls = {rgmii_tx_ctl, rgmii_txc, mdc, phy_reset_n};

  integer samples_guard = 0;
  integer samples_dsp = 0;
  integer samples_eth = 0;
  integer unknown = 0;

  task report_unknown;
    input [8*40-1:0] name;
    begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("FAIL %0s unknown at %0t ps", name, $time);
    end
  endtask

  // sample every nanosecond from the release of each domain
  always #1000 begin
    if (guard_release >= 0) begin
      samples_guard = samples_guard + 1;
      if (^rf_off === 1'bx) report_unknown("rf_off");
    end
    if (dsp_release >= 0) begin
      samples_dsp = samples_dsp + 1;
      if (^dac_controls === 1'bx) report_unknown("a DAC clock");
      if (^dac_selects === 1'bx) report_unknown("a DAC select");
      if (^dac_data === 1'bx) report_unknown("DAC data");
    end
    if (eth_tx_release >= 0) begin
      samples_eth = samples_eth + 1;
      if (^eth_controls === 1'bx) report_unknown("rgmii_tx_ctl, rgmii_txc, mdc or phy_reset_n");
    end
  end

  // also catch a change to an unknown value between samples
  always @(rf_off) if (guard_release >= 0 && ^rf_off === 1'bx) report_unknown("rf_off");
  always @(dac_controls or dac_selects or dac_data)
    if (dsp_release >= 0 && ^{dac_controls, dac_selects, dac_data} === 1'bx) report_unknown("a DAC pin");
  always @(eth_controls) if (eth_tx_release >= 0 && ^eth_controls === 1'bx) report_unknown("an Ethernet control pin");

  // progress and end
  longint last;
  initial begin
    last = -1;
    while ($time < DEADLINE && !(last >= 0 && $time >= last + AFTER_RELEASE)) begin
      #2_000_000;
      last = last_release(1'b0);
      if ($time % 20_000_000 == 0)
        $display("four-state: %0d us, releases guard %0d, eth_tx %0d, link %0d, adc %0d, dsp %0d ns, %0d unknown",
                 $time / 1000000, guard_release / 1000, eth_tx_release / 1000, link_release / 1000,
                 adc_release / 1000, dsp_release / 1000, unknown);
    end
    $display("four-state: releases guard %0d, eth_tx %0d, link %0d, adc %0d, dsp %0d ns",
             guard_release / 1000, eth_tx_release / 1000, link_release / 1000, adc_release / 1000, dsp_release / 1000);
    $display("four-state: checked every 1 ns and on every change to %0d ns: rf_off from %0d ns (%0d samples), DAC data, clocks and selects from %0d ns (%0d), rgmii_tx_ctl, rgmii_txc, mdc and phy_reset_n from %0d ns (%0d)",
             $time / 1000, guard_release / 1000, samples_guard, dsp_release / 1000, samples_dsp,
             eth_tx_release / 1000, samples_eth);
    if (last < 0)
      $display("FAIL four-state: a reset was never released by %0d us", DEADLINE / 1000000);
    else if (unknown == 0)
      $display("PASS four-state: no control pin unknown after its reset, run %0d ns past the last release",
               ($time - last) / 1000);
    else
      $display("FAIL four-state: %0d unknown control pin values", unknown);
    $finish;
  end

endmodule
