// Decimator unit test

#include <deque>
#include <memory>

#include "Vtb_decimator.h"
#include "decimator.h"
#include "generated/filters.h"
#include "measure.h"
#include "verilated.h"

using bench::complex;

namespace {

int32_t signed_field(uint32_t value, int width) { return static_cast<int32_t>(value << (32 - width)) >> (32 - width); }

struct Bench {
  Vtb_decimator rtl;
  otfb::decimator model;
  uint64_t clock_count = 0;
  uint64_t mismatches = 0;

  // one clock; out holds the RTL's outputs after the edge
  void step(bool rst, bool valid, bool quadrature, bool keep, int32_t sample, otfb::iq_t& out) {
    rtl.clk = 0;
    rtl.rst = rst;
    rtl.in_valid = valid;
    rtl.in_quadrature = quadrature;
    rtl.in_keep = keep;
    rtl.in_sample = static_cast<uint32_t>(sample) & 0x3FFFF;
    rtl.eval();

    otfb::decimatorInputs in;
    in.rst = rst;
    in.in_valid = valid;
    in.in_quadrature = quadrature;
    in.in_keep = keep;
    in.in_sample = sample;
    otfb::decimatorOutputs expected;
    model.clock(in, expected);

    rtl.clk = 1;
    rtl.eval();
    clock_count++;

    out = {static_cast<bool>(rtl.out_valid), signed_field(rtl.out_i, 18), signed_field(rtl.out_q, 18)};
    const bool same = out.valid == expected.out.valid &&
                      (!out.valid || (out.i == expected.out.i && out.q == expected.out.q));
    if (!same && mismatches++ < 5)
      std::printf("mismatch at clock %llu: rtl %d %d %d, model %d %d %d\n", static_cast<unsigned long long>(clock_count),
                  out.valid, out.i, out.q, expected.out.valid, expected.out.i, expected.out.q);
  }
};

// Direct-form references over the last 31 samples: the rounded sum of the specification,
// S = sum sgn(h[i]) floor((|h[i]| x[n-i] + 2^16) / 2^17), divided by 4 with ties to even and
// saturated, and the exact value sum h[i] x[n-i] / 2^19 in floating point.
int64_t reference(const std::deque<int64_t>& history, bool ties_up) {
  int64_t sum = 0;
  for (int i = 0; i < 31; i++) {
    const int64_t coeff = otfb::filters::DECIMATOR_COEFF[i < 16 ? i : 30 - i];
    const int64_t magnitude = (coeff < 0 ? -coeff : coeff) * history[history.size() - 1 - i];
    sum += coeff < 0 ? -((magnitude + 65536) >> 17) : (magnitude + 65536) >> 17;
  }
  const int64_t quotient = sum >> 2;
  const int64_t remainder = sum - 4 * quotient;
  const bool up = remainder > 2 || (remainder == 2 && (ties_up || (quotient & 1) != 0));
  const int64_t scaled = quotient + (up ? 1 : 0);
  return scaled > 131071 ? 131071 : (scaled < -131072 ? -131072 : scaled);
}

double exact(const std::deque<int64_t>& history) {
  double sum = 0;
  for (int i = 0; i < 31; i++)
    sum += static_cast<double>(otfb::filters::DECIMATOR_COEFF[i < 16 ? i : 30 - i]) * static_cast<double>(history[history.size() - 1 - i]);
  return sum / 524288.0;
}

struct Expected {
  int64_t i, q;
  double exact_i, exact_q;
  bool uniform;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bench::Checks checks("decimator");
  auto bench = std::make_unique<Bench>();
  bench::Random random(37);
  otfb::iq_t out;
  const std::string bad = bench::environment("BAD");
  // BAD=delay measures the passband against a group delay of 16 samples
  const int group_delay = 15 + (bad == "delay" ? 1 : 0);
  // BAD=latency expects the output one clock late
  const int documented_latency = otfb::decimator::kLatency + (bad == "latency" ? 1 : 0);
  // BAD=rounding rounds the reference's ties up, BAD=noise sets the rms limit to 0.50 LSB,
  // BAD=idle sets the small-input mean limit to 0.0005 LSB and BAD=stopband moves the
  // stopband limit to -99 dB
  const bool ties_up = bad == "rounding";
  const double noise_limit = bad == "noise" ? 0.50 : 0.51;
  const double mean_limit = bad == "idle" ? 0.0005 : 0.02;
  const double stop_limit = bad == "stopband" ? -99.0 : -97.0;

