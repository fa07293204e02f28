// Remodulator unit test and pass-through of the channel's own units

#include <deque>
#include <memory>

#include "Vtb_remodulator.h"
#include "decimator.h"
#include "demodulator.h"
#include "direct_path.h"
#include "measure.h"
#include "oscillator.h"
#include "remodulator.h"
#include "verilated.h"

namespace {

int32_t signed_field(uint32_t value, int width) { return static_cast<int32_t>(value << (32 - width)) >> (32 - width); }

int64_t saturate(int64_t value, int width) {
  const int64_t high = (int64_t{1} << (width - 1)) - 1;
  return value > high ? high : (value < -high - 1 ? -high - 1 : value);
}

struct Stimulus {
  bool rst = false;
  uint32_t increment = 0, advance = 0, loop_phase = 0, loop_phase_next = 0;
  bool bank = false;
  otfb::iq_t comb, direct;
  otfb::tone_t tone;
  bool adc_valid = false;
  int32_t adc_sample = 0;
  int32_t direct_gain = 0;
};

struct Result {
  bool dac_valid = false;
  uint32_t dac_code = 0;
  bool drive_valid = false;
  int32_t drive_i = 0, drive_q = 0;
  bool saturated = false;
  bool chain_valid = false;
  uint32_t chain_code = 0;
};

struct Bench {
  Vtb_remodulator rtl;
  otfb::remodulator model;
  otfb::demodulator demod;
  otfb::decimator decim;
  otfb::direct_path gain;
  otfb::remodulator remod;
  otfb::demodulatorOutputs demod_out;
  otfb::decimatorOutputs decim_out;
  otfb::direct_pathOutputs gain_out;
  otfb::remodulatorOutputs remod_out;
  uint64_t clock_count = 0;
  int phase = 0;
  uint64_t mismatches = 0, chain_mismatches = 0, drive_mismatches = 0;

