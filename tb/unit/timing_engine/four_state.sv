// Timing engine four-state smoke test

`timescale 1ns / 1ps

module four_state;
  import otfb_pkg::*;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  timing_config_t settings;
  logic           word_valid = 1'b0;
  logic [31:0]    word_frequency;
  logic           word_read;
  logic           tag_async = 1'b0;
  harmonic_request_t harmonic_request = '0;
  harmonic_status_t  harmonic_status;
  logic              harmonic_fault;
  timing_t        timing [CHANNELS];
  timing_t        timing_common;
  timing_status_t status;
  logic           word_accepted;
  logic           tag_fault;
  switch_record_t switch_record;
  switch_record_t live_record;

  timing_engine dut (.*);

  always #6.25 clk = !clk;

  int unknown = 0;
  int clocks = 0;
  int fires = 0;
  int strobes = 0;
  int flips = 0;
  logic flag = 1'b0;
  logic bank_seen = 1'b0;

  // Count unknown bits on every output after the first reset
  always @(negedge clk) begin
    if ($isunknown(timing_common) || $isunknown(status) || $isunknown(word_read) || $isunknown(word_accepted)
        || $isunknown(tag_fault) || $isunknown(harmonic_status) || $isunknown(harmonic_fault)) unknown++;
    for (int i = 0; i < CHANNELS; i++)
      if ($isunknown(timing[i])) unknown++;
    if (timing_common.grid_fire) fires++;
    if (timing_common.out_strobe) strobes++;
    if (timing_common.bank && !bank_seen) flips++;
    bank_seen = timing_common.bank;
    clocks++;
  end

  // Offer a word every microsecond and a tag every 3.3 us
  always @(posedge clk) begin
    if (word_read) word_valid <= 1'b0;
    if (clocks % 80 == 0) begin
      word_valid     <= 1'b1;
      word_frequency <= {flag, 31'd614_400_000 + 31'(clocks)};
    end
    tag_async <= (clocks % 266) < 4;
  end

  // Write the harmonic in the first clock after each reset release
  task automatic write_harmonic();
    harmonic_request.write_harmonic <= 1'b1;
    harmonic_request.value          <= 7'd30;
`ifdef PLANT_UNKNOWN
    harmonic_request.value          <= 7'bx;
`endif
    @(posedge clk);
    harmonic_request <= '0;
  endtask

  initial begin
    settings.external_delay = 16'h8000;
    settings.tag_offset     = 16'd20;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    write_harmonic();

    // arm a switch and flag the words for two turns
    repeat (2000) @(posedge clk);
    harmonic_request.hold <= 1'b1;
    @(posedge clk);
    harmonic_request.write_next <= 1'b1;
    harmonic_request.value      <= 7'd61;
    @(posedge clk);
    harmonic_request <= '0;
    repeat (1000) @(posedge clk);
    flag <= 1'b1;
    repeat (1100) @(posedge clk);
    flag <= 1'b0;
    repeat (1900) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    write_harmonic();
    repeat (4000) @(posedge clk);
    $display("four-state: %0d clocks, %0d fires, %0d strobes, %0d bank flips, %0d clocks with unknown outputs",
             clocks, fires, strobes, flips, unknown);
    if (unknown == 0 && fires > 500 && strobes > 3000 && flips == 1) $display("four-state: pass");
    else $display("four-state: FAIL");
    $finish;
  end
endmodule
