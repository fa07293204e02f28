// Top-level bench

#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

namespace otfb_tb {

namespace {

constexpr double clock_period = 12.5e-9;
constexpr uint32_t mid_scale = 8192;

std::string plant() {
  const char* value = std::getenv("OTFB_TB_PLANT");
  return value ? value : "";
}

// A planted fault fires once, at the first chance after its time
bool planted(const char* name, double now) {
  static bool done = false;
  const char* at = std::getenv("OTFB_TB_PLANT_US");
  double time = at ? std::atof(at) * 1e-6 : 180e-6;
  if (done || plant() != name || now < time) return false;
  done = true;
  std::printf("note: planted fault '%s' applied at %.3f us\n", name, now * 1e6);
  return true;
}

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
  char text[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

double argument(const TimedAction& a, size_t i, double fallback) {
  return i < a.arguments.size() ? std::stod(a.arguments[i]) : fallback;
}

}  // namespace

Bench::Bench(const Scenario& s)
    : scenario(s),
      revolution(s.frequency),
      timeline(s.reference_ppm, s.reference_drift),
      reference(&timeline),
      adc(&timeline, &probes, s.adc_board_phase / ps),
      link(&revolution, s.link_ppm, 1e-6),
      tag(&revolution, s.tag_phase, 50e-9),
      rgmii(8000.0, s.rgmii_ppm) {
  for (const Ramp& r : s.ramps) revolution.add_ramp(r.start, r.target, r.rate);

  // probe per channel
  for (int c = 0; c < 8; c++) {
    const ChannelSetup& ch = s.channels[c];
    Envelope envelope;
    std::vector<Tone> tones;
    if (ch.signal == "tone") {
      tones = single_tone(ch.offset, ch.amplitude);
    } else if (ch.signal == "burst") {
      tones = single_tone(0.0, 0.9);
      envelope.burst = true;
    } else {
      tones = multitone(0.7 * c);
      if (ch.path == "off") for (Tone& t : tones) t.amplitude = 0.02;
    }
    probes[c] = Probe(&revolution, s.harmonic, tones, envelope);
  }

  // faults that live in the sources
  tag.jitter = s.tag_jitter;
  if (s.first_tag > 0.0) tag.outages.push_back({0.0, s.first_tag});
  for (const TimedAction& a : s.actions) {
    if (a.kind == "link") {
      if (a.arguments.empty()) throw std::runtime_error("link action needs a fault kind");
      static const std::pair<const char*, LinkFault::Kind> kinds[] = {
          {"crc", LinkFault::crc},     {"repeat", LinkFault::repeat}, {"behind", LinkFault::behind},
          {"gap", LinkFault::gap},     {"short", LinkFault::short_frame}, {"long", LinkFault::long_frame},
          {"range", LinkFault::range}, {"stall", LinkFault::stall},   {"stop", LinkFault::stop}};
      bool found = false;
      for (const auto& k : kinds)
        if (a.arguments[0] == k.first) {
          double length = argument(a, 1, 1.0);
          if (k.second == LinkFault::stall || k.second == LinkFault::stop) length *= 1e-6;
          link.faults.push_back({a.time, k.second, length});
          found = true;
        }
      if (!found) throw std::runtime_error("unknown link fault " + a.arguments[0]);
    } else if (a.kind == "reference_loss") {
      reference.outages.push_back({a.time, a.time + argument(a, 0, 100.0) * 1e-6});
    } else if (a.kind == "tag_loss") {
      tag.outages.push_back({a.time, a.time + argument(a, 0, 1e6) * 1e-6});
    } else if (a.kind == "tag_shift") {
      double samples = argument(a, 0, -2.0);
      tag.shifts.push_back({a.time, samples / (64.0 * revolution.frequency(a.time)), false});
    } else if (a.kind == "adc_clock_loss") {
      adc.clock_outages.push_back({a.time, a.time + argument(a, 0, 2.0) * 1e-6});
    }
  }

  model_ = std::make_unique<otfb::OtfbModel>(parameters_);
  model_->reset();
  build_script();

  std::printf("scenario %s: %s\n", s.name.c_str(), s.title.c_str());
  std::printf("note: register access drives the register file's host port directly and bypasses the Ethernet bridge\n");
  if (!plant().empty()) std::printf("note: planted fault '%s' is active\n", plant().c_str());
  std::fflush(stdout);
}

// ---------------------------------------------------------------- results

void Bench::check(bool ok, const std::string& name, const std::string& detail) {
  std::printf("[%9.3f us] %-46s %s  %s\n", now_s * 1e6, name.c_str(), ok ? "pass" : "FAIL", detail.c_str());
  std::fflush(stdout);
  (ok ? passed : failed)++;
}

void Bench::note(const std::string& text) {
  std::printf("[%9.3f us] %s\n", now_s * 1e6, text.c_str());
  std::fflush(stdout);
}

void Bench::fail_now(const std::string& name, const std::string& detail) { check(false, name, detail); }

// ---------------------------------------------------------------- sources

int64_t Bench::source_first(int source) {
  switch (source) {
    case 0: return reference.first();
    case 1: return adc.first();
    case 2: return link.first();
    case 3: return tag.first();
    case 4: return rgmii.first();
  }
  throw std::runtime_error("unknown source");
}

int64_t Bench::source_next(int source, int64_t now, uint32_t& pins) {
  now_s = now * ps;
  switch (source) {
    case 0: return reference.next(now, pins);
    case 1: return adc.next(now, pins);
    case 2: return link.next(now, pins);
    case 3: return tag.next(now, pins);
    case 4: return rgmii.next(now, pins);
  }
  throw std::runtime_error("unknown source");
}

// ---------------------------------------------------------------- dsp clock

void Bench::dsp_cycle(int64_t now, const DspSample& sample, bool tag_sampled, bool trip_sampled) {
  now_s = now * ps;
  cycle_++;
  int64_t period = now - last_negedge_;
  last_negedge_ = now;
  double edge_time = now_s - 0.5 * clock_period;

  // the processing clock must be the PLL's 80 MHz whenever the domain runs
  if (!sample.rst && !previous_.rst && std::llabs(period - 12500) > 20) {
    if (clock_errors_++ < 3)
      fail_now("dsp clock is 80 MHz out of reset", format("falling edges %.3f ns apart", period * 1e-3));
  }

  // Step the model through the clock cycle that the previous falling edge
  // saw. Its tag and trip are the levels at the rising edge that ends it,
  // which the first synchronizer flop now holds.
  DspSample step = previous_;
  step.inputs.tag_async = tag_sampled;
  step.inputs.trip = trip_sampled;
  previous_ = sample;
  uint64_t cycle = cycle_ - 1;

  // report where the processing clock stands against the reference at each start
  if (step.rst && !sample.rst) {
    int64_t n = static_cast<int64_t>(std::floor(edge_time / ps / 25000.0)) + 2;
    while (n > 0 && timeline.edge(n) * ps > edge_time) n--;
    note(format("dsp domain leaves reset, rising edge %.3f ns after a reference edge", (edge_time - timeline.edge(n) * ps) * 1e9));
  }

  otfb::OtfbModelOutputs outputs;
  bool in_reset = step.rst || sample.rst;
  if (in_reset != model_in_reset_) reset_guard_ = 4;
  model_in_reset_ = in_reset;
  step.inputs.rst = step.rst;
  model_->clock(step.inputs, outputs);
  if (planted("model_bit", now_s)) outputs.bus_data[0] ^= 1;
  model_history_.emplace_back(cycle, outputs);
  while (model_history_.size() > 64) model_history_.pop_front();
  compare_pending(cycle);

  // common timing bundle against the model in the same cycle
  if (observed_.cycle == cycle && !in_reset && reset_guard_ == 0) {
    const Observation& o = observed_;
    const otfb::OtfbModelOutputs& m = outputs;
    if (m.phase != o.phase || m.running != o.running || m.locked != o.locked || m.grid_fire != o.grid_fire ||
        m.grid_frac != o.grid_frac || m.grid_index != o.grid_index || m.out_strobe != o.out_strobe ||
        m.out_base != o.out_base || m.out_mu != o.out_mu || m.increment != o.increment || m.advance != o.advance ||
        m.tag_fault != o.tag_fault) {
      if (timing_mismatches_++ < 5)
        fail_now("timing bundle equals the model",
                 format("cycle %llu (design/model): phase %u/%u fire %d/%d frac %u/%u index %u/%u strobe %d/%d base %u/%u "
                        "mu %u/%u increment %08x/%08x advance %08x/%08x running %d/%d locked %d/%d tag fault %d/%d",
                        (unsigned long long)cycle, o.phase, m.phase, o.grid_fire, m.grid_fire, o.grid_frac, m.grid_frac,
                        o.grid_index, m.grid_index, o.out_strobe, m.out_strobe, o.out_base, m.out_base, o.out_mu, m.out_mu,
                        o.increment, m.increment, o.advance, m.advance, o.running, m.running, o.locked, m.locked, o.tag_fault,
                        m.tag_fault));
    }
    timing_compared_++;
  }
  if (reset_guard_ > 0) reset_guard_--;

  // ADC crossing: every frame in order at one latency
  if (step.rst) {
    adc_synced_ = false;
  } else if (step.inputs.adc_valid) {
    adc_gap_ = 0;
    adc_samples_++;
    auto same = [&](const AdcFrame& f) {
      for (int c = 0; c < 8; c++)
        if (f.samples[c] != step.inputs.adc_sample[c]) return false;
      return true;
    };
    if (adc_synced_) {
      const AdcFrame* expected = nullptr;
      for (const AdcFrame& f : adc.sent)
        if (f.number == adc_next_) expected = &f;
      if (planted("adc_drop", now_s)) adc_next_++;
      if (!expected || !same(*expected) || expected->number != adc_next_) {
        if (adc_errors_++ < 5)
          fail_now("ADC crossing order", format("word at %.3f us is not frame %llu", edge_time * 1e6, (unsigned long long)adc_next_));
        adc_synced_ = false;
      } else {
        adc_next_++;
      }
    }
    if (!adc_synced_) {
      // search the recent frames, newest first
      for (auto it = adc.sent.rbegin(); it != adc.sent.rend(); ++it)
        if (same(*it)) {
          double latency = edge_time - it->start * ps;
          adc_starts_++;
          if (adc_first_latency_ < 0.0) adc_first_latency_ = latency;
          double step_ns = (latency - adc_first_latency_) * 1e9;
          adc_worst_latency_step_ = std::max(adc_worst_latency_step_, std::fabs(step_ns));
          note(format("ADC crossing start %d: frame %llu, latency pin to dsp %.3f ns (%+.3f ns from the first start)", adc_starts_,
                      (unsigned long long)it->number, latency * 1e9, step_ns));
          adc_synced_ = true;
          adc_next_ = it->number + 1;
          break;
        }
      if (!adc_synced_ && adc_errors_++ < 5) fail_now("ADC crossing start", "a word matches no frame that was sent");
    }
  } else if (++adc_gap_ > 3) {
    adc_synced_ = false;
  }
  while (adc.sent.size() > 512) adc.sent.pop_front();

  // link crossing: accepted words in order
  while (!link.sent.empty()) {
    link_expected_.push_back(link.sent.front());
    link.sent.pop_front();
  }
  if (step.rst || link.restarted) {
    link_resync_ = true;
    link.restarted = false;
  }
  if (!step.rst && step.inputs.word_valid && step.word_read) {
    link_words_++;
    uint64_t seen = (static_cast<uint64_t>(step.word_sequence) << 32) | step.inputs.word_frequency;
    auto key = [](const SentWord& w) { return (w.word >> 16) & 0xFFFFFFFFFFFFull; };
    if (planted("link_drop", now_s))
      link_expected_.push_front({now_s, link_word(0x1234, frequency_code(175e3)), 64, LinkRules::accepted});

    // drop words that the rules discard, then the next one must match
    bool matched = false;
    while (!link_expected_.empty()) {
      SentWord w = link_expected_.front();
      link_expected_.pop_front();
      if (key(w) == seen && w.bits == 64) {
        if (!link_resync_ && w.verdict != LinkRules::accepted) {
          if (link_errors_++ < 5) fail_now("link crossing order", format("word %04llx was delivered but the rules discard it", (unsigned long long)(seen >> 32)));
        }
        matched = true;
        break;
      }
      if (!link_resync_ && w.verdict == LinkRules::accepted) {
        if (link_errors_++ < 5)
          fail_now("link crossing order", format("word %04llx sent at %.3f us was not delivered", (unsigned long long)(key(w) >> 32), w.time * 1e6));
      }
    }
    if (!matched && link_errors_++ < 5) fail_now("link crossing order", format("delivered word %04llx was never sent", (unsigned long long)(seen >> 32)));
    link_resync_ = false;
  }
  while (link_expected_.size() > 64 && link_resync_) link_expected_.pop_front();
}

void Bench::compare_pending(uint64_t cycle) {
  while (!pending_.empty() && pending_.front().cycle <= cycle) {
    Capture c = pending_.front();
    pending_.pop_front();
    const otfb::OtfbModelOutputs* expected = nullptr;
    for (const auto& h : model_history_)
      if (h.first == c.cycle) expected = &h.second;
    if (!expected || reset_guard_ > 0 || model_in_reset_) continue;
    compared_++;
    if (c.code != mid_scale) unforced_words_++;
    if (expected->bus_data[c.bus] != c.code || expected->bus_select[c.bus] != c.select) {
      if (mismatches_++ < 8)
        fail_now("DAC word equals the model",
                 format("bus %c at %.4f us (clock %llu): pins %s %5u, model %s %5u", 'A' + c.bus, c.time * ps * 1e6,
                        (unsigned long long)c.cycle, c.select ? "odd " : "even", c.code, expected->bus_select[c.bus] ? "odd " : "even",
                        expected->bus_data[c.bus]));
    }
  }
}

void Bench::dsp_observe(int64_t now, const Observation& observation, bool midscale) {
  now_s = now * ps;
  bool tag_fault = observation.tag_fault, running = observation.running, locked = observation.locked;
  bool grid_fire = observation.grid_fire;
  uint32_t grid_index = observation.grid_index;
  if (tag_fault != tag_fault_) note(format("tag fault %s", tag_fault ? "raised" : "cleared"));
  tag_fault_ = tag_fault;
  observed_ = observation;
  observed_.cycle = cycle_;
  forced_ = midscale || previous_.rst;

  if (!running) {
    grid_seen_fire_ = false;
    grid_locked_ = false;
    grid_turn_count_ = -1;
    return;
  }
  if (!grid_fire) return;
  if (planted("grid_index", now_s)) grid_index = (grid_index + 1) & 511;
  grid_fires_++;

  // one index step per fire, except the relabel at lock
  bool relabel = locked && !grid_locked_;
  if (grid_seen_fire_) {
    int spacing = static_cast<int>(cycle_ - grid_last_fire_cycle_);
    grid_min_spacing_ = std::min(grid_min_spacing_, spacing);
    grid_max_spacing_ = std::max(grid_max_spacing_, spacing);
    if (!relabel && grid_index != ((grid_last_index_ + 1) & 511)) {
      if (grid_errors_++ < 5)
        fail_now("grid index steps by one", format("index %u follows %u", grid_index, grid_last_index_));
    }
  }
  grid_locked_ = locked;
  grid_seen_fire_ = true;
  grid_last_index_ = grid_index;
  grid_last_fire_cycle_ = cycle_;

  // exactly 64 fires from one index 0 to the next
  if (locked) {
    if (grid_index % 64 == 0) {
      if (grid_turn_count_ >= 0) {
        grid_turns_++;
        if (grid_turn_count_ != 64 && grid_turn_errors_++ < 5)
          fail_now("grid samples per turn", format("%d fires in the turn ending at index %u", grid_turn_count_, grid_index));
      }
      grid_turn_count_ = 0;
    }
    if (grid_turn_count_ >= 0) grid_turn_count_++;
  } else {
    // A re-armed lock relabels the index, so the count starts again at the next turn.
    grid_turn_count_ = -1;
  }
}

// Compare the units of channel 0 with the model's, valid words only, to
// point at the first unit that departs from its model
void Bench::channel_taps(int64_t now, const otfb::OtfbChannelTaps& d) {
  now_s = now * ps;
  otfb::OtfbChannelTaps m = model_->taps(0);
  if (model_in_reset_ || reset_guard_ > 0) return;
  struct Tap {
    const char* name;
    bool same;
    std::string detail;
  };
  auto iq = [](bool dv, int32_t di, int32_t dq, bool mv, int32_t mi, int32_t mq) {
    return format("%d %d %d / %d %d %d", dv, di, dq, mv, mi, mq);
  };
  const Tap taps[] = {
      {"demodulator", d.demod_valid == m.demod_valid && (!d.demod_valid || d.demod_sample == m.demod_sample),
       format("%d %d / %d %d", d.demod_valid, d.demod_sample, m.demod_valid, m.demod_sample)},
      {"decimator", d.decim_valid == m.decim_valid && (!d.decim_valid || (d.decim_i == m.decim_i && d.decim_q == m.decim_q)),
       iq(d.decim_valid, d.decim_i, d.decim_q, m.decim_valid, m.decim_i, m.decim_q)},
      {"grid resampler",
       d.grid_valid == m.grid_valid && (!d.grid_valid || (d.grid_i == m.grid_i && d.grid_q == m.grid_q && d.grid_index == m.grid_index)),
       iq(d.grid_valid, d.grid_i, d.grid_q, m.grid_valid, m.grid_i, m.grid_q)},
      {"history read request", d.read_enable == m.read_enable && (!d.read_enable || d.read_index == m.read_index),
       format("%d %u / %d %u", d.read_enable, d.read_index, m.read_enable, m.read_index)},
      {"comb history read", d.read_valid == m.read_valid && (!d.read_valid || (d.read_i == m.read_i && d.read_q == m.read_q)),
       iq(d.read_valid, d.read_i, d.read_q, m.read_valid, m.read_i, m.read_q)},
      {"direct path", d.direct_valid == m.direct_valid && (!d.direct_valid || (d.direct_i == m.direct_i && d.direct_q == m.direct_q)),
       iq(d.direct_valid, d.direct_i, d.direct_q, m.direct_valid, m.direct_i, m.direct_q)},
      {"return resampler", d.back_valid == m.back_valid && (!d.back_valid || (d.back_i == m.back_i && d.back_q == m.back_q)),
       iq(d.back_valid, d.back_i, d.back_q, m.back_valid, m.back_i, m.back_q)},
      {"remodulator", d.dac_valid == m.dac_valid && (!d.dac_valid || d.dac_code == m.dac_code),
       format("%d %u / %d %u", d.dac_valid, d.dac_code, m.dac_valid, m.dac_code)},
  };
  for (size_t i = 0; i < sizeof taps / sizeof taps[0]; i++) {
    if (taps[i].same) continue;
    if (tap_mismatches_[i]++ < 3)
      note(format("channel 0 %s departs from its model at clock %llu (design / model): %s", taps[i].name,
                  (unsigned long long)cycle_, taps[i].detail.c_str()));
  }
}

// ---------------------------------------------------------------- DAC pins

void Bench::dac_capture(int64_t now, int bus, bool select, uint32_t code) {
  now_s = now * ps;
  uint64_t cycle = now == last_negedge_ ? cycle_ : cycle_ + 1;
  pending_.push_back({cycle, now, bus, select, code});
  settle_change(bus, now + 1);
  int64_t setup = now - last_change_[bus];
  if (plant() == "eye") setup -= 4000;
  min_setup_ = std::min(min_setup_, setup);
  last_capture_[bus] = now;

  // all buses at mid-scale
  static std::array<bool, 4> mid{{true, true, true, true}};
  mid[bus] = code == mid_scale;
  bool all = mid[0] && mid[1] && mid[2] && mid[3];
  if (all && !all_midscale) midscale_since = now_s;
  all_midscale = all;

  // A pair's two words leave the dual DAC together at the latching edge of
  // the odd word, so an even word takes the time of the next edge on its bus.
  if (!select) {
    held_even_[bus] = {true, now_s, code};
    return;
  }
  if (held_even_[bus].valid) record_word(2 * bus, now_s, held_even_[bus].code);
  held_even_[bus].valid = false;
  record_word(2 * bus + 1, now_s, code);
}

void Bench::record_word(int channel, double t, uint32_t code) {
  if (plant() == "dac_time") t += 2e-9;
  if (plant() == "direct_delay" && scenario.channels[channel].path == "direct") t += 400e-9;
  bool measuring = scenario.measuring(t) && scenario.channels[channel].path != "off";
  Record& r = records_[channel];
  if (!measuring) {
    // close a block at the end of its window
    if (r.size() > 0 && r.times.back() - r.times.front() >= 0.5 * scenario.record_block) analyse_block(channel);
    r.clear();
    return;
  }
  if (rf_off || forced_) {
    if (r.size() > 0) {
      note(format("channel %d: record interrupted by the trip, block of %zu samples dropped", channel, r.size()));
      r.clear();
    }
    return;
  }
  double value = static_cast<double>(code) - mid_scale;
  if (plant() == "snr_noise" && scenario.channels[channel].signal == "tone") value += std::sin(t * 7.77e6) * 2.5;
  r.times.push_back(t);
  r.values.push_back(value);
  if (t - r.times.front() >= scenario.record_block) analyse_block(channel);
}

// Several changes in one time step count as one, and a change that returns
// to the value before the step is no change, because the simulation models
// have no delays.
void Bench::settle_change(int bus, int64_t now) {
  BusWire& w = wires_[bus];
  if (w.pending_time < 0 || w.pending_time >= now) return;
  if (w.pending_value != w.settled_value) {
    int64_t hold = w.pending_time - last_capture_[bus];
    if (last_capture_[bus] > 0) min_hold_ = std::min(min_hold_, hold);
    last_change_[bus] = w.pending_time;
    w.settled_value = w.pending_value;
  }
  w.pending_time = -1;
}

void Bench::dac_change(int64_t now, int bus, uint32_t value) {
  settle_change(bus, now);
  wires_[bus].pending_time = now;
  wires_[bus].pending_value = value;
}

void Bench::pin_change(int64_t now, int pin, bool value) {
  now_s = now * ps;
  if (pin == 0) {
    rf_off = value;
    (value ? rf_off_rise : rf_off_fall) = now_s;
    if (now > 0) note(format("rf_off %s", value ? "raised" : "released"));
  }
}

// ---------------------------------------------------------------- figures

void Bench::analyse_block(int channel) {
  Record& record = records_[channel];
  const ChannelSetup& setup = scenario.channels[channel];
  const Probe& probe = probes[channel];
  ChannelFigures& f = figures_[channel];
  double start = record.times.front(), end = record.times.back();
  bool sweeping = revolution.frequency(start) != revolution.frequency(end);
  double f_rev = revolution.frequency(0.5 * (start + end));
  double carrier = scenario.harmonic * f_rev;
  f.blocks++;

  try {
    if (setup.path == "comb" && setup.signal == "multitone") {
      LineFigures lines = line_figures(probe, one_turn_sources(revolution, scenario.external_delay, record), record, 16);
      double delay_limit = sweeping ? 2e-9 : 1e-9;
      double phase = lines.slope.carrier_phase;
      if (plant() == "phase") phase += 0.26;
      double phase_limit = 2.0 * M_PI * carrier * delay_limit;
      check(std::fabs(lines.slope.delay) <= delay_limit, format("one-turn delay, channel %d", channel),
            format("error %+.3f ns against %.0f ns at f_rev %.3f kHz, T_ext %.2f us%s", lines.slope.delay * 1e9, delay_limit * 1e9,
                   f_rev * 1e-3, scenario.external_delay * 1e6, sweeping ? ", mid-sweep" : ""));
      check(std::fabs(phase) <= phase_limit, format("carrier phase, channel %d", channel),
            format("%+.3f deg against %.2f deg at h*f_rev %.4f MHz", phase * 180 / M_PI, phase_limit * 180 / M_PI, carrier * 1e-6));
      check(lines.worst_window_dbc <= -50.0, format("no sample lost or repeated, channel %d", channel),
            format("worst 16-sample error %.1f dBc at %.3f us, limit -50 dBc", lines.worst_window_dbc, lines.worst_window_time * 1e6));
      f.gain = lines.slope.gain;
    } else if (setup.path == "comb" && setup.signal == "tone" && !sweeping) {
      double snr = tone_snr_db(record.times, record.values, carrier + setup.offset);
      check(snr >= 72.0, format("pass-through SNR, channel %d", channel),
            format("%.2f dB at %.4f MHz, carrier offset %+.2f MHz, limit 72 dB", snr, (carrier + setup.offset) * 1e-6,
                   setup.offset * 1e-6));
    } else if (setup.path == "comb" && setup.signal == "tone") {
      LineFigures lines = line_figures(probe, one_turn_sources(revolution, scenario.external_delay, record), record, 16);
      check(lines.worst_window_dbc <= -50.0, format("no sample lost or repeated, channel %d", channel),
            format("tone tracks its one-turn delay, residual %.1f dBc, worst 16-sample error %.1f dBc", lines.residual_dbc,
                   lines.worst_window_dbc));
    } else if (setup.path == "direct" && setup.signal == "burst") {
      DelayFit fit = burst_delay(probe, record, 0.0, 3e-6);
      check(fit.delay <= 1.2e-6 && fit.residual_ratio < 0.05, format("direct path latency, channel %d", channel),
            format("%.3f ns pin to pin by burst fit (residual %.3f), limit 1200 ns", fit.delay * 1e9, fit.residual_ratio));
    } else if (setup.path == "direct" && setup.signal == "multitone") {
      // The direct path delays the envelope and advances the carrier by the
      // external delay, so fit again that way to follow a sweep.
      LineFigures first = line_figures(probe, record.times, record, 16);
      std::vector<double> sources;
      for (double t : record.times) sources.push_back(t - first.slope.delay);
      LineFigures lines = envelope_figures(probe, sources, scenario.external_delay, record, 16);
      double delay = first.slope.delay + lines.slope.delay;
      check(delay <= 1.2e-6 && lines.residual_dbc < -50.0, format("direct path latency, channel %d", channel),
            format("%.3f ns pin to pin by line phase slope (residual %.1f dBc), limit 1200 ns", delay * 1e9, lines.residual_dbc));
    }
  } catch (const std::exception& e) {
    fail_now(format("figures of channel %d", channel), e.what());
  }
  record.clear();
}

// ---------------------------------------------------------------- script

namespace {

// Write until the target domain takes the access instead of refusing it
Step write_until_taken(uint32_t address, uint32_t value, int left, std::string domain) {
  return [=](Bench& b, ScriptCommand& c) {
    c.code = command_write;
    c.argument = address;
    c.data = value;
    b.script.push_front([=](Bench& bb, ScriptCommand&) {
      if (bb.last_status == host_in_reset && left > 0) {
        bb.script.push_front(write_until_taken(address, value, left - 1, domain));
      } else {
        bb.note(format("first access taken after the %s reset: status %d, %d refused before it", domain.c_str(), bb.last_status,
                       400 - left));
      }
      return false;
    });
    return true;
  };
}

const char* domain_name(int code) {
  static const char* names[] = {"adc", "dsp", "link", "eth_tx", "eth_rx"};
  return code >= 0 && code < 5 ? names[code] : "unknown";
}

Step wait_until(double time) {
  return [time](Bench& b, ScriptCommand& c) {
    double left = time - b.now_s;
    if (left <= 0.0) return false;
    c.code = command_wait;
    c.argument = static_cast<uint32_t>(std::ceil(left * 1e9));
    return true;
  };
}

Step wait_for(double length) {
  return [length](Bench&, ScriptCommand& c) {
    c.code = command_wait;
    c.argument = static_cast<uint32_t>(std::ceil(length * 1e9));
    return true;
  };
}

Step access(bool write, uint32_t address, uint32_t data) {
  return [=](Bench&, ScriptCommand& c) {
    c.code = write ? command_write : command_read;
    c.argument = address;
    c.data = data;
    return true;
  };
}

Step action(std::function<void(Bench&)> body) {
  return [body](Bench& b, ScriptCommand&) {
    body(b);
    return false;
  };
}

// Write, retrying while the target domain is in reset
Step write_step(uint32_t address, uint32_t data, double deadline) {
  return [=](Bench& b, ScriptCommand& c) {
    c.code = command_write;
    c.argument = address;
    c.data = data;
    b.script.push_front([=](Bench& bb, ScriptCommand&) {
      if (bb.last_status == host_in_reset && bb.now_s < deadline) {
        bb.script.push_front(write_step(address, data, deadline));
        bb.script.push_front(wait_for(2e-6));
      } else if (bb.last_status != host_ok) {
        bb.fail_now(format("register write %04x", address), format("status %d", bb.last_status));
      }
      return false;
    });
    return true;
  };
}

// Read until a value satisfies a condition
Step poll_until(uint32_t address, std::function<bool(uint32_t)> done, double deadline, std::string what) {
  return [=](Bench& b, ScriptCommand& c) {
    c.code = command_read;
    c.argument = address;
    b.script.push_front([=](Bench& bb, ScriptCommand&) {
      if (bb.last_status == host_ok && done(bb.last_data)) return false;
      if (bb.now_s > deadline) {
        bb.fail_now(what, format("status %d, value %08x at the time-out", bb.last_status, bb.last_data));
        return false;
      }
      bb.script.push_front(poll_until(address, done, deadline, what));
      bb.script.push_front(wait_for(2e-6));
      return false;
    });
    return true;
  };
}

}  // namespace

void Bench::build_script() {
  auto& s = script;
  double deadline = 400e-6;
  s.push_back(wait_until(2e-6));

  // identify the register file
  s.push_back(access(false, reg::ident, 0));
  s.push_back(action([](Bench& b) { b.check(b.last_status == host_ok && b.last_data == 0x4F544642, "register file identity", format("status %d, value %08x", b.last_status, b.last_data)); }));

  // configure the timing engine and the channels
  auto configure = [this](std::deque<Step>& q, double deadline) {
    uint32_t external = static_cast<uint32_t>(std::lround(scenario.external_delay / clock_period * 256.0));
    q.push_back(write_step(reg::harmonic, static_cast<uint32_t>(scenario.harmonic), deadline));
    q.push_back(write_step(reg::external_delay, external, deadline));
    q.push_back(write_step(reg::tag_offset, static_cast<uint32_t>(scenario.tag_offset), deadline));
    for (int c = 0; c < 8; c++) {
      const ChannelSetup& ch = scenario.channels[c];
      bool direct = ch.path == "direct";
      bool comb = ch.path == "comb";
      q.push_back(write_step(reg::channel_base + 16 * c + 0, direct ? 0x10000u : 0u, deadline));
      q.push_back(write_step(reg::channel_base + 16 * c + 1, 0u, deadline));
      q.push_back(write_step(reg::channel_base + 16 * c + 2, comb ? 0x10000u : 0u, deadline));
      q.push_back(write_step(reg::channel_base + 16 * c + 3, 0u, deadline));
    }
    q.push_back(action([](Bench& b) { b.note("settings written"); }));
  };
  configure(s, deadline);

  // arm: wait for every fault to go, then clear the trip it left
  auto arm = [](std::deque<Step>& q, double timeout) {
    q.push_back(poll_until(reg::fault_present, [](uint32_t v) { return v == 0; }, timeout, "faults clear before arming"));
    q.push_back(access(false, reg::trip_count, 0));
    q.push_back([](Bench& b, ScriptCommand& c) {
      c.code = command_write;
      c.argument = reg::trip_clear;
      c.data = b.last_data & 0xFFFF;
      return true;
    });
    q.push_back(action([](Bench& b) { b.check(b.last_status == host_ok, "trip clear accepted", format("status %d", b.last_status)); }));
  };
  if (scenario.initial_arm) arm(s, deadline);

  // timed actions that need the host or a forced reset
  for (const TimedAction& a : scenario.actions) {
    if (a.kind == "link" || a.kind == "reference_loss" || a.kind == "tag_loss" || a.kind == "tag_shift" ||
        a.kind == "adc_clock_loss")
      continue;
    s.push_back(wait_until(a.time));
    if (a.kind == "rearm") {
      arm(s, a.time + argument(a, 0, 400.0) * 1e-6);
    } else if (a.kind == "configure") {
      configure(s, a.time + 400e-6);
    } else if (a.kind == "clear_expect") {
      bool expect_ok = !a.arguments.empty() && a.arguments[0] == "ok";
      s.push_back(access(false, reg::trip_count, 0));
      s.push_back([](Bench& b, ScriptCommand& c) {
        c.code = command_write;
        c.argument = reg::trip_clear;
        c.data = b.last_data & 0xFFFF;
        return true;
      });
      s.push_back(action([expect_ok](Bench& b) {
        bool ok = expect_ok ? b.last_status == host_ok : b.last_status == host_refused;
        b.check(ok, expect_ok ? "trip clear accepted" : "trip clear refused while faulty", format("status %d", b.last_status));
      }));
    } else if (a.kind == "expect_rf_off") {
      bool level = argument(a, 0, 1.0) != 0.0;
      s.push_back(action([level](Bench& b) {
        b.check(b.rf_off == level, format("rf_off %s", level ? "held" : "low"), format("pin is %d", b.rf_off ? 1 : 0));
      }));
    } else if (a.kind == "expect_midscale") {
      // limit in us after the named event
      double limit = argument(a, 0, 10.0) * 1e-6;
      std::string event = a.arguments.size() > 1 ? a.arguments[1] : "tag";
      double event_time = -1.0;
      if (event == "reference") {
        for (const Outage& o : reference.outages) if (o.start <= a.time) event_time = o.start;
      } else if (event == "link") {
        for (const LinkFault& f : link.faults)
          if ((f.kind == LinkFault::stall || f.kind == LinkFault::stop) && f.time <= a.time) event_time = f.time;
      }
      s.push_back(action([this, limit, event, event_time](Bench& b) {
        double start = event_time;
        if (event == "tag") {
          for (const Outage& o : tag.outages)
            if (o.start <= b.now_s && o.start > 0.0 && o.end > b.now_s) {
              for (double t : tag.sent) if (t < o.start) start = t;
            }
        } else if (event == "link") {
          // end of the last word that went out before the link went quiet
          start = -1.0;
          for (double t : link.word_ends) if (t <= event_time) start = t;
        }
        double onset = b.all_midscale ? b.midscale_since : -1.0;
        if (plant() == "midscale_late") onset += 10e-6;
        double delay = onset - start;
        bool ok = start >= 0.0 && onset >= start && delay <= limit && b.rf_off;
        b.check(ok, format("mid-scale after %s loss", event.c_str()),
                format("%.3f us from the %s, limit %.1f us, rf_off %d", delay * 1e6,
                       event == "tag" ? "last good tag" : event == "link" ? "last word" : "loss", limit * 1e6, b.rf_off ? 1 : 0));
      }));
    } else if (a.kind == "host_reset") {
      std::string domain = a.arguments.empty() ? "dsp" : a.arguments[0];
      uint32_t bit = domain == "dsp" ? 1u : domain == "adc" ? 2u : domain == "link" ? 4u : 0u;
      if (!bit) throw std::runtime_error("host_reset: unknown domain " + domain);
      s.push_back(action([bit](Bench& b) { if (bit == 4u) b.link_reset(); }));
      s.push_back(access(true, reg::reset_control, bit));
      s.push_back(wait_for(argument(a, 1, 2.0) * 1e-6));
      s.push_back(access(true, reg::reset_control, 0));
      s.push_back(action([bit](Bench& b) { if (bit == 4u) b.link_reset(); }));
      s.push_back(action([domain](Bench& b) { b.note("host reset of the " + domain + " domain released"); }));
    } else if (a.kind == "force_reset") {
      std::string domain = a.arguments.empty() ? "dsp" : a.arguments[0];
      int code = domain == "adc" ? domain_adc : domain == "dsp" ? domain_dsp : domain == "link" ? domain_link
               : domain == "eth_tx" ? domain_eth_tx : domain == "eth_rx" ? domain_eth_rx : -1;
      if (code < 0) throw std::runtime_error("force_reset: unknown domain " + domain);
      double length = argument(a, 1, 1.0) * 1e-6;
      s.push_back([code, length](Bench& b, ScriptCommand& c) {
        if (code == domain_link) b.link_reset();
        b.note(format("reset of the %s domain forced for %.3f us", domain_name(code), length * 1e6));
        c.code = command_pulse;
        c.argument = code;
        c.data = static_cast<uint32_t>(std::lround(length * 1e9));
        return true;
      });

      // Access the domain from inside its reset on, so that one access meets
      // the first clocks after the reset ends.
      uint32_t address = domain == "eth_tx" ? reg::ident : reg::channel_base + 16 * 7 + 3;
      s.push_back(write_until_taken(address, 0x5A00, 400, domain));
      for (int k = 0; k < 4; k++) {
        uint32_t value = 0x5A00 + k;
        if (k > 0) {
          s.push_back(access(true, address, value));
          s.push_back(action([k, address, domain](Bench& b) {
            if (address == reg::ident ? b.last_status != host_bad_address : b.last_status != host_ok)
              b.fail_now(format("access %d after the %s reset", k, domain.c_str()), format("status %d", b.last_status));
          }));
        }
        s.push_back(access(false, address, 0));
        s.push_back(action([k, value, address, domain](Bench& b) {
          if (address == reg::ident) {
            b.check(b.last_status == host_ok && b.last_data == 0x4F544642, format("read %d after the %s reset", k, domain.c_str()),
                    format("status %d, value %08x", b.last_status, b.last_data));
          } else {
            b.check(b.last_status == host_ok && b.last_data == value, format("read-back %d after the %s reset", k, domain.c_str()),
                    format("status %d, value %08x, written %08x", b.last_status, b.last_data, value));
          }
        }));
      }
    } else if (a.kind == "adc_status") {
      // alignment slips [19:16], retries [27:20], fill at start [11:8], phase mismatch [2]
      s.push_back(access(false, reg::adc_status, 0));
      s.push_back(action([](Bench& b) {
        uint32_t v = b.last_data;
        b.note(format("ADC status %08x: %u alignment slips, %u start retries, fill %u at start, phase mismatch %u, running %u",
                      v, (v >> 16) & 0xF, (v >> 20) & 0xFF, (v >> 8) & 0xF, (v >> 2) & 1, v & 1));
      }));
    } else if (a.kind == "note") {
      std::string text;
      for (const auto& w : a.arguments) text += w + " ";
      s.push_back(action([text](Bench& b) { b.note(text); }));
    } else {
      throw std::runtime_error("unknown action " + a.kind);
    }
  }
  s.push_back(wait_until(scenario.duration));
}

void Bench::set_parameters(const otfb::OtfbModelParameters& p) {
  parameters_ = p;
  model_ = std::make_unique<otfb::OtfbModel>(parameters_);
  note(format("timing engine parameters from otfb_top: FIXED_DELAY %04x, CARRIER_DELAY %04x, GROUP_DELAY %06x, "
              "RETURN_LEAD %d, FANOUT_STAGES %d",
              p.fixed_delay, p.carrier_delay, p.group_delay, p.return_lead, p.fanout_stages));
}

// A link reset loses the words in flight and restarts the sequence rules
void Bench::link_reset() {
  link_resync_ = true;
  link.rules.reset();
}

ScriptCommand Bench::command(int64_t now) {
  now_s = now * ps;
  ScriptCommand c;
  while (!script.empty()) {
    Step step = script.front();
    script.pop_front();
    if (step(*this, c)) return c;
  }
  c.code = command_finish;
  return c;
}

void Bench::host_done(int64_t now, int status, uint32_t data) {
  now_s = now * ps;
  last_status = status;
  last_data = plant() == "host_data" ? data ^ 1u : data;
  last_done = now;
}

// ---------------------------------------------------------------- end of run

int Bench::finish() {
  std::printf("end of scenario %s at %.3f us\n", scenario.name.c_str(), now_s * 1e6);

  // finish the figure blocks that are long enough
  for (int c = 0; c < 8; c++)
    if (records_[c].size() > 0 && records_[c].times.back() - records_[c].times.front() >= 0.5 * scenario.record_block)
      analyse_block(c);

  if (scenario.checks_for("figures")) {
    for (int c = 0; c < 8; c++) {
      if (scenario.channels[c].path == "off") continue;
      check(figures_[c].blocks > 0, format("figures measured, channel %d", c), format("%d blocks", figures_[c].blocks));
    }
  }

  if (scenario.checks_for("model")) {
    check(mismatches_ == 0 && unforced_words_ > 1000, "DAC pins equal the model on every word",
          format("%llu words compared, %llu away from mid-scale, %llu mismatches", (unsigned long long)compared_,
                 (unsigned long long)unforced_words_, (unsigned long long)mismatches_));
  }
  if (scenario.checks_for("model")) {
    check(timing_mismatches_ == 0 && timing_compared_ > 1000, "timing bundle equals the model every cycle",
          format("%llu cycles compared, %llu mismatches", (unsigned long long)timing_compared_, (unsigned long long)timing_mismatches_));
  }
  if (scenario.checks_for("eye")) {
    check(min_setup_ >= 3000 && min_hold_ >= 3000, "DAC data eye at the pins",
          format("setup %.3f ns, hold %.3f ns before and after the latching edge", min_setup_ * 1e-3, min_hold_ * 1e-3));
  }
  if (scenario.checks_for("adc")) {
    check(adc_errors_ == 0 && adc_starts_ > 0 && adc_samples_ > 1000, "ADC samples in order, none lost or repeated",
          format("%llu samples, %d starts, %llu errors", (unsigned long long)adc_samples_, adc_starts_, (unsigned long long)adc_errors_));
    check(adc_starts_ > 0 && adc_worst_latency_step_ < 0.5, "ADC latency the same after every start",
          format("first %.3f ns, worst change %.3f ns over %d starts", adc_first_latency_ * 1e9, adc_worst_latency_step_, adc_starts_));
  }
  if (scenario.checks_for("link")) {
    check(link_errors_ == 0 && link_words_ > 10, "link words accepted in order",
          format("%llu words delivered, %llu errors", (unsigned long long)link_words_, (unsigned long long)link_errors_));
  }
  if (scenario.checks_for("grid")) {
    check(grid_errors_ == 0 && grid_turn_errors_ == 0 && grid_turns_ > 0, "grid samples per turn",
          format("%llu turns of exactly 64, %llu fires, spacing %d to %d clocks", (unsigned long long)grid_turns_,
                 (unsigned long long)grid_fires_, grid_min_spacing_, grid_max_spacing_));
  }
  if (!script.empty()) fail_now("scenario script", format("%zu steps left at the end", script.size()));

  std::printf("scenario %s: %d passed, %d failed\n", scenario.name.c_str(), passed, failed);
  std::fflush(stdout);
  return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace otfb_tb