  for (int n = 0; n < 4; n++) bench->step(true, false, false, false, 0, out);

  // random words, with gaps between samples, full-scale runs and resets
  std::printf("random streams against the model\n");
  int mode = 0, reset_left = 0, mode_age = 0;
  bool i_taken = false;  // an I word has entered since the last reset
  bool quadrature = false, keep = false;
  int32_t q_word = 0;
  std::deque<int64_t> history_i(31, 0), history_q(31, 0);
  std::deque<Expected> references;
  uint64_t compared = 0, wrong = 0, saturated = 0, counted = 0;
  double error_sum = 0, error_power = 0;
  for (int n = 0; n < 400000; n++) {
    if (n % 10000 == 0) {
      mode = static_cast<int>(random.range(0, 2));
      mode_age = 0;
    }
    mode_age++;
    if (n % 70000 == 35000) reset_left = 2;
    const bool rst = reset_left > 0;
    if (rst) {
      reset_left--;
      quadrature = false;
      keep = false;
      history_i.assign(31, 0);
      history_q.assign(31, 0);
      references.clear();
      i_taken = false;
    }
    bool valid = true;
    int32_t sample = 0;
    if (!quadrature) {
      // a new sample may wait one launch
      if (mode == 1 && random.range(0, 2) == 0) valid = false;
      if (valid) {
        keep = !keep;
        if (mode == 2) {
          sample = random.range(0, 1) ? 131071 : -131072;
          q_word = random.range(0, 1) ? 131071 : -131072;
        } else {
          sample = static_cast<int32_t>(random.range(-131072, 131071));
          q_word = static_cast<int32_t>(random.range(-131072, 131071));
        }
      }
    } else {
      sample = q_word;
    }
    const bool this_quadrature = quadrature;
    if (valid && !rst) {
      (this_quadrature ? history_q : history_i).push_back(sample);
      (this_quadrature ? history_q : history_i).pop_front();
      // A Q word whose I came during reset is paired with the cleared I register.
      if (!this_quadrature) i_taken = true;
      if (this_quadrature && keep)
        references.push_back({i_taken ? reference(history_i, ties_up) : 0, reference(history_q, ties_up), exact(history_i),
                              exact(history_q), i_taken && mode != 2 && mode_age > 200});
    }
    if (valid) quadrature = !quadrature;
    bench->step(rst, valid, this_quadrature, keep, sample, out);
    if (rst || !out.valid) continue;
    if (references.empty()) {
      wrong++;
      continue;
    }
    compared++;
    const Expected& expected = references.front();
    if (out.i != expected.i || out.q != expected.q) {
      if (wrong < 5)
        std::printf("differs at clock %llu: rtl %d %d, direct form %lld %lld\n", static_cast<unsigned long long>(bench->clock_count),
                    out.i, out.q, static_cast<long long>(expected.i), static_cast<long long>(expected.q));
      wrong++;
    }
    if (std::abs(expected.i) == 131071 || expected.i == -131072) saturated++;
    // error against the exact sum, uniform words away from the limits
    for (const auto& [value, ideal] : {std::pair<int, double>{out.i, expected.exact_i}, {out.q, expected.exact_q}}) {
      if (!expected.uniform || std::fabs(ideal) > 131000.0) continue;
      error_sum += value - ideal;
      error_power += (value - ideal) * (value - ideal);
      counted++;
    }
    references.pop_front();
  }
  const double bias = error_sum / static_cast<double>(counted);
  const double rms = std::sqrt(error_power / static_cast<double>(counted));
  checks.check(bench->mismatches == 0, "model", bench::format("%.0f mismatching clocks in 400000", bench->mismatches));
  checks.check(compared > 50000 && wrong == 0 && saturated > 100, "direct form",
               bench::format("%.0f outputs against the rounded direct-form sum, %.0f differ, %.0f at the limits", compared, wrong, saturated));
  std::printf("error against the exact sum over %llu words: mean %+.4f LSB, rms %.4f LSB\n",
              static_cast<unsigned long long>(counted), bias, rms);
  checks.check(counted > 100000 && std::fabs(bias) <= 0.02, "bias", bench::format("mean error %+.4f LSB, limit 0.02 LSB", bias));
  checks.check(counted > 100000 && rms <= noise_limit, "noise", bench::format("rms error %.4f LSB, limit %.2f LSB", rms, noise_limit));

