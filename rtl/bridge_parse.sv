// Received frame parser

module bridge_parse
  import bridge_pkg::*;
#(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A0A
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,

  // FIFO read side
  output logic [FIFO_ADDRESS-1:0] memory_address,
  input  logic [7:0]              memory_data,
  input  logic [FIFO_POINTER-1:0] written,
  output logic [FIFO_POINTER-1:0] freed,

  // request payloads
  output logic                    in_valid,
  input  logic                    in_ready,
  output logic [7:0]              in_data,
  output logic                    in_start,
  output logic                    in_end,

  // request sources, oldest first
  output logic                    source_valid,
  output logic [47:0]             source_mac,
  output logic [31:0]             source_ip,
  output logic [15:0]             source_port,
  input  logic                    source_pop,

  // ARP reply job
  output logic                    arp_valid,
  input  logic                    arp_ready,
  output logic [47:0]             arp_mac,
  output logic [31:0]             arp_ip,

  // echo reply job and its data
  output logic                    echo_valid,
  input  logic                    echo_ready,
  output logic [47:0]             echo_mac,
  output logic [31:0]             echo_ip,
  output logic [15:0]             echo_identifier,
  output logic [15:0]             echo_sequence,
  output logic [10:0]             echo_length,
  output logic [15:0]             echo_checksum,
  output logic                    echo_data_valid,
  output logic [7:0]              echo_data,
  input  logic                    echo_data_ready
);

  localparam int SOURCES = 4;

  typedef enum logic [3:0] {
    IDLE          = 4'd0,
    LENGTH        = 4'd1,
    SCAN_START    = 4'd2,
    SCAN          = 4'd3,
    FOLD          = 4'd4,
    DECIDE        = 4'd5,
    ARP           = 4'd6,
    ECHO          = 4'd7,
    ECHO_DATA     = 4'd8,
    DELIVER_START = 4'd9,
    DELIVER       = 4'd10,
    RELEASE       = 4'd11
  } state_t;

  state_t     state;
  logic [2:0] source_count;
  logic       first;
  logic       slice_ready;

  // ------------------------------------------------------------ reader

  logic                    stream_start;
  logic [FIFO_POINTER-1:0] stream_pointer;
  logic [10:0]             stream_count;
  logic                    stream_valid;
  logic [7:0]              stream_data;
  logic                    stream_last;
  logic                    stream_ready;
  logic                    pop;

  logic [FIFO_POINTER-1:0] frame_start;
  logic [FIFO_POINTER-1:0] next_frame;
  logic [10:0]             frame_length;
  logic [10:0]             payload_length;

  bridge_stream reader (
    .clk, .rst, .flush,
    .start(stream_start), .start_pointer(stream_pointer), .count(stream_count),
    .memory_address, .memory_data,
    .valid(stream_valid), .data(stream_data), .last(stream_last), .ready(stream_ready));

  // Each run is decided here and started from registers one clock later.
  logic                    launch;
  logic [FIFO_POINTER-1:0] launch_pointer;
  logic [10:0]             launch_count;

  always_comb begin
    launch         = 1'b0;
    launch_pointer = frame_start;
    launch_count   = 11'd2;
    case (state)
      IDLE:          launch = frame_start != written;
      SCAN_START: begin
        launch         = 1'b1;
        launch_pointer = frame_start + FIFO_POINTER'(2);
        launch_count   = frame_length;
      end
      ECHO: begin
        launch         = echo_ready && payload_length != '0;
        launch_pointer = frame_start + FIFO_POINTER'(2 + HEADER_BYTES);
        launch_count   = payload_length;
      end
      DELIVER_START: begin
        launch         = source_count != 3'(SOURCES);
        launch_pointer = frame_start + FIFO_POINTER'(2 + HEADER_BYTES);
        launch_count   = payload_length;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) stream_start <= 1'b0;
    else     stream_start <= launch && !flush;

  always_ff @(posedge clk) begin
    stream_pointer <= launch_pointer;
    stream_count   <= launch_count;
  end

  always_comb
    case (state)
      LENGTH, SCAN: stream_ready = 1'b1;
      ECHO_DATA:    stream_ready = echo_data_ready;
      DELIVER:      stream_ready = slice_ready;
      default:      stream_ready = 1'b0;
    endcase

  assign pop = stream_valid && stream_ready;

  // The reader is always ready in LENGTH and SCAN, so those states take a
  // byte whenever one is valid. The scan's datapath is enabled from this
  // alone, because the shared pop also decodes the request slice's skid and
  // the echo data ready, which put a long path in front of its enables.
  logic scan_pop;

  assign scan_pop = state == SCAN && stream_valid;

  assign freed = frame_start;

  // ------------------------------------------------------------ header

  // The first 42 bytes shift in from the top, so that byte k ends in
  // header[k].
  // Byte 0 of the destination address is shifted out unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEADER_BYTES-1:0][7:0] header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]                  offset;
  logic [7:0]                   protocol;
  logic [15:0]                  segment_end;
  logic [19:0]                  ip_sum;
  logic [18:0]                  address_sum;
  logic [25:0]                  segment_sum;
  logic [15:0]                  word;

  assign word = offset[0] ? {8'd0, stream_data} : {stream_data, 8'd0};

  // Shift each header byte in on the clock after its pop, so that the wide
  // header register is enabled from a flop. The fields are read only after
  // the scan, and the scan runs on well past the header.
  logic       header_shift;
  logic [7:0] header_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) header_shift <= 1'b0;
    else     header_shift <= scan_pop && offset < 11'(HEADER_BYTES);

  always_ff @(posedge clk)
    if (scan_pop) header_byte <= stream_data;

  always_ff @(posedge clk)
    if (header_shift) header <= {header_byte, header[HEADER_BYTES-1:1]};

  always_ff @(posedge clk)
    if (scan_pop) begin
      if (offset == 11'd23) protocol <= stream_data;

      // Sum the IPv4 header, the two addresses of the pseudo header and the
      // segment up to its own length. Each frame byte lands in the high
      // or low half of a word by its offset.
      if (offset >= 11'd14 && offset < 11'd34) ip_sum <= ip_sum + 20'(word);
      if (offset >= 11'd26 && offset < 11'd34) address_sum <= address_sum + 19'(word);
      if (offset >= 11'd34 && 16'(offset) < segment_end) segment_sum <= segment_sum + 26'(word);
      if (offset == 11'd17) segment_end <= {header_byte, stream_data} + 16'd14;
      if (offset == 11'd39 && protocol == PROTOCOL_UDP)
        segment_end <= {header_byte, stream_data} + 16'd34;
    end else if (state == SCAN_START) begin
      ip_sum      <= '0;
      address_sum <= '0;
      segment_sum <= '0;
      segment_end <= '0;
    end

  // fields
  logic [47:0] field_source_mac;
  logic [15:0] field_ethertype;
  logic [15:0] field_total_length;
  logic [13:0] field_fragment;
  logic [31:0] field_source_ip;
  logic [31:0] field_destination_ip;
  logic [15:0] field_source_port;
  logic [15:0] field_destination_port;
  logic [15:0] field_udp_length;
  logic [15:0] field_udp_checksum;
  logic [15:0] field_icmp_type;
  logic [15:0] field_icmp_checksum;

  assign field_source_mac       = {header[6], header[7], header[8], header[9], header[10], header[11]};
  assign field_ethertype        = {header[12], header[13]};
  assign field_total_length     = {header[16], header[17]};
  assign field_fragment         = {header[20][5:0], header[21]};
  assign field_source_ip        = {header[26], header[27], header[28], header[29]};
  assign field_destination_ip   = {header[30], header[31], header[32], header[33]};
  assign field_source_port      = {header[34], header[35]};
  assign field_destination_port = {header[36], header[37]};
  assign field_udp_length       = {header[38], header[39]};
  assign field_udp_checksum     = {header[40], header[41]};
  assign field_icmp_type        = {header[34], header[35]};
  assign field_icmp_checksum    = {header[36], header[37]};

  // ARP request for our address
  logic arp_request;

  assign arp_request = field_ethertype == ETHERTYPE_ARP
                       && {header[14], header[15]} == 16'h0001
                       && {header[16], header[17]} == ETHERTYPE_IPV4
                       && header[18] == 8'd6 && header[19] == 8'd4
                       && {header[20], header[21]} == 16'h0001
                       && {header[38], header[39], header[40], header[41]} == IP_ADDRESS;

  // ------------------------------------------------------------- checks

  // Fold the sums over three clocks after the scan. The pseudo header and
  // the ICMP type and checksum are summed while the scan goes on.
  logic [18:0] pseudo_sum;
  logic [16:0] icmp_header;
  logic [25:0] ip_raw;
  logic [25:0] icmp_raw;
  logic [25:0] udp_raw;
  logic [25:0] reply_raw;
  logic [16:0] ip_once;
  logic [16:0] icmp_once;
  logic [16:0] udp_once;
  logic [16:0] reply_once;
  logic [15:0] ip_folded;
  logic [15:0] icmp_folded;
  logic [15:0] udp_folded;
  logic [15:0] reply_folded;
  logic        ip_good;
  logic        icmp_good;
  logic        udp_good;

  always_ff @(posedge clk) begin
    pseudo_sum  <= address_sum + 19'(PROTOCOL_UDP) + 19'(field_udp_length);
    icmp_header <= 17'(field_icmp_type) + 17'(field_icmp_checksum);

    ip_raw    <= 26'(ip_sum);
    icmp_raw  <= segment_sum;
    udp_raw   <= segment_sum + 26'(pseudo_sum);
    reply_raw <= segment_sum - 26'(icmp_header);

    ip_once    <= {1'b0, ip_raw[15:0]} + {7'd0, ip_raw[25:16]};
    icmp_once  <= {1'b0, icmp_raw[15:0]} + {7'd0, icmp_raw[25:16]};
    udp_once   <= {1'b0, udp_raw[15:0]} + {7'd0, udp_raw[25:16]};
    reply_once <= {1'b0, reply_raw[15:0]} + {7'd0, reply_raw[25:16]};

    ip_folded    <= ip_once[15:0] + {15'd0, ip_once[16]};
    icmp_folded  <= icmp_once[15:0] + {15'd0, icmp_once[16]};
    udp_folded   <= udp_once[15:0] + {15'd0, udp_once[16]};
    reply_folded <= reply_once[15:0] + {15'd0, reply_once[16]};
  end

  // Judge the frame over the same clocks, so that DECIDE only combines
  // registered flags.
  logic        arp_hit;
  logic        ip_hit;
  logic        icmp_hit;
  logic        udp_hit;
  logic        ip_sum_good;
  logic        icmp_sum_good;
  logic        udp_sum_good;
  logic [10:0] echo_bytes;
  logic [10:0] request_bytes;

  always_ff @(posedge clk) begin
    arp_hit  <= arp_request;
    ip_hit   <= field_ethertype == ETHERTYPE_IPV4 && header[14] == 8'h45
                && field_total_length >= 16'd28
                && field_total_length <= 16'(frame_length) - 16'd14
                && field_fragment == '0 && field_destination_ip == IP_ADDRESS;
    icmp_hit <= protocol == PROTOCOL_ICMP && field_icmp_type == 16'h0800;
    udp_hit  <= protocol == PROTOCOL_UDP && field_destination_port == REQUEST_PORT
                && field_udp_length >= 16'd9 && field_udp_length <= field_total_length - 16'd20;

    ip_sum_good   <= ip_folded == 16'hFFFF;
    icmp_sum_good <= icmp_folded == 16'hFFFF;
    udp_sum_good  <= (field_udp_checksum == 16'h0000 || udp_folded == 16'hFFFF);

    echo_bytes    <= 11'(field_total_length - 16'd28);
    request_bytes <= 11'(field_udp_length - 16'd8);
  end

  assign ip_good   = ip_hit && ip_sum_good;
  assign icmp_good = ip_good && icmp_hit && icmp_sum_good;
  assign udp_good  = ip_good && udp_hit && udp_sum_good;

  // ------------------------------------------------------------ control

  logic delivered;
  logic [1:0] fold_step;

  assign delivered = state == DELIVER && pop && stream_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      frame_start    <= '0;
      next_frame     <= '0;
      frame_length   <= '0;
      payload_length <= '0;
      offset         <= '0;
      fold_step      <= '0;
      arp_valid      <= 1'b0;
      echo_valid     <= 1'b0;
      first          <= 1'b0;
    end else if (flush) begin
      state       <= IDLE;
      frame_start <= '0;
      arp_valid   <= 1'b0;
      echo_valid  <= 1'b0;
      first       <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (launch) begin
            offset <= '0;
            state  <= LENGTH;
          end

        LENGTH:
          if (stream_valid) begin
            frame_length <= {frame_length[2:0], stream_data};
            if (stream_last) state <= SCAN_START;
          end

        SCAN_START: begin
          offset     <= '0;
          next_frame <= frame_start + FIFO_POINTER'(2) + FIFO_POINTER'(frame_length);
          state      <= SCAN;
        end

        SCAN:
          if (stream_valid) begin
            offset    <= offset + 11'd1;
            fold_step <= '0;
            if (stream_last) state <= FOLD;
          end

        FOLD: begin
          fold_step <= fold_step + 2'd1;
          if (fold_step == 2'd3) state <= DECIDE;
        end

        DECIDE:
          if (arp_hit) begin
            arp_valid <= 1'b1;
            state     <= ARP;
          end else if (icmp_good) begin
            echo_valid     <= 1'b1;
            payload_length <= echo_bytes;
            state          <= ECHO;
          end else if (udp_good) begin
            payload_length <= request_bytes;
            state          <= DELIVER_START;
          end else begin
            state <= RELEASE;
          end

        ARP:
          if (arp_ready) begin
            arp_valid <= 1'b0;
            state     <= RELEASE;
          end

        ECHO:
          if (echo_ready) begin
            echo_valid <= 1'b0;
            if (payload_length == '0) state <= RELEASE;
            else                      state <= ECHO_DATA;
          end

        ECHO_DATA:
          if (pop && stream_last) state <= RELEASE;

        DELIVER_START:
          if (launch) begin
            first <= 1'b1;
            state <= DELIVER;
          end

        DELIVER:
          if (pop) begin
            first <= 1'b0;
            if (stream_last) state <= RELEASE;
          end

        RELEASE: begin
          frame_start <= next_frame;
          state       <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

  // jobs
  assign arp_mac         = {header[22], header[23], header[24], header[25], header[26], header[27]};
  assign arp_ip          = {header[28], header[29], header[30], header[31]};
  assign echo_mac        = field_source_mac;
  assign echo_ip         = field_source_ip;
  assign echo_identifier = {header[38], header[39]};
  assign echo_sequence   = {header[40], header[41]};
  assign echo_length     = payload_length;
  assign echo_checksum   = ~reply_folded;
  assign echo_data_valid = state == ECHO_DATA && stream_valid;
  assign echo_data       = stream_data;

  // ----------------------------------------------------- request slice

  // Register the payload stream towards the request engine, with a skid
  // word so that the ready signal is a register too. A flush leaves the
  // slice alone: it holds either the tail of a whole datagram, whose source
  // is already queued, or bytes of a cut one, which the engine drops at the
  // next first byte.
  logic       skid_valid;
  logic [9:0] skid_word;
  logic       take;

  assign take        = state == DELIVER && stream_valid && slice_ready;
  assign slice_ready = !skid_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (skid_valid) begin
        in_valid   <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        in_valid <= take;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!in_valid || in_ready) begin
      if (skid_valid) {in_start, in_end, in_data} <= skid_word;
      else            {in_start, in_end, in_data} <= {first, stream_last, stream_data};
    end else if (take) begin
      skid_word <= {first, stream_last, stream_data};
    end

  // ----------------------------------------------------- source queue

  // One entry per datagram handed to the request engine, taken off when
  // its reply frame starts. The engine holds at most three datagrams. An
  // entry is written one clock after the last byte, well before the engine
  // can answer.
  logic [95:0] sources [SOURCES];
  logic [1:0]  source_write;
  logic [1:0]  source_read;
  logic        push;

  always_ff @(posedge clk)
    if (push)
      sources[source_write] <= {field_source_mac, field_source_ip, field_source_port};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      push         <= 1'b0;
      source_write <= '0;
      source_read  <= '0;
      source_count <= '0;
    end else begin
      push <= delivered;
      if (push) source_write <= source_write + 2'd1;
      if (source_pop) source_read <= source_read + 2'd1;
      source_count <= source_count + {2'b00, push} - {2'b00, source_pop};
    end

  assign source_valid = source_count != '0;
  assign {source_mac, source_ip, source_port} = sources[source_read];

endmodule
