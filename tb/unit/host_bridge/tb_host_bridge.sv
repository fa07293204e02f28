`timescale 1ps/1ps
// Host bridge testbench

module tb_host_bridge #(
  parameter int RX_QUARTER       = 2000,
  parameter int TX_HALF          = 4001,
  parameter int PHY_RESET_CLOCKS = 1000
);

  import "DPI-C" function void rx_clock(
    output bit reset, output bit valid, output bit error, output byte unsigned data,
    input bit delivering);

  import "DPI-C" function void tx_clock(
    output bit reset,
    input bit request_valid, input bit request_write, input shortint unsigned request_address,
    input int unsigned request_data, output bit request_ready, output bit response_valid,
    output byte unsigned response_status, output int unsigned response_data,
    input bit read_enable, input byte unsigned read_channel, input shortint unsigned read_address,
    output bit read_valid, output bit read_error, output longint unsigned read_data,
    output bit frozen, output shortint unsigned frozen_pointer, output shortint unsigned frozen_index,
    output shortint unsigned frozen_labelled, output shortint unsigned frozen_harmonic,
    output shortint unsigned frozen_turn, output shortint unsigned frozen_switch_turn,
    input bit phy_reset_n, input bit mdc, input bit mdio_drive);

  import "DPI-C" function void wire_byte(input bit enable, input bit error, input byte unsigned data);

  // ------------------------------------------------------------ pins

  logic       rgmii_rxc = 1'b0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       eth_rx_clk;
  logic       eth_tx_clk = 1'b0;
  logic       eth_tx_clk90 = 1'b0;
  logic       eth_rx_rst = 1'b1;
  logic       eth_tx_rst = 1'b1;
  logic       mdc;
  logic       mdio_out;
  logic       mdio_drive;
  logic       phy_reset_n;

  // ------------------------------------------------- device under test

  logic [3:0] rx_data_rise;
  logic [3:0] rx_data_fall;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;
  logic [3:0] tx_data_rise;
  logic [3:0] tx_data_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;

  logic        request_valid;
  logic        request_ready = 1'b0;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid = 1'b0;
  logic [2:0]  response_status = '0;
  logic [31:0] response_data = '0;
  logic        capture_read_enable;
  logic [2:0]  capture_read_channel;
  logic [12:0] capture_read_address;
  logic        capture_read_valid = 1'b0;
  logic        capture_read_error = 1'b0;
  logic [35:0] capture_read_data = '0;
  logic        capture_frozen = 1'b0;
  logic [12:0] capture_frozen_pointer = '0;
  logic [8:0]  capture_frozen_index = '0;
  logic [12:0] capture_frozen_labelled = '0;
  logic [6:0]  capture_frozen_harmonic = '0;
  logic [15:0] capture_frozen_turn = '0;
  logic [15:0] capture_frozen_switch_turn = '0;
  logic        snapshot_read_enable;
  logic [2:0]  snapshot_read_channel;
  logic [9:0]  snapshot_read_address;
  logic        snapshot_read_valid = 1'b0;

  // I/O cells as in otfb_top
  DCCA eth_rx_clock_buffer (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(eth_rx_clk));

  for (genvar i = 0; i < 4; i++) begin : rgmii_rx
    IDDRX1F rx_register (
      .D(rgmii_rxd[i]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_data_rise[i]), .Q1(rx_data_fall[i]));
  end

  IDDRX1F rx_ctl_register (
    .D(rgmii_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : rgmii_tx
    ODDRX1F tx_register (
      .D0(tx_data_rise[i]), .D1(tx_data_fall[i]), .SCLK(eth_tx_clk), .RST(1'b0), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_ctl_register (
    .D0(tx_ctl_rise), .D1(tx_ctl_fall), .SCLK(eth_tx_clk), .RST(1'b0), .Q(rgmii_tx_ctl));

  ODDRX1F tx_clock_register (
    .D0(1'b1), .D1(1'b0), .SCLK(eth_tx_clk90), .RST(1'b0), .Q(rgmii_txc));

  host_bridge #(.PHY_RESET_CLOCKS(PHY_RESET_CLOCKS)) bridge (
    .eth_rx_clk, .eth_rx_rst, .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .eth_tx_clk, .eth_tx_rst, .eth_tx_request_rst(eth_tx_rst), .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .mdc, .mdio_out, .mdio_drive, .mdio_in(1'b1), .phy_reset_n,
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_status, .response_data,
    .capture_read_enable, .capture_read_channel, .capture_read_address,
    .capture_read_valid, .capture_read_error, .capture_read_data,
    .capture_frozen, .capture_frozen_pointer, .capture_frozen_index, .capture_frozen_labelled,
    .capture_frozen_harmonic, .capture_frozen_turn, .capture_frozen_switch_turn,
    .snapshot_read_enable, .snapshot_read_channel, .snapshot_read_address,
    .snapshot_read_valid, .snapshot_read_error(1'b1), .snapshot_read_data(36'd0),
    .snapshot_frozen(1'b0), .snapshot_record('0));

  // Refuse every snapshot read, as a store that is not frozen does.
  always @(posedge eth_tx_clk)
    snapshot_read_valid <= snapshot_read_enable;

  // ------------------------------------------------------------ host

  // A datagram is in delivery from its first byte taken by the request
  // engine to its last.
  logic delivering = 1'b0;

  always @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst)
      delivering <= 1'b0;
    else if (bridge.in_valid && bridge.in_ready)
      delivering <= bridge.in_start ? !bridge.in_end : delivering && !bridge.in_end;

  // Drive each receive byte as a PHY with its clock delay would: data
  // changes a quarter period ahead of each clock edge.
  bit          line_reset;
  bit          line_valid;
  bit          line_error;
  byte unsigned line_data;

  initial
    forever begin
      rx_clock(line_reset, line_valid, line_error, line_data, delivering);
      eth_rx_rst   = line_reset;
      rgmii_rxd    = line_data[3:0];
      rgmii_rx_ctl = line_valid;
      #(RX_QUARTER) rgmii_rxc = 1'b1;
      #(RX_QUARTER);
      rgmii_rxd    = line_data[7:4];
      rgmii_rx_ctl = line_valid ^ line_error;
      #(RX_QUARTER) rgmii_rxc = 1'b0;
      #(RX_QUARTER);
    end

  // transmit clocks at 0 and 90 degrees
  initial forever #(TX_HALF) eth_tx_clk = !eth_tx_clk;

  initial begin
    #(TX_HALF / 2);
    forever #(TX_HALF) eth_tx_clk90 = !eth_tx_clk90;
  end

  // register port, capture port and transmit reset, between clock edges
  bit              tx_reset;
  bit              ready;
  bit              answer;
  byte unsigned    answer_status;
  int unsigned     answer_data;
  bit              read_valid;
  bit              read_error;
  longint unsigned read_data;
  bit              frozen;
  shortint unsigned frozen_pointer;
  shortint unsigned frozen_index;
  shortint unsigned frozen_labelled;
  shortint unsigned frozen_harmonic;
  shortint unsigned frozen_turn;
  shortint unsigned frozen_switch_turn;

  always @(negedge eth_tx_clk) begin
    tx_clock(tx_reset, request_valid, request_write, request_address, request_data,
             ready, answer, answer_status, answer_data,
             capture_read_enable, 8'(capture_read_channel), 16'(capture_read_address),
             read_valid, read_error, read_data, frozen, frozen_pointer, frozen_index,
             frozen_labelled, frozen_harmonic, frozen_turn, frozen_switch_turn, phy_reset_n, mdc,
             mdio_drive);
    eth_tx_rst                 = tx_reset;
    request_ready              = ready;
    response_valid             = answer;
    response_status            = answer_status[2:0];
    response_data              = answer_data;
    capture_read_valid         = read_valid;
    capture_read_error         = read_error;
    capture_read_data          = read_data[35:0];
    capture_frozen             = frozen;
    capture_frozen_pointer     = frozen_pointer[12:0];
    capture_frozen_index       = frozen_index[8:0];
    capture_frozen_labelled    = frozen_labelled[12:0];
    capture_frozen_harmonic    = frozen_harmonic[6:0];
    capture_frozen_turn        = frozen_turn;
    capture_frozen_switch_turn = frozen_switch_turn;
  end

  // Take each transmitted byte from the pins on the forwarded clock.
  logic [3:0] wire_low;
  logic       wire_enable;

  always @(posedge rgmii_txc) begin
    wire_low    = rgmii_txd;
    wire_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    wire_byte(wire_enable, wire_enable ^ rgmii_tx_ctl, {rgmii_txd, wire_low});

endmodule
