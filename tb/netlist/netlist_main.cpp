// Netlist smoke test host and stimulus

#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_netlist.h"
#include "Vtb_netlist__Dpi.h"
#include "sources.h"
#include "svdpi.h"
#include "verilated.h"

using namespace otfb_tb;

namespace {

using Bytes = std::vector<uint8_t>;

constexpr double microsecond = 1e-6;
constexpr int PINS = 74;

// host and board addresses of the Ethernet section
const uint8_t bridge_mac[6] = {0x02, 0x4F, 0x54, 0x46, 0x42, 0x01};
const uint8_t host_mac[6] = {0x0A, 0x1B, 0x2C, 0x3D, 0x4E, 0x5F};
const uint8_t bridge_ip[4] = {192, 168, 10, 10};
const uint8_t host_ip[4] = {192, 168, 10, 1};
constexpr uint16_t request_port = 20308;
constexpr uint16_t host_port = 50123;

// registers
constexpr uint16_t release_register = 0x0001;
constexpr uint16_t harmonic_register = 0x1000;
constexpr uint16_t external_delay_register = 0x1001;
constexpr uint16_t tag_offset_register = 0x1002;
constexpr uint16_t harmonic_next_register = 0x1003;
constexpr uint16_t harmonic_status_register = 0x1005;
constexpr uint16_t snapshot_control_register = 0x1007;
constexpr uint16_t snapshot_state_register = 0x1008;
constexpr uint16_t frequency_register = 0x1015;
constexpr uint16_t tag_status_register = 0x1016;
constexpr uint16_t channel_base = 0x1100;
constexpr uint16_t guard_status_register = 0x2000;
constexpr uint16_t fault_present_register = 0x2001;
constexpr uint16_t trip_count_register = 0x2003;
constexpr uint16_t trip_clear_register = 0x2004;
constexpr uint16_t capture_channel_register = 0x8004;
constexpr uint16_t snapshot_record = 0xC000;
constexpr uint16_t snapshot_window = 0xC800;

// fault bits
constexpr uint32_t link_fault = 1u << 3;

// snapshot commands and states
constexpr uint32_t snapshot_arm = 1;
constexpr uint32_t snapshot_resume = 3;
constexpr uint32_t snapshot_turns = 1;
constexpr uint32_t snapshot_frozen = 3;

// run settings
constexpr int harmonic = 50;
constexpr double revolution_frequency = 175e3;
constexpr uint32_t tag_offset = 120;
constexpr double turns_after_lock = 7.0;
constexpr double link_stop = 10 * microsecond;
constexpr double deadline = 700 * microsecond;

const char* pin_name(int bit) {
  static char text[32];
  // bit 73 is rf_off, then the DAC buses, clocks, selects and the Ethernet pins
  int index = PINS - 1 - bit;
  if (index == 0) return "rf_off";
  if (index <= 56) {
    std::snprintf(text, sizeof text, "dac_%c_data[%d]", 'a' + (index - 1) / 14, 13 - (index - 1) % 14);
    return text;
  }
  if (index <= 60) {
    std::snprintf(text, sizeof text, "dac_%c_clk", 'a' + index - 57);
    return text;
  }
  if (index <= 64) {
    std::snprintf(text, sizeof text, "dac_%c_select", 'a' + index - 61);
    return text;
  }
  static const char* rest[] = {"rgmii_txc", "rgmii_tx_ctl", "rgmii_txd[3]", "rgmii_txd[2]", "rgmii_txd[1]",
                               "rgmii_txd[0]", "mdc", "phy_reset_n", "mdio"};
  return rest[index - 65];
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

uint32_t crc32(const Bytes& bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
  }
  return ~crc;
}

uint16_t checksum(const Bytes& bytes, size_t start, size_t length, uint32_t total = 0) {
  for (size_t i = 0; i < length; i += 2) {
    uint32_t high = bytes[start + i];
    uint32_t low = i + 1 < length ? bytes[start + i + 1] : 0;
    total += (high << 8) | low;
  }
  while (total >> 16) total = (total & 0xFFFF) + (total >> 16);
  return static_cast<uint16_t>(~total & 0xFFFF);
}

void put16(Bytes& b, uint16_t v) {
  b.push_back(static_cast<uint8_t>(v >> 8));
  b.push_back(static_cast<uint8_t>(v));
}

void put32(Bytes& b, uint32_t v) {
  put16(b, static_cast<uint16_t>(v >> 16));
  put16(b, static_cast<uint16_t>(v));
}

uint32_t get32(const Bytes& b, size_t at) {
  return uint32_t(b[at]) << 24 | uint32_t(b[at + 1]) << 16 | uint32_t(b[at + 2]) << 8 | b[at + 3];
}

uint16_t get16(const Bytes& b, size_t at) { return static_cast<uint16_t>(b[at] << 8 | b[at + 1]); }

struct Operation {
  bool write;
  uint16_t address;
  uint32_t data;
};

struct Entry {
  int status;
  uint32_t data;
};

struct Reply {
  int kind = -1;
  uint16_t session = 0;
  uint32_t sequence = 0;
  int flags = 0;
  uint16_t bridge_session = 0;
  uint32_t last = 0;
  std::vector<Entry> entries;
};

// Request datagram as the host protocol lays it out, in an Ethernet frame
// with preamble and FCS
Bytes request_frame(bool resync, uint16_t session, uint32_t sequence, const std::vector<Operation>& operations) {
  Bytes payload;
  payload.push_back(1);
  payload.push_back(resync ? 1 : 0);
  put16(payload, session);
  put32(payload, sequence);
  for (const Operation& o : operations) {
    payload.push_back(o.write ? 1 : 0);
    payload.push_back(0);
    put16(payload, o.address);
    put32(payload, o.data);
  }

  Bytes frame(bridge_mac, bridge_mac + 6);
  frame.insert(frame.end(), host_mac, host_mac + 6);
  put16(frame, 0x0800);

  // IPv4 header
  size_t ip = frame.size();
  uint16_t udp_length = static_cast<uint16_t>(8 + payload.size());
  frame.push_back(0x45);
  frame.push_back(0);
  put16(frame, static_cast<uint16_t>(20 + udp_length));
  put16(frame, 0);
  put16(frame, 0x4000);
  frame.push_back(64);
  frame.push_back(17);
  put16(frame, 0);
  frame.insert(frame.end(), host_ip, host_ip + 4);
  frame.insert(frame.end(), bridge_ip, bridge_ip + 4);
  uint16_t header_sum = checksum(frame, ip, 20);
  frame[ip + 10] = static_cast<uint8_t>(header_sum >> 8);
  frame[ip + 11] = static_cast<uint8_t>(header_sum);

  // UDP header and payload with the pseudo-header checksum
  size_t udp = frame.size();
  put16(frame, host_port);
  put16(frame, request_port);
  put16(frame, udp_length);
  put16(frame, 0);
  frame.insert(frame.end(), payload.begin(), payload.end());
  uint32_t pseudo = 0;
  for (int i = 0; i < 4; i += 2) pseudo += (host_ip[i] << 8 | host_ip[i + 1]) + (bridge_ip[i] << 8 | bridge_ip[i + 1]);
  pseudo += 17 + udp_length;
  uint16_t udp_sum = checksum(frame, udp, udp_length, pseudo);
  if (udp_sum == 0) udp_sum = 0xFFFF;
  frame[udp + 6] = static_cast<uint8_t>(udp_sum >> 8);
  frame[udp + 7] = static_cast<uint8_t>(udp_sum);

  // pad, FCS and preamble
  while (frame.size() < 60) frame.push_back(0);
  uint32_t fcs = crc32(frame, frame.size());
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  Bytes line(7, 0x55);
  line.push_back(0xD5);
  line.insert(line.end(), frame.begin(), frame.end());
  return line;
}

class Host {
 public:
  Host()
      : revolution(revolution_frequency),
        timeline(0.0, 0.0),
        reference(&timeline),
        adc(&timeline, &probes, 6.1e-9 / ps),
        link(&revolution, 20.0, 1e-6),
        tag(&revolution, 0.3, 50e-9) {
    for (int c = 0; c < 8; c++) probes[c] = Probe(&revolution, harmonic, multitone(0.7 * c));
    plant_ = std::getenv("NETLIST_PLANT") ? std::getenv("NETLIST_PLANT") : "";
    if (!plant_.empty()) note("planted fault '" + plant_ + "' is active");
  }

