// Host bridge testbench host

#include "Vtb_host_bridge.h"
#include "Vtb_host_bridge__Dpi.h"
#include "verilated.h"
#ifdef HOST_BRIDGE_TRACE
#include "verilated_vcd_c.h"
#endif

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

using Bytes = std::vector<uint8_t>;

constexpr int GAP_BYTES = 12;
constexpr int PREAMBLE_BYTES = 8;
constexpr int START_CLOCKS = 16;
constexpr unsigned long SETTLE_CLOCKS = 3000;
constexpr unsigned long SETTLE_LIMIT = 400000;
constexpr int CAPTURE_LATENCY = 8;
constexpr unsigned CAPTURE_WORDS = 6144;

unsigned phy_reset_clocks = 1000;

uint32_t crc32(const Bytes &bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
  }
  return ~crc;
}

bool fcs_good(const Bytes &frame) {
  if (frame.size() < 4) return false;
  size_t length = frame.size() - 4;
  uint32_t fcs = frame[length] | frame[length + 1] << 8 | frame[length + 2] << 16
                 | uint32_t(frame[length + 3]) << 24;
  return crc32(frame, length) == fcs;
}

Bytes parse_hex(const std::string &text) {
  Bytes bytes;
  for (size_t i = 0; i + 1 < text.size(); i += 2)
    bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  return bytes;
}

std::string show(const Bytes &bytes) {
  std::string text;
  char digits[4];
  for (uint8_t byte : bytes) {
    std::snprintf(digits, sizeof digits, "%02x", byte);
    text += digits;
  }
  return text;
}

uint64_t capture_word(unsigned channel, unsigned address) {
  return ((uint64_t(channel) << 33) ^ (uint64_t(address) * 2654435761u)) & ((uint64_t(1) << 36) - 1);
}

struct Access {
  bool write;
  unsigned address;
  uint32_t data;
  unsigned status;
  uint32_t read_data;
};

struct Read {
  int countdown;
  unsigned channel;
  unsigned address;
};

class Bench {
 public:
  explicit Bench(const std::string &path) : path_(path) {}

  bool load() {
    std::ifstream file(path_);
    if (!file) return false;
    std::string line;
    while (std::getline(file, line)) {
      std::istringstream words(line);
      std::vector<std::string> command;
      std::string word;
      while (words >> word) command.push_back(word);
      if (!command.empty()) commands_.push_back(command);
    }
    return true;
  }

  bool done() const { return done_; }
  int failures() const { return failures_; }
  const std::string &name() const { return name_; }
  unsigned long frames_sent() const { return frames_sent_; }
  unsigned long frames_received() const { return frames_received_; }
  unsigned long accesses_made() const { return accesses_made_; }

  void fail(const std::string &message) {
    if (failures_ < 10)
      std::printf("FAIL %s rx clock %lu: %s\n", name_.c_str(), rx_clocks_, message.c_str());
    ++failures_;
    if (failures_ >= 10) done_ = true;
  }

  // ------------------------------------------------------ receive line

  void rx_clock(svBit *reset, svBit *valid, svBit *error, unsigned char *data, bool delivering) {
    ++rx_clocks_;
    step(delivering);
    if (phase_ == Phase::Idle) run_commands();

    *valid = 0;
    *error = 0;
    *data = 0;
    if (phase_ == Phase::Sending) {
      size_t position = position_++;
      *valid = 1;
      *data = line_[position];
      *error = error_at_ >= 0 && position == size_t(PREAMBLE_BYTES + error_at_);
      if (frame_reset_ != ResetKind::None && position == size_t(PREAMBLE_BYTES + frame_reset_at_)) {
        if (frame_reset_ == ResetKind::Receive) rx_reset_ = true;
        else tx_wanted_ = true;
        frame_reset_active_ = frame_reset_;
        frame_reset_ = ResetKind::None;
        std::printf("  %s reset asserted at byte %d of a request frame\n",
                    frame_reset_active_ == ResetKind::Receive ? "eth_rx" : "eth_tx", frame_reset_at_);
      }
      if (position_ == line_.size()) {
        phase_ = Phase::Gap;
        gap_left_ = GAP_BYTES;
        ++frames_sent_;
        ++sends_since_settle_;
        sent_end_ = rx_clocks_;
      }
    }
    *reset = rx_reset_;
  }

