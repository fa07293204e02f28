// Capture and snapshot access on the register port

module bridge_capture
  import otfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register port from the request engine
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [2:0]  response_status,
  output logic [31:0] response_data,

  // register port to the register file
  output logic        register_valid,
  input  logic        register_ready,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_data,
  input  logic        register_response_valid,
  input  logic [2:0]  register_response_status,
  input  logic [31:0] register_response_data,

  // post-mortem store read side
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

  // snapshot store read side
  output logic             snapshot_read_enable,
  output logic [2:0]       snapshot_read_channel,
  output logic [9:0]       snapshot_read_address,
  input  logic             snapshot_read_valid,
  input  logic             snapshot_read_error,
  input  logic [35:0]      snapshot_read_data,
  input  logic             snapshot_frozen,
  input  snapshot_record_t snapshot_record
);

  localparam logic [2:0] HOST_OK          = 3'd0;
  localparam logic [2:0] HOST_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] HOST_REFUSED     = 3'd4;

  localparam logic [15:0] STATUS_ADDRESS   = 16'h8000;
  localparam logic [15:0] POINTER_ADDRESS  = 16'h8001;
  localparam logic [15:0] INDEX_ADDRESS    = 16'h8002;
  localparam logic [15:0] LABELLED_ADDRESS = 16'h8003;
  localparam logic [15:0] CHANNEL_ADDRESS  = 16'h8004;
  localparam logic [15:0] HARMONIC_ADDRESS = 16'h8005;
  localparam logic [15:0] TURN_ADDRESS     = 16'h8006;
  localparam logic [15:0] SWITCH_ADDRESS   = 16'h8007;
  localparam logic [15:0] WINDOW_ADDRESS   = 16'h9000;

  localparam logic [15:0] SNAPSHOT_STATUS_ADDRESS    = 16'hC000;
  localparam logic [15:0] SNAPSHOT_POINTER_ADDRESS   = 16'hC001;
  localparam logic [15:0] SNAPSHOT_INDEX_ADDRESS     = 16'hC002;
  localparam logic [15:0] SNAPSHOT_LABELLED_ADDRESS  = 16'hC003;
  localparam logic [15:0] SNAPSHOT_TURN_ADDRESS      = 16'hC004;
  localparam logic [15:0] SNAPSHOT_EVENT_ADDRESS     = 16'hC005;
  localparam logic [15:0] SNAPSHOT_HARMONIC_ADDRESS  = 16'hC006;
  localparam logic [15:0] SNAPSHOT_FREQUENCY_ADDRESS = 16'hC007;
  localparam logic [15:0] SNAPSHOT_ERROR_ADDRESS     = 16'hC008;
  localparam logic [15:0] SNAPSHOT_TRIM_ADDRESS      = 16'hC009;
  localparam logic [15:0] SNAPSHOT_WINDOW_ADDRESS    = 16'hC800;

  // Take every access into a register first, because the engine's address
  // comes straight from a DP16KD output. Blocks 8 to 11 stay here and every
  // other block goes on to the register file. The window of blocks 9 to 11
  // holds 6144 words of I and Q. Block 12 holds the snapshot record and the
  // snapshot window of 1024 words.
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    LOOKUP   = 3'd6,
    DECODE   = 3'd1,
    FORWARD  = 3'd2,
    WAIT     = 3'd3,
    CAPTURE  = 3'd4,
    SNAPSHOT = 3'd7,
    RESPOND  = 3'd5
  } state_t;

  state_t      state;
  logic        own;
  logic        window;
  logic [13:0] window_offset;
  logic [2:0]  channel;

  assign request_ready = state == IDLE;

  always_ff @(posedge clk)
    if (request_valid && request_ready) begin
      register_write   <= request_write;
      register_address <= request_address;
      register_data    <= request_data;
    end

  assign own           = register_address[15:14] == 2'b10;
  assign window        = register_address[15:12] != 4'h8;
  assign window_offset = register_address[13:0] - WINDOW_ADDRESS[13:0];

  assign register_valid = state == FORWARD;

  // snapshot page
  // The lookup clock also compares block 12 and reads its record register
  // into a flop, so that the decode reads only flops here too.
  logic        snapshot_page;
  logic        snapshot_window;
  logic        snapshot_hit;
  logic [31:0] snapshot_value;
  logic [31:0] snapshot_field;

  always_comb
    case (register_address[3:0])
      SNAPSHOT_STATUS_ADDRESS[3:0]:    snapshot_field = 32'(snapshot_frozen);
      SNAPSHOT_POINTER_ADDRESS[3:0]:   snapshot_field = 32'(snapshot_record.pointer);
      SNAPSHOT_INDEX_ADDRESS[3:0]:     snapshot_field = 32'(snapshot_record.first_index);
      SNAPSHOT_LABELLED_ADDRESS[3:0]:  snapshot_field = 32'(snapshot_record.labelled);
      SNAPSHOT_TURN_ADDRESS[3:0]:      snapshot_field = 32'(snapshot_record.first_turn);
      SNAPSHOT_EVENT_ADDRESS[3:0]:     snapshot_field = {3'b000, snapshot_record.state.lock_good,
                                                         2'b00, snapshot_record.trigger,
                                                         3'b000, snapshot_record.turns,
                                                         snapshot_record.event_turn};
      SNAPSHOT_HARMONIC_ADDRESS[3:0]:  snapshot_field = {17'd0, snapshot_record.state.harmonic_after,
                                                         1'b0, snapshot_record.state.harmonic_before};
      SNAPSHOT_FREQUENCY_ADDRESS[3:0]: snapshot_field = 32'(snapshot_record.state.frequency);
      SNAPSHOT_ERROR_ADDRESS[3:0]:     snapshot_field = snapshot_record.state.lock_error;
      SNAPSHOT_TRIM_ADDRESS[3:0]:      snapshot_field = 32'(signed'(snapshot_record.state.trim));
      default:                         snapshot_field = '0;
    endcase

  always_ff @(posedge clk) begin
    snapshot_page   <= register_address[15:12] == SNAPSHOT_STATUS_ADDRESS[15:12];
    snapshot_window <= register_address[11:0] >= SNAPSHOT_WINDOW_ADDRESS[11:0] && !register_write;
    snapshot_hit    <= register_address[15:4] == SNAPSHOT_STATUS_ADDRESS[15:4]
                       && register_address[3:0] <= SNAPSHOT_TRIM_ADDRESS[3:0] && !register_write;
    snapshot_value  <= snapshot_field;
  end

  // register reads
  // Every own register lies in 0x8000 to 0x8007, so the lookup clock compares
  // the page and keeps the slot in flops, and the decode reads only those.
  logic        page_hit;
  logic [2:0]  slot;
  logic [2:0]  register_status;
  logic [31:0] register_read;

  always_ff @(posedge clk) begin
    page_hit <= register_address[15:3] == STATUS_ADDRESS[15:3];
    slot     <= register_address[2:0];
  end

  always_comb begin
    register_status = page_hit ? HOST_OK : HOST_BAD_ADDRESS;
    case (slot)
      STATUS_ADDRESS[2:0]:   register_read = 32'(capture_frozen);
      POINTER_ADDRESS[2:0]:  register_read = 32'(capture_frozen_pointer);
      INDEX_ADDRESS[2:0]:    register_read = 32'(capture_frozen_index);
      LABELLED_ADDRESS[2:0]: register_read = 32'(capture_frozen_labelled);
      CHANNEL_ADDRESS[2:0]:  register_read = 32'(channel);
      HARMONIC_ADDRESS[2:0]: register_read = 32'(capture_frozen_harmonic);
      TURN_ADDRESS[2:0]:     register_read = 32'(capture_frozen_turn);
      SWITCH_ADDRESS[2:0]:   register_read = 32'(capture_frozen_switch_turn);
      default:               register_read = '0;
    endcase
    if (register_write && slot != CHANNEL_ADDRESS[2:0])
      register_status = HOST_BAD_ADDRESS;
    if (register_write || register_status != HOST_OK)
      register_read = '0;
  end

  logic        part;
  logic [17:0] sample;

  assign sample = part ? capture_read_data[17:0] : capture_read_data[35:18];

  logic [17:0] snapshot_sample;

  assign snapshot_sample = part ? snapshot_read_data[17:0] : snapshot_read_data[35:18];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state                <= IDLE;
      part                 <= 1'b0;
      channel              <= '0;
      capture_read_enable  <= 1'b0;
      snapshot_read_enable <= 1'b0;
      response_valid       <= 1'b0;
      response_status      <= HOST_OK;
      response_data        <= '0;
    end else begin
      capture_read_enable  <= 1'b0;
      snapshot_read_enable <= 1'b0;
      response_valid       <= 1'b0;

      case (state)
        IDLE:
          if (request_valid) state <= LOOKUP;

        LOOKUP:
          state <= DECODE;

        DECODE:
          if (snapshot_page) begin
            if (snapshot_window) begin
              part                 <= register_address[0];
              snapshot_read_enable <= 1'b1;
              state                <= SNAPSHOT;
            end else begin
              response_valid  <= 1'b1;
              response_status <= snapshot_hit ? HOST_OK : HOST_BAD_ADDRESS;
              response_data   <= snapshot_hit ? snapshot_value : '0;
              state           <= RESPOND;
            end
          end else if (!own) begin
            state <= FORWARD;
          end else if (window && !register_write) begin
            part                <= window_offset[0];
            capture_read_enable <= 1'b1;
            state               <= CAPTURE;
          end else begin
            response_valid  <= 1'b1;
            response_status <= window ? HOST_BAD_ADDRESS : register_status;
            response_data   <= window ? '0 : register_read;
            if (!window && register_write && register_status == HOST_OK) channel <= register_data[2:0];
            state <= RESPOND;
          end

        FORWARD:
          if (register_ready) state <= WAIT;

        WAIT:
          if (register_response_valid) begin
            response_valid  <= 1'b1;
            response_status <= register_response_status;
            response_data   <= register_response_data;
            state           <= RESPOND;
          end

        CAPTURE:
          if (capture_read_valid) begin
            response_valid  <= 1'b1;
            response_status <= capture_read_error ? HOST_REFUSED : HOST_OK;
            response_data   <= capture_read_error ? '0 : 32'(signed'(sample));
            state           <= RESPOND;
          end

        SNAPSHOT:
          if (snapshot_read_valid) begin
            response_valid  <= 1'b1;
            response_status <= snapshot_read_error ? HOST_REFUSED : HOST_OK;
            response_data   <= snapshot_read_error ? '0 : 32'(signed'(snapshot_sample));
            state           <= RESPOND;
          end

        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state == DECODE) begin
      capture_read_channel <= channel;
      capture_read_address <= window_offset[13:1];
    end

  always_ff @(posedge clk)
    if (state == DECODE) begin
      snapshot_read_channel <= channel;
      snapshot_read_address <= register_address[10:1];
    end

endmodule