  int64_t source_first(int source) {
    switch (source) {
      case 0: return reference.first();
      case 1: return adc.first();
      case 2: return link.first();
      default: return tag.first();
    }
  }

  int64_t source_next(int source, int64_t now, uint32_t& pins) {
    switch (source) {
      case 0: return reference.next(now, pins);
      case 1: {
        int64_t next = adc.next(now, pins);
        while (adc.sent.size() > 16) adc.sent.pop_front();
        return next;
      }
      case 2: {
        int64_t next = link.next(now, pins);
        while (link.sent.size() > 16) link.sent.pop_front();
        return next;
      }
      default: return tag.next(now, pins);
    }
  }

  // one receive byte per 125 MHz clock
  void receive(int64_t now, bool& valid, bool& error, uint8_t& data) {
    now_ = now * ps;
    valid = false;
    error = false;
    data = 0;
    if (gap_ > 0) {
      gap_--;
      return;
    }
    if (line_.empty() && !outgoing_.empty()) {
      line_ = outgoing_.front();
      outgoing_.pop_front();
      position_ = 0;
    }
    if (!line_.empty()) {
      valid = true;
      data = line_[position_++];
      if (position_ == line_.size()) {
        line_.clear();
        gap_ = 12;
      }
    }
  }

  // transmit pins of the source at each edge of its forwarded clock
  void transmit(bool rising, bool control, uint8_t nibble) {
    if (rising) {
      enable_ = control;
      low_ = nibble;
      return;
    }
    if (enable_) {
      frame_.push_back(static_cast<uint8_t>(low_ | nibble << 4));
      in_frame_ = true;
    } else if (in_frame_) {
      in_frame_ = false;
      take_frame();
      frame_.clear();
    }
  }