  // one clock; the result holds the RTL's outputs after the edge
  Result step(const Stimulus& s) {
    rtl.clk = 0;
    rtl.rst = s.rst;
    rtl.phase = phase;
    rtl.increment = s.increment;
    rtl.advance = s.advance;
    rtl.loop_phase = s.loop_phase;
    rtl.loop_phase_next = s.loop_phase_next;
    rtl.bank = s.bank;
    rtl.comb_valid = s.comb.valid;
    rtl.comb_i = static_cast<uint32_t>(s.comb.i) & 0x3FFFF;
    rtl.comb_q = static_cast<uint32_t>(s.comb.q) & 0x3FFFF;
    rtl.direct_valid = s.direct.valid;
    rtl.direct_i = static_cast<uint32_t>(s.direct.i) & 0x3FFFF;
    rtl.direct_q = static_cast<uint32_t>(s.direct.q) & 0x3FFFF;
    rtl.tone_enable = s.tone.enable;
    rtl.tone_i = static_cast<uint32_t>(s.tone.i) & 0x3FFFF;
    rtl.tone_q = static_cast<uint32_t>(s.tone.q) & 0x3FFFF;
    rtl.adc_valid = s.adc_valid;
    rtl.adc_sample = static_cast<uint32_t>(s.adc_sample) & 0x3FFF;
    rtl.direct_gain = static_cast<uint32_t>(s.direct_gain) & 0x3FFFF;
    rtl.eval();

    otfb::timing_t timing;
    timing.phase = static_cast<uint8_t>(phase);
    timing.increment = (phase & 1) ? s.advance : s.increment;
    timing.bank = s.bank;

    // unit alone
    otfb::remodulatorInputs alone;
    alone.rst = s.rst;
    alone.timing = timing;
    alone.comb_path = s.comb;
    alone.direct_path = s.direct;
    alone.tone = s.tone;
    alone.loop_phase = {s.loop_phase, s.loop_phase_next};
    otfb::remodulatorOutputs expected;
    model.clock(alone, expected);

    // chain, each unit fed with the outputs its neighbour shows during this clock
    otfb::demodulatorInputs demod_in;
    demod_in.rst = s.rst;
    demod_in.timing = timing;
    demod_in.adc_valid = s.adc_valid;
    demod_in.adc_sample = s.adc_sample;
    otfb::decimatorInputs decim_in;
    decim_in.rst = s.rst;
    decim_in.in_valid = demod_out.out_valid;
    decim_in.in_quadrature = demod_out.out_quadrature;
    decim_in.in_keep = demod_out.out_keep;
    decim_in.in_sample = demod_out.out_sample;
    otfb::direct_pathInputs gain_in;
    gain_in.rst = s.rst;
    gain_in.in = decim_out.out;
    gain_in.direct_gain = s.direct_gain;
    otfb::remodulatorInputs remod_in;
    remod_in.rst = s.rst;
    remod_in.timing = timing;
    remod_in.direct_path = gain_out.out;
    remod_in.loop_phase = {s.loop_phase, s.loop_phase_next};
    demod.clock(demod_in, demod_out);
    decim.clock(decim_in, decim_out);
    gain.clock(gain_in, gain_out);
    remod.clock(remod_in, remod_out);

    rtl.clk = 1;
    rtl.eval();
    clock_count++;
    phase = s.rst ? 0 : (phase + 1) & 3;

    Result r{static_cast<bool>(rtl.dac_valid), rtl.dac_code, static_cast<bool>(rtl.drive_valid), signed_field(rtl.drive_i, 18),
             signed_field(rtl.drive_q, 18), static_cast<bool>(rtl.saturated), static_cast<bool>(rtl.chain_valid), rtl.chain_code};
    if (r.drive_valid != expected.drive.valid || r.saturated != expected.saturated
        || (expected.drive.valid && (r.drive_i != expected.drive.i || r.drive_q != expected.drive.q)))
      if (drive_mismatches++ < 5)
        std::printf("drive mismatch at clock %llu: rtl %d %d %d flag %d, model %d %d %d flag %d\n",
                    static_cast<unsigned long long>(clock_count), r.drive_valid, r.drive_i, r.drive_q, r.saturated,
                    expected.drive.valid, expected.drive.i, expected.drive.q, expected.saturated);
    if (r.dac_valid != expected.dac_valid || (expected.dac_valid && r.dac_code != expected.dac_code))
      if (mismatches++ < 5)
        std::printf("mismatch at clock %llu: rtl %d %u, model %d %u\n", static_cast<unsigned long long>(clock_count),
                    r.dac_valid, r.dac_code, expected.dac_valid, expected.dac_code);
    if (r.chain_valid != remod_out.dac_valid || (remod_out.dac_valid && r.chain_code != remod_out.dac_code))
      if (chain_mismatches++ < 5)
        std::printf("chain mismatch at clock %llu: rtl %d %u, model %d %u\n", static_cast<unsigned long long>(clock_count),
                    r.chain_valid, r.chain_code, remod_out.dac_valid, remod_out.dac_code);
    return r;
  }
};

otfb::iq_t random_word(bench::Random& random, bool valid) {
  otfb::iq_t word;
  word.valid = valid;
  const bool full = random.range(0, 7) == 0;
  word.i = full ? (random.range(0, 1) ? 131071 : -131072) : static_cast<int32_t>(random.range(-70000, 70000));
  word.q = full ? (random.range(0, 1) ? 131071 : -131072) : static_cast<int32_t>(random.range(-70000, 70000));
  return word;
}

otfb::tone_t random_tone(bench::Random& random, bool enable) {
  otfb::tone_t tone;
  tone.enable = enable;
  const bool full = random.range(0, 3) == 0;
  tone.i = full ? (random.range(0, 1) ? 16384 : -16384) : static_cast<int32_t>(random.range(-16384, 16384));
  tone.q = full ? (random.range(0, 1) ? 16384 : -16384) : static_cast<int32_t>(random.range(-16384, 16384));
  return tone;
}

struct Expected {
  uint64_t clock;
  double value;
};

struct Launch {
  uint64_t clock = 0;
  bool tone = false;
  int64_t sum_i = 0, sum_q = 0;
  bool clipped = false;
  int64_t drive_i = 0, drive_q = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bench::Checks checks("remodulator");
  auto bench = std::make_unique<Bench>();
  bench::Random random(53);
  const std::string bad = bench::environment("BAD");
  // BAD=delay expects the carrier one clock later in both checks, BAD=envelope the envelope one clock later
  const int carrier_delay = otfb::remodulator::kCarrierDelay + (bad == "delay" ? 1 : 0);
  const int envelope_delay = 4 + otfb::decimator::kLatency + 30 + 13 + 4 + (bad == "envelope" ? 1 : 0);

  Stimulus s;

  // random paths, tones, phases and offsets against the model, the formula and the ideal remodulation
  std::printf("random paths, tones, cadences and phases against the model, the formula and the ideal remodulation\n");
  uint32_t common = 0;
  std::deque<uint32_t> common_history;  // common phase of each clock, newest last
  std::deque<uint32_t> offset_history;  // advance + loop phase of the bank in force, each clock
  std::deque<Expected> expected;
  int comb_parity = 0, direct_parity = 1, reset_left = 4;
  int64_t comb_i = 0, comb_q = 0, direct_i = 0, direct_q = 0;
  int launches = 0;
  uint64_t compared = 0, wrong = 0, limits = 0;
  double worst = 0;

