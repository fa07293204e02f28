`timescale 1ps/1ps
// Host bridge four-state run

module tb_host_bridge_x;

  logic        eth_rx_clk = 1'b0;
  logic        eth_tx_clk = 1'b0;
  logic        eth_rx_rst = 1'b1;
  logic        eth_tx_rst = 1'b1;
  logic [3:0]  rx_data_rise = '0;
  logic [3:0]  rx_data_fall = '0;
  logic        rx_ctl_rise = 1'b0;
  logic        rx_ctl_fall = 1'b0;
  logic [3:0]  tx_data_rise;
  logic [3:0]  tx_data_fall;
  logic        tx_ctl_rise;
  logic        tx_ctl_fall;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_drive;
  logic        phy_reset_n;
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        capture_read_enable;
  logic [2:0]  capture_read_channel;
  logic [12:0] capture_read_address;
  logic        snapshot_read_enable;
  logic [2:0]  snapshot_read_channel;
  logic [9:0]  snapshot_read_address;

  host_bridge #(.PHY_RESET_CLOCKS(100)) bridge (
    .eth_rx_clk, .eth_rx_rst, .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .eth_tx_clk, .eth_tx_rst, .eth_tx_request_rst(eth_tx_rst), .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .mdc, .mdio_out, .mdio_drive, .mdio_in(1'b1), .phy_reset_n,
    .request_valid, .request_ready(1'b1), .request_write, .request_address, .request_data,
    .response_valid(1'b0), .response_status(3'd0), .response_data(32'd0),
    .capture_read_enable, .capture_read_channel, .capture_read_address,
    .capture_read_valid(1'b0), .capture_read_error(1'b0), .capture_read_data(36'd0),
    .capture_frozen(1'b0), .capture_frozen_pointer(13'd0), .capture_frozen_index(9'd0),
    .capture_frozen_labelled(13'd0), .capture_frozen_harmonic(7'd0), .capture_frozen_turn(16'd0),
    .capture_frozen_switch_turn(16'd0),
    .snapshot_read_enable, .snapshot_read_channel, .snapshot_read_address,
    .snapshot_read_valid(1'b0), .snapshot_read_error(1'b0), .snapshot_read_data(36'd0),
    .snapshot_frozen(1'b0), .snapshot_record('0));

  always #4000 eth_rx_clk = !eth_rx_clk;
  always #4001 eth_tx_clk = !eth_tx_clk;

  logic [7:0] frame [72];
  string      path;
  integer     unknown = 0;
  integer     transmitted = 0;

  // Check every control output on every transmit clock after reset.
  always @(posedge eth_tx_clk)
    if (!eth_tx_rst) begin
      if ((^{tx_data_rise, tx_data_fall, tx_ctl_rise, tx_ctl_fall, mdc, mdio_out,
             mdio_drive, phy_reset_n, request_valid, capture_read_enable,
             snapshot_read_enable}) === 1'bx) begin
        if (unknown < 5) $display("unknown control output at %0t: %b %b %b %b %b %b %b %b %b %b %b", $time, tx_data_rise, tx_data_fall, tx_ctl_rise, tx_ctl_fall, mdc, mdio_out, mdio_drive, phy_reset_n, request_valid, capture_read_enable, snapshot_read_enable);
        unknown = unknown + 1;
      end
      if (tx_ctl_rise === 1'b1) transmitted = transmitted + 1;
    end

  initial begin
    if (!$value$plusargs("frame=%s", path)) begin
      $display("FAIL four-state: no +frame file");
      $finish;
    end
    $readmemh(path, frame);

    repeat (4) @(posedge eth_tx_clk);
    eth_tx_rst = 1'b0;
    @(negedge eth_rx_clk) eth_rx_rst = 1'b0;
    repeat (200) @(posedge eth_rx_clk);

    // an ARP request for the bridge, fed as the IDDRX1F outputs would give it
    for (int i = 0; i < 72; i++) begin
      @(negedge eth_rx_clk);
      rx_ctl_rise  = 1'b1;
      rx_ctl_fall  = 1'b1;
      rx_data_rise = frame[i][3:0];
      rx_data_fall = frame[i][7:4];
    end
    @(negedge eth_rx_clk);
    rx_ctl_rise = 1'b0;
    rx_ctl_fall = 1'b0;
    repeat (600) @(posedge eth_tx_clk);

    if (unknown == 0 && transmitted == 72)
      $display("PASS four-state: no unknown control output, ARP reply of %0d bytes", transmitted);
    else
      $display("FAIL four-state: %0d clocks with an unknown output, %0d bytes sent", unknown, transmitted);
    $finish;
  end

endmodule