  void pins(int64_t now, const svBitVecVal* source, const svBitVecVal* netlist, bool equal) {
    now_ = now * ps;
    compared_++;
    bool planted = plant_ == "pin" && armed_ && !plant_done_ && now_ > lock_time_ + 2 * microsecond;
    if (planted) {
      plant_done_ = true;
      note("planted fault: one comparison of the pins is made against a flipped bit");
      equal = false;
    }
    if (!equal) {
      mismatches_++;
      if (mismatches_ <= 8) {
        std::string names = planted ? " planted" : "";
        for (int bit = 0; bit < PINS; bit++) {
          bool a = (source[bit / 32] >> (bit % 32)) & 1;
          bool b = (netlist[bit / 32] >> (bit % 32)) & 1;
          if (a != b) names += format(" %s=%d/%d", pin_name(bit), a, b);
        }
        note("pins differ (source/netlist):" + names);
      }
    }

    // watch the source's pins for signal and RF-off
    rf_off_ = (source[(PINS - 1) / 32] >> ((PINS - 1) % 32)) & 1;
    if (armed_) {
      for (int bus = 0; bus < 4; bus++) {
        int low = (3 - bus) * 14 + 17;
        uint32_t code = 0;
        for (int i = 0; i < 14; i++) code |= ((source[(low + i) / 32] >> ((low + i) % 32)) & 1u) << i;
        if (code != 0x2000) active_[bus]++;
        if (code < minimum_[bus]) minimum_[bus] = code;
        if (code > maximum_[bus]) maximum_[bus] = code;
      }
    }
  }

  // host script, called at least every microsecond
  int64_t tick(int64_t now) {
    now_ = now * ps;
    if (now_ >= next_report_) {
      next_report_ += 50 * microsecond;
      note(format("%llu pin comparisons, %llu differences", (unsigned long long)compared_,
                  (unsigned long long)mismatches_));
    }
    if (now_ > deadline && !finished_) {
      check(false, "run finished before the deadline", format("stuck in step %d at %.1f us", step_, now_ / microsecond));
      finished_ = true;
    }
    if (!finished_) advance();
    if (finished_) return now;
    return now + static_cast<int64_t>(microsecond / ps);
  }

  int report() {
    check(compared_ > 0 && mismatches_ == 0, "every output pin equal on every clock edge",
          format("%llu comparisons, %llu differences", (unsigned long long)compared_, (unsigned long long)mismatches_));
    check(frames_ > 0 && bad_frames_ == 0, "replies from the source arrive with a good FCS",
          format("%d frames, %d bad", frames_, bad_frames_));
    std::printf("netlist: %d passed, %d failed\n", passed_, failed_);
    std::fflush(stdout);
    return failed_ == 0 && passed_ > 0 ? 0 : 1;
  }

  Revolution revolution;
  std::array<Probe, 8> probes;
  ReferenceTimeline timeline;
  ReferenceSource reference;
  AdcSource adc;
  LinkSource link;
  TagSource tag;

 private:
  void note(const std::string& text) {
    std::printf("[%9.3f us] %s\n", now_ / microsecond, text.c_str());
    std::fflush(stdout);
  }

  void check(bool ok, const std::string& name, const std::string& detail) {
    std::printf("[%9.3f us] %-50s %s  %s\n", now_ / microsecond, name.c_str(), ok ? "pass" : "FAIL", detail.c_str());
    std::fflush(stdout);
    (ok ? passed_ : failed_)++;
  }

