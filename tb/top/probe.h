// Cavity probe waveform

#pragma once

#include <complex>
#include <vector>

#include "probe_path.h"
#include "revolution.h"

namespace otfb_tb {

// One line of the probe spectrum, placed at an offset from the carrier
struct Tone {
  double offset;     // Hz from h*f_rev
  double amplitude;  // fraction of ADC full scale
  double phase;      // rad at t = 0
  int revolutions = 0;  // further revolution harmonics, which follow a sweep
};

// Gaussian bursts repeated at a fixed period, or a constant envelope
struct Envelope {
  bool burst = false;
  double period = 4e-6;
  double width = 0.5e-6;  // standard deviation of each burst
  double first = 2e-6;    // centre of the first burst
  double value(double t) const;
};

class Probe {
 public:
  static constexpr double full_scale = 8191.0;

  Probe() = default;
  Probe(const Revolution* revolution, int harmonic, std::vector<Tone> tones, Envelope envelope = {});

  bool active() const { return !tones_.empty(); }
  const std::vector<Tone>& tones() const { return tones_; }
  const Envelope& envelope() const { return envelope_; }
  int harmonic() const { return harmonic_; }

  // Switch the carrier to another harmonic at a time, keeping its phase.
  // Switches must come in time order.
  void add_switch(double time, int harmonic);
  int harmonic_at(double t) const;
  double revolution_frequency(double t) const;

  // Route the ADC samples through a probe path
  void set_path(ProbePath* path) { path_ = path; }

  double carrier_phase(double t) const;
  double tone_phase(size_t k, double t) const;

  // Complex line k as seen at time t, scaled to ADC LSB
  std::complex<double> line(size_t k, double t) const;

  // Line k with its carrier taken at one time and its offset and envelope at another
  std::complex<double> line(size_t k, double carrier_time, double envelope_time) const;
  double value(double t) const;
  int sample(double t) const;

 private:
  const Revolution* revolution_ = nullptr;
  int harmonic_ = 0;
  std::vector<Tone> tones_;
  Envelope envelope_;
  ProbePath* path_ = nullptr;

  // carrier segments after each switch, with the carrier's cycles at the
  // start of the segment kept as a fraction
  struct Segment {
    double start;
    int harmonic;
    double turns;
    double cycles;
  };
  std::vector<Segment> segments_;
};

// Standard line sets
std::vector<Tone> multitone(double seed_phase);
std::vector<Tone> single_tone(double offset, double amplitude);
std::vector<Tone> revolution_lines(int lines, double amplitude);

}  // namespace otfb_tb
