// Response unit test

#include <array>
#include <deque>
#include <memory>
#include <vector>

#include "Vtb_response.h"
#include "measure.h"
#include "oscillator.h"
#include "response.h"
#include "verilated.h"

namespace {

using int128 = __int128;
constexpr int kChannels = 8;
constexpr int kLead = otfb::response_unit::kToneLead;
constexpr int kDetectOffset = otfb::response_unit::kDetectOffset;
constexpr int kDetectArrival = otfb::response_unit::kDetectArrival;
constexpr int kDriveArrival = otfb::response_unit::kDriveArrival;
constexpr int kDoneDelay = 9;  // DONE shows in the ninth clock after the last capture

int32_t signed_field(uint64_t value, int width) {
  return static_cast<int32_t>(static_cast<int64_t>(value << (64 - width)) >> (64 - width));
}

template <typename Wide>
int32_t get18(const Wide& wide, int channel) {
  uint64_t bits = 0;
  for (int b = 0; b < 18; b++) {
    const int bit = channel * 18 + b;
    bits |= static_cast<uint64_t>((wide[bit / 32] >> (bit % 32)) & 1) << b;
  }
  return signed_field(bits, 18);
}

template <typename Wide>
void set18(Wide& wide, int channel, int32_t value) {
  for (int b = 0; b < 18; b++) {
    const int bit = channel * 18 + b;
    const uint32_t mask = 1u << (bit % 32);
    if ((static_cast<uint32_t>(value) >> b) & 1) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

std::string text(int128 value) {
  const bool negative = value < 0;
  unsigned __int128 magnitude = negative ? -static_cast<unsigned __int128>(value) : static_cast<unsigned __int128>(value);
  std::string digits;
  do {
    digits.insert(digits.begin(), static_cast<char>('0' + static_cast<int>(magnitude % 10)));
    magnitude /= 10;
  } while (magnitude != 0);
  return negative ? "-" + digits : digits;
}

struct Stimulus {
  bool rst = false;
  otfb::response_config_t settings;
  bool start = false, abort = false;
  bool tripped = false;
  uint32_t harmonic = 0, frequency = 0;
  std::array<otfb::iq_t, kChannels> decimated{};    // decimator words, before the channel's gate
  std::array<otfb::iq_t, kChannels> remodulated{};  // drive A from the remodulator, before the gate
  std::array<bool, kChannels> flag{};               // remodulator saturation flag, before the gate
};

struct Observed {
  std::array<otfb::tone_t, kChannels> tone{};
  uint32_t drive_select = 0, detect_select = 0;
  otfb::response_result_t result;
  otfb::tone_t source;
  otfb::response_operands_t detect, drive;
};

bool same_tone(const otfb::tone_t& a, const otfb::tone_t& b) { return a.enable == b.enable && a.i == b.i && a.q == b.q; }

bool same_operands(const otfb::response_operands_t& a, const otfb::response_operands_t& b) {
  return a.take == b.take && (!a.take || (a.i == b.i && a.q == b.q && a.cosine == b.cosine && a.sine == b.sine));
}

struct Bench {
  Vtb_response rtl;
  otfb::response_unit model;
  std::array<otfb::iq_t, kChannels> gated_detected{}, gated_drive{};
  std::array<bool, kChannels> gated_flag{};
  otfb::response_unitOutputs model_out;
  uint64_t clock = 0;
  int settled = 0;
  uint64_t tone_mismatches = 0, unused_mismatches = 0, select_mismatches = 0, result_mismatches = 0, operand_mismatches = 0;

  void report(uint64_t& count, const char* what) {
    if (count++ < 5) std::printf("model mismatch at clock %llu: %s\n", static_cast<unsigned long long>(clock), what);
  }

  // one clock; the result holds the RTL's outputs after the edge
  Observed step(const Stimulus& s) {
    rtl.clk = 0;
    rtl.rst = s.rst;
    rtl.frequency_setting = static_cast<uint32_t>(s.settings.frequency);
    rtl.amplitude = s.settings.amplitude;
    rtl.tone_on = s.settings.tone_on;
    rtl.excited_channel = s.settings.excited_channel;
    rtl.detection_channel = s.settings.detection_channel;
    rtl.window = s.settings.window;
    rtl.settle = s.settings.settle;
    rtl.start_request = s.start;
    rtl.abort_request = s.abort;
    rtl.drives_tripped = s.tripped;
    rtl.harmonic = s.harmonic;
    rtl.frequency = s.frequency;
    uint32_t decimated_valid = 0, remodulated_valid = 0, flags = 0;
    for (int c = 0; c < kChannels; c++) {
      decimated_valid |= static_cast<uint32_t>(s.decimated[c].valid) << c;
      remodulated_valid |= static_cast<uint32_t>(s.remodulated[c].valid) << c;
      flags |= static_cast<uint32_t>(s.flag[c]) << c;
      set18(rtl.decimated_i, c, s.decimated[c].i);
      set18(rtl.decimated_q, c, s.decimated[c].q);
      set18(rtl.remodulated_i, c, s.remodulated[c].i);
      set18(rtl.remodulated_q, c, s.remodulated[c].q);
    }
    rtl.decimated_valid = decimated_valid;
    rtl.remodulated_valid = remodulated_valid;
    rtl.remodulated_saturated = flags;
    rtl.eval();

    // model, fed through the same gates
    otfb::response_unitInputs in;
    in.rst = s.rst;
    in.settings = s.settings;
    in.request = {s.start, s.abort};
    in.drives_tripped = s.tripped;
    in.harmonic = s.harmonic;
    in.frequency = s.frequency;
    in.detected = gated_detected;
    in.drive = gated_drive;
    in.saturated = gated_flag;
    const uint32_t drive_select = model_out.drive_select, detect_select = model_out.detect_select;
    model.clock(in, model_out);
    for (int c = 0; c < kChannels; c++) {
      gated_detected[c] = (!s.rst && ((detect_select >> c) & 1)) ? s.decimated[c] : otfb::iq_t{};
      gated_drive[c] = (!s.rst && ((drive_select >> c) & 1)) ? s.remodulated[c] : otfb::iq_t{};
      gated_flag[c] = !s.rst && ((drive_select >> c) & 1) && s.flag[c];
    }

    rtl.clk = 1;
    rtl.eval();
    clock++;

    Observed o;
    for (int c = 0; c < kChannels; c++)
      o.tone[c] = {static_cast<bool>((rtl.tone_enable >> c) & 1), get18(rtl.tone_i, c), get18(rtl.tone_q, c)};
    o.drive_select = rtl.drive_select;
    o.detect_select = rtl.detect_select;
    o.result.state = rtl.state;
    o.result.tripped = rtl.tripped;
    o.result.harmonic_changed = rtl.harmonic_changed;
    o.result.detect_i = static_cast<int64_t>(rtl.detect_i);
    o.result.detect_q = static_cast<int64_t>(rtl.detect_q);
    o.result.drive_i = static_cast<int64_t>(rtl.drive_i);
    o.result.drive_q = static_cast<int64_t>(rtl.drive_q);
    o.result.detect_count = rtl.detect_count;
    o.result.drive_count = rtl.drive_count;
    o.result.saturated = rtl.saturated_count;
    o.result.harmonic_start = rtl.harmonic_start;
    o.result.harmonic_end = rtl.harmonic_end;
    o.result.frequency_start = rtl.frequency_start;
    o.result.frequency_end = rtl.frequency_end;
    o.source = {static_cast<bool>(rtl.source_enable), signed_field(rtl.source_i, 18), signed_field(rtl.source_q, 18)};
    o.detect = {static_cast<bool>(rtl.detect_take), signed_field(rtl.detect_sample_i, 18), signed_field(rtl.detect_sample_q, 18),
                signed_field(rtl.detect_cosine, 18), signed_field(rtl.detect_sine, 18)};
    o.drive = {static_cast<bool>(rtl.drive_take), signed_field(rtl.drive_sample_i, 18), signed_field(rtl.drive_sample_q, 18),
               signed_field(rtl.drive_cosine, 18), signed_field(rtl.drive_sine, 18)};

    // every tone word, select, accumulator input and result word against the model
    // words that no remodulator adds are counted apart
    bool tones = true, unused = same_tone(o.source, model_out.source);
    for (int c = 0; c < kChannels; c++) {
      if (o.tone[c].enable || model_out.tone[c].enable) tones = tones && same_tone(o.tone[c], model_out.tone[c]);
      else unused = unused && same_tone(o.tone[c], model_out.tone[c]);
    }
    // The generator's word has no reset, so it is compared once the first word after power-up has passed the fan-out.
    if (!s.rst && settled < 16) settled++;
    if (!unused && settled >= 16) report(unused_mismatches, "disabled tone words or the generator's word");
    if ((!tones || (!unused && settled >= 16)) && tone_mismatches + unused_mismatches < 6) {
      std::printf("  source rtl %d %d %d model %d %d %d\n", o.source.enable, o.source.i, o.source.q, model_out.source.enable,
                  model_out.source.i, model_out.source.q);
      for (int c = 0; c < kChannels; c++)
        if (!same_tone(o.tone[c], model_out.tone[c]))
          std::printf("  channel %d rtl %d %d %d model %d %d %d\n", c, o.tone[c].enable, o.tone[c].i, o.tone[c].q,
                      model_out.tone[c].enable, model_out.tone[c].i, model_out.tone[c].q);
    }
    if (!tones) report(tone_mismatches, "tone words");
    if (o.drive_select != model_out.drive_select || o.detect_select != model_out.detect_select) report(select_mismatches, "selects");
    if (o.result != model_out.result) report(result_mismatches, "result");
    if (!same_operands(o.detect, model_out.detect) || !same_operands(o.drive, model_out.drive))
      report(operand_mismatches, "accumulator inputs");
    return o;
  }
};

// measurement as the specification defines it, from the words the bench drove
struct Window {
  bool active = false;
  uint64_t start = 0;
  uint32_t settle = 0, length = 0;
  int detection = 0, excited = 0;
  uint64_t counted = 0;                 // detection samples since the start
  uint64_t detections = 0, drives = 0, flags = 0;
  int64_t first_sample = -1, last_sample = -1;  // decimator clock t
  int64_t first_launch = -1, last_launch = -1;
  int128 detect_i = 0, detect_q = 0, drive_i = 0, drive_q = 0;
  std::vector<uint32_t> harmonic_first, harmonic_last, frequency_first, frequency_last;
  std::vector<uint64_t> trips, harmonic_changes;
  bool chaos = false;
};

// unit tone of the bench's own oscillator, by generator launch clock
struct Tone {
  uint64_t clock = 0;
  int32_t cosine = 0, sine = 0;
  uint32_t theta = 0;
  bool cosine_seen = false, sine_seen = false;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bench::Checks checks("response");
  auto bench = std::make_unique<Bench>();
  bench::Random random(71);
  const std::string bad = bench::environment("BAD");
  const int detect_offset = kDetectOffset + (bad == "offset" ? 2 : 0);
  const uint64_t largest = bench::environment("LARGEST") == "" ? 22 : std::stoul(bench::environment("LARGEST"));

  Stimulus s;
  Observed seen;  // outputs in the current clock

  // reference state
  std::deque<Stimulus> history;              // inputs of the last 16 clocks, newest last
  std::vector<Tone> tones(64);               // ring by clock
  otfb::oscillator reference;
  otfb::oscillatorOutputs word;
  uint32_t held_frequency = 0, theta = 0;
  int64_t age = -1;                          // clocks since the last reset clock
  Window window;
  bool chaos = false, idle = true;
  uint64_t tone_missing = 0, idle_wrong = 0;
  otfb::response_result_t frozen;
  bool in_done = false;
  uint64_t done_entered = 0;
  std::array<uint64_t, 4> resets_in{}, states_seen{};

  // figures
  uint64_t tone_words = 0, tone_exact_wrong = 0, tone_skipped = 0, enable_wrong = 0, enables = 0;
  double tone_worst = 0, tone_bound_worst = 0;
  uint64_t tone_bound_wrong = 0;
  uint64_t windows = 0, window_wrong = 0, state_wrong = 0, frozen_wrong = 0, cleared_wrong = 0, flag_checks = 0;
  uint64_t flag_wrong = 0, trip_windows = 0, change_windows = 0, frozen_clocks = 0, restarts = 0, aborts = 0;
  uint64_t stuck = 0, settle_states = 0, saturated_total = 0;
  int128 largest_detect = 0, largest_drive = 0;
  bool largest_done = false, largest_right = false;

  auto fail_line = [](uint64_t& count, const std::string& what) {
    if (count++ < 8) std::printf("  %s\n", what.c_str());
  };

  // unit tone for a channel launch L
  auto unit_tone = [&](int64_t launch) -> const Tone* {
    const int64_t generator = launch - kLead;
    if (generator < 0) return nullptr;
    const Tone& tone = tones[static_cast<size_t>(generator) % tones.size()];
    return tone.clock == static_cast<uint64_t>(generator) && tone.cosine_seen && tone.sine_seen ? &tone : nullptr;
  };

  // Run one clock: the reference follows the inputs, then the RTL and the model step.
  auto run = [&](Stimulus& in) {
    const uint64_t n = bench->clock;
    const bool launch = !in.rst && age + 1 >= 0 && ((age + 1) & 1) == 0;
    const int64_t age_now = in.rst ? -1 : age + 1;

    // channel words at the channels' cadence
    for (int c = 0; c < kChannels; c++) {
      in.decimated[c].valid = !in.rst && age_now % 4 == 1;
      in.remodulated[c].valid = !in.rst && (age_now & 1) == 1;
      in.flag[c] = in.flag[c] && !in.rst && age_now >= 4 && (age_now & 1) == 0;
    }

    // bench oscillator and phase, one register after the settings like the generator's increment
    otfb::oscillatorInputs oscillator_in;
    oscillator_in.rst = in.rst;
    oscillator_in.timing.phase = static_cast<uint8_t>(age_now & 1);
    oscillator_in.timing.increment = held_frequency;
    reference.clock(oscillator_in, word);
    if (in.rst) theta = 0;
    else if (launch) {
      Tone& tone = tones[n % tones.size()];
      tone = Tone{};
      tone.clock = n;
      tone.theta = theta;
      theta += held_frequency;
    }
    if (!in.rst && word.out_valid) {
      const int64_t generator = static_cast<int64_t>(n) + 1 - (word.out_sine ? 8 : 7);
      if (generator >= 0) {
        Tone& tone = tones[static_cast<size_t>(generator) % tones.size()];
        if (word.out_sine) {
          tone.sine = word.out_value;
          tone.sine_seen = true;
        } else {
          tone.cosine = word.out_value;
          tone.cosine_seen = true;
        }
      }
    }
    held_frequency = in.rst ? 0 : static_cast<uint32_t>(in.settings.frequency);

    // measurement reference
    if (in.rst || (in.abort && !chaos)) {
      window = Window{};
      idle = true;
    }
    if (!in.rst && in.abort) window = Window{};
    else if (!in.rst && in.start) {
      window = Window{};
      window.chaos = chaos;
      idle = false;
      window.active = true;
      window.start = n;
      window.settle = in.settings.settle;
      window.length = 1u << in.settings.window;
      window.detection = static_cast<int>(in.settings.detection_channel);
      window.excited = static_cast<int>(in.settings.excited_channel);
    }
    history.push_back(in);
    if (history.size() > 16) history.pop_front();
    if (window.active && !window.chaos) {
      // drive A(L) arrives from the remodulator in clock L + 1
      auto take_drive = [&](uint64_t c, const Stimulus& past) {
        const int64_t drive_launch = static_cast<int64_t>(c) - 1;
        if (window.first_launch < 0 || !past.remodulated[window.excited].valid || drive_launch < window.first_launch
            || drive_launch > window.last_launch)
          return;
        const Tone* u = unit_tone(drive_launch);
        if (!u) {
          tone_missing++;
          return;
        }
        const otfb::iq_t& a = past.remodulated[window.excited];
        window.drive_i += static_cast<int128>(a.i) * u->cosine + static_cast<int128>(a.q) * u->sine;
        window.drive_q += static_cast<int128>(a.q) * u->cosine - static_cast<int128>(a.i) * u->sine;
        window.drives++;
      };

      // a sample counts when its capture falls after the start
      auto take_detection = [&](uint64_t t, const otfb::iq_t& y) {
        if (window.counted++ < window.settle) return;
        if (window.detections >= window.length) return;
        const Tone* u = unit_tone(static_cast<int64_t>(t) - detect_offset);
        if (!u) {
          tone_missing++;
          return;
        }
        window.detect_i += static_cast<int128>(y.i) * u->cosine + static_cast<int128>(y.q) * u->sine;
        window.detect_q += static_cast<int128>(y.q) * u->cosine - static_cast<int128>(y.i) * u->sine;
        if (window.detections == 0) {
          window.first_sample = static_cast<int64_t>(t);
          window.first_launch = static_cast<int64_t>(t) - kDetectOffset;
          window.last_launch = window.first_launch + 2 * (2 * static_cast<int64_t>(window.length) - 1);
          for (uint64_t c = t; c < n; c++) take_drive(c, history[history.size() - 1 - (n - c)]);
        }
        window.last_sample = static_cast<int64_t>(t);
        window.detections++;
      };
      const int back = static_cast<int>(history.size()) - 1;
      if (n == window.start) {
        for (int k = kDetectArrival - 1; k >= 1; k--)
          if (back - k >= 0 && history[back - k].decimated[window.detection].valid && !history[back - k].rst)
            take_detection(n - k, history[back - k].decimated[window.detection]);
      }
      if (in.decimated[window.detection].valid) take_detection(n, in.decimated[window.detection]);

      // drive words, and the saturation flag of launch L in clock L + 4
      take_drive(n, in);
      const int64_t flag_launch = static_cast<int64_t>(n) - 4;
      if (window.first_launch >= 0 && flag_launch >= window.first_launch && flag_launch <= window.last_launch
          && in.flag[window.excited])
        window.flags++;

      // h and FREQUENCY in the clock that captures the first and the last sample
      if (window.first_sample >= 0 && static_cast<int64_t>(n) == window.first_sample + kDetectArrival) {
        window.harmonic_first.push_back(in.harmonic);
        window.frequency_first.push_back(in.frequency);
      }
      if (window.last_sample >= 0 && window.detections == window.length
          && static_cast<int64_t>(n) == window.last_sample + kDetectArrival) {
        window.harmonic_last.push_back(in.harmonic);
        window.frequency_last.push_back(in.frequency);
      }

      // a trip or a change of h in a clock of SETTLING or ACCUMULATING
      const bool busy = seen.result.state == otfb::kResponseSettling || seen.result.state == otfb::kResponseAccumulating;
      if (n > window.start && busy && in.tripped) window.trips.push_back(n);
      if (n > window.start && busy && history.size() >= 2 && history[back - 1].harmonic != in.harmonic)
        window.harmonic_changes.push_back(n);
    }

    seen = bench->step(in);
    age = age_now;
    const uint64_t clock = bench->clock;  // the clock whose outputs seen holds
    const auto& r = seen.result;
    states_seen[r.state & 3]++;

    // tone words and enables in the channels' launch clocks
    if (!in.rst && age_now >= 0) {
      const int64_t channel_age = age_now + 1;
      for (int c = 0; c < kChannels; c++) {
        bool allowed = false, required = true;
        for (size_t k = history.size() > 8 ? history.size() - 8 : 0; k < history.size(); k++) {
          const bool on = !history[k].rst && history[k].settings.tone_on && static_cast<int>(history[k].settings.excited_channel) == c;
          allowed = allowed || on;
          required = required && on;
        }
        if (history.size() < 8) required = false;
        if ((seen.tone[c].enable && !allowed) || (!seen.tone[c].enable && required))
          fail_line(enable_wrong, bench::format("channel %.0f tone enable %.0f at clock %.0f", c, seen.tone[c].enable, clock));
        if (seen.tone[c].enable) enables++;
      }
      // In a launch L the enables follow the settings of clock L - 3, x_I takes a from L - 6 and x_Q from L - 5.
      if ((channel_age & 1) == 0) {
        const size_t back = history.size() - 1;
        const Tone* u = unit_tone(static_cast<int64_t>(clock));
        bool steady = history.size() >= 6;
        for (size_t k = 0; steady && k <= 5; k++) steady = !history[back - k].rst;
        for (int c = 0; c < kChannels; c++) {
          if (steady) {
            const auto& setting = history[back - 2].settings;
            if (seen.tone[c].enable != (setting.tone_on && static_cast<int>(setting.excited_channel) == c))
              fail_line(enable_wrong, bench::format("channel %.0f tone enable %.0f in launch %.0f", c, seen.tone[c].enable, clock));
          }
          if (!seen.tone[c].enable) continue;
          if (!u || !steady) {
            tone_skipped++;
            continue;
          }
          const int64_t a_i = history[back - 5].settings.amplitude, a_q = history[back - 4].settings.amplitude;
          const int32_t x_i = static_cast<int32_t>((a_i * u->cosine + (1 << 16)) >> 17);
          const int32_t x_q = static_cast<int32_t>((a_q * u->sine + (1 << 16)) >> 17);
          if (seen.tone[c].i != x_i || seen.tone[c].q != x_q)
            fail_line(tone_exact_wrong, bench::format("tone at clock %.0f: %.0f, expected %.0f", clock, seen.tone[c].i, x_i));
          const double angle = 2.0 * bench::kPi * u->theta / 4294967296.0;
          const double error_i = std::fabs(seen.tone[c].i - static_cast<double>(a_i) * 131071.0 / 131072.0 * std::cos(angle));
          const double error_q = std::fabs(seen.tone[c].q - static_cast<double>(a_q) * 131071.0 / 131072.0 * std::sin(angle));
          const double ratio = std::max(error_i / (0.5 + 4.0 * static_cast<double>(a_i) / 131072.0),
                                        error_q / (0.5 + 4.0 * static_cast<double>(a_q) / 131072.0));
          tone_worst = std::max(tone_worst, std::max(error_i, error_q));
          tone_bound_worst = std::max(tone_bound_worst, ratio);
          if (ratio > 1.0) {
            fail_line(tone_bound_wrong, bench::format("tone at clock %.0f off the ideal by %.2f LSB", clock, std::max(error_i, error_q)));
            std::printf("    a %lld %lld, x %d %d, u %d %d, theta %u\n", static_cast<long long>(a_i), static_cast<long long>(a_q),
                        seen.tone[c].i, seen.tone[c].q, u->cosine, u->sine, u->theta);
          }
          tone_words++;
        }
      }
    }

    // states, the cleared result and the frozen result
    auto zero_result = [](const otfb::response_result_t& result) {
      otfb::response_result_t cleared;
      cleared.state = result.state;
      return result == cleared;
    };
    if (!in.rst && idle && !chaos && (r.state != otfb::kResponseIdle || !zero_result(r)))
      fail_line(idle_wrong, bench::format("state %.0f or a result in IDLE at clock %.0f", r.state, clock));
    if (!in.rst && (in.start || in.abort) && !zero_result(r))
      fail_line(cleared_wrong, bench::format("result not cleared after a start or abort at clock %.0f", clock));
    if (!in.rst && in.abort && r.state != otfb::kResponseIdle)
      fail_line(state_wrong, bench::format("state %.0f after an abort at clock %.0f", r.state, clock));
    if (in.rst && (r.state != otfb::kResponseIdle || !zero_result(r)))
      fail_line(cleared_wrong, bench::format("result not cleared by the reset at clock %.0f", clock));
    if (!in.rst && window.active && !window.chaos) {
      const bool settling = window.first_sample < 0 || static_cast<int64_t>(clock) <= window.first_sample + kDetectArrival;
      uint32_t expected = settling ? otfb::kResponseSettling : otfb::kResponseAccumulating;
      const int64_t last_drive = window.last_launch + kDriveArrival;
      if (!settling && window.drives == 2ull * window.length && static_cast<int64_t>(clock) >= last_drive + kDoneDelay)
        expected = otfb::kResponseDone;
      if (r.state != expected)
        fail_line(state_wrong, bench::format("state %.0f at clock %.0f, expected %.0f", r.state, clock, expected));
      if (settling && r.state == otfb::kResponseSettling) settle_states++;
      if (r.state == otfb::kResponseDone) {
        // compare the frozen result with the reference
        windows++;
        bool right = r.detect_count == window.length && r.drive_count == 2 * window.length
                     && window.detections == window.length && window.drives == 2ull * window.length
                     && static_cast<int128>(r.detect_i) == window.detect_i && static_cast<int128>(r.detect_q) == window.detect_q
                     && static_cast<int128>(r.drive_i) == window.drive_i && static_cast<int128>(r.drive_q) == window.drive_q
                     && r.saturated == window.flags;
        auto among = [](uint32_t value, const std::vector<uint32_t>& values) {
          for (uint32_t v : values)
            if (v == value) return true;
          return false;
        };
        right = right && among(r.harmonic_start, window.harmonic_first) && among(r.harmonic_end, window.harmonic_last)
                && among(r.frequency_start, window.frequency_first) && among(r.frequency_end, window.frequency_last);
        saturated_total += window.flags;
        if (!right) {
          fail_line(window_wrong, bench::format("window at clock %.0f, N %.0f, settle %.0f", clock, window.length, window.settle));
          std::printf("    S_Y %s %s, expected %s %s\n", text(r.detect_i).c_str(), text(r.detect_q).c_str(), text(window.detect_i).c_str(),
                      text(window.detect_q).c_str());
          std::printf("    S_A %s %s, expected %s %s\n", text(r.drive_i).c_str(), text(r.drive_q).c_str(), text(window.drive_i).c_str(),
                      text(window.drive_q).c_str());
          std::printf("    counts %u %u %u, expected %llu %llu %llu\n", r.detect_count, r.drive_count, r.saturated,
                      static_cast<unsigned long long>(window.detections), static_cast<unsigned long long>(window.drives),
                      static_cast<unsigned long long>(window.flags));
        }

        const bool any_trip = !window.trips.empty(), any_change = !window.harmonic_changes.empty();
        flag_checks++;
        if (r.tripped != any_trip || r.harmonic_changed != any_change)
          fail_line(flag_wrong, bench::format("flags %.0f %.0f at clock %.0f", r.tripped, r.harmonic_changed, clock));
        if (any_trip) trip_windows++;
        if (any_change) change_windows++;
        if (window.length == (1u << largest) && window.settle == 0) {
          largest_done = true;
          largest_right = right;
          largest_detect = window.detect_i;
          largest_drive = window.drive_i;
        }
        window.active = false;
        frozen = r;
        in_done = true;
        done_entered = clock;
      }
    } else if (!in.rst && in_done && !in.start && !in.abort) {
      frozen_clocks++;
      if (r != frozen) fail_line(frozen_wrong, bench::format("result changed in DONE at clock %.0f", clock));
    }
    if (in.rst || in.start || in.abort) in_done = false;
    (void)done_entered;
  };

  // random channel words, a few at full scale
  auto channel_words = [&](Stimulus& in) {
    for (int c = 0; c < kChannels; c++) {
      const bool full = random.range(0, 15) == 0;
      in.decimated[c].i = full ? -131072 : static_cast<int32_t>(random.range(-131072, 131071));
      in.decimated[c].q = full ? 131071 : static_cast<int32_t>(random.range(-131072, 131071));
      in.remodulated[c].i = full ? 131071 : static_cast<int32_t>(random.range(-131072, 131071));
      in.remodulated[c].q = full ? -131072 : static_cast<int32_t>(random.range(-131072, 131071));
      in.flag[c] = random.range(0, 9) == 0;
    }
  };

  // one clock of the bench's environment: link words, harmonic, strobes
  uint64_t link_clock = 0;
  auto tick = [&](Stimulus& in) {
    channel_words(in);
    if (++link_clock % 80 == 0) in.frequency = random.bits32();
    // the register file clears the tone with the trip
    if (in.tripped) in.settings.tone_on = false;
    run(in);
    in.start = in.abort = false;
    if (in.rst) in.settings = otfb::response_config_t{};
  };

  auto reset = [&](int clocks) {
    resets_in[seen.result.state & 3]++;
    s.rst = true;
    for (int k = 0; k < clocks; k++) tick(s);
    s.rst = false;
    s.settings = otfb::response_config_t{};
  };

  auto random_frequency = [&]() -> int32_t {
    switch (random.range(0, 5)) {
      case 0: return 107374182;
      case 1: return -107374182;
      case 2: return 0;
      default: return static_cast<int32_t>(random.range(-107374182, 107374182));
    }
  };

  // measurements with random settings, as the register file lets them through
  std::printf("random measurements against the model and the specification's sums\n");
  reset(4);
  for (int k = 0; k < 30; k++) tick(s);
  const int measurements = bad == "short" ? 4 : 64;
  for (int m = 0; m < measurements; m++) {
    s.settings.frequency = random_frequency();
    s.settings.amplitude = static_cast<uint32_t>(random.range(0, 2) == 0 ? 16384 : random.range(0, 16384));
    s.settings.excited_channel = static_cast<uint32_t>(random.range(0, 7));
    s.settings.detection_channel = static_cast<uint32_t>(random.range(0, 3) == 0 ? s.settings.excited_channel : random.range(0, 7));
    s.settings.window = static_cast<uint32_t>(random.range(8, 10));
    s.settings.settle = static_cast<uint32_t>(random.range(0, 5) == 0 ? random.range(0, 3000) : random.range(0, 40));
    const int reset_state = m < 16 ? m % 4 : -1;
    if (reset_state == 1) s.settings.settle = 2000;
    s.settings.tone_on = true;
    s.tripped = false;
    for (int k = random.range(20, 80); k > 0; k--) tick(s);
    s.start = true;
    tick(s);

    // events during the measurement
    const int plan = static_cast<int>(random.range(0, 9));
    // a measurement that does not end within eight clocks per sample fails, and three end the run
    const uint64_t limit = 8ull * (s.settings.settle + (2ull << s.settings.window)) + 1000;
    uint64_t guard = 0;
    while (seen.result.state != otfb::kResponseDone && guard++ < limit) {
      if (plan == 0 && random.range(0, 2000) == 0) s.tripped = true;
      else if (s.tripped && random.range(0, 30) == 0) s.tripped = false;
      if (plan == 1 && random.range(0, 3000) == 0) s.harmonic = static_cast<uint32_t>(random.range(30, 77));
      if (plan == 2 && random.range(0, 4000) == 0) {
        s.start = true;
        restarts++;
      }
      if (plan == 3 && random.range(0, 4000) == 0) {
        // both bits set is an abort as well
        s.abort = true;
        s.start = random.range(0, 1) == 1;
        aborts++;
        tick(s);
        break;
      }
      if (reset_state >= 1 && reset_state <= 2 && seen.result.state == static_cast<uint32_t>(reset_state) && random.range(0, 40) == 0) {
        reset(static_cast<int>(random.range(1, 4)));
        break;
      }
      tick(s);
    }
    if (guard > limit) {
      fail_line(stuck, bench::format("measurement %.0f not done after %.0f clocks", m, static_cast<double>(limit)));
      if (stuck >= 3) break;
    }
    s.tripped = false;
    for (int k = random.range(50, 400); k > 0; k--) tick(s);
    if (reset_state == 0 || reset_state == 3) reset(static_cast<int>(random.range(1, 4)));
    if (random.range(0, 3) == 0) {
      s.abort = true;
      aborts++;
      tick(s);
    }
    if (m % 8 == 7) std::printf("  %d measurements, clock %llu\n", m + 1, static_cast<unsigned long long>(bench->clock));
  }

  // settings and requests at any clock, against the model alone
  std::printf("settings and requests at random clocks, against the model\n");
  chaos = true;
  window.chaos = true;
  for (int k = 0; k < 200000; k++) {
    if (random.range(0, 500) == 0) {
      s.settings.frequency = random_frequency();
      s.settings.amplitude = static_cast<uint32_t>(random.range(0, 32767));
      s.settings.excited_channel = static_cast<uint32_t>(random.range(0, 7));
      s.settings.detection_channel = static_cast<uint32_t>(random.range(0, 7));
      s.settings.window = static_cast<uint32_t>(random.range(0, 31));
      s.settings.settle = static_cast<uint32_t>(random.range(0, 100));
      s.settings.tone_on = random.range(0, 1);
    }
    s.start = random.range(0, 3000) == 0;
    s.abort = random.range(0, 6000) == 0;
    s.tripped = random.range(0, 1000) == 0 ? !s.tripped : s.tripped;
    if (random.range(0, 2000) == 0) s.harmonic = static_cast<uint32_t>(random.range(0, 127));
    if (random.range(0, 50000) == 0) {
      reset(2);
      continue;
    }
    tick(s);
  }
  s.tripped = false;
  reset(3);
  chaos = false;

  // largest window with full-scale words, so each product is near its bound
  std::printf("largest window, k = %llu, full-scale words on every channel\n", static_cast<unsigned long long>(largest));
  s.settings = otfb::response_config_t{};
  s.settings.amplitude = 16384;
  s.settings.tone_on = true;
  s.settings.window = static_cast<uint32_t>(largest);
  s.settings.excited_channel = 5;
  s.settings.detection_channel = 2;
  for (int k = 0; k < 40; k++) tick(s);
  s.start = true;
  {
    uint64_t guard = 0;
    auto full_scale = [&](Stimulus& in) {
      run(in);
      in.start = in.abort = false;
    };
    while (guard++ < (5ull << largest) && !(seen.result.state == otfb::kResponseDone && !s.start)) {
      for (int c = 0; c < kChannels; c++) {
        s.decimated[c].i = -131072;
        s.decimated[c].q = -131072;
        s.remodulated[c].i = -131072;
        s.remodulated[c].q = -131072;
        s.flag[c] = true;
      }
      full_scale(s);
      if (guard % (1ull << (largest + 1)) == 0)
        std::printf("  clock %llu, %u detection samples\n", static_cast<unsigned long long>(bench->clock), seen.result.detect_count);
    }
  }
  // every term is at most 2^18 * 131,071 in magnitude
  const int128 bound = (static_cast<int128>(1) << 18) * 131071;
  std::printf("  S_Y,I %s of at most %s, S_A,I %s of at most %s\n", text(largest_detect).c_str(),
              text(bound << largest).c_str(), text(largest_drive).c_str(), text(bound << (largest + 1)).c_str());

  // figures
  checks.check(bench->tone_mismatches == 0 && bench->select_mismatches == 0, "tone model",
               bench::format("%.0f clocks with a tone word and %.0f with a select that differs from the model, of %.0f",
                             bench->tone_mismatches, bench->select_mismatches, bench->clock));
  checks.check(bench->unused_mismatches == 0, "unused tone model",
               bench::format("%.0f clocks with a disabled tone word or the generator's word that differs from the model",
                             bench->unused_mismatches));
  checks.check(bench->operand_mismatches == 0, "accumulator model",
               bench::format("%.0f clocks whose accumulator inputs differ from the model", bench->operand_mismatches));
  checks.check(bench->result_mismatches == 0, "result model",
               bench::format("%.0f clocks whose result differs from the model", bench->result_mismatches));
  checks.check(tone_words > 100000 && tone_exact_wrong == 0, "tone formula",
               bench::format("%.0f enabled tone words against (a c + 2^16) >>> 17 of the bench's oscillator, %.0f wrong, %.0f within six clocks of a reset",
                             tone_words, tone_exact_wrong, tone_skipped));
  checks.check(tone_words > 100000 && tone_bound_wrong == 0, "tone phase",
               bench::format("worst %.2f LSB against a 131071/2^17 e^(j theta), theta stepping by F, %.2f of the bound 0.5 + 4 a/2^17",
                             tone_worst, tone_bound_worst));
  checks.check(enables > 100000 && enable_wrong == 0, "tone enable",
               bench::format("%.0f enabled words, %.0f outside the excited channel or while off", enables, enable_wrong));
  checks.check(stuck == 0, "done", bench::format("%.0f measurements that did not reach DONE", stuck));
  checks.check(windows >= 40 && window_wrong == 0, "windows",
               bench::format("%.0f measurements with N and 2N samples, S_Y, S_A, the saturation count, h and FREQUENCY, %.0f wrong",
                             windows, window_wrong));
  std::printf("  %llu saturated launches counted, %llu restarts, %llu aborts\n", static_cast<unsigned long long>(saturated_total),
              static_cast<unsigned long long>(restarts), static_cast<unsigned long long>(aborts));
  checks.check(state_wrong == 0 && settle_states > 1000, "states",
               bench::format("%.0f state errors, %.0f settling clocks", state_wrong, settle_states));
  checks.check(frozen_wrong == 0 && frozen_clocks > 1000, "frozen",
               bench::format("%.0f clocks in DONE, %.0f with a changed result", frozen_clocks, frozen_wrong));
  checks.check(flag_wrong == 0 && trip_windows > 0 && change_windows > 0, "flags",
               bench::format("%.0f windows checked (%.0f tripped, %.0f with a harmonic change)", flag_checks, trip_windows, change_windows)
                   + bench::format(", %.0f wrong", flag_wrong));
  checks.check(cleared_wrong == 0 && resets_in[0] > 0 && resets_in[1] > 0 && resets_in[2] > 0 && resets_in[3] > 0, "reset",
               bench::format("dsp resets in IDLE %.0f, SETTLING %.0f, ACCUMULATING %.0f", resets_in[0], resets_in[1], resets_in[2])
                   + bench::format(", DONE %.0f, %.0f results not cleared", resets_in[3], cleared_wrong));
  checks.check(largest_done && largest_right, "largest window",
               "k = " + std::to_string(largest) + ", N and 2N full-scale samples, "
                   + (largest_done ? (largest_right ? "sums exact" : "sums wrong") : "not finished"));
  checks.check(tone_missing == 0 && idle_wrong == 0, "idle",
               bench::format("%.0f samples without a unit tone, %.0f clocks in IDLE with a state or result", tone_missing, idle_wrong));
  (void)states_seen;
  bench->rtl.final();
  return checks.finish();
}
