// Comb testbench

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vcomb.h"
#include "bundle.h"
#include "comb.h"
#include "grid_timing.h"
#include "verilated.h"

namespace {

constexpr int kHistory = 512;
constexpr int kClearClocks = 1025;
constexpr int kOutputDelay = 6;  // in valid to out valid
// grid_fire to the grid sample at in, through the grid resampler
constexpr int kGridLatency = otfb::comb::kGridLatency;

// BAD_INPUT=crowded sends two grid samples 5 clocks apart; the comb's own check must stop the run.
std::string bad_input() {
  const char* value = std::getenv("BAD_INPUT");
  return value ? value : "";
}

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
  std::printf("  %s  %s\n", ok ? "pass" : "FAIL", what.c_str());
  (ok ? passed : failed)++;
}

// The comb rule in floating point, rounding half up and saturating to 18 bits
double rule(double feedback, double previous, double gain, double x) {
  const double total = std::floor(feedback * previous + 0.5) + std::floor(gain * x + 0.5);
  return std::min(131071.0, std::max(-131072.0, total));
}

struct Expected {
  int64_t due;  // clock on which out must be valid
  uint16_t index;
  double i, q;  // the floating-point comb
};

class Bench {
 public:
  Bench() : top_(std::make_unique<Vcomb>()), random_(2024) {
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
    reference_i_.assign(kHistory, 0.0);
    reference_q_.assign(kHistory, 0.0);
  }
  ~Bench() { top_->final(); }

  // reset, then the sweep: grid samples are dropped, and the first turn after it sees zero history
  void clearing() {
    std::printf("phase clearing after reset\n");
    begin_phase();
    reset(3);
    settings_.comb_feedback = 100000;
    settings_.comb_gain = 70000;
    timing_.period = [](int64_t) { return 6.7; };
    int dropped = 0;
    for (int64_t n = 0; n < kClearClocks + 64 * 8; n++) {
      const Drive drive = step([this] { return random_sample(); });
      if (drive.in.valid && cycle_ < clear_until_) dropped++;
      tick(drive);
    }
    flush();
    check(dropped > 100 && dropped_outputs_ == 0 && bad_outputs_ == 0 && compared_ > 60,
          "samples in the sweep are dropped, the first turn after it sees zero history (" +
              std::to_string(dropped) + " dropped, " + std::to_string(compared_) + " compared, " +
              std::to_string(bad_outputs_ + dropped_outputs_) + " wrong)");
    finish_phase("clearing");
  }

  // a = 0.5, b = 1: one impulse echoes every 64 samples, halving
  void impulse() {
    std::printf("phase impulse with a = 0.5, b = 1\n");
    begin_phase();
    reset(3);
    for (int n = 0; n < kClearClocks; n++) tick(Drive{});
    settings_.comb_feedback = 1 << 16;
    settings_.comb_gain = 1 << 16;
    timing_.period = [](int64_t) { return 7.3; };
    const int turns = kHistory / 64;
    const int32_t amplitude_i = 100000;
    const int32_t amplitude_q = -33333;
    int slots = 0;
    int64_t impulse_slot = -1;
    echoes_.clear();
    while (slots < kHistory) {
      tick(step([&] {
        otfb::iq_t value{true, 0, 0};
        if (slots == 5) {
          impulse_slot = timing_.last_fire.index & 0x1FF;
          value = {true, amplitude_i, amplitude_q};
        }
        slots++;
        return value;
      }));
    }
    flush();

    // expected echoes by the rule, zero elsewhere
    bool ok = true;
    double echo_i = amplitude_i, echo_q = amplitude_q;
    std::string listing;
    for (int k = 0; k < turns; k++) {
      const uint16_t index = static_cast<uint16_t>((impulse_slot + 64 * k) % kHistory);
      const auto found = echoes_.find(index);
      const bool match = found != echoes_.end() && found->second.first == echo_i && found->second.second == echo_q;
      ok = ok && match;
      listing += " " + std::to_string(static_cast<int>(echo_i));
      echo_i = rule(0.5, echo_i, 0.0, 0.0);
      echo_q = rule(0.5, echo_q, 0.0, 0.0);
    }
    for (const auto& [index, value] : echoes_) {
      if ((index - impulse_slot + kHistory) % 64 != 0 && (value.first != 0 || value.second != 0)) ok = false;
    }
    check(ok && bad_outputs_ == 0, "impulse echoes every 64 samples, halving:" + listing);
    finish_phase("impulse");
  }

