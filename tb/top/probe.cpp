// Cavity probe waveform

#include "probe.h"

#include <cmath>
#include <stdexcept>

namespace otfb_tb {

namespace {
constexpr double two_pi = 6.283185307179586476925286766559;
}

double Envelope::value(double t) const {
  if (!burst) return 1.0;
  double nearest = first + period * std::round((t - first) / period);
  double x = (t - nearest) / width;
  return std::exp(-0.5 * x * x);
}

Probe::Probe(const Revolution* revolution, int harmonic, std::vector<Tone> tones, Envelope envelope)
    : revolution_(revolution), harmonic_(harmonic), tones_(std::move(tones)), envelope_(envelope) {}

double Probe::carrier_phase(double t) const {
  // keep only the fraction of h*turns to hold the phase accurate over long runs
  double turns = revolution_->turns(t);
  double cycles = harmonic_ * turns;
  for (auto it = segments_.rbegin(); it != segments_.rend(); ++it)
    if (t >= it->start) {
      cycles = it->cycles + it->harmonic * (turns - it->turns);
      break;
    }
  return two_pi * (cycles - std::floor(cycles));
}

void Probe::add_switch(double time, int harmonic) {
  if (!segments_.empty() && time <= segments_.back().start) throw std::runtime_error("probe switches must be in time order");
  double cycles = carrier_phase(time) / two_pi;
  segments_.push_back({time, harmonic, revolution_->turns(time), cycles});
}

int Probe::harmonic_at(double t) const {
  for (auto it = segments_.rbegin(); it != segments_.rend(); ++it)
    if (t >= it->start) return it->harmonic;
  return harmonic_;
}

double Probe::tone_phase(size_t k, double t) const {
  double cycles = tones_[k].offset * t;
  if (tones_[k].revolutions) cycles = tones_[k].revolutions * revolution_->turns(t);
  return carrier_phase(t) + two_pi * (cycles - std::floor(cycles)) + tones_[k].phase;
}

std::complex<double> Probe::line(size_t k, double t) const {
  return std::polar(full_scale * tones_[k].amplitude * envelope_.value(t), tone_phase(k, t));
}

std::complex<double> Probe::line(size_t k, double carrier_time, double envelope_time) const {
  double cycles = tones_[k].offset * envelope_time;
  if (tones_[k].revolutions) cycles = tones_[k].revolutions * revolution_->turns(envelope_time);
  double phase = carrier_phase(carrier_time) + two_pi * (cycles - std::floor(cycles)) + tones_[k].phase;
  return std::polar(full_scale * tones_[k].amplitude * envelope_.value(envelope_time), phase);
}

double Probe::value(double t) const {
  double sum = 0.0;
  for (size_t k = 0; k < tones_.size(); k++) sum += line(k, t).real();
  return sum;
}

double Probe::revolution_frequency(double t) const { return revolution_->frequency(t); }

int Probe::sample(double t) const {
  double v = std::round(path_ ? path_->value(*this, t) : value(t));
  if (v > 8191.0) v = 8191.0;
  if (v < -8192.0) v = -8192.0;
  return static_cast<int>(v);
}

std::vector<Tone> multitone(double seed_phase) {
  // spacing never below 150 kHz keeps the phase unwrap safe to +-1.6 us
  static const double offsets[] = {-0.95e6, -0.7e6, -0.45e6, -0.2e6, 0.0, 0.15e6, 0.4e6, 0.65e6, 0.9e6};
  std::vector<Tone> tones;
  int n = 0;
  for (double offset : offsets) {
    tones.push_back({offset, 0.1, std::fmod(seed_phase + 2.399963 * n * n, two_pi)});
    n++;
  }
  return tones;
}

std::vector<Tone> single_tone(double offset, double amplitude) { return {{offset, amplitude, 0.0}}; }

std::vector<Tone> revolution_lines(int lines, double amplitude) {
  std::vector<Tone> tones;
  for (int n = -lines; n <= lines; n++) tones.push_back({0.0, amplitude, std::fmod(1.1 + 2.399963 * n * n, two_pi), n});
  return tones;
}

}  // namespace otfb_tb
