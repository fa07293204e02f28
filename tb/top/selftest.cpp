// Stimulus and measurement self-test

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>
#include <string>

#include "figures.h"
#include "link_word.h"
#include "measure.h"
#include "plant.h"
#include "probe.h"
#include "revolution.h"
#include "sources.h"
#include "switch_figures.h"

using namespace otfb_tb;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name, const std::string& detail) {
  std::printf("  %-44s %s  %s\n", name, ok ? "pass" : "FAIL", detail.c_str());
  std::fflush(stdout);
  (ok ? passed : failed)++;
}

std::string format(const char* fmt, double a, double b = 0.0) {
  char text[200];
  std::snprintf(text, sizeof text, fmt, a, b);
  return text;
}

// Record of a loop that delays by a one-turn source time plus an error
Record synthetic_loop(const Probe& probe, const Revolution& revolution, double external, double start, int samples,
                      double delay_error, double phase_error, int lost_at) {
  Record record;
  std::mt19937 random(7);
  std::uniform_real_distribution<double> dither(-0.5, 0.5);
  for (int j = 0; j < samples; j++) {
    double t = start + j * 25e-9;
    double source = revolution.one_turn_source(t, external) - delay_error;

    // repeat one 100 ns grid step for a short stretch
    if (lost_at >= 0 && j >= lost_at && j < lost_at + 8) source -= 100e-9;

    double value = 0.0;
    for (size_t k = 0; k < probe.tones().size(); k++) value += (probe.line(k, source) * std::polar(1.0, phase_error)).real();
    record.times.push_back(t);
    record.values.push_back(std::round(value + dither(random)));
  }
  return record;
}

void revolution_checks() {
  std::printf("revolution profile\n");
  Revolution fixed(150e3);
  check(std::fabs(fixed.turns(1e-3) - 150.0) < 1e-9, "fixed phase integral", format("%.12f turns", fixed.turns(1e-3)));

  Revolution sweep(150e3);
  sweep.add_ramp(10e-6, 200e3, 200e3);
  double t = 0.125;
  double expected = 150e3 * t + 0.5 * 200e3 * (t - 10e-6) * (t - 10e-6);
  check(std::fabs(sweep.turns(t) - expected) < 1e-7, "ramp phase integral", format("%.9f turns", sweep.turns(t)));
  double back = sweep.time_at_turns(sweep.turns(t));
  check(std::fabs(back - t) < 1e-14, "ramp phase inverse", format("%.3g s", back - t));
  check(std::fabs(sweep.frequency(0.3) - 200e3) < 1e-6, "ramp ends at target", format("%.3f Hz", sweep.frequency(0.3)));

  double source = fixed.one_turn_source(20e-6, 3e-6);
  check(std::fabs(source - (20e-6 + 3e-6 - 1.0 / 150e3)) < 1e-15, "one-turn source at fixed f_rev", format("%.6g s", source));
}

void link_checks() {
  std::printf("link words\n");
  const uint8_t text[] = "123456789";
  uint16_t crc = crc16_ccitt_false(text, 9);
  char hex[16];
  std::snprintf(hex, sizeof hex, "0x%04X", crc);
  check(crc == 0x29B1, "CRC-16/CCITT-FALSE check value", hex);

  LinkRules rules;
  uint64_t w1 = link_word(10, frequency_code(175e3));
  bool ok = rules.judge(w1, 64) == LinkRules::accepted && rules.judge(w1, 64) == LinkRules::sequence_error &&
            rules.judge(link_word(9, frequency_code(175e3)), 64) == LinkRules::sequence_error &&
            rules.judge(w1 ^ 1, 64) == LinkRules::crc_error && rules.judge(link_word(11, frequency_code(175e3)), 63) == LinkRules::crc_error &&
            rules.judge(link_word(13, frequency_code(175e3)), 64) == LinkRules::accepted && rules.gaps() == 1 &&
            rules.judge(link_word(14, frequency_code(140e3)), 64) == LinkRules::range_error &&
            rules.judge(link_word(0x800E, frequency_code(175e3)), 64) == LinkRules::sequence_error;
  check(ok, "acceptance rules", "repeat, behind, CRC, length, gap, range");

  // the switch flag lies outside the range check, bit 30 does not
  LinkRules flagged;
  bool flag_ok = flagged.judge(link_word(20, frequency_code(175e3) | switch_flag), 64) == LinkRules::accepted &&
                 flagged.judge(link_word(21, frequency_code(175e3) | 0x40000000u), 64) == LinkRules::range_error;
  check(flag_ok, "flagged word in range, bit 30 out of range", "bit 31 left out of the range check");
}