  // The formula takes the oscillator words from an oscillator of its own, fed like the remodulator's.
  otfb::oscillator formula_oscillator;
  otfb::oscillatorOutputs formula_word;
  uint32_t formula_offset = 0;
  std::deque<std::pair<uint64_t, otfb::oscillatorOutputs>> words;  // word present in each clock
  std::deque<Launch> pending;
  bool drive_due = false;
  int64_t drive_due_i = 0, drive_due_q = 0;
  uint64_t formula_codes = 0, formula_wrong = 0, off_codes = 0, off_wrong = 0, on_codes = 0, flags = 0, clipped_launches = 0;
  uint64_t raised = 0, once_cases = 0, drives = 0, drive_wrong = 0;
  int tone_mode = 0;

  s.increment = random.bits32();
  for (int n = 0; n < 400000; n++) {
    if (n % 1013 == 0) s.increment = random.bits32();
    if (n % 997 == 0) s.advance = random.bits32();
    if (n % 5003 == 0) s.loop_phase = random.bits32();
    if (n % 4999 == 0) s.loop_phase_next = random.bits32();
    if (n % 3001 == 0) s.bank = !s.bank;
    if (n % 20000 == 0) {
      comb_parity = static_cast<int>(random.range(0, 1));
      direct_parity = static_cast<int>(random.range(0, 1));
    }
    // tone off, on at every clock, or on at random, in stretches of 2,000 clocks
    if (n % 2000 == 0) tone_mode = static_cast<int>(random.range(0, 2));
    if (n % 90000 == 45000) reset_left = 2;
    s.rst = reset_left > 0;
    if (s.rst) reset_left--;
    const int phase = bench->phase;
    s.comb = random_word(random, (phase & 1) == comb_parity && random.range(0, 50) != 0);
    s.direct = random_word(random, (phase & 1) == direct_parity && random.range(0, 50) != 0);
    s.tone = random_tone(random, tone_mode == 1 || (tone_mode == 2 && random.range(0, 1) == 1));

    // the offset register runs through reset
    const uint32_t offset_now = ((bench->phase & 1) ? s.advance : s.increment) + (s.bank ? s.loop_phase_next : s.loop_phase);
    offset_history.push_back(offset_now);
    if (offset_history.size() > 16) offset_history.pop_front();
    const bool launch = (phase & 1) == 0 && !s.rst;
    Launch this_launch;
    if (s.rst) {
      common = 0;
      common_history.clear();
      expected.clear();
      pending.clear();
      words.clear();
      comb_i = comb_q = direct_i = direct_q = 0;
      launches = 0;
    } else {
      if (s.comb.valid) {
        comb_i = s.comb.i;
        comb_q = s.comb.q;
      }
      if (s.direct.valid) {
        direct_i = s.direct.i;
        direct_q = s.direct.q;
      }
      common_history.push_back(common);
      if (common_history.size() > 16) common_history.pop_front();
      if (launch) {
        // three-term sum at full width, saturated once
        const bool tone = s.tone.enable;
        const int64_t total_i = comb_i + direct_i + (tone ? s.tone.i : 0);
        const int64_t total_q = comb_q + direct_q + (tone ? s.tone.q : 0);
        this_launch = {bench->clock_count, tone, saturate(total_i, 18), saturate(total_q, 18),
                       saturate(total_i, 18) != total_i || saturate(total_q, 18) != total_q,
                       saturate(comb_i + direct_i, 18), saturate(comb_q + direct_q, 18)};
        if (tone && (saturate(this_launch.drive_i + s.tone.i, 18) != this_launch.sum_i
                     || saturate(this_launch.drive_q + s.tone.q, 18) != this_launch.sum_q))
          once_cases++;
        pending.push_back(this_launch);

        // oscillator launched carrier_delay - 4 clocks before, offset registered one clock before that
        const size_t back = static_cast<size_t>(carrier_delay - otfb::remodulator::kLatency);
        if (++launches > 3 && common_history.size() > back && offset_history.size() > back + 1) {
          const uint32_t theta = common_history[common_history.size() - 1 - back] + offset_history[offset_history.size() - 2 - back];
          const double angle = 2.0 * bench::kPi * theta / 4294967296.0;
          const double sum_i = static_cast<double>(this_launch.sum_i);
          const double sum_q = static_cast<double>(this_launch.sum_q);
          const double value = (sum_i * std::cos(angle) - sum_q * std::sin(angle)) * 131071.0 / 1048576.0;
          expected.push_back({bench->clock_count, value});
        }
        common += s.increment;
      }
    }

    // the formula's oscillator steps on the same edge
    otfb::oscillatorInputs formula_in;
    formula_in.rst = s.rst;
    formula_in.timing.phase = static_cast<uint8_t>(phase);
    formula_in.timing.increment = (phase & 1) ? s.advance : s.increment;
    formula_in.offset = formula_offset;
    formula_oscillator.clock(formula_in, formula_word);
    formula_offset = offset_now;

    const Result r = bench->step(s);
    if (!s.rst) {
      words.push_back({bench->clock_count, formula_word});
      if (words.size() > 8) words.pop_front();
    }

    // drive A of this launch, in the next clock
    drive_due = launch;
    drive_due_i = this_launch.drive_i;
    drive_due_q = this_launch.drive_q;
    if (!s.rst) {
      if (r.drive_valid != drive_due || (drive_due && (r.drive_i != drive_due_i || r.drive_q != drive_due_q))) {
        if (drive_wrong++ < 5)
          std::printf("drive at clock %llu: valid %d, %d %d, expected %d, %lld %lld\n",
                      static_cast<unsigned long long>(bench->clock_count), r.drive_valid, r.drive_i, r.drive_q, drive_due,
                      static_cast<long long>(drive_due_i), static_cast<long long>(drive_due_q));
      }
      if (drive_due) drives++;
    }

    // exact code and flag of the launch four clocks earlier, from the words present one and two clocks after it
    if (!s.rst && !pending.empty() && bench->clock_count == pending.front().clock + otfb::remodulator::kLatency) {
      const Launch done = pending.front();
      pending.pop_front();
      const otfb::oscillatorOutputs* cosine = nullptr;
      const otfb::oscillatorOutputs* sine = nullptr;
      for (const auto& word : words) {
        if (word.first == done.clock + 1) cosine = &word.second;
        if (word.first == done.clock + 2) sine = &word.second;
      }
      const bool due = cosine && sine && cosine->out_valid && !cosine->out_sine && sine->out_valid && sine->out_sine;
      bool right = r.dac_valid == due;
      if (due) {
        const int64_t v = (done.sum_i * cosine->out_value - done.sum_q * sine->out_value + (int64_t{1} << 19)) >> 20;
        const bool outside = saturate(v, 14) != v;
        const uint32_t code = static_cast<uint32_t>(saturate(v, 14) + 8192);
        right = right && r.dac_code == code && r.saturated == (done.clipped || outside);
        formula_codes++;
        if (done.tone) on_codes++;
        else {
          off_codes++;
          if (!right) off_wrong++;
        }
        if (done.clipped || outside) flags++;
        if (r.saturated) raised++;
        if (done.clipped) clipped_launches++;
      } else {
        right = right && !r.saturated;
      }
      if (!right && formula_wrong++ < 5)
        std::printf("formula at clock %llu: valid %d code %u flag %d, expected valid %d\n",
                    static_cast<unsigned long long>(bench->clock_count), r.dac_valid, r.dac_code, r.saturated, due);
    } else if (!s.rst && r.saturated) {
      if (formula_wrong++ < 5)
        std::printf("saturation flag without a code at clock %llu\n", static_cast<unsigned long long>(bench->clock_count));
    }

    if (s.rst || !r.dac_valid) continue;
    if (expected.empty() || bench->clock_count != expected.front().clock + otfb::remodulator::kLatency) {
      wrong++;
      continue;
    }
    const double ideal = std::max(-8192.0, std::min(8191.0, expected.front().value));
    const double error = static_cast<double>(r.dac_code) - 8192.0 - ideal;
    worst = std::max(worst, std::fabs(error));
    if (std::fabs(error) > 1.0) wrong++;
    if (r.dac_code == 0 || r.dac_code == 16383) limits++;
    compared++;
    expected.pop_front();
  }
  checks.check(bench->mismatches == 0, "model", bench::format("%.0f mismatching clocks in 400000", bench->mismatches));
  checks.check(bench->drive_mismatches == 0, "drive model",
               bench::format("%.0f clocks in 400000 whose drive word or saturation flag differs from the model", bench->drive_mismatches));
  std::printf("latency: launch clock to DAC code %d clocks; the code carries the common phase of %d clocks before it\n",
              otfb::remodulator::kLatency, otfb::remodulator::kCarrierDelay);
  checks.check(compared > 150000 && wrong == 0 && limits > 100, "remodulation",
               bench::format("%.0f codes against (I cos - Q sin) of the held sums, worst error %.2f LSB, %.0f at the limits", compared, worst, limits));
  checks.check(formula_codes > 150000 && formula_wrong == 0 && on_codes > 50000 && once_cases > 100, "three-term sum",
               bench::format("%.0f codes and flags against sat18(comb + direct + x) remodulated, %.0f of them with the tone, %.0f wrong",
                             formula_codes, on_codes, formula_wrong));
  std::printf("  %.0f launches where a second saturation would have changed the sum\n", static_cast<double>(once_cases));
  checks.check(off_codes > 50000 && off_wrong == 0, "tone off",
               bench::format("%.0f codes with the tone off against the release 2.1 formula, %.0f differ", off_codes, off_wrong));
  checks.check(flags > 1000 && clipped_launches > 1000 && raised == flags, "saturation flag",
               bench::format("%.0f launches with a saturated sum or code, %.0f of them with a saturated sum, %.0f flags raised",
                             flags, clipped_launches, raised));
  checks.check(drives > 150000 && drive_wrong == 0, "drive",
               bench::format("%.0f drive words A = sat18(comb + direct) one clock after their launch, %.0f wrong", drives, drive_wrong));