  void send(bool resync, const std::vector<Operation>& operations) {
    if (!resync) sequence_++;
    last_frame_ = request_frame(resync, resync ? 0 : session_, sequence_, operations);
    outgoing_.push_back(last_frame_);
    waiting_ = true;
    sent_at_ = now_;
    retries_ = 0;
    reply_ = Reply();
  }

  void take_frame() {
    // strip the preamble
    size_t start = 0;
    while (start < frame_.size() && frame_[start] == 0x55) start++;
    if (start >= frame_.size() || frame_[start] != 0xD5) {
      bad_frames_++;
      return;
    }
    Bytes frame(frame_.begin() + static_cast<long>(start) + 1, frame_.end());
    frames_++;
    if (frame.size() < 64) {
      bad_frames_++;
      return;
    }
    size_t length = frame.size() - 4;
    uint32_t fcs = frame[length] | frame[length + 1] << 8 | frame[length + 2] << 16 | uint32_t(frame[length + 3]) << 24;
    if (crc32(frame, length) != fcs) {
      bad_frames_++;
      return;
    }

    // only UDP replies from the request port are for the host
    if (get16(frame, 12) != 0x0800 || frame[23] != 17 || get16(frame, 34) != request_port) return;
    size_t at = 42;
    Reply r;
    r.kind = frame[at + 1];
    r.session = get16(frame, at + 2);
    r.sequence = get32(frame, at + 4);
    r.flags = frame[at + 8];
    r.bridge_session = get16(frame, at + 10);
    r.last = get32(frame, at + 12);
    size_t entries = (get16(frame, 38) - 8 - 16) / 8;
    for (size_t i = 0; i < entries; i++) r.entries.push_back({frame[at + 16 + 8 * i], get32(frame, at + 20 + 8 * i)});
    if (waiting_ && r.sequence == sequence_) {
      reply_ = r;
      waiting_ = false;
    }
  }

  void configure() {
    std::vector<Operation> operations = {
        {true, harmonic_register, harmonic}, {true, external_delay_register, 0}, {true, tag_offset_register, tag_offset}};
    for (uint16_t c = 0; c < 8; c++) {
      uint16_t base = static_cast<uint16_t>(channel_base + 16 * c);
      operations.push_back({true, base, 0x08000u + 0x800u * c});               // direct gain 0.5 and up
      operations.push_back({true, static_cast<uint16_t>(base + 1), 0x10000u});  // comb feedback 0.5
      operations.push_back({true, static_cast<uint16_t>(base + 2), 0x0C000u});  // comb gain 0.75
      operations.push_back({true, static_cast<uint16_t>(base + 3), 0x20000000u * c});
    }
    operations.push_back({false, harmonic_register, 0});
    operations.push_back({false, tag_offset_register, 0});
    operations.push_back({false, static_cast<uint16_t>(channel_base + 16 * 7 + 2), 0});
    send(false, operations);
  }

