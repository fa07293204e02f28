// Ethernet frames and host protocol datagrams

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace otfb_tb {

using Bytes = std::vector<uint8_t>;
using Mac = std::array<uint8_t, 6>;
using Ip = std::array<uint8_t, 4>;

// addresses of the bridge as otfb_top sets them, and of the bench's host
constexpr Mac bridge_mac{{0x02, 0x4F, 0x54, 0x46, 0x42, 0x01}};
constexpr Ip bridge_ip{{192, 168, 10, 10}};
constexpr uint16_t request_port = 20308;
constexpr Mac host_mac{{0x0A, 0x1B, 0x2C, 0x3D, 0x4E, 0x5F}};
constexpr Ip host_ip{{192, 168, 10, 1}};
constexpr uint16_t host_port = 50123;

uint32_t crc32(const uint8_t* data, size_t length);
uint16_t internet_checksum(const Bytes& data);
std::string hex(const Bytes& bytes, size_t limit = 80);

// framing, each builder returns its header followed by the payload
struct IpOptions {
  uint16_t ident = 0;
  uint16_t flags = 0x4000;
  uint8_t ttl = 64;
  bool bad_checksum = false;
  int header_words = 5;
};
Bytes ethernet(const Mac& destination, const Mac& source, uint16_t type, const Bytes& payload, bool bad_fcs = false);
Bytes ipv4(const Ip& source, const Ip& destination, uint8_t protocol, const Bytes& payload, const IpOptions& options = {});
Bytes udp(const Ip& source, const Ip& destination, uint16_t source_port, uint16_t destination_port, const Bytes& payload,
          bool checksum = true, bool bad_checksum = false);
Bytes icmp_echo(uint8_t type, uint16_t identifier, uint16_t sequence, const Bytes& data, bool bad_checksum = false);
Bytes arp(uint16_t operation, const Mac& sender_mac, const Ip& sender_ip, const Mac& target_mac, const Ip& target_ip);

// whole frames between the host and the bridge, FCS included
Bytes request_frame(const Bytes& payload, uint16_t port = host_port);
Bytes reply_frame(const Bytes& payload, uint16_t port = host_port);
Bytes arp_request_frame();
Bytes arp_reply_frame();
Bytes echo_request_frame(uint16_t identifier, uint16_t sequence, const Bytes& data);
Bytes echo_reply_frame(uint16_t identifier, uint16_t sequence, const Bytes& data);

// host protocol
struct Operation {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
};

enum ReplyKind { reply_executed = 0, reply_cached, reply_out_of_sequence, reply_resync_accepted, reply_rejected };
const char* reply_kind_name(int kind);
const char* status_name(int status);

constexpr uint8_t flag_resync = 0x01;
constexpr uint8_t flag_synchronized = 0x02;

Bytes request_payload(uint8_t flags, uint16_t session, uint32_t sequence, const std::vector<Operation>& operations,
                      uint8_t version = 1);

struct Entry {
  int status = 0;
  uint32_t data = 0;
};

struct Reply {
  int version = 0;
  int kind = 0;
  uint16_t session = 0;
  uint32_t sequence = 0;
  uint8_t flags = 0;
  uint16_t bridge_session = 0;
  uint32_t last = 0;
  std::vector<Entry> entries;
};

// Decodes a reply payload, or returns the reason it is malformed
std::string decode_reply(const Bytes& payload, Reply& reply);

}  // namespace otfb_tb