void one_turn_checks(bool sweeping, double planted_delay, double planted_phase, int lost_at, const char* name, bool expect_fail) {
  Revolution revolution(150e3);
  if (sweeping) revolution.add_ramp(0.0, 200e3, 200e3);
  Probe probe(&revolution, 30, multitone(0.3));
  double external = 3e-6;
  Record record = synthetic_loop(probe, revolution, external, 100e-6, 2000, planted_delay, planted_phase, lost_at);
  LineFigures figures = line_figures(probe, one_turn_sources(revolution, external, record), record, 16);

  double delay_limit = sweeping ? 2e-9 : 1e-9;
  double phase_limit = 2.0 * M_PI * 30 * revolution.frequency(100e-6) * delay_limit;
  bool delay_ok = std::fabs(figures.slope.delay) <= delay_limit;
  bool phase_ok = std::fabs(figures.slope.carrier_phase) <= phase_limit;
  bool window_ok = figures.worst_window_dbc <= -50.0;
  bool all_ok = delay_ok && phase_ok && window_ok;

  char detail[200];
  std::snprintf(detail, sizeof detail, "delay %+.4f ns, phase %+.3f deg, worst window %.1f dBc", figures.slope.delay * 1e9,
                figures.slope.carrier_phase * 180.0 / M_PI, figures.worst_window_dbc);
  check(all_ok != expect_fail, name, detail);
}

void burst_checks(double delay, const char* name, bool expect_fail) {
  Revolution revolution(175e3);
  Envelope envelope;
  envelope.burst = true;
  Probe probe(&revolution, 50, single_tone(0.0, 0.9), envelope);
  Record record;
  for (int j = 0; j < 1600; j++) {
    double t = 10e-6 + j * 25e-9 + 3.3e-9;
    double value = (std::polar(probe.envelope().value(t - delay), probe.tone_phase(0, t) + 0.7) * 8191.0 * 0.9).real();
    record.times.push_back(t);
    record.values.push_back(std::round(value));
  }
  DelayFit fit = burst_delay(probe, record, 0.0, 3e-6);
  bool ok = std::fabs(fit.delay - delay) < 0.05e-9 && fit.delay <= 1.2e-6;
  check(ok != expect_fail, name, format("measured %.4f ns, residual %.2g", fit.delay * 1e9, fit.residual_ratio));
}

void snr_checks(double spur, const char* name, bool expect_fail) {
  std::vector<double> times, values;
  double frequency = 8.75e6 + 0.5e6;
  for (int j = 0; j < 4000; j++) {
    double t = 7e-6 + j * 25e-9;
    double x = 8191.0 * std::cos(2 * M_PI * frequency * t + 0.2) + spur * 8191.0 * std::cos(2 * M_PI * 3.1e6 * t);
    times.push_back(t);
    values.push_back(std::round(x));
  }
  double snr = tone_snr_db(times, values, frequency);
  check((snr >= 72.0) != expect_fail, name, format("%.2f dB", snr));
}

