// Harmonic change bench, timing engine

module engine_bench
  import otfb_pkg::*;
#(
  parameter logic [15:0] FIXED_DELAY   = 16'h7802,
  parameter logic [15:0] CARRIER_DELAY = 16'h1303
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] external_delay,
  input  logic [15:0] tag_offset,
  input  logic        word_valid,
  input  logic [31:0] word_frequency,
  output logic        word_read,
  output logic        word_accepted,
  input  logic        tag_async,
  output logic        tag_fault,

  input  logic        request_hold,
  input  logic        request_write_harmonic,
  input  logic        request_write_next,
  input  logic        request_cancel,
  input  logic [6:0]  request_value,

  output logic [1:0]  bundle_phase,
  output logic        running,
  output logic        locked,
  output logic        grid_fire,
  output logic [15:0] grid_frac,
  output logic [8:0]  grid_index,
  output logic        restart,
  output logic        out_strobe,
  output logic [8:0]  out_base,
  output logic [17:0] out_mu,
  output logic        out_zero,
  output logic        bank,
  output logic [31:0] increment,
  output logic        copies_equal,

  output logic [6:0]  harmonic,
  output logic [6:0]  harmonic_next,
  output logic        armed,
  output logic        committed,
  output logic        done,
  output logic        fault,
  output logic        status_bank,
  output logic [15:0] turn_count,
  output logic [15:0] switch_turn,
  output logic        harmonic_fault
);

  timing_config_t    settings;
  harmonic_request_t request;
  harmonic_status_t  status;
  switch_record_t    switch_record;
  switch_record_t    live_record;
  timing_t           timing [CHANNELS];
  timing_t           common;
  timing_status_t    engine_status;

  assign settings = '{external_delay: external_delay, tag_offset: tag_offset};
  assign request  = '{hold: request_hold, write_harmonic: request_write_harmonic,
                      write_next: request_write_next, cancel: request_cancel, value: request_value};

  timing_engine #(
    .FIXED_DELAY(FIXED_DELAY),
    .CARRIER_DELAY(CARRIER_DELAY)
  ) dut (
    .clk, .rst, .settings, .word_valid, .word_frequency, .word_read, .tag_async,
    .harmonic_request(request), .harmonic_status(status), .harmonic_fault,
    .timing, .timing_common(common), .status(engine_status), .word_accepted, .tag_fault,
    .switch_record, .live_record);

  // flatten the common copy
  assign bundle_phase = common.phase;
  assign running    = common.running;
  assign locked     = common.locked;
  assign grid_fire  = common.grid_fire;
  assign grid_frac  = common.grid_frac;
  assign grid_index = common.grid_index;
  assign restart    = common.restart;
  assign out_strobe = common.out_strobe;
  assign out_base   = common.out_base;
  assign out_mu     = common.out_mu;
  assign out_zero   = common.out_zero;
  assign bank       = common.bank;
  assign increment  = common.increment;

  always_comb begin
    copies_equal = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      if (timing[c] != common) copies_equal = 1'b0;
  end

  assign harmonic      = status.harmonic;
  assign harmonic_next = status.harmonic_next;
  assign armed         = status.armed;
  assign committed     = status.committed;
  assign done          = status.done;
  assign fault         = status.fault;
  assign status_bank   = status.bank;
  assign turn_count    = status.turn_count;
  assign switch_turn   = status.switch_turn;

endmodule
