// Response unit test wrapper, with the channels' gates

module tb_response
  import otfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [31:0]           frequency_setting,
  input  logic [14:0]           amplitude,
  input  logic                  tone_on,
  input  logic [2:0]            excited_channel,
  input  logic [2:0]            detection_channel,
  input  logic [4:0]            window,
  input  logic [23:0]           settle,
  input  logic                  start_request,
  input  logic                  abort_request,
  input  logic                  drives_tripped,
  input  logic [6:0]            harmonic,
  input  logic [31:0]           frequency,
  input  logic [CHANNELS-1:0]   decimated_valid,
  input  logic [CHANNELS*18-1:0] decimated_i,
  input  logic [CHANNELS*18-1:0] decimated_q,
  input  logic [CHANNELS-1:0]   remodulated_valid,
  input  logic [CHANNELS*18-1:0] remodulated_i,
  input  logic [CHANNELS*18-1:0] remodulated_q,
  input  logic [CHANNELS-1:0]   remodulated_saturated,
  output logic [CHANNELS-1:0]   tone_enable,
  output logic [CHANNELS*18-1:0] tone_i,
  output logic [CHANNELS*18-1:0] tone_q,
  output logic [CHANNELS-1:0]   drive_select,
  output logic [CHANNELS-1:0]   detect_select,
  output logic [1:0]            state,
  output logic                  tripped,
  output logic                  harmonic_changed,
  output logic [63:0]           detect_i,
  output logic [63:0]           detect_q,
  output logic [63:0]           drive_i,
  output logic [63:0]           drive_q,
  output logic [23:0]           detect_count,
  output logic [23:0]           drive_count,
  output logic [23:0]           saturated_count,
  output logic [6:0]            harmonic_start,
  output logic [6:0]            harmonic_end,
  output logic [31:0]           frequency_start,
  output logic [31:0]           frequency_end,
  output logic                  source_enable,
  output logic [17:0]           source_i,
  output logic [17:0]           source_q,
  output logic                  detect_take,
  output logic [17:0]           detect_sample_i,
  output logic [17:0]           detect_sample_q,
  output logic [17:0]           detect_cosine,
  output logic [17:0]           detect_sine,
  output logic                  drive_take,
  output logic [17:0]           drive_sample_i,
  output logic [17:0]           drive_sample_q,
  output logic [17:0]           drive_cosine,
  output logic [17:0]           drive_sine
);

  response_config_t  settings;
  response_request_t request;
  tone_t             tone [CHANNELS];
  iq_t               detected [CHANNELS];
  iq_t               drive [CHANNELS];
  logic [CHANNELS-1:0] saturated;
  response_result_t  result;

  assign settings = '{frequency: frequency_setting, amplitude: amplitude, tone_on: tone_on,
                      excited_channel: excited_channel, detection_channel: detection_channel,
                      window: window, settle: settle};
  assign request  = '{start: start_request, abort: abort_request};

  response_unit dut (.*);

  // gate each channel's words with its select bit in one register, as the channel does
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        detected[c]  <= '0;
        drive[c]     <= '0;
        saturated[c] <= 1'b0;
      end else begin
        detected[c]  <= detect_select[c] ? '{valid: decimated_valid[c], i: decimated_i[c*18+:18], q: decimated_q[c*18+:18]} : '0;
        drive[c]     <= drive_select[c] ? '{valid: remodulated_valid[c], i: remodulated_i[c*18+:18], q: remodulated_q[c*18+:18]} : '0;
        saturated[c] <= drive_select[c] && remodulated_saturated[c];
      end

    assign tone_enable[c]       = tone[c].enable;
    assign tone_i[c*18+:18]     = tone[c].i;
    assign tone_q[c*18+:18]     = tone[c].q;
  end

  assign state            = result.state;
  assign tripped          = result.tripped;
  assign harmonic_changed = result.harmonic_changed;
  assign detect_i         = result.detect_i;
  assign detect_q         = result.detect_q;
  assign drive_i          = result.drive_i;
  assign drive_q          = result.drive_q;
  assign detect_count     = result.detect_count;
  assign drive_count      = result.drive_count;
  assign saturated_count  = result.saturated;
  assign harmonic_start   = result.harmonic_start;
  assign harmonic_end     = result.harmonic_end;
  assign frequency_start  = result.frequency_start;
  assign frequency_end    = result.frequency_end;

  // tone word before the fan-out
  assign source_enable = dut.source.enable;
  assign source_i      = dut.source.i;
  assign source_q      = dut.source.q;

  // accumulator inputs as the capture registers hold them
  assign detect_take     = dut.detect_step[0];
  assign detect_sample_i = dut.detect_sample[35:18];
  assign detect_sample_q = dut.detect_sample[17:0];
  assign detect_cosine   = dut.detect_tone[35:18];
  assign detect_sine     = dut.detect_tone[17:0];
  assign drive_take      = dut.drive_step[0];
  assign drive_sample_i  = dut.drive_sample[35:18];
  assign drive_sample_q  = dut.drive_sample[17:0];
  assign drive_cosine    = dut.drive_tone[35:18];
  assign drive_sine      = dut.drive_tone[17:0];

endmodule