// Decode the serializer's lanes on every bit clock edge, as the IDDR71B would
void adc_source_checks() {
  std::printf("ADC serializer\n");
  Revolution revolution(175e3);
  std::array<Probe, 8> probes;
  for (int c = 0; c < 8; c++) probes[c] = Probe(&revolution, 50, multitone(0.7 * c));
  ReferenceTimeline timeline(30.0, 0.0);
  AdcSource adc(&timeline, &probes, 3100.0);

  int64_t now = adc.first();
  uint32_t pins = 0, previous = 0;
  std::vector<uint32_t> samples;
  std::array<uint32_t, 17> words{};
  int bit = 0, frames = 0, bad_frames = 0;
  int64_t last_change = 0, worst_margin = INT64_MAX;
  while (frames < 200) {
    int64_t event = now;
    now = adc.next(event, pins);
    if ((pins ^ previous) & 0x1FFFF) last_change = event;
    if ((pins ^ previous) & (1u << 17)) {
      // a clock edge: shift in one bit per lane, the frame lane shows the word boundary
      worst_margin = std::min(worst_margin, std::min(event - last_change, now - event));
      for (int lane = 0; lane < 17; lane++) words[lane] = ((words[lane] << 1) | ((pins >> lane) & 1u)) & 0x7F;
      bit++;
      if (words[16] == 0x78) {
        if (bit != 7) bad_frames++;
        bit = 0;
        frames++;
        const AdcFrame& sent = adc.sent[frames - 1];
        for (int c = 0; c < 8; c++) {
          uint32_t code = (words[2 * c] << 7) | words[2 * c + 1];
          if (code != (static_cast<uint32_t>(sent.samples[c]) & 0x3FFF)) bad_frames++;
        }
      }
    }
    previous = pins;
  }
  check(bad_frames == 0, "lanes decode to the frames sent", format("%.0f frames, %.0f bad", frames, bad_frames));
  check(worst_margin > 1700, "bit clock edges centred in the bits", format("%.0f ps to the nearest data change", static_cast<double>(worst_margin)));
  double period = (adc.sent[150].start - adc.sent[50].start) / 100.0;
  check(std::fabs(period - 25000.0 / (1.0 + 30e-6)) < 0.01, "frame period follows the reference", format("%.4f ps", period));
}

// Sample the link on rising edges and rebuild the words
void link_source_checks() {
  std::printf("link serializer\n");
  Revolution revolution(175e3);
  LinkSource link(&revolution, -80.0, 1e-6);
  link.faults.push_back({5.5e-6, LinkFault::crc, 1.0});
  int64_t now = link.first();
  uint32_t pins = 0;
  uint64_t word = 0;
  int length = 0, good = 0, bad = 0;
  bool clock = false;
  std::vector<double> starts;
  while (now < 20000000) {
    int64_t event = now;
    now = link.next(event, pins);
    bool rising = (pins & 1u) && !clock;
    clock = pins & 1u;
    if (!rising) continue;
    if (pins & 4u) {
      if (length == 0) starts.push_back(event * ps);
      word = (word << 1) | ((pins >> 1) & 1u);
      length++;
    } else if (length > 0) {
      bool ok = length == 64 && link_word(static_cast<uint16_t>(word >> 48), static_cast<uint32_t>(word >> 16)) == word;
      (ok ? good : bad)++;
      length = 0;
    }
  }
  check(good >= 18 && bad == 1, "words rebuilt with their CRC", format("%.0f good, %.0f with the planted CRC error", good, bad));
  double spacing = (starts.back() - starts.front()) / (starts.size() - 1);
  check(std::fabs(spacing - 1e-6 / (1.0 - 80e-6)) < 1e-12, "one word per 100 link clocks", format("%.6f us", spacing * 1e6));
}

// Flagged words placed before a switch turn, the first one lost
void flag_source_checks() {
  std::printf("switch flag\n");
  Revolution revolution(175e3);
  LinkSource link(&revolution, 35.0, 1e-6);
  double target = 31.4567e-6;
  FlagPeriod flag;
  flag.first_end = target;
  flag.last_start = 36e-6;
  flag.dropped = 1;
  link.flags.push_back(flag);
  int64_t now = link.first();
  uint32_t pins = 0;
  uint64_t word = 0;
  int length = 0, flagged = 0, lost = 0, plain_after = 0;
  double first_end = -1.0;
  bool clock = false;
  int64_t last_rise = 0;
  while (now < 45000000) {
    int64_t event = now;
    now = link.next(event, pins);
    bool rising = (pins & 1u) && !clock;
    clock = pins & 1u;
    if (!rising) continue;
    if (pins & 4u) {
      word = (word << 1) | ((pins >> 1) & 1u);
      length++;
      last_rise = event;
    } else if (length > 0) {
      bool good = length == 64 && link_word(static_cast<uint16_t>(word >> 48), static_cast<uint32_t>(word >> 16)) == word;
      bool flag = (word >> 47) & 1u;
      // the word's last bit is valid for half a period after the rising edge that samples it
      double end = last_rise * ps + 0.5 * 1e-8 / (1.0 + 35e-6);
      if (flag && first_end < 0.0) first_end = end;
      if (flag && !good) lost++;
      if (flag && good) flagged++;
      if (!flag && first_end > 0.0) plain_after++;
      length = 0;
    }
  }
  double lead = target - first_end;
  check(link.flags[0].placed && lead >= 0.0 && lead < 10.1e-9, "first flagged word ends at the planned lead",
        format("%.3f ns before the planned end", lead * 1e9));
  check(lost == 1 && flagged == 5 && plain_after >= 5, "flag period with its first word lost",
        format("%.0f flagged words sent good, %.0f with a CRC error", flagged, lost));
}

