// Ethernet frames and host protocol datagrams

#include "ethernet.h"

#include <cstdio>

namespace otfb_tb {

namespace {

void put16(Bytes& b, uint16_t v) {
  b.push_back(static_cast<uint8_t>(v >> 8));
  b.push_back(static_cast<uint8_t>(v));
}

void put32(Bytes& b, uint32_t v) {
  put16(b, static_cast<uint16_t>(v >> 16));
  put16(b, static_cast<uint16_t>(v));
}

uint16_t get16(const Bytes& b, size_t i) { return static_cast<uint16_t>(b[i] << 8 | b[i + 1]); }
uint32_t get32(const Bytes& b, size_t i) { return static_cast<uint32_t>(get16(b, i)) << 16 | get16(b, i + 2); }

template <size_t N>
void put(Bytes& b, const std::array<uint8_t, N>& a) {
  b.insert(b.end(), a.begin(), a.end());
}

uint32_t ones_sum(const Bytes& data, uint32_t total = 0) {
  for (size_t i = 0; i < data.size(); i += 2)
    total += static_cast<uint32_t>(data[i] << 8 | (i + 1 < data.size() ? data[i + 1] : 0));
  return total;
}

uint16_t fold(uint32_t total) {
  while (total >> 16) total = (total & 0xFFFF) + (total >> 16);
  return static_cast<uint16_t>(~total & 0xFFFF);
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
  }
  return ~crc;
}

uint16_t internet_checksum(const Bytes& data) { return fold(ones_sum(data)); }

std::string hex(const Bytes& bytes, size_t limit) {
  std::string text;
  char digits[4];
  for (size_t i = 0; i < bytes.size() && i < limit; i++) {
    std::snprintf(digits, sizeof digits, "%02x", bytes[i]);
    text += digits;
  }
  if (bytes.size() > limit) text += "...";
  return text;
}

// ---------------------------------------------------------------- framing

Bytes ethernet(const Mac& destination, const Mac& source, uint16_t type, const Bytes& payload, bool bad_fcs) {
  Bytes frame;
  put(frame, destination);
  put(frame, source);
  put16(frame, type);
  frame.insert(frame.end(), payload.begin(), payload.end());
  if (frame.size() < 60) frame.resize(60, 0);
  uint32_t fcs = crc32(frame.data(), frame.size()) ^ (bad_fcs ? 1u : 0u);
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return frame;
}

Bytes ipv4(const Ip& source, const Ip& destination, uint8_t protocol, const Bytes& payload, const IpOptions& o) {
  Bytes header;
  header.push_back(static_cast<uint8_t>(0x40 | o.header_words));
  header.push_back(0);
  put16(header, static_cast<uint16_t>(4 * o.header_words + payload.size()));
  put16(header, o.ident);
  put16(header, o.flags);
  header.push_back(o.ttl);
  header.push_back(protocol);
  put16(header, 0);
  put(header, source);
  put(header, destination);
  header.resize(4 * o.header_words, 0);
  uint16_t sum = internet_checksum(header) ^ (o.bad_checksum ? 0x0100 : 0);
  header[10] = static_cast<uint8_t>(sum >> 8);
  header[11] = static_cast<uint8_t>(sum);
  header.insert(header.end(), payload.begin(), payload.end());
  return header;
}

Bytes udp(const Ip& source, const Ip& destination, uint16_t source_port, uint16_t destination_port, const Bytes& payload,
          bool checksum, bool bad_checksum) {
  uint16_t length = static_cast<uint16_t>(8 + payload.size());
  Bytes segment;
  put16(segment, source_port);
  put16(segment, destination_port);
  put16(segment, length);
  put16(segment, 0);
  segment.insert(segment.end(), payload.begin(), payload.end());
  if (checksum) {
    Bytes pseudo;
    put(pseudo, source);
    put(pseudo, destination);
    put16(pseudo, 17);
    put16(pseudo, length);
    uint16_t sum = fold(ones_sum(segment, ones_sum(pseudo)));
    if (sum == 0) sum = 0xFFFF;
    if (bad_checksum) sum ^= 0x0040;
    segment[6] = static_cast<uint8_t>(sum >> 8);
    segment[7] = static_cast<uint8_t>(sum);
  }
  return segment;
}

Bytes icmp_echo(uint8_t type, uint16_t identifier, uint16_t sequence, const Bytes& data, bool bad_checksum) {
  Bytes message{type, 0, 0, 0};
  put16(message, identifier);
  put16(message, sequence);
  message.insert(message.end(), data.begin(), data.end());
  uint16_t sum = internet_checksum(message) ^ (bad_checksum ? 1 : 0);
  message[2] = static_cast<uint8_t>(sum >> 8);
  message[3] = static_cast<uint8_t>(sum);
  return message;
}

Bytes arp(uint16_t operation, const Mac& sender_mac, const Ip& sender_ip, const Mac& target_mac, const Ip& target_ip) {
  Bytes packet;
  put16(packet, 1);
  put16(packet, 0x0800);
  packet.push_back(6);
  packet.push_back(4);
  put16(packet, operation);
  put(packet, sender_mac);
  put(packet, sender_ip);
  put(packet, target_mac);
  put(packet, target_ip);
  return packet;
}

Bytes request_frame(const Bytes& payload, uint16_t port) {
  return ethernet(bridge_mac, host_mac, 0x0800, ipv4(host_ip, bridge_ip, 17, udp(host_ip, bridge_ip, port, request_port, payload)));
}

Bytes reply_frame(const Bytes& payload, uint16_t port) {
  return ethernet(host_mac, bridge_mac, 0x0800, ipv4(bridge_ip, host_ip, 17, udp(bridge_ip, host_ip, request_port, port, payload, false)));
}

Bytes arp_request_frame() {
  const Mac broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
  return ethernet(broadcast, host_mac, 0x0806, arp(1, host_mac, host_ip, Mac{}, bridge_ip));
}

Bytes arp_reply_frame() { return ethernet(host_mac, bridge_mac, 0x0806, arp(2, bridge_mac, bridge_ip, host_mac, host_ip)); }

Bytes echo_request_frame(uint16_t identifier, uint16_t sequence, const Bytes& data) {
  IpOptions options;
  options.ident = 0x1234;
  options.flags = 0;
  options.ttl = 128;
  return ethernet(bridge_mac, host_mac, 0x0800, ipv4(host_ip, bridge_ip, 1, icmp_echo(8, identifier, sequence, data), options));
}

Bytes echo_reply_frame(uint16_t identifier, uint16_t sequence, const Bytes& data) {
  return ethernet(host_mac, bridge_mac, 0x0800, ipv4(bridge_ip, host_ip, 1, icmp_echo(0, identifier, sequence, data)));
}

// ---------------------------------------------------------------- protocol

const char* reply_kind_name(int kind) {
  static const char* names[] = {"executed", "cached", "out of sequence", "resync accepted", "rejected"};
  return kind >= 0 && kind < 5 ? names[kind] : "unknown";
}

const char* status_name(int status) {
  static const char* names[] = {"ok", "in_reset", "not_executed", "bad_address", "refused"};
  return status >= 0 && status < 5 ? names[status] : "unknown";
}

Bytes request_payload(uint8_t flags, uint16_t session, uint32_t sequence, const std::vector<Operation>& operations,
                      uint8_t version) {
  Bytes payload{version, flags};
  put16(payload, session);
  put32(payload, sequence);
  for (const Operation& op : operations) {
    payload.push_back(op.write ? 1 : 0);
    payload.push_back(0);
    put16(payload, op.address);
    put32(payload, op.write ? op.data : 0);
  }
  return payload;
}

std::string decode_reply(const Bytes& p, Reply& r) {
  if (p.size() < 16 || (p.size() - 16) % 8 != 0) return "reply of " + std::to_string(p.size()) + " bytes";
  r.version = p[0];
  r.kind = p[1];
  r.session = get16(p, 2);
  r.sequence = get32(p, 4);
  r.flags = p[8];
  r.bridge_session = get16(p, 10);
  r.last = get32(p, 12);
  r.entries.clear();
  for (size_t i = 16; i < p.size(); i += 8) {
    if (p[i + 1] || p[i + 2] || p[i + 3]) return "reserved entry bytes are not zero";
    r.entries.push_back({p[i], get32(p, i + 4)});
  }
  if (r.version != 1) return "version " + std::to_string(r.version);
  if (r.kind > 4) return "kind " + std::to_string(r.kind);
  if (p[9] != 0 || (r.flags & ~3u)) return "reserved header bits are not zero";
  bool entries_allowed = r.kind == reply_executed || r.kind == reply_cached;
  if (!entries_allowed && !r.entries.empty()) return std::string(reply_kind_name(r.kind)) + " reply with entries";
  return "";
}

}  // namespace otfb_tb
