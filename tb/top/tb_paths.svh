// Testbench paths into otfb_top

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

// dsp domain
`define TB_DSP_CLK         dut.dsp_clk
`define TB_DSP_RST         dut.dsp_rst
`define TB_LINK_RST        dut.link_rst
`define TB_ADC_VALID       dut.adc_valid
`define TB_ADC_SAMPLE      dut.adc_sample
`define TB_WORD_VALID      dut.word_valid
`define TB_WORD_READ       dut.word_read
`define TB_WORD_SEQUENCE   dut.word_sequence
`define TB_WORD_FREQUENCY  dut.word_frequency
`define TB_TIMING_CONFIG   dut.timing_config
`define TB_HARMONIC_REQUEST dut.harmonic_request
`define TB_CHANNEL_CONFIG  dut.channel_config
`define TB_TIMING          dut.timing_common
`define TB_TAG_FAULT       dut.tag_fault
`define TB_MIDSCALE        dut.dac.force_midscale

// units of channel 0, for locating a model mismatch
`define TB_UNIT(name)      dut.channel_slice[0].channel_unit.name
`define TB_TAP_DEMOD_VALID  `TB_UNIT(demodulator_unit).out_valid
`define TB_TAP_DEMOD_SAMPLE `TB_UNIT(demodulator_unit).out_sample
`define TB_TAP_DECIM        `TB_UNIT(decimator_unit).out
`define TB_TAP_GRID         `TB_UNIT(grid_unit).out
`define TB_TAP_GRID_INDEX   `TB_UNIT(grid_unit).out_index
`define TB_TAP_READ_ENABLE  `TB_UNIT(return_unit).read_enable
`define TB_TAP_READ_INDEX   `TB_UNIT(return_unit).read_index
`define TB_TAP_READ         `TB_UNIT(comb_unit).out
`define TB_TAP_DIRECT       `TB_UNIT(direct_unit).out
`define TB_TAP_BACK         `TB_UNIT(return_unit).out
`define TB_TAP_DAC_VALID    `TB_UNIT(remodulator_unit).dac_valid
`define TB_TAP_DAC_CODE     `TB_UNIT(remodulator_unit).dac_code

`define TB_TIMING_UNIT     dut.timing_unit

// loop response settings and strobes of the register file, the unit's
// result, and its tone word and accumulator captures for locating a mismatch
`define TB_RESPONSE_CONFIG  dut.response_config
`define TB_RESPONSE_REQUEST dut.response_request
`define TB_RESPONSE_RESULT  dut.response_result
`define TB_RESPONSE_UNIT    dut.response
`define TB_RESPONSE_TONE    {`TB_RESPONSE_UNIT.source.i, `TB_RESPONSE_UNIT.source.q}
`define TB_RESPONSE_DETECT  {`TB_RESPONSE_UNIT.detect_step[0], `TB_RESPONSE_UNIT.detect_sample, `TB_RESPONSE_UNIT.detect_tone}
`define TB_RESPONSE_DRIVE   {`TB_RESPONSE_UNIT.drive_step[0], `TB_RESPONSE_UNIT.drive_sample, `TB_RESPONSE_UNIT.drive_tone}

// first synchronizer flops of the asynchronous tag and trip
`define TB_TAG_SAMPLED     `TB_TIMING_UNIT.tag_sync[0]
`define TB_TRIP_SAMPLED    dut.dac.trip_sync.chain[0]

// Ethernet resets and the register file's request port, eth_tx domain
`define TB_ETH_TX_CLK      dut.eth_tx_clk
`define TB_ETH_TX_RST      dut.eth_tx_rst
`define TB_ETH_RX_RST      dut.eth_rx_rst
`define TB_GUARD_RST       dut.guard_rst
`define TB_REQUEST_VALID   dut.registers.request_valid
`define TB_REQUEST_READY   dut.registers.request_ready

// processing clock select, guard clock and link reset
`define TB_SELECT_PLL      dut.select_pll
`define TB_GUARD_CLK       dut.guard_clk
`define TB_LINK_RST        dut.link_rst

// the link receiver's verdict on each frame, with the sequence of its payload
`define TB_LINK_CLK        dut.link_clk
`define TB_LINK_CHECKED    dut.link.checked
`define TB_LINK_FRAME_BAD  dut.link.frame_bad
`define TB_LINK_SEQUENCE   dut.link.payload[47:32]

// Forced resets act on the asynchronous input of each domain's reset
// synchronizer, so the domain leaves reset through its own synchronizer. The
// guard's input is tied low, and Verilator keeps a released tie forced, so
// the guard's synchronizer chain is forced instead. It holds its ones after
// the release until the guard clock shifts them out.
`define TB_FORCE_RESET(domain) \
  case (domain) \
    0: force dut.clocks.adc_reset_sync.async_reset = 1'b1; \
    1: force dut.clocks.dsp_reset_sync.async_reset = 1'b1; \
    2: force dut.clocks.link_reset_sync.async_reset = 1'b1; \
    3: force dut.clocks.eth_tx_reset_sync.async_reset = 1'b1; \
    4: force dut.clocks.eth_rx_reset_sync.async_reset = 1'b1; \
    default: force dut.clocks.guard_reset_sync.chain = '1; \
  endcase

`define TB_RELEASE_RESET(domain) \
  case (domain) \
    0: release dut.clocks.adc_reset_sync.async_reset; \
    1: release dut.clocks.dsp_reset_sync.async_reset; \
    2: release dut.clocks.link_reset_sync.async_reset; \
    3: release dut.clocks.eth_tx_reset_sync.async_reset; \
    4: release dut.clocks.eth_rx_reset_sync.async_reset; \
    default: release dut.clocks.guard_reset_sync.chain; \
  endcase

// ADC word clock divider
`define TB_CLKDIVF         dut.adc.divider

`endif
