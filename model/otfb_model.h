// Dsp-domain model of the image

#pragma once

#include <array>
#include <cstdint>
#include <memory>

#include "response.h"

namespace otfb {

// Values at the dsp side of the crossings and of the register file. The
// asynchronous tag and trip are taken as the first synchronizer flop takes
// them, so tag_async and trip are the levels at this clock's rising edge.
struct OtfbModelInputs {
  bool rst = false;
  bool adc_valid = false;
  std::array<int32_t, 8> adc_sample{};
  bool word_valid = false;
  uint32_t word_frequency = 0;
  bool tag_async = false;
  bool trip = false;

  // harmonic request of the register file
  bool harmonic_hold = false;
  bool harmonic_write = false;
  bool harmonic_next_write = false;
  bool harmonic_cancel = false;
  uint32_t harmonic_value = 0;

  uint32_t external_delay = 0;
  uint32_t tag_offset = 0;
  std::array<int32_t, 8> direct_gain{};
  std::array<int32_t, 8> comb_feedback{};
  std::array<int32_t, 8> comb_gain{};
  std::array<std::array<uint32_t, 2>, 8> loop_phase{};  // per channel and bank

  // loop response settings and strobes of the register file
  response_config_t response;
  response_request_t response_request;
};

// Switch state of the timing engine, latched at the switch or of this clock
struct OtfbSwitchRecord {
  uint32_t harmonic_before = 0;
  uint32_t harmonic_after = 0;
  uint32_t frequency = 0;   // 2^-12 Hz
  int32_t lock_error = 0;   // 2^-24 clocks
  bool lock_good = false;
  int32_t trim = 0;         // 2^-32 clocks
};

struct OtfbModelOutputs {
  // DAC buses as loaded into the output registers
  std::array<uint32_t, 4> bus_data{};
  std::array<bool, 4> bus_select{};
  bool midscale = true;

  bool word_read = false;
  bool tag_fault = true;
  std::array<bool, 8> dac_valid{};
  std::array<uint32_t, 8> dac_code{};

  // common timing bundle
  uint32_t phase = 0;
  bool running = false;
  bool locked = false;
  bool grid_fire = false;
  uint32_t grid_frac = 0;
  uint32_t grid_index = 0;
  bool restart = false;
  bool out_strobe = false;
  uint32_t out_base = 0;
  uint32_t out_mu = 0;
  bool out_zero = false;
  bool bank = false;
  uint32_t increment = 0;

  // harmonic state of the timing engine
  uint32_t harmonic = 0;
  uint32_t harmonic_next = 0;
  bool harmonic_armed = false;
  bool harmonic_committed = false;
  bool harmonic_done = false;
  bool harmonic_fault = false;
  bool harmonic_settled = false;
  uint32_t turn_count = 0;
  uint32_t switch_turn = 0;
  OtfbSwitchRecord switch_record;
  OtfbSwitchRecord live_record;

  // loop response unit, with its tone word and accumulator captures for
  // locating a mismatch
  response_result_t response;
  tone_t response_tone;
  response_operands_t response_detect;
  response_operands_t response_drive;
};

// Timing engine parameters as otfb_top sets them
struct OtfbModelParameters {
  uint32_t fixed_delay = 0x7000;
  uint32_t carrier_delay = 0x1D00;
  uint32_t group_delay = 0x100000;
  int return_lead = 24;
  int fanout_stages = 2;
};

// Unit outputs of one channel during a clock, for locating a mismatch
struct OtfbChannelTaps {
  bool demod_valid = false;
  int32_t demod_sample = 0;
  bool decim_valid = false;
  int32_t decim_i = 0, decim_q = 0;
  bool grid_valid = false;
  int32_t grid_i = 0, grid_q = 0;
  uint32_t grid_index = 0;
  bool read_enable = false;  // set read request of the return resampler
  uint32_t read_index = 0;
  bool read_valid = false;   // comb output
  int32_t read_i = 0, read_q = 0;
  bool direct_valid = false;
  int32_t direct_i = 0, direct_q = 0;
  bool back_valid = false;
  int32_t back_i = 0, back_q = 0;
  bool dac_valid = false;
  uint32_t dac_code = 0;
};

class OtfbModel {
 public:
  explicit OtfbModel(const OtfbModelParameters& parameters = {});
  ~OtfbModel();
  OtfbModel(const OtfbModel&) = delete;
  OtfbModel& operator=(const OtfbModel&) = delete;

  void reset();
  void clock(const OtfbModelInputs& inputs, OtfbModelOutputs& outputs);
  OtfbChannelTaps taps(int channel) const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace otfb
