// Revolution link receiver

module link_receiver (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_data,
  input  logic        link_frame,
  input  logic        write_ready,
  input  logic        write_full,
  output logic        word_valid,
  output logic [15:0] word_sequence,
  output logic [31:0] word_frequency,
  output logic [15:0] crc_errors,
  output logic [15:0] sequence_errors,
  output logic [15:0] sequence_gaps,
  output logic [15:0] range_errors,
  output logic [15:0] dropped_words
);

  localparam logic [31:0] FREQUENCY_MIN = 32'd606_208_000;  // 148 kHz in 2^-12 Hz
  localparam logic [31:0] FREQUENCY_MAX = 32'd827_392_000;  // 202 kHz
  localparam logic [15:0] POLYNOMIAL    = 16'h1021;

  // Sample the pins in their I/O registers, so that the pad-to-register
  // delay is fixed by the I/O cell and not by placement. Neither register is
  // cleared by the reset, because the gap check below must see the real pin.
  logic data_in;
  logic frame_in, frame_last;

  IFS1P3DX data_register (
    .D(link_data), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(data_in));

  IFS1P3DX frame_register (
    .D(link_frame), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(frame_in));

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_last <= 1'b0;
    else     frame_last <= frame_in;

  // Wait for a gap, so that a frame cut by the reset is ignored
  logic armed;

  always_ff @(posedge clk or posedge rst)
    if (rst)            armed <= 1'b0;
    else if (!frame_in) armed <= 1'b1;

  // Shift in the frame and run the CRC over all of it
  logic        collecting;
  logic [63:0] shift;
  logic [6:0]  length;
  logic [15:0] crc;

  wire frame_start = armed && frame_in && !frame_last;
  wire frame_end   = collecting && !frame_in;

  wire [15:0] crc_base = frame_start ? 16'hFFFF : crc;
  wire [15:0] crc_next = {crc_base[14:0], 1'b0} ^ ((crc_base[15] ^ data_in) ? POLYNOMIAL : 16'h0000);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      collecting <= 1'b0;
      length     <= '0;
      crc        <= '0;
    end else begin
      if (frame_start)    collecting <= 1'b1;
      else if (frame_end) collecting <= 1'b0;

      if (frame_start) begin
        length <= 7'd1;
        crc    <= crc_next;
      end else if (collecting && frame_in) begin
        if (length != 7'd127) length <= length + 7'd1;
        crc <= crc_next;
      end
    end

  always_ff @(posedge clk)
    if (frame_start || (collecting && frame_in))
      shift <= {shift[62:0], data_in};

  // Check length and CRC, where a zero residue over the whole frame is a good CRC
  logic        checked;
  logic        frame_bad;
  logic [47:0] payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      checked   <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      checked   <= frame_end && length == 7'd64 && crc == 16'h0000;
      frame_bad <= frame_end && !(length == 7'd64 && crc == 16'h0000);
    end

  // Compare the frequency with its range as the payload loads, so acceptance reads a flop.
  // Bit 31 is the harmonic switch flag and stays out of the compare.
  logic        out_of_range;
  wire  [31:0] unflagged = {1'b0, shift[46:16]};

  always_ff @(posedge clk)
    if (frame_end) begin
      payload      <= shift[63:16];
      out_of_range <= unflagged < FREQUENCY_MIN || unflagged > FREQUENCY_MAX;
    end

  // Apply the sequence and range rules
  logic        first;
  logic [15:0] last_sequence;

  wire [15:0] sequence_in  = payload[47:32];
  wire [31:0] frequency_in = payload[31:0];
  wire [15:0] distance     = sequence_in - last_sequence;
  wire        behind       = !first && (distance == 16'h0000 || distance[15]);
  wire        gapped       = !first && distance > 16'h0001;
  wire        accept       = write_ready && checked && !behind && !out_of_range;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first         <= 1'b1;
      last_sequence <= '0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= accept;
      if (!write_ready) begin
        first <= 1'b1;
      end else if (accept) begin
        first         <= 1'b0;
        last_sequence <= sequence_in;
      end
    end

  always_ff @(posedge clk)
    if (accept) begin
      word_sequence  <= sequence_in;
      word_frequency <= frequency_in;
    end

  // Flag a word lost before the FIFO, because the write side was in reset
  // before or after acceptance, or the FIFO was full
  wire dropped = (checked && !write_ready) || (word_valid && (write_full || !write_ready));

  // Count errors, saturating
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_errors      <= '0;
      sequence_errors <= '0;
      sequence_gaps   <= '0;
      range_errors    <= '0;
      dropped_words   <= '0;
    end else begin
      if (frame_bad && crc_errors != 16'hFFFF)
        crc_errors <= crc_errors + 16'd1;
      if (write_ready && checked && behind && sequence_errors != 16'hFFFF)
        sequence_errors <= sequence_errors + 16'd1;
      if (write_ready && checked && !behind && out_of_range && range_errors != 16'hFFFF)
        range_errors <= range_errors + 16'd1;
      if (accept && gapped && sequence_gaps != 16'hFFFF)
        sequence_gaps <= sequence_gaps + 16'd1;
      if (dropped && dropped_words != 16'hFFFF)
        dropped_words <= dropped_words + 16'd1;
    end

endmodule