  // Zero words after reset and after a full-scale burst. Once the line holds only zeros,
  // every output must be exactly zero.
  std::printf("zero input\n");
  for (int n = 0; n < 4; n++) bench->step(true, false, false, false, 0, out);
  uint64_t idle_outputs = 0, idle_nonzero = 0;
  for (int burst = 0; burst < 2; burst++) {
    for (int n = 0; n < 4 * 64; n++) {
      const int32_t word = burst ? static_cast<int32_t>(random.range(-131072, 131071)) : 0;
      bench->step(false, true, n & 1, (n & 2) == 0, word, out);
    }
    for (int n = 0; n < 4 * 2000; n++) {
      bench->step(false, true, n & 1, (n & 2) == 0, 0, out);
      if (!out.valid || n < 4 * 40) continue;
      idle_outputs++;
      if (out.i != 0 || out.q != 0) {
        if (idle_nonzero++ < 3) std::printf("  nonzero output %d %d for zero input\n", out.i, out.q);
      }
    }
  }
  checks.check(idle_outputs > 3000 && idle_nonzero == 0, "zero input",
               bench::format("%.0f of %.0f outputs nonzero", idle_nonzero, idle_outputs));

  // Small Gaussian words, rounded to integers, against the exact sum
  std::printf("small inputs against the exact sum\n");
  double worst_small = 0;
  for (double sigma : {0.5, 1.0, 2.0}) {
    for (int n = 0; n < 4; n++) bench->step(true, false, false, false, 0, out);
    std::deque<int64_t> small_i(31, 0), small_q(31, 0);
    std::deque<std::pair<double, double>> ideal;
    double small_sum = 0, small_power = 0;
    uint64_t small_count = 0;
    for (int n = 0; n < 4 * 40000; n++) {
      const double radius = std::sqrt(-2.0 * std::log(1.0 - random.uniform()));
      const double angle = 2.0 * bench::kPi * random.uniform();
      const int32_t word = static_cast<int32_t>(std::lround(sigma * radius * std::cos(angle)));
      const bool second = n & 1, keep_this = (n & 2) == 0;
      auto& history = second ? small_q : small_i;
      history.push_back(word);
      history.pop_front();
      if (second && keep_this) ideal.emplace_back(exact(small_i), exact(small_q));
      bench->step(false, true, second, keep_this, word, out);
      if (!out.valid) continue;
      const auto [ideal_i, ideal_q] = ideal.front();
      ideal.pop_front();
      if (n < 4 * 100) continue;
      small_sum += (out.i - ideal_i) + (out.q - ideal_q);
      small_power += (out.i - ideal_i) * (out.i - ideal_i) + (out.q - ideal_q) * (out.q - ideal_q);
      small_count += 2;
    }
    const double mean = small_sum / static_cast<double>(small_count);
    std::printf("  sigma %.1f LSB: %llu words, mean error %+.4f LSB, rms %.4f LSB\n", sigma,
                static_cast<unsigned long long>(small_count), mean, std::sqrt(small_power / static_cast<double>(small_count)));
    if (small_count < 50000) worst_small = 1e9;
    worst_small = std::max(worst_small, std::fabs(mean));
  }
  checks.check(worst_small <= mean_limit, "small inputs",
               bench::format("largest mean error %.4f LSB at sigma 0.5, 1 and 2 LSB, limit %.4f LSB", worst_small, mean_limit));

