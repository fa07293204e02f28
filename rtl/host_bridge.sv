// Ethernet host bridge

module host_bridge
  import bridge_pkg::*;
  import otfb_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS      = 48'h02_4F_54_46_42_01,
  parameter logic [31:0] IP_ADDRESS       = 32'hC0A8_0A0A,
  parameter int          PHY_RESET_CLOCKS = 2_097_152
) (
  // receive, eth_rx domain
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // transmit, eth_tx domain
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  // a copy of eth_tx_rst that releases on the same clock, for the request engine
  input  logic        eth_tx_request_rst,
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  // PHY management
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  // The management bus is held idle, so its data line is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        mdio_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        phy_reset_n,

  // register request port, eth_tx domain
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data,

  // post-mortem store read side, eth_tx domain
  output logic        capture_read_enable,
  output logic [2:0]  capture_read_channel,
  output logic [12:0] capture_read_address,
  input  logic        capture_read_valid,
  input  logic        capture_read_error,
  input  logic [35:0] capture_read_data,
  input  logic        capture_frozen,
  input  logic [12:0] capture_frozen_pointer,
  input  logic [8:0]  capture_frozen_index,
  input  logic [12:0] capture_frozen_labelled,
  input  logic [6:0]  capture_frozen_harmonic,
  input  logic [15:0] capture_frozen_turn,
  input  logic [15:0] capture_frozen_switch_turn,

  // snapshot store read side, eth_tx domain
  output logic             snapshot_read_enable,
  output logic [2:0]       snapshot_read_channel,
  output logic [9:0]       snapshot_read_address,
  input  logic             snapshot_read_valid,
  input  logic             snapshot_read_error,
  input  logic [35:0]      snapshot_read_data,
  input  logic             snapshot_frozen,
  input  snapshot_record_t snapshot_record
);

  // ------------------------------------------------------------ resets

  // A reset of either domain resets both sides of the receive FIFO, each
  // released in its own domain. The parser sees the read side reset
  // through two flops and is cleared synchronously, so that its outputs to
  // the request engine never change on an asynchronous edge.
  logic receive_rst;
  /* verilator lint_off SYNCASYNCNET */
  logic fifo_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic flush;

  reset_sync #(.STAGES(2)) receive_reset (
    .clk(eth_rx_clk), .async_reset(eth_rx_rst || eth_tx_rst), .reset(receive_rst));

  reset_sync #(.STAGES(2)) fifo_reset (
    .clk(eth_tx_clk), .async_reset(eth_tx_rst || eth_rx_rst), .reset(fifo_rst));

  bit_sync #(.RESET_VALUE(1'b1)) flush_sync (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .d(fifo_rst), .q(flush));

  // ----------------------------------------------------------- receive

  logic                    write_enable;
  logic [FIFO_ADDRESS-1:0] write_address;
  logic [7:0]              write_data;
  logic [FIFO_POINTER-1:0] committed;
  logic [FIFO_POINTER-1:0] released;
  logic [FIFO_ADDRESS-1:0] read_address;
  logic [7:0]              read_data;
  logic [FIFO_POINTER-1:0] written;
  logic [FIFO_POINTER-1:0] freed;

  bridge_receive #(.MAC_ADDRESS(MAC_ADDRESS)) receiver (
    .clk(eth_rx_clk), .rst(receive_rst),
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .write_enable, .write_address, .write_data, .committed, .released);

  bridge_fifo frames (
    .write_clk(eth_rx_clk), .write_rst(receive_rst),
    .write_enable, .write_address, .write_data, .committed, .released,
    .read_clk(eth_tx_clk), .read_rst(fifo_rst),
    .read_address, .read_data, .written, .freed);

  // ------------------------------------------------------------- parse

  logic        in_valid;
  logic        in_ready;
  logic [7:0]  in_data;
  logic        in_start;
  logic        in_end;
  logic        source_valid;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        source_pop;
  logic        arp_valid;
  logic        arp_ready;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        echo_valid;
  logic        echo_ready;
  logic [47:0] echo_mac;
  logic [31:0] echo_ip;
  logic [15:0] echo_identifier;
  logic [15:0] echo_sequence;
  logic [10:0] echo_length;
  logic [15:0] echo_checksum;
  logic        echo_data_valid;
  logic [7:0]  echo_data;
  logic        echo_data_ready;

  bridge_parse #(.IP_ADDRESS(IP_ADDRESS)) parser (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .flush,
    .memory_address(read_address), .memory_data(read_data), .written, .freed,
    .in_valid, .in_ready, .in_data, .in_start, .in_end,
    .source_valid, .source_mac, .source_ip, .source_port, .source_pop,
    .arp_valid, .arp_ready, .arp_mac, .arp_ip,
    .echo_valid, .echo_ready, .echo_mac, .echo_ip, .echo_identifier, .echo_sequence,
    .echo_length, .echo_checksum, .echo_data_valid, .echo_data, .echo_data_ready);

  // ----------------------------------------------------- request engine

  logic        out_valid;
  logic        out_ready;
  logic [7:0]  out_data;
  logic        out_start;
  logic        out_end;
  logic [9:0]  out_length;
  logic        engine_valid;
  logic        engine_ready;
  logic        engine_write;
  logic [15:0] engine_address;
  logic [31:0] engine_data;
  logic        engine_response_valid;
  logic [2:0]  engine_response_status;
  logic [31:0] engine_response_data;

  bridge_request requests (
    .clk(eth_tx_clk), .rst(eth_tx_request_rst),
    .in_valid, .in_ready, .in_data, .in_start, .in_end,
    .out_valid, .out_ready, .out_data, .out_start, .out_end, .out_length,
    .request_valid(engine_valid), .request_ready(engine_ready),
    .request_write(engine_write), .request_address(engine_address), .request_data(engine_data),
    .response_valid(engine_response_valid), .response_status(engine_response_status),
    .response_data(engine_response_data));

  bridge_capture capture (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .request_valid(engine_valid), .request_ready(engine_ready),
    .request_write(engine_write), .request_address(engine_address), .request_data(engine_data),
    .response_valid(engine_response_valid), .response_status(engine_response_status),
    .response_data(engine_response_data),
    .register_valid(request_valid), .register_ready(request_ready),
    .register_write(request_write), .register_address(request_address),
    .register_data(request_data),
    .register_response_valid(response_valid), .register_response_status(response_status),
    .register_response_data(response_data),
    .capture_read_enable, .capture_read_channel, .capture_read_address,
    .capture_read_valid, .capture_read_error, .capture_read_data,
    .capture_frozen, .capture_frozen_pointer, .capture_frozen_index, .capture_frozen_labelled,
    .capture_frozen_harmonic, .capture_frozen_turn, .capture_frozen_switch_turn,
    .snapshot_read_enable, .snapshot_read_channel, .snapshot_read_address,
    .snapshot_read_valid, .snapshot_read_error, .snapshot_read_data,
    .snapshot_frozen, .snapshot_record);

  // ---------------------------------------------------------- transmit

  bridge_transmit #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) transmitter (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .arp_valid, .arp_ready, .arp_mac, .arp_ip,
    .echo_valid, .echo_ready, .echo_mac, .echo_ip, .echo_identifier, .echo_sequence,
    .echo_length, .echo_checksum, .echo_data_valid, .echo_data, .echo_data_ready,
    .out_valid, .out_ready, .out_data, .out_start, .out_end, .out_length,
    .source_valid, .source_mac, .source_ip, .source_port, .source_pop,
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall);

  // ---------------------------------------------------- PHY management

  // The management bus stays idle.
  assign mdc        = 1'b0;
  assign mdio_out   = 1'b0;
  assign mdio_drive = 1'b0;

  // Hold the PHY in reset from configuration until PHY_RESET_CLOCKS after
  // the first release of the eth_tx reset. The counter has no reset, so a
  // later eth_tx reset never resets the PHY again.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(PHY_RESET_CLOCKS+1)-1:0] phy_count   = '0;
  logic                                  phy_counting = 1'b0;
  logic                                  phy_release  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The reset is sampled as a level here on purpose.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge eth_tx_clk) begin
    phy_counting <= !eth_tx_rst;
    if (phy_counting && !phy_release) phy_count <= phy_count + 1'b1;
    if (phy_count == $bits(phy_count)'(PHY_RESET_CLOCKS)) phy_release <= 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign phy_reset_n = phy_release;

endmodule
