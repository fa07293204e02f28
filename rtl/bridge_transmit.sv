// RGMII frame transmitter

module bridge_transmit
  import bridge_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4F_54_46_42_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0A8_0A0A
) (
  input  logic        clk,
  input  logic        rst,

  // ARP reply job
  input  logic        arp_valid,
  output logic        arp_ready,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // echo reply job and its data
  input  logic        echo_valid,
  output logic        echo_ready,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  input  logic [15:0] echo_identifier,
  input  logic [15:0] echo_sequence,
  input  logic [10:0] echo_length,
  input  logic [15:0] echo_checksum,
  input  logic        echo_data_valid,
  input  logic [7:0]  echo_data,
  output logic        echo_data_ready,

  // reply payloads and their destinations
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [7:0]  out_data,
  input  logic        out_start,
  input  logic        out_end,
  input  logic [9:0]  out_length,
  input  logic        source_valid,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,
  output logic        source_pop,

  // RGMII transmit registers, rising edge in the low nibble
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall
);

  localparam int PREAMBLE_BYTES = 8;
  localparam int LEAD_BYTES     = PREAMBLE_BYTES + HEADER_BYTES;
  localparam int GAP_BYTES      = 12;

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;

  // IPv4 header words common to every frame (version and header length,
  // DF, source address, TTL 64 without the protocol)
  localparam logic [18:0] IP_FIXED = 19'h4500 + 19'h4000 + 19'(IP_ADDRESS[31:16])
                                     + 19'(IP_ADDRESS[15:0]) + 19'h4000;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DRAIN   = 3'd1,
    SETUP   = 3'd2,
    HEADER  = 3'd3,
    PAYLOAD = 3'd4,
    PAD     = 3'd5,
    FCS     = 3'd6,
    GAP     = 3'd7
  } state_t;

  typedef enum logic [1:0] {
    KIND_ARP  = 2'd0,
    KIND_ECHO = 2'd1,
    KIND_UDP  = 2'd2
  } kind_t;

  state_t state;
  kind_t  kind;

  // ------------------------------------------------------------- jobs

  // Choose the job in one clock and take it in the next, so that the handshakes
  // and the loads of the frame fields start at flops. A job source holds its
  // valid until it is taken, and the reply stream waits for out_ready.
  logic  take_udp;
  logic  taking;
  kind_t choice;

  assign arp_ready  = taking && choice == KIND_ARP;
  assign echo_ready = taking && choice == KIND_ECHO;
  assign take_udp   = taking && choice == KIND_UDP;
  assign source_pop = take_udp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taking <= 1'b0;
      choice <= KIND_ARP;
    end else begin
      taking <= 1'b0;
      if (state == IDLE && !taking) begin
        taking <= arp_valid || echo_valid || (out_valid && out_start && source_valid);
        if (arp_valid)       choice <= KIND_ARP;
        else if (echo_valid) choice <= KIND_ECHO;
        else                 choice <= KIND_UDP;
      end
    end

  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [63:0] transport;
  logic [10:0] length;
  logic [7:0]  protocol;

  always_ff @(posedge clk)
    if (arp_ready) begin
      destination_mac <= arp_mac;
      destination_ip  <= arp_ip;
      length          <= '0;
    end else if (echo_ready) begin
      destination_mac <= echo_mac;
      destination_ip  <= echo_ip;
      transport       <= {16'h0000, echo_checksum, echo_identifier, echo_sequence};
      length          <= echo_length;
      protocol        <= PROTOCOL_ICMP;
    end else if (take_udp) begin
      destination_mac <= source_mac;
      destination_ip  <= source_ip;
      transport       <= {REQUEST_PORT, source_port, 16'(out_length) + 16'd8, 16'h0000};
      length          <= 11'(out_length);
      protocol        <= PROTOCOL_UDP;
    end

  // -------------------------------------------------------- frame lead

  logic [11:0]                   checksum_length;
  logic [16:0]                   checksum_address;
  logic [18:0]                   checksum_sum;
  logic [15:0]                   total_length;
  logic [HEADER_BYTES*8-1:0]     lead;
  logic [HEADER_BYTES*8-1:0]     lead_ip;
  logic [HEADER_BYTES*8-1:0]     lead_arp;
  logic [15:0]                   ip_checksum;
  logic [5:0]                    lead_count;
  logic [7:0]                    lead_byte;

  assign total_length = 16'(length) + 16'd28;

  assign lead_ip  = {destination_mac, MAC_ADDRESS, ETHERTYPE_IPV4,
                     8'h45, 8'h00, total_length, 16'h0000, 16'h4000, 8'd64, protocol,
                     ip_checksum, IP_ADDRESS, destination_ip, transport};
  assign lead_arp = {destination_mac, MAC_ADDRESS, ETHERTYPE_ARP,
                     16'h0001, ETHERTYPE_IPV4, 8'd6, 8'd4, 16'h0002,
                     MAC_ADDRESS, IP_ADDRESS, destination_mac, destination_ip};

  // The checksum settles three clocks after a job is taken, and the
  // header is loaded in the last clock of the preamble, long after.
  always_ff @(posedge clk) begin
    checksum_length  <= {1'b0, length} + 12'(protocol);
    checksum_address <= 17'(destination_ip[31:16]) + 17'(destination_ip[15:0]);
    checksum_sum     <= IP_FIXED + 19'd28 + 19'(checksum_length) + 19'(checksum_address);
    ip_checksum      <= ~fold(26'(checksum_sum));
    if (state == HEADER && lead_count == 6'(PREAMBLE_BYTES - 1))
      lead <= kind == KIND_ARP ? lead_arp : lead_ip;
    else if (state == HEADER)
      lead <= {lead[HEADER_BYTES*8-9:0], 8'h00};
  end

  // preamble, then the header
  always_comb
    if (lead_count < 6'(PREAMBLE_BYTES))
      lead_byte = lead_count == 6'(PREAMBLE_BYTES - 1) ? SFD : PREAMBLE;
    else
      lead_byte = lead[HEADER_BYTES*8-1 -: 8];

  // ----------------------------------------------------------- sequence

  logic [10:0] remaining;
  logic [10:0] body_count;
  logic [1:0]  fcs_count;
  logic [3:0]  gap_count;
  logic        poisoned;
  logic        source_ok;
  logic        body_done;

  assign source_ok = kind == KIND_UDP ? out_valid : echo_data_valid;
  assign body_done = body_count + 11'd1 >= 11'(MIN_FRAME);

  // The pull signals are registers of their own, because they fan out into
  // the parser and the request engine.
  logic pull_echo;
  logic pull_udp;
  logic draining;

  assign echo_data_ready = pull_echo;
  assign out_ready       = pull_udp || draining;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      kind       <= KIND_ARP;
      lead_count <= '0;
      remaining  <= '0;
      body_count <= '0;
      fcs_count  <= '0;
      gap_count  <= '0;
      poisoned   <= 1'b0;
      pull_echo  <= 1'b0;
      pull_udp   <= 1'b0;
      draining   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          poisoned <= 1'b0;
          if (arp_ready) begin
            kind  <= KIND_ARP;
            state <= SETUP;
          end else if (echo_ready) begin
            kind  <= KIND_ECHO;
            state <= SETUP;
          end else if (take_udp) begin
            kind  <= KIND_UDP;
            state <= SETUP;
          end else if (out_valid && !taking && !arp_valid && !echo_valid && !(out_start && source_valid)) begin
            state    <= DRAIN;
            draining <= 1'b1;
          end
        end

        // Drop reply bytes that have no frame, up to the end of the reply.
        DRAIN:
          if (out_valid && out_end) begin
            state    <= IDLE;
            draining <= 1'b0;
          end

        SETUP: begin
          lead_count <= '0;
          body_count <= '0;
          remaining  <= length;
          state      <= HEADER;
        end

        HEADER: begin
          lead_count <= lead_count + 6'd1;
          if (lead_count >= 6'(PREAMBLE_BYTES)) body_count <= body_count + 11'd1;
          if (lead_count == 6'(LEAD_BYTES - 1)) begin
            pull_echo <= remaining != '0 && kind == KIND_ECHO;
            pull_udp  <= remaining != '0 && kind == KIND_UDP;
            if (remaining != '0) state <= PAYLOAD;
            else if (body_done)  state <= FCS;
            else                 state <= PAD;
          end
        end

        PAYLOAD: begin
          body_count <= body_count + 11'd1;
          remaining  <= remaining - 11'd1;
          if (!source_ok || (kind == KIND_UDP && out_end != (remaining == 11'd1)))
            poisoned <= 1'b1;
          if (remaining == 11'd1) begin
            pull_echo <= 1'b0;
            pull_udp  <= 1'b0;
            if (body_done) state <= FCS;
            else           state <= PAD;
          end
        end

        PAD: begin
          body_count <= body_count + 11'd1;
          if (body_done) state <= FCS;
        end

        FCS: begin
          fcs_count <= fcs_count + 2'd1;
          gap_count <= '0;
          if (fcs_count == 2'd3) state <= GAP;
        end

        default: begin
          gap_count <= gap_count + 4'd1;
          if (gap_count == 4'(GAP_BYTES - 1)) state <= IDLE;
        end
      endcase
    end

  // ------------------------------------------------------ byte stages

  // Stage A forms each byte and feeds the CRC. Stage B is the output
  // register, where the FCS replaces its four placeholder bytes.
  logic        a_enable;
  logic        a_body;
  logic        a_fcs;
  logic        a_error;
  logic        a_start;
  logic [1:0]  a_slot;
  logic [7:0]  a_byte;
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_enable <= 1'b0;
      a_body   <= 1'b0;
      a_fcs    <= 1'b0;
      a_error  <= 1'b0;
      a_start  <= 1'b0;
      a_slot   <= '0;
    end else begin
      a_enable <= state == HEADER || state == PAYLOAD || state == PAD || state == FCS;
      a_body   <= (state == HEADER && lead_count >= 6'(PREAMBLE_BYTES)) || state == PAYLOAD
                  || state == PAD;
      a_fcs    <= state == FCS;
      a_slot   <= fcs_count;
      a_start  <= state == HEADER && lead_count == '0;
      a_error  <= (state == PAYLOAD && !source_ok) || (state == FCS && poisoned);
    end

  always_ff @(posedge clk)
    case (state)
      HEADER:  a_byte <= lead_byte;
      PAYLOAD: a_byte <= !source_ok ? 8'h00 : kind == KIND_UDP ? out_data : echo_data;
      default: a_byte <= 8'h00;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)
      crc <= '1;
    else if (a_start)
      crc <= '1;
    else if (a_body)
      crc <= crc_update(crc, a_byte);

  // A frame that ran short of data leaves with the FCS not inverted, so
  // that no receiver can take it as good.
  logic [31:0] fcs;
  logic [7:0]  b_byte;

  assign fcs    = poisoned ? crc : ~crc;
  assign b_byte = a_fcs ? fcs[8*a_slot +: 8] : a_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_data_rise <= '0;
      tx_data_fall <= '0;
      tx_ctl_rise  <= 1'b0;
      tx_ctl_fall  <= 1'b0;
    end else begin
      tx_data_rise <= a_enable ? b_byte[3:0] : 4'h0;
      tx_data_fall <= a_enable ? b_byte[7:4] : 4'h0;
      tx_ctl_rise  <= a_enable;
      tx_ctl_fall  <= a_enable ^ a_error;
    end

endmodule