  // ----------------------------------------------------- transmit side

  void tx_clock(svBit *reset, bool request_valid, bool request_write, unsigned request_address,
                uint32_t request_data, svBit *request_ready, svBit *response_valid,
                unsigned char *response_status, uint32_t *response_data, bool read_enable,
                unsigned read_channel, unsigned read_address, svBit *read_valid, svBit *read_error,
                uint64_t *read_data, svBit *frozen, unsigned short *frozen_pointer,
                unsigned short *frozen_index, unsigned short *frozen_labelled,
                unsigned short *frozen_harmonic, unsigned short *frozen_turn,
                unsigned short *frozen_switch_turn, bool phy_reset_n, bool mdc, bool mdio_drive) {
    ++tx_clocks_;
    random_ = random_ * 1103515245u + 12345u;

    // transmit domain reset
    bool level;
    if (tx_clocks_ <= START_CLOCKS) {
      level = true;
    } else if (pulse_left_ > 0) {
      level = true;
      if (--pulse_left_ == 0) pulse_done_ = true;
    } else {
      level = tx_wanted_;
    }
    if (!level && tx_level_ && !released_once_) {
      released_once_ = true;
      release_clock_ = tx_clocks_;
    }
    tx_level_ = level;
    *reset = level;
    if (level) {
      busy_ = false;
      reads_.clear();
    }

    // register port
    *response_valid = 0;
    *response_status = 0;
    *response_data = 0;
    if (busy_ && --countdown_ == 0) {
      busy_ = false;
      *response_valid = 1;
      *response_status = static_cast<unsigned char>(answer_.status);
      *response_data = answer_.read_data;
    }
    bool ready = !level && !busy_ && (random_ >> 16) % 4 != 0;
    *request_ready = ready;
    if (ready && request_valid) {
      ++accesses_made_;
      if (accesses_.empty()) {
        fail("unexpected access " + describe(request_write, request_address, request_data));
        answer_ = Access{request_write, request_address, request_data, 3, 0};
      } else {
        answer_ = accesses_.front();
        accesses_.pop_front();
        if (answer_.write != request_write || answer_.address != request_address
            || answer_.data != request_data)
          fail("access " + describe(request_write, request_address, request_data) + ", expected "
               + describe(answer_.write, answer_.address, answer_.data));
      }
      busy_ = true;
      countdown_ = latency_;
    }

    // post-mortem read port
    *read_valid = 0;
    *read_error = 0;
    *read_data = 0;
    for (Read &read : reads_) --read.countdown;
    if (!reads_.empty() && reads_.front().countdown == 0) {
      const Read &read = reads_.front();
      *read_valid = 1;
      *read_error = !capture_frozen_ || read.address >= CAPTURE_WORDS;
      *read_data = capture_word(read.channel, read.address);
      reads_.pop_front();
    }
    if (read_enable && !level) reads_.push_back(Read{CAPTURE_LATENCY, read_channel, read_address});
    *frozen = capture_frozen_;
    *frozen_pointer = static_cast<unsigned short>(capture_record_[0]);
    *frozen_index = static_cast<unsigned short>(capture_record_[1]);
    *frozen_labelled = static_cast<unsigned short>(capture_record_[2]);
    *frozen_harmonic = static_cast<unsigned short>(capture_record_[3]);
    *frozen_turn = static_cast<unsigned short>(capture_record_[4]);
    *frozen_switch_turn = static_cast<unsigned short>(capture_record_[5]);

    // PHY management pins
    if (mdc || mdio_drive) {
      if (!management_failed_) fail("management bus not idle");
      management_failed_ = true;
    }
    if (phy_reset_n && !phy_released_) {
      phy_released_ = true;
      unsigned long after = released_once_ ? tx_clocks_ - release_clock_ : 0;
      if (!released_once_ || after < phy_reset_clocks || after > phy_reset_clocks + 4)
        fail("PHY reset released " + std::to_string(after) + " clocks after the first eth_tx release");
    } else if (!phy_reset_n && phy_released_ && !phy_failed_) {
      phy_failed_ = true;
      fail("PHY reset asserted again");
    }
  }

