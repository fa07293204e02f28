// Return resampler from the grid to 40 MS/s, model

#pragma once

#include <array>
#include <cstdint>

#include "farrow_pipeline.h"
#include "farrow_pkg.h"
#include "return_sets.h"
#include "timing_engine.h"

namespace otfb {

struct return_resamplerInputs {
  bool rst = false;
  timing_t timing;
  iq_t in;
  uint16_t in_index = 0;
};

struct return_resamplerOutputs {
  iq_t out;
};

class return_resampler {
 public:
  static constexpr int kReadDelay = 9;       // out_strobe to the set read
  static constexpr int kHornerLatency = 9;   // pipeline load to out
  static constexpr int kLatency = kReadDelay + return_sets::kReadLatency + kHornerLatency;

  return_resampler() { reset(); }

  void reset();
  void clock(const return_resamplerInputs& in, return_resamplerOutputs& out);

  // set read request during the current clock, for locating a mismatch
  bool read_enable() const { return s_.strobe_delay[kReadDelay - 1]; }
  uint16_t read_index() const { return s_.target_delay[kReadDelay - 1]; }

 private:
  static constexpr int kCaptureDelay = kReadDelay + return_sets::kReadLatency - 1;

  struct state_t {
    bool strobe = false;
    uint16_t target = 0;
    std::array<bool, kCaptureDelay + 1> strobe_delay{};       // [1..kCaptureDelay]
    std::array<uint16_t, kReadDelay> target_delay{};          // [1..kReadDelay-1]
    unsigned slot = 0;
    std::array<uint32_t, 16> mu_line{};
    std::array<bool, kLatency + 1> zero_line{};  // [1..kLatency]
  };

  return_sets sets_;
  return_setsOutputs sets_out_;
  farrow_pipeline horner_;
  state_t s_;
};

}  // namespace otfb