  // random samples and settings against the floating-point comb and the model
  void random_traffic(const std::string& name, bool reset_midway) {
    std::printf("phase %s\n", name.c_str());
    begin_phase();
    timing_.period = [](int64_t clock) { return 6.25 + 2.08 * (0.5 + 0.5 * std::sin(clock * 1e-4)); };
    int slots = 0;
    int64_t last_in = -100;
    const int64_t length = 120000;
    bool change_settings = false;
    for (int64_t n = 0; n < length; n++) {
      if (reset_midway && n == length / 2) {
        reset(4);
        for (int k = 0; k < kClearClocks; k++) tick(Drive{});
        last_in = -100;
      }
      // change the settings between slots only
      if (n % 20000 == 0) change_settings = true;
      if (change_settings && cycle_ - last_in > 8) {
        change_settings = false;
        settings_.comb_feedback = static_cast<int32_t>(random_() % 262144) - 131072;
        settings_.comb_gain = static_cast<int32_t>(random_() % 262144) - 131072;
        if (n >= 40000 && n < 60000) settings_.comb_feedback = -131072;
        if (n >= 60000 && n < 80000) settings_.comb_gain = -131072;
      }
      Drive drive = step([this] {
        otfb::iq_t value = random_sample();
        if (random_() % 4 == 0) value.i = (random_() & 1) ? 131071 : -131072;
        return value;
      });
      if (drive.in.valid) {
        last_in = cycle_;
        slots++;
      } else if (bad_input() == "crowded" && n > length / 2 && cycle_ - last_in == 5) {
        drive.in.valid = true;
        drive.in_index = static_cast<uint16_t>((timing_.last_fire.index + 1) % kHistory);
      }
      tick(drive);
    }
    flush();
    check(slots > 1000 && compared_ > 1000 && bad_outputs_ == 0 && dropped_outputs_ == 0,
          name + ": every slot comes out " + std::to_string(kOutputDelay) +
              " clocks later with its index and equals the floating-point comb (" + std::to_string(compared_) +
              " slots, " + std::to_string(bad_outputs_ + dropped_outputs_) + " wrong, " +
              std::to_string(saturated_) + " saturated)");
    finish_phase(name);
  }

  // The 64 samples after a harmonic switch read zero in place of y[n-64]:
  // an impulse stops echoing at the switch turn, and every restarted sample
  // comes out as the rounded b*x whatever the history.
  void restart() {
    std::printf("phase restart after a harmonic switch\n");
    begin_phase();
    reset(3);
    for (int n = 0; n < kClearClocks; n++) tick(Drive{});
    settings_.comb_feedback = 1 << 16;
    settings_.comb_gain = 1 << 16;
    timing_.period = [](int64_t) { return 7.1; };

    // the impulse enters in the turn that starts at the next multiple of 64, the switch two turns later
    const uint64_t first_turn = (timing_.last_fire.index / 64 + 2) * 64;
    restart_from_ = first_turn + 128;
    restart_until_ = restart_from_ + 64;
    const int32_t amplitude_i = -120000;
    const int32_t amplitude_q = 77777;
    int64_t impulse_slot = -1;
    echoes_.clear();
    while (timing_.last_fire.index < first_turn + 5 * 64) {
      tick(step([&] {
        otfb::iq_t value{true, 0, 0};
        if (timing_.last_fire.index == first_turn + 5) {
          impulse_slot = timing_.last_fire.index & 0x1FF;
          value = {true, amplitude_i, amplitude_q};
        }
        return value;
      }));
    }
    flush();
    bool ok = impulse_slot >= 0;
    std::string listing;
    for (int k = 0; k < 5 && ok; k++) {
      const uint16_t index = static_cast<uint16_t>((impulse_slot + 64 * k) % kHistory);
      const auto found = echoes_.find(index);
      const double expected_i = k == 0 ? amplitude_i : k == 1 ? rule(0.5, amplitude_i, 0.0, 0.0) : 0.0;
      const double expected_q = k == 0 ? amplitude_q : k == 1 ? rule(0.5, amplitude_q, 0.0, 0.0) : 0.0;
      const bool match = found != echoes_.end() && found->second.first == expected_i && found->second.second == expected_q;
      ok = ok && match;
      listing += " " + (found == echoes_.end() ? std::string("none") : std::to_string(static_cast<int>(found->second.first)));
    }
    check(ok && bad_outputs_ == 0 && restarted_ == 64,
          "impulse echoes once and stops at the switch turn:" + listing + " (" + std::to_string(restarted_) +
              " samples restarted)");

    // random samples and settings across a switch
    restarted_ = 0;
    restart_wrong_ = 0;
    timing_.period = [](int64_t clock) { return 6.25 + 2.08 * (0.5 + 0.5 * std::sin(clock * 3e-4)); };
    settings_.comb_feedback = 117000;
    settings_.comb_gain = -90000;
    const uint64_t start = (timing_.last_fire.index / 64 + 3) * 64;
    restart_from_ = start;
    restart_until_ = start + 64;
    while (timing_.last_fire.index < start + 4 * 64) tick(step([this] { return random_sample(); }));
    flush();
    check(restarted_ == 64 && restart_wrong_ == 0 && bad_outputs_ == 0 && dropped_outputs_ == 0,
          "every sample of the switch turn comes out as round(b*x), the turns around it follow the recursion (" +
              std::to_string(restarted_) + " restarted, " + std::to_string(restart_wrong_ + bad_outputs_) + " wrong)");
    restart_from_ = restart_until_ = 0;
    finish_phase("restart");
  }