  // A step sends one request and moves on when its reply has come.
  void advance() {
    // Send the same datagram again while no reply comes, as the protocol
    // allows. The bridge drops frames until its clocks and resets settle.
    if (waiting_) {
      if (now_ - sent_at_ > 20 * microsecond) {
        if (retries_++ == 8) {
          check(false, "reply from the bridge", format("none to 8 copies in step %d", step_));
          finished_ = true;
          return;
        }
        note("no reply, sending the request again");
        outgoing_.push_back(last_frame_);
        sent_at_ = now_;
      }
      return;
    }
    if (now_ < resume_) return;
    bool ok = reply_.kind == 0 || reply_.kind == 3;

    switch (step_) {
      case 0:
        note("sending a resync over RGMII");
        sequence_ = 4000;
        send(true, {});
        step_ = 1;
        break;

      case 1:
        check(reply_.kind == 3, "resync accepted over RGMII", format("kind %d, session %u", reply_.kind, reply_.bridge_session));
        if (reply_.kind != 3) {
          finished_ = true;
          break;
        }
        session_ = reply_.bridge_session;
        send(false, {{false, release_register, 0}, {false, release_register + 1, 0}, {false, release_register + 2, 0},
                     {false, release_register + 3, 0}});
        step_ = 10;
        break;

      case 10: {
        // identification against release 2.1, revision 3 and the run script's values from git
        const char* id = std::getenv("NETLIST_BUILD_ID");
        const char* flags = std::getenv("NETLIST_BUILD_FLAGS");
        bool read = ok && reply_.entries.size() == 4;
        uint32_t values[4] = {};
        for (size_t k = 0; read && k < 4; k++) {
          read = reply_.entries[k].status == 0;
          values[k] = reply_.entries[k].data;
        }
        if (plant_ == "build_id") values[2] ^= 1u;
        check(read && values[0] == 0x0203 && values[1] == 4, "RELEASE and INTERFACE_REVISION read 0203 and 4",
              format("%08x and %08x", values[0], values[1]));
        if (!id || !flags) {
          check(false, "BUILD_ID and BUILD_FLAGS equal git's", "the run script gave no expected identifier");
        } else {
          uint32_t id_expected = static_cast<uint32_t>(std::stoul(id, nullptr, 16));
          uint32_t flags_expected = static_cast<uint32_t>(std::stoul(flags));
          check(read && values[2] == id_expected && values[3] == flags_expected, "BUILD_ID and BUILD_FLAGS equal git's",
                format("BUILD_ID %08x, BUILD_FLAGS %x, expected %08x and %x", values[2], values[3], id_expected, flags_expected));
        }
        send(false, {{false, guard_status_register, 0}});
        step_ = 2;
        break;
      }

      case 2: {
        // poll until the guard releases the dsp domain
        uint32_t status = ok && !reply_.entries.empty() ? reply_.entries[0].data : 0xFF;
        if (status & 0x08) {
          resume_ = now_ + 5 * microsecond;
          send(false, {{false, guard_status_register, 0}});
          break;
        }
        note(format("guard status %02x, dsp domain running", status));
        configure();
        step_ = 3;
        break;
      }

      case 3: {
        int bad = 0;
        for (const Entry& e : reply_.entries) bad += e.status != 0;
        size_t n = reply_.entries.size();
        bool read_back = n >= 3 && reply_.entries[n - 3].data == harmonic && reply_.entries[n - 2].data == tag_offset &&
                         reply_.entries[n - 1].data == 0x0C000u;
        if (bad && attempts_++ < 5) {
          note(format("%d settings not taken, writing them again", bad));
          resume_ = now_ + 5 * microsecond;
          configure();
          break;
        }
        check(ok && bad == 0 && n == 38, "settings written through the bridge", format("%zu operations, %d not ok", n, bad));
        check(read_back, "settings read back", format("harmonic %u, tag offset %u, comb gain %05x", n >= 3 ? reply_.entries[n - 3].data : 0,
                                                      n >= 3 ? reply_.entries[n - 2].data : 0, n >= 3 ? reply_.entries[n - 1].data : 0));
        send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
        step_ = 4;
        break;
      }

      case 4: {
        // wait for the tag lock and every other fault to go
        uint32_t faults = ok && reply_.entries.size() == 2 ? reply_.entries[0].data : 0xFF;
        if (faults != 0) {
          resume_ = now_ + 5 * microsecond;
          send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
          break;
        }
        note(format("faults clear, trip count %u", reply_.entries[1].data));
        cleared_count_ = reply_.entries[1].data;
        send(false, {{true, trip_clear_register, reply_.entries[1].data & 0xFFFF}, {false, tag_status_register, 0}});
        step_ = 5;
        break;
      }

      case 5:
        check(ok && reply_.entries.size() == 2 && reply_.entries[0].status == 0, "trip clear accepted",
              format("status %d", reply_.entries.empty() ? -1 : reply_.entries[0].status));
        check(ok && reply_.entries.size() == 2 && reply_.entries[1].data == 0, "tag locked",
              format("tag status %u", reply_.entries.size() == 2 ? reply_.entries[1].data : 99));
        lock_time_ = now_;
        armed_ = true;
        note(format("comparing for %.0f turns of revolution after the lock", turns_after_lock));

        // arm once the grid has settled
        if (plant_ == "settle_unwaited") {
          note("planted fault: TAG_OFFSET is written again before the arm, which does not wait for the grid");
          send(false, {{true, tag_offset_register, tag_offset + 1}, {false, harmonic_status_register, 0}});
        } else {
          send(false, {{false, harmonic_status_register, 0}});
        }
        step_ = 25;
        break;

      case 6:
        // keep the bridge busy while the channels run
        if (now_ < lock_time_ + turns_after_lock / revolution_frequency) {
          resume_ = now_ + 5 * microsecond;
          send(false, {{false, frequency_register, 0}, {false, tag_status_register, 0}});
          if (reply_.kind >= 0 && reply_.entries.size() == 2 && reply_.entries[1].data != 0) lock_lost_++;
          break;
        }
        check(lock_lost_ == 0, "tag stayed locked", format("%d reads with the tag fault set", lock_lost_));
        check(!rf_off_, "rf_off low after the clear", format("pin %d", rf_off_ ? 1 : 0));
        for (int bus = 0; bus < 4; bus++)
          check(active_[bus] > 1000 && maximum_[bus] - minimum_[bus] > 200, format("DAC %c carries signal", 'A' + bus),
                format("%llu samples off mid-scale, codes %u to %u", (unsigned long long)active_[bus], minimum_[bus], maximum_[bus]));
        note(format("ran %.1f us after the lock", (now_ - lock_time_) / microsecond));
        send(false, {{false, harmonic_register, 0}, {false, harmonic_status_register, 0}});
        step_ = 7;
        break;

      case 7:
        // the switch has run: h in force is the armed one and done is set
        check(ok && reply_.entries.size() == 2 && reply_.entries[0].data == uint32_t(harmonic + 1) &&
                  (reply_.entries[1].data & 0x7) == 0x4,
              "harmonic switch done", format("HARMONIC %u, HARMONIC_STATUS %08x", reply_.entries.size() == 2 ? reply_.entries[0].data : 0,
                                             reply_.entries.size() == 2 ? reply_.entries[1].data : 0));

        start_link_loss();
        break;

      default:
        link_loss_steps(ok);
        break;
    }
  }