// Tags at the true revolution, one early one
void tag_source_checks() {
  std::printf("tag source\n");
  Revolution revolution(150e3);
  revolution.add_ramp(20e-6, 200e3, 200e3);
  TagSource tag(&revolution, 0.3, 50e-9);
  tag.shifts.push_back({40e-6, -2.0 / (64 * 150e3), false});
  int64_t now = tag.first();
  uint32_t pins = 0;
  while (now < 100000000) now = tag.next(now, pins);
  double worst = 0.0;
  int shifted = 0;
  for (size_t i = 0; i < tag.sent.size(); i++) {
    double phase = revolution.turns(tag.sent[i]);
    double error = phase - std::round(phase - 0.3) - 0.3;
    if (std::fabs(error) > 1e-6) shifted++;
    else worst = std::max(worst, std::fabs(error));
  }
  check(shifted == 1 && worst < 1e-9 && tag.sent.size() >= 14, "tags at revolution phase 0.3",
        format("%.0f tags, %.0f shifted", static_cast<double>(tag.sent.size()), shifted));
}

// A probe whose carrier switches harmonic keeps its phase
void probe_switch_checks() {
  std::printf("probe carrier switch\n");
  Revolution revolution(150e3);
  revolution.add_ramp(10e-6, 200e3, 200e3);
  Probe probe(&revolution, 30, single_tone(0.0, 1.0));
  double at = 40.123e-6;
  probe.add_switch(at, 77);
  double before = probe.carrier_phase(at - 1e-12), after = probe.carrier_phase(at);
  double step = wrap_phase(after - before) * 180.0 / M_PI;
  double slope = wrap_phase(probe.carrier_phase(at + 1e-9) - after) / 1e-9 / (2.0 * M_PI);
  check(std::fabs(step) < 0.01 && std::fabs(slope - 77 * revolution.frequency(at)) < 2e3, "carrier continuous at the switch",
        format("step %+.4f deg, then %.4f MHz", step, slope * 1e-6));
  Probe plain(&revolution, 77, single_tone(0.0, 1.0));
  double offset = wrap_phase(probe.carrier_phase(60e-6) - plain.carrier_phase(60e-6));
  double later = wrap_phase(probe.carrier_phase(80e-6) - plain.carrier_phase(80e-6));
  check(std::fabs(wrap_phase(offset - later)) < 1e-6, "switched carrier runs at the new harmonic",
        format("%.3g rad of drift against h = 77 over 20 us", wrap_phase(offset - later)));
}

// Bundle of an ideal switch as the harmonic change section describes it, with
// optional faults
std::vector<BundleClock> synthetic_switch(double period, double carrier_delay, uint32_t inc1, uint32_t inc2, const std::string& plant) {
  std::vector<BundleClock> clocks(static_cast<size_t>(64 * period * 4 + 300));
  double first = 20.3;
  for (size_t i = 0; i < clocks.size(); i++) {
    clocks[i].time = i * 12.5e-9;
    clocks[i].phase = i % 4;
  }
  for (int k = 0; first + k * period < clocks.size() - 1; k++) {
    double t = first + k * period;
    size_t c = static_cast<size_t>(t);
    clocks[c].grid_fire = true;
    clocks[c].grid_frac = static_cast<uint32_t>((t - c) * 65536.0);
    clocks[c].grid_index = k % 512;
    clocks[c].restart = k >= 128 && k < 192;
  }
  double s0 = first + 128 * period;
  double ts = std::floor(s0) + std::floor((s0 - std::floor(s0)) * 65536.0) / 65536.0 - 63.0;
  if (plant == "turn_late") ts += 64 * period;
  double dinc = static_cast<double>(static_cast<int32_t>(inc2 - inc1));
  for (size_t c = 0; c < clocks.size(); c += 2) {
    double step = c + 2 <= ts ? inc1 : c >= ts ? inc2 : inc1 + dinc * (1.0 - (ts - c) / 2.0);
    if (plant == "straddle" && c < ts && c + 2 > ts) step = inc2;
    double ramp = std::clamp((c + carrier_delay - ts) / 2.0, 0.0, carrier_delay / 2.0);
    if (plant == "ramp_late") ramp = std::clamp((c - 4.0 + carrier_delay - ts) / 2.0, 0.0, carrier_delay / 2.0);
    double advance = inc1 * carrier_delay / 2.0 + dinc * ramp;
    clocks[c].increment = static_cast<uint32_t>(static_cast<int64_t>(std::llround(step)));
    if (c > 0) clocks[c - 1].increment = static_cast<uint32_t>(static_cast<int64_t>(std::llround(std::fmod(advance, 4294967296.0))));
  }
  return clocks;
}

