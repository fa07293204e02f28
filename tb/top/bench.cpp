// Top-level bench

#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <memory>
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
      link(&revolution, s.link_ppm, 1e-6, s.link_first_word),
      tag(&revolution, s.tag_phase, 50e-9),
      host(this, s.rgmii_ppm),
      gateway(this) {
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
    } else if (ch.signal == "harmonics") {
      tones = revolution_lines(ch.lines, ch.amplitude);
    } else {
      tones = multitone(0.7 * c);
      if (ch.path == "off") for (Tone& t : tones) t.amplitude = 0.02;
    }
    probes[c] = Probe(&revolution, s.harmonic, tones, envelope);
  }

  // probe path of a commissioning setup
  ProbePathSetup path{s.probe_delay, s.converter_snr, s.resonator_quality, s.resonator_harmonic * s.frequency};
  if (path.active() && !s.plant.active)
    for (int c = 0; c < 8; c++) {
      probe_paths[c] = ProbePath(path, 1009u + static_cast<unsigned>(c));
      probes[c].set_path(&probe_paths[c]);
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
          {"range", LinkFault::range}, {"stall", LinkFault::stall},   {"stop", LinkFault::stop},
          {"burst", LinkFault::burst}};
      bool found = false;
      for (const auto& k : kinds)
        if (a.arguments[0] == k.first) {
          double length = argument(a, 1, 1.0);
          if (k.second == LinkFault::stall || k.second == LinkFault::stop || k.second == LinkFault::burst) length *= 1e-6;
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
  if (s.carrier_track >= 0 && (s.carrier_track > 7 || s.channels[s.carrier_track].path != "direct" ||
                               s.channels[s.carrier_track].signal != "tone" || s.channels[s.carrier_track].offset != 0.0))
    throw std::runtime_error("the carrier track needs a direct channel with a tone at the carrier");

  // plant from the DAC pins back to the ADC pins
  if (s.plant.active) {
    // a board whose paths are 2 % stronger than the plant that the bench predicts with
    PlantSetup simulated = s.plant;
    if (plant() == "plant_gain")
      for (PlantChannel& c : simulated.channels) c.gain *= 1.02;
    outside = Plant(simulated, &probes, 2003u);
    adc.plant = &outside;
  }

  model_ = std::make_unique<otfb::OtfbModel>(parameters_);
  model_->reset();
  if (s.gateway.port >= 0) gateway.open(s.gateway);
  build_script();

  std::printf("scenario %s: %s\n", s.name.c_str(), s.title.c_str());
  std::printf("note: every register access is a request frame on the RGMII pins\n");
  if (!plant().empty()) std::printf("note: planted fault '%s' is active\n", plant().c_str());
  std::fflush(stdout);
}

// ---------------------------------------------------------------- results

void Bench::check(bool ok, const std::string& name, const std::string& detail) {
  std::printf("[%9.3f us] %-46s %s  %s\n", now_s * 1e6, name.c_str(), ok ? "pass" : "FAIL", detail.c_str());
  std::fflush(stdout);
  (ok ? passed : failed)++;
  if (!ok) failed_names.push_back(name);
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
    case 4: return host.first();
  }
  throw std::runtime_error("unknown source");
}

