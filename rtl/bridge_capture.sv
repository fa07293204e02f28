// Post-mortem capture access on the register port

module bridge_capture (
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
  input  logic [15:0] capture_frozen_switch_turn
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

  // Take every access into a register first, because the engine's address
  // comes straight from a DP16KD output. Blocks 8 to 11 stay here and every
  // other block goes on to the register file. The window of blocks 9 to 11
  // holds 6144 words of I and Q.
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    LOOKUP   = 3'd6,
    DECODE   = 3'd1,
    FORWARD  = 3'd2,
    WAIT     = 3'd3,
    CAPTURE  = 3'd4,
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state               <= IDLE;
      part                <= 1'b0;
      channel             <= '0;
      capture_read_enable <= 1'b0;
      response_valid      <= 1'b0;
      response_status     <= HOST_OK;
      response_data       <= '0;
    end else begin
      capture_read_enable <= 1'b0;
      response_valid      <= 1'b0;

      case (state)
        IDLE:
          if (request_valid) state <= LOOKUP;

        LOOKUP:
          state <= DECODE;

        DECODE:
          if (!own) begin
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

        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state == DECODE) begin
      capture_read_channel <= channel;
      capture_read_address <= window_offset[13:1];
    end

endmodule