 private:
  struct Drive {
    otfb::timing_t timing;
    otfb::iq_t in;
    uint16_t in_index = 0;
    bool restart = false;
  };

  struct Pending {
    int64_t due;
    uint16_t index;
    otfb::iq_t value;
    bool restart;
  };

  otfb::iq_t random_sample() {
    return {true, static_cast<int32_t>(random_() % 262144) - 131072, static_cast<int32_t>(random_() % 262144) - 131072};
  }

  // One clock of the bundle. A fire hands its sample to the comb kGridLatency clocks later,
  // as the grid resampler does, and fires in the switch turn carry the restart mark.
  Drive step(const std::function<otfb::iq_t()>& sample) {
    Drive drive;
    drive.timing = timing_.step();
    if (drive.timing.grid_fire) {
      const uint64_t fire = timing_.last_fire.index;
      drive.timing.restart = fire >= restart_from_ && fire < restart_until_;
      pending_.push_back({cycle_ + kGridLatency, drive.timing.grid_index, sample(), drive.timing.restart});
    }
    if (!pending_.empty() && pending_.front().due == cycle_) {
      drive.in = pending_.front().value;
      drive.in.valid = true;
      drive.in_index = pending_.front().index;
      drive.restart = pending_.front().restart;
      pending_.pop_front();
    }
    return drive;
  }

  void begin_phase() {
    mismatches_ = 0;
    bad_outputs_ = 0;
    dropped_outputs_ = 0;
    compared_ = 0;
    saturated_ = 0;
    copy_errors_ = 0;
  }

  void finish_phase(const std::string& name) {
    check(mismatches_ == 0, name + ": RTL equals the model on every clock (" + std::to_string(mismatches_) +
                                " mismatches)");
    check(copy_errors_ == 0, name + ": comb_input is the input one clock later");
  }

  void reset(int clocks) {
    for (int n = 0; n < clocks; n++) {
      Drive drive;
      apply(drive, true);
    }
    expected_.clear();
    pending_.clear();
    reference_i_.assign(kHistory, 0.0);
    reference_q_.assign(kHistory, 0.0);
    clear_until_ = cycle_ + kClearClocks;
  }

  // Let the samples in flight arrive and leave, with no more fires.
  void flush() {
    timing_.enabled = false;
    for (int n = 0; n < kGridLatency + 16; n++) tick(step([] { return otfb::iq_t{}; }));
    timing_.enabled = true;
  }