  // Stop the link clock and its words for 10 us from 2 us on, see the trip and RF-off,
  // wait for the link and clear the trip.
  void start_link_loss() {
    switch_turn_ = reply_.entries.size() == 2 ? reply_.entries[1].data >> 16 : 0;
    link_stop_start_ = now_ + 2 * microsecond;
    if (plant_ == "link_running") {
      note("planted fault: the link keeps running");
    } else {
      link.faults.push_back(LinkFault{link_stop_start_, LinkFault::stop, link_stop});
      note(format("link stopped from %.1f to %.1f us", link_stop_start_ / microsecond,
                  (link_stop_start_ + link_stop) / microsecond));
    }
    send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
    step_ = 21;
  }

  void link_loss_steps(bool ok) {
    switch (step_) {
      case 21: {
        // poll until the link fault is present, then look at RF-off
        uint32_t faults = ok && reply_.entries.size() == 2 ? reply_.entries[0].data : 0;
        if (!(faults & link_fault) && now_ < link_stop_start_ + link_stop) {
          resume_ = now_ + 1 * microsecond;
          send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
          break;
        }
        check(faults & link_fault, "link loss trips", format("FAULT_PRESENT %03x at %.1f us into the stop", faults,
                                                             (now_ - link_stop_start_) / microsecond));
        check(rf_off_, "rf_off high on the link loss", format("pin %d", rf_off_ ? 1 : 0));
        resume_ = link_stop_start_ + link_stop + 2 * microsecond;
        send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
        step_ = 22;
        break;
      }

      case 22: {
        // wait for the link to come back and every fault to go, with RF-off held
        uint32_t faults = ok && reply_.entries.size() == 2 ? reply_.entries[0].data : 0xFFF;
        if (faults != 0 && polls_++ < 40) {
          resume_ = now_ + 2 * microsecond;
          send(false, {{false, fault_present_register, 0}, {false, trip_count_register, 0}});
          break;
        }
        uint32_t count = reply_.entries.size() == 2 ? reply_.entries[1].data : 0;
        check(faults == 0 && count != cleared_count_, "link back, faults gone, trip count stepped",
              format("FAULT_PRESENT %03x, trip count %u after %u", faults, count, cleared_count_));
        check(rf_off_, "rf_off held until the clear", format("pin %d", rf_off_ ? 1 : 0));
        trip_count_ = count;
        if (plant_ == "missing_clear") {
          note("planted fault: the trip clear is left out");
          send(false, {{false, trip_count_register, 0}, {false, guard_status_register, 0}});
        } else {
          send(false, {{true, trip_clear_register, count & 0xFFFF}, {false, guard_status_register, 0}});
        }
        resume_ = now_ + 1 * microsecond;
        step_ = 23;
        break;
      }

      case 23:
        check(ok && reply_.entries.size() == 2 && reply_.entries[0].status == 0 && (reply_.entries[1].data & 0x3) == 0,
              "trip clear after the link loss accepted",
              format("status %d, trip count %u, GUARD_STATUS %02x", reply_.entries.empty() ? -1 : reply_.entries[0].status,
                     trip_count_, reply_.entries.size() == 2 ? reply_.entries[1].data : 0xFF));
        clear_time_ = now_;
        polls_ = 0;
        resume_ = now_ + 5 * microsecond;
        send(false, {{false, fault_present_register, 0}});
        step_ = 24;
        break;

      case 24:
        check(!rf_off_ && ok && reply_.entries.size() == 1 && reply_.entries[0].data == 0,
              "rf_off low after the clear, no fault", format("pin %d, FAULT_PRESENT %03x, %.1f us after the clear", rf_off_ ? 1 : 0,
                                                            reply_.entries.empty() ? 0xFFF : reply_.entries[0].data,
                                                            (now_ - clear_time_) / microsecond));
        send(false, {{false, snapshot_state_register, 0}});
        step_ = 27;
        break;

      case 25: {
        // poll until the grid has settled, then arm the snapshot and a switch to h + 1, and
        // flag the switch in the link words from 15 us on
        uint32_t status = ok && !reply_.entries.empty() ? reply_.entries.back().data : 0;
        if (!(status & 0x20) && polls_++ < (plant_ == "settle_unwaited" ? 0 : 20)) {
          resume_ = now_ + 1 * microsecond;
          send(false, {{false, harmonic_status_register, 0}});
          break;
        }
        check(status & 0x20, "grid settled after the lock", format("HARMONIC_STATUS %08x", status));
        polls_ = 0;
        link.flags.push_back(FlagPeriod{now_ + 15 * microsecond, now_ + 25 * microsecond});
        note(format("harmonic switch to %d and snapshot armed, flagged from %.1f us", harmonic + 1,
                    (now_ + 15 * microsecond) / microsecond));
        if (plant_ == "no_snapshot_arm") note("planted fault: the snapshot command is a read");
        send(false, {{plant_ != "no_snapshot_arm", snapshot_control_register, snapshot_turns << 8 | snapshot_arm},
                     {true, harmonic_next_register, harmonic + 1},
                     {false, snapshot_state_register, 0}});
        step_ = 26;
        break;
      }

      case 26:
        check(ok && reply_.entries.size() == 3 && reply_.entries[0].status == 0 && reply_.entries[1].status == 0 &&
                  reply_.entries[2].data == 1,
              "snapshot and switch armed",
              format("statuses %d %d, SNAPSHOT_STATE %u", reply_.entries.size() == 3 ? reply_.entries[0].status : -1,
                     reply_.entries.size() == 3 ? reply_.entries[1].status : -1,
                     reply_.entries.size() == 3 ? reply_.entries[2].data : 99));
        resume_ = now_ + 5 * microsecond;
        send(false, {{false, frequency_register, 0}, {false, tag_status_register, 0}});
        step_ = 6;
        break;

      case 27: {
        // the snapshot froze a turn after the switch and held through the link loss
        uint32_t state = ok && reply_.entries.size() == 1 ? reply_.entries[0].data : 0;
        if (state != snapshot_frozen && polls_++ < 10) {
          resume_ = now_ + 2 * microsecond;
          send(false, {{false, snapshot_state_register, 0}});
          break;
        }
        check(state == snapshot_frozen, "snapshot frozen", format("SNAPSHOT_STATE %u", state));
        std::vector<Operation> operations = {{true, capture_channel_register, 2}};
        for (uint16_t r = 0; r < 10; r++) operations.push_back({false, static_cast<uint16_t>(snapshot_record + r), 0});
        send(false, operations);
        step_ = 28;
        break;
      }

      case 28: {
        int bad = 0;
        for (const Entry& e : reply_.entries) bad += e.status != 0;
        std::array<uint32_t, 10> record{};
        if (reply_.entries.size() == 11)
          for (int r = 0; r < 10; r++) record[r] = reply_.entries[r + 1].data;
        uint32_t event = record[5];
        check(ok && reply_.entries.size() == 11 && bad == 0 && record[0] == 1 && (event & 0xFFFF) == switch_turn_ &&
                  (event >> 16 & 0x1F) == snapshot_turns && (event >> 24 & 0x3) == 1 &&
                  (record[6] & 0x7F) == uint32_t(harmonic) && (record[6] >> 8 & 0x7F) == uint32_t(harmonic + 1),
              "snapshot record read", format("%d not ok, status %u, pointer %u, index %u, labelled %u, event %08x, harmonic %04x, "
                                             "switch turn %u", bad, record[0], record[1], record[2], record[3], event,
                                             record[6], switch_turn_));
        // newest word and the first two words of the switch turn
        uint32_t pointer = record[1] & 0x3FF;
        std::vector<Operation> operations;
        for (uint32_t back : {1u, 64u * snapshot_turns, 64u * snapshot_turns - 1}) {
          uint16_t word = static_cast<uint16_t>((pointer - back) & 0x3FF);
          operations.push_back({false, static_cast<uint16_t>(snapshot_window + 2 * word), 0});
          operations.push_back({false, static_cast<uint16_t>(snapshot_window + 2 * word + 1), 0});
        }
        send(false, operations);
        step_ = 29;
        break;
      }

      case 29: {
        int bad = 0;
        int nonzero = 0;
        for (const Entry& e : reply_.entries) {
          bad += e.status != 0;
          nonzero += e.data != 0;
        }
        std::string words;
        for (const Entry& e : reply_.entries) words += format(" %08x", e.data);
        check(ok && reply_.entries.size() == 6 && bad == 0 && nonzero > 0, "snapshot words read",
              format("%d not ok, %d nonzero:%s", bad, nonzero, words.c_str()));
        send(false, {{true, snapshot_control_register, snapshot_resume}});
        resume_ = now_ + 2 * microsecond;
        step_ = 30;
        break;
      }

      case 30:
        check(ok && reply_.entries.size() == 1 && reply_.entries[0].status == 0, "snapshot resumed",
              format("status %d", reply_.entries.empty() ? -1 : reply_.entries[0].status));
        finished_ = true;
        break;
    }
  }

