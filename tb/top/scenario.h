// Top-level scenario description

#pragma once

#include <array>
#include <string>
#include <vector>

#include "udp_gateway.h"
#include "plant.h"

namespace otfb_tb {

struct ChannelSetup {
  std::string path = "comb";      // comb, direct or off
  std::string signal = "multitone";  // multitone, tone, burst or harmonics
  double offset = 0.0;            // Hz, for a tone
  int lines = 0;                  // revolution harmonics either side of the carrier, for harmonics
  double amplitude = 1.0;         // fraction of full scale, for a tone
};

struct Ramp {
  double start, target, rate;
};

struct TimedAction {
  double time;           // s
  std::string kind;
  std::vector<std::string> arguments;
};

struct Scenario {
  std::string name;
  std::string title;
  double duration = 300e-6;
  double frequency = 175e3;
  std::vector<Ramp> ramps;
  int harmonic = 50;
  double external_delay = 0.0;
  int tag_offset = 0;
  double tag_phase = 0.3;
  double tag_jitter = 0.0;
  double first_tag = 0.0;
  double setup = 2e-6;  // first configuration and arming
  bool initial_arm = true;
  int clkdivf_start_phase = -1;  // -1 starts the divider at the first edge
  double reference_ppm = 0.0;
  double reference_drift = 0.0;
  double link_ppm = 0.0;
  int link_first_word = 20;  // bit slot of the first link word, 0 or below for a word under way at power-up
  double rgmii_ppm = 0.0;
  double adc_board_phase = 6.1e-9;
  std::vector<std::pair<double, double>> windows;  // figure records, s
  bool measuring(double t) const;
  double record_block = 40e-6;
  ChannelSetup channels[8];
  std::vector<std::string> checks;
  std::vector<TimedAction> actions;

  // harmonic change
  bool tag_offset_rule = false;       // TAG_OFFSET from the probe delay, as the harmonic change section sets it
  std::array<double, 8> loop_phase{};  // turns, written by configure
  int carrier_track = -1;             // channel whose drive carrier is followed across each switch
  int trips_expected = 0;             // trips after the first accepted clear, with the check 'trips'
  std::vector<std::string> expect_fail;  // a negative scenario passes only when a check of each of these names fails

  // probe path of a commissioning setup, on every channel
  double probe_delay = 0.0;         // s beyond T_ext
  double converter_snr = 0.0;       // dB for a full-scale sine
  double resonator_quality = 0.0;   // loaded Q, 0 for none
  double resonator_harmonic = 0.0;  // tuned to this multiple of f_rev at the start

  // UDP gateway for a host client, served from the serve action on
  GatewaySetup gateway;
  // plant from the DAC pins to the ADC pins
  PlantSetup plant;
  std::array<bool, 8> plant_named{};
  bool loop_closed = false;                  // gains from loop_gains on every channel, else all zero
  double comb_feedback = 0.0, comb_gain = 0.0, direct_gain = 0.0;
  bool ideal_settings = false;               // EXTERNAL_DELAY and LOOP_PHASE from the plant
  double phase_error = 0.0;                  // turns added to every ideal LOOP_PHASE
  std::vector<double> response_offsets;      // Hz from the carrier, tabulated in the truth file

  bool checks_for(const std::string& figure) const;
};

Scenario load_scenario(const std::string& path);

// Probe delay d_P from a frame's first bit at the ADC pins to the oscillator's
// time line: 143.9 ns (11.512 clocks) to the clock with adc_valid at the
// bench's board delay of 6.1 ns, less the 6 clocks of the mixing phase.
constexpr double probe_to_phase = 5.512;

// TAG_OFFSET = d_p + d_P + 63 - 2.5 - LATENCY, rounded to the nearest clock
int tag_offset_by_rule(double probe_delay_clocks, int latency);

}  // namespace otfb_tb
