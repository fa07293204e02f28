// Harmonic switch figures

#include "switch_figures.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "measure.h"

namespace otfb_tb {

namespace {

constexpr double lsb = 1.0 / 4294967296.0;

int64_t difference(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b); }

double wrapped(double lsbs) { return std::remainder(lsbs, 4294967296.0); }

bool is_launch(const BundleClock& c) { return (c.phase & 1u) == 0; }

std::string text(const char* fmt, double a = 0.0, double b = 0.0) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer, fmt, a, b);
  return buffer;
}

}  // namespace

uint32_t harmonic_increment(uint32_t word_frequency, int harmonic) {
  uint64_t f = word_frequency & 0x3FFFFFFFu;
  uint64_t u = (f << 18) / 78125;
  return static_cast<uint32_t>((static_cast<uint64_t>(harmonic) * u) >> 7);
}

bool steps_steady(const std::vector<BundleClock>& clocks, size_t& where) {
  const BundleClock* previous = nullptr;
  for (size_t i = 0; i < clocks.size(); i++) {
    if (!is_launch(clocks[i])) continue;
    if (previous && std::llabs(difference(clocks[i].increment, previous->increment)) > word_step_limit) {
      where = i;
      return false;
    }
    previous = &clocks[i];
  }
  return true;
}