  // pass-through of a full-scale tone
  std::printf("pass-through of a full-scale tone: demodulator, decimator, direct path at unit gain, remodulator\n");
  s = Stimulus{};
  s.direct_gain = 65536;
  double worst_snr = 1e9, worst_phase = 0, worst_gain = 0;
  for (double carrier : {4.5e6, 10.0e6, 15.5e6}) {
    for (double offset : {-1.0e6, -0.5e6, 0.0, 0.5e6, 1.0e6}) {
      s.rst = true;
      for (int n = 0; n < 4; n++) bench->step(s);
      s.rst = false;
      s.increment = static_cast<uint32_t>(std::llround(carrier / 40e6 * 4294967296.0));
      const double carrier_rate = 2.0 * bench::kPi * (s.increment / 4294967296.0) / 2.0;  // per clock
      const double offset_rate = 2.0 * bench::kPi * offset / 80e6;
      const double start = 0.7;
      std::vector<double> values, phases;
      uint64_t first = 0;
      while (values.size() < 84000) {
        const double t = static_cast<double>(bench->clock_count);
        s.adc_valid = (bench->phase & 1) == 0;
        s.adc_sample = static_cast<int32_t>(saturate(std::lround(8191.0 * std::cos((carrier_rate + offset_rate) * t + start)), 14));
        const Result r = bench->step(s);
        if (!r.chain_valid) continue;
        if (first == 0) first = bench->clock_count;
        // The code visible from clock n carries the carrier of n - carrier delay and the envelope of n - envelope delay.
        const double n = static_cast<double>(bench->clock_count);
        values.push_back(static_cast<double>(r.chain_code) - 8192.0);
        phases.push_back(carrier_rate * (n - carrier_delay + otfb::demodulator::kCarrierLead) + offset_rate * (n - envelope_delay) + start);
      }
      values.erase(values.begin(), values.begin() + 4000);
      phases.erase(phases.begin(), phases.begin() + 4000);
      const bench::RealFit fit = bench::fit_real(values, phases);
      worst_snr = std::min(worst_snr, fit.snr_db());
      worst_phase = std::max(worst_phase, std::fabs(fit.phase_error()));
      worst_gain = std::max(worst_gain, std::fabs(fit.amplitude() / 8191.0 - 1.0));
      std::printf("  carrier %5.2f MHz offset %+5.2f MHz: SNR %.1f dB, amplitude %.2f, phase error %.5f rad\n", carrier / 1e6,
                  offset / 1e6, fit.snr_db(), fit.amplitude(), fit.phase_error());
    }
  }
  checks.check(worst_snr >= 80.0, "snr", bench::format("worst %.1f dB over 80,000 codes per case, limit 80 dB", worst_snr));
  checks.check(worst_gain < 1e-3, "gain", bench::format("worst amplitude error %.5f of full scale, limit 0.001", worst_gain));
  checks.check(worst_phase < 0.01, "delays",
               bench::format("worst phase error %.5f rad against a carrier delay of %.0f and an envelope delay of %.0f clocks, limit 0.01 rad",
                             worst_phase, carrier_delay - otfb::demodulator::kCarrierLead, envelope_delay));
  checks.check(bench->chain_mismatches == 0, "chain model",
               bench::format("%.0f mismatching clocks against the composed unit models", bench->chain_mismatches));

  bench->rtl.final();
  return checks.finish();
}
