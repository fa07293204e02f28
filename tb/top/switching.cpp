// Harmonic switches at the top level

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "bench.h"

namespace otfb_tb {

namespace {

constexpr double clock_period = 12.5e-9;

// Lead window of the switch flag in clocks (harmonic change, Lead window):
// lambda_min = L_r + LATENCY + M + T_x - d_p - d_P, which with d_p = T_ext is
// L_r + LATENCY + M + T_xfix - d_P. L_r runs from 47.5 to 60.0 ns after the
// end of a word at the link pins to the dsp clock that reads it.
constexpr double word_effect_min = 47.5e-9 / 12.5e-9;
constexpr double word_effect_max = 60.0e-9 / 12.5e-9;
constexpr double switch_margin = 97.0;  // M
constexpr double adc_to_phase = probe_to_phase;  // d_P

// Leads at the window's ends stay this far inside it, and the negative
// cases lie this far outside. The margin covers the tag lock's error, up to
// half a grid sample while the lock settles, which moves the board's
// instant and the window with it.
constexpr double lead_margin = 6.0;
constexpr double lead_outside = 24.0;

// The board's switch instant against the machine's at the mixer, less the
// tag lock's error at the switch turn: the tag's sampling phase against its
// average and TAG_OFFSET's rounding to the nearest clock take half a clock
// each. The limit was set with a third half clock for a launch wait of d_P,
// which the top level does not have, because adc_valid always falls in a
// launch clock.
constexpr double coincidence_limit = 1.5;

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
  char text[600];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

std::string plant() {
  const char* value = std::getenv("OTFB_TB_PLANT");
  return value ? value : "";
}

double degrees(double turns) { return turns * 360.0; }

// latency from the engine's core to the bundle at the ports
int latency_of(const otfb::OtfbModelParameters& p) { return 8 + p.fanout_stages; }

}  // namespace

// ---------------------------------------------------------------- schedule

void Bench::build_switches() {
  int harmonic = scenario.harmonic;
  for (const TimedAction& a : scenario.actions) {
    if (a.kind != "switch") continue;
    if (a.arguments.empty()) throw std::runtime_error("switch needs a harmonic");
    MachineSwitch sw;
    sw.requested = a.time;
    sw.from = harmonic;
    sw.to = std::stoi(a.arguments[0]);
    harmonic = sw.to;

    // the turn that the first tag edge after the time starts
    double turns = revolution.turns(a.time) - scenario.tag_phase;
    sw.turn = static_cast<int64_t>(std::ceil(turns));
    sw.tag_edge = revolution.time_at_turns(sw.turn + scenario.tag_phase);
    sw.revolution = revolution.time_at_turns(sw.turn + scenario.tag_phase) - revolution.time_at_turns(sw.turn - 1 + scenario.tag_phase);
    // the probe path's own delay moves the switch at the ADC pins
    double machine_time = sw.tag_edge + scenario.external_delay;
    sw.probe_time = machine_time + scenario.probe_delay;

    // lead of the first flagged word
    double carrier_fixed = parameters_.carrier_delay / 256.0;
    double low = word_effect_max + latency_of(parameters_) + switch_margin + carrier_fixed - adc_to_phase;
    double high = word_effect_min + latency_of(parameters_) + switch_margin + carrier_fixed - adc_to_phase + sw.revolution / clock_period;
    int dropped = 0;
    sw.lead_name = "low";
    double lead = low + lead_margin;
    for (size_t i = 1; i < a.arguments.size(); i++) {
      const std::string& word = a.arguments[i];
      std::string value = i + 1 < a.arguments.size() ? a.arguments[i + 1] : "";
      if (word == "lead") {
        sw.lead_name = value;
        if (value == "low") lead = low + lead_margin;
        else if (value == "high") lead = high - lead_margin;
        else if (value == "below") lead = low - lead_outside;
        else if (value == "above") lead = high + lead_outside;
        else lead = std::stod(value) * 1e-6 / clock_period;
        i++;
      } else if (word == "drop") {
        dropped = std::stoi(value);
        i++;
      } else if (word == "test") {
        sw.test = true;
      } else if (word == "expect") {
        if (value != "none" && value != "turn") throw std::runtime_error("switch: expect turn or none");
        sw.expect = value == "turn";
        i++;
      } else {
        throw std::runtime_error("switch: unknown option " + word);
      }
    }
    sw.lead = lead * clock_period;

    // The flag runs until the first word after the probe's switch has gone out.
    FlagPeriod flag;
    flag.first_end = sw.tag_edge - sw.lead;
    flag.last_start = sw.probe_time + 1.2e-6;
    flag.dropped = dropped;
    if (!link.flags.empty() && flag.first_end < link.flags.back().last_start + 2e-6)
      throw std::runtime_error("switch: flag periods overlap");
    sw.flag = link.flags.size();
    link.flags.push_back(flag);
    for (Probe& p : probes) p.add_switch(machine_time, sw.to);
    machine_switches.push_back(sw);
  }
}

int Bench::harmonic_at(double t) const {
  int h = scenario.harmonic;
  for (const MachineSwitch& sw : machine_switches)
    if (t >= sw.probe_time) h = sw.to;
  return h;
}

// ---------------------------------------------------------------- per clock

void Bench::observe_switches(const Observation& o) {
  double edge = now_s - 0.5 * clock_period;

  // Each relabel of the grid can count one sample on one side only, so the
  // offset of TURN_COUNT to the bench's count is learned again after it.
  if (o.running && o.locked && !bundle_locked_) {
    relabels_++;
    turn_epoch_++;
    turn_offset_ = INT64_MIN;
  }
  bundle_locked_ = o.running && o.locked;

  // turn count of the bench and the switch turn
  if (o.running && o.grid_fire && o.grid_index % 64 == 2) window_closes_.push_back(now_s);
  if (o.running && o.grid_fire && o.grid_index % 64 == 0) {
    turn_count_ = (turn_count_ + 1) & 0xFFFF;
    turn_counts_.push_back({now_s, turn_count_});
    if (switch_turn_pending_) {
      switch_turn_ = turn_count_;
      switch_turn_valid_ = true;
      switch_turn_pending_ = false;
    }
  }

  // A bank flip marks a switch of the board. Its loop phase registers swap
  // and HARMONIC takes the armed value.
  if (o.running && o.bank != bank_) {
    bank_ = o.bank;
    board_switches.push_back({edge, false});
    note(format("board switches harmonic: bank %d in the bundle", bank_ ? 1 : 0));
    if (settings.count(reg::harmonic_next)) settings[reg::harmonic] = settings[reg::harmonic_next];
    for (int c = 0; c < 8; c++) {
      uint32_t in_force = reg::channel_base + 16 * c + 3, next = in_force + 1;
      std::swap(settings[in_force], settings[next]);
    }
    switch_turn_pending_ = true;
  }

  // bundle around every machine switch
  BundleClock clock;
  clock.time = edge;
  clock.phase = o.phase;
  clock.grid_fire = o.grid_fire;
  clock.grid_frac = o.grid_frac;
  clock.grid_index = o.grid_index;
  clock.restart = o.restart;
  clock.out_strobe = o.out_strobe;
  clock.out_zero = o.out_zero;
  clock.bank = o.bank;
  clock.increment = o.increment;
  for (MachineSwitch& sw : machine_switches) {
    if (edge < sw.probe_time - 2.5 * sw.revolution - 2e-6 || edge > sw.probe_time + 2.0 * sw.revolution + 2e-6) continue;
    // a reset restarts the record
    if (!o.running) sw.bundle.clear();
    else sw.bundle.push_back(clock);
  }
}

void Bench::record_track(int channel, double t, double value) {
  if (channel != scenario.carrier_track) return;
  for (MachineSwitch& sw : machine_switches) {
    if (t < sw.tag_edge - 8e-6 || t > sw.probe_time + 10e-6) continue;
    sw.track.times.push_back(t);
    sw.track.values.push_back(value);
  }
}

double Bench::expected_loop_phase(int channel) const {
  auto it = settings.find(reg::channel_base + 16 * channel + 3);
  uint32_t value = it == settings.end() ? 0 : it->second;
  return static_cast<double>(value) / 4294967296.0 * 2.0 * M_PI;
}

uint32_t Bench::bench_turn_count(double until) const {
  uint32_t count = 0;
  for (const auto& entry : turn_counts_) {
    if (entry.first > until) break;
    count = entry.second;
  }
  return count;
}

// ---------------------------------------------------------------- analysis

void Bench::analyse_switch(MachineSwitch& sw) {
  sw.analysed = true;
  double carrier_delay = (previous_.inputs.external_delay + parameters_.carrier_delay) / 256.0;
  std::string name = format("switch %d to %d", sw.from, sw.to);
  double expected = sw.probe_time + adc_to_phase * clock_period;
  const FlagPeriod& flag = link.flags[sw.flag];
  note(format("%s: machine turn %lld at %.4f us (tag pin), probe at %.4f us, first flagged word ended %.4f us ahead of the "
              "tag edge (%s lead, %.1f clocks), %zu flagged words, %d lost",
              name.c_str(), (long long)sw.turn, sw.tag_edge * 1e6, sw.probe_time * 1e6,
              flag.ends.empty() ? -1.0 : (sw.tag_edge - flag.ends.front()) * 1e6, sw.lead_name.c_str(), sw.lead / clock_period,
              flag.ends.size(), flag.sent_with_error));
  for (double read : flag_reads)
    if (flag.ends.size() > static_cast<size_t>(flag.dropped) && read > flag.ends[flag.dropped] && read < flag.ends[flag.dropped] + 2e-6)
      note(format("%s: the timing engine took the first flagged word %.1f ns (%.2f clocks) after its end at the link pins",
                  name.c_str(), (read - flag.ends[flag.dropped]) * 1e9, (read - flag.ends[flag.dropped]) / clock_period));
  if (!flag.placed || flag.ends.empty()) {
    fail_now(format("switch flag sent, %s", name.c_str()), flag.missed ? "the link schedule had passed the first word's slot" : "no flagged word");
    return;
  }

  // a switch that must not happen
  if (!sw.expect) {
    int flips = 0;
    for (const BoardSwitch& b : board_switches)
      if (b.time > sw.tag_edge - 3.0 * sw.revolution && b.time < sw.probe_time + 3.0 * sw.revolution) flips++;
    int restarts = 0;
    for (const BundleClock& c : sw.bundle) restarts += c.grid_fire && c.restart;
    check(flips == 0 && restarts == 0, format("no switch of the board, %s", name.c_str()),
          format("%d bank flips and %d restart fires within three turns of the machine's switch", flips, restarts));
    return;
  }

  if (sw.bundle.size() < 100) {
    fail_now(format("switch on the machine's turn, %s", name.c_str()), format("%zu bundle clocks recorded", sw.bundle.size()));
    return;
  }
  SwitchPhases r = switch_phases(sw.bundle, carrier_delay, sw.from, sw.to, sw.words);
  if (plant() == "switch_late") {
    r.from_steps += sw.revolution / clock_period;
    note("note: planted fault 'switch_late' moves the board's switch one turn later");
  }

  // The tag lock puts sample 0 at E + 2 + TAG_OFFSET + LATENCY, E the clock
  // that samples the tag, once it has settled. Its error at the switch turn
  // moves the board's instant with it.
  double lock_error = 0.0;
  bool lock_known = false;
  // TAG_OFFSET in force at the switch, which a later write may have changed
  uint32_t tag_offset = previous_.inputs.tag_offset;
  for (const Change& x : offset_changes)
    if (x.time <= sw.tag_edge) tag_offset = x.value;
  if (r.switched && r.problem.empty()) {
    double sample0 = sw.bundle.front().time + (r.actual + 63.0) * clock_period;
    double delay = (2.0 + tag_offset + latency_of(parameters_)) * clock_period;
    double best = 1.0;
    for (double e : tag_samples_)
      if (std::fabs(sample0 - (e + delay)) < std::fabs(best)) best = sample0 - (e + delay);
    lock_known = std::fabs(best) < 0.5 * sw.revolution;
    lock_error = best / clock_period;
  }

  // the board's instant from its straddling step, against the machine's turn at the mixer
  double board = sw.bundle.front().time + r.from_steps * clock_period;
  double offset = (board - expected) / clock_period;
  long turns = std::lround((board - expected) / sw.revolution);
  // A test switch comes before the procedure has set TAG_OFFSET, so its
  // instant may miss by the probe path's own delay and by the offset's
  // departure from the rule as well.
  double rule = tag_offset_by_rule(previous_.inputs.external_delay / 256.0, latency_of(parameters_));
  double allowance = sw.test ? std::fabs(scenario.probe_delay) / clock_period + std::fabs(tag_offset - rule) : 0.0;

  // With the tag out of its window for two turns or more, the grid keeps its
  // labels and drifts, so the board switches on the turn that the lead
  // window gives once the lock error is added to the flag's lead, which may
  // be a turn early or late.
  bool lock_lost = false;
  for (const Change& x : tag_fault_changes)
    if (x.time <= sw.tag_edge) lock_lost = x.value != 0 && x.time < sw.tag_edge - 2.0 * sw.revolution;
  long expected_turns = 0;
  std::string turn_rule = "the machine's turn";
  if (lock_lost) {
    double low = word_effect_max + latency_of(parameters_) + switch_margin + parameters_.carrier_delay / 256.0 - adc_to_phase;
    double shifted = (sw.lead / clock_period + lock_error - low) / (sw.revolution / clock_period);
    expected_turns = -static_cast<long>(std::floor(shifted));
    if (plant() == "lock_lost") expected_turns++;
    turn_rule = format("the turn of the board's grid with the lock lost (lead %+.1f clocks into the window shifted by the lock "
                       "error, %ld turns from the machine's)",
                       (shifted - std::floor(shifted)) * sw.revolution / clock_period, expected_turns);
  }
  double from_rule = offset - lock_error - expected_turns * sw.revolution / clock_period;
  bool on_turn = r.switched && lock_known && turns == expected_turns && std::fabs(from_rule) <= coincidence_limit + allowance;
  check(on_turn, format(lock_lost ? "switch on the turn of the board's grid, %s" : "switch on the machine's turn, %s", name.c_str()),
        !r.switched ? std::string("no launch step changed near the machine's switch")
                    : format("board at %.4f us, machine's turn at the mixer %.4f us: %+.3f clocks (%ld turns), tag lock error "
                             "%+.3f clocks%s, so %+.3f clocks from %s against a limit of %.1f",
                             board * 1e6, expected * 1e6, offset, turns, lock_error, lock_known ? "" : " (no tag found)",
                             from_rule, turn_rule.c_str(), coincidence_limit + allowance));
  if (!r.switched) return;

  // steps and advance against the integral about the predicted instant
  if (!r.problem.empty()) {
    fail_now(format("oscillator phases about the predicted instant, %s", name.c_str()), r.problem);
  } else {
    double worst = std::max({std::fabs(r.step_error), r.demod_error, r.remod_error});
    if (plant() == "switch_phase") worst += 2.0 * r.bound;
    check(worst <= r.bound, format("oscillator phases about the predicted instant, %s", name.c_str()),
          format("straddle a = %.4f: step %+.4f deg, demodulating %.4f deg, remodulating %.4f deg at launch %+.0f clocks, "
                 "bound %.4f deg (2^-12 of the step alone %.4f deg); %d ramp launches, ramp starts %+d clocks from the "
                 "ideal, prediction %+.4f clocks from t_n of sample 0",
                 r.a, degrees(r.step_error), degrees(r.demod_error), degrees(r.remod_error), r.remod_time - r.straddle,
                 degrees(r.bound), degrees(r.spec_bound), r.ramp_launches, r.first_ramp, r.predicted - r.actual));
  }

  // 64 restart fires from the switch turn's sample 0
  note(format("%s: %d fires marked restart, %s", name.c_str(), r.restart_fires,
              r.restart_from_switch ? "the 64 of the switch turn" : "not the 64 of the switch turn"));

  // the drive's carrier against the machine's phase-continuous carrier
  if (scenario.carrier_track < 0) return;
  if (sw.test) {
    note(format("%s: test switch of the TAG_OFFSET procedure, drive carrier not checked", name.c_str()));
    return;
  }

  // A trip that holds through the switch leaves no carrier to follow.
  if (trip_level && trip_change < sw.tag_edge - 8e-6) {
    double since = plant() == "lock_lost" ? sw.probe_time : midscale_since;
    bool held = all_midscale && since < sw.tag_edge - 8e-6 && sw.track.times.empty();
    check(held, format("drives at mid-scale through the switch, %s", name.c_str()),
          format("tripped since %.3f us, every drive at mid-scale since %.3f us, %zu drive samples tracked", trip_change * 1e6,
                 all_midscale ? since * 1e6 : -1.0, sw.track.times.size()));
    return;
  }
  auto track = carrier_track(probes[scenario.carrier_track], scenario.external_delay - scenario.probe_delay, sw.track, 0.5e-6);
  double f_rev = revolution.frequency(sw.tag_edge);
  bool sweeping = revolution.frequency(sw.tag_edge - 10e-6) != revolution.frequency(sw.tag_edge + 10e-6);
  double limit_time = sweeping ? 2e-9 : 1e-9;
  double reference = expected_loop_phase(scenario.carrier_track);
  double transient_start = sw.tag_edge - 0.1e-6, transient_end = sw.probe_time + 1.1e-6;
  double worst_steady = 0.0, worst_transient = 0.0, worst_time = 0.0;
  int before = 0, after = 0, within = 0;
  double inside_sum = 0.0;
  int inside = 0;
  for (const CarrierWindow& w : track) {
    double signed_error = wrap_phase(w.phase - reference);
    double error = std::fabs(signed_error);
    if (w.start > sw.tag_edge + 0.1e-6 && w.end < sw.probe_time + 0.85e-6) {
      inside_sum += signed_error;
      inside++;
    }
    if (plant() == "carrier_step" && w.start > sw.probe_time) error += 0.1;
    if (w.end < transient_start || w.start > transient_end) {
      (w.end < transient_start ? before : after)++;
      if (error > worst_steady) {
        worst_steady = error;
        worst_time = w.start;
      }
    } else {
      within++;
      worst_transient = std::max(worst_transient, error);
    }
  }
  double steady_limit = 2.0 * M_PI * sw.to * f_rev * limit_time;
  steady_limit = std::min(steady_limit, 2.0 * M_PI * sw.from * f_rev * limit_time);
  double instant = std::fabs(lock_error) + coincidence_limit;

  // While only the remodulating phase has switched, the drive is off by
  // -2 pi dh f_rev (t_s - t_p), t_p the probe's switch at the mixer, which
  // gives the mixing mismatch that the carrier saw.
  double angular = 2.0 * M_PI * (sw.to - sw.from) * f_rev * clock_period;
  std::string mismatch = inside > 0 ? format("%+.2f clocks", -(inside_sum / inside) / angular) : std::string("not measured (no window)");
  double transient_limit = 2.0 * M_PI * std::abs(sw.to - sw.from) * f_rev * instant * clock_period + steady_limit;
  bool enough = before >= 8 && after >= 8 && within >= 2;
  check(enough && worst_steady <= steady_limit && worst_transient <= transient_limit,
        format("drive carrier continuous through the switch, %s", name.c_str()),
        format("channel %d against the machine's carrier: %.3f deg worst outside the switch (at %.3f us, limit %.2f deg), "
               "%.3f deg worst within it (limit %.2f deg for an instant within %.2f clocks), %d, %d and %d windows of 0.5 us; "
               "the drive shows t_s - t_p = %s against %+.2f clocks from the bundle with d_P = %.3f",
               scenario.carrier_track, worst_steady * 180 / M_PI, worst_time * 1e6, steady_limit * 180 / M_PI,
               worst_transient * 180 / M_PI, transient_limit * 180 / M_PI, instant, before, within, after, mismatch.c_str(), offset,
               adc_to_phase));
}

void Bench::harmonic_checks() {
  for (MachineSwitch& sw : machine_switches)
    if (!sw.analysed) analyse_switch(sw);

  // The rule's d_P must be the one that this run's ADC latency gives. The
  // latency runs to the edge that samples the word, one clock after the
  // start of the clock with adc_valid, and the mixer uses the phase of the
  // launch 6 clocks before that clock.
  if (scenario.tag_offset_rule) {
    double measured = adc_first_latency_ / clock_period - 1.0 - 6.0;
    if (plant() == "probe_delay") measured += 1.0;
    check(adc_first_latency_ > 0.0 && std::fabs(measured - adc_to_phase) <= 0.01, "d_P of the rule from the ADC latency",
          format("ADC pins to the sampling edge %.3f ns, so d_P = %.4f clocks against the rule's %.3f", adc_first_latency_ * 1e9,
                 measured, adc_to_phase));
  }

  // every switch of the board belongs to a switch of the machine
  if (!machine_switches.empty() || !board_switches.empty()) {
    int stray = 0;
    for (BoardSwitch& b : board_switches)
      for (const MachineSwitch& sw : machine_switches)
        if (sw.expect && b.time > sw.tag_edge - 2.0 * sw.revolution && b.time < sw.probe_time + 2.0 * sw.revolution) b.matched = true;
    for (const BoardSwitch& b : board_switches) stray += !b.matched;
    int expected = 0;
    for (const MachineSwitch& sw : machine_switches) expected += sw.expect;
    check(stray == 0 && static_cast<int>(board_switches.size()) == expected, "board switches only with the machine",
          format("%zu bank flips, %d expected, %d away from any switch of the machine", board_switches.size(), expected, stray));
  }

  if (scenario.checks_for("trips")) {
    int trips = trips_after_clear;
    if (plant() == "trip_count") trips++;
    check(trips == scenario.trips_expected, "no trip but those the scenario expects",
          format("%d trips after the first accepted clear, %d expected", trips, scenario.trips_expected));
  }
}

// ---------------------------------------------------------------- host

// Values of the harmonic registers by the bench's account. known is false
// for a register that the bench does not follow.
bool Bench::harmonic_read(const Operation& op, uint32_t value, double from, double to, std::string& why, bool& known) {
  known = true;
  uint32_t a = op.address;
  if (a == reg::turn_count) {
    // The engine counts at the core and the bench in the bundle, so each
    // relabel of the grid can count one sample on one side only. The first
    // read after a relabel whose access time fixes the bench's count learns
    // the offset, at most one turn per relabel. The access runs 13 to 14
    // eth_tx clocks after the port takes it, and the bundle follows the core
    // by 0.125 us, so the bench's count at the access is the one from 0.1 us
    // to 0.3 us after the take.
    if (dsp_reset_seen >= from) return true;
    if (turn_offset_ == INT64_MIN && access_time_ > 0.0) {
      uint32_t before = bench_turn_count(access_time_ + 0.1e-6), after = bench_turn_count(access_time_ + 0.3e-6);
      int16_t offset = static_cast<int16_t>(value - before);
      if (before == after && std::abs(offset) <= relabels_) {
        turn_offset_ = offset;
        epoch_offsets_[turn_epoch_] = offset;
        note(format("TURN_COUNT is the bench's count %+d after %d relabels", offset, relabels_));
      } else if (before == after) {
        why = format("%d turns from the bench's count %u at the access, %d relabels", offset, before, relabels_);
        return false;
      }
    }
    uint32_t low = bench_turn_count(from), high = bench_turn_count(to);
    bool known = turn_offset_ != INT64_MIN;
    int64_t offset = known ? turn_offset_ : -relabels_;
    uint16_t lowest = static_cast<uint16_t>(low + offset);
    uint16_t span = static_cast<uint16_t>(high - low + (known ? 0 : 2 * relabels_));
    why = format("bench's count %u to %u, offset %s", low, high, known ? std::to_string(offset).c_str() : "not yet known");
    return static_cast<uint16_t>(value - lowest) <= span;
  }
  for (const BoardSwitch& b : board_switches)
    if (b.time >= from - 1e-6 && b.time <= to) {
      if (a == reg::harmonic || a == reg::harmonic_next || (a >= reg::channel_base && a < reg::channel_base + 128 && ((a & 15) == 3 || (a & 15) == 4))) {
        why = "a switch during the request";
        return true;
      }
    }
  known = false;
  return true;
}

}  // namespace otfb_tb