SwitchPhases switch_phases(const std::vector<BundleClock>& clocks, double carrier_delay, int from, int to,
                           const std::vector<uint32_t>& words) {
  SwitchPhases r;
  const size_t n = clocks.size();

  // launches and the first step off the old increment
  std::vector<size_t> launches;
  for (size_t i = 1; i < n; i++)
    if (is_launch(clocks[i])) launches.push_back(i);
  size_t jump = 0;
  for (size_t k = 1; k < launches.size() && !jump; k++)
    if (std::llabs(difference(clocks[launches[k]].increment, clocks[launches[k - 1]].increment)) > word_step_limit) jump = k;
  if (!jump) {
    r.problem = "no launch step departs from the old increment";
    return r;
  }
  r.switched = true;
  r.jump = launches[jump];

  // grid fires, in clocks from the first entry
  struct Fire {
    size_t clock;
    double time;
    uint32_t index;
    bool restart;
  };
  std::vector<Fire> fires;
  for (size_t i = 0; i < n; i++)
    if (clocks[i].grid_fire) fires.push_back({i, i + clocks[i].grid_frac / 65536.0, clocks[i].grid_index, clocks[i].restart});

  // the switch turn's sample 0 stands for the mixing time next to the jump
  long s0 = -1;
  double nearest = 3.0;
  for (size_t f = 0; f < fires.size(); f++) {
    double distance = std::fabs(fires[f].time - 63.0 - static_cast<double>(r.jump));
    if (fires[f].index % 64 == 0 && distance < nearest) {
      nearest = distance;
      s0 = static_cast<long>(f);
    }
  }
  if (s0 < 64 || static_cast<size_t>(s0) + 64 > fires.size()) {
    r.problem = s0 < 0 ? "no grid sample 0 stands for the time of the step" : "record too short around the switch turn";
    return r;
  }
  size_t p = static_cast<size_t>(s0) - 64;
  if (fires[p].index % 64 != 0) {
    r.problem = text("the fire 64 before the switch turn's sample 0 is labelled %.0f", fires[p].index);
    return r;
  }

  // Prediction from the label-0 fire one turn before. Its T_eff is the
  // spacing to the next fire, and a tag can move the trim right after it, so
  // the span ends there.
  if (p < 7) {
    r.problem = "record too short before the prediction";
    return r;
  }
  double period = (fires[p + 1].time - fires[p - 7].time) / 8.0;
  r.predicted = fires[p].time + 64.0 * period - 63.0;
  r.actual = fires[s0].time - 63.0;
  r.turn_clocks = fires[s0].time - fires[p].time;

  // restart marks
  size_t first_restart = fires.size();
  for (size_t f = 0; f < fires.size(); f++)
    if (fires[f].restart) {
      r.restart_fires++;
      if (first_restart == fires.size()) first_restart = f;
    }
  r.restart_from_switch = r.restart_fires == 64 && first_restart == static_cast<size_t>(s0);

  // straddling launch, c < t_s <= c + 2
  size_t k_st = 0;
  for (size_t k = 1; k + 1 < launches.size(); k++)
    if (launches[k] < r.predicted && r.predicted <= launches[k] + 2.0) k_st = k;
  if (!k_st || launches[k_st] - launches[k_st - 1] != 2 || launches[k_st + 1] - launches[k_st] != 2) {
    r.problem = text("no launch straddles the predicted instant %.3f clocks", r.predicted);
    return r;
  }
  size_t c = launches[k_st];
  r.straddle = c;
  r.a = (r.predicted - c) / 2.0;
  uint32_t inc1 = clocks[launches[k_st - 1]].increment;
  uint32_t inc2 = clocks[launches[k_st + 1]].increment;
  r.inc1 = inc1;
  r.inc2 = inc2;
  double dinc = static_cast<double>(difference(inc2, inc1));
  double step = static_cast<double>(difference(clocks[c].increment, inc1));
  r.step_error = (step - dinc * (1.0 - r.a)) * lsb;
  r.from_steps = c + 2.0 * (1.0 - step / dinc);

  // The demodulating phase departs from the integral only at the straddle,
  // unless another launch steps by more than a word can move it.
  std::vector<double> demod(n, 0.0);
  std::vector<bool> changed(n, false);
  double error = 0.0;
  for (size_t k = 1; k < launches.size(); k++) {
    size_t i = launches[k];
    if (k == k_st) {
      error += step - dinc * (1.0 - r.a);
    } else if (k != k_st + 1) {
      int64_t change = difference(clocks[i].increment, clocks[launches[k - 1]].increment);
      if (std::llabs(change) > word_step_limit) error += static_cast<double>(change);
    } else {
      int64_t change = difference(clocks[i].increment, inc1) - static_cast<int64_t>(dinc);
      if (std::llabs(change) > word_step_limit) error += static_cast<double>(change);
    }
    if (i + 1 < n) {
      demod[i + 1] = error;
      changed[i + 1] = true;
    }
    r.demod_error = std::max(r.demod_error, std::fabs(error) * lsb);
  }
  double running = 0.0;
  for (size_t i = 0; i < n; i++) {
    if (changed[i]) running = demod[i];
    demod[i] = running;
  }

  // bound: 2^-12 of the step, the bench's reconstruction of the prediction,
  // the first release's rounding and the change of dINC during the ramp
  // dINC moves from the word in force when the turn is chosen, a turn ahead,
  // to the end of the ramp, so over (64 T_g + T_x)/80 words
  double per_word = 0.0;
  for (size_t k = 1; k < words.size(); k++) {
    double a = static_cast<double>(difference(harmonic_increment(words[k], to), harmonic_increment(words[k], from)));
    double b = static_cast<double>(difference(harmonic_increment(words[k - 1], to), harmonic_increment(words[k - 1], from)));
    per_word = std::max(per_word, std::fabs(a - b));
  }
  double drift = per_word * ((r.turn_clocks + carrier_delay) / 80.0 + 1.0);

  // In a sweep T_g moves with every word, and the span that gives T_eff can hold one change.
  double period_step = 0.0;
  for (size_t k = 1; k < words.size(); k++) {
    double a = 80e6 / (64.0 * (words[k - 1] & 0x3FFFFFFFu) / 4096.0), b = 80e6 / (64.0 * (words[k] & 0x3FFFFFFFu) / 4096.0);
    period_step = std::max(period_step, std::fabs(a - b));
  }
  double uncertainty = prediction_uncertainty + 64.0 * period_step;

  // In a sweep the advance is that of the word in force, as in the first
  // release, while the increments that follow within T_x come from the next
  // words, so one word's change of the increment times T_x/2 is allowed.
  double word_change = 0.0;
  for (size_t k = 1; k < launches.size(); k++) {
    if (k == k_st || k == k_st + 1) continue;
    int64_t change = std::llabs(difference(clocks[launches[k]].increment, clocks[launches[k - 1]].increment));
    if (change <= word_step_limit) word_change = std::max(word_change, static_cast<double>(change));
  }
  double spec = std::fabs(dinc) / 4096.0;
  r.spec_bound = spec * lsb;
  r.bound = (spec + std::fabs(dinc) * uncertainty / 2.0 + carrier_delay / 512.0 + 16.0 +
             (drift + word_change) * (carrier_delay / 2.0 + 1.0)) * lsb;

  // remodulating phase: the launch's phase plus the advance it took from the clock before
  double ideal_start = -1.0;
  int first_off = -1;
  for (size_t k = 1; k < launches.size(); k++) {
    size_t i = launches[k];
    if (i < 1 || i + carrier_delay + 16 < c || i > c + 16) continue;
    if (is_launch(clocks[i - 1])) continue;
    double advance = clocks[i - 1].increment;

    // The advance in clock i - 1 belongs to the word in force then, which is
    // the word of this launch's step or of the launch before.
    auto base_of = [&](size_t kk) {
      size_t j = launches[kk];
      if (kk == k_st) return static_cast<double>(inc1);
      return kk < k_st ? static_cast<double>(clocks[j].increment) : static_cast<double>(clocks[j].increment) - dinc;
    };
    double bases[2] = {base_of(k), base_of(k - 1)};
    double ramp = std::clamp((i + carrier_delay - r.predicted) / 2.0, 0.0, carrier_delay / 2.0);
    if (ramp > 0.0 && ideal_start < 0.0) ideal_start = static_cast<double>(i);
    if (ramp > 0.0 && ramp < carrier_delay / 2.0) r.ramp_launches++;
    double off = 1e30, away = 1e30;
    for (double base : bases) {
      double o = wrapped(advance - (base * carrier_delay / 2.0 + dinc * ramp));
      double w = wrapped(advance - base * carrier_delay / 2.0);
      if (std::fabs(o) < std::fabs(off)) off = o;
      if (std::fabs(w) < std::fabs(away)) away = w;
    }
    if (first_off < 0 && std::fabs(away) * lsb > r.bound) first_off = static_cast<int>(i);
    double remod = std::fabs(demod[i] + off) * lsb;
    if (remod > r.remod_error) {
      r.remod_error = remod;
      r.remod_time = static_cast<double>(i);
    }
  }
  r.first_ramp = first_off >= 0 && ideal_start >= 0.0 ? first_off - static_cast<int>(ideal_start) : 9999;
  return r;
}

std::vector<CarrierWindow> carrier_track(const Probe& probe, double carrier_lead, const Record& record, double window) {
  std::vector<CarrierWindow> track;
  size_t j = 0;
  while (j < record.size()) {
    double start = record.times[j];
    std::vector<std::vector<double>> design;
    std::vector<double> values;
    size_t k = j;
    for (; k < record.size() && record.times[k] < start + window; k++) {
      double theta = probe.carrier_phase(record.times[k] + carrier_lead);
      design.push_back({std::cos(theta), std::sin(theta), 1.0});
      values.push_back(record.values[k]);
    }
    if (values.size() >= 8) {
      std::vector<double> s = least_squares(design, values);
      CarrierWindow w;
      w.start = start;
      w.end = record.times[k - 1];
      w.phase = std::atan2(-s[1], s[0]);
      w.amplitude = std::hypot(s[0], s[1]);
      track.push_back(w);
    }
    j = k;
  }
  return track;
}

}  // namespace otfb_tb
