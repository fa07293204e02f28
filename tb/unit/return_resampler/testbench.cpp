// Return resampler testbench

#include <cmath>
#include <complex>
#include <cstdio>
#include <climits>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vreturn_resampler.h"
#include "Vreturn_resampler___024root.h"
#include "bundle.h"
#include "grid_timing.h"
#include "return_resampler.h"
#include "verilated.h"

namespace {

constexpr double kAmplitude = 0.9 * 131072.0;
constexpr double kLimit = -80.0;  // the specification's limit per resampler, dBc
constexpr int kSettle = 400;      // clocks after a segment starts before its checks count
constexpr int kClearClocks = 512;
// grid_fire to comb output: 9 clocks in the grid resampler and 6 in the comb
constexpr int kCombDelay = 15;
// a set is complete in the set memory for a read 11 clocks after its input
constexpr int kSetReady = 11;

// BAD_INPUT=late delivers every grid sample 9 clocks late, BAD_INPUT=crowded two inputs
// 5 clocks apart; the checks must catch both.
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

struct Segment {
  std::string name;
  double cycles_per_sample;  // tone in the history, or NaN for random samples
  std::function<double(int64_t)> period;
  std::function<double(int64_t)> delay;
  int64_t length;
  bool reset_midway = false;
  bool switch_midway = false;  // mark the instants around a harmonic switch to give zero
};

struct Instant {
  int64_t clock;
  double position;
  bool scored;
  bool zero;
};

struct Arrival {
  int64_t clock;
  int64_t absolute;
  otfb::iq_t value;
};

class Bench {
 public:
  Bench() : top_(std::make_unique<Vreturn_resampler>()), random_(99) {
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
    for (int n = 0; n < 4; n++) tick(true);
    accepted_from_ = cycle_ + kClearClocks;
  }
  ~Bench() { top_->final(); }

  void run(const Segment& segment) {
    std::printf("segment %s\n", segment.name.c_str());
    mismatches_ = 0;
    bad_outputs_ = 0;
    outputs_ = 0;
    instants_ = 0;
    out_of_order_ = 0;
    steps_ = 0;
    late_sets_ = 0;
    least_slack_ = INT64_MAX;
    zero_marked_ = 0;
    zero_outputs_ = 0;
    zero_wrong_ = 0;
    zero_from_ = zero_until_ = INT64_MIN;
    floor_steps_up_ = 0;
    floor_steps_down_ = 0;
    error_power_ = 0;
    signal_power_ = 0;
    tone_ = segment.cycles_per_sample;
    const int64_t start = cycle_;
    first_index_ = timing_.last_fire.index + 1;
    // D and T_g jump between segments, so the checks wait for the new window
    settled_from_ = cycle_ + kSettle;
    last_read_ = -1;
    for (Instant& instant : instants_queue_) instant.scored = false;
    timing_.period = [&](int64_t clock) { return segment.period(clock - start); };
    timing_.delay = [&](int64_t clock) { return segment.delay(clock - start); };

    for (int64_t n = 0; n < segment.length; n++) {
      const bool in_reset = segment.reset_midway && n >= segment.length / 2 && n < segment.length / 2 + 3;
      // The switch turn starts at the grid sample S0 that the segment has reached by its middle,
      // and the instants whose window holds S0 - 64 to S0 - 1 are zero.
      if (segment.switch_midway && n == segment.length / 2) {
        zero_until_ = (static_cast<int64_t>(timing_.last_fire.index) / 64 + 1) * 64;
        zero_from_ = zero_until_ - 64;
      }
      tick(in_reset);
    }

    check(mismatches_ == 0, segment.name + ": RTL equals the model on every clock (" +
                                std::to_string(mismatches_) + " mismatches)");
    check(bad_outputs_ == 0 && outputs_ > 0 && outputs_ + 12 >= instants_,
          segment.name + ": one output per instant at " + std::to_string(otfb::return_resampler::kLatency) +
              " clocks (" + std::to_string(outputs_) + " of " + std::to_string(instants_) + ")");
    check(out_of_order_ == 0 && steps_ > 0,
          segment.name + ": sets read in history order, none lost or repeated (" + std::to_string(steps_) +
              " steps, " + std::to_string(floor_steps_up_) + " read-point steps up, " +
              std::to_string(floor_steps_down_) + " down)");
    check(late_sets_ == 0 && least_slack_ != INT64_MAX,
          segment.name + ": every set written before it is read (least margin " +
              (least_slack_ == INT64_MAX ? std::string("none") : std::to_string(least_slack_)) + " clocks)");
    if (segment.switch_midway)
      check(zero_marked_ > 64 && zero_outputs_ == zero_marked_ && zero_wrong_ == 0,
            segment.name + ": every instant whose window holds the turn before the switch gives zero (" +
                std::to_string(zero_outputs_) + " of " + std::to_string(zero_marked_) + " marked instants, " +
                std::to_string(zero_wrong_) + " not zero)");
    if (!std::isnan(tone_)) {
      const double error = 10.0 * std::log10(error_power_ / signal_power_);
      char text[200];
      std::snprintf(text, sizeof text, "%s: interpolation error %.1f dBc against %.0f dBc", segment.name.c_str(),
                    error, kLimit);
      check(error <= kLimit, text);
    }
  }

