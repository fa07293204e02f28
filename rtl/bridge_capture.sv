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
  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    LOOKUP   = 4'd6,
    DECODE   = 4'd1,
    FORWARD  = 4'd2,
    WAIT     = 4'd3,
    CAPTURE  = 4'd4,
    SNAPSHOT = 4'd7,
    RECORD   = 4'd8,
    RESPOND  = 4'd5
  } state_t;

  state_t      state;
  logic        own;
  logic        window;
  logic [13:0] window_offset;
  logic [2:0]  channel;

  assign request_ready = state == IDLE;

  // The register file's copy of the access goes out on its own flops, kept
  // apart from the copy that this block decodes, so that the nets to the
  // register file do not load the decode here (seed 3 of the first integrated
  // place and route met eth_tx by 0.04 ns on an address bit that drove both).
  (* keep *) logic        access_write;
  (* keep *) logic [15:0] access_address;
  (* keep *) logic [2:0]  access_channel;

  always_ff @(posedge clk)
    if (request_valid && request_ready) begin
      register_write   <= request_write;
      register_address <= request_address;
      register_data    <= request_data;
      access_write     <= request_write;
      access_address   <= request_address;
      access_channel   <= request_data[2:0];
    end

  // Compare the blocks on the lookup clock, so that the decode reads flops.
  always_ff @(posedge clk) begin
    own    <= access_address[15:14] == 2'b10;
    window <= access_address[15:12] != 4'h8;
  end

  assign window_offset = access_address[13:0] - WINDOW_ADDRESS[13:0];

  assign register_valid = state == FORWARD;

  // record copies
  // Copy both records into flops of their own on every clock, so that the
  // field selects below read flops beside them and the distance to the stores
  // is covered by one register stage without logic. Each copy lags its store
  // by one clock, the frozen flag with it.
  logic             frozen;
  logic [12:0]      frozen_pointer;
  logic [8:0]       frozen_index;
  logic [12:0]      frozen_labelled;
  logic [6:0]       frozen_harmonic;
  logic [15:0]      frozen_turn;
  logic [15:0]      frozen_switch_turn;
  logic             snapshot_frozen_copy;
  snapshot_record_t record;

  always_ff @(posedge clk) begin
    frozen               <= capture_frozen;
    frozen_pointer       <= capture_frozen_pointer;
    frozen_index         <= capture_frozen_index;
    frozen_labelled      <= capture_frozen_labelled;
    frozen_harmonic      <= capture_frozen_harmonic;
    frozen_turn          <= capture_frozen_turn;
    frozen_switch_turn   <= capture_frozen_switch_turn;
    snapshot_frozen_copy <= snapshot_frozen;
    record               <= snapshot_record;
  end

  // snapshot page
  // The lookup clock compares block 12 and copies the field number into a
  // flop beside the record copies, and the record register is read into a
  // flop on the decode clock. A record read of block 12 then answers from an
  // extra clock, because its ten-way select is too deep to follow the long
  // net from the address register in the same clock.
  logic        snapshot_page;
  logic        snapshot_window;
  logic        snapshot_hit;
  logic [31:0] snapshot_value;
  logic [31:0] snapshot_field;
  // Keep the field number apart from the slot, which holds the same bits.
  (* keep *) logic [3:0] field_number;

  always_comb
    case (field_number)
      SNAPSHOT_STATUS_ADDRESS[3:0]:    snapshot_field = 32'(snapshot_frozen_copy);
      SNAPSHOT_POINTER_ADDRESS[3:0]:   snapshot_field = 32'(record.pointer);
      SNAPSHOT_INDEX_ADDRESS[3:0]:     snapshot_field = 32'(record.first_index);
      SNAPSHOT_LABELLED_ADDRESS[3:0]:  snapshot_field = 32'(record.labelled);
      SNAPSHOT_TURN_ADDRESS[3:0]:      snapshot_field = 32'(record.first_turn);
      SNAPSHOT_EVENT_ADDRESS[3:0]:     snapshot_field = {3'b000, record.state.lock_good,
                                                         2'b00, record.trigger,
                                                         3'b000, record.turns,
                                                         record.event_turn};
      SNAPSHOT_HARMONIC_ADDRESS[3:0]:  snapshot_field = {17'd0, record.state.harmonic_after,
                                                         1'b0, record.state.harmonic_before};
      SNAPSHOT_FREQUENCY_ADDRESS[3:0]: snapshot_field = 32'(record.state.frequency);
      SNAPSHOT_ERROR_ADDRESS[3:0]:     snapshot_field = record.state.lock_error;
      SNAPSHOT_TRIM_ADDRESS[3:0]:      snapshot_field = 32'(signed'(record.state.trim));
      default:                         snapshot_field = '0;
    endcase

  always_ff @(posedge clk) begin
    snapshot_page   <= access_address[15:12] == SNAPSHOT_STATUS_ADDRESS[15:12];
    snapshot_window <= access_address[11:0] >= SNAPSHOT_WINDOW_ADDRESS[11:0] && !access_write;
    snapshot_hit    <= access_address[15:4] == SNAPSHOT_STATUS_ADDRESS[15:4]
                       && access_address[3:0] <= SNAPSHOT_TRIM_ADDRESS[3:0] && !access_write;
    field_number    <= access_address[3:0];
    snapshot_value  <= snapshot_field;
  end

  // register reads
  // Every own register lies in 0x8000 to 0x8007, so the lookup clock compares
  // the page, keeps the slot and reads the addressed register into a flop, and
  // the decode reads only those.
  logic        page_hit;
  logic [2:0]  slot;
  logic [2:0]  register_status;
  logic [31:0] register_read;
  logic [31:0] register_value;

  always_comb
    case (access_address[2:0])
      STATUS_ADDRESS[2:0]:   register_read = 32'(frozen);
      POINTER_ADDRESS[2:0]:  register_read = 32'(frozen_pointer);
      INDEX_ADDRESS[2:0]:    register_read = 32'(frozen_index);
      LABELLED_ADDRESS[2:0]: register_read = 32'(frozen_labelled);
      CHANNEL_ADDRESS[2:0]:  register_read = 32'(channel);
      HARMONIC_ADDRESS[2:0]: register_read = 32'(frozen_harmonic);
      TURN_ADDRESS[2:0]:     register_read = 32'(frozen_turn);
      SWITCH_ADDRESS[2:0]:   register_read = 32'(frozen_switch_turn);
      default:               register_read = '0;
    endcase

  always_ff @(posedge clk) begin
    page_hit       <= access_address[15:3] == STATUS_ADDRESS[15:3];
    slot           <= access_address[2:0];
    register_value <= register_read;
  end

  always_comb begin
    register_status = page_hit ? HOST_OK : HOST_BAD_ADDRESS;
    if (access_write && slot != CHANNEL_ADDRESS[2:0])
      register_status = HOST_BAD_ADDRESS;
  end

  logic        part;
  logic [17:0] sample;

  assign sample = part ? capture_read_data[17:0] : capture_read_data[35:18];

  logic [17:0] snapshot_sample;

  assign snapshot_sample = part ? snapshot_read_data[17:0] : snapshot_read_data[35:18];

  // Register each store's answer with its half picked before it reaches the
  // response, because the stores' read sides sit far from this block. A
  // window read is answered one clock later for it.
  logic        capture_valid;
  logic        capture_error;
  logic [17:0] capture_word;
  logic        snapshot_valid;
  logic        snapshot_error;
  logic [17:0] snapshot_word;

  always_ff @(posedge clk) begin
    capture_valid  <= capture_read_valid;
    capture_error  <= capture_read_error;
    capture_word   <= sample;
    snapshot_valid <= snapshot_read_valid;
    snapshot_error <= snapshot_read_error;
    snapshot_word  <= snapshot_sample;
  end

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
              part                 <= access_address[0];
              snapshot_read_enable <= 1'b1;
              state                <= SNAPSHOT;
            end else begin
              state <= RECORD;
            end
          end else if (!own) begin
            state <= FORWARD;
          end else if (window && !access_write) begin
            part                <= window_offset[0];
            capture_read_enable <= 1'b1;
            state               <= CAPTURE;
          end else begin
            response_valid  <= 1'b1;
            response_status <= window ? HOST_BAD_ADDRESS : register_status;
            response_data   <= window || access_write || register_status != HOST_OK ? '0
                                                                                    : register_value;
            if (!window && access_write && register_status == HOST_OK) channel <= access_channel;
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
          if (capture_valid) begin
            response_valid  <= 1'b1;
            response_status <= capture_error ? HOST_REFUSED : HOST_OK;
            response_data   <= capture_error ? '0 : 32'(signed'(capture_word));
            state           <= RESPOND;
          end

        RECORD: begin
          response_valid  <= 1'b1;
          response_status <= snapshot_hit ? HOST_OK : HOST_BAD_ADDRESS;
          response_data   <= snapshot_hit ? snapshot_value : '0;
          state           <= RESPOND;
        end

        SNAPSHOT:
          if (snapshot_valid) begin
            response_valid  <= 1'b1;
            response_status <= snapshot_error ? HOST_REFUSED : HOST_OK;
            response_data   <= snapshot_error ? '0 : 32'(signed'(snapshot_word));
            state           <= RESPOND;
          end

        default:
          state <= IDLE;
      endcase
    end

  // Each store's request flops are kept apart from the other's: their address
  // bits are equal, and merged, one flop drove both stores' address copies
  // across the device.
  (* keep *) logic [2:0]  capture_channel_flop;
  (* keep *) logic [12:0] capture_address_flop;

  always_ff @(posedge clk)
    if (state == DECODE) begin
      capture_channel_flop <= channel;
      capture_address_flop <= window_offset[13:1];
    end

  assign capture_read_channel = capture_channel_flop;
  assign capture_read_address = capture_address_flop;

  (* keep *) logic [2:0] snapshot_channel_flop;
  (* keep *) logic [9:0] snapshot_address_flop;

  always_ff @(posedge clk)
    if (state == DECODE) begin
      snapshot_channel_flop <= channel;
      snapshot_address_flop <= access_address[10:1];
    end

  assign snapshot_read_channel = snapshot_channel_flop;
  assign snapshot_read_address = snapshot_address_flop;

endmodule
