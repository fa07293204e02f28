// Probe path from the machine's RF to the ADC

#pragma once

#include <complex>
#include <random>

namespace otfb_tb {

class Probe;

// What lies between the machine's RF and the converter in a commissioning
// setup: the probe cable's delay beyond T_ext, a resonator that a cavity
// left in the path stands for, and the converter's own noise.
struct ProbePathSetup {
  double delay = 0.0;          // s, beyond T_ext
  double snr = 0.0;            // dB for a full-scale sine, 0 for a noiseless converter
  double quality = 0.0;        // loaded Q of the resonator, 0 for none
  double tuned = 0.0;          // Hz, the resonator's centre
  bool active() const { return delay != 0.0 || snr != 0.0 || quality != 0.0; }
};

class ProbePath {
 public:
  ProbePath() = default;
  ProbePath(const ProbePathSetup& setup, unsigned seed);

  const ProbePathSetup& setup() const { return setup_; }

  // Resonator response at a frequency, 1 without one
  std::complex<double> response(double frequency) const;

  // The probe as the converter takes it at time t, before rounding
  double value(const Probe& probe, double t);

  // Noise rms in LSB that leaves the rounded samples at the stated SNR
  double noise_rms() const { return noise_rms_; }

 private:
  ProbePathSetup setup_;
  double noise_rms_ = 0.0;
  std::mt19937_64 random_{1};
  std::normal_distribution<double> normal_{0.0, 1.0};
};

}  // namespace otfb_tb
