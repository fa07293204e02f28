// RGMII host of the four-state run

`timescale 1ps/1ps

module fourstate_host #(
  parameter int OPERATIONS = 48
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  // stations of the Ethernet section
  localparam logic [47:0] BRIDGE_MAC   = 48'h024F54464201;
  localparam logic [47:0] HOST_MAC     = 48'h0A1B2C3D4E5F;
  localparam logic [31:0] BRIDGE_IP    = {8'd192, 8'd168, 8'd10, 8'd10};
  localparam logic [31:0] HOST_IP      = {8'd192, 8'd168, 8'd10, 8'd1};
  localparam logic [15:0] REQUEST_PORT = 16'd20308;
  localparam logic [15:0] HOST_PORT    = 16'd50123;

  localparam int  LINE_BYTES     = 1600;
  localparam longint RETRY_AFTER = 20_000_000;
  localparam int  RETRIES        = 8;

  // operations of the next request, and the entries of its reply
  integer      count = 0;
  logic        op_write   [OPERATIONS];
  logic [15:0] op_address [OPERATIONS];
  logic [31:0] op_data    [OPERATIONS];
  integer      status     [OPERATIONS];
  logic [31:0] data       [OPERATIONS];

  // protocol state
  logic [15:0] session = 16'd0;
  logic [31:0] sequence_number = 32'd4000;
  integer      reply_kind = -1;
  integer      reply_entries = 0;
  logic [15:0] reply_bridge_session = 16'd0;
  logic        waiting = 1'b0;
  logic        resync_sent = 1'b0;
  integer      requests = 0;
  integer      retransmissions = 0;
  integer      frames_received = 0;
  integer      bad_frames = 0;
  integer      unknown_frames = 0;
  logic [47:0] destination = BRIDGE_MAC;

  // ---------------------------------------------------------------- request frames

  logic [7:0] line [LINE_BYTES];
  integer     line_length = 0;
  integer     line_position = 0;
  logic       line_busy = 1'b0;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    return crc;
  endfunction

  task automatic put(input logic [7:0] value);
    line[line_length] = value;
    line_length = line_length + 1;
  endtask

  task automatic put16(input logic [15:0] value);
    put(value[15:8]);
    put(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  // Lay out the request of the host protocol in a UDP datagram, with the
  // preamble in front and the FCS behind. The UDP checksum is left at zero,
  // which the bridge accepts.
  task automatic build_request(input logic resync);
    integer      ip_start;
    integer      frame_start;
    logic [15:0] udp_length;
    logic [31:0] sum;
    logic [31:0] crc;

    line_length = 0;
    repeat (7) put(8'h55);
    put(8'hD5);
    frame_start = line_length;
    put48(destination);
    put48(HOST_MAC);
    put16(16'h0800);

    // IPv4 header
    udp_length = 16'(8 + 8 + 8 * count);
    ip_start = line_length;
    put(8'h45);
    put(8'h00);
    put16(16'd20 + udp_length);
    put16(16'd0);
    put16(16'h4000);
    put(8'd64);
    put(8'd17);
    put16(16'd0);
    put32(HOST_IP);
    put32(BRIDGE_IP);
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum = sum + {16'd0, line[ip_start + i], line[ip_start + i + 1]};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    line[ip_start + 10] = ~sum[15:8];
    line[ip_start + 11] = ~sum[7:0];

    // UDP header and request
    put16(HOST_PORT);
    put16(REQUEST_PORT);
    put16(udp_length);
    put16(16'd0);
    put(8'd1);
    put(resync ? 8'd1 : 8'd0);
    put16(resync ? 16'd0 : session);
    put32(sequence_number);
    for (int i = 0; i < count; i++) begin
      put(op_write[i] ? 8'd1 : 8'd0);
      put(8'd0);
      put16(op_address[i]);
      put32(op_data[i]);
    end

    // pad and FCS
    while (line_length - frame_start < 60) put(8'd0);
    crc = 32'hFFFFFFFF;
    for (int i = frame_start; i < line_length; i++) crc = crc32_byte(crc, line[i]);
    crc = ~crc;
    put(crc[7:0]);
    put(crc[15:8]);
    put(crc[23:16]);
    put(crc[31:24]);
  endtask

  // Drive one byte per 8 ns, each nibble a quarter period ahead of the clock
  // edge that takes it, with at least 12 idle bytes after a frame.
  logic [7:0] line_byte;
  logic       line_valid;
  integer     idle = 0;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'd0;
    forever begin
      line_valid = 1'b0;
      line_byte = 8'd0;
      if (line_busy && idle >= 12) begin
        line_valid = 1'b1;
        line_byte = line[line_position];
        line_position = line_position + 1;
        if (line_position == line_length) begin
          line_busy = 1'b0;
          idle = 0;
        end
      end else if (idle < 12) begin
        idle = idle + 1;
      end
      rgmii_rxd = line_byte[3:0];
      rgmii_rx_ctl = line_valid;
      #2000 rgmii_rxc = 1'b1;
      #2000;
      rgmii_rxd = line_byte[7:4];
      rgmii_rx_ctl = line_valid;
      #2000 rgmii_rxc = 1'b0;
      #2000;
    end
  end

  task automatic send_line();
    wait (!line_busy);
    line_position = 0;
    line_busy = 1'b1;
  endtask

  // ---------------------------------------------------------------- reply frames

  logic [7:0] frame [LINE_BYTES];
  integer     frame_length = 0;
  logic       transmit_enable = 1'b0;
  logic       transmit_error = 1'b0;
  logic [3:0] transmit_low = 4'd0;
  logic       in_frame = 1'b0;

  // Take the low nibble and TX_EN on the rising edge of TXC, which falls in
  // the middle of the data, and the high nibble and TX_EN xor TX_ER on the
  // falling edge.
  always @(posedge rgmii_txc) begin
    transmit_enable = rgmii_tx_ctl;
    transmit_low = rgmii_txd;
  end

  // A frame starts on TX_EN high, and an unknown TX_EN within it spoils it.
  always @(negedge rgmii_txc) begin
    if (transmit_enable === 1'b1 || (in_frame && transmit_enable !== 1'b0)) begin
      if (transmit_enable !== 1'b1 || rgmii_tx_ctl !== 1'b1) transmit_error = 1'b1;
      if (frame_length < LINE_BYTES) frame[frame_length] = {rgmii_txd, transmit_low};
      frame_length = frame_length + 1;
      in_frame = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      take_frame();
      frame_length = 0;
      transmit_error = 1'b0;
    end
  end

  function automatic logic [15:0] get16(input integer at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input integer at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  task automatic take_frame();
    integer      start;
    integer      length;
    integer      entries;
    logic [31:0] crc;

    frames_received = frames_received + 1;
    start = 0;
    while (start < frame_length && start < 7 && frame[start] === 8'h55) start = start + 1;
    if (start != 7 || frame_length < 8 + 64 || frame_length > LINE_BYTES || frame[7] !== 8'hD5 || transmit_error) begin
      bad_frames = bad_frames + 1;
      $display("four-state: host received a bad frame of %0d bytes at %0.3f us", frame_length, $time / 1.0e6);
      return;
    end

    // the CRC register ends at the residue on a good frame
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < frame_length; i++) crc = crc32_byte(crc, frame[i]);
    if (crc !== 32'hDEBB20E3) begin
      if ($isunknown(crc)) unknown_frames = unknown_frames + 1;
      bad_frames = bad_frames + 1;
      $display("four-state: host received a frame with a bad FCS at %0.3f us", $time / 1.0e6);
      return;
    end

    // only UDP replies from the request port to the host
    start = 8;
    if (get16(start + 12) !== 16'h0800 || frame[start + 23] !== 8'd17 || get16(start + 34) !== REQUEST_PORT
        || get16(start + 36) !== HOST_PORT)
      return;
    start = start + 42;
    length = get16(8 + 38);
    entries = (length - 8 - 16) / 8;
    if (!waiting || get32(start + 4) !== sequence_number) return;
    reply_kind = frame[start + 1];
    reply_bridge_session = get16(start + 10);
    if (resync_sent && (get16(start + 2) !== 16'd0 || frame[start + 8][0] !== 1'b1)) return;
    reply_entries = entries;
    for (int i = 0; i < entries && i < OPERATIONS; i++) begin
      status[i] = frame[start + 16 + 8 * i];
      data[i] = get32(start + 20 + 8 * i);
    end
    waiting = 1'b0;
  endtask

  // ---------------------------------------------------------------- protocol

  task automatic clear();
    count = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    op_write[count] = 1'b1;
    op_address[count] = address;
    op_data[count] = value;
    count = count + 1;
  endtask

  task automatic read(input logic [15:0] address);
    op_write[count] = 1'b0;
    op_address[count] = address;
    op_data[count] = 32'd0;
    count = count + 1;
  endtask

  // Send the request and wait for its reply, sending the same datagram again
  // every 20 us. The result is the reply kind, or -1 when no reply came.
  task automatic exchange(input logic resync, output integer kind);
    longint sent;
    integer tries;

    for (int i = 0; i < OPERATIONS; i++) begin
      status[i] = -1;
      data[i] = 32'd0;
    end
    if (resync) count = 0;
    else sequence_number = sequence_number + 1;
    resync_sent = resync;
    build_request(resync);
    reply_kind = -1;
    reply_entries = 0;
    waiting = 1'b1;
    requests = requests + 1;
    tries = 0;
    send_line();
    sent = $time;
    while (waiting && tries <= RETRIES) begin
      #50_000;
      if (waiting && $time - sent >= RETRY_AFTER) begin
        tries = tries + 1;
        if (tries <= RETRIES) begin
          retransmissions = retransmissions + 1;
          send_line();
          sent = $time;
        end
      end
    end
    waiting = 1'b0;
    kind = reply_kind;
    if (resync && kind == 3) session = reply_bridge_session;
  endtask

endmodule