int64_t Bench::source_next(int source, int64_t now, uint32_t& pins) {
  now_s = now * ps;
  switch (source) {
    case 0: return reference.next(now, pins);
    case 1: {
      int64_t next = adc.next(now, pins);
      if (outside.active() && !adc.sent.empty() && adc.sent.back().number >= plant_frames_seen) {
        plant_frames_seen = adc.sent.back().number + 1;
        plant_frame(adc.sent.back());
      }
      return next;
    }
    case 2: return link.next(now, pins);
    case 3: return tag.next(now, pins);
    case 4: return host.next(now, pins);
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

  // the clock E that starts with the first edge that samples a tag high
  if (tag_sampled && !tag_sampled_) tag_samples_.push_back(edge_time);
  tag_sampled_ = tag_sampled;

  // tag offset at the timing engine, for the re-arm checks
  if (offset_changes.empty() || offset_changes.back().value != sample.inputs.tag_offset)
    offset_changes.push_back({cycle_, now_s, sample.inputs.tag_offset});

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

  // comb inputs and the trip, for the post-mortem readback
  if (model_->taps(0).grid_valid) {
    for (int c = 0; c < 8; c++) {
      otfb::OtfbChannelTaps taps = model_->taps(c);
      grid_words[c].push_back({cycle, taps.grid_i, taps.grid_q, taps.grid_index, outputs.harmonic, outputs.turn_count,
                               outputs.switch_turn, turn_count_, turn_epoch_});
      // keep the store's 6144 words through a readback of several milliseconds
      if (grid_words[c].size() > 131072) grid_words[c].pop_front();
    }
    snapshot_taps.push_back({cycle, outputs.switch_record, outputs.live_record});
    if (snapshot_taps.size() > 131072) snapshot_taps.pop_front();
  }
  if (step.inputs.trip != trip_level) {
    trip_level = step.inputs.trip;
    trip_change = now_s;
    if (trip_level) trip_rise_cycle = cycle;
    if (trip_level) trip_harmonic = settings.count(reg::harmonic) ? settings[reg::harmonic] : 0;
    if (trip_level) trip_switch_turn = switch_turn_valid_ ? static_cast<int64_t>(switch_turn_) : -1;
    if (trip_level) trip_epoch_ = turn_epoch_;
    if (!trip_level) trip_low_seen_ = true;
    if (trip_level && trip_low_seen_) {
      trips_after_clear++;
      note("drives tripped");
    }

    // A dsp reset sets the store's trip synchronizer at once, so a trip that
    // comes with one stops the store two clocks earlier, or one clock when
    // the reset rose after the last rising edge.
    trip_stop_cycle = trip_rise_cycle;
    const auto& resets = clock_events[signal_dsp_reset];
    if (trip_level && sample.rst && !step.rst && !resets.empty() && resets.back().level)
      trip_stop_cycle = cycle - (resets.back().time * ps < edge_time ? 2 : 1);
  }
  if (step.rst) {
    if (dsp_resets_.empty() || dsp_resets_.back().second < now_s - 50e-9) dsp_resets_.push_back({now_s, 1e9});
    dsp_resets_.back().second = 1e9;
    dsp_reset_seen = now_s;
    settings.clear();
    accepted_times_.clear();
    turn_count_ = 0;
    turn_counts_.clear();
    if (turn_offset_ != INT64_MIN || relabels_ > 0) turn_epoch_++;
    turn_offset_ = INT64_MIN;
    relabels_ = 0;
    bundle_locked_ = false;
    switch_turn_valid_ = false;
    switch_turn_pending_ = false;
    switch_turn_ = 0;
    previous_flagged_ = true;
    bank_ = false;
  } else if (!dsp_resets_.empty() && dsp_resets_.back().second == 1e9) {
    dsp_resets_.back().second = now_s;
  }

  // common timing bundle against the model in the same cycle
  if (observed_.cycle == cycle && !in_reset && reset_guard_ == 0) {
    const Observation& o = observed_;
    const otfb::OtfbModelOutputs& m = outputs;
    if (m.phase != o.phase || m.running != o.running || m.locked != o.locked || m.grid_fire != o.grid_fire ||
        m.grid_frac != o.grid_frac || m.grid_index != o.grid_index || m.out_strobe != o.out_strobe ||
        m.out_base != o.out_base || m.out_mu != o.out_mu || m.increment != o.increment || m.restart != o.restart ||
        m.out_zero != o.out_zero || m.bank != o.bank || m.tag_fault != o.tag_fault) {
      if (timing_mismatches_++ < 5)
        fail_now("timing bundle equals the model",
                 format("cycle %llu (design/model): phase %u/%u fire %d/%d frac %u/%u index %u/%u strobe %d/%d base %u/%u "
                        "mu %u/%u increment %08x/%08x restart %d/%d zero %d/%d bank %d/%d running %d/%d locked %d/%d "
                        "tag fault %d/%d",
                        (unsigned long long)cycle, o.phase, m.phase, o.grid_fire, m.grid_fire, o.grid_frac, m.grid_frac,
                        o.grid_index, m.grid_index, o.out_strobe, m.out_strobe, o.out_base, m.out_base, o.out_mu, m.out_mu,
                        o.increment, m.increment, o.restart, m.restart, o.out_zero, m.out_zero, o.bank, m.bank, o.running,
                        m.running, o.locked, m.locked, o.tag_fault,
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
    const SentWord& w = link.sent.front();
    verdicts_.push_back({w.time + w.bits * 10e-9, w.verdict, w.gaps != last_gaps_});
    link_log.push_back({w.time, w.time + w.bits * 10e-9, w.verdict == LinkRules::accepted, static_cast<uint16_t>(w.word >> 48), w.bits});
    last_gaps_ = w.gaps;
    link_expected_.push_back(w);
    link.sent.pop_front();
  }
  if (step.rst || link.restarted) {
    link_resync_ = true;
    link.restarted = false;
  }
  if (!step.rst && step.inputs.word_valid && step.word_read) {
    link_words_++;
    taken_times.push_back(now_s);
    taken_sequences.push_back(step.word_sequence);
    delivered_.push_back({now_s, step.inputs.word_frequency});
    for (MachineSwitch& sw : machine_switches)
      if (!sw.bundle.empty() && now_s < sw.probe_time + 2.0 * sw.revolution + 2e-6) sw.words.push_back(step.inputs.word_frequency);

    // the first flagged word after an unflagged one, the word before the first after a reset counting as flagged
    bool flagged = (step.inputs.word_frequency & switch_flag) != 0;
    if (flagged && !previous_flagged_) {
      flag_reads.push_back(now_s);
      note("timing engine takes the first flagged word");
    }
    previous_flagged_ = flagged;
    accepted_times_.push_back(now_s);
    while (delivered_.size() > 64) delivered_.pop_front();
    uint64_t seen = (static_cast<uint64_t>(step.word_sequence) << 32) | step.inputs.word_frequency;
    auto key = [](const SentWord& w) { return (w.word >> 16) & 0xFFFFFFFFFFFFull; };
    if (planted("link_drop", now_s))
      link_expected_.push_front({now_s, link_word(0x1234, frequency_code(175e3)), 64, LinkRules::accepted, 0});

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
      if (!link_resync_ && w.verdict == LinkRules::accepted && in_burst(w.time)) {
        // A burst can fill the crossing, which then drops the word and counts it.
        burst_missing++;
      } else if (!link_resync_ && w.verdict == LinkRules::accepted) {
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
  if (tag_fault != tag_fault_) {
    note(format("tag fault %s", tag_fault ? "raised" : "cleared"));
    tag_fault_change = now_s;
    tag_fault_changes.push_back({cycle_, now_s, tag_fault ? 1u : 0u});
  }
  tag_fault_ = tag_fault;
  observed_ = observation;
  observed_.cycle = cycle_;
  forced_ = midscale || previous_.rst;
  observe_switches(observation);

  if (!running) {
    carrier_fires.clear();
    grid_seen_fire_ = false;
    grid_locked_ = false;
    grid_turn_count_ = -1;
    return;
  }

  // follow the oscillator and the grid for the closed-loop prediction
  if (scenario.plant.active && scenario.loop_closed) {
    bool launch = (observation.phase & 1u) == 0;
    if (launch) {
      oscillator_phase += observation.increment;
      oscillator_step = observation.increment;
    }
    if (grid_fire && plant() != "grid_turns") {
      double after_edge = observation.grid_frac / 65536.0;
      double after_launch = after_edge + (launch ? 0.0 : 1.0);
      carrier_fires.push_back({now_s - (0.5 - after_edge) * clock_period, grid_index, oscillator_phase, 0.5 * oscillator_step * after_launch});

      // keep a block and the turn before it
      while (carrier_fires.front().time < now_s - scenario.record_block - 50e-6) carrier_fires.pop_front();
    }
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

// Compare the response unit's result with the model's on every clock, and
// its tone word and accumulator captures to point at the first departure
void Bench::response_taps(int64_t now, const ResponseTaps& d) {
  now_s = now * ps;
  if (model_in_reset_ || reset_guard_ > 0 || model_history_.empty()) return;
  const otfb::OtfbModelOutputs& m = model_history_.back().second;
  const otfb::response_result_t& r = d.result;
  otfb::response_result_t e = m.response;
  if (planted("response_bit", now_s)) e.detect_i ^= 1;
  response_compared_++;
  if (r.state != otfb::kResponseIdle) response_active_++;
  if (r != e && response_mismatches_++ < 5)
    fail_now("response unit equals the model",
             format("clock %llu (design/model): state %u/%u flags %d%d/%d%d detect %lld %lld/%lld %lld drive %lld %lld/%lld %lld "
                    "counts %u %u %u/%u %u %u h %u %u/%u %u f %08x %08x/%08x %08x",
                    (unsigned long long)cycle_, r.state, e.state, r.tripped, r.harmonic_changed, e.tripped, e.harmonic_changed,
                    (long long)r.detect_i, (long long)r.detect_q, (long long)e.detect_i, (long long)e.detect_q,
                    (long long)r.drive_i, (long long)r.drive_q, (long long)e.drive_i, (long long)e.drive_q, r.detect_count,
                    r.drive_count, r.saturated, e.detect_count, e.drive_count, e.saturated, r.harmonic_start, r.harmonic_end,
                    e.harmonic_start, e.harmonic_end, r.frequency_start, r.frequency_end, e.frequency_start, e.frequency_end));

  // the captures matter only for samples that enter a sum
  auto same = [](const otfb::response_operands_t& a, const otfb::response_operands_t& b) {
    return a.take == b.take && (!a.take || (a.i == b.i && a.q == b.q && a.cosine == b.cosine && a.sine == b.sine));
  };
  auto show = [](const otfb::response_operands_t& a) {
    return format("%d %d %d %d %d", a.take, a.i, a.q, a.cosine, a.sine);
  };
  struct Tap {
    const char* name;
    bool same;
    std::string detail;
  };
  const Tap taps[] = {
      {"tone word", d.tone.i == m.response_tone.i && d.tone.q == m.response_tone.q,
       format("%d %d / %d %d", d.tone.i, d.tone.q, m.response_tone.i, m.response_tone.q)},
      {"detection capture", same(d.detect, m.response_detect), show(d.detect) + " / " + show(m.response_detect)},
      {"drive capture", same(d.drive, m.response_drive), show(d.drive) + " / " + show(m.response_drive)},
  };
  for (size_t i = 0; i < sizeof taps / sizeof taps[0]; i++) {
    if (taps[i].same) continue;
    if (response_tap_mismatches_[i]++ < 3)
      note(format("response unit %s departs from its model at clock %llu (design / model): %s", taps[i].name,
                  (unsigned long long)cycle_, taps[i].detail.c_str()));
  }
}

void Bench::response_summary() {
  if (!scenario.checks_for("model")) return;
  check(response_mismatches_ == 0 && response_compared_ > 1000, "response unit equals the model every cycle",
        format("%llu cycles compared, %llu of them measuring or done, %llu mismatches", (unsigned long long)response_compared_,
               (unsigned long long)response_active_, (unsigned long long)response_mismatches_));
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
  if (held_even_[bus].valid && outside.active()) plant_word(2 * bus, now_s, held_even_[bus].code);
  held_even_[bus].valid = false;
  record_word(2 * bus + 1, now_s, code);
  if (outside.active()) plant_word(2 * bus + 1, now_s, code);
}

void Bench::record_word(int channel, double t, uint32_t code) {
  if (plant() == "dac_time") t += 2e-9;
  if (plant() == "direct_delay" && scenario.channels[channel].path == "direct") t += 400e-9;
  if (!rf_off && !forced_) record_track(channel, t, static_cast<double>(code) - mid_scale);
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
    rf_off_change = now_s;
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
  int harmonic = harmonic_at(start + scenario.external_delay);
  if (harmonic != harmonic_at(end + scenario.external_delay)) {
    note(format("channel %d: block across a switch of the machine dropped", channel));
    record.clear();
    return;
  }
  double carrier = harmonic * f_rev;
  f.blocks++;

  try {
    if (setup.path == "comb" && setup.signal == "multitone") {
      LineFigures lines = line_figures(probe, one_turn_sources(revolution, scenario.external_delay, record), record, 16);
      double delay_limit = sweeping ? 2e-9 : 1e-9;
      double phase = wrap_phase(lines.slope.carrier_phase - expected_loop_phase(channel));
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

const char* domain_name(int code) {
  static const char* names[] = {"adc", "dsp", "link", "eth_tx", "eth_rx", "guard"};
  return code >= 0 && code < 6 ? names[code] : "unknown";
}

int domain_code(const std::string& name) {
  for (int d = 0; d < 6; d++)
    if (name == domain_name(d)) return d;
  throw std::runtime_error("unknown domain " + name);
}

int status_code(const std::string& name) {
  for (int s = 0; s < 5; s++)
    if (name == status_name(s)) return s;
  throw std::runtime_error("unknown status " + name);
}

uint32_t number_argument(const TimedAction& a, size_t i) {
  if (i >= a.arguments.size()) throw std::runtime_error("action " + a.kind + " needs more arguments");
  return static_cast<uint32_t>(std::stoul(a.arguments[i], nullptr, 0));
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

Step action(std::function<void(Bench&)> body) {
  return [body](Bench& b, ScriptCommand&) {
    body(b);
    return false;
  };
}

// Poll a condition every 200 ns, then go on
Step await(std::function<bool(Bench&)> done, double deadline, std::string what) {
  return [=](Bench& b, ScriptCommand& c) {
    if (done(b)) return false;
    if (b.now_s > deadline) {
      b.fail_now(what, "time-out");
      return false;
    }
    b.script.push_front(await(done, deadline, what));
    c.code = command_wait;
    c.argument = 200;
    return true;
  };
}

using Handler = std::function<void(Bench&, const Transaction&)>;

Step await_host(Handler done) {
  return [done](Bench& b, ScriptCommand& c) {
    if (b.host.busy()) {
      b.script.push_front(await_host(done));
      c.code = command_wait;
      c.argument = 200;
      return true;
    }
    const Transaction& t = b.host.transaction();
    b.check_reads(t);
    done(b, t);
    return false;
  };
}

// One request through the host, its reply handed to a check
Step request(std::vector<Operation> operations, Handler done) {
  return [=](Bench& b, ScriptCommand& c) {
    b.host.submit(operations);
    b.script.push_front(await_host(done));
    c.code = command_wait;
    c.argument = 200;
    return true;
  };
}

Entry entry(const Transaction& t, size_t k) { return t.ok && k < t.reply.entries.size() ? t.reply.entries[k] : Entry{-1, 0}; }

// A single access, its status and data kept for the step after it
Step access(bool write, uint32_t address, uint32_t data) {
  return request({{write, static_cast<uint16_t>(address), data}}, [](Bench& b, const Transaction& t) {
    b.last_status = entry(t, 0).status;
    b.last_data = entry(t, 0).data;
    if (plant() == "host_data") b.last_data ^= 1u;
  });
}

// Write a list, again while the target domain is in reset
Step write_all(std::vector<Operation> operations, double deadline, std::string what) {
  return request(operations, [=](Bench& b, const Transaction& t) {
    bool refused = false;
    std::string problems;
    for (size_t k = 0; k < operations.size(); k++) {
      int status = entry(t, k).status;
      if (status == host_in_reset || status == host_not_executed) refused = true;
      else if (status != host_ok) problems += format(" %04x %s", operations[k].address, status_name(status));
    }
    if (t.ok && refused && problems.empty() && b.now_s < deadline) {
      b.script.push_front(write_all(operations, deadline, what));
      b.script.push_front(wait_for(2e-6));
      return;
    }
    bool ok = t.ok && !refused && problems.empty();
    b.check(ok, what, ok ? format("%zu writes in one request, each ok", operations.size())
                         : refused ? "domain still in reset at the deadline" : "status" + problems);
  });
}

// Read until a value satisfies a condition
Step poll_until(uint32_t address, std::function<bool(uint32_t)> done, double deadline, std::string what) {
  return request({{false, static_cast<uint16_t>(address), 0}}, [=](Bench& b, const Transaction& t) {
    Entry e = entry(t, 0);
    if (e.status == host_ok && done(e.data)) return;
    if (b.now_s > deadline) {
      b.fail_now(what, format("status %d, value %08x at the time-out", e.status, e.data));
      return;
    }
    b.script.push_front(poll_until(address, done, deadline, what));
    b.script.push_front(wait_for(2e-6));
  });
}

// One access with the status and, for a read, the value that the scenario expects
Step checked_access(bool write, uint32_t address, uint32_t data, int status, bool has_value, uint32_t value) {
  return request({{write, static_cast<uint16_t>(address), data}}, [=](Bench& b, const Transaction& t) {
    Entry e = entry(t, 0);
    uint32_t got = plant() == "host_data" ? e.data ^ 1u : e.data;
    bool ok = e.status == status && (write || status != host_ok ? got == 0 : !has_value || got == value);
    b.check(ok, format("%s %04x answers %s", write ? "write" : "read", address, status_name(status)),
            format("status %s, data %08x%s", status_name(e.status), got, has_value ? format(", expected %08x", value).c_str() : ""));
  });
}

Step send_and_expect(Bytes frame, Bytes reply, std::string what) {
  return [=](Bench& b, ScriptCommand& c) {
    b.host.send_frame(frame, -1, what);
    // a frame is scanned twice before its reply leaves, which takes as long again
    double deadline = b.now_s + 10e-6 + 3.0 * (frame.size() + 20) * 8e-9;
    b.host.expect_frame(reply, what, deadline);
    deadline += 5e-6;
    b.script.push_front(await([](Bench& bb) { return bb.host.expected_left() == 0; }, deadline, what));
    c.code = command_wait;
    c.argument = 200;
    return true;
  };
}

// Send one datagram unchanged and check the reply that echoes it
constexpr uint16_t address_of_replay = reg::channel_base + 16 * 7 + 3;

Step probe(std::function<Bytes(Bench&)> build, double timeout, std::function<void(Bench&, const Reply&)> check, int copies = 1) {
  return [=](Bench& b, ScriptCommand& c) {
    b.host.probe(build(b), timeout, copies);
    b.script.push_front(await([](Bench& bb) { return !bb.host.probing(); }, b.now_s + timeout + 30e-6, "probe answered"));
    b.script.push_front(action([check](Bench& bb) {
      if (bb.host.probe_answered()) check(bb, bb.host.probe_reply());
    }));
    std::swap(b.script[0], b.script[1]);
    c.code = command_wait;
    c.argument = 200;
    return true;
  };
}

std::string describe(const Reply& r) {
  return format("%s, session %04x/%08x, flags %02x, bridge %04x at %08x, %zu entries", reply_kind_name(r.kind), r.session, r.sequence,
                r.flags, r.bridge_session, r.last, r.entries.size());
}

}  // namespace

void Bench::build_script() {
  auto& s = script;
  double deadline = 400e-6;
  s.push_back(wait_until(2e-6));

  // wait for both Ethernet domains, then find the bridge and identify the register file
  s.push_back(await([](Bench& b) { return b.released_once[domain_eth_rx] && b.released_once[domain_eth_tx]; }, 60e-6,
                    "Ethernet domains leave reset"));
  s.push_back(send_and_expect(arp_request_frame(), arp_reply_frame(), "ARP request answered"));
  s.push_back(access(false, reg::ident, 0));
  s.push_back(action([](Bench& b) {
    b.check(b.last_status == host_ok && b.last_data == ident_value, "register file identity",
            format("status %d, value %08x", b.last_status, b.last_data));
  }));

  // configure the timing engine and the channels in one request
  auto configure = [this](std::deque<Step>& q, double deadline, int harmonic) {
    uint32_t external = static_cast<uint32_t>(std::lround(scenario.external_delay / clock_period * 256.0));
    // the probe follows the machine's RF through T_ext, so d_p = T_ext
    uint32_t offset = static_cast<uint32_t>(scenario.tag_offset);
    if (scenario.tag_offset_rule) offset = static_cast<uint32_t>(tag_offset_by_rule(external / 256.0, 8 + parameters_.fanout_stages));
    std::vector<Operation> writes = {{true, reg::harmonic, static_cast<uint32_t>(harmonic)},
                                     {true, reg::external_delay, external},
                                     {true, reg::tag_offset, offset}};
    for (int c = 0; c < 8; c++) {
      const ChannelSetup& ch = scenario.channels[c];
      uint16_t base = static_cast<uint16_t>(reg::channel_base + 16 * c);
      writes.push_back({true, base, ch.path == "direct" ? 0x10000u : 0u});
      writes.push_back({true, static_cast<uint16_t>(base + 1), 0u});
      writes.push_back({true, static_cast<uint16_t>(base + 2), ch.path == "comb" ? 0x10000u : 0u});
      uint32_t phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround(scenario.loop_phase[c] * 4294967296.0)));
      writes.push_back({true, static_cast<uint16_t>(base + 3), phase});
    }
    if (!scenario.plant.active) {
      q.push_back(write_all(writes, deadline, "settings written"));
      return;
    }

    // With a plant the settings are formed when they are sent, from the
    // sample offset seen by then.
    q.push_back([writes, deadline](Bench& b, ScriptCommand&) {
      std::vector<Operation> all(writes.begin(), writes.begin() + 3);
      for (const Operation& op : b.plant_settings())
        if (op.address == reg::external_delay) all[1] = op;
        else all.push_back(op);
      b.script.push_front(write_all(all, deadline, "settings written"));
      return false;
    });
  };

  // arm: wait for every fault to go, then clear the trip it left
  auto arm = [](std::deque<Step>& q, double timeout) {
    q.push_back(poll_until(reg::fault_present, [](uint32_t v) { return v == 0; }, timeout, "faults clear before arming"));
    q.push_back(access(false, reg::trip_count, 0));
    q.push_back([](Bench& b, ScriptCommand&) {
      b.script.push_front(access(true, reg::trip_clear, b.last_data & 0xFFFF));
      return false;
    });
    q.push_back(action([](Bench& b) { b.check(b.last_status == host_ok, "trip clear accepted", format("status %d", b.last_status)); }));
  };

  // timed actions that need the host or a forced reset, with the first
  // configuration and arming at the scenario's setup time
  bool set_up = false;
  bool served = false;
  auto setup = [&]() {
    if (set_up) return;
    set_up = true;
    s.push_back(wait_until(scenario.setup));
    configure(s, deadline, scenario.harmonic);
    if (scenario.initial_arm) arm(s, deadline);
  };
  for (const TimedAction& a : scenario.actions) {
    if (a.kind == "link" || a.kind == "reference_loss" || a.kind == "tag_loss" || a.kind == "tag_shift" ||
        a.kind == "adc_clock_loss" || a.kind == "switch")
      continue;
    if (a.time >= scenario.setup) setup();
    s.push_back(wait_until(a.time));
    if (a.kind == "rearm") {
      arm(s, a.time + argument(a, 0, 400.0) * 1e-6);
    } else if (a.kind == "configure") {
      configure(s, a.time + 400e-6, static_cast<int>(argument(a, 0, scenario.harmonic)));
    } else if (a.kind == "arm" || a.kind == "expect_harmonic_status") {
      switch_actions(a);
    } else if (a.kind == "clear_expect") {
      bool expect_ok = !a.arguments.empty() && a.arguments[0] == "ok";
      // The clear names the count just read, and the same request reads the
      // faults and the count after it, so a refusal can only come from a
      // present fault.
      s.push_back(access(false, reg::trip_count, 0));
      s.push_back([expect_ok](Bench& b, ScriptCommand&) {
        uint32_t count = b.last_data & 0xFFFF;
        std::vector<Operation> clear = {{true, reg::trip_clear, count}, {false, reg::fault_present, 0}, {false, reg::trip_count, 0}};
        b.script.push_front(request(clear, [expect_ok, count](Bench& bb, const Transaction& t) {
          int status = entry(t, 0).status;
          uint32_t faults = entry(t, 1).data, after = entry(t, 2).data;
          bool ok = expect_ok ? status == host_ok : status == host_refused && faults != 0 && after == count;
          bb.check(ok, expect_ok ? "trip clear accepted" : "trip clear refused while faulty",
                   format("status %s, count %u, faults present %02x after it", status_name(status), count, faults));
        }));
        return false;
      });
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
      } else if (event != "tag" && event != "flag") {
        throw std::runtime_error("expect_midscale: unknown event " + event);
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
        } else if (event == "flag") {
          // end of the first flagged word that arrived whole
          start = -1.0;
          for (const FlagPeriod& f : link.flags)
            if (f.ends.size() > static_cast<size_t>(f.dropped) && f.ends[f.dropped] < b.now_s) start = f.ends[f.dropped];
        }
        double onset = b.all_midscale ? b.midscale_since : -1.0;
        if (plant() == "midscale_late") onset += 10e-6;
        double delay = onset - start;
        bool ok = start >= 0.0 && onset >= start && delay <= limit && b.rf_off;
        b.check(ok, event == "flag" ? std::string("mid-scale after a flag with nothing armed") : format("mid-scale after %s loss", event.c_str()),
                format("%.3f us from the %s, limit %.1f us, rf_off %d", delay * 1e6,
                       event == "tag" ? "last good tag" : event == "link" ? "last word" : event == "flag" ? "flagged word" : "loss",
                       limit * 1e6, b.rf_off ? 1 : 0));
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
    } else if (a.kind == "pulse_reset") {
      // a forced reset alone, timed to the picosecond
      int code = domain_code(a.arguments.empty() ? "dsp" : a.arguments[0]);
      double length = argument(a, 1, 1.0) * 1e-6;
      s.push_back([code, length](Bench& b, ScriptCommand& c) {
        b.note(format("reset of the %s domain forced for %.4f us", domain_name(code), length * 1e6));
        c.code = command_pulse;
        c.argument = static_cast<uint32_t>(code);
        c.data = static_cast<uint32_t>(std::lround(length / ps));
        return true;
      });
    } else if (a.kind == "force_reset") {
      force_reset(domain_code(a.arguments.empty() ? "dsp" : a.arguments[0]), argument(a, 1, 1.0) * 1e-6);
    } else if (a.kind == "adc_status") {
      // alignment slips [19:16], retries [27:20], fill at start [11:8], phase mismatch [2]
      s.push_back(access(false, reg::adc_status, 0));
      s.push_back(action([](Bench& b) {
        uint32_t v = b.last_data;
        b.note(format("ADC status %08x: %u alignment slips, %u start retries, fill %u at start, phase mismatch %u, running %u",
                      v, (v >> 16) & 0xF, (v >> 20) & 0xFF, (v >> 8) & 0xF, (v >> 2) & 1, v & 1));
      }));
    } else if (a.kind == "read" || a.kind == "write") {
      bool write = a.kind == "write";
      uint32_t address = number_argument(a, 0);
      uint32_t data = write ? number_argument(a, 1) : 0;
      size_t next = write ? 2 : 1;
      int status = next < a.arguments.size() ? status_code(a.arguments[next]) : host_ok;
      bool has_value = !write && next + 1 < a.arguments.size();
      uint32_t value = has_value ? number_argument(a, next + 1) : 0;
      s.push_back(checked_access(write, address, data, status, has_value, value));
    } else if (a.kind == "postmortem") {
      postmortem(static_cast<int>(number_argument(a, 0)), static_cast<int>(argument(a, 1, 128.0)));
    } else if (a.kind == "snapshot") {
      snapshot(a);
    } else if (a.kind == "arp") {
      s.push_back(send_and_expect(arp_request_frame(), arp_reply_frame(), "ARP request answered"));
    } else if (a.kind == "ping") {
      Bytes data(static_cast<size_t>(argument(a, 0, 56.0)));
      for (size_t i = 0; i < data.size(); i++) data[i] = static_cast<uint8_t>(i * 7 + 3);
      uint16_t sequence = static_cast<uint16_t>(a.time * 1e6);
      s.push_back(send_and_expect(echo_request_frame(0x4F54, sequence, data), echo_reply_frame(0x4F54, sequence, data),
                                  format("echo request of %zu data bytes answered", data.size())));
    } else if (a.kind == "replay") {
      replay();
    } else if (a.kind == "serve") {
      if (!gateway.configured()) throw std::runtime_error("serve needs a udp_port");
      serve();
      served = true;
    } else if (a.kind == "malformed") {
      malformed();
    } else if (a.kind == "junk") {
      junk();
    } else if (a.kind == "expect_no_answer") {
      no_answer(argument(a, 0, 100.0) * 1e-6);
    } else if (a.kind == "resync") {
      s.push_back(action([](Bench& b) { b.host.forget_session(); }));
      s.push_back(request({{false, reg::ident, 0}}, [](Bench& b, const Transaction& t) {
        uint32_t data = plant() == "host_data" ? entry(t, 0).data ^ 1u : entry(t, 0).data;
        bool ok = t.ok && t.resyncs > 0 && entry(t, 0).status == host_ok && data == ident_value;
        b.check(ok, "host resynchronized with the bridge",
                format("%s after %d resyncs, session %04x, %d retransmissions", t.ok ? "executed" : "failed", t.resyncs, b.host.session(),
                       t.retransmissions));
      }));
    } else if (a.kind == "identification") {
      // RELEASE and INTERFACE_REVISION against the scenario, BUILD_ID and BUILD_FLAGS against the run script's git values
      uint32_t release = number_argument(a, 0), revision = number_argument(a, 1);
      s.push_back(request({{false, 0x0001, 0}, {false, 0x0002, 0}, {false, 0x0003, 0}, {false, 0x0004, 0}},
                          [=](Bench& b, const Transaction& t) {
        bool read = true;
        for (size_t k = 0; k < 4; k++) read = read && entry(t, k).status == host_ok;
        b.check(read && entry(t, 0).data == release && entry(t, 1).data == revision, "RELEASE and INTERFACE_REVISION",
                format("%08x and %08x, expected %08x and %08x", entry(t, 0).data, entry(t, 1).data, release, revision));
        const char* id = std::getenv("OTFB_TB_BUILD_ID");
        const char* flags = std::getenv("OTFB_TB_BUILD_FLAGS");
        if (!id || !flags) {
          b.check(false, "BUILD_ID and BUILD_FLAGS equal git's", "the run script gave no expected identifier");
          return;
        }
        uint32_t got = plant() == "build_id" ? entry(t, 2).data ^ 1u : entry(t, 2).data;
        uint32_t id_expected = static_cast<uint32_t>(std::stoul(id, nullptr, 16));
        uint32_t flags_expected = static_cast<uint32_t>(std::stoul(flags));
        b.check(read && got == id_expected && entry(t, 3).data == flags_expected, "BUILD_ID and BUILD_FLAGS equal git's",
                format("BUILD_ID %08x, BUILD_FLAGS %x, expected %08x and %x", got, entry(t, 3).data, id_expected, flags_expected));
      }));
    } else if (a.kind == "read_bits") {
      uint32_t address = number_argument(a, 0), mask = number_argument(a, 1), value = number_argument(a, 2);
      s.push_back(request({{false, static_cast<uint16_t>(address), 0}}, [=](Bench& b, const Transaction& t) {
        Entry e = entry(t, 0);
        if (plant() == "host_data") e.data ^= 1u;
        b.check(e.status == host_ok && (e.data & mask) == value, format("read %04x bits %02x", address, mask),
                format("status %s, data %08x, expected %08x under the mask", status_name(e.status), e.data, value));
      }));
    } else if (a.kind == "mark") {
      uint32_t address = number_argument(a, 0);
      s.push_back(request({{false, static_cast<uint16_t>(address), 0}}, [=](Bench& b, const Transaction& t) {
        Entry e = entry(t, 0);
        if (e.status == host_ok) {
          b.marks[address] = e.data;
          b.note(format("register %04x reads %08x before the event", address, e.data));
        } else {
          b.fail_now(format("read %04x before the event", address), format("status %s", status_name(e.status)));
        }
      }));
    } else if (a.kind == "expect_above_mark") {
      uint32_t address = number_argument(a, 0);
      s.push_back(request({{false, static_cast<uint16_t>(address), 0}}, [=](Bench& b, const Transaction& t) {
        Entry e = entry(t, 0);
        bool marked = b.marks.count(address) > 0;
        uint16_t step = static_cast<uint16_t>(e.data - (marked ? b.marks[address] : 0));
        b.check(marked && e.status == host_ok && step >= 1 && step < 0x8000, format("register %04x stepped since the event", address),
                format("status %s, %u now, %s before", status_name(e.status), e.data,
                       marked ? std::to_string(b.marks[address]).c_str() : "no reading"));
      }));
    } else if (a.kind == "expect_labelled") {
      uint32_t labelled = number_argument(a, 0);
      s.push_back(action([labelled](Bench& b) {
        bool ok = b.readback.frozen && b.readback.labelled == labelled && b.readback.pointer < static_cast<uint32_t>(capture_words);
        b.check(ok, "post-mortem record covers the whole store",
                format("frozen %d, P %u, X %u, L %u against %u", b.readback.frozen ? 1 : 0, b.readback.pointer, b.readback.index,
                       b.readback.labelled, labelled));
      }));
    } else if (a.kind == "guard_reset_access") {
      guard_access(argument(a, 0, 0.3) * 1e-6);
    } else if (a.kind == "expect_clock_sequence") {
      clock_sequence();
    } else if (a.kind == "expect_link_dropped") {
      link_dropped(!a.arguments.empty() && a.arguments[0] == "burst");
    } else if (a.kind == "link_release") {
      link_release(static_cast<int>(number_argument(a, 0)), argument(a, 1, 1.0) * 1e-6);
    } else if (a.kind == "expect_link_release") {
      link_release_check(std::make_shared<double>(0.0), a.arguments.empty() ? -1 : static_cast<int>(number_argument(a, 0)), false);
    } else if (a.kind == "expect_window_fault") {
      window_fault_check(argument(a, 0, 0.0) * 1e-6, argument(a, 1, 10.0) * 1e-6);
    } else if (a.kind == "expect_midscale_held") {
      midscale_held_check();
    } else if (a.kind == "expect_rearm") {
      if (a.arguments.size() < 2 || (a.arguments[1] != "yes" && a.arguments[1] != "no"))
        throw std::runtime_error("expect_rearm needs a start time and yes or no");
      rearm_check(argument(a, 0, 0.0) * 1e-6, a.arguments[1] == "yes");
    } else if (a.kind == "snapshot_arm") {
      snapshot_arm(a);
    } else if (a.kind == "snapshot_read") {
      snapshot_read(a);
    } else if (a.kind == "tag_procedure") {
      tag_procedure(a);
    } else if (a.kind == "note") {
      std::string text;
      for (const auto& w : a.arguments) text += w + " ";
      s.push_back(action([text](Bench& b) { b.note(text); }));
    } else {
      throw std::runtime_error("unknown action " + a.kind);
    }
  }
  setup();
  if (gateway.configured() && !served) throw std::runtime_error("a udp_port needs a serve action");
  s.push_back(wait_until(scenario.duration));
}

// Serve a client through the gateway until its stop. The bench's own host
// stays quiet meanwhile, and it resyncs for any request after the stop,
// because the client has moved the bridge's last number on.
void Bench::serve() {
  auto wait = std::make_shared<Step>();
  *wait = [wait](Bench& b, ScriptCommand& c) {
    if (b.gateway.stop_requested()) {
      b.gateway.end(b.now_s, "the stop datagram");
      return false;
    }
    if (gateway_take_signal()) {
      b.gateway.end(b.now_s, "a signal");
      return false;
    }
    if (b.gateway.timed_out()) {
      b.fail_now("gateway stopped within its time-out", format("no stop within %.0f s of wall clock", b.scenario.gateway.timeout));
      b.gateway.end(b.now_s, "the time-out");
      return false;
    }
    b.script.push_front(*wait);
    c.code = command_wait;
    c.argument = 1000;
    return true;
  };
  script.push_back(await([](Bench& b) { return !b.host.busy() && b.host.line_idle(); }, 1.0, "host idle before serving"));
  script.push_back(action([](Bench& b) { b.gateway.start(b.now_s); }));
  script.push_back([wait](Bench& b, ScriptCommand& c) { return (*wait)(b, c); });
  script.push_back(action([](Bench& b) { b.host.forget_session(); }));
}

// A reset of one domain alone in the middle of a request, so that one access
// meets the first clocks after the reset ends
void Bench::force_reset(int code, double length) {
  auto& s = script;
  auto pulse = [code, length](Bench& b, ScriptCommand& c) {
    if (code == domain_link) b.link_reset();
    if (code == domain_eth_tx || code == domain_eth_rx) b.host.hold_until_release(code);
    if (code == domain_eth_tx) b.host.allow_bad_frames(b.now_s + length + 1e-6);
    b.note(format("reset of the %s domain forced for %.3f us", domain_name(code), length * 1e6));
    c.code = command_pulse;
    c.argument = static_cast<uint32_t>(code);
    c.data = static_cast<uint32_t>(std::lround(length / ps));
    return true;
  };
  auto accesses_after = [](uint64_t count) {
    return [count](Bench& b) { return b.register_accesses >= count; };
  };

  if (code == domain_eth_rx) {
    // The request waits for the release and starts in its first clock.
    s.push_back(pulse);
    s.push_back(request({{false, reg::ident, 0}, {true, reg::ident, 1}, {false, reg::ident, 0}}, [](Bench& b, const Transaction& t) {
      bool ok = t.ok && entry(t, 0).status == host_ok && entry(t, 1).status == host_bad_address && entry(t, 2).status == host_ok;
      b.check(ok, "request in the first clock after the eth_rx reset",
              format("%s, %d retransmissions", t.ok ? "executed" : "failed", t.retransmissions));
    }));
    return;
  }

  std::shared_ptr<uint64_t> start = std::make_shared<uint64_t>(0);
  std::shared_ptr<uint16_t> session = std::make_shared<uint16_t>(0);
  uint16_t address = static_cast<uint16_t>(code == domain_guard ? reg::trip_count : reg::channel_base + 16 * 7 + 3);
  std::vector<Operation> operations;
  for (int k = 0; k < 20; k++) {
    if (code == domain_guard) {
      operations.push_back({false, address, 0});
      operations.push_back({false, reg::host_trip, 0});
    } else {
      operations.push_back({true, address, static_cast<uint32_t>(0x5A00 + k)});
      operations.push_back({false, address, 0});
    }
  }

  // start the request, and reset the domain once it has made four accesses
  s.push_back([=](Bench& b, ScriptCommand& c) {
    *start = b.register_accesses;
    *session = b.host.session();
    b.host.submit(operations);
    c.code = command_wait;
    c.argument = 100;
    return true;
  });
  s.push_back([=](Bench& b, ScriptCommand& c) {
    b.script.push_front(pulse);
    b.script.push_front(await(accesses_after(*start + 4), b.now_s + 30e-6, "request reaches the register port"));
    (void)c;
    return false;
  });
  s.push_back(await_host([=](Bench& b, const Transaction& t) {
    std::string name = format("accesses around the %s reset", domain_name(code));
    if (code == domain_eth_tx) {
      uint16_t expected = static_cast<uint16_t>(*session + 1 == 0x10000 ? 1 : *session + 1);
      bool ok = t.ok && t.resyncs > 0 && b.host.session() == expected;
      for (size_t k = 0; ok && k < operations.size(); k++) ok = entry(t, k).status == host_ok;
      b.check(ok, "request rebuilt after the eth_tx reset",
              format("%s after %d resyncs, session %04x to %04x, %d retransmissions", t.ok ? "executed" : "failed", t.resyncs, *session,
                     b.host.session(), t.retransmissions));
      return;
    }

    // Refused accesses come as one run, and every access after them is ok.
    int refused = 0, first_ok_after = -1, errors = 0;
    uint32_t written = 0;
    bool seen_refusal = false, written_valid = false;
    for (size_t k = 0; k < operations.size(); k++) {
      Entry e = entry(t, k);
      const Operation& op = operations[k];
      bool in_reset = e.status == host_in_reset || e.status == host_not_executed;
      if (in_reset) {
        refused++;
        seen_refusal = true;
        written_valid = false;
        if (first_ok_after >= 0 || e.data != 0) errors++;
        continue;
      }
      if (e.status != host_ok) {
        errors++;
        continue;
      }
      if (seen_refusal && first_ok_after < 0) first_ok_after = static_cast<int>(k);
      if (op.write) {
        written = op.data;
        written_valid = true;
      } else if (code != domain_guard && written_valid && e.data != written) {
        errors++;
      }
    }
    bool affects = code == domain_dsp || code == domain_guard;
    bool ok = t.ok && errors == 0 && (!affects || (refused > 0 && first_ok_after > 0));
    b.check(ok, name,
            format("%d of %zu accesses answered in reset, first ok after them is access %d, %d errors", refused, operations.size(),
                   first_ok_after, errors));
  }));
}

// Read back the newest words of one channel's post-mortem store and compare
// them with the comb inputs of the model
void Bench::postmortem(int channel, int words) {
  auto& s = script;
  std::vector<Operation> header = {{false, reg::capture_status, 0},
                                   {false, reg::capture_pointer, 0},
                                   {false, reg::capture_index, 0},
                                   {false, reg::capture_labelled, 0},
                                   {true, reg::capture_channel, static_cast<uint32_t>(channel)},
                                   {false, reg::capture_channel, 0},
                                   {true, reg::capture_pointer, 1},
                                   {false, 0x8008, 0},
                                   {true, static_cast<uint16_t>(reg::capture_window), 0},
                                   {false, reg::capture_harmonic, 0},
                                   {false, reg::capture_turn, 0},
                                   {false, reg::capture_switch, 0},
                                   {true, reg::capture_turn, 1},
                                   {false, 0x800F, 0}};
  for (int k = 0; k < 4; k++)
    s.push_back([](Bench& b, ScriptCommand&) {
      if (!b.epoch_offsets_.count(b.trip_epoch_) && b.turn_epoch_ == b.trip_epoch_)
        b.script.push_front(request({{false, reg::turn_count, 0}}, [](Bench&, const Transaction&) {}));
      return false;
    });
  s.push_back(request(header, [channel](Bench& b, const Transaction& t) {
    static const int expected[] = {host_ok, host_ok, host_ok, host_ok, host_ok, host_ok, host_bad_address, host_bad_address,
                                   host_bad_address, host_ok, host_ok, host_ok, host_bad_address, host_bad_address};
    bool ok = t.ok;
    for (int k = 0; k < 14; k++) ok = ok && entry(t, k).status == expected[k];
    ok = ok && entry(t, 0).data == 1 && entry(t, 5).data == static_cast<uint32_t>(channel);
    b.readback = Readback{};
    b.readback.frozen = entry(t, 0).data == 1;
    b.readback.pointer = entry(t, 1).data;
    b.readback.index = entry(t, 2).data;
    b.readback.labelled = entry(t, 3).data;
    b.readback.harmonic = entry(t, 9).data;
    b.readback.turn = entry(t, 10).data;
    b.readback.switch_turn = entry(t, 11).data;
    if (plant() == "postmortem_turn") b.readback.turn += 1;
    if (plant() == "postmortem_record") b.readback.harmonic ^= 1;
    b.check(ok, format("post-mortem record of channel %d", channel),
            format("frozen %u, P %u, X %u, L %u, H %u, N %u, S %u, channel %u", entry(t, 0).data, b.readback.pointer, b.readback.index,
                   b.readback.labelled, b.readback.harmonic, b.readback.turn, b.readback.switch_turn, entry(t, 5).data));
  }));
  for (int first = 0; first < words; first += 32) {
    s.push_back([=](Bench& b, ScriptCommand&) {
      std::vector<Operation> reads;
      for (int k = first; k < std::min(words, first + 32); k++) {
        uint32_t address = (b.readback.pointer + 2 * capture_words - 1 - static_cast<uint32_t>(k)) % capture_words;
        reads.push_back({false, static_cast<uint16_t>(reg::capture_window + 2 * address), 0});
        reads.push_back({false, static_cast<uint16_t>(reg::capture_window + 2 * address + 1), 0});
      }
      b.script.push_front(request(reads, [](Bench& bb, const Transaction& t) {
        for (size_t k = 0; k + 1 < t.operations.size(); k += 2) {
          Entry i = entry(t, k), q = entry(t, k + 1);
          if (i.status != host_ok || q.status != host_ok) bb.readback.errors++;
          bb.readback.words.push_back({static_cast<int32_t>(i.data), static_cast<int32_t>(q.data)});
        }
      }));
      return false;
    });
  }
  s.push_back(action([channel](Bench& b) {
    const auto& history = b.grid_words[channel];
    const auto& words = b.readback.words;
    if (plant() == "postmortem" && !b.readback.words.empty()) b.readback.words[words.size() / 2].first ^= 1;

    // the newest stored word is the model's word at m
    long match = -1;
    for (long m = static_cast<long>(history.size()) - 1; m >= 0 && match < 0; m--) {
      size_t k = 0;
      while (k < words.size() && m - static_cast<long>(k) >= 0 && history[m - k].i == words[k].first && history[m - k].q == words[k].second)
        k++;
      if (k == words.size()) match = m;
    }
    bool found = match >= 0 && b.readback.errors == 0 && !words.empty();
    b.check(found, format("post-mortem words equal the model's comb input, channel %d", channel),
            found ? format("%zu newest words found in the model's history", words.size())
                  : format("%zu words read, %d errors, no run of the model's history matches", words.size(), b.readback.errors));
    if (!found) return;

    // the store stops at the trip, and its record labels the words
    const Bench::GridWord& newest = history[match];
    long offset = static_cast<long>(newest.cycle) - static_cast<long>(b.trip_stop_cycle);
    long after = match + 1 < static_cast<long>(history.size()) ? static_cast<long>(history[match + 1].cycle) - static_cast<long>(b.trip_stop_cycle) : 1000;
    // The model's clock c starts at the edge that brings the trip into the
    // first synchronizer flop. A grid word of an earlier clock is presented
    // to the store by the second edge after it and is kept, and the word of
    // clock c comes one edge too late.
    b.check(offset < 0 && after >= 0, format("post-mortem store stops at the trip, channel %d", channel),
            format("newest word %+ld clocks from the stop, the next %+ld, trip at the first synchronizer flop %+ld clocks from it%s", offset,
                   after, static_cast<long>(b.trip_rise_cycle) - static_cast<long>(b.trip_stop_cycle),
                   b.trip_rise_cycle != b.trip_stop_cycle ? " with a dsp reset" : ""));
    long labelled = std::min<long>(b.readback.labelled, static_cast<long>(words.size()));
    int label_errors = newest.index == b.readback.index ? 0 : 1;
    for (long k = 0; k < labelled; k++)
      if (history[match - k].index != ((b.readback.index + 512 - static_cast<uint32_t>(k)) & 511)) label_errors++;
    b.check(label_errors == 0, format("post-mortem labels, channel %d", channel),
            format("X %u against the model's %u, %ld labelled words checked", b.readback.index, newest.index, labelled));

    // H and S as the model's engine held them at the newest word, N from the newest turn start read back
    long start = -1;
    for (long k = 0; k < static_cast<long>(words.size()) && start < 0; k++)
      if (history[match - k].index % 64 == 0) start = match - k;
    bool record = b.readback.harmonic == newest.harmonic && b.readback.switch_turn == newest.switch_turn &&
                  (start < 0 || b.readback.turn == history[start].turn);
    b.check(record, format("post-mortem record equals the model's engine, channel %d", channel),
            format("H %u, N %u, S %u against the model's %u, %s, %u", b.readback.harmonic, b.readback.turn,
                   b.readback.switch_turn, newest.harmonic,
                   start < 0 ? "no turn start read back" : std::to_string(history[start].turn).c_str(), newest.switch_turn));

    // H, N and S by the bench's account: N is the turn count of the newest
    // word labelled 0 mod 64, S that of the switch turn's sample 0, both with
    // the offset of TURN_COUNT to the bench's count
    long zero = match;
    while (zero >= 0 && history[zero].index % 64 != 0) zero--;
    // Without a TURN_COUNT read that fixed the offset between the lock and
    // the trip, only N - S is known.
    auto learned = b.epoch_offsets_.find(newest.epoch);
    bool known = learned != b.epoch_offsets_.end();
    int64_t turn_offset = known ? learned->second : 0;
    uint32_t turn = zero >= 0 ? static_cast<uint16_t>(history[zero].bench_turn + turn_offset) : 0;
    // S is the switch before the trip; a switch during the trip comes after the freeze.
    bool switched = b.trip_switch_turn >= 0;
    uint32_t switch_turn = switched ? static_cast<uint16_t>(b.trip_switch_turn + turn_offset) : 0;
    bool fields = zero >= 0 && b.readback.harmonic == b.trip_harmonic;
    if (known) fields = fields && b.readback.turn == turn && b.readback.switch_turn == switch_turn;
    else fields = fields && switched && static_cast<uint16_t>(b.readback.turn - b.readback.switch_turn) == static_cast<uint16_t>(turn - switch_turn);
    b.check(fields, format("post-mortem harmonic and turn counts, channel %d", channel),
            format("H %u, N %u, S %u against %u, %u and %u (%s)", b.readback.harmonic, b.readback.turn, b.readback.switch_turn,
                   b.trip_harmonic, turn, switch_turn,
                   known ? format("TURN_COUNT offset %+lld", (long long)turn_offset).c_str()
                         : "no TURN_COUNT read fixed the offset between the lock and the trip, N - S checked"));
  }));
}

// Arming a switch, and the harmonic status by the scenario's expectation
void Bench::switch_actions(const TimedAction& a) {
  auto& s = script;
  if (a.kind == "arm") {
    // LOOP_PHASE_NEXT of every channel, then HARMONIC_NEXT, then the status
    uint32_t harmonic = number_argument(a, 0);
    std::vector<Operation> writes;
    for (int c = 0; c < 8; c++) {
      double turns = argument(a, 1 + c, 0.0);
      uint32_t phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround(turns * 4294967296.0)));
      writes.push_back({true, static_cast<uint16_t>(reg::channel_base + 16 * c + 4), phase});
    }
    writes.push_back({true, reg::harmonic_next, harmonic});
    writes.push_back({false, reg::harmonic_status, 0});
    s.push_back(request(writes, [harmonic](Bench& b, const Transaction& t) {
      std::string problems;
      for (size_t k = 0; k + 1 < t.operations.size(); k++)
        if (entry(t, k).status != host_ok) problems += format(" %04x %s", t.operations[k].address, status_name(entry(t, k).status));
      Entry status = entry(t, t.operations.size() - 1);
      bool ok = t.ok && problems.empty() && status.status == host_ok && (status.data & 0x1F) == 0x01;
      b.check(ok, "switch armed", format("HARMONIC_NEXT %u and 8 loop phases%s, status %08x (armed only)", harmonic,
                                         problems.empty() ? " ok" : problems.c_str(), status.data));
    }));
  } else if (a.kind == "expect_harmonic_status") {
    // the bits [4:0] under a mask, and with 'turn' the switch turn against TURN_COUNT
    uint32_t value = number_argument(a, 0), mask = a.arguments.size() > 1 ? number_argument(a, 1) : 0x1F;
    bool turn = a.arguments.size() > 2 && a.arguments[2] == "turn";
    s.push_back(request({{false, reg::harmonic_status, 0}, {false, reg::turn_count, 0}}, [=](Bench& b, const Transaction& t) {
      Entry status = entry(t, 0), count = entry(t, 1);
      if (plant() == "host_data") status.data ^= 1u;
      bool ok = t.ok && status.status == host_ok && count.status == host_ok && (status.data & mask) == value;
      std::string detail = format("status %08x, expected %02x under %02x", status.data, value, mask);
      if (turn) {
        // TURN_COUNT less the turns that the bench counted since the switch
        uint16_t low = static_cast<uint16_t>(b.bench_turn_count(t.submitted) - b.switch_turn_);
        uint16_t high = static_cast<uint16_t>(b.bench_turn_count(t.answered) - b.switch_turn_);
        uint16_t switched = static_cast<uint16_t>(status.data >> 16);
        uint16_t since = static_cast<uint16_t>(count.data - switched);
        bool same = b.switch_turn_valid_ && since >= low && since <= high;
        ok = ok && same && count.data != 0;
        detail += format(", switch turn %u, TURN_COUNT %u: %u turns since the switch, the bench counted %u to %u", switched,
                         count.data, since, low, high);
      }
      b.check(ok, "harmonic status", detail);
    }));
  }
}

// A request while the bridge has no clock, which must get no answer
void Bench::no_answer(double length) {
  auto& s = script;
  auto before = std::make_shared<uint64_t>(0);
  s.push_back([=](Bench& b, ScriptCommand& c) {
    *before = b.host.frames_received + b.host.bad_frames;
    Bytes payload = request_payload(0, b.host.session(), b.host.last() + 1, {{false, reg::ident, 0}});
    b.host.send_frame(request_frame(payload), -1, "request without an answer");
    b.note(format("host: request sent, no frame may come back for %.1f us", length * 1e6));
    c.code = command_wait;
    c.argument = static_cast<uint32_t>(std::ceil(length * 1e9));
    return true;
  });
  s.push_back(action([=](Bench& b) {
    uint64_t frames = b.host.frames_received + b.host.bad_frames - *before;
    b.check(frames == 0, "no answer while the reference is lost", format("%llu frames from the bridge in %.1f us", (unsigned long long)frames, length * 1e6));
  }));
}

// A guard reset in a request of guard reads, released so that one access is
// offered in the first eth_tx clock after the reset ends
void Bench::guard_access(double hold) {
  auto& s = script;
  auto start = std::make_shared<uint64_t>(0);
  auto planned = std::make_shared<int64_t>(-1);
  std::vector<Operation> operations;
  for (int k = 0; k < 64; k++) operations.push_back({false, static_cast<uint16_t>(k % 2 ? reg::host_trip : reg::trip_count), 0});

  // start the request, and force the reset once it has made four accesses
  s.push_back([=](Bench& b, ScriptCommand& c) {
    *start = b.register_accesses;
    b.host.submit(operations);
    c.code = command_wait;
    c.argument = 100;
    return true;
  });
  s.push_back([=](Bench& b, ScriptCommand&) {
    b.script.push_front([](Bench& bb, ScriptCommand& c) {
      bb.note("reset of the guard domain forced until a planned release");
      c.code = command_force;
      c.argument = domain_guard;
      return true;
    });
    b.script.push_front(await([=](Bench& bb) { return bb.register_accesses >= *start + 4; }, b.now_s + 30e-6, "request reaches the register port"));
    return false;
  });
  s.push_back(wait_for(hold));

  // The request port takes the accesses that meet the reset at a steady
  // pace, so the next takes are known. The chain of the guard's reset
  // synchronizer is released 2.5 guard clocks ahead of the edge that must
  // end the reset, which lies 8 to 16 ns before a take.
  s.push_back([=](Bench& b, ScriptCommand& c) {
    std::vector<int64_t> takes;
    for (int64_t t : b.register_takes)
      if (t > b.guard_reset_time) takes.push_back(t);
    int64_t now = std::llround(b.now_s / ps);
    c.code = command_release;
    c.argument = domain_guard;
    if (takes.size() < 3 || b.guard_edges < 100) {
      b.fail_now("guard release planned", format("%zu takes in the reset, %llu guard edges", takes.size(), (unsigned long long)b.guard_edges));
      return true;
    }
    int64_t pace = takes.back() - takes[takes.size() - 2];
    bool steady = takes[takes.size() - 2] - takes[takes.size() - 3] == pace;
    double guard_period = static_cast<double>(b.guard_last_edge - b.guard_first_edge) / static_cast<double>(b.guard_edges - 1);
    for (int k = 1; k < 20; k++) {
      int64_t take = takes.back() + k * pace;
      double n = std::ceil((take - 15000 - b.guard_last_edge) / guard_period);
      double edge = b.guard_last_edge + n * guard_period;
      double release = edge - 2.5 * guard_period;
      if (edge > take - 9000 || release < now + 2000) continue;
      if (planted("guard_late", b.now_s)) release += guard_period;
      *planned = take;
      b.note(format("guard release at %.4f us, reset to end at %.4f us, access to be taken at %.4f us (takes %.1f ns apart%s)",
                    release * 1e-6, edge * 1e-6, take * 1e-6, pace * 1e-3, steady ? "" : ", pace not steady"));
      b.script.push_front([](Bench&, ScriptCommand& cc) {
        cc.code = command_release;
        cc.argument = domain_guard;
        return true;
      });
      c.code = command_wait;
      c.argument = static_cast<uint32_t>(std::llround((release - now) * 1e-3));
      return true;
    }
    b.fail_now("guard release planned", format("no guard edge fits the next 19 takes, %.1f ns apart", pace * 1e-3));
    return true;
  });

  s.push_back(await_host([=](Bench& b, const Transaction& t) {
    size_t count = static_cast<size_t>(b.register_accesses - *start);
    if (!t.ok || count != operations.size() || b.register_takes.size() < count) {
      b.fail_now("guard access in the first eth_tx clock after the reset",
                 format("%s, %zu accesses taken for %zu operations", t.ok ? "executed" : "failed", count, operations.size()));
      return;
    }
    std::vector<int64_t> takes(b.register_takes.end() - static_cast<long>(count), b.register_takes.end());
    int64_t end = b.guard_release_time;
    size_t first = 0;
    while (first < count && takes[first] <= end) first++;
    if (first == count) {
      b.fail_now("guard access in the first eth_tx clock after the reset", "no access taken after the reset ended");
      return;
    }
    int64_t gap = takes[first] - end;
    b.check(gap > 8000 && gap <= 16000, "guard access in the first eth_tx clock after the reset",
            format("reset ended at %.4f us, access %zu taken %.3f ns after it (8 to 16 ns is the first clock), planned at %.4f us",
                   end * 1e-6, first, gap * 1e-3, *planned * 1e-6));

    // The access is answered ok with the register's reset value, or error-in-reset.
    Entry e = entry(t, first);
    if (plant() == "host_data") e.data ^= 1u;
    bool answered = (e.status == host_ok || e.status == host_in_reset) && e.data == 0;
    b.check(answered, "first guard access after the reset answers ok or in reset",
            format("%s %04x: status %s, data %08x", t.operations[first].write ? "write" : "read", t.operations[first].address,
                   status_name(e.status), e.data));

    // The accesses that met the reset are refused, and one of the first four after it runs.
    // An access taken before the reset but still in flight when it comes, within the
    // longest answer of 17 eth_tx clocks, may be abandoned with error-in-reset.
    int refused_in_reset = 0, errors = 0;
    size_t first_ok = count;
    for (size_t k = 0; k < count; k++) {
      Entry x = entry(t, k);
      if (takes[k] <= b.guard_reset_time) {
        bool in_flight = b.guard_reset_time - takes[k] < 17 * 8000;
        if (x.status != host_ok && !(in_flight && x.status == host_in_reset)) errors++;
      } else if (k < first) {
        if (x.status != host_in_reset) errors++;
        refused_in_reset++;
      } else if (x.status == host_ok) {
        if (first_ok == count) first_ok = k;
      } else if (first_ok < count || x.status != host_in_reset) {
        errors++;
      }
    }
    bool ok = errors == 0 && refused_in_reset > 0 && first_ok < first + 4;
    b.check(ok, "guard accesses after the reset run within four tries",
            format("%d accesses met the reset, first ok after it is access %zu (first offered %zu), %d errors", refused_in_reset,
                   first_ok, first, errors));
  }));
}

// Order of the dsp reset and the clock select around the last guard reset
void Bench::clock_sequence() {
  script.push_back(action([](Bench& b) {
    const auto& select = b.clock_events[signal_select];
    const auto& reset = b.clock_events[signal_dsp_reset];
    int64_t from = b.guard_reset_time;
    auto level_before = [&](int64_t t) {
      int level = -1;
      for (const Level& e : reset) {
        if (e.time >= t) break;
        level = e.level;
      }
      return level;
    };
    auto last_rise = [&](int64_t t) {
      int64_t rise = -1;
      for (const Level& e : reset)
        if (e.time <= t && e.level) rise = e.time;
      return rise;
    };
    const Level* off = nullptr;
    const Level* on = nullptr;
    for (const Level& e : select) {
      if (e.time < from) continue;
      if (!off && !e.level) off = &e;
      else if (off && e.level) {
        on = &e;
        break;
      }
    }
    if (from < 0 || !off || !on) {
      b.fail_now("dsp reset asserted before the clock select changes",
                 format("guard reset at %lld ps, select %s", (long long)from, !off ? "never left the PLL" : "never came back"));
      return;
    }

    // the dsp reset must already be asserted when the select leaves the PLL
    int before = level_before(off->time);
    int64_t rise = last_rise(off->time);
    b.check(before == 1, "dsp reset asserted before the clock select changes",
            format("select to the oscillator at %.6f us, dsp reset rose at %.6f us%s", off->time * 1e-6, rise * 1e-6,
                   rise == off->time ? ", in the same time step" : ""));

    // and held from then until after the select is back on the PLL
    int falls = 0;
    int64_t release = -1;
    for (const Level& e : reset) {
      if (e.time >= off->time && e.time <= on->time && !e.level) falls++;
      if (e.time > on->time && !e.level && release < 0) release = e.time;
    }
    // The guard holds the reset for its 64 guard clocks of SWITCH, at least 0.90 us.
    bool held = falls == 0 && level_before(on->time) == 1 && release > 0 && release - on->time >= 900000;
    b.check(held, "clock select returns to the PLL only in dsp reset",
            format("select to the PLL at %.3f us, dsp reset released %.3f us later against 0.90 us, %d releases between the two changes",
                   on->time * 1e-6, (release - on->time) * 1e-6, falls));

    // RF-off from the guard reset on
    double start = from * ps;
    if (planted("rf_off_late", b.now_s)) start -= 60e-9;
    bool raised = b.rf_off && b.rf_off_rise >= start && b.rf_off_rise <= start + 57e-9;
    b.check(raised, "rf_off raised by the guard reset",
            format("pin %d, raised %.3f ns after the reset, bound 57 ns", b.rf_off ? 1 : 0, (b.rf_off_rise - start) * 1e9));
  }));
}

// LINK_DROPPED against the words that passed the link rules and the words
// that the timing engine took, both since the last link reset
void Bench::link_dropped(bool burst) {
  script.push_back(request({{false, reg::link_dropped, 0}}, [burst](Bench& b, const Transaction& t) {
    // Outside a burst a word is taken before the next arrives, so the crossing is empty after a take.
    double taken_at = -1.0;
    for (double x : b.taken_times)
      if (x <= t.submitted) taken_at = x;
    double release = -1.0;
    bool dsp_reset_after = false;
    for (const Level& e : b.clock_events[signal_link_reset])
      if (!e.level && e.time * ps <= taken_at) release = e.time * ps;
    for (const Level& e : b.clock_events[signal_dsp_reset])
      if (e.level && e.time * ps > release && e.time * ps <= t.answered) dsp_reset_after = true;
    uint32_t passed = 0, taken = 0;
    for (const LinkEntry& w : b.link_log)
      if (w.accepted && w.start > release && w.end <= taken_at) passed++;
    for (double x : b.taken_times)
      if (x > release && x <= taken_at) taken++;
    uint32_t expected = std::min<uint32_t>(passed - std::min(passed, taken), 0xFFFF);
    Entry e = entry(t, 0);
    if (plant() == "host_data") e.data ^= 1u;
    bool known = taken_at > 0.0 && release >= 0.0 && !dsp_reset_after && passed >= taken;
    b.check(known && e.status == host_ok && e.data == expected, "LINK_DROPPED counts the words dropped at the crossing",
            format("status %s, %u read, %u expected: %u words passed the rules and %u were taken from the link reset at %.3f us "
                   "to the take at %.3f us%s",
                   status_name(e.status), e.data, expected, passed, taken, release * 1e6, taken_at * 1e6,
                   dsp_reset_after ? ", a dsp reset came after the link reset" : ""));
    if (burst)
      b.check(expected > 0 && b.burst_missing > 0, "link burst fills the crossing",
              format("%u words dropped by the bench's count, %llu accepted words never delivered", expected,
                     (unsigned long long)b.burst_missing));
  }));
}

// A link reset through RESET_CONTROL bit 2, its clear sent so that the
// release lands at a chosen bit of a frame
void Bench::link_release(int aim, double hold) {
  auto& s = script;
  if (aim < 1 || aim > 63) throw std::runtime_error("link_release: the bit must lie inside the frame, 1 to 63");
  auto set_sent = std::make_shared<double>(-1.0);
  auto clear_sent = std::make_shared<double>(-1.0);

  // set the bit and hold the reset
  s.push_back(action([set_sent](Bench& b) {
    b.link_reset();
    *set_sent = b.now_s;
  }));
  s.push_back(request({{true, reg::reset_control, 4}}, [](Bench& b, const Transaction& t) {
    if (!t.ok || entry(t, 0).status != host_ok)
      b.fail_now("RESET_CONTROL set for a link release", format("status %s", status_name(entry(t, 0).status)));
  }));
  s.push_back(wait_for(hold));

  // Send the clear so that the release meets the aimed bit. The first
  // estimate of its latency is the set's, plus the link reset
  // synchronizer's two to three clocks, and every release after it uses
  // the latency that the one before measured.
  s.push_back([=](Bench& b, ScriptCommand& c) {
    double period = b.link.bit_period();
    double rise = -1.0;
    for (const Level& e : b.clock_events[signal_link_reset])
      if (e.level && e.time * ps >= *set_sent) {
        rise = e.time * ps;
        break;
      }
    if (rise < 0.0) {
      b.fail_now("link reset raised by RESET_CONTROL", format("no rise of the link reset since %.3f us", *set_sent * 1e6));
      return false;
    }
    double latency = b.link_release_latency > 0.0 ? b.link_release_latency : rise - *set_sent + 2.5 * period;
    double offset = (aim - 0.5) * period;
    double start = b.link.next_word_start(b.now_s + 100e-9 + latency - offset);
    *clear_sent = start + offset - latency;
    b.note(format("link release aimed at bit %d of the word that starts at %.4f us, clear sent at %.4f us, %.1f ns ahead", aim,
                  start * 1e6, *clear_sent * 1e6, latency * 1e9));
    c.code = command_wait;
    c.argument = static_cast<uint32_t>(std::lround((*clear_sent - b.now_s) * 1e9));
    return true;
  });
  s.push_back(action([clear_sent](Bench& b) { *clear_sent = b.now_s; }));
  s.push_back(request({{true, reg::reset_control, 0}}, [clear_sent](Bench& b, const Transaction& t) {
    if (!t.ok || entry(t, 0).status != host_ok)
      b.fail_now("RESET_CONTROL cleared for a link release", format("status %s", status_name(entry(t, 0).status)));
    b.link_reset();
    for (const Level& e : b.clock_events[signal_link_reset])
      if (!e.level && e.time * ps >= *clear_sent) {
        b.link_release_latency = e.time * ps - *clear_sent;
        break;
      }
  }));
  link_release_check(clear_sent, aim, true);
}

// Where the first release of the link reset since a time landed in the
// frames, and the first frame that the receiver judged after it, which must
// be the next whole word. With 'delivered' that word must also be the first
// that the timing engine takes.
void Bench::link_release_check(std::shared_ptr<double> from, int aim, bool delivered) {
  auto release_after = [](const Bench& b, double since) {
    for (const Level& e : b.clock_events[signal_link_reset])
      if (!e.level && e.time * ps >= since) return e.time * ps;
    return -1.0;
  };

  // wait for the verdict and the take
  script.push_back([=](Bench& b, ScriptCommand&) {
    b.script.push_front(await(
        [=](Bench& bb) {
          double release = release_after(bb, *from);
          bool judged = release >= 0.0 && !bb.link_frames.empty() && bb.link_frames.back().time > release;
          bool taken = release >= 0.0 && !bb.taken_times.empty() && bb.taken_times.back() > release;
          return judged && (taken || !delivered);
        },
        b.now_s + 20e-6, "link frame after the release"));
    return false;
  });

  script.push_back(action([=](Bench& b) {
    double release = release_after(b, *from);
    if (release < 0.0) {
      b.fail_now("link release inside a frame", format("no release of the link reset since %.3f us", *from * 1e6));
      return;
    }

    // The first clock out of reset is the link clock edge after the release.
    // Bit k of a word is sampled half a bit period after its launch plus k periods.
    double period = b.link.bit_period();
    double first_edge = release + period;
    const LinkEntry* cut = nullptr;
    const LinkEntry* next = nullptr;
    for (const LinkEntry& w : b.link_log) {
      if (w.start + 0.5 * period < first_edge - 0.5 * period) cut = &w;
      else if (!next) next = &w;
    }
    int bit = cut ? static_cast<int>(std::lround((first_edge - cut->start) / period - 0.5)) : -1;
    bool inside = cut && bit < cut->bits;
    // within 12 bits of the aim, so that early, middle and late stay apart
    bool near = aim < 0 || std::abs(bit - aim) <= 12;
    std::string aimed = aim < 0 ? "" : format(", aimed at bit %d", aim);
    std::string where = inside ? format("samples bit %d of word %04x", bit, cut->sequence)
                        : next ? format("falls in the gap, %.0f bit periods before word %04x", (next->start + 0.5 * period - first_edge) / period,
                                        next->sequence)
                               : std::string("meets no word");
    b.check(inside && near, "link release inside a frame",
            format("released at %.4f us, the first link clock out of reset %s%s", release * 1e6, where.c_str(), aimed.c_str()));

    // the receiver's first verdict after the release
    const LinkFrame* judged = nullptr;
    for (const LinkFrame& f : b.link_frames)
      if (f.time > release) {
        judged = &f;
        break;
      }
    bool whole = judged && next && judged->good && judged->sequence == next->sequence;
    b.check(whole, "first link frame after the release is the next whole word",
            format("receiver %s, next whole word %s",
                   judged ? format("judged a %s frame with sequence %04x at %.4f us", judged->good ? "good" : "bad", judged->sequence,
                                   judged->time * 1e6).c_str()
                          : "judged no frame",
                   next ? format("%04x from %.4f us", next->sequence, (next->start + 0.5 * period) * 1e6).c_str() : "not sent"));
    if (!delivered) return;

    // the same word at the timing engine, with the dsp domain running
    size_t k = 0;
    while (k < b.taken_times.size() && b.taken_times[k] <= release) k++;
    bool running = true;
    for (const auto& interval : b.dsp_resets_)
      if (interval.second > release) running = false;
    bool taken = k < b.taken_times.size() && next && running && b.taken_sequences[k] == next->sequence;
    b.check(taken, "next whole word reaches the timing engine",
            k < b.taken_times.size() ? format("word %04x taken at %.4f us%s", b.taken_sequences[k], b.taken_times[k] * 1e6,
                                              running ? "" : ", a dsp reset came after the release").c_str()
                                     : "no word taken since the release");
  }));
}

// Tag lock re-arm after a TAG_OFFSET write, or none after a refused one
void Bench::rearm_check(double from, bool expected) {
  script.push_back(action([from, expected](Bench& b) {
    const Change* change = nullptr;
    for (const Change& x : b.offset_changes)
      if (x.time >= from) {
        change = &x;
        break;
      }
    const Change* rise = nullptr;
    const Change* fall = nullptr;
    for (const Change& x : b.tag_fault_changes) {
      if (x.time < from) continue;
      if (!rise && x.value) rise = &x;
      else if (rise && !x.value && !fall) fall = &x;
    }
    if (!expected) {
      b.check(!change && !rise, "tag lock not re-armed",
              format("tag offset %s at the timing engine, tag fault %s since %.1f us", change ? "changed" : "unchanged",
                     rise ? "raised" : "not raised", from * 1e6));
      return;
    }
    if (!change) {
      b.fail_now("tag fault raised by the re-arm", format("tag offset unchanged at the timing engine since %.1f us", from * 1e6));
      return;
    }

    // the fault rises in clock x + 3, x the first clock with the new offset
    long step = rise ? static_cast<long>(rise->cycle) - static_cast<long>(change->cycle) : -1;
    b.check(rise && step == 3, "tag fault raised by the re-arm",
            format("offset %u from clock %llu, tag fault %s %+ld clocks after it, expected +3", change->value,
                   (unsigned long long)change->cycle, rise ? "raised" : "not raised", step));

    // The first tag after x relabels, and the fault falls in clock E + 5 + offset,
    // E the clock that samples the tag, seen at the falling edge of that clock.
    double tag_time = -1.0;
    for (double x : b.tag.sent)
      if (x > change->time - 0.5 * clock_period) {
        tag_time = x;
        break;
      }
    if (planted("tag_time", b.now_s)) tag_time += clock_period;
    double clocks = fall && tag_time > 0.0 ? (fall->time - tag_time) / clock_period : -1.0;
    double low = change->value + 5.5, high = change->value + 6.5;
    b.check(fall && tag_time > 0.0 && clocks >= low - 0.05 && clocks <= high + 0.05, "tag lock regained at the first tag",
            format("tag at %.3f us, tag fault %s %.2f clocks after it, expected %.1f to %.1f", tag_time * 1e6,
                   fall ? "cleared" : "not cleared", clocks, low, high));
  }));
}

// ---------------------------------------------------------------- lost lock

// The first tag fault after a time, from a tag that left its window. The
// tag's lock error lies at the window's edge of 2 grid samples. A late grid
// has the tag judged bad, and the fault follows its delayed tag by 42
// clocks. An early grid closes the window, at the fire of the sample
// labelled 2, before the delayed tag arrives, and the fault follows the
// close by 2 clocks. The trip then puts the drives at mid-scale and raises
// RF-off within the protection's bounds.
void Bench::window_fault_check(double from, double limit) {
  script.push_back(action([this, from, limit](Bench& b) {
    const Change* rise = nullptr;
    for (const Change& x : b.tag_fault_changes)
      if (x.time >= from && x.value) {
        rise = &x;
        break;
      }
    if (!rise) {
      b.fail_now("tag fault where the tag leaves its window", format("no tag fault raised since %.1f us", from * 1e6));
      return;
    }

    // the delayed tag nearest the fault, in clock E + 2 + TAG_OFFSET
    uint32_t tag_offset = b.previous_.inputs.tag_offset;
    for (const Change& x : b.offset_changes)
      if (x.time <= rise->time) tag_offset = x.value;
    int latency = 8 + b.parameters_.fanout_stages;
    double fault_edge = rise->time - 0.5 * clock_period;
    int judged = -1;
    double nearest = 1e9;
    for (size_t k = 0; k < b.tag_samples_.size(); k++) {
      double delayed = b.tag_samples_[k] + (2.0 + tag_offset) * clock_period;
      double distance = (fault_edge - delayed) / clock_period;
      if (std::fabs(distance - 20.0) < std::fabs(nearest - 20.0)) {
        nearest = distance;
        judged = static_cast<int>(k);
      }
    }
    if (judged < 1 || nearest <= -5.0 || nearest >= 45.0) {
      b.fail_now("tag fault where the tag leaves its window",
                 format("fault at %.3f us, no delayed tag within 45 clocks before it or 5 after (nearest %.1f clocks before, "
                        "TAG_OFFSET %u)", rise->time * 1e6, nearest, tag_offset));
      return;
    }

    // lock error of a tag: grid sample 0 in the bundle against E + 2 + TAG_OFFSET + LATENCY
    auto lock_error = [&](double sample) {
      double expected = sample + (2.0 + tag_offset + latency) * clock_period;
      double best = 1.0;
      for (const auto& entry : b.turn_counts_) {
        double error = entry.first - 0.5 * clock_period - expected;
        if (std::fabs(error) < std::fabs(best)) best = error;
      }
      return best / clock_period;
    };
    double error = lock_error(b.tag_samples_[judged]);
    double before = lock_error(b.tag_samples_[judged - 1]);
    double window = 2.0 / (64.0 * b.revolution.frequency(rise->time) * clock_period);
    bool at_edge = std::fabs(error) > window - 1.0 && std::fabs(error) < window + 1.0 && std::fabs(before) <= window + 1.0;

    // the fault's clock from the judgement or from the window's close at the core
    bool timed = false;
    std::string how;
    if (error >= 0.0) {
      timed = std::fabs(nearest - 42.0) <= 1.0;
      how = format("judged bad, fault %.1f clocks after the delayed tag (42 expected)", nearest);
    } else {
      double close = -1.0;
      for (double t : b.window_closes_)
        if (t - (0.5 + latency) * clock_period < fault_edge) close = t - (0.5 + latency) * clock_period;
      double after_close = (fault_edge - close) / clock_period;
      timed = close > 0.0 && std::fabs(after_close - 2.0) <= 1.0 && nearest <= after_close + 1.0;
      how = format("window closed before the delayed tag, fault %.1f clocks after the close (2 expected) and %.1f after the "
                   "delayed tag", after_close, nearest);
    }
    b.check(at_edge && timed, "tag fault where the tag leaves its window",
            format("raised at %.3f us; lock error %+.3f clocks at the tag of E = %.3f us and %+.3f at the one before, window "
                   "%.3f clocks; %s",
                   rise->time * 1e6, error, b.tag_samples_[judged] * 1e6, before, window, how.c_str()));

    // mid-scale from the tag at the pins, and both outputs from the fault
    double pin_edge = -1.0;
    for (double t : b.tag.sent)
      if (t <= b.tag_samples_[judged]) pin_edge = t;
    double onset = b.all_midscale ? b.midscale_since : -1.0;
    if (plant() == "lock_lost") onset += 10e-6;
    double from_tag = onset - pin_edge, to_midscale = onset - fault_edge, to_rf_off = b.rf_off_rise - fault_edge;
    bool ok = pin_edge >= 0.0 && onset >= fault_edge && from_tag <= limit && to_midscale <= 107e-9 && b.rf_off &&
              to_rf_off >= 0.0 && to_rf_off <= 57e-9;
    b.check(ok, "mid-scale after the tag leaves its window",
            format("%.3f us from the tag at the pins (limit %.1f us), %.0f ns from the fault (limit 107 ns), rf_off %d, "
                   "raised %.0f ns after the fault (limit 57 ns)",
                   from_tag * 1e6, limit * 1e6, to_midscale * 1e9, b.rf_off ? 1 : 0, to_rf_off * 1e9));
  }));
}

// The drives stay at mid-scale and RF-off stays up from the last trip on.
void Bench::midscale_held_check() {
  script.push_back(action([](Bench& b) {
    double since = b.all_midscale ? b.midscale_since : -1.0;
    if (plant() == "lock_lost") since = b.now_s;
    bool ok = b.trip_level && b.all_midscale && since >= b.trip_change && since <= b.trip_change + 107e-9 && b.rf_off &&
              b.rf_off_rise <= b.trip_change;
    b.check(ok, "drives held at mid-scale since the trip",
            format("trip at %.3f us, every drive at mid-scale since %.3f us, rf_off %d since %.3f us", b.trip_change * 1e6,
                   since * 1e6, b.rf_off ? 1 : 0, b.rf_off_rise * 1e6));
  }));
}

// A duplicate and a stale request, and a request in another session
void Bench::replay() {
  auto& s = script;
  uint16_t address = static_cast<uint16_t>(reg::channel_base + 16 * 7 + 3);
  auto first = std::make_shared<Transaction>();
  auto datagram = std::make_shared<Bytes>();

  // the original, with a read of a counter that moves
  s.push_back(request({{true, address, 0x1234}, {false, reg::words_accepted, 0}}, [=](Bench& b, const Transaction& t) {
    *first = t;
    *datagram = b.host.last_datagram();
    b.check(t.ok && entry(t, 0).status == host_ok, "replay: original request executed", describe(t.reply));
  }));
  s.push_back(wait_for(3e-6));

  // a duplicate gets the cached reply and runs nothing
  s.push_back(probe([=](Bench&) { return *datagram; }, 20e-6, [=](Bench& b, const Reply& r) {
    bool same = r.kind == reply_cached && r.entries.size() == first->reply.entries.size();
    for (size_t k = 0; same && k < r.entries.size(); k++)
      same = r.entries[k].status == first->reply.entries[k].status && r.entries[k].data == first->reply.entries[k].data;
    b.check(same && r.last == first->reply.last, "duplicate answered from the cache", describe(r));
  }));

  // the next request moves last on, so the old datagram is stale
  s.push_back(request({{true, address, 0x5678}}, [](Bench& b, const Transaction& t) {
    b.check(t.ok && entry(t, 0).status == host_ok, "replay: next request executed", describe(t.reply));
  }));
  s.push_back(probe([=](Bench&) { return *datagram; }, 20e-6, [=](Bench& b, const Reply& r) {
    bool ok = r.kind == reply_out_of_sequence && (r.flags & flag_synchronized) && r.bridge_session == b.host.session() &&
              r.last == b.host.last() && r.entries.empty();
    b.check(ok, "stale request answered out of sequence", describe(r));
  }));

  // a request of another session, numbered as the next one
  s.push_back(probe(
      [](Bench& b) {
        return request_payload(0, static_cast<uint16_t>(b.host.session() ^ 0x5555), b.host.last() + 1, {{true, reg::host_trip, 1}});
      },
      20e-6, [](Bench& b, const Reply& r) {
        bool ok = r.kind == reply_out_of_sequence && r.bridge_session == b.host.session() && r.last == b.host.last();
        b.check(ok, "request of another session answered out of sequence", describe(r));
      }));

  // three copies back to back: the first runs, the others wait behind it
  // and get the cached reply
  s.push_back(probe(
      [](Bench& b) {
        return request_payload(0, b.host.session(), b.host.last() + 1, {{true, address_of_replay, 0x2468}, {false, reg::words_accepted, 0}});
      },
      20e-6, [](Bench& b, const Reply& r) {
        b.check(r.kind == reply_executed && r.entries.size() == 2 && r.entries[0].status == host_ok, "first of three copies executed", describe(r));
      }, 3));
  s.push_back(await([](Bench& b) { return b.host.probe_copies().size() >= 2; }, 1.0, "later copies answered"));
  s.push_back(action([](Bench& b) {
    const Reply& first = b.host.probe_reply();
    bool same = true;
    for (const Reply& copy : b.host.probe_copies()) {
      same = same && copy.kind == reply_cached && copy.entries.size() == first.entries.size();
      for (size_t k = 0; same && k < first.entries.size(); k++)
        same = copy.entries[k].status == first.entries[k].status && copy.entries[k].data == first.entries[k].data;
    }
    b.check(same, "copies sent back to back answered from the cache", describe(b.host.probe_copies().back()));
    b.host.adopt_last(first.last);
    b.settings[address_of_replay] = 0x2468;
  }));

  // a resync while synchronized changes nothing
  s.push_back(probe([](Bench&) { return request_payload(flag_resync, 0, 0x7E570000, {}); }, 20e-6, [](Bench& b, const Reply& r) {
    bool ok = r.kind == reply_out_of_sequence && (r.flags & flag_resync) && r.bridge_session == b.host.session() && r.last == b.host.last();
    b.check(ok, "resync while synchronized answered out of sequence", describe(r));
  }));

  // none of them ran
  s.push_back(request({{false, address, 0}, {false, reg::host_trip, 0}}, [](Bench& b, const Transaction& t) {
    bool ok = t.ok && entry(t, 0).data == 0x2468 && entry(t, 1).data == 0;
    b.check(ok, "replayed and stale requests did not run", format("loop phase %08x, host trip %u", entry(t, 0).data, entry(t, 1).data));
  }));
}

// Malformed requests are rejected with a reply and change nothing
void Bench::malformed() {
  auto& s = script;
  struct Case {
    const char* what;
    std::function<Bytes(Bench&)> build;
  };
  auto next_request = [](std::vector<Operation> operations, uint8_t version) {
    return [operations, version](Bench& b) { return request_payload(0, b.host.session(), b.host.last() + 1, operations, version); };
  };
  std::vector<Operation> too_many(65, Operation{false, reg::ident, 0});
  const Case cases[] = {
      {"version 2", next_request({{false, reg::ident, 0}}, 2)},
      {"65 operations", next_request(too_many, 1)},
      {"a length of 12 bytes",
       [](Bench& b) {
         Bytes p = request_payload(0, b.host.session(), b.host.last() + 1, {});
         p.resize(12, 0);
         return p;
       }},
      {"a header of 4 bytes",
       [](Bench& b) {
         Bytes p = request_payload(0, b.host.session(), b.host.last() + 1, {});
         p.resize(4);
         return p;
       }},
      {"operation code 2",
       [](Bench& b) {
         Bytes p = request_payload(0, b.host.session(), b.host.last() + 1, {{true, reg::host_trip, 1}});
         p[8] = 2;
         return p;
       }},
      {"a resync with an operation",
       [](Bench&) { return request_payload(flag_resync, 0, 0x7E580000, {{false, reg::ident, 0}}); }},
  };
  for (const Case& c : cases) {
    std::string what = c.what;
    s.push_back(probe(c.build, 20e-6, [what](Bench& b, const Reply& r) {
      bool ok = r.kind == reply_rejected && r.entries.empty() && r.bridge_session == b.host.session() && r.last == b.host.last();
      b.check(ok, "request with " + what + " rejected", describe(r));
    }));
  }
  s.push_back(request({{false, reg::host_trip, 0}}, [](Bench& b, const Transaction& t) {
    b.check(t.ok && entry(t, 0).status == host_ok && entry(t, 0).data == 0, "next request runs after the rejected ones",
            describe(t.reply));
  }));
}

// Frames that the bridge must drop without an answer, back to back, then a
// request that runs
void Bench::junk() {
  auto& s = script;
  s.push_back([](Bench& b, ScriptCommand& c) {
    Bytes payload = request_payload(0, b.host.session(), b.host.last() + 1, {{false, reg::ident, 0}});
    Bytes segment = udp(host_ip, bridge_ip, host_port, request_port, payload);
    const Mac other_mac{{0x02, 0x4F, 0x54, 0x46, 0x42, 0x02}};
    const Mac multicast{{0x01, 0x00, 0x5E, 0x00, 0x00, 0x01}};
    const Ip other_ip{{192, 168, 10, 11}};
    const Ip broadcast_ip{{192, 168, 10, 255}};
    auto frame = [&](const Bytes& ip_packet) { return ethernet(bridge_mac, host_mac, 0x0800, ip_packet); };
    IpOptions fragment;
    fragment.flags = 0x2000;
    IpOptions bad_header;
    bad_header.bad_checksum = true;
    IpOptions options;
    options.header_words = 6;
    Bytes vlan{0x81, 0x00, 0x00, 0x05, 0x08, 0x00};
    Bytes tagged = ipv4(host_ip, bridge_ip, 17, segment);
    tagged.insert(tagged.begin(), vlan.begin() + 2, vlan.end());
    Bytes runt(bridge_mac.begin(), bridge_mac.end());
    runt.insert(runt.end(), host_mac.begin(), host_mac.end());
    runt.resize(40, 0x11);
    uint32_t fcs = crc32(runt.data(), runt.size());
    for (int i = 0; i < 4; i++) runt.push_back(static_cast<uint8_t>(fcs >> (8 * i)));

    std::vector<std::pair<const char*, Bytes>> frames = {
        {"bad FCS", ethernet(bridge_mac, host_mac, 0x0800, ipv4(host_ip, bridge_ip, 17, segment), true)},
        {"another MAC", ethernet(other_mac, host_mac, 0x0800, ipv4(host_ip, bridge_ip, 17, segment))},
        {"multicast MAC", ethernet(multicast, host_mac, 0x0800, ipv4(host_ip, bridge_ip, 17, segment))},
        {"another address", frame(ipv4(host_ip, other_ip, 17, udp(host_ip, other_ip, host_port, request_port, payload)))},
        {"broadcast address", frame(ipv4(host_ip, broadcast_ip, 17, udp(host_ip, broadcast_ip, host_port, request_port, payload)))},
        {"another port", frame(ipv4(host_ip, bridge_ip, 17, udp(host_ip, bridge_ip, host_port, request_port + 1, payload)))},
        {"bad UDP checksum", frame(ipv4(host_ip, bridge_ip, 17, udp(host_ip, bridge_ip, host_port, request_port, payload, true, true)))},
        {"bad IPv4 checksum", frame(ipv4(host_ip, bridge_ip, 17, segment, bad_header))},
        {"fragment", frame(ipv4(host_ip, bridge_ip, 17, segment, fragment))},
        {"IPv4 options", frame(ipv4(host_ip, bridge_ip, 17, segment, options))},
        {"VLAN tag", ethernet(bridge_mac, host_mac, 0x8100, tagged)},
        {"IPv6", ethernet(bridge_mac, host_mac, 0x86DD, segment)},
        {"empty UDP payload", frame(ipv4(host_ip, bridge_ip, 17, udp(host_ip, bridge_ip, host_port, request_port, {})))},
        {"ICMP timestamp", frame(ipv4(host_ip, bridge_ip, 1, icmp_echo(13, 1, 2, Bytes(12, 0))))},
        {"bad ICMP checksum", frame(ipv4(host_ip, bridge_ip, 1, icmp_echo(8, 1, 2, Bytes(8, 0x33), true)))},
        {"ARP for another address", ethernet(bridge_mac, host_mac, 0x0806, arp(1, host_mac, host_ip, Mac{}, other_ip))},
        {"ARP reply", ethernet(bridge_mac, host_mac, 0x0806, arp(2, host_mac, host_ip, bridge_mac, bridge_ip))},
        {"runt", runt},
        {"1522-byte frame", frame(ipv4(host_ip, bridge_ip, 1, icmp_echo(8, 1, 3, Bytes(1476, 0x44))))},
        {"RX_ER", frame(ipv4(host_ip, bridge_ip, 17, segment))},
    };
    for (const auto& f : frames) b.host.send_frame(f.second, std::string(f.first) == "RX_ER" ? 30 : -1, f.first);
    Bytes broken{0x55, 0x55, 0x55, 0x12, 0x55, 0x55, 0x55, 0xD5};
    Bytes request = request_frame(payload);
    broken.insert(broken.end(), request.begin(), request.end());
    b.host.send_wire(broken, "broken preamble");
    b.note(format("host: %zu frames sent back to back that the bridge must drop", frames.size() + 1));
    c.code = command_wait;
    c.argument = 200;
    return true;
  });
  s.push_back(await([](Bench& b) { return b.host.line_idle(); }, 1.0, "junk frames sent"));
  s.push_back(wait_for(20e-6));
  s.push_back(request({{false, reg::ident, 0}}, [](Bench& b, const Transaction& t) {
    b.check(t.ok && entry(t, 0).data == ident_value && t.retransmissions == 0, "request after the dropped frames runs",
            format("%s, %d retransmissions", describe(t.reply).c_str(), t.retransmissions));
  }));
}

// Read data against the bench's own account of every register it can predict
void Bench::check_reads(const Transaction& t) {
  if (!t.ok) return;

  // the takes of the register port since the request was sent, one per access when nothing was sent twice
  std::vector<double> takes;
  for (int64_t x : register_takes)
    if (x * ps > t.submitted && x * ps <= t.answered) takes.push_back(x * ps);
  bool timed = takes.size() == t.operations.size();
  for (size_t k = 0; k < t.operations.size(); k++) {
    const Operation& op = t.operations[k];
    const Entry& e = t.reply.entries[k];
    access_time_ = timed ? takes[k] : -1.0;
    model_check_ = true;
    for (size_t j = k + 1; j < t.operations.size(); j++)
      if (t.operations[j].write && t.operations[j].address == op.address) model_check_ = false;
    if (e.status != host_ok) {
      if (e.data != 0 && read_mismatches++ < 8) fail_now(format("failed access %04x reads zero", op.address), format("%08x", e.data));
      continue;
    }
    if (op.write) {
      if (e.data != 0 && read_mismatches++ < 8) fail_now(format("write %04x answers zero data", op.address), format("%08x", e.data));
      uint32_t a = op.address;
      auto sign18 = [](uint32_t v) { return (v & 0x20000) ? (v | 0xFFFC0000u) : (v & 0x3FFFF); };
      if (a == reg::harmonic || a == reg::harmonic_next) settings[a] = op.data & 0x7F;
      else if (a == reg::external_delay || a == reg::tag_offset) settings[a] = op.data & 0xFFFF;
      else if (a >= reg::channel_base && a < reg::channel_base + 128 && (a & 15) < 3) settings[a] = sign18(op.data);
      else if (a >= reg::channel_base && a < reg::channel_base + 128 && ((a & 15) == 3 || (a & 15) == 4)) settings[a] = op.data;
      else if (a == reg::host_trip) guard_settings[a] = op.data & 1;
      else if (a == reg::reset_control) guard_settings[a] = op.data & 7;
      else if (a == reg::capture_channel) capture_channel_setting = op.data & 7;
      continue;
    }
    if (op.address >= reg::capture_window) continue;
    std::string why;
    uint32_t value = plant() == "host_data" ? e.data ^ 1u : e.data;
    reads_checked++;
    if (!read_expected(op, value, t, why) && read_mismatches++ < 8)
      fail_now(format("register read %04x", op.address), format("%08x, %s", value, why.c_str()));
  }
}

bool Bench::read_expected(const Operation& op, uint32_t value, const Transaction& t, std::string& why) {
  uint32_t a = op.address;
  double from = t.submitted - 3e-6, to = t.answered;
  auto equal = [&](uint32_t expected, const char* what) {
    why = format("expected %08x (%s)", expected, what);
    return value == expected;
  };
  auto level = [&](bool bit, bool now, double changed, const char* what) {
    why = format("%s is %d", what, now ? 1 : 0);
    return bit == now || changed >= from;
  };

  if (a == reg::ident) return equal(ident_value, "identity");
  if (a == reg::trip_clear) return equal(0, "write-only");
  bool known = false;
  bool harmonic_ok = harmonic_read(op, value, from, to, why, known);
  if (known) return harmonic_ok;
  if (settings.count(a) || (a >= reg::harmonic && a <= reg::harmonic_next) ||
      (a >= reg::channel_base && a < reg::channel_base + 128 && (a & 15) < 5)) {
    if (dsp_reset_seen >= from) return true;
    uint32_t expected = settings.count(a) ? settings[a] : 0;
    // the model runs on the settings at the register file's outputs
    const otfb::OtfbModelInputs& m = previous_.inputs;
    // HARMONIC and HARMONIC_NEXT are held in the timing engine, the loop phase bank in force is the bundle's
    const otfb::OtfbModelOutputs* engine = model_history_.empty() ? nullptr : &model_history_.back().second;
    uint32_t model = a == reg::external_delay ? m.external_delay : a == reg::tag_offset ? m.tag_offset : 0;
    if (a == reg::harmonic) model = engine ? engine->harmonic : 0;
    if (a == reg::harmonic_next) model = engine ? engine->harmonic_next : 0;
    if (a >= reg::channel_base) {
      int c = static_cast<int>((a - reg::channel_base) / 16);
      int field = static_cast<int>(a & 15);
      int bank = engine && engine->bank ? 1 : 0;
      model = field == 0 ? m.direct_gain[c] : field == 1 ? m.comb_feedback[c] : field == 2 ? m.comb_gain[c]
            : field == 3 ? m.loop_phase[c][bank] : m.loop_phase[c][1 - bank];
    }
    why = format("written %08x, model input %08x", expected, model);
    return value == expected && (!model_check_ || value == model);
  }
  if (a == reg::host_trip || a == reg::reset_control) return equal(guard_settings[a], "written");
  if (a == reg::capture_channel) return equal(capture_channel_setting, "written");
  if (a == reg::words_accepted) {
    // words that the timing engine took since the dsp domain left reset
    auto count = [&](double until) {
      return static_cast<uint32_t>(std::upper_bound(accepted_times_.begin(), accepted_times_.end(), until) - accepted_times_.begin());
    };
    uint32_t low = count(from) & 0xFFFF, high = count(to) & 0xFFFF;
    why = format("words delivered since the dsp reset %u to %u", low, high);
    return static_cast<uint16_t>(value - low) <= static_cast<uint16_t>(high - low);
  }
  if (a >= reg::crc_errors && a <= reg::range_errors) {
    // counts of the link rules over the words that ended before the request, and before the reply
    auto count = [&](double until) {
      uint32_t n = 0;
      for (const Verdict& v : verdicts_) {
        if (v.end > until) break;
        bool counts = a == reg::crc_errors ? v.verdict == LinkRules::crc_error
                    : a == reg::sequence_errors ? v.verdict == LinkRules::sequence_error
                    : a == reg::range_errors ? v.verdict == LinkRules::range_error : v.gap;
        n += counts ? 1 : 0;
      }
      return n & 0xFFFF;
    };
    uint32_t low = count(from), high = count(to);
    why = format("link rules count %u to %u", low, high);
    return static_cast<uint16_t>(value - low) <= static_cast<uint16_t>(high - low);
  }
  if (a == reg::link_dropped) {
    // A burst since the link reset fills the crossing, which only expect_link_dropped follows.
    for (const LinkFault& f : link.faults)
      if (f.kind == LinkFault::burst && f.time > link_released_ && f.time < to) {
        why = "a link burst since the link reset, checked by expect_link_dropped";
        return true;
      }

    // Words with a good CRC that started after the link reset and ended in a dsp reset.
    // Words well clear of the reset edges must be counted, words near them may be.
    const double margin = 100e-9;
    auto count = [&](double until, double inside) {
      uint32_t n = 0;
      for (const Verdict& v : verdicts_) {
        if (v.end > until) break;
        if (v.verdict == LinkRules::crc_error || v.end - 64 * 10e-9 < link_released_ + inside) continue;
        for (const auto& interval : dsp_resets_)
          if (v.end > interval.first + inside && v.end < interval.second - inside) {
            n++;
            break;
          }
      }
      return n;
    };
    uint32_t low = std::min(count(from, margin), 0xFFFFu), high = std::min(count(to, -margin), 0xFFFFu);
    if (plant() == "link_dropped") value++;
    why = format("words ending in a dsp reset %u to %u", low, high);
    return value >= low && value <= high;
  }
  if (a == reg::frequency) {
    why = "no accepted word carried it";
    for (auto it = delivered_.rbegin(); it != delivered_.rend(); ++it) {
      if (it->time <= to && it->frequency == value) return true;
      if (it->time < from) break;
    }
    return false;
  }
  if (a == reg::tag_status) return level(value & 1, tag_fault_, tag_fault_change, "tag fault");
  if (a == reg::guard_status) return level((value >> 1) & 1, rf_off, rf_off_change, "rf_off") &&
                                     level(value & 1, trip_level, trip_change, "trip");
  if (a == reg::trip_count) {
    bool ok = last_trip_count < 0 || guard_reset_seen >= from || static_cast<uint16_t>(value - last_trip_count) < 0x100;
    why = format("previous read %lld", (long long)last_trip_count);
    last_trip_count = value & 0xFFFF;
    return ok;
  }
  if (a == reg::capture_status) {
    why = format("trip %d since %.3f us", trip_level ? 1 : 0, trip_change * 1e6);
    return trip_change >= from - 2e-6 || value == (trip_level ? 1u : 0u);
  }
  reads_checked--;
  return true;
}

void Bench::set_parameters(const otfb::OtfbModelParameters& p) {
  parameters_ = p;
  model_ = std::make_unique<otfb::OtfbModel>(parameters_);
  // the flag's lead depends on the carrier delay and the engine's latency
  if (machine_switches.empty()) build_switches();
  note(format("timing engine parameters from otfb_top: FIXED_DELAY %04x, CARRIER_DELAY %04x, GROUP_DELAY %06x, "
              "RETURN_LEAD %d, FANOUT_STAGES %d",
              p.fixed_delay, p.carrier_delay, p.group_delay, p.return_lead, p.fanout_stages));
}

// A link reset loses the words in flight and restarts the sequence rules
void Bench::link_reset() {
  link_resync_ = true;
  link.rules.reset();
  verdicts_.clear();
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

void Bench::register_accepted(int64_t now) {
  register_accesses++;
  register_takes.push_back(now);
  if (register_takes.size() > 4096) register_takes.pop_front();
}

void Bench::clock_event(int64_t now, int signal, bool level) {
  if (signal < 0 || signal > 2) return;
  auto& events = clock_events[signal];
  if (!events.empty() && events.back().level == level) return;
  events.push_back({now, level});
}

void Bench::link_frame(int64_t now, bool good, uint16_t sequence) {
  link_frames.push_back({now * ps, good, sequence});
  if (link_frames.size() > 4096) link_frames.pop_front();
}

void Bench::guard_edge(int64_t now) {
  if (guard_first_edge < 0) guard_first_edge = now;
  guard_last_edge = now;
  guard_edges++;
}

bool Bench::in_burst(double t) const {
  for (const LinkFault& f : link.faults)
    if (f.kind == LinkFault::burst && t >= f.time && t < f.time + f.length + 5e-6) return true;
  return false;
}

void Bench::reset_change(int64_t now, int domain, bool level) {
  now_s = now * ps;
  if (domain == domain_guard && now > 0) note(format("guard domain %s reset", level ? "enters" : "leaves"));
  if (domain == domain_link) link_released_ = level ? 1e9 : now_s;
  if (domain == domain_guard && now > 0) (level ? guard_reset_time : guard_release_time) = now;
  if (level) {
    if (domain == domain_eth_tx) capture_channel_setting = 0;
    if (domain == domain_guard) {
      guard_reset_seen = now_s;
      guard_settings.clear();
      last_trip_count = -1;
    }
    return;
  }
  if (now == 0) return;
  released_once[domain] = true;
  host.reset_released(domain);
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
  response_summary();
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
  harmonic_checks();
  if (outside.active()) plant_finish();
  host.finish();
  if (gateway.configured()) gateway.finish();
  check(read_mismatches == 0 && reads_checked > 0, "register reads equal the bench's values",
        format("%llu reads checked, %llu mismatches", (unsigned long long)reads_checked, (unsigned long long)read_mismatches));
  if (!script.empty()) fail_now("scenario script", format("%zu steps left at the end", script.size()));

  // A negative scenario passes when each named check has failed.
  if (!scenario.expect_fail.empty()) {
    int seen = 0, missing = 0;
    for (const std::string& name : scenario.expect_fail) {
      bool found = false;
      for (const std::string& f : failed_names) found = found || f.find(name) != std::string::npos;
      std::printf("negative: check '%s' %s\n", name.c_str(), found ? "failed as it must" : "did not fail");
      (found ? seen : missing)++;
    }
    std::printf("negative: %d checks failed in all, %d of them expected\n", failed, seen);
    passed = seen;
    failed = missing;
  }

  std::printf("scenario %s: %d passed, %d failed\n", scenario.name.c_str(), passed, failed);
  std::fflush(stdout);
  return failed == 0 && passed > 0 ? 0 : 1;
}

// ---------------------------------------------------------- switch snapshot

// Read the snapshot store of one channel through the capture page: the
// record, then all 1024 words from the newest back. 'snapshot C switch D' and
// 'snapshot C trigger D' compare them with the model, 'snapshot C same' with
// the readback before.
void Bench::snapshot(const TimedAction& a) {
  auto& s = script;
  int channel = static_cast<int>(number_argument(a, 0));
  std::string kind = a.arguments.size() > 1 ? a.arguments[1] : "switch";
  int turns = static_cast<int>(argument(a, 2, 0.0));
  if (kind != "switch" && kind != "trigger" && kind != "same") throw std::runtime_error("snapshot: switch, trigger or same");

  std::vector<Operation> header;
  for (uint16_t k = 0; k < 10; k++) header.push_back({false, static_cast<uint16_t>(0xC000 + k), 0});
  header.push_back({true, reg::capture_channel, static_cast<uint32_t>(channel)});
  header.push_back({false, reg::capture_channel, 0});
  header.push_back({true, 0xC000, 1});
  header.push_back({false, 0xC00A, 0});
  s.push_back(request(header, [channel](Bench& b, const Transaction& t) {
    bool ok = t.ok;
    for (int k = 0; k < 12; k++) ok = ok && entry(t, k).status == host_ok;
    ok = ok && entry(t, 12).status == host_bad_address && entry(t, 13).status == host_bad_address;
    ok = ok && entry(t, 11).data == static_cast<uint32_t>(channel);
    b.snapshot_before = b.snapshot_now;
    b.snapshot_now = Bench::SnapshotReadback{};
    b.snapshot_now.channel = channel;
    for (int k = 0; k < 10; k++) b.snapshot_now.record[k] = entry(t, k).data;
    if (plant() == "snapshot_record") b.snapshot_now.record[5] ^= 1;
    const auto& r = b.snapshot_now.record;
    b.check(ok && r[0] == 1, format("snapshot record of channel %d read while frozen", channel),
            format("status %u, pointer %u, first index %u, labelled %u, first turn %u, event %08x, harmonics %04x, "
                   "frequency %08x, error %08x, trim %08x", r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9]));
  }));
  for (int first = 0; first < 1024; first += 32) {
    s.push_back([first](Bench& b, ScriptCommand&) {
      std::vector<Operation> reads;
      for (int k = first; k < first + 32; k++) {
        uint32_t address = (b.snapshot_now.record[1] + 2048 - 1 - static_cast<uint32_t>(k)) % 1024;
        reads.push_back({false, static_cast<uint16_t>(0xC800 + 2 * address), 0});
        reads.push_back({false, static_cast<uint16_t>(0xC800 + 2 * address + 1), 0});
      }
      b.script.push_front(request(reads, [](Bench& bb, const Transaction& t) {
        for (size_t k = 0; k + 1 < t.operations.size(); k += 2) {
          Entry i = entry(t, k), q = entry(t, k + 1);
          if (i.status != host_ok || q.status != host_ok) bb.snapshot_now.errors++;
          bb.snapshot_now.words.push_back({static_cast<int32_t>(i.data), static_cast<int32_t>(q.data)});
        }
      }));
      return false;
    });
  }
  s.push_back(action([kind, turns](Bench& b) { b.snapshot_compare(kind, turns); }));
}

void Bench::snapshot_compare(const std::string& kind, int turns) {
  SnapshotReadback& now = snapshot_now;
  const int channel = now.channel;
  if (plant() == "snapshot_word" && now.words.size() > 700) now.words[700].second ^= 1;

  if (kind == "same") {
    if (plant() == "snapshot_kept" && now.words.size() > 700) now.words[700].first ^= 1;
    bool same = snapshot_before.channel == channel && now.record == snapshot_before.record &&
                now.words == snapshot_before.words && now.errors == 0 && now.words.size() == 1024;
    check(same, format("snapshot unchanged since its last readback, channel %d", channel),
          format("%zu words, %d errors, record %s", now.words.size(), now.errors,
                 now.record == snapshot_before.record ? "equal" : "changed"));
    return;
  }

  // the newest stored word is the model's comb input at m
  const auto& history = grid_words[channel];
  const auto& words = now.words;
  long match = -1;
  for (long m = static_cast<long>(history.size()) - 2; m >= 1023 && match < 0; m--) {
    size_t k = 0;
    while (k < words.size() && history[m - k].i == words[k].first && history[m - k].q == words[k].second) k++;
    if (k == words.size()) match = m;
  }
  bool found = match >= 0 && now.errors == 0 && words.size() == 1024;
  check(found, format("snapshot words equal the model's comb input, channel %d", channel),
        found ? "all 1024 words found in the model's history" : format("%zu words read, %d errors, no run of the model's history matches",
                                                                     words.size(), now.errors));
  if (!found) return;

  // record fields as the capture page gives them
  const auto& r = now.record;
  uint32_t event_turn = r[5] & 0xFFFF, record_turns = (r[5] >> 16) & 0x1F, trigger = (r[5] >> 24) & 3;
  bool lock_good = (r[5] >> 28) & 1;
  uint32_t before = r[6] & 0x7F, after = (r[6] >> 8) & 0x7F;
  int32_t error = static_cast<int32_t>(r[8]), trim = static_cast<int32_t>(r[9]);

  // The store stops at the stop word, sample 0 of turn E + D, which it does not write.
  const GridWord& newest = history[match];
  const GridWord& stop = history[match + 1];
  const GridWord& oldest = history[match - 1023];
  bool stops = stop.index % 64 == 0 && stop.turn == ((event_turn + record_turns) & 0xFFFF) &&
               record_turns == static_cast<uint32_t>(turns);
  check(stops, format("snapshot stops at turn E + D, channel %d", channel),
        format("newest word index %u turn %u, next word index %u turn %u, E %u, D %u (the scenario's %d)", newest.index, newest.turn,
               stop.index, stop.turn, event_turn, record_turns, turns));

  int jumps = 0;
  long start = match;
  while (start > match - 64 && history[start].index % 64 != 0) start--;
  for (long k = match - 1022; k <= match; k++)
    if (history[k].index != ((history[k - 1].index + 1) & 511)) jumps++;
  bool labels = r[2] == ((newest.index + 1) & 511) && r[3] == 1024 && jumps == 0 && r[4] == oldest.turn &&
                r[4] == ((history[start].turn + 0x10000 - 15 - (r[2] % 64 ? 1 : 0)) & 0xFFFF);
  check(labels, format("snapshot first_index, labelled and first_turn, channel %d", channel),
        format("first_index %u against %u, labelled %u, %d label jumps, first_turn %u against the oldest word's %u", r[2],
               (newest.index + 1) & 511, r[3], jumps, r[4], oldest.turn));

  // the event word and the model's switch state on its clock
  long event = -1;
  for (long k = match + 1; k >= match - 1023 && event < 0; k--)
    if (history[k].index % 64 == 0 && history[k].turn == event_turn) event = k;
  const SnapshotTap* tap = nullptr;
  if (event >= 0)
    for (auto it = snapshot_taps.rbegin(); it != snapshot_taps.rend() && !tap; ++it)
      if (it->cycle == history[event].cycle) tap = &*it;
  bool is_switch = kind == "switch";
  otfb::OtfbSwitchRecord expected{};
  if (tap) expected = is_switch ? tap->latched : tap->live;
  if (is_switch && event >= 0) expected.harmonic_after = history[event].harmonic;
  bool event_ok = tap && trigger == (is_switch ? 1u : 2u) && (!is_switch || event_turn == stop.switch_turn);
  check(event_ok, format("snapshot event turn and trigger, channel %d", channel),
        format("trigger %u, E %u, the model's last switch turn %u at the stop word, event word %s", trigger, event_turn,
               stop.switch_turn, event >= 0 ? format("at clock %llu", (unsigned long long)history[event].cycle).c_str() : "not found"));
  bool state = tap && before == expected.harmonic_before && after == expected.harmonic_after &&
               (r[7] & 0x3FFFFFFF) == expected.frequency && error == expected.lock_error && lock_good == expected.lock_good &&
               trim == expected.trim && (!is_switch || before != after);
  check(state, format("snapshot switch state equals the model's %s record, channel %d", is_switch ? "switch" : "live", channel),
        format("h %u>%u, frequency %08x, e %08x %s, trim %08x against h %u>%u, %08x, %08x %s, %08x", before, after, r[7], r[8],
               lock_good ? "good" : "bad", r[9], expected.harmonic_before, expected.harmonic_after, expected.frequency,
               static_cast<uint32_t>(expected.lock_error), expected.lock_good ? "good" : "bad", static_cast<uint32_t>(expected.trim)));
}

}  // namespace otfb_tb