void switch_phase_checks(const std::string& plant, const char* name, bool expect_fail) {
  uint32_t f = frequency_code(175e3);
  double carrier_delay = (0x1303 + 0xF000) / 256.0;
  auto clocks = synthetic_switch(80e6 / (64 * 175e3), carrier_delay, harmonic_increment(f, 30), harmonic_increment(f, 77), plant);
  SwitchPhases r = switch_phases(clocks, carrier_delay, 30, 77, {f});
  bool ok = r.switched && r.problem.empty() && std::fabs(r.step_error) <= r.bound && r.demod_error <= r.bound && r.remod_error <= r.bound &&
            std::fabs(r.predicted - r.actual) < 0.002;
  char detail[200];
  std::snprintf(detail, sizeof detail, "step %.2g, demod %.2g, remodulating %.2g against %.2g turns, prediction %+.4f clocks, %d ramp launches%s%s",
                r.step_error, r.demod_error, r.remod_error, r.bound, r.predicted - r.actual, r.ramp_launches, r.problem.empty() ? "" : ", ",
                r.problem.c_str());
  check(ok != expect_fail, name, detail);
}

void carrier_track_checks(double step_degrees, const char* name, bool expect_fail) {
  Revolution revolution(175e3);
  Probe probe(&revolution, 50, single_tone(0.0, 0.9));
  double at = 30e-6;
  probe.add_switch(at, 51);
  Record record;
  for (int j = 0; j < 1600; j++) {
    double t = 10e-6 + j * 25e-9 + 3.3e-9;
    double phase = probe.carrier_phase(t + 3e-6) + (t > at - 3e-6 ? step_degrees * M_PI / 180.0 : 0.0);
    record.times.push_back(t);
    record.values.push_back(std::round(7000.0 * std::cos(phase + 0.01)));
  }
  auto track = carrier_track(probe, 3e-6, record, 0.5e-6);
  double worst = 0.0;
  for (const auto& w : track) worst = std::max(worst, std::fabs(wrap_phase(w.phase - 0.01)));
  check((worst * 180 / M_PI <= 1.0 && track.size() >= 78) != expect_fail, name, format("worst %.4f deg over %.0f windows", worst * 180 / M_PI, track.size()));
}

// Converter noise at a stated SNR, measured on rounded samples of a
// full-scale tone against the exact value
void converter_noise_checks(double snr, const char* name, bool expect_fail) {
  Revolution revolution(175e3);
  Probe probe(&revolution, 50, single_tone(0.0, 1.0));
  ProbePath path(ProbePathSetup{0.0, snr, 0.0, 0.0}, 5);
  probe.set_path(&path);
  double power = 0.0;
  const int samples = 1 << 16;
  for (int j = 0; j < samples; j++) {
    double t = 1e-6 + j * 25e-9;
    double error = probe.sample(t) - probe.value(t);
    power += error * error;
  }
  double measured = 10.0 * std::log10(Probe::full_scale * Probe::full_scale / 2.0 / (power / samples));
  check((std::fabs(measured - 73.0) <= 0.3) != expect_fail, name, format("%.2f dB against 73 dB", measured));
}

