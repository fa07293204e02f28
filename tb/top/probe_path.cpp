// Probe path from the machine's RF to the ADC

#include "probe_path.h"

#include <cmath>

#include "probe.h"

namespace otfb_tb {

ProbePath::ProbePath(const ProbePathSetup& setup, unsigned seed) : setup_(setup), random_(seed) {
  // Take the rounding's 1/12 LSB^2 off the noise so that the rounded samples
  // carry the stated SNR.
  if (setup.snr > 0.0) {
    double total = Probe::full_scale / std::sqrt(2.0) * std::pow(10.0, -setup.snr / 20.0);
    noise_rms_ = std::sqrt(std::max(0.0, total * total - 1.0 / 12.0));
  }
}

std::complex<double> ProbePath::response(double frequency) const {
  if (setup_.quality <= 0.0) return 1.0;
  double detuning = frequency / setup_.tuned - setup_.tuned / frequency;
  return 1.0 / std::complex<double>(1.0, setup_.quality * detuning);
}

double ProbePath::value(const Probe& probe, double t) {
  // The resonator acts on every line at its frequency at the time, so its
  // transient of 2Q/omega (0.2 to 0.35 us) after a harmonic switch is left out.
  double source = t - setup_.delay;
  double sum = 0.0;
  for (size_t k = 0; k < probe.tones().size(); k++) {
    double frequency = probe.harmonic_at(source) * probe.revolution_frequency(source) + probe.tones()[k].offset;
    sum += (probe.line(k, source) * response(frequency)).real();
  }
  if (noise_rms_ > 0.0) sum += noise_rms_ * normal_(random_);
  return sum;
}

}  // namespace otfb_tb