  // Every word value once, in a scrambled order, so that each node of the product graph
  // meets every residue of its low bits.
  std::printf("every 18-bit word against the model\n");
  for (int n = 0; n < 4; n++) bench->step(true, false, false, false, 0, out);
  const uint64_t before_sweep = bench->mismatches;
  for (uint32_t n = 0; n < (1u << 18); n++) {
    const int32_t word = static_cast<int32_t>((n * 40503u) & 0x3FFFFu) - 131072;
    bench->step(false, true, n & 1, (n & 2) == 0, word, out);
  }
  checks.check(bench->mismatches == before_sweep, "every word",
               bench::format("%.0f mismatching clocks over 262144 words", bench->mismatches - before_sweep));

  // tones through the RTL
  std::printf("frequency response from complex tones of amplitude 120000\n");
  const double amplitude = 120000.0;
  double worst_pass = -300, worst_stop = -300;
  int worst_latency = 0, best_latency = 1000;
  std::vector<double> tones;
  for (double f = -1.0e6; f <= 1.0e6 + 1; f += 0.25e6) tones.push_back(f);
  // Stopband tones are moved off simple ratios of the sample rate, so that the rounding
  // errors do not repeat with the tone.
  std::vector<double> stop_tones = {8.0e6, 8.3e6};
  for (double f = 8.6e6; f <= 20.0e6 + 1; f += 0.4e6) stop_tones.push_back(f);
  for (double f : stop_tones)
    for (double sign : {1.0, -1.0}) tones.push_back(sign * (f + (f < 20.0e6 ? 1234.5 : -1234.5)));
  for (double f : tones) {
    for (int n = 0; n < 4; n++) bench->step(true, false, false, false, 0, out);
    const double omega = 2.0 * bench::kPi * f / 40e6;
    std::deque<std::pair<int64_t, uint64_t>> kept;  // sample index and clock of its Q word
    std::vector<complex> values;
    std::vector<double> phases;
    int64_t index = 0;
    for (int n = 0; n < 2 * 2 * 6000; n++) {
      const bool second = n & 1;
      if (!second) index++;
      const complex x = std::polar(amplitude, omega * static_cast<double>(index));
      const bool keep_this = (index & 1) == 0;
      const int32_t word = static_cast<int32_t>(std::lround(second ? x.imag() : x.real()));
      if (second && keep_this) kept.emplace_back(index, bench->clock_count);
      bench->step(false, true, second, keep_this, word, out);
      if (!out.valid) continue;
      const int latency = static_cast<int>(bench->clock_count - kept.front().second);
      worst_latency = std::max(worst_latency, latency);
      best_latency = std::min(best_latency, latency);
      if (kept.front().first > 100) {
        values.emplace_back(out.i, out.q);
        phases.push_back(omega * static_cast<double>(kept.front().first));
      }
      kept.pop_front();
    }
    const complex gain = bench::fit_complex(values, phases) / amplitude;
    const bool passband = std::fabs(f) <= 1.0e6 + 1;
    if (passband) {
      const double deviation = bench::db(std::abs(gain * std::polar(1.0, omega * group_delay) - 1.0));
      worst_pass = std::max(worst_pass, deviation);
      std::printf("  %+8.4f MHz  deviation from a delay of %d samples %.1f dB\n", f / 1e6, group_delay, deviation);
    } else {
      const double level = bench::db(std::abs(gain));
      worst_stop = std::max(worst_stop, level);
      std::printf("  %+8.4f MHz  gain %.1f dB\n", f / 1e6, level);
    }
  }
  std::printf("latency: Q word of a kept sample to the output word %d clocks, group delay 15 samples (30 clocks)\n", worst_latency);
  checks.check(worst_latency == best_latency && worst_latency == documented_latency, "latency",
               bench::format("%.0f to %.0f clocks, documented %.0f", best_latency, worst_latency, documented_latency));
  checks.check(worst_pass <= -85.0, "passband", bench::format("worst deviation %.1f dB over +-1.0 MHz, limit -85 dB", worst_pass));
  checks.check(worst_stop <= stop_limit, "stopband",
               bench::format("worst gain %.1f dB from 8.0 to 20 MHz, limit %.0f dB", worst_stop, stop_limit));
  checks.check(bench->mismatches == 0, "model", "tone records match the model");

  bench->rtl.final();
  return checks.finish();
}