  void wire_byte(bool enable, bool error, uint8_t data) {
    if (enable) {
      if (!in_frame_) {
        in_frame_ = true;
        frame_start_ = rx_clocks_;
        frame_.clear();
        frame_error_ = false;
        if (seen_frame_ && idle_ < GAP_BYTES)
          fail("gap of " + std::to_string(idle_) + " bytes before a transmitted frame");
      }
      frame_.push_back(data);
      frame_error_ = frame_error_ || error;
      if (reply_reset_armed_ && frame_.size() == reply_reset_at_) {
        reply_reset_armed_ = false;
        pulse_left_ = reply_reset_clocks_;
        std::printf("  eth_tx reset asserted at byte %zu of a transmitted frame\n", frame_.size());
      }
      idle_ = 0;
    } else {
      if (in_frame_) finish_frame();
      in_frame_ = false;
      ++idle_;
    }
  }

  void finish() {
    if (!done_) fail("scenario did not finish");
    if (bad_frames_ != bad_expected_)
      fail(std::to_string(bad_frames_) + " bad frames seen, " + std::to_string(bad_expected_) + " expected");
    if (tx_clocks_ > release_clock_ + phy_reset_clocks + 8 && !phy_released_)
      fail("PHY reset never released");
  }

 private:
  enum class Phase { Start, Idle, Sending, Gap, WaitTxRelease, AfterCount, AfterHold, WaitTxPulse, Settle };
  enum class ResetKind { None, Receive, Transmit };

  static std::string describe(bool write, unsigned address, uint32_t data) {
    char text[64];
    std::snprintf(text, sizeof text, "%s %04x %08x", write ? "write" : "read", address, data);
    return text;
  }

  bool quiet() const {
    return expect_udp_.empty() && expect_direct_.empty() && accesses_.empty() && !busy_
           && !in_frame_ && !tx_level_;
  }