  // one clock; every accepted slot is expected at the output with the floating-point comb's value
  void tick(Drive drive) {
    if (drive.in.valid) {
      const bool accepted = cycle_ >= clear_until_;
      if (accepted) {
        const uint16_t n = drive.in_index;
        const uint16_t previous = static_cast<uint16_t>((n + kHistory - 64) % kHistory);
        const double a = settings_.comb_feedback / 131072.0;
        const double b = settings_.comb_gain / 65536.0;
        const double yi = rule(a, drive.restart ? 0.0 : reference_i_[previous], b, drive.in.i);
        const double yq = rule(a, drive.restart ? 0.0 : reference_q_[previous], b, drive.in.q);
        if (drive.restart) {
          restarted_++;
          if (yi != rule(0.0, 0.0, b, drive.in.i) || yq != rule(0.0, 0.0, b, drive.in.q)) restart_wrong_++;
        }
        if (std::fabs(yi) >= 131071 || std::fabs(yq) >= 131071) saturated_++;
        reference_i_[n] = yi;
        reference_q_[n] = yq;
        expected_.push_back({cycle_ + kOutputDelay, n, yi, yq});
      }
    }
    apply(drive, false);
  }

  void apply(const Drive& drive, bool reset) {
    otfb::combInputs in;
    in.rst = reset;
    in.settings = settings_;
    in.timing = drive.timing;
    in.in = drive.in;
    in.in_index = drive.in_index;

    top_->rst = in.rst;
    otfb_tb::pack_settings(top_->settings.data(), in.settings);
    otfb_tb::pack_timing(top_->timing.data(), in.timing);
    top_->in = otfb_tb::pack_iq(in.in);
    top_->in_index = in.in_index;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    otfb::combOutputs expected;
    model_.clock(in, expected);
    const otfb::iq_t data = otfb_tb::unpack_iq(top_->out);
    const uint16_t data_index = top_->out_index;
    const otfb::iq_t copy = otfb_tb::unpack_iq(top_->comb_input);
    top_->clk = 0;
    top_->eval();
    if (Verilated::gotError()) {
      std::printf("  simulation stopped on an assertion\n");
      std::printf("comb: %d passed, %d failed\n", passed, failed + 1);
      std::exit(1);
    }

    // outputs after this edge are valid during the next clock
    const int64_t during = cycle_ + 1;
    if (data.valid != expected.out.valid ||
        (data.valid && (data.i != expected.out.i || data.q != expected.out.q || data_index != expected.out_index)) ||
        copy.valid != expected.comb_input.valid ||
        (copy.valid && (copy.i != expected.comb_input.i || copy.q != expected.comb_input.q))) {
      if (mismatches_ < 5)
        std::printf("  clock %lld: RTL out %d %d %d, model %d %d %d\n", static_cast<long long>(cycle_), data.valid,
                    data.i, data.q, expected.out.valid, expected.out.i, expected.out.q);
      mismatches_++;
    }
    if (copy.valid != drive.in.valid || (copy.valid && (copy.i != drive.in.i || copy.q != drive.in.q)))
      copy_errors_++;

    if (!reset) {
      while (!expected_.empty() && expected_.front().due < during) {
        expected_.pop_front();
        dropped_outputs_++;
      }
      if (data.valid) {
        if (expected_.empty() || expected_.front().due != during) {
          bad_outputs_++;
        } else {
          const Expected slot = expected_.front();
          expected_.pop_front();
          compared_++;
          if (data.i != slot.i || data.q != slot.q || data_index != slot.index) {
            if (bad_outputs_ < 5)
              std::printf("  index %u: out %d %d #%u, floating-point comb %.0f %.0f\n", slot.index, data.i, data.q,
                          data_index, slot.i, slot.q);
            bad_outputs_++;
          }
          echoes_[slot.index] = {data.i, data.q};
        }
      }
    }
    cycle_++;
  }

  std::unique_ptr<Vcomb> top_;
  otfb::comb model_;
  otfb_tb::GridTiming timing_;
  std::mt19937_64 random_;
  otfb::channel_config_t settings_;
  std::vector<double> reference_i_, reference_q_;
  std::deque<Expected> expected_;
  std::deque<Pending> pending_;
  uint64_t restart_from_ = 0, restart_until_ = 0;
  int restarted_ = 0, restart_wrong_ = 0;
  std::map<uint16_t, std::pair<double, double>> echoes_;
  int64_t cycle_ = 0;
  int64_t clear_until_ = 0;
  int mismatches_ = 0, bad_outputs_ = 0, dropped_outputs_ = 0, compared_ = 0, saturated_ = 0, copy_errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::fatalOnError(false);
  Bench bench;
  bench.clearing();
  bench.impulse();
  bench.random_traffic("random samples and settings", false);
  bench.random_traffic("random samples with a reset in mid-traffic", true);
  bench.restart();
  std::printf("comb: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
