// Path sum and remodulator, model

#pragma once

#include <array>
#include <cstdint>

#include "farrow_pkg.h"
#include "oscillator.h"
#include "timing_engine.h"

namespace otfb {

struct remodulatorInputs {
  bool rst = false;
  timing_t timing;
  iq_t comb_path;
  iq_t direct_path;
  std::array<uint32_t, 2> loop_phase{};  // per bank
  tone_t tone;                           // added in a launch clock when enabled
};

struct remodulatorOutputs {
  bool dac_valid = false;
  uint32_t dac_code = 0;  // 14-bit offset binary
  iq_t drive;             // A of the launch one clock earlier
  bool saturated = false; // with dac_valid, the launch's sum or code saturated
};

class remodulator {
 public:
  static constexpr int kLatency = 4;         // launch clock to the DAC code
  static constexpr int kCarrierDelay = 10;   // the code carries the common phase of this many clocks earlier

  remodulator() { reset(); }

  void reset();
  void clock(const remodulatorInputs& in, remodulatorOutputs& out);

 private:
  struct state_t {
    uint32_t offset = 0;
    int64_t comb_i = 0, comb_q = 0, direct_i = 0, direct_q = 0;
    std::array<bool, 4> stage{};  // [1..3]
    int64_t operand = 0, waiting_q = 0, product = 0;
    int64_t first = 0;
    bool dac_valid = false;
    uint32_t dac_code = 0;
    bool drive_valid = false;
    int64_t drive_i = 0, drive_q = 0;
    std::array<bool, 4> clipped{};  // [1..3]
    bool saturated = false;
  };

  static void clear_control(state_t& s);

  state_t s_;
  oscillator osc_;
  oscillatorOutputs wave_;
};

}  // namespace otfb