  void step(bool delivering) {
    switch (phase_) {
      case Phase::Start:
        if (rx_clocks_ > 4 * START_CLOCKS && released_once_) {
          rx_reset_ = false;
          phase_ = Phase::Idle;
        } else {
          rx_reset_ = rx_clocks_ <= START_CLOCKS;
        }
        break;

      case Phase::Gap:
        if (--gap_left_ > 0) break;
        if (frame_reset_active_ == ResetKind::Receive) {
          rx_reset_ = false;
          frame_reset_active_ = ResetKind::None;
          phase_ = Phase::Idle;
          std::printf("  eth_rx reset released, next frame in the first clock\n");
        } else if (frame_reset_active_ == ResetKind::Transmit) {
          tx_wanted_ = false;
          frame_reset_active_ = ResetKind::None;
          phase_ = Phase::WaitTxRelease;
        } else if (after_armed_) {
          after_armed_ = false;
          count_left_ = after_clocks_;
          phase_ = Phase::AfterCount;
        } else {
          phase_ = Phase::Idle;
        }
        break;

      case Phase::WaitTxRelease:
        if (!tx_level_) {
          phase_ = Phase::Idle;
          std::printf("  eth_tx reset released, next frame in the first clock\n");
        }
        break;

      case Phase::AfterCount:
        if (--count_left_ == 0) {
          rx_reset_ = true;
          count_left_ = after_hold_;
          phase_ = Phase::AfterHold;
          std::printf("  eth_rx reset asserted %lu clocks after a frame, %s\n", after_clocks_,
                      delivering ? "while its datagram is handed to the engine" : "with no delivery");
          if (!delivering) fail("the eth_rx reset did not meet a datagram in delivery");
        }
        break;

      case Phase::AfterHold:
        if (--count_left_ == 0) {
          rx_reset_ = false;
          phase_ = Phase::Idle;
          std::printf("  eth_rx reset released, next frame in the first clock\n");
        }
        break;

      case Phase::WaitTxPulse:
        if (pulse_done_ && !tx_level_) {
          pulse_done_ = false;
          phase_ = Phase::Idle;
        }
        break;

      case Phase::Settle:
        if (rx_clocks_ - settle_start_ > SETTLE_LIMIT) {
          fail("settle timed out with " + std::to_string(expect_udp_.size()) + " UDP and "
               + std::to_string(expect_direct_.size()) + " other replies and "
               + std::to_string(accesses_.size()) + " accesses outstanding");
          done_ = true;
        } else if (!quiet()) {
          settle_quiet_ = 0;
        } else if (++settle_quiet_ >= SETTLE_CLOCKS) {
          phase_ = Phase::Idle;
        }
        break;

      default:
        break;
    }
  }

  void start_frame(const std::string &hex, int error_at) {
    if (settled_) sends_since_settle_ = 0;
    settled_ = false;
    line_.assign(7, 0x55);
    line_.push_back(0xD5);
    Bytes body = parse_hex(hex);
    line_.insert(line_.end(), body.begin(), body.end());
    position_ = 0;
    error_at_ = error_at;
    phase_ = Phase::Sending;
  }

  void run_commands() {
    while (phase_ == Phase::Idle && !done_) {
      if (next_ >= commands_.size()) {
        done_ = true;
        return;
      }
      const std::vector<std::string> &command = commands_[next_++];
      const std::string &verb = command[0];
      auto number = [&](size_t index) { return std::stoul(command.at(index), nullptr, 0); };
      if (verb == "name") {
        name_ = command.at(1);
        std::printf("%s: running\n", name_.c_str());
      } else if (verb == "send") {
        start_frame(command.at(1), -1);
      } else if (verb == "send-error") {
        start_frame(command.at(2), int(number(1)));
      } else if (verb == "expect") {
        (command.at(1) == "udp" ? expect_udp_ : expect_direct_).push_back(parse_hex(command.at(2)));
      } else if (verb == "access") {
        accesses_.push_back(Access{number(1) != 0, unsigned(std::stoul(command.at(2), nullptr, 16)),
                                   uint32_t(std::stoul(command.at(3), nullptr, 16)), unsigned(number(4)),
                                   uint32_t(std::stoul(command.at(5), nullptr, 16))});
      } else if (verb == "latency") {
        latency_ = int(number(1));
      } else if (verb == "capture") {
        capture_frozen_ = number(1) != 0;
        for (int i = 0; i < 6; ++i) capture_record_[i] = unsigned(number(2 + i));
      } else if (verb == "settle") {
        settled_ = true;
        settle_start_ = rx_clocks_;
        settle_quiet_ = 0;
        phase_ = Phase::Settle;
      } else if (verb == "rx-reset-in-frame" || verb == "tx-reset-in-frame") {
        frame_reset_ = verb[0] == 'r' ? ResetKind::Receive : ResetKind::Transmit;
        frame_reset_at_ = int(number(1));
      } else if (verb == "rx-reset-after") {
        after_armed_ = true;
        after_clocks_ = number(1);
        after_hold_ = number(2);
      } else if (verb == "tx-reset") {
        pulse_left_ = int(number(1));
        pulse_done_ = false;
        phase_ = Phase::WaitTxPulse;
      } else if (verb == "tx-reset-in-reply") {
        reply_reset_armed_ = true;
        reply_reset_at_ = number(1);
        reply_reset_clocks_ = int(number(2));
        pulse_done_ = false;
        phase_ = Phase::WaitTxPulse;
      } else if (verb == "bad-frames") {
        bad_expected_ = number(1);
        if (bad_frames_ != bad_expected_)
          fail(std::to_string(bad_frames_) + " bad frames seen, " + command.at(1) + " expected");
      } else {
        fail("unknown command " + verb);
        done_ = true;
      }
    }
  }