void probe_path_checks() {
  std::printf("probe path\n");

  // a cavity of loaded Q 5 tuned to 30 f_rev, as the TAG_OFFSET procedure section states it
  ProbePath cavity(ProbePathSetup{0.0, 0.0, 5.0, 30 * 175e3}, 3);
  double at31 = std::arg(cavity.response(31 * 175e3)) * 180 / M_PI, at40 = std::arg(cavity.response(40 * 175e3)) * 180 / M_PI;
  check(std::fabs(at31 + 18.2) < 0.05 && std::fabs(at40 + 71.1) < 0.05, "resonator phase at h 31 and 40",
        format("%.2f and %.2f deg", at31, at40));

  // the path's delay moves every line and the switch with it
  Revolution revolution(175e3);
  Probe probe(&revolution, 50, multitone(0.3));
  probe.add_switch(20e-6, 51);
  ProbePath delayed(ProbePathSetup{1.3 * 12.5e-9, 0.0, 0.0, 0.0}, 3);
  double worst = 0.0;
  for (int j = 0; j < 4000; j++) {
    double t = 18e-6 + j * 1e-9;
    worst = std::max(worst, std::fabs(delayed.value(probe, t) - probe.value(t - 1.3 * 12.5e-9)));
  }
  check(worst < 1e-6, "probe path delay of 1.3 clocks", format("%.2g LSB worst over a switch", worst));

  converter_noise_checks(73.0, "converter noise at 73 dB SNR", false);
  converter_noise_checks(0.0, "converter noise missing is caught", true);
}


// One DAC tone through a plant channel, sampled offset after each word time
// once the resonator's transient has gone, and the response fitted
std::complex<double> plant_tone(const PlantChannel& channel, double frequency, double offset) {
  PlantSetup setup;
  setup.active = true;
  setup.channels[0] = channel;
  Plant plant(setup, nullptr, 1);
  const double first = 1e-6, amplitude = 4000.0, phase = 0.7;
  double settle = channel.resonant() ? 30.0 * 2.0 * channel.quality / (2.0 * M_PI * channel.centre) : 0.0;
  int start = static_cast<int>((channel.delay + settle) / dac_period) + 2, count = 4000;
  for (int n = 0; n < start + count + 1; n++) {
    double t = first + n * dac_period;
    plant.word(0, t, amplitude * std::cos(2.0 * M_PI * frequency * t + phase));
  }
  std::vector<std::vector<double>> design;
  std::vector<double> target;
  for (int n = start; n < start + count; n++) {
    double t = first + n * dac_period + offset;
    double argument = 2.0 * M_PI * frequency * t + phase;
    design.push_back({amplitude * std::cos(argument), -amplitude * std::sin(argument)});
    target.push_back(plant.output(0, t));
  }
  std::vector<double> x = least_squares(design, target);
  return {x[0], x[1]};
}

void plant_response_checks(const char* name, const PlantChannel& channel, double frequency, double offset) {
  std::complex<double> simulated = plant_tone(channel, frequency, offset);
  int images = images_for(channel);
  std::complex<double> summed = sampled_response(channel, frequency, offset, images);
  std::complex<double> exact = sampled_response_exact(channel, frequency, offset);
  std::complex<double> short_sum = sampled_response(channel, frequency, offset, 400);
  double error = std::abs(simulated - summed) / std::abs(summed);
  char detail[320];
  std::snprintf(detail, sizeof detail, "|H_d| %.6f at %.3f deg, simulated %.2g off the sum of %d images, %.2g off the closed form, "
                "400 images %.2g off", std::abs(summed), std::arg(summed) * 180 / M_PI, error, images,
                std::abs(simulated - exact) / std::abs(exact), std::abs(short_sum - exact) / std::abs(exact));
  check(error < 1e-6 && std::abs(simulated - exact) < 1e-6 * std::abs(exact), name, detail);

  // the same simulation against a response with the hold or the image sign wrong
  for (ResponseFault fault : {ResponseFault::hold, ResponseFault::image_sign}) {
    if (!channel.resonant() && fault == ResponseFault::image_sign) continue;
    std::complex<double> wrong = sampled_response(channel, frequency, offset, images, fault);
    double miss = std::abs(simulated - wrong) / std::abs(wrong);
    std::snprintf(detail, sizeof detail, "simulated %.2g off the response with %s", miss,
                  fault == ResponseFault::hold ? "the hold's half sample left out" : "R(-f) = R(f)");
    check(miss >= 1e-6, fault == ResponseFault::hold ? "  wrong hold is caught" : "  wrong image sign is caught", detail);
  }
}

