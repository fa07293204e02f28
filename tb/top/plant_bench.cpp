// Plant in the top-level bench

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "bench.h"

namespace otfb_tb {

namespace {

constexpr double two_pi = 6.283185307179586476925286766559;
constexpr double clock_period = 12.5e-9;

// The bench's figure of the direct path from the ADC pins to the DAC pins
// (912.64 to 912.67 ns in every run), which the loop prediction takes.
constexpr double direct_pin_to_pin = 912.65e-9;

// Closed-loop lines are compared where the predicted loop gain reaches this
constexpr double loop_line_floor = 0.05;
constexpr double loop_line_limit = 0.01;

std::string text(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* fmt, ...) {
  char buffer[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

double signed18(uint32_t v) { return static_cast<double>(static_cast<int32_t>((v & 0x20000) ? (v | 0xFFFC0000u) : (v & 0x3FFFF))); }

std::string fault() {
  const char* value = std::getenv("OTFB_TB_PLANT");
  return value ? value : "";
}

uint32_t field18(double value, double scale) { return static_cast<uint32_t>(std::lround(value * scale)) & 0x3FFFFu; }

double setting(const std::map<uint32_t, uint32_t>& settings, uint32_t address) {
  auto it = settings.find(address);
  return it == settings.end() ? 0.0 : static_cast<double>(it->second);
}

}  // namespace

double Bench::plant_external_delay() const {
  if (!scenario.ideal_settings) return scenario.external_delay;
  double sum = 0.0;
  for (const PlantChannel& c : scenario.plant.channels) sum += c.delay + 0.5 * dac_period;
  return std::round(sum / 8.0 / clock_period * 256.0) / 256.0 * clock_period;
}

double Bench::plant_loop_phase(int channel, double external, double carrier) const {
  double offset = outside.offsets.empty() ? 0.0 : outside.offsets.back().offset;
  std::complex<double> h = plant_response(scenario.plant.channels[channel], carrier, offset);
  double turns = (-std::arg(h) / two_pi) - carrier * external;
  return turns - std::floor(turns);
}

std::vector<Operation> Bench::plant_settings() const {
  double external = plant_external_delay();
  std::vector<Operation> writes = {{true, reg::external_delay, static_cast<uint32_t>(std::lround(external / clock_period * 256.0))}};
  double carrier = scenario.harmonic * revolution.frequency(now_s);
  for (int c = 0; c < 8; c++) {
    uint16_t base = static_cast<uint16_t>(reg::channel_base + 16 * c);
    bool closed = scenario.loop_closed;
    writes.push_back({true, base, closed ? field18(scenario.direct_gain, 65536.0) : 0u});
    writes.push_back({true, static_cast<uint16_t>(base + 1), closed ? field18(scenario.comb_feedback, 131072.0) : 0u});
    writes.push_back({true, static_cast<uint16_t>(base + 2), closed ? field18(scenario.comb_gain, 65536.0) : 0u});
    double turns = scenario.ideal_settings ? plant_loop_phase(c, external, carrier) + scenario.phase_error : scenario.loop_phase[c];
    writes.push_back({true, static_cast<uint16_t>(base + 3), static_cast<uint32_t>(static_cast<int64_t>(std::llround(turns * 4294967296.0)))});
  }
  if (scenario.ideal_settings)
    std::printf("[%9.3f us] plant settings: EXTERNAL_DELAY %.4f ns, carrier %.6f MHz, sample offset %.4f ns\n", now_s * 1e6,
                external * 1e9, carrier * 1e-6, outside.offsets.empty() ? 0.0 : outside.offsets.back().offset * 1e9);
  return writes;
}

void Bench::plant_word(int channel, double t, uint32_t code) {
  // a word handed to the plant after the sample that needs it
  if (fault() == "plant_late") t -= scenario.plant.channels[channel].delay + 30e-9;
  outside.word(channel, t, static_cast<double>(code) - 8192.0);
}

// Record the ADC inputs that carry revolution lines while the loop is closed
void Bench::plant_frame(const AdcFrame& frame) {
  double t = frame.start * ps;
  for (int input = 0; input < 8; input++) {
    const ChannelSetup& setup = scenario.channels[input];
    if (setup.signal != "harmonics" || !scenario.plant.probe_added[input] || !scenario.loop_closed) continue;
    Record& r = plant_records[input];
    if (!scenario.measuring(t) || rf_off) {
      if (r.size() > 0 && r.times.back() - r.times.front() >= 0.5 * scenario.record_block) plant_block(input);
      r.clear();
      continue;
    }
    r.times.push_back(t);
    r.values.push_back(frame.samples[input]);
    if (t - r.times.front() >= scenario.record_block) plant_block(input);
  }
}

// Fit every line of the probe in the ADC input, x = p / (1 - L), and set the
// loop gain L against its prediction from the plant and the settings
void Bench::plant_block(int input) {
  Record& r = plant_records[input];
  const Probe& probe = probes[input];
  std::vector<std::vector<std::complex<double>>> reference;
  for (double t : r.times) {
    reference.emplace_back();
    for (size_t k = 0; k < probe.tones().size(); k++) reference.back().push_back(probe.line(k, t));
  }
  double block_start = r.times.front(), block_end = r.times.back();
  double middle = 0.5 * (block_start + block_end);
  LineFit fit = fit_lines(r.values, reference, 16);
  r.clear();

  // settings in force, by the bench's account of the registers
  uint32_t base = reg::channel_base + 16 * static_cast<uint32_t>(input);
  double external = setting(settings, reg::external_delay) / 256.0 * clock_period;
  double phase = setting(settings, base + 3) / 4294967296.0;
  double direct = signed18(static_cast<uint32_t>(setting(settings, base))) / 65536.0;
  double feedback = signed18(static_cast<uint32_t>(setting(settings, base + 1))) / 131072.0;
  double comb = signed18(static_cast<uint32_t>(setting(settings, base + 2))) / 65536.0;
  int harmonic = harmonic_at(middle);
  double f_rev = revolution.frequency(middle);
  double turn = 1.0 / f_rev;
  double offset = outside.offsets.empty() ? 0.0 : outside.offsets.back().offset;
  const PlantChannel& path = scenario.plant.channels[scenario.plant.wiring[input]];

  // The design's oscillator and grid follow the link words, which trail the
  // machine in a ramp, and the grid's turn follows the tag lock. In one turn
  // of the grid a line n moves against its comb tooth by
  // (h + n)·machine − oscillator − n, both counted in turns over the grid's
  // 64 samples. The sample mixed with the oscillator's phase at a fire left
  // the ADC pins d_P before it.
  double carrier_offset = 0.0, turn_offset = 0.0, oscillator = 0.0;
  int spans = 0;
  auto first = std::lower_bound(carrier_fires.begin(), carrier_fires.end(), block_start,
                                [](const CarrierFire& f, double t) { return f.time < t; });
  for (auto it = first; it != carrier_fires.end() && it->time <= block_end; ++it) {
    if (it - carrier_fires.begin() < 64) continue;
    const CarrierFire& start = *(it - 64);
    if (((start.index + 64) & 511) != it->index) continue;
    double machine = revolution.turns(it->time - probe_to_phase * clock_period) - revolution.turns(start.time - probe_to_phase * clock_period);
    double cycles = (static_cast<double>(it->phase - start.phase) + it->fraction - start.fraction) / 4294967296.0;
    carrier_offset += harmonic * machine - cycles;
    turn_offset += machine - 1.0;
    oscillator += cycles / (it->time - start.time);
    spans++;
  }
  if (spans == 0) {
    fail_now(text("closed loop at the revolution harmonics, input %d", input), text("no grid turn ends in the block at %.3f us", middle * 1e6));
    return;
  }
  carrier_offset /= spans;
  turn_offset /= spans;
  double carrier = oscillator / spans;

  // a comb with its teeth on the machine's harmonics, for the negative run
  if (fault() == "machine_teeth") {
    carrier_offset = turn_offset = 0.0;
    carrier = harmonic * f_rev;
  }

  for (size_t k = 0; k < probe.tones().size(); k++) {
    int n = probe.tones()[k].revolutions;
    double frequency = (harmonic + n) * f_rev;
    double baseband = frequency - carrier;
    double comb_offset = carrier_offset + n * turn_offset;
    std::complex<double> tooth = std::polar(1.0, -two_pi * comb_offset);
    std::complex<double> advance = std::polar(1.0, two_pi * (phase + carrier * external));
    std::complex<double> controller = direct * std::polar(1.0, -two_pi * baseband * direct_pin_to_pin) +
                                      comb * tooth * std::polar(1.0, two_pi * baseband * external) / (1.0 - feedback * tooth);
    std::complex<double> predicted = plant_response(path, frequency, offset) * advance * controller;
    std::complex<double> measured = 1.0 - 1.0 / fit.response[k];
    if (fault() == "loop_line") measured *= std::polar(1.0, 5.0 * M_PI / 180.0);
    // In a sweep the comb returns the input of 1/(1 - a) turns earlier, whose
    // closed-loop response was that of a lower frequency, so the plant's
    // relative slope times the carrier's move over those turns is allowed.
    double step = 1e3;
    auto seen = [&](double f) { return plant_response(path, f, offset) * std::polar(1.0, two_pi * f * external); };
    double slope = std::abs(seen(frequency + step) - seen(frequency - step)) / (2.0 * step * std::abs(seen(frequency)));
    double rate = harmonic * (revolution.frequency(middle + 1e-6) - revolution.frequency(middle - 1e-6)) / 2e-6;
    double limit = loop_line_limit + slope * std::fabs(rate) * turn / std::max(1.0 - feedback, 0.05);
    loop_lines.push_back({input, n, middle, frequency, measured, predicted, limit, comb_offset});
  }
}

void Bench::plant_finish() {
  check(outside.late_words == 0 && outside.words > 1000 && outside.samples > 1000, "plant took every DAC word before the ADC sample needing it",
        text("%llu words, %llu samples, %llu late", (unsigned long long)outside.words, (unsigned long long)outside.samples,
             (unsigned long long)outside.late_words));
  std::string offsets;
  for (const Plant::Offset& o : outside.offsets) offsets += text(" %.4f ns from %.3f us,", o.offset * 1e9, o.from * 1e6);
  note("plant: ADC samples after the DAC word times by" + offsets);
  if (scenario.checks_for("plant_range"))
    check(outside.clipped == 0, "ADC inputs within range through the plant", text("%llu samples clipped", (unsigned long long)outside.clipped));

  if (scenario.checks_for("loop_lines")) {
    bool straight = true;
    for (int j = 0; j < 8; j++) straight = straight && scenario.plant.wiring[j] == j;
    if (!straight) fail_now("closed loop at the revolution harmonics", "the loop needs straight wiring");
    for (int input = 0; input < 8; input++) {
      if (scenario.channels[input].signal != "harmonics") continue;
      int compared = 0, below = 0;
      double worst = 0.0, worst_frequency = 0.0, worst_limit = loop_line_limit, carrier_phase = 0.0, carrier_gain = 0.0, tooth = 0.0;
      bool sweeping = false;
      bool against_ideal = scenario.ideal_settings && scenario.ramps.empty();
      for (const LoopLine& line : loop_lines) {
        if (line.input != input) continue;
        if (std::abs(line.predicted) < loop_line_floor) {
          below++;
          continue;
        }
        compared++;
        double error = std::abs(line.measured - line.predicted) / std::abs(line.predicted);
        sweeping = sweeping || line.limit > loop_line_limit;
        if (error / line.limit >= worst / worst_limit) {
          worst = error;
          worst_limit = line.limit;
          worst_frequency = line.frequency;
        }
        if (line.revolutions == 0) {
          // With the ideal settings at a fixed f_rev the loop's carrier phase
          // must be zero, so L is set against the gains alone.
          double p = std::arg(line.measured / line.predicted);
          if (against_ideal) p = std::arg(line.measured / (std::abs(line.predicted) * (scenario.direct_gain + scenario.comb_gain / (1.0 - scenario.comb_feedback))));
          if (std::fabs(p) >= std::fabs(carrier_phase)) carrier_phase = p;
          carrier_gain = std::abs(line.measured);
          tooth = std::max(tooth, std::fabs(line.comb_offset));
        }
      }
      check(compared > 0 && worst <= worst_limit, text("closed loop at the revolution harmonics, input %d", input),
            text("%d lines, worst %.4f of the prediction at %.4f MHz, limit there %.4f, %d lines below %.2f not compared, "
                 "carrier line off its comb tooth by up to %.3g turns a turn", compared, worst, worst_frequency * 1e-6, worst_limit, below,
                 loop_line_floor, tooth));

      // the carrier's phase through the loop, which the FPGA's own carrier delays would move
      double limit = 360.0 * scenario.harmonic * revolution.frequency(now_s) * (sweeping ? 2e-9 : 1e-9);
      check(compared > 0 && std::fabs(carrier_phase) * 180 / M_PI <= limit, text("loop carrier phase through the plant, input %d", input),
            text("%+.4f deg against %s, |L| %.4f, limit %.2f deg", carrier_phase * 180 / M_PI,
                 against_ideal ? "zero with the ideal settings" : "the prediction", carrier_gain, limit));
    }
  }
  write_truth();
}

// Truth file: every channel's plant, its response, and the settings that suit it
void Bench::write_truth() {
  const char* folder = std::getenv("OTFB_TB_TRUTH_DIR");
  std::string path = std::string(folder ? folder : "build/top/truth") + "/" + scenario.name + ".truth.json";
  std::string mkdir = "mkdir -p '" + path.substr(0, path.find_last_of('/')) + "'";
  FILE* file = std::system(mkdir.c_str()) == 0 ? std::fopen(path.c_str(), "w") : nullptr;
  if (!file) {
    fail_now("plant truth file written", "cannot open " + path);
    return;
  }

  const PlantSetup& p = scenario.plant;
  double offset = outside.offsets.empty() ? 0.0 : outside.offsets.back().offset;
  double f_rev = revolution.frequency(now_s);
  double carrier = scenario.harmonic * f_rev;
  double ideal = plant_external_delay();
  if (!scenario.ideal_settings) {
    double sum = 0.0;
    for (const PlantChannel& c : p.channels) sum += c.delay + 0.5 * dac_period;
    ideal = std::round(sum / 8.0 / clock_period * 256.0) / 256.0 * clock_period;
  }
  double external = setting(settings, reg::external_delay) / 256.0 * clock_period;
  auto list = [](const std::vector<double>& v, const char* fmt) {
    std::string s = "[";
    for (size_t i = 0; i < v.size(); i++) s += (i ? ", " : "") + text(fmt, v[i]);
    return s + "]";
  };

  std::fprintf(file, "{\n  \"format\": \"otfb plant truth 1\",\n  \"scenario\": \"%s\",\n", scenario.name.c_str());
  std::fprintf(file, "  \"dac_period_ns\": 25.0,\n  \"hold_ns\": 25.0,\n  \"full_scale\": 8191,\n");
  std::fprintf(file, "  \"converter_snr_db\": %.3f,\n  \"noise_rms_lsb\": %.6f,\n", p.snr, outside.noise_rms());
  std::vector<double> wiring, probe;
  for (int j = 0; j < 8; j++) {
    wiring.push_back(p.wiring[j]);
    probe.push_back(p.probe_added[j] ? 1 : 0);
  }
  std::fprintf(file, "  \"wiring\": %s,\n  \"probe_added\": %s,\n", list(wiring, "%.0f").c_str(), list(probe, "%.0f").c_str());
  std::fprintf(file, "  \"sample_offsets\": [");
  for (size_t i = 0; i < outside.offsets.size(); i++)
    std::fprintf(file, "%s{\"from_us\": %.4f, \"offset_ns\": %.5f}", i ? ", " : "", outside.offsets[i].from * 1e6, outside.offsets[i].offset * 1e9);
  std::fprintf(file, "],\n  \"offset_ns\": %.5f,\n", offset * 1e9);
  std::fprintf(file, "  \"revolution_hz\": %.6f,\n  \"harmonic\": %d,\n  \"carrier_hz\": %.6f,\n", f_rev, scenario.harmonic, carrier);
  std::fprintf(file, "  \"late_words\": %llu,\n  \"clipped_samples\": %llu,\n", (unsigned long long)outside.late_words,
               (unsigned long long)outside.clipped);

  // each DAC channel's plant and its ideal loop phases
  std::fprintf(file, "  \"channels\": [\n");
  for (int s = 0; s < 8; s++) {
    const PlantChannel& c = p.channels[s];
    std::fprintf(file, "    {\"dac\": %d, \"delay_ns\": %.6f, \"gain\": %.6f, ", s, c.delay * 1e9, c.gain);
    if (c.resonant()) std::fprintf(file, "\"centre_hz\": %.3f, \"quality\": %.4f, ", c.centre, c.quality);
    else std::fprintf(file, "\"centre_hz\": null, \"quality\": null, ");
    std::fprintf(file, "\"outside_delay_ns\": %.6f,\n", (c.delay + 0.5 * dac_period) * 1e9);
    std::complex<double> h = plant_response(c, carrier, offset);
    std::fprintf(file, "     \"response_at_carrier\": [%.9f, %.9f], \"loop_phase_ideal_turns\": %.9f, \"loop_phase_in_force_turns\": %.9f,\n",
                 h.real(), h.imag(), plant_loop_phase(s, ideal, carrier), plant_loop_phase(s, external, carrier));

    // the response at the requested offsets and at the revolution harmonics in the band
    std::vector<double> frequencies, real, imaginary;
    for (double f : scenario.response_offsets) frequencies.push_back(carrier + f);
    for (int n = -static_cast<int>(1e6 / f_rev); n <= static_cast<int>(1e6 / f_rev); n++) frequencies.push_back(carrier + n * f_rev);
    for (double f : frequencies) {
      std::complex<double> r = plant_response(c, f, offset);
      real.push_back(r.real());
      imaginary.push_back(r.imag());
    }
    std::fprintf(file, "     \"frequency_hz\": %s,\n     \"re\": %s,\n     \"im\": %s}%s\n", list(frequencies, "%.4f").c_str(),
                 list(real, "%.10f").c_str(), list(imaginary, "%.10f").c_str(), s < 7 ? "," : "");
  }
  std::fprintf(file, "  ],\n");

  // settings in force at the end, by the bench's account
  std::vector<double> phases, direct, feedback, comb;
  for (int c = 0; c < 8; c++) {
    uint32_t base = reg::channel_base + 16 * static_cast<uint32_t>(c);
    phases.push_back(setting(settings, base + 3) / 4294967296.0);
    direct.push_back(signed18(static_cast<uint32_t>(setting(settings, base))) / 65536.0);
    feedback.push_back(signed18(static_cast<uint32_t>(setting(settings, base + 1))) / 131072.0);
    comb.push_back(signed18(static_cast<uint32_t>(setting(settings, base + 2))) / 65536.0);
  }
  std::fprintf(file, "  \"ideal_external_delay_ns\": %.6f,\n", ideal * 1e9);
  std::fprintf(file, "  \"settings\": {\"external_delay_ns\": %.6f, \"loop_phase_turns\": %s,\n", external * 1e9, list(phases, "%.9f").c_str());
  std::fprintf(file, "    \"direct_gain\": %s, \"comb_feedback\": %s, \"comb_gain\": %s},\n", list(direct, "%.6f").c_str(),
               list(feedback, "%.6f").c_str(), list(comb, "%.6f").c_str());

  // closed-loop lines measured at the ADC inputs
  std::fprintf(file, "  \"loop_lines\": [");
  for (size_t i = 0; i < loop_lines.size(); i++) {
    const LoopLine& l = loop_lines[i];
    std::fprintf(file, "%s\n    {\"input\": %d, \"n\": %d, \"time_us\": %.3f, \"frequency_hz\": %.4f, \"measured\": [%.8f, %.8f], "
                 "\"predicted\": [%.8f, %.8f], \"comb_offset_turns\": %.9e}", i ? "," : "", l.input, l.revolutions, l.time * 1e6, l.frequency,
                 l.measured.real(), l.measured.imag(), l.predicted.real(), l.predicted.imag(), l.comb_offset);
  }
  std::fprintf(file, "]\n}\n");
  bool written = std::fclose(file) == 0;
  check(written, "plant truth file written", path);
}

}  // namespace otfb_tb