  void finish_frame() {
    seen_frame_ = true;
    static const Bytes preamble = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
    if (frame_.size() < preamble.size() || !std::equal(preamble.begin(), preamble.end(), frame_.begin())) {
      fail("frame without a preamble and SFD: " + show(frame_));
      return;
    }
    Bytes body(frame_.begin() + PREAMBLE_BYTES, frame_.end());
    if (frame_error_ || !fcs_good(body)) {
      ++bad_frames_;
      std::printf("  transmitted frame of %zu bytes with %s\n", body.size(),
                  frame_error_ ? "TX_ER set" : "a bad FCS");
      return;
    }
    ++frames_received_;
    bool udp = body.size() > 23 && body[12] == 0x08 && body[13] == 0x00 && body[23] == 17;
    std::deque<Bytes> &queue = udp ? expect_udp_ : expect_direct_;
    if (queue.empty()) {
      fail(std::string("unexpected ") + (udp ? "UDP" : "other") + " frame " + show(body));
      return;
    }
    if (queue.front() != body)
      fail("frame " + show(body) + "\n     expected " + show(queue.front()));
    queue.pop_front();
    bool &shown = udp ? udp_latency_shown_ : direct_latency_shown_;
    if (!shown && sends_since_settle_ == 1 && frame_start_ > sent_end_) {
      shown = true;
      std::printf("  first %s reply of %zu bytes began %lu receive clocks after the last request byte\n",
                  udp ? "UDP" : (body[13] == 0x06 ? "ARP" : "echo"), body.size(),
                  frame_start_ - sent_end_);
    }
  }

  std::string path_;
  std::string name_ = "scenario";
  std::vector<std::vector<std::string>> commands_;
  size_t next_ = 0;
  bool done_ = false;
  int failures_ = 0;

  Phase phase_ = Phase::Start;
  unsigned long rx_clocks_ = 0;
  unsigned long tx_clocks_ = 0;
  bool rx_reset_ = true;
  Bytes line_;
  size_t position_ = 0;
  int error_at_ = -1;
  int gap_left_ = 0;
  ResetKind frame_reset_ = ResetKind::None;
  ResetKind frame_reset_active_ = ResetKind::None;
  int frame_reset_at_ = 0;
  bool after_armed_ = false;
  unsigned long after_clocks_ = 0;
  unsigned long after_hold_ = 0;
  unsigned long count_left_ = 0;
  unsigned long settle_start_ = 0;
  unsigned long settle_quiet_ = 0;
  unsigned long frames_sent_ = 0;
  unsigned long sent_end_ = 0;
  unsigned long sends_since_settle_ = 0;
  bool settled_ = false;
  unsigned long frame_start_ = 0;
  bool udp_latency_shown_ = false;
  bool direct_latency_shown_ = false;

  bool tx_wanted_ = false;
  bool tx_level_ = true;
  int pulse_left_ = 0;
  bool pulse_done_ = false;
  bool released_once_ = false;
  unsigned long release_clock_ = 0;
  bool reply_reset_armed_ = false;
  size_t reply_reset_at_ = 0;
  int reply_reset_clocks_ = 0;
  uint32_t random_ = 1;

  std::deque<Bytes> expect_udp_;
  std::deque<Bytes> expect_direct_;
  std::deque<Access> accesses_;
  Access answer_{};
  bool busy_ = false;
  int countdown_ = 0;
  int latency_ = 2;
  unsigned long accesses_made_ = 0;

