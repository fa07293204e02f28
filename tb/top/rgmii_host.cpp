// RGMII host of the top-level bench

#include "rgmii_host.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

#include "bench.h"

namespace otfb_tb {

namespace {

constexpr double byte_time = 8e-9;
constexpr int gap_bytes = 12;

std::string text(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* fmt, ...) {
  char buffer[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

uint16_t get16(const Bytes& b, size_t i) { return static_cast<uint16_t>(b[i] << 8 | b[i + 1]); }

}  // namespace

// ---------------------------------------------------------------- receive pins

// Each byte takes four quarter periods: the low nibble and RX_DV go out a
// quarter period ahead of the rising edge, the high nibble and RX_DV xor
// RX_ER a quarter period ahead of the falling edge, as from a PHY with its
// clock delay on.
int64_t RgmiiHost::next(int64_t now, uint32_t& pins) {
  int phase = static_cast<int>(tick_ % 4);
  if (phase == 0) byte_slot(now * ps);
  bool clock = phase == 1 || phase == 2;
  uint8_t nibble = phase < 2 ? (byte_ & 15) : (byte_ >> 4);
  bool control = phase < 2 ? valid_ : (valid_ != error_);
  pins = (clock ? 1u : 0u) | (control ? 2u : 0u) | static_cast<uint32_t>(nibble) << 2;
  tick_++;
  return static_cast<int64_t>(std::llround(tick_ * quarter_));
}

void RgmiiHost::byte_slot(double now) {
  now_ = now;
  if (bench_->gateway.configured()) bench_->gateway.tick(now);

  // retransmit on a time-out
  if (outstanding_.active && now > outstanding_.deadline) {
    if (outstanding_.purpose == Purpose::probe) {
      bench_->fail_now("probe datagram answered", "no reply before the time-out");
      outstanding_.active = false;
      probe_answered_ = false;
    } else if (outstanding_.retransmissions >= 8) {
      bench_->fail_now("host request answered", text("no reply after %d retransmissions", outstanding_.retransmissions));
      outstanding_.active = false;
      complete(false);
    } else {
      outstanding_.retransmissions++;
      retransmissions++;
      transaction_.retransmissions++;
      bench_->note(text("host: no reply to %s %08x, sent again", outstanding_.resync ? "resync" : "request", outstanding_.sequence));
      send_frame(request_frame(outstanding_.payload), -1, "retransmission");
      outstanding_.deadline = now + outstanding_.timeout;
    }
  }

  if (!expected_.empty() && now > expected_.front().deadline) {
    bench_->fail_now(expected_.front().what, "no reply before the time-out");
    expected_.pop_front();
  }

  if (!sending_ && !line_.empty() && idle_bytes_ >= gap_bytes && hold_domain_ < 0) {
    current_ = line_.front();
    line_.pop_front();
    sending_ = true;
    position_ = 0;
  }
  if (sending_) {
    byte_ = current_.wire[position_];
    valid_ = true;
    error_ = current_.error_at >= 0 && position_ == static_cast<size_t>(8 + current_.error_at);
    if (++position_ == current_.wire.size()) {
      sending_ = false;
      idle_bytes_ = 0;
      frames_sent++;
    }
  } else {
    byte_ = 0;
    valid_ = false;
    error_ = false;
    idle_bytes_++;
  }
}

void RgmiiHost::reset_released(int domain) {
  if (domain != hold_domain_) return;
  hold_domain_ = -1;
  idle_bytes_ = gap_bytes;

  // A datagram that went out before the reset is sent again at once.
  if (outstanding_.active && line_.empty()) outstanding_.deadline = now_;
  bench_->note(text("host: %s reset released, next frame starts in the first clock", domain == domain_eth_rx ? "eth_rx" : "eth_tx"));
}

void RgmiiHost::send_frame(const Bytes& frame, int error_at, const std::string& label) {
  LineFrame f{Bytes(7, 0x55), error_at, label};
  f.wire.push_back(0xD5);
  f.wire.insert(f.wire.end(), frame.begin(), frame.end());
  line_.push_back(f);
}

void RgmiiHost::send_wire(const Bytes& wire, const std::string& label) { line_.push_back({wire, -1, label}); }

void RgmiiHost::expect_frame(const Bytes& frame, const std::string& what, double deadline) {
  expected_.push_back({frame, what, deadline, now_});
}

// ---------------------------------------------------------------- transmit pins

void RgmiiHost::wire_byte(int64_t now, bool enable, bool error, uint8_t data) {
  double t = now * ps;
  if (enable) {
    if (!in_frame_) {
      in_frame_ = true;
      frame_error_ = false;
      frame_.clear();
      frame_start_ = t;
      if (previous_end_ >= 0.0) {
        int idle = static_cast<int>(std::lround((t - previous_end_) / byte_time)) - 1;
        if (idle < gap_bytes) bench_->fail_now("transmit gap of 12 bytes", text("%d idle bytes before a frame", idle));
      }
    }
    frame_.push_back(data);
    frame_error_ = frame_error_ || error;
    last_byte_ = t;
    return;
  }
  if (!in_frame_) return;
  in_frame_ = false;
  previous_end_ = last_byte_;

  static const uint8_t preamble[8] = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
  bool framed = frame_.size() >= 8 + 64;
  for (int i = 0; framed && i < 8; i++) framed = frame_[i] == preamble[i];
  Bytes body(frame_.begin() + (frame_.size() >= 8 ? 8 : frame_.size()), frame_.end());
  bool fcs_good = body.size() >= 4 && crc32(body.data(), body.size() - 4) ==
                                           (body[body.size() - 4] | body[body.size() - 3] << 8 | body[body.size() - 2] << 16 |
                                            static_cast<uint32_t>(body[body.size() - 1]) << 24);
  if (frame_error_ || !framed || !fcs_good) {
    bad_frames++;
    bool allowed = t <= bad_allowed_until_ && framed;
    std::string detail = text("%zu bytes, %s", frame_.size(), frame_error_ ? "TX_ER set" : !framed ? "no preamble or too short" : "bad FCS");
    if (allowed)
      bench_->note("host: bad frame on the wire after the eth_tx reset, " + detail);
    else
      bench_->fail_now("transmitted frame is good", detail + " " + hex(frame_));
    return;
  }
  frames_received++;
  receive_frame(body, frame_start_);
}

void RgmiiHost::receive_frame(const Bytes& frame, double start) {
  bool ip = frame.size() >= 42 && get16(frame, 12) == 0x0800;
  if (ip && frame[23] == 17) {
    size_t length = get16(frame, 38);
    if (length < 8 || 42 + length - 8 > frame.size() - 4) {
      format_error("UDP length " + std::to_string(length) + " in " + hex(frame));
      return;
    }
    Bytes payload(frame.begin() + 42, frame.begin() + 42 + static_cast<long>(length) - 8);
    uint16_t port = get16(frame, 36);
    bool gateway = bench_->gateway.owns(port);
    Bytes expected = reply_frame(payload, gateway ? port : host_port);
    const char* plant = std::getenv("OTFB_TB_PLANT");
    if (plant && std::string(plant) == "reply_frame") expected[30] ^= 1;
    if (expected != frame) {
      format_error("reply frame " + hex(frame, 64) + ", expected " + hex(expected, 64));
      return;
    }
    if (gateway) {
      bench_->gateway.reply(port, payload, now_);
      return;
    }
    replies++;
    receive_reply(payload);
    return;
  }

  // ARP and echo replies, in the order they were asked for
  if (expected_.empty()) {
    bench_->fail_now("no unexpected frame", hex(frame));
    return;
  }
  Expected e = expected_.front();
  expected_.pop_front();
  bool same = e.frame == frame;
  bench_->check(same, e.what, same ? text("%zu bytes, began %.3f us after the request", frame.size(), (start - e.sent) * 1e6)
                                   : "got " + hex(frame, 64) + ", expected " + hex(e.frame, 64));
  if (same && get16(frame, 12) == 0x0806) arp_replies++;
  if (same && get16(frame, 12) == 0x0800) echo_replies++;
}

void RgmiiHost::format_error(const std::string& what) {
  if (format_errors++ < 5) bench_->fail_now("reply frame well formed", what);
}

// ---------------------------------------------------------------- protocol

void RgmiiHost::send_datagram(Purpose purpose, const Bytes& payload, uint16_t session, uint32_t sequence, bool resync,
                              double timeout) {
  outstanding_ = Outstanding{};
  outstanding_.active = true;
  outstanding_.purpose = purpose;
  outstanding_.payload = payload;
  outstanding_.session = session;
  outstanding_.sequence = sequence;
  outstanding_.resync = resync;
  outstanding_.sent = now_;
  outstanding_.timeout = timeout;
  // The deadline counts from the end of the frames queued ahead of this one.
  double queued = 0.0;
  for (const LineFrame& f : line_) queued += (f.wire.size() + gap_bytes) * byte_time;
  outstanding_.deadline = now_ + queued + timeout;
  last_datagram_ = payload;
  send_frame(request_frame(payload), -1, resync ? "resync" : "request");
}

void RgmiiHost::submit(const std::vector<Operation>& operations) {
  last_probe_.active = false;
  transaction_ = Transaction{};
  transaction_.operations = operations;
  transaction_.submitted = now_;
  pending_ = true;
  if (!synchronized_) {
    transaction_.resyncs++;
    resync_number_ += 0x100;
    send_datagram(Purpose::resync, request_payload(flag_resync, 0, resync_number_, {}), 0, resync_number_, true, 12e-6);
  } else {
    send_request();
  }
}

void RgmiiHost::send_request() {
  uint32_t number = last_ + 1;
  double timeout = 10e-6 + 0.4e-6 * static_cast<double>(transaction_.operations.size());
  send_datagram(Purpose::request, request_payload(0, session_, number, transaction_.operations), session_, number, false, timeout);
}

void RgmiiHost::probe(const Bytes& payload, double timeout, int copies) {
  probe_answered_ = false;
  last_probe_.active = false;
  // a header cut short is echoed as if its missing bytes were zero
  Bytes header(payload);
  header.resize(std::max<size_t>(header.size(), 8), 0);
  uint16_t session = get16(header, 2);
  uint32_t sequence = static_cast<uint32_t>(get16(header, 4)) << 16 | get16(header, 6);
  bool resync = header[1] & flag_resync;
  send_datagram(Purpose::probe, payload, session, sequence, resync, timeout);
  for (int k = 1; k < copies; k++) send_frame(request_frame(payload), -1, "copy");
  // a probe is never retransmitted
  outstanding_.retransmissions = 1 << 20;
}

void RgmiiHost::complete(bool ok) {
  transaction_.done = true;
  transaction_.ok = ok;
  transaction_.answered = now_;
  pending_ = false;
  worst_round_trip = std::max(worst_round_trip, now_ - transaction_.submitted);
}

void RgmiiHost::receive_reply(const Bytes& payload) {
  Reply r;
  std::string problem = decode_reply(payload, r);
  if (!problem.empty()) {
    format_error(problem + " in " + hex(payload));
    return;
  }
  bool echo = outstanding_.active && r.session == outstanding_.session && r.sequence == outstanding_.sequence &&
              ((r.flags & flag_resync) != 0) == outstanding_.resync;
  bool copy = last_probe_.active && r.session == last_probe_.session && r.sequence == last_probe_.sequence &&
              ((r.flags & flag_resync) != 0) == last_probe_.resync;
  if (!echo && copy) {
    probe_copies_.push_back(r);
    return;
  }
  if (!echo) {
    stale_replies++;
    bench_->note(text("host: stale %s reply to %04x/%08x discarded", reply_kind_name(r.kind), r.session, r.sequence));
    return;
  }
  Outstanding o = outstanding_;
  outstanding_.active = false;
  bool synced = r.flags & flag_synchronized;

  if (o.purpose == Purpose::probe) {
    last_probe_ = o;
    probe_copies_.clear();
    probe_reply_ = r;
    probe_answered_ = true;
    return;
  }

  if (o.purpose == Purpose::resync) {
    if (r.kind == reply_resync_accepted && synced && r.last == o.sequence) {
      session_ = r.bridge_session;
      last_ = r.last;
      synchronized_ = true;
      bench_->note(text("host: resync %08x accepted in session %04x", o.sequence, session_));
    } else if (r.kind == reply_out_of_sequence && synced) {
      session_ = r.bridge_session;
      last_ = r.last;
      synchronized_ = true;
      bench_->note(text("host: resync answered out of sequence, taking session %04x at %08x", session_, last_));
    } else {
      bench_->fail_now("resync accepted", text("%s reply, flags %02x", reply_kind_name(r.kind), r.flags));
      complete(false);
      return;
    }
    send_request();
    return;
  }

  // the outstanding request
  if (r.kind == reply_executed || r.kind == reply_cached) {
    bool ok = synced && r.bridge_session == session_ && r.last == o.sequence &&
              r.entries.size() == transaction_.operations.size();
    if (!ok)
      format_error(text("%s reply: flags %02x, session %04x of %04x, last %08x for %08x, %zu entries for %zu operations",
                        reply_kind_name(r.kind), r.flags, r.bridge_session, session_, r.last, o.sequence, r.entries.size(),
                        transaction_.operations.size()));
    if (r.kind == reply_cached) bench_->note(text("host: request %08x answered from the cache", o.sequence));
    last_ = o.sequence;
    transaction_.reply = r;
    complete(ok);
    return;
  }
  if (r.kind == reply_out_of_sequence && !synced) {
    bench_->note(text("host: bridge unsynchronized in session %04x, resync and build the request again", r.bridge_session));
    synchronized_ = false;
    transaction_.resyncs++;
    resync_number_ += 0x100;
    send_datagram(Purpose::resync, request_payload(flag_resync, 0, resync_number_, {}), 0, resync_number_, true, 12e-6);
    return;
  }
  if (r.kind == reply_out_of_sequence && r.bridge_session != session_) {
    bench_->note(text("host: bridge now in session %04x at %08x, request built again", r.bridge_session, r.last));
    session_ = r.bridge_session;
    last_ = r.last;
    send_request();
    return;
  }
  bench_->fail_now("host request executed", text("%s reply, flags %02x, session %04x, last %08x", reply_kind_name(r.kind), r.flags,
                                                  r.bridge_session, r.last));
  transaction_.reply = r;
  complete(false);
}

void RgmiiHost::finish() {
  for (const Expected& e : expected_) bench_->fail_now(e.what, "no reply before the end of the run");
  bench_->check(format_errors == 0, "reply frames well formed",
                text("%llu frames sent, %llu received, %llu request replies, %llu stale, %llu ARP, %llu echo, %llu bad, "
                     "%llu retransmissions, longest transaction %.2f us",
                     (unsigned long long)frames_sent, (unsigned long long)frames_received, (unsigned long long)replies,
                     (unsigned long long)stale_replies, (unsigned long long)arp_replies, (unsigned long long)echo_replies,
                     (unsigned long long)bad_frames, (unsigned long long)retransmissions, worst_round_trip * 1e6));
}

}  // namespace otfb_tb
