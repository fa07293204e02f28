// Host register file

module register_file
  import otfb_pkg::*;
#(
  parameter logic [31:0] BUILD_ID    = 32'h0000_0000,
  parameter logic [1:0]  BUILD_FLAGS = 2'b10
) (
  // host request port, eth_tx domain
  input  logic              eth_tx_clk,
  input  logic              eth_tx_rst,
  input  logic              request_valid,
  output logic              request_ready,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              response_valid,
  output logic [2:0]        response_status,
  output logic [31:0]       response_data,

  // dsp domain
  input  logic              dsp_clk,
  input  logic              dsp_rst,
  output timing_config_t    timing_config,
  output harmonic_request_t harmonic_request,
  input  harmonic_status_t  harmonic_status,
  input  logic              drives_tripped,
  output snapshot_request_t snapshot_request,
  input  snapshot_state_t   snapshot_state,
  output channel_config_t   channel_config [CHANNELS],
  output response_config_t  response_config,
  output response_request_t response_request,
  input  response_result_t  response_result,
  input  timing_status_t    timing_status,
  input  logic [31:0]       adc_status,

  // guard domain
  input  logic              guard_clk,
  input  logic              guard_rst,
  output logic              host_trip,
  output logic              dsp_reset_request,
  output logic              adc_reset_request,
  output logic              link_reset_request,
  output logic              trip_clear,
  output logic [15:0]       trip_clear_count,
  input  logic              trip_clear_refused,
  input  logic [7:0]        guard_status,
  input  logic [8:0]        fault_present,
  input  logic [8:0]        fault_latched,
  input  logic [15:0]       trip_count
);

  // response status codes, 1 and 2 come from host_crossing
  localparam logic [2:0]  HOST_OK                  = 3'd0;
  localparam logic [2:0]  HOST_BAD_ADDRESS         = 3'd3;
  localparam logic [2:0]  HOST_REFUSED             = 3'd4;

  // address map
  localparam logic [15:0] IDENTIFICATION_LAST      = 16'h0004;

  localparam logic [15:0] HARMONIC_ADDRESS         = 16'h1000;
  localparam logic [15:0] EXTERNAL_DELAY_ADDRESS   = 16'h1001;
  localparam logic [15:0] TAG_OFFSET_ADDRESS       = 16'h1002;
  localparam logic [15:0] HARMONIC_NEXT_ADDRESS    = 16'h1003;
  localparam logic [15:0] HARMONIC_CONTROL_ADDRESS = 16'h1004;
  localparam logic [15:0] HARMONIC_STATUS_ADDRESS  = 16'h1005;
  localparam logic [15:0] TURN_COUNT_ADDRESS       = 16'h1006;
  localparam logic [15:0] SNAPSHOT_CONTROL_ADDRESS = 16'h1007;
  localparam logic [15:0] SNAPSHOT_STATE_ADDRESS   = 16'h1008;
  localparam logic [15:0] WORDS_ACCEPTED_ADDRESS   = 16'h1010;
  localparam logic [15:0] CRC_ERRORS_ADDRESS       = 16'h1011;
  localparam logic [15:0] SEQUENCE_ERRORS_ADDRESS  = 16'h1012;
  localparam logic [15:0] SEQUENCE_GAPS_ADDRESS    = 16'h1013;
  localparam logic [15:0] RANGE_ERRORS_ADDRESS     = 16'h1014;
  localparam logic [15:0] FREQUENCY_ADDRESS        = 16'h1015;
  localparam logic [15:0] TAG_STATUS_ADDRESS       = 16'h1016;
  localparam logic [15:0] LINK_DROPPED_ADDRESS     = 16'h1017;
  localparam logic [15:0] ADC_STATUS_ADDRESS       = 16'h1018;
  localparam logic [15:0] RESPONSE_BASE            = 16'h1020;
  localparam logic [15:0] CHANNEL_BASE             = 16'h1100;
  localparam int          CHANNEL_FIELDS           = 5;
  localparam logic [15:0] TAG_OFFSET_LIMIT         = 16'd390;
  localparam logic [6:0]  HARMONIC_LOWEST          = 7'd30;
  localparam logic [6:0]  HARMONIC_HIGHEST         = 7'd77;
  localparam logic [4:0]  SNAPSHOT_TURNS_HIGHEST   = 5'd16;
  localparam logic [31:0] FREQUENCY_HIGHEST        = 32'd107_374_182;
  localparam logic [14:0] AMPLITUDE_HIGHEST        = 15'd16_384;
  localparam logic [4:0]  WINDOW_LOWEST            = 5'd8;
  localparam logic [4:0]  WINDOW_HIGHEST           = 5'd22;

  localparam logic [15:0] GUARD_STATUS_ADDRESS     = 16'h2000;
  localparam logic [15:0] FAULT_PRESENT_ADDRESS    = 16'h2001;
  localparam logic [15:0] FAULT_LATCHED_ADDRESS    = 16'h2002;
  localparam logic [15:0] TRIP_COUNT_ADDRESS       = 16'h2003;
  localparam logic [15:0] TRIP_CLEAR_ADDRESS       = 16'h2004;
  localparam logic [15:0] HOST_TRIP_ADDRESS        = 16'h2005;
  localparam logic [15:0] RESET_CONTROL_ADDRESS    = 16'h2006;

  // ------------------------------------------------------------ dispatch

  logic        dsp_ready,   guard_ready;
  logic        dsp_start,   guard_start;
  logic        dsp_done,    guard_done;
  logic [2:0]  dsp_status,  guard_status_code;
  logic [31:0] dsp_data,    guard_data;

  logic        open;
  logic        take;
  logic        held;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        issue;
  logic        busy;
  logic        busy_write;
  logic        held_next;
  logic        busy_next;
  logic [3:0]  block;
  logic        tag_offset_write;
  logic        tag_offset_above;
  logic        tag_offset_refused;
  logic [31:0] identification_read;
  logic [31:0] identification_held;
  logic        held_crossing;
  logic        held_ident;

  // Take the request into a slice, so that the dispatch below reads local
  // flops only. The ready flop stays low while a request is held or in flight.
  assign request_ready = open;
  assign take          = request_valid && open;

  // Load the slice on every open clock, because held qualifies its contents
  // and request_valid then stays off the enable.
  // Refuse a tag offset beyond the timing engine's range here, so that the
  // dsp domain never sees it and the tag lock is not re-armed. The address and
  // the value are compared apart as the slice loads, so that neither compare
  // waits for the other and the issue logic reads two flops. The block, a
  // block 0 read and its identification word are decoded as the slice loads as
  // well, so that the answer's enable and data read flops and not the held
  // address.
  always_ff @(posedge eth_tx_clk)
    if (open) begin
      held_write       <= request_write;
      held_address     <= request_address;
      held_data        <= request_data;
      tag_offset_write <= request_write && request_address == TAG_OFFSET_ADDRESS;
      tag_offset_above <= request_data[15:0] > TAG_OFFSET_LIMIT;
      held_crossing    <= request_address[15:12] == 4'h1 || request_address[15:12] == 4'h2;
      held_ident       <= !request_write && request_address <= IDENTIFICATION_LAST;
      identification_held <= identification_read;
    end

  assign tag_offset_refused = tag_offset_write && tag_offset_above;

  // read block 0 from the request's address, into the slice
  identification #(.BUILD_ID(BUILD_ID), .BUILD_FLAGS(BUILD_FLAGS)) identification_rom (
    .address(request_address[3:0]), .data(identification_read));

  // issue from the slice
  assign block       = held_address[15:12];
  assign issue       = held && dsp_ready && guard_ready;
  assign dsp_start   = issue && block == 4'h1 && !tag_offset_refused;
  assign guard_start = issue && block == 4'h2;

  always_comb begin
    held_next = held;
    busy_next = busy;
    if (take)       held_next = 1'b1;
    else if (issue) held_next = 1'b0;
    if (dsp_start || guard_start)  busy_next = 1'b1;
    else if (dsp_done || guard_done) busy_next = 1'b0;
  end

  // The slice's held flop is reset with the domain, so neither crossing
  // sees a start during an eth_tx reset.
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) begin
      open            <= 1'b0;
      held            <= 1'b0;
      busy            <= 1'b0;
      busy_write      <= 1'b0;
      response_valid  <= 1'b0;
      response_status <= HOST_OK;
      response_data   <= '0;
    end else begin
      open           <= !held_next && !busy_next;
      held           <= held_next;
      busy           <= busy_next;
      response_valid <= 1'b0;
      if (issue) begin
        if (held_crossing) begin
          busy_write <= held_write;
          if (tag_offset_refused) begin
            response_valid  <= 1'b1;
            response_status <= HOST_REFUSED;
            response_data   <= '0;
          end
        end else begin
          // block 0 answers its identification reads, every other block bad-address
          response_valid <= 1'b1;
          if (held_ident) begin
            response_status <= HOST_OK;
            response_data   <= identification_held;
          end else begin
            response_status <= HOST_BAD_ADDRESS;
            response_data   <= '0;
          end
        end
      end else if (dsp_done || guard_done) begin
        response_valid  <= 1'b1;
        response_status <= dsp_done ? dsp_status : guard_status_code;
        if (busy_write)
          response_data <= '0;
        else if (dsp_done)
          response_data <= dsp_status == HOST_OK ? dsp_data : '0;
        else
          response_data <= guard_status_code == HOST_OK ? guard_data : '0;
      end
    end

  // ------------------------------------------------------------ dsp block

  logic        dsp_access;
  logic        dsp_access_write;
  logic [15:0] dsp_access_address;
  logic [31:0] dsp_access_data;
  logic [2:0]  dsp_access_status;
  logic        harmonic_refused;
  logic [31:0] dsp_access_read;

  host_crossing #(.ACCESS_DELAY(1)) dsp_crossing (
    .tx_clk(eth_tx_clk), .tx_rst(eth_tx_rst),
    .ready(dsp_ready), .start(dsp_start), .write(held_write),
    .address(held_address), .write_data(held_data),
    .done(dsp_done), .status(dsp_status), .read_data(dsp_data),
    .rx_clk(dsp_clk), .rx_rst(dsp_rst),
    .access(dsp_access), .access_write(dsp_access_write),
    .access_address(dsp_access_address), .access_data(dsp_access_data),
    .access_status(dsp_access_status), .access_read_data(dsp_access_read));

  // decode a dsp access
  channel_config_t [CHANNELS-1:0] settings;
  logic            response_hit;
  logic [4:0]      response_offset;
  logic            response_readable;
  logic            response_writable;
  logic            response_refuse;
  logic            response_refused;
  logic            channel_hit;
  logic [2:0]      channel_number;
  logic [2:0]      channel_field;
  logic            dsp_writable;
  logic [2:0]      decoded_status;
  logic [31:0]     decoded_read;

  assign channel_hit    = dsp_access_address[15:7] == CHANNEL_BASE[15:7]
                          && dsp_access_address[3:0] <= 4'(CHANNEL_FIELDS - 1);
  assign channel_number = dsp_access_address[6:4];
  assign channel_field  = dsp_access_address[2:0];
  assign dsp_writable   = channel_hit || response_writable || dsp_access_address == HARMONIC_ADDRESS
                          || dsp_access_address == EXTERNAL_DELAY_ADDRESS
                          || dsp_access_address == TAG_OFFSET_ADDRESS
                          || dsp_access_address == HARMONIC_NEXT_ADDRESS
                          || dsp_access_address == SNAPSHOT_CONTROL_ADDRESS
                          || dsp_access_address == HARMONIC_CONTROL_ADDRESS;

  // The response registers fill 0x1020 to 0x1037, with holes.
  assign response_hit      = dsp_access_address[15:5] == RESPONSE_BASE[15:5];
  assign response_offset   = dsp_access_address[4:0];
  assign response_writable = response_hit && response_offset <= 5'h05;
  assign response_readable = response_hit && (response_offset <= 5'h04 || response_offset == 5'h06
                                              || response_offset >= 5'h08 && response_offset <= 5'h0D
                                              || response_offset >= 5'h10 && response_offset <= 5'h17);

  always_comb begin
    decoded_status = HOST_OK;
    decoded_read   = '0;
    if (response_hit) begin
      if (!dsp_access_write && !response_readable) decoded_status = HOST_BAD_ADDRESS;
    end else if (!channel_hit) begin
      case (dsp_access_address)
        HARMONIC_ADDRESS:         decoded_read = 32'(harmonic_status.harmonic);
        EXTERNAL_DELAY_ADDRESS:   decoded_read = 32'(timing_config.external_delay);
        TAG_OFFSET_ADDRESS:       decoded_read = 32'(timing_config.tag_offset);
        HARMONIC_NEXT_ADDRESS:    decoded_read = 32'(harmonic_status.harmonic_next);
        HARMONIC_CONTROL_ADDRESS: if (!dsp_access_write) decoded_status = HOST_BAD_ADDRESS;
        HARMONIC_STATUS_ADDRESS:  decoded_read = {harmonic_status.switch_turn, 10'd0, harmonic_status.settled,
                                                  harmonic_status.fault, harmonic_refused, harmonic_status.done,
                                                  harmonic_status.committed, harmonic_status.armed};
        TURN_COUNT_ADDRESS:       decoded_read = 32'(harmonic_status.turn_count);
        SNAPSHOT_CONTROL_ADDRESS: if (!dsp_access_write) decoded_status = HOST_BAD_ADDRESS;
        SNAPSHOT_STATE_ADDRESS:   decoded_read = 32'(snapshot_state);
        WORDS_ACCEPTED_ADDRESS:   decoded_read = 32'(timing_status.words_accepted);
        CRC_ERRORS_ADDRESS:       decoded_read = 32'(timing_status.crc_errors);
        SEQUENCE_ERRORS_ADDRESS:  decoded_read = 32'(timing_status.sequence_errors);
        SEQUENCE_GAPS_ADDRESS:    decoded_read = 32'(timing_status.sequence_gaps);
        RANGE_ERRORS_ADDRESS:     decoded_read = 32'(timing_status.range_errors);
        FREQUENCY_ADDRESS:        decoded_read = timing_status.frequency;
        TAG_STATUS_ADDRESS:       decoded_read = 32'(timing_status.tag_fault);
        LINK_DROPPED_ADDRESS:     decoded_read = 32'(timing_status.dropped_words);
        ADC_STATUS_ADDRESS:       decoded_read = adc_status;
        default:                  decoded_status = HOST_BAD_ADDRESS;
      endcase
    end
    if (dsp_access_write && !dsp_writable)
      decoded_status = HOST_BAD_ADDRESS;
  end

  // The crossing runs a dsp access one clock after its copy, so the read and
  // the write selects are split over two clocks instead of relying on a
  // multicycle path. The settings sit in every channel's strip, so the first
  // clock carries the address out to the strips and picks the field there,
  // and the second brings the picked words back through the channel select.
  logic [CHANNELS-1:0][31:0] field_read;
  logic [31:0]               block_read;
  logic [2:0]                decoded_status_held;
  logic                      read_channel_hit;
  logic [2:0]                read_channel_number;
  logic                      harmonic_select;
  logic                      external_delay_select;
  logic                      tag_offset_select;
  logic                      next_select;
  logic                      next_in_range;
  logic                      control_select;
  logic                      phase_select;
  logic                      snapshot_select;
  logic [1:0]                snapshot_command;
  logic                      snapshot_turns_valid;
  logic                      read_response;
  logic [31:0]               response_read;

  always_ff @(posedge dsp_clk) begin
    read_response         <= response_hit;
    case (response_offset)
      5'h00:   response_read <= response_config.frequency;
      5'h01:   response_read <= 32'(response_config.amplitude);
      5'h02:   response_read <= {25'd0, response_config.excited_channel, 3'd0, response_config.tone_on};
      5'h03:   response_read <= {19'd0, response_config.window, 5'd0, response_config.detection_channel};
      5'h04:   response_read <= 32'(response_config.settle);
      5'h06:   response_read <= {26'd0, response_refused, response_config.tone_on, response_result.harmonic_changed,
                                 response_result.tripped, response_result.state};
      5'h08:   response_read <= 32'(response_result.detect_count);
      5'h09:   response_read <= 32'(response_result.drive_count);
      5'h0A:   response_read <= 32'(response_result.saturated);
      5'h0B:   response_read <= {17'd0, response_result.harmonic_end, 1'b0, response_result.harmonic_start};
      5'h0C:   response_read <= response_result.frequency_start;
      5'h0D:   response_read <= response_result.frequency_end;
      5'h10:   response_read <= response_result.detect_i[31:0];
      5'h11:   response_read <= response_result.detect_i[63:32];
      5'h12:   response_read <= response_result.detect_q[31:0];
      5'h13:   response_read <= response_result.detect_q[63:32];
      5'h14:   response_read <= response_result.drive_i[31:0];
      5'h15:   response_read <= response_result.drive_i[63:32];
      5'h16:   response_read <= response_result.drive_q[31:0];
      5'h17:   response_read <= response_result.drive_q[63:32];
      default: response_read <= '0;
    endcase
    decoded_status_held   <= decoded_status;
    block_read            <= decoded_read;
    read_channel_hit      <= channel_hit;
    read_channel_number   <= channel_number;
    harmonic_select       <= dsp_access_write && dsp_access_address == HARMONIC_ADDRESS;
    external_delay_select <= dsp_access_write && dsp_access_address == EXTERNAL_DELAY_ADDRESS;
    tag_offset_select     <= dsp_access_write && dsp_access_address == TAG_OFFSET_ADDRESS;
    next_select           <= dsp_access_write && dsp_access_address == HARMONIC_NEXT_ADDRESS;
    next_in_range         <= dsp_access_data[6:0] >= HARMONIC_LOWEST && dsp_access_data[6:0] <= HARMONIC_HIGHEST;
    control_select        <= dsp_access_write && dsp_access_address == HARMONIC_CONTROL_ADDRESS;
    phase_select          <= dsp_access_write && channel_hit && channel_field >= 3'd3;
    snapshot_select       <= dsp_access_write && dsp_access_address == SNAPSHOT_CONTROL_ADDRESS;
    snapshot_command      <= dsp_access_data[1:0];
    snapshot_turns_valid  <= dsp_access_data[12:8] <= SNAPSHOT_TURNS_HIGHEST;
  end

  always_comb begin
    dsp_access_read = block_read;
    if (read_channel_hit) dsp_access_read = field_read[read_channel_number];
    if (read_response) dsp_access_read = response_read;
  end

  // Decide a harmonic register write on the clock on which it runs, from the
  // harmonic state and the trip level of that clock, and execute it on the
  // next. The timing engine takes no link word on either clock, so no commit
  // falls between the decision and the execution. A write of the external
  // delay or the tag offset is decided on its clock as well, refused while a
  // switch is armed and otherwise taken at once.
  logic harmonic_write;
  logic setting_select;
  logic switch_armed;
  logic cancel_asked;
  logic refuse;
  logic executing;

  assign harmonic_write = harmonic_select || next_select || control_select || phase_select;
  assign setting_select = external_delay_select || tag_offset_select;
  assign switch_armed   = harmonic_status.armed || harmonic_status.committed;
  assign cancel_asked   = control_select && dsp_access_data[0];
  assign refuse         = harmonic_select && (!drives_tripped || switch_armed)
                          || next_select && (switch_armed || !next_in_range)
                          || next_select && !harmonic_status.settled
                          || setting_select && switch_armed
                          || cancel_asked && harmonic_status.committed
                          || phase_select && switch_armed;

  // Decide a snapshot command from the store's state on the same clock
  logic snapshot_accept;

  always_comb
    case (snapshot_command)
      2'd1:    snapshot_accept = snapshot_turns_valid && snapshot_state == SNAPSHOT_RUNNING;
      2'd2:    snapshot_accept = snapshot_turns_valid
                                 && (snapshot_state == SNAPSHOT_RUNNING || snapshot_state == SNAPSHOT_ARMED);
      2'd3:    snapshot_accept = snapshot_turns_valid && snapshot_state == SNAPSHOT_FROZEN;
      default: snapshot_accept = 1'b0;
    endcase

  assign dsp_access_status = (refuse || snapshot_select && !snapshot_accept || response_refuse) && dsp_access
                             ? HOST_REFUSED : decoded_status_held;

  // Decide a response write from the unit's state and the trip level of the
  // clock on which it runs. Settings hold still while a measurement runs.
  logic response_frequency_select;
  logic response_amplitude_select;
  logic response_excitation_select;
  logic response_setup_select;
  logic response_settle_select;
  logic response_control_select;
  logic response_frequency_valid;
  logic response_amplitude_valid;
  logic response_window_valid;
  logic response_measuring;
  logic response_setting;
  logic response_start_asked;

  always_ff @(posedge dsp_clk) begin
    response_frequency_select  <= dsp_access_write && response_hit && response_offset == 5'h00;
    response_amplitude_select  <= dsp_access_write && response_hit && response_offset == 5'h01;
    response_excitation_select <= dsp_access_write && response_hit && response_offset == 5'h02;
    response_setup_select      <= dsp_access_write && response_hit && response_offset == 5'h03;
    response_settle_select     <= dsp_access_write && response_hit && response_offset == 5'h04;
    response_control_select    <= dsp_access_write && response_hit && response_offset == 5'h05;
    response_frequency_valid   <= $signed(dsp_access_data) <= $signed(FREQUENCY_HIGHEST)
                                  && $signed(dsp_access_data) >= -$signed(FREQUENCY_HIGHEST);
    response_amplitude_valid   <= dsp_access_data[14:0] <= AMPLITUDE_HIGHEST;
    response_window_valid      <= dsp_access_data[12:8] >= WINDOW_LOWEST && dsp_access_data[12:8] <= WINDOW_HIGHEST;
  end

  assign response_measuring   = response_result.state == RESPONSE_SETTLING
                                || response_result.state == RESPONSE_ACCUMULATING;
  assign response_setting     = response_frequency_select || response_amplitude_select || response_excitation_select
                                || response_setup_select || response_settle_select;
  assign response_start_asked = response_control_select && dsp_access_data[0] && !dsp_access_data[1];
  assign response_refuse      = response_setting && response_measuring
                                || response_frequency_select && !response_frequency_valid
                                || response_amplitude_select && !response_amplitude_valid
                                || response_setup_select && !response_window_valid
                                || response_excitation_select && dsp_access_data[0] && drives_tripped
                                || response_start_asked && (!response_config.tone_on
                                                            || response_config.window == '0);

  // The tone goes off on every tripped clock, so a clear never turns it back on.
  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      response_config  <= '0;
      response_request <= '0;
      response_refused <= 1'b0;
    end else begin
      if (dsp_access && !response_refuse) begin
        if (response_frequency_select) response_config.frequency <= dsp_access_data;
        if (response_amplitude_select) response_config.amplitude <= dsp_access_data[14:0];
        if (response_excitation_select) begin
          response_config.tone_on         <= dsp_access_data[0];
          response_config.excited_channel <= dsp_access_data[6:4];
        end
        if (response_setup_select) begin
          response_config.detection_channel <= dsp_access_data[2:0];
          response_config.window            <= dsp_access_data[12:8];
        end
        if (response_settle_select) response_config.settle <= dsp_access_data[23:0];
      end
      if (drives_tripped) response_config.tone_on <= 1'b0;

      response_request.start <= dsp_access && response_start_asked && !response_refuse;
      response_request.abort <= dsp_access && response_control_select && dsp_access_data[1];

      if (dsp_access && (response_setting || response_control_select)) response_refused <= response_refuse;
    end

  logic write_harmonic;
  logic write_next;
  logic cancel;

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) begin
      executing        <= 1'b0;
      write_harmonic   <= 1'b0;
      write_next       <= 1'b0;
      cancel           <= 1'b0;
      harmonic_refused <= 1'b0;
      snapshot_request <= '0;
    end else begin
      executing      <= dsp_access && harmonic_write;
      write_harmonic <= dsp_access && harmonic_select && !refuse;
      write_next     <= dsp_access && next_select && !refuse;
      cancel         <= dsp_access && cancel_asked && switch_armed && !refuse;
      if (dsp_access && harmonic_write) harmonic_refused <= refuse;
      else if (dsp_access && refuse)    harmonic_refused <= 1'b1;

      snapshot_request.arm     <= dsp_access && snapshot_select && snapshot_accept && snapshot_command == 2'd1;
      snapshot_request.trigger <= dsp_access && snapshot_select && snapshot_accept && snapshot_command == 2'd2;
      snapshot_request.resume  <= dsp_access && snapshot_select && snapshot_accept && snapshot_command == 2'd3;
      snapshot_request.turns   <= dsp_access_data[12:8];
    end

  // The copy of the access data holds until the next access, past the executing clock.
  always_comb begin
    harmonic_request.hold           = dsp_access && harmonic_write || executing;
    harmonic_request.write_harmonic = write_harmonic;
    harmonic_request.write_next     = write_next;
    harmonic_request.cancel         = cancel;
    harmonic_request.value          = dsp_access_data[6:0];
  end

  // dsp settings, kept packed and copied to the ports
  // Write each field straight from the access data, so that no settings word is read back
  // through the channel multiplexer on its way in. Each channel has its own process,
  // because Icarus takes only a constant index into the outer dimension of a packed array
  // on the left, and no variable index into a packed member. LOOP_PHASE reaches the bank in
  // force and LOOP_PHASE_NEXT the other.
  for (genvar c = 0; c < CHANNELS; c++) begin : settings_port
    logic [CHANNEL_FIELDS-1:0] write_select;

    // pick the field and decode the write in the strip
    always_ff @(posedge dsp_clk) begin
      case (channel_field)
        3'd0:    field_read[c] <= 32'(settings[c].direct_gain);
        3'd1:    field_read[c] <= 32'(settings[c].comb_feedback);
        3'd2:    field_read[c] <= 32'(settings[c].comb_gain);
        3'd3:    field_read[c] <= harmonic_status.bank ? settings[c].loop_phase[1] : settings[c].loop_phase[0];
        default: field_read[c] <= harmonic_status.bank ? settings[c].loop_phase[0] : settings[c].loop_phase[1];
      endcase
      for (int f = 0; f < CHANNEL_FIELDS; f++)
        write_select[f] <= dsp_access_write && channel_hit && channel_number == 3'(c)
                           && channel_field == 3'(f);
    end

    always_ff @(posedge dsp_clk or posedge dsp_rst)
      if (dsp_rst) settings[c] <= '0;
      else if (dsp_access) begin
        if (write_select[0]) settings[c].direct_gain   <= dsp_access_data[17:0];
        if (write_select[1]) settings[c].comb_feedback <= dsp_access_data[17:0];
        if (write_select[2]) settings[c].comb_gain     <= dsp_access_data[17:0];
        if (!switch_armed) begin
          if (write_select[3] && !harmonic_status.bank || write_select[4] && harmonic_status.bank)
            settings[c].loop_phase[0] <= dsp_access_data;
          if (write_select[3] && harmonic_status.bank || write_select[4] && !harmonic_status.bank)
            settings[c].loop_phase[1] <= dsp_access_data;
        end
      end

    assign channel_config[c] = settings[c];
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) timing_config <= '0;
    else if (dsp_access && !switch_armed) begin
      if (external_delay_select) timing_config.external_delay <= dsp_access_data[15:0];
      if (tag_offset_select)     timing_config.tag_offset     <= dsp_access_data[15:0];
    end

  // ---------------------------------------------------------- guard block

  logic        guard_access;
  logic        guard_access_write;
  logic [15:0] guard_access_address;
  // Guard registers are at most 16 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] guard_access_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  guard_access_status;
  logic [31:0] guard_access_read;

  host_crossing guard_crossing (
    .tx_clk(eth_tx_clk), .tx_rst(eth_tx_rst),
    .ready(guard_ready), .start(guard_start), .write(held_write),
    .address(held_address), .write_data(held_data),
    .done(guard_done), .status(guard_status_code), .read_data(guard_data),
    .rx_clk(guard_clk), .rx_rst(guard_rst),
    .access(guard_access), .access_write(guard_access_write),
    .access_address(guard_access_address), .access_data(guard_access_data),
    .access_status(guard_access_status), .access_read_data(guard_access_read));

  // decode a guard access
  logic writable;

  always_comb begin
    guard_access_status = HOST_OK;
    guard_access_read   = '0;
    writable            = 1'b0;
    case (guard_access_address)
      GUARD_STATUS_ADDRESS:  guard_access_read = 32'(guard_status);
      FAULT_PRESENT_ADDRESS: guard_access_read = 32'(fault_present);
      FAULT_LATCHED_ADDRESS: guard_access_read = 32'(fault_latched);
      TRIP_COUNT_ADDRESS:    guard_access_read = 32'(trip_count);
      TRIP_CLEAR_ADDRESS:    writable = 1'b1;
      HOST_TRIP_ADDRESS: begin
        guard_access_read = 32'(host_trip);
        writable          = 1'b1;
      end
      RESET_CONTROL_ADDRESS: begin
        guard_access_read = 32'({link_reset_request, adc_reset_request, dsp_reset_request});
        writable          = 1'b1;
      end
      default: guard_access_status = HOST_BAD_ADDRESS;
    endcase
    if (guard_access_write && !writable)
      guard_access_status = HOST_BAD_ADDRESS;
    else if (trip_clear && trip_clear_refused)
      guard_access_status = HOST_REFUSED;
  end

  assign trip_clear       = guard_access && guard_access_write
                            && guard_access_address == TRIP_CLEAR_ADDRESS;
  assign trip_clear_count = guard_access_data[15:0];

  // guard controls
  logic guard_write;

  assign guard_write = guard_access && guard_access_write && guard_access_status == HOST_OK;

  always_ff @(posedge guard_clk or posedge guard_rst)
    if (guard_rst) begin
      host_trip          <= 1'b0;
      dsp_reset_request  <= 1'b0;
      adc_reset_request  <= 1'b0;
      link_reset_request <= 1'b0;
    end else if (guard_write) begin
      case (guard_access_address)
        HOST_TRIP_ADDRESS: host_trip <= guard_access_data[0];
        RESET_CONTROL_ADDRESS: begin
          dsp_reset_request  <= guard_access_data[0];
          adc_reset_request  <= guard_access_data[1];
          link_reset_request <= guard_access_data[2];
        end
        default: ;
      endcase
    end

endmodule