  std::deque<Read> reads_;
  bool capture_frozen_ = false;
  unsigned capture_record_[6] = {0, 0, 0, 0, 0, 0};

  bool in_frame_ = false;
  bool frame_error_ = false;
  bool seen_frame_ = false;
  Bytes frame_;
  unsigned long idle_ = 0;
  unsigned long frames_received_ = 0;
  unsigned long bad_frames_ = 0;
  unsigned long bad_expected_ = 0;

  bool phy_released_ = false;
  bool phy_failed_ = false;
  bool management_failed_ = false;
};

Bench *bench = nullptr;

}  // namespace

extern "C" void rx_clock(svBit *reset, svBit *valid, svBit *error, unsigned char *data, svBit delivering) {
  bench->rx_clock(reset, valid, error, data, delivering != 0);
}

extern "C" void tx_clock(svBit *reset, svBit request_valid, svBit request_write,
                         unsigned short request_address, unsigned int request_data,
                         svBit *request_ready, svBit *response_valid, unsigned char *response_status,
                         unsigned int *response_data, svBit read_enable, unsigned char read_channel,
                         unsigned short read_address, svBit *read_valid, svBit *read_error,
                         unsigned long long *read_data, svBit *frozen, unsigned short *frozen_pointer,
                         unsigned short *frozen_index, unsigned short *frozen_labelled,
                         unsigned short *frozen_harmonic, unsigned short *frozen_turn,
                         unsigned short *frozen_switch_turn,
                         svBit phy_reset_n, svBit mdc, svBit mdio_drive) {
  uint64_t data = 0;
  bench->tx_clock(reset, request_valid, request_write, request_address, request_data, request_ready,
                  response_valid, response_status, response_data, read_enable, read_channel,
                  read_address, read_valid, read_error, &data, frozen, frozen_pointer, frozen_index,
                  frozen_labelled, frozen_harmonic, frozen_turn, frozen_switch_turn, phy_reset_n, mdc,
                  mdio_drive);
  *read_data = data;
}

extern "C" void wire_byte(svBit enable, svBit error, unsigned char data) {
  bench->wire_byte(enable != 0, error != 0, data);
}

int main(int argc, char **argv) {
  int passed = 0;
  int failed = 0;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument.rfind("+phy_reset_clocks=", 0) == 0) {
      phy_reset_clocks = unsigned(std::stoul(argument.substr(18)));
      continue;
    }
    Bench scenario(argument);
    if (!scenario.load()) {
      std::printf("FAIL cannot read %s\n", argument.c_str());
      ++failed;
      continue;
    }
    bench = &scenario;
    {
      auto context = std::make_unique<VerilatedContext>();
      context->quiet(true);
      auto top = std::make_unique<Vtb_host_bridge>(context.get());
#ifdef HOST_BRIDGE_TRACE
      context->traceEverOn(true);
      VerilatedVcdC trace;
      top->trace(&trace, 99);
      trace.open((argument + ".vcd").c_str());
#endif
      while (!scenario.done() && !context->gotFinish()) {
        top->eval();
#ifdef HOST_BRIDGE_TRACE
        if (context->time() < 100000000) trace.dump(context->time());
#endif
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
      }
      scenario.finish();
      top->final();
#ifdef HOST_BRIDGE_TRACE
      trace.close();
#endif
    }
    if (scenario.failures() == 0) {
      std::printf("PASS %s: %lu frames sent, %lu replies, %lu register accesses\n",
                  scenario.name().c_str(), scenario.frames_sent(), scenario.frames_received(),
                  scenario.accesses_made());
      ++passed;
    } else {
      std::printf("FAIL %s\n", scenario.name().c_str());
      ++failed;
    }
    std::fflush(stdout);
  }
  std::printf("host_bridge: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
