// Harmonic switch figures

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "figures.h"
#include "probe.h"

namespace otfb_tb {

// One port clock of the common timing bundle
struct BundleClock {
  double time = 0.0;  // s, the rising edge that starts the clock
  uint32_t phase = 0;
  bool grid_fire = false;
  uint32_t grid_frac = 0;
  uint32_t grid_index = 0;
  bool restart = false;
  bool out_strobe = false;
  bool out_zero = false;
  bool bank = false;
  uint32_t increment = 0;
};

// Carrier steps and advances around one switch against the integral of the
// increments about the predicted switch instant. Times are in clocks from
// the first entry of the bundle record, phases in turns.
struct SwitchPhases {
  bool switched = false;   // a launch step jumps by more than a word can move it
  std::string problem;     // why the record could not be measured
  size_t jump = 0;         // first launch off the old increment
  double from_steps = 0.0; // instant that the straddling step implies
  double predicted = 0.0;  // from the label-0 fire one turn before
  double actual = 0.0;     // t_n of the switch turn's sample 0
  double turn_clocks = 0.0;
  size_t straddle = 0;
  double a = 0.0;
  int64_t inc1 = 0, inc2 = 0;
  double step_error = 0.0;   // straddling step, turns
  double demod_error = 0.0;  // worst demodulating phase error, turns
  double remod_error = 0.0;  // worst remodulating phase error, turns
  double remod_time = 0.0;   // clocks, launch of the worst remodulating error
  double bound = 0.0;        // turns
  double spec_bound = 0.0;   // 2^-12 |dINC| alone, turns
  int ramp_launches = 0;     // launches whose advance lies between the old and the new
  int first_ramp = 0;        // first launch off the old advance, clocks after the ideal start
  int restart_fires = 0;     // fires marked restart in the record
  bool restart_from_switch = false;  // they are the 64 fires from the switch turn's sample 0
};

// Largest change of a launch step between two words, 2^-32 turns
constexpr int64_t word_step_limit = 1 << 16;

// Reconstruction of the engine's prediction from the bundle: g exactly, and
// T_eff from the span of the 8 fires up to the one after the prediction's,
// against its 16-bit truncation in the engine, so the predicted instant is
// known to (64 * (1 + 1/8) + 1) * 2^-16 clocks at a fixed frequency.
constexpr double prediction_uncertainty = (64.0 * 1.125 + 1.0) / 65536.0;

// Oscillator increment of harmonic h for a link word, as the harmonic change
// section writes it (u with 7 guard bits), 2^-32 turns per 40 MS/s sample
uint32_t harmonic_increment(uint32_t word_frequency, int harmonic);

// carrier_delay is T_x in clocks, words the f_rev fields of the link words
// delivered around the switch
SwitchPhases switch_phases(const std::vector<BundleClock>& clocks, double carrier_delay, int from, int to,
                           const std::vector<uint32_t>& words);

// Steps of every launch in the record stay within word_step_limit of the
// launch before, so nothing switched.
bool steps_steady(const std::vector<BundleClock>& clocks, size_t& where);

// Carrier phase of the drive in short windows against an ideal carrier
struct CarrierWindow {
  double start = 0.0, end = 0.0;  // s
  double phase = 0.0;             // rad, wrapped
  double amplitude = 0.0;
};
std::vector<CarrierWindow> carrier_track(const Probe& probe, double carrier_lead, const Record& record, double window);

}  // namespace otfb_tb