 private:
  std::complex<double> tone(double position) const {
    return kAmplitude * std::polar(1.0, 2.0 * M_PI * tone_ * position);
  }

  otfb::iq_t sample(int64_t absolute) {
    if (std::isnan(tone_)) {
      return {true, static_cast<int32_t>(random_() % 262144) - 131072,
              static_cast<int32_t>(random_() % 262144) - 131072};
    }
    const std::complex<double> x = tone(static_cast<double>(absolute));
    return {true, static_cast<int32_t>(std::lround(x.real())), static_cast<int32_t>(std::lround(x.imag()))};
  }

  // an instant counts once its six taps entered after the sweep and belong to this segment
  bool window_ready(double position) const {
    const int64_t newest = static_cast<int64_t>(std::floor(position)) + 3;
    if (newest - 5 < static_cast<int64_t>(first_index_)) return false;
    for (int64_t n = newest - 5; n <= newest; n++) {
      const auto found = arrived_.find(n);
      if (found == arrived_.end() || found->second < accepted_from_) return false;
    }
    return true;
  }

  void tick(bool reset) {
    otfb::return_resamplerInputs in;
    in.rst = reset;
    timing_.enabled = !reset;
    in.timing = timing_.step();

    // the grid sample reaches the return resampler through the grid resampler and the comb
    if (timing_.fired) {
      const int64_t absolute = static_cast<int64_t>(timing_.last_fire.index);
      int delay = kCombDelay + (bad_input() == "late" ? 9 : 0);
      if (bad_input() == "crowded" && absolute % 1000 == 999) delay -= 1;
      arrivals_.push_back({cycle_ + delay, absolute, sample(absolute)});
    }
    if (!arrivals_.empty() && arrivals_.front().clock == cycle_ && !reset) {
      const Arrival arrival = arrivals_.front();
      arrivals_.pop_front();
      in.in = arrival.value;
      in.in_index = static_cast<uint16_t>(arrival.absolute & 0x1FF);
      arrived_[arrival.absolute] = cycle_;
      if (arrived_.size() > 2048) arrived_.erase(arrived_.begin());
    }

    if (timing_.strobe) {
      const int64_t floor_now = static_cast<int64_t>(std::floor(timing_.delay(cycle_)));
      if (last_floor_ != INT64_MIN && floor_now > last_floor_) floor_steps_up_++;
      if (last_floor_ != INT64_MIN && floor_now < last_floor_) floor_steps_down_++;
      last_floor_ = floor_now;
      instants_++;
      const bool settled = cycle_ >= settled_from_ && cycle_ >= accepted_from_;
      const int64_t window_newest = static_cast<int64_t>(std::floor(timing_.position)) + 3;
      const bool zero = window_newest >= zero_from_ && window_newest - 5 < zero_until_;
      in.timing.out_zero = zero;
      if (zero) zero_marked_++;
      const bool scored = settled && window_ready(timing_.position) && !zero;
      instants_queue_.push_back({cycle_, timing_.position, scored, zero});

      // The set is read on clock s + 9 and must have entered 11 clocks before.
      const int64_t newest = static_cast<int64_t>(std::floor(timing_.position)) + 3;
      const auto found = arrived_.find(newest);
      if (settled) {
        const int64_t slack = found == arrived_.end() ? INT64_MIN
                                                      : cycle_ + otfb::return_resampler::kReadDelay -
                                                            kSetReady - found->second;
        if (slack < 0) {
          if (late_sets_ < 5) std::printf("  instant %lld reads sample %lld before its set is written\n",
                                          static_cast<long long>(cycle_), static_cast<long long>(newest));
          late_sets_++;
        } else {
          least_slack_ = std::min(least_slack_, slack);
        }
      }
      reads_queue_.push_back({cycle_ + otfb::return_resampler::kReadDelay, newest, otfb::iq_t{settled, 0, 0}});
    }
    if (reset) {
      reads_queue_.clear();
      instants_queue_.clear();
      arrivals_.clear();
      last_read_ = -1;
      accepted_from_ = cycle_ + 1 + kClearClocks;
      settled_from_ = std::max(settled_from_, accepted_from_);
    }

    top_->rst = in.rst;
    otfb_tb::pack_timing(top_->timing.data(), in.timing);
    top_->in = otfb_tb::pack_iq(in.in);
    top_->in_index = in.in_index;
    top_->eval();
    const bool read_enable = top_->rootp->return_resampler__DOT__read_enable;
    const uint16_t read_index = top_->rootp->return_resampler__DOT__read_index;

    // Every instant reads the set of its newest tap, and the sets read advance one sample at a time.
    if (read_enable && !reset) {
      if (reads_queue_.empty() || reads_queue_.front().clock != cycle_) {
        out_of_order_++;
      } else {
        const Arrival expected_read = reads_queue_.front();
        reads_queue_.pop_front();
        const bool counted = expected_read.value.valid;
        const int64_t newest = expected_read.absolute;
        if (counted && (read_index != (newest & 0x1FF) || (last_read_ >= 0 && newest != last_read_ &&
                                                           newest != last_read_ + 1))) {
          if (out_of_order_ < 5)
            std::printf("  clock %lld reads set %u, sample %lld after %lld\n", static_cast<long long>(cycle_),
                        read_index, static_cast<long long>(newest), static_cast<long long>(last_read_));
          out_of_order_++;
        }
        if (counted && last_read_ >= 0 && newest != last_read_) steps_++;
        last_read_ = counted ? newest : -1;
      }
    }
    top_->clk = 1;
    top_->eval();
    const bool expected_read = model_.read_enable();
    const uint16_t expected_index = model_.read_index();
    otfb::return_resamplerOutputs expected;
    model_.clock(in, expected);
    const otfb::iq_t out = otfb_tb::unpack_iq(top_->out);
    top_->clk = 0;
    top_->eval();
    if (Verilated::gotError()) {
      std::printf("  simulation stopped on an assertion\n");
      std::printf("return_resampler: %d passed, %d failed\n", passed, failed + 1);
      std::exit(1);
    }

    if (read_enable != expected_read || (read_enable && read_index != expected_index) ||
        out.valid != expected.out.valid || (out.valid && (out.i != expected.out.i || out.q != expected.out.q))) {
      if (mismatches_ < 5)
        std::printf("  clock %lld: RTL %d #%u %d %d %d, model %d #%u %d %d %d\n", static_cast<long long>(cycle_),
                    read_enable, read_index, out.valid, out.i, out.q, expected_read, expected_index,
                    expected.out.valid, expected.out.i, expected.out.q);
      mismatches_++;
    }

    // outputs after this edge are valid during the next clock
    const int64_t during = cycle_ + 1;
    if (out.valid && !reset) {
      outputs_++;
      if (instants_queue_.empty() || during - instants_queue_.front().clock != otfb::return_resampler::kLatency) {
        bad_outputs_++;
      } else {
        const Instant instant = instants_queue_.front();
        instants_queue_.pop_front();
        if (instant.zero) {
          zero_outputs_++;
          if (out.i != 0 || out.q != 0) zero_wrong_++;
        }
        if (instant.scored && !std::isnan(tone_)) {
          const std::complex<double> ideal = tone(instant.position);
          error_power_ += std::norm(std::complex<double>(out.i, out.q) - ideal);
          signal_power_ += std::norm(ideal);
        }
      }
    }
    cycle_++;
  }

