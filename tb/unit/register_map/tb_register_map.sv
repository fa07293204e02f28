// Register map decode bench
`timescale 1ps/1ps

module tb_register_map;

  import otfb_pkg::*;

  // clocks and resets
  logic eth_tx_clk = 1'b0;
  logic dsp_clk    = 1'b0;
  logic guard_clk  = 1'b0;

  always #4000 eth_tx_clk = !eth_tx_clk;
  always #6250 dsp_clk    = !dsp_clk;
  always #8065 guard_clk  = !guard_clk;

  logic eth_tx_reset_source = 1'b1;
  logic dsp_reset_source    = 1'b1;
  logic guard_reset_source  = 1'b1;
  logic eth_tx_rst, dsp_rst, guard_rst;

  reset_sync eth_tx_reset_sync (.clk(eth_tx_clk), .async_reset(eth_tx_reset_source), .reset(eth_tx_rst));
  reset_sync dsp_reset_sync    (.clk(dsp_clk),    .async_reset(dsp_reset_source),    .reset(dsp_rst));
  reset_sync guard_reset_sync  (.clk(guard_clk),  .async_reset(guard_reset_source),  .reset(guard_rst));

  // device under test, every status input held
  logic              request_valid = 1'b0;
  logic              request_ready;
  logic              request_write = 1'b0;
  logic [15:0]       request_address = '0;
  logic [31:0]       request_data = '0;
  logic              response_valid;
  logic [2:0]        response_status;
  logic [31:0]       response_data;
  timing_config_t    timing_config;
  harmonic_request_t harmonic_request;
  harmonic_status_t  harmonic_status = '0;
  logic              drives_tripped = 1'b1;
  snapshot_request_t snapshot_request;
  snapshot_state_t   snapshot_state = SNAPSHOT_RUNNING;
  channel_config_t   channel_config [CHANNELS];
  response_config_t  response_config;
  response_request_t response_request;
  response_result_t  response_result = '0;
  timing_status_t    timing_status = '0;
  logic [31:0]       adc_status = '0;
  logic              host_trip;
  logic              dsp_reset_request;
  logic              adc_reset_request;
  logic              link_reset_request;
  logic              trip_clear;
  logic [15:0]       trip_clear_count;
  logic              trip_clear_refused;
  logic [7:0]        guard_status = '0;
  logic [8:0]        fault_present = '0;
  logic [8:0]        fault_latched = '0;
  logic [15:0]       trip_count = '0;

  assign trip_clear_refused = trip_clear && trip_clear_count != trip_count;

  register_file dut (.*);

  // run one access, inputs on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read);
    @(negedge eth_tx_clk);
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    while (!request_ready) @(negedge eth_tx_clk);
    @(negedge eth_tx_clk);
    request_valid = 1'b0;
    while (!response_valid) @(negedge eth_tx_clk);
    status = response_status;
    read   = response_data;
  endtask

  // Read every address, then write the value read back, or zero after a
  // failed read, so that no setting changes.
  initial begin
    int          log;
    string       path;
    logic [2:0]  status;
    logic [31:0] read;
    logic [2:0]  write_status;
    logic [31:0] ignored;
    int          last;

    if (!$value$plusargs("log=%s", path)) path = "decode.txt";
    if (!$value$plusargs("last=%h", last)) last = 'h2FFF;
    log = $fopen(path, "w");
    #100_000;
    guard_reset_source  = 1'b0;
    dsp_reset_source    = 1'b0;
    eth_tx_reset_source = 1'b0;
    #200_000;

    for (int address = 0; address <= last; address++) begin
      access(1'b0, 16'(address), '0, status, read);
      access(1'b1, 16'(address), status == 3'd0 ? read : '0, write_status, ignored);
      $fdisplay(log, "%04h %0d %08h %0d", address, status, read, write_status);
      if (address % 'h400 == 'h3FF) $display("register_map: decoded up to 0x%04h", address);
    end
    $fclose(log);
    $display("register_map: decode done");
    $finish;
  end

  initial begin
    #(64'd30_000_000_000);
    $display("register_map: decode timed out");
    $finish;
  end

endmodule