  std::string plant_;
  bool plant_done_ = false;
  double now_ = 0.0;
  double next_report_ = 50 * microsecond;

  // receive line
  std::deque<Bytes> outgoing_;
  Bytes line_;
  size_t position_ = 0;
  int gap_ = 0;

  // transmit line
  bool enable_ = false;
  uint8_t low_ = 0;
  bool in_frame_ = false;
  Bytes frame_;
  int frames_ = 0;
  int bad_frames_ = 0;

  // script
  int step_ = 0;
  int attempts_ = 0;
  int retries_ = 0;
  Bytes last_frame_;
  bool waiting_ = false;
  bool finished_ = false;
  double sent_at_ = 0.0;
  double resume_ = 5 * microsecond;
  uint16_t session_ = 0;
  uint32_t sequence_ = 0;
  Reply reply_;
  double lock_time_ = 1.0;
  bool armed_ = false;
  int lock_lost_ = 0;
  bool rf_off_ = true;
  double link_stop_start_ = 0.0;
  double clear_time_ = 0.0;
  uint32_t cleared_count_ = 0;
  uint32_t switch_turn_ = 0;
  int polls_ = 0;
  uint32_t trip_count_ = 0;

  // pins
  unsigned long long compared_ = 0;
  unsigned long long mismatches_ = 0;
  std::array<unsigned long long, 4> active_{};
  std::array<uint32_t, 4> minimum_{0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF};
  std::array<uint32_t, 4> maximum_{};

