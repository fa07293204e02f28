// Clocks, domain resets and clock monitors

module clock_reset #(
  parameter int CHANNELS = 8
) (
  // clock inputs
  input  logic reference_clk,
  input  logic adc_sclk,
  input  logic link_clk,
  input  logic eth_rx_clk,

  // sequence and reset sources
  input  logic select_pll,
  input  logic dsp_hold,
  input  logic dsp_reset_request,
  input  logic reference_strobe,
  input  logic adc_clock_lost,
  input  logic adc_reset_request,
  input  logic link_clock_lost,
  input  logic link_reset_request,
  input  logic eth_rx_clock_lost,

  // generated clocks
  output logic dsp_clk,
  output logic guard_clk,
  output logic eth_tx_clk,
  output logic eth_tx_clk90,
  output logic dsp_pll_lock,

  // domain resets
  output logic adc_rst,
  output logic dsp_rst,
  output logic [CHANNELS-1:0] dsp_channel_rst,
  output logic dsp_timing_rst,
  output logic link_rst,
  output logic eth_rx_rst,
  output logic eth_tx_rst,
  output logic eth_tx_register_rst,
  output logic eth_tx_capture_rst,
  output logic eth_tx_snapshot_rst,
  output logic eth_tx_request_rst,
  output logic guard_rst,

  // monitor toggles
  output logic reference_marker,
  output logic reference_toggle,
  output logic dsp_heartbeat,
  output logic adc_clock_toggle,
  output logic link_clock_toggle,
  output logic eth_rx_clock_toggle
);

  // Unused PLL outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  logic eth_pll_lock;

  // processing clock PLL, 40 MHz to 80 MHz, VCO 640 MHz
  // Place it on the PLL that the reference pin feeds directly.
  logic dsp_pll_clk;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) dsp_pll (
    .CLKI(reference_clk), .CLKFB(dsp_pll_clk), .CLKOP(dsp_pll_clk),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(dsp_pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // Ethernet transmit PLL, 40 MHz to 125 MHz, VCO 625 MHz
  // CLKOS lags CLKOP by 1.25 VCO periods, which is 90 degrees at 125 MHz.
  EHXPLLL #(
    .CLKI_DIV(8), .CLKFB_DIV(25),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) eth_pll (
    .CLKI(reference_clk), .CLKFB(eth_tx_clk), .CLKOP(eth_tx_clk),
    .CLKOS(eth_tx_clk90), .CLKOS2(), .CLKOS3(), .LOCK(eth_pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  /* verilator lint_on PINCONNECTEMPTY */

  // internal oscillator, 310 MHz / 5
  OSCG #(.DIV(5)) oscillator (.OSC(guard_clk));

  // Select the processing clock in the unsynchronized mode, because a
  // glitchless switch would wait for an edge of the lost clock. SEL0 high
  // selects CLK1.
  DCSC #(.DCSMODE("POS")) dsp_clock_select (
    .CLK0(guard_clk), .CLK1(dsp_pll_clk),
    .SEL0(select_pll), .SEL1(1'b0), .MODESEL(1'b1),
    .DCSOUT(dsp_clk));

  // domain resets
  reset_sync guard_reset_sync (
    .clk(guard_clk), .async_reset(1'b0), .reset(guard_rst));

  // Release the dsp reset on the clock after a reference strobe, so the clock
  // phase count starts at the same reference phase after every reset and the
  // ADC crossing's start check sees its expected parity.
  logic dsp_reset_synchronized;

  reset_sync dsp_reset_sync (
    .clk(dsp_clk), .async_reset(!dsp_pll_lock || dsp_hold || dsp_reset_request),
    .reset(dsp_reset_synchronized));

  // Give each channel strip its own release flop, the shared units one more
  // and the timing engine one of its own. The copies are exact duplicates, so
  // every one releases on the same clock, and (* keep *) stops synthesis from
  // merging them back into one flop whose net spans the device.
  for (genvar i = 0; i <= CHANNELS + 1; i++) begin : dsp_release
    (* keep *) logic reset;

    always_ff @(posedge dsp_clk or posedge dsp_reset_synchronized)
      if (dsp_reset_synchronized) reset <= 1'b1;
      else if (reference_strobe)  reset <= 1'b0;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_reset
    assign dsp_channel_rst[c] = dsp_release[c].reset;
  end

  assign dsp_rst        = dsp_release[CHANNELS].reset;
  assign dsp_timing_rst = dsp_release[CHANNELS + 1].reset;

  reset_sync adc_reset_sync (
    .clk(adc_sclk), .async_reset(adc_clock_lost || adc_reset_request), .reset(adc_rst));

  reset_sync link_reset_sync (
    .clk(link_clk), .async_reset(link_clock_lost || link_reset_request), .reset(link_rst));

  reset_sync eth_rx_reset_sync (
    .clk(eth_rx_clk), .async_reset(eth_rx_clock_lost), .reset(eth_rx_rst));

  // Give the bridge, the bridge's request engine, the register file and the
  // eth_tx sides of both stores each its own last synchronizer flop. The
  // copies release on the same clock, and none of their nets has to cross the
  // device from the bridge's region to the stores in the middle, or span the
  // whole bridge (7.5 ns on one net to the request engine on seed 1 of
  // f918a3f).
  reset_sync #(.COPIES(5)) eth_tx_reset_sync (
    .clk(eth_tx_clk), .async_reset(!eth_pll_lock),
    .reset({eth_tx_request_rst, eth_tx_snapshot_rst, eth_tx_capture_rst, eth_tx_register_rst, eth_tx_rst}));

  // Clock monitor dividers run free from their initial value, because a
  // clock must be seen even while its domain is held in reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reference_count = '0;
  logic [2:0] adc_count       = '0;
  logic [3:0] link_count      = '0;
  logic [3:0] eth_rx_count    = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge reference_clk) reference_count <= reference_count + 2'd1;
  always_ff @(posedge adc_sclk)      adc_count       <= adc_count + 3'd1;
  always_ff @(posedge link_clk)      link_count      <= link_count + 4'd1;
  always_ff @(posedge eth_rx_clk)    eth_rx_count    <= eth_rx_count + 4'd1;

  assign reference_marker    = reference_count[0];
  assign reference_toggle    = reference_count[1];
  assign adc_clock_toggle    = adc_count[2];
  assign link_clock_toggle   = link_count[3];
  assign eth_rx_clock_toggle = eth_rx_count[3];

  // dsp heartbeat, stopped by the dsp reset
  logic [3:0] heartbeat_count;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) heartbeat_count <= '0;
    else         heartbeat_count <= heartbeat_count + 4'd1;

  assign dsp_heartbeat = heartbeat_count[3];

endmodule
