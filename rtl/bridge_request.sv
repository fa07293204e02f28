// Bridge request engine

module bridge_request (
  input  logic        clk,
  input  logic        rst,

  // request payloads
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        in_start,
  input  logic        in_end,

  // reply payloads
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_start,
  output logic        out_end,
  output logic [9:0]  out_length,

  // register request port
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [7:0] VERSION        = 8'd1;
  localparam int         MAX_OPERATIONS = 64;

  localparam logic [7:0] KIND_EXECUTED        = 8'd0;
  localparam logic [7:0] KIND_CACHED          = 8'd1;
  localparam logic [7:0] KIND_OUT_OF_SEQUENCE = 8'd2;
  localparam logic [7:0] KIND_RESYNC_ACCEPTED = 8'd3;
  localparam logic [7:0] KIND_REJECTED        = 8'd4;

  // ------------------------------------------------------------- session

  // Draw the session on the second clock after reset. The counter has no
  // reset, so every reset moves it on, and zero is skipped because a resync
  // carries zero.
  logic started;
  logic drawn;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started <= 1'b0;
      drawn   <= 1'b0;
    end else begin
      started <= 1'b1;
      drawn   <= started;
    end

  /* verilator lint_off PROCASSINIT */
  logic [15:0] session = 16'd0;
  /* verilator lint_on PROCASSINIT */
  logic [15:0] session_incremented;
  logic        session_wrap;

  // Take the skip of zero from the carry out, so that no 16-bit compare
  // sits in front of the counter.
  assign {session_wrap, session_incremented} = {1'b0, session} + 17'd1;

  always_ff @(posedge clk)
    if (started && !drawn)
      session <= {session_incremented[15:1], session_incremented[0] || session_wrap};

  // ------------------------------------------------------------- receive

  logic        rx_accept;
  logic        rx_busy;
  logic        rx_half;
  logic [1:0]  full;
  logic        release_half;
  logic        engine_half;

  // Position of the next byte of a datagram, one-hot in the header and in
  // each operation, so that no field enable decodes a counter. A byte with
  // in_start is at position 0 whatever these hold.
  logic [7:0]  header_byte;
  logic [7:0]  operation_byte;
  logic [6:0]  rx_count;

  logic        work_version_bad;
  logic        work_resync;
  logic [15:0] work_session;
  logic [31:0] work_sequence;
  logic        work_code_bad;
  logic [1:0]  work_session_match;
  logic        op_write;
  logic [15:0] op_address;
  logic [23:0] op_data_high;

  logic [15:0] head_session       [2];
  logic        head_session_match [2];
  logic [31:0] head_sequence      [2];
  logic        head_resync        [2];
  logic [6:0]  head_count         [2];
  logic        head_malformed     [2];

  assign rx_accept = in_valid && in_ready && (rx_busy || in_start);

  // request buffer, one half per datagram
  logic [48:0] buffer [2 * MAX_OPERATIONS];
  logic        buffer_write;
  logic [6:0]  buffer_write_address;
  logic [48:0] buffer_write_data;
  logic [6:0]  buffer_read_address;
  logic [48:0] buffer_read_data;

  assign buffer_write         = rx_accept && !in_start && operation_byte[7];
  assign buffer_write_address = {rx_half, rx_count[5:0]};
  assign buffer_write_data    = {op_write, op_address, op_data_high, in_data};

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer[buffer_write_address] <= buffer_write_data;
    buffer_read_data <= buffer[buffer_read_address];
  end

  // track the byte position
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_busy        <= 1'b0;
      rx_half        <= 1'b0;
      header_byte    <= '0;
      operation_byte <= '0;
      rx_count       <= '0;
    end else if (rx_accept) begin
      rx_busy <= !in_end;
      if (in_end) rx_half <= !rx_half;

      if (in_start) begin
        header_byte    <= 8'b0000_0010;
        operation_byte <= '0;
        rx_count       <= '0;
      end else begin
        header_byte <= {header_byte[6:0], 1'b0};
        if (header_byte[7])
          operation_byte <= 8'b0000_0001;
        else if (operation_byte[7])
          operation_byte <= {7'd0, rx_count != 7'(MAX_OPERATIONS - 1)};
        else
          operation_byte <= {operation_byte[6:0], 1'b0};
        if (operation_byte[7]) rx_count <= rx_count + 7'd1;
      end
    end

  // Collect header fields and operations. The session is compared as its
  // bytes arrive, which is safe because it changes only at a reset, and a
  // reset empties both halves.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      work_version_bad   <= 1'b0;
      work_resync        <= 1'b0;
      work_session       <= '0;
      work_session_match <= '0;
      work_sequence      <= '0;
      work_code_bad      <= 1'b0;
      op_write           <= 1'b0;
      op_address         <= '0;
      op_data_high       <= '0;
    end else if (rx_accept) begin
      // Clear the header at the first byte, so that a short datagram reads
      // as padded with zeros.
      if (in_start) begin
        work_version_bad   <= in_data != VERSION;
        work_resync        <= 1'b0;
        work_session       <= '0;
        work_session_match <= '0;
        work_sequence      <= '0;
        work_code_bad      <= 1'b0;
      end else begin
        if (header_byte[1]) work_resync <= in_data[0];
        if (header_byte[2]) begin
          work_session[15:8]    <= in_data;
          work_session_match[1] <= in_data == session[15:8];
        end
        if (header_byte[3]) begin
          work_session[7:0]     <= in_data;
          work_session_match[0] <= in_data == session[7:0];
        end
        if (header_byte[4]) work_sequence[31:24] <= in_data;
        if (header_byte[5]) work_sequence[23:16] <= in_data;
        if (header_byte[6]) work_sequence[15:8]  <= in_data;
        if (header_byte[7]) work_sequence[7:0]   <= in_data;

        if (operation_byte[0]) begin
          op_write <= in_data[0];
          if (in_data > 8'd1) work_code_bad <= 1'b1;
        end
        if (operation_byte[2] || operation_byte[3])
          op_address <= {op_address[7:0], in_data};
        if (operation_byte[4] || operation_byte[5] || operation_byte[6])
          op_data_high <= {op_data_high[15:0], in_data};
      end
    end

  // Close a datagram one clock after its last byte, when the header
  // registers hold every byte. A new datagram may start in that clock.
  // Only a last byte that ends the header or an operation gives a length
  // of 8 plus a multiple of 8 up to the limit.
  logic        closing;
  logic        closing_half;
  logic        length_good;
  logic        length_header;
  logic        malformed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      closing       <= 1'b0;
      closing_half  <= 1'b0;
      length_good   <= 1'b0;
      length_header <= 1'b0;
    end else begin
      closing <= rx_accept && in_end;
      if (rx_accept && in_end) begin
        closing_half  <= rx_half;
        length_good   <= !in_start && (header_byte[7] || operation_byte[7]);
        length_header <= !in_start && header_byte[7];
      end
    end

  assign malformed = !length_good || work_version_bad || work_code_bad
                     || (work_resync && !length_header);

  always_ff @(posedge clk)
    if (closing) begin
      head_session[closing_half]       <= work_session;
      head_session_match[closing_half] <= &work_session_match;
      head_sequence[closing_half]      <= work_sequence;
      head_resync[closing_half]        <= work_resync;
      head_count[closing_half]         <= rx_count;
      head_malformed[closing_half]     <= malformed;
    end

  // hand complete datagrams to the engine
  logic [1:0] full_next;
  logic       rx_half_next;

  always_comb begin
    full_next = full;
    if (closing) full_next[closing_half] = 1'b1;
    if (release_half) full_next[engine_half] = 1'b0;
  end

  assign rx_half_next = rx_half ^ (rx_accept && in_end);

  // Register the ready from the next state of its inputs, so that the
  // parser sees a flop.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      full     <= '0;
      in_ready <= 1'b0;
    end else begin
      full     <= full_next;
      in_ready <= started && !full_next[rx_half_next];
    end

  // ---------------------------------------------------------- sequence state

  logic        synchronized;
  logic [31:0] last;
  logic [31:0] last_next;
  logic        cached;
  logic [6:0]  cached_count;

  // ------------------------------------------------------------------ engine

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    MATCH  = 3'd1,
    DECIDE = 3'd2,
    READ   = 3'd3,
    ISSUE  = 3'd4,
    WAIT   = 3'd5,
    COMMIT = 3'd6,
    REPLY  = 3'd7
  } engine_t;

  engine_t     engine;
  logic [7:0]  job_kind;
  logic        job_executed;
  logic        job_cached;
  logic [15:0] job_session;
  logic        job_session_match;
  logic [31:0] job_sequence;
  logic        job_resync;
  logic        job_malformed;
  logic [6:0]  job_count;
  logic [5:0]  op_index;

  // Classify in three clocks: IDLE reads the header into the job
  // registers, MATCH compares them with the sequence state byte by byte,
  // and DECIDE takes the row of the rules table from the registered
  // results. MATCH is the one clock that reads the state, apart from the
  // session that the receive stage compares.
  logic [3:0]  next_match;
  logic [3:0]  last_match;
  logic        rule_rejected;
  logic        rule_resync;
  logic        rule_checked;
  logic        rule_cached;
  logic        has_operations;
  logic        executed;
  logic        repeated;
  logic [7:0]  kind;

  assign executed = rule_checked && &next_match;
  assign repeated = rule_cached && &last_match;

  always_comb begin
    if (rule_rejected)
      kind = KIND_REJECTED;
    else if (rule_resync)
      kind = KIND_RESYNC_ACCEPTED;
    else if (executed)
      kind = KIND_EXECUTED;
    else if (repeated)
      kind = KIND_CACHED;
    else
      kind = KIND_OUT_OF_SEQUENCE;
  end

  // compare on every clock
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      next_match[i] <= job_sequence[8*i +: 8] == last_next[8*i +: 8];
      last_match[i] <= job_sequence[8*i +: 8] == last[8*i +: 8];
    end
    rule_rejected  <= job_malformed;
    rule_resync    <= !job_malformed && job_resync && !synchronized;
    rule_checked   <= !job_malformed && !job_resync && synchronized && job_session_match;
    rule_cached    <= !job_malformed && !job_resync && synchronized && job_session_match && cached;
    has_operations <= job_count != 7'd0;
  end

  // cached reply table
  logic [34:0] cache [MAX_OPERATIONS];
  logic        cache_write;
  logic [5:0]  cache_read_address;
  logic [34:0] cache_read_data;
  logic        waiting;

  assign cache_write = waiting && response_valid;

  always_ff @(posedge clk) begin
    if (cache_write)
      cache[op_index] <= {response_status, response_data};
    cache_read_data <= cache[cache_read_address];
  end

  // Register the access in READ, so that the port is driven from flops and
  // not from the block RAM output. The buffer address of the next access
  // moves on as soon as an access is taken, which leaves the block RAM at
  // least one clock of WAIT to read it.
  always_ff @(posedge clk)
    if (engine == READ)
      {request_write, request_address, request_data} <= buffer_read_data;

  // Flag the last access a clock ahead. Its operands settle in READ, at
  // least two clocks before WAIT reads the flag.
  logic [6:0] last_index;
  logic       final_access;

  always_ff @(posedge clk) begin
    last_index   <= job_count - 7'd1;
    final_access <= 7'(op_index) == last_index;
  end

  // reply bookkeeping, set up in COMMIT
  logic        replying;
  logic [9:0]  reply_position;
  logic [9:0]  reply_length;
  logic [6:0]  reply_groups;
  logic        reply_header;
  logic        reply_take;
  logic        reply_final;
  logic        group_last;
  logic        group_entry;
  logic        load;
  logic [6:0]  entries;
  logic        commit_synchronizes;

  assign load    = replying && (!out_valid || out_ready);
  assign entries = job_executed ? job_count : job_cached ? cached_count : 7'd0;

  // The engine takes a datagram only in IDLE, after the previous reply has
  // left it, so MATCH always sees committed state and no cache write
  // overlaps a cache read.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      engine              <= IDLE;
      engine_half         <= 1'b0;
      release_half        <= 1'b0;
      request_valid       <= 1'b0;
      waiting             <= 1'b0;
      replying            <= 1'b0;
      job_kind            <= KIND_REJECTED;
      job_executed        <= 1'b0;
      job_cached          <= 1'b0;
      job_malformed       <= 1'b0;
      job_session         <= '0;
      job_session_match   <= 1'b0;
      job_sequence        <= '0;
      job_resync          <= 1'b0;
      job_count           <= '0;
      op_index            <= '0;
      buffer_read_address <= '0;
      cache_read_address  <= '0;
      synchronized        <= 1'b0;
      last                <= '0;
      last_next           <= '0;
      cached              <= 1'b0;
      cached_count        <= '0;
      reply_length        <= '0;
      reply_groups        <= '0;
    end else begin
      release_half <= 1'b0;
      if (release_half) engine_half <= !engine_half;

      case (engine)
        IDLE:
          if (full[engine_half] && !release_half) begin
            job_malformed       <= head_malformed[engine_half];
            job_session         <= head_session[engine_half];
            job_session_match   <= head_session_match[engine_half];
            job_sequence        <= head_sequence[engine_half];
            job_resync          <= head_resync[engine_half];
            job_count           <= head_count[engine_half];
            op_index            <= '0;
            buffer_read_address <= {engine_half, 6'd0};
            cache_read_address  <= '0;
            engine              <= MATCH;
          end

        MATCH:
          engine <= DECIDE;

        DECIDE: begin
          job_kind     <= kind;
          job_executed <= kind == KIND_EXECUTED;
          job_cached   <= kind == KIND_CACHED;
          if (executed && has_operations) begin
            engine <= READ;
          end else begin
            release_half <= 1'b1;
            engine       <= COMMIT;
          end
        end

        READ: begin
          request_valid <= 1'b1;
          engine        <= ISSUE;
        end

        ISSUE:
          if (request_ready) begin
            request_valid       <= 1'b0;
            waiting             <= 1'b1;
            buffer_read_address <= {engine_half, op_index + 6'd1};
            engine              <= WAIT;
          end

        WAIT:
          if (response_valid) begin
            waiting <= 1'b0;
            if (final_access) begin
              release_half <= 1'b1;
              engine       <= COMMIT;
            end else begin
              op_index <= op_index + 6'd1;
              engine   <= READ;
            end
          end

        COMMIT: begin
          if (commit_synchronizes) begin
            synchronized <= 1'b1;
            last         <= job_sequence;
            last_next    <= job_sequence + 32'd1;
            cached       <= job_kind == KIND_EXECUTED;
            cached_count <= job_count;
          end
          reply_length <= {entries + 7'd2, 3'd0};
          reply_groups <= entries + 7'd1;
          replying     <= 1'b1;
          engine       <= REPLY;
        end

        REPLY:
          if (load) begin
            if (reply_take) cache_read_address <= cache_read_address + 6'd1;
            if (reply_final) begin
              replying <= 1'b0;
              engine   <= IDLE;
            end
          end

        default:
          engine <= IDLE;
      endcase
    end

  // ------------------------------------------------------------------- reply

  // Send the reply from two shift registers, so that the reply byte is one
  // LUT from flops. A multiplexer on the byte position put several LUT levels
  // and a long net in front of out_data. The header is set up in COMMIT with
  // the sequence state that COMMIT writes, and each entry is loaded one byte
  // before it is sent.
  logic [7:0]   flags;
  logic [31:0]  last_shown;
  logic [127:0] header;
  logic [63:0]  entry;
  logic [7:0]   reply_byte;

  assign commit_synchronizes = job_kind == KIND_EXECUTED || job_kind == KIND_RESYNC_ACCEPTED;
  assign flags      = {6'd0, synchronized || commit_synchronizes, job_resync};
  assign last_shown = commit_synchronizes ? job_sequence : synchronized ? last : 32'd0;
  assign reply_byte = reply_header ? header[127:120] : entry[63:56];

  always_ff @(posedge clk)
    if (engine == COMMIT)
      header <= {VERSION, job_kind, job_session, job_sequence, flags, 8'd0, session, last_shown};
    else if (load)
      header <= {header[119:0], 8'd0};

  // Take each entry from the cache one byte before it is sent, at byte 15
  // and at the last byte of every entry. The read address moves on at the
  // same time, and the next word is ready seven bytes later.
  always_ff @(posedge clk)
    if (load && reply_take)
      entry <= {5'd0, cache_read_data[34:32], 24'd0, cache_read_data[31:0]};
    else if (load)
      entry <= {entry[55:0], 8'd0};

  // Compare the group of eight bytes on every clock. A group flag is read
  // only at byte 6 of its group, six loads after the group begins.
  always_ff @(posedge clk) begin
    group_last  <= reply_position[9:3] == reply_groups;
    group_entry <= reply_position[9:3] != 7'd0;
  end

  // Flag the next byte position one load ahead, so that no load decodes
  // the position counter.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid      <= 1'b0;
      out_data       <= '0;
      out_start      <= 1'b0;
      out_end        <= 1'b0;
      out_length     <= '0;
      reply_position <= '0;
      reply_header   <= 1'b1;
      reply_take     <= 1'b0;
      reply_final    <= 1'b0;
    end else begin
      if (out_ready) out_valid <= 1'b0;

      if (!replying) begin
        reply_position <= '0;
        reply_header   <= 1'b1;
        reply_take     <= 1'b0;
        reply_final    <= 1'b0;
      end else if (load) begin
        out_valid      <= 1'b1;
        out_data       <= reply_byte;
        out_start      <= reply_position == 10'd0;
        out_end        <= reply_final;
        out_length     <= reply_length;
        reply_position <= reply_position + 10'd1;
        reply_header   <= reply_header && reply_position[3:0] != 4'd15;
        reply_take     <= group_entry && reply_position[2:0] == 3'd6;
        reply_final    <= group_last && reply_position[2:0] == 3'd6;
      end
    end

endmodule
