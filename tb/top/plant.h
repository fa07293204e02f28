// Plant from the DAC pins to the ADC pins

#pragma once

#include <array>
#include <complex>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace otfb_tb {

class Probe;

// One DAC channel's path to its cavity probe
struct PlantChannel {
  double delay = 1e-6;   // s, from the DAC word time to the start of the hold
  double gain = 1.0;     // real, either sign
  double centre = 0.0;   // Hz, resonator centre, 0 for none
  double quality = 0.0;  // loaded Q
  bool resonant() const { return centre > 0.0; }
};

struct PlantSetup {
  bool active = false;
  std::array<PlantChannel, 8> channels;
  std::array<int, 8> wiring{{0, 1, 2, 3, 4, 5, 6, 7}};  // ADC input j takes DAC channel wiring[j]
  std::array<bool, 8> probe_added{};                     // ADC input j adds its own probe waveform
  double snr = 0.0;                                      // dB for a full-scale sine, 0 for none
};

constexpr double dac_period = 25e-9;
constexpr double dac_full_scale = 8191.0;

// The bench takes a DAC word 1 ps after its latching edge, and the ADC source
// evaluates a frame at its first bit, so a shorter delay would need a word
// that has not yet arrived.
constexpr double plant_minimum_delay = 2e-12;

// Faults for the self-test only
enum class ResponseFault { none, hold, image_sign };

// R(f) of the resonator, 1 without one, with R(-f) = conj R(f)
std::complex<double> resonator_response(const PlantChannel& channel, double frequency, ResponseFault fault = ResponseFault::none);

// Z(f) of the DAC's 25 ns hold, referred to the word time
std::complex<double> hold_response(double frequency, ResponseFault fault = ResponseFault::none);

// H_d(f): a DAC tone at f with its words at t_n gives ADC samples H_d(f)
// times the tone at t_k, with offset = (t_k - t_n) mod 25 ns. Summed over the
// images f + m 40 MHz, |m| <= images.
std::complex<double> sampled_response(const PlantChannel& channel, double frequency, double offset, int images,
                                      ResponseFault fault = ResponseFault::none);

// The same in closed form from the resonator's modes, which the image sum
// converges to
std::complex<double> sampled_response_exact(const PlantChannel& channel, double frequency, double offset);

// Images that keep the sum's tail below 1e-8 of the gain
int images_for(const PlantChannel& channel);

// Reference for the checks: the image sum with a resonator, the closed form
// without one, where the sum converges only as 1/m
std::complex<double> plant_response(const PlantChannel& channel, double frequency, double offset);

class Plant {
 public:
  Plant() = default;
  Plant(const PlantSetup& setup, const std::array<Probe, 8>* probes, unsigned seed);

  const PlantSetup& setup() const { return setup_; }
  bool active() const { return setup_.active; }

  // A DAC word of channel s, leaving at time t (s), in codes about mid-scale
  void word(int channel, double time, double value);

  // All eight ADC inputs at time t, before rounding, in LSB
  std::array<double, 8> value(double t);
  std::array<int, 8> sample(double t);

  // the channel's own output at t, without probe and noise, in LSB
  double output(int channel, double t);

  double noise_rms() const { return noise_rms_; }

  // words that came after the sample that needed them
  uint64_t late_words = 0;
  uint64_t words = 0;
  uint64_t samples = 0;
  uint64_t clipped = 0;

  // (t_k - t_n) mod 25 ns of the ADC samples against the last DAC word, with
  // the time from which each offset holds
  struct Offset {
    double from;
    double offset;
  };
  std::vector<Offset> offsets;

 private:
  struct Step {
    double time;
    double value;
  };
  struct State {
    std::deque<Step> pending;
    double input = 0.0;
    double time = 0.0;
    std::complex<double> mode;
    double last_word = -1.0;
  };
  void advance(int channel, double t);

  PlantSetup setup_;
  const std::array<Probe, 8>* probes_ = nullptr;
  std::array<State, 8> states_;
  std::array<std::complex<double>, 8> poles_{}, residues_{};
  double noise_rms_ = 0.0;
  std::array<std::mt19937_64, 8> random_;
  std::normal_distribution<double> normal_{0.0, 1.0};
};

}  // namespace otfb_tb