  std::unique_ptr<Vreturn_resampler> top_;
  otfb::return_resampler model_;
  otfb_tb::GridTiming timing_;
  std::mt19937_64 random_;
  std::deque<Instant> instants_queue_;
  std::deque<Arrival> arrivals_;
  std::deque<Arrival> reads_queue_;  // expected set reads, valid if the instant is counted
  std::map<int64_t, int64_t> arrived_;  // absolute sample to the clock it entered
  double tone_ = 0;
  int64_t cycle_ = 0;
  int64_t settled_from_ = 0;
  int64_t accepted_from_ = 0;
  int64_t last_read_ = -1;
  int64_t last_floor_ = INT64_MIN;
  int64_t least_slack_ = INT64_MAX;
  uint64_t first_index_ = 0;
  int mismatches_ = 0, bad_outputs_ = 0, outputs_ = 0, instants_ = 0, out_of_order_ = 0, steps_ = 0;
  int late_sets_ = 0;
  int zero_marked_ = 0, zero_outputs_ = 0, zero_wrong_ = 0;
  int64_t zero_from_ = INT64_MIN, zero_until_ = INT64_MIN;
  int floor_steps_up_ = 0, floor_steps_down_ = 0;
  double error_power_ = 0, signal_power_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::fatalOnError(false);