void plant_checks() {
  std::printf("plant from the DAC pins to the ADC pins\n");
  PlantChannel a{1.23456789e-6, 0.8, 10.05e6, 45.0};
  PlantChannel b{2.0033e-6, -1.1, 6.0e6, 20.0};
  PlantChannel c{0.9876e-6, 0.5, 15.2e6, 80.0};
  PlantChannel d{1.5101e-6, -0.7, 0.0, 0.0};
  PlantChannel e{1.0e-6, 1.0, 4.6e6, 10.0};
  plant_response_checks("tone 10.0 MHz, Q 45 at 10.05 MHz", a, 10.0e6, 7.3e-9);
  plant_response_checks("tone 6.2 MHz, Q 20 at 6 MHz, gain -1.1", b, 6.2e6, 0.0);
  plant_response_checks("tone 15.5 MHz, Q 80 at 15.2 MHz", c, 15.5e6, 18.0e-9);
  plant_response_checks("tone 4.5 MHz, no resonator, gain -0.7", d, 4.5e6, 3.0e-9);
  plant_response_checks("tone 4.5 MHz, Q 10, sample at mid-hold", e, 4.5e6, 12.5e-9);

  // unity gain at the centre, and the outside delay of the main image
  std::complex<double> centre = resonator_response(a, a.centre);
  check(std::abs(centre - 1.0) < 1e-12, "resonator gain 1 at its centre", format("%.3g", std::abs(centre - 1.0)));

  // a word that comes after the sample that needs it
  PlantSetup setup;
  setup.active = true;
  Plant plant(setup, nullptr, 1);
  plant.word(0, 0.0, 100.0);
  plant.value(2e-6);
  plant.word(0, 0.5e-6, 100.0);
  check(plant.late_words == 1, "late DAC word counted", format("%.0f late", static_cast<double>(plant.late_words)));

  // converter noise on the plant's samples, as the probe path states it
  for (double snr : {73.0, 0.0}) {
    setup.snr = snr;
    Plant noisy(setup, nullptr, 5);
    double power = 0.0;
    const int samples = 1 << 16;
    for (int n = 0; n < samples; n++) {
      double v = noisy.sample(1e-6 + n * dac_period)[3];
      power += v * v;
    }
    double measured = 10.0 * std::log10(dac_full_scale * dac_full_scale / 2.0 / (power / samples));
    bool ok = std::fabs(measured - 73.0) <= 0.3;
    check(ok != (snr == 0.0), snr == 0.0 ? "plant noise missing is caught" : "plant noise at 73 dB SNR",
          format("%.2f dB against 73 dB", measured));
  }
}

}  // namespace

int main() {
  std::printf("selftest: stimulus and measurement code on synthetic records\n");
  revolution_checks();
  link_checks();
  adc_source_checks();
  link_source_checks();
  tag_source_checks();
  flag_source_checks();
  probe_switch_checks();
  probe_path_checks();
  plant_checks();

  std::printf("harmonic switch in the timing bundle\n");
  switch_phase_checks("", "ideal steps and advance ramp", false);
  switch_phase_checks("straddle", "straddling step dropped is caught", true);
  switch_phase_checks("ramp_late", "advance ramp 4 clocks late is caught", true);

  std::printf("drive carrier across a switch\n");
  carrier_track_checks(0.0, "phase-continuous carrier", false);
  carrier_track_checks(5.0, "5 deg step at the switch is caught", true);

  std::printf("one-turn delay by line phase slope\n");
  one_turn_checks(false, 0.0, 0.0, -1, "fixed f_rev, exact loop", false);
  one_turn_checks(false, 0.35e-9, 0.0, -1, "fixed f_rev, 0.35 ns late", false);
  one_turn_checks(false, 1.5e-9, 0.0, -1, "fixed f_rev, 1.5 ns late is caught", true);
  one_turn_checks(true, 0.0, 0.0, -1, "sweep 200 kHz/s, exact loop", false);
  one_turn_checks(true, 2.5e-9, 0.0, -1, "sweep, 2.5 ns late is caught", true);
  one_turn_checks(false, 0.0, 0.2, -1, "carrier phase 11 deg is caught", true);
  one_turn_checks(true, 0.0, 0.0, 900, "repeated grid sample is caught", true);

  std::printf("direct path delay by burst fit\n");
  burst_checks(1.0234e-6, "burst delayed 1023.4 ns", false);
  burst_checks(1.31e-6, "burst delayed 1310 ns is caught", true);

  std::printf("pass-through SNR\n");
  snr_checks(0.0, "full-scale tone, 14-bit rounding", false);
  snr_checks(4e-4, "spur at -68 dBc is caught", true);

  std::printf("selftest: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