  int passed_ = 0;
  int failed_ = 0;
};

std::unique_ptr<Host> host;

}  // namespace

// ---------------------------------------------------------------- DPI

extern "C" long long netlist_source_first(int source) { return host->source_first(source); }

extern "C" long long netlist_source_next(int source, long long now, int* pins) {
  uint32_t value = 0;
  long long next = host->source_next(source, now, value);
  *pins = static_cast<int>(value);
  return next;
}

extern "C" void netlist_rgmii_receive(long long now, svBit* valid, svBit* error, unsigned char* data) {
  bool v, e;
  uint8_t d;
  host->receive(now, v, e, d);
  *valid = v;
  *error = e;
  *data = d;
}

extern "C" void netlist_rgmii_transmit(long long, svBit rising, svBit control, const svBitVecVal* data) {
  host->transmit(rising, control, static_cast<uint8_t>(data[0] & 0xF));
}

extern "C" void netlist_pins(long long now, const svBitVecVal* source, const svBitVecVal* netlist, svBit equal) {
  host->pins(now, source, netlist, equal);
}

extern "C" long long netlist_tick(long long now) { return host->tick(now); }

// ---------------------------------------------------------------- main

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  host = std::make_unique<Host>();
  auto top = std::make_unique<Vtb_netlist>(context.get());

  std::printf("netlist: source otfb_top and netlist otfb_top_netlist on the same pins, h = %d, f_rev %.0f kHz\n", harmonic,
              revolution_frequency / 1e3);
  std::fflush(stdout);
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  return host->report();
}
