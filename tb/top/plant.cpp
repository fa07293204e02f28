// Plant from the DAC pins to the ADC pins

#include "plant.h"

#include <cmath>
#include <stdexcept>

#include "probe.h"

namespace otfb_tb {

namespace {

constexpr double two_pi = 6.283185307179586476925286766559;
using complex = std::complex<double>;
const complex j(0.0, 1.0);

double fraction(double x) { return x - std::floor(x); }

// pole p and residue r of H(s) = (w/Q) s / (s^2 + (w/Q) s + w^2) = r/(s - p) + conj r/(s - conj p)
void modes(const PlantChannel& c, complex& pole, complex& residue) {
  double w = two_pi * c.centre;
  double a = w / c.quality;
  pole = complex(-0.5 * a, w * std::sqrt(1.0 - 0.25 / (c.quality * c.quality)));
  residue = a * pole / (pole - std::conj(pole));
}

}  // namespace

complex resonator_response(const PlantChannel& c, double frequency, ResponseFault fault) {
  if (!c.resonant()) return 1.0;
  if (fault == ResponseFault::image_sign) frequency = std::fabs(frequency);
  double w = two_pi * c.centre;
  complex s = j * (two_pi * frequency);
  return (w / c.quality) * s / (s * s + (w / c.quality) * s + w * w);
}

complex hold_response(double frequency, ResponseFault fault) {
  double x = frequency * dac_period;
  double sinc = x == 0.0 ? 1.0 : std::sin(M_PI * x) / (M_PI * x);
  if (fault == ResponseFault::hold) return sinc;
  return std::polar(sinc, -M_PI * x);
}

complex sampled_response(const PlantChannel& c, double frequency, double offset, int images, ResponseFault fault) {
  // Keep the phases of the images as fractions of a turn, because f_m tau
  // runs to 10^6 turns at the far images.
  double base = fraction(frequency * c.delay);
  double step = fraction((c.delay - offset) / dac_period);
  complex sum = 0.0;
  for (int m = -images; m <= images; m++) {
    double image = frequency + m / dac_period;
    double turns = base + fraction(static_cast<double>(m) * step);
    sum += resonator_response(c, image, fault) * hold_response(image, fault) * std::polar(1.0, -two_pi * turns);
  }
  return c.gain * sum;
}

complex sampled_response_exact(const PlantChannel& c, double frequency, double offset) {
  // the sample falls theta after the start of the hold of word n
  double theta = dac_period * fraction((offset - c.delay) / dac_period);
  complex word = std::polar(1.0, -two_pi * fraction(frequency * (c.delay + theta)));
  if (!c.resonant()) return c.gain * word;

  complex pole, residue;
  modes(c, pole, residue);
  complex rotation = std::polar(1.0, two_pi * fraction(frequency * dac_period));
  complex sum = 0.0;
  for (int k = 0; k < 2; k++) {
    complex p = k ? std::conj(pole) : pole, r = k ? std::conj(residue) : residue;
    complex period = std::exp(p * dac_period), within = std::exp(p * theta);
    complex start = r * (period - 1.0) / (p * (rotation - period));
    sum += within * start + r * (within - 1.0) / p;
  }
  return c.gain * word * sum;
}

int images_for(const PlantChannel& c) {
  // Without a resonator the images fall only as 1/f_m, and the sum
  // converges as 1/M.
  if (!c.resonant()) return 100000;

  // far images fall as (f_r/Q)/(pi T f_m^2), and their tail as 2 f_r T/(Q pi M)
  double m = 2.0 * c.centre * dac_period / (c.quality * M_PI * 3e-7);
  return static_cast<int>(std::min(1e5, std::max(400.0, std::ceil(m))));
}

complex plant_response(const PlantChannel& c, double frequency, double offset) {
  return sampled_response_exact(c, frequency, offset);
}

Plant::Plant(const PlantSetup& setup, const std::array<Probe, 8>* probes, unsigned seed)
    : setup_(setup), probes_(probes) {
  for (int s = 0; s < 8; s++) {
    const PlantChannel& c = setup.channels[s];
    if (c.delay < plant_minimum_delay)
      throw std::runtime_error("plant: channel " + std::to_string(s) + " delay below the bench's own 2 ps from a DAC word to the ADC");
    if (c.resonant() && c.quality <= 0.5) throw std::runtime_error("plant: resonator Q must exceed 0.5");
    if (c.resonant()) modes(c, poles_[s], residues_[s]);
    random_[s].seed(seed + static_cast<unsigned>(s));
  }
  for (int input = 0; input < 8; input++)
    if (setup.wiring[input] < 0 || setup.wiring[input] > 7) throw std::runtime_error("plant: wiring must name DAC channels 0 to 7");

  // Take the rounding's 1/12 LSB^2 off the noise, as the probe path does.
  if (setup.snr > 0.0) {
    double total = dac_full_scale / std::sqrt(2.0) * std::pow(10.0, -setup.snr / 20.0);
    noise_rms_ = std::sqrt(std::max(0.0, total * total - 1.0 / 12.0));
  }
}

void Plant::word(int channel, double time, double value) {
  State& s = states_[channel];
  double start = time + setup_.channels[channel].delay;
  if (start <= s.time) late_words++;
  if (!s.pending.empty() && start < s.pending.back().time) throw std::runtime_error("plant: DAC words out of order");
  s.pending.push_back({start, value / dac_full_scale});
  s.last_word = time;
  words++;
}

void Plant::advance(int channel, double t) {
  State& s = states_[channel];
  const PlantChannel& c = setup_.channels[channel];
  auto propagate = [&](double to) {
    double span = to - s.time;
    if (span <= 0.0) return;
    if (c.resonant()) {
      complex decay = std::exp(poles_[channel] * span);
      s.mode = decay * s.mode + residues_[channel] * s.input * (decay - 1.0) / poles_[channel];
    }
    s.time = to;
  };
  while (!s.pending.empty() && s.pending.front().time <= t) {
    propagate(s.pending.front().time);
    s.input = s.pending.front().value;
    s.pending.pop_front();
  }
  propagate(t);
}

double Plant::output(int channel, double t) {
  advance(channel, t);
  const State& s = states_[channel];
  const PlantChannel& c = setup_.channels[channel];
  double y = c.resonant() ? 2.0 * s.mode.real() : s.input;
  return c.gain * y * dac_full_scale;
}

std::array<double, 8> Plant::value(double t) {
  std::array<double, 8> outputs{}, inputs{};
  for (int s = 0; s < 8; s++) outputs[s] = output(s, t);
  for (int input = 0; input < 8; input++) {
    double v = outputs[setup_.wiring[input]];
    if (setup_.probe_added[input] && probes_ && (*probes_)[input].active()) v += (*probes_)[input].value(t);
    if (noise_rms_ > 0.0) v += noise_rms_ * normal_(random_[input]);
    inputs[input] = v;
  }

  // follow the sample instants against the DAC word times
  double last = -1.0;
  for (const State& s : states_) last = std::max(last, s.last_word);
  if (last >= 0.0 && t - last < 1e-6) {
    double offset = std::fmod(t - last, dac_period);
    double change = offsets.empty() ? 1.0 : std::fabs(std::remainder(offset - offsets.back().offset, dac_period));
    if (change > 5e-12) offsets.push_back({t, offset});
  }
  samples++;
  return inputs;
}

std::array<int, 8> Plant::sample(double t) {
  std::array<double, 8> v = value(t);
  std::array<int, 8> codes{};
  for (int input = 0; input < 8; input++) {
    double x = std::round(v[input]);
    if (x > 8191.0 || x < -8192.0) clipped++;
    codes[input] = static_cast<int>(std::min(8191.0, std::max(-8192.0, x)));
  }
  return codes;
}

}  // namespace otfb_tb