  const double slowest = 80e6 / (64 * 150e3);
  const double fastest = 80e6 / (64 * 200e3);
  const double megahertz = 1e6 * slowest / 80e6;  // cycles per grid sample at the slowest grid
  const double nan = std::nan("");
  auto fixed = [](double value) { return [value](int64_t) { return value; }; };

  // D ramps over two integers and back, 0.002 samples per clock, far faster than any sweep
  auto ramp = [](int64_t clock) {
    const double x = std::fmod(clock * 0.002, 8.0);
    return 20.1 + (x < 4.0 ? x : 8.0 - x) * 0.6;
  };
  // D steps by 0.05 across an integer every 333 clocks
  auto steps = [](int64_t clock) { return (clock / 333) % 2 == 0 ? 30.97 : 31.02; };
  // T_g sweeps between the grid limits
  auto sweep = [slowest, fastest](int64_t clock) {
    return fastest + (slowest - fastest) * (0.5 + 0.5 * std::sin(clock * 2e-4));
  };
  // D near its bound, so that the newest tap is the latest sample the timing allows
  auto bound = [](int64_t clock) { return 60.5 + 0.49 * std::sin(clock * 1e-3); };

  Bench bench;
  const Segment segments[] = {
      {"random history, fastest grid", nan, fixed(fastest), fixed(20.4), 20000},
      {"random history, sweep and D ramp", nan, sweep, ramp, 40000},
      {"random history, fastest grid, D at its bound", nan, fixed(fastest), bound, 20000},
      {"+0.25 MHz, slowest grid", 0.25 * megahertz, fixed(slowest), fixed(24.3), 20000},
      {"-0.50 MHz, slowest grid", -0.50 * megahertz, fixed(slowest), fixed(24.7), 20000},
      {"+0.75 MHz, slowest grid", 0.75 * megahertz, fixed(slowest), fixed(24.9), 20000},
      {"+1.00 MHz, slowest grid", 1.00 * megahertz, fixed(slowest), fixed(25.5), 40000},
      {"-1.00 MHz, slowest grid", -1.00 * megahertz, fixed(slowest), fixed(25.5), 40000},
      {"+1.00 MHz, D ramps up and down", 1.00 * megahertz, fixed(slowest), ramp, 80000},
      {"-1.00 MHz, D steps up and down", -1.00 * megahertz, fixed(slowest), steps, 80000},
      {"+1.00 MHz, sweep and D ramp", 1.00 * megahertz, sweep, ramp, 80000},
      {"-1.00 MHz, D ramp with reset", -1.00 * megahertz, fixed(slowest), ramp, 40000, true},
      {"random history, harmonic switch", nan, fixed(fastest), fixed(20.4), 20000, false, true},
      {"+1.00 MHz, sweep and D ramp, harmonic switch", 1.00 * megahertz, sweep, ramp, 40000, false, true},
  };
  for (const Segment& segment : segments) bench.run(segment);

  std::printf("return_resampler: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
