// Loop response unit, model

#pragma once

#include <array>
#include <cstdint>
#include <memory>

#include "farrow_pkg.h"
#include "timing_engine.h"

namespace otfb {

// Mirrors of the otfb_pkg response types
struct response_config_t {
  int32_t frequency = 0;          // F
  uint32_t amplitude = 0;         // a, 15 bits
  bool tone_on = false;
  uint32_t excited_channel = 0;   // 3 bits
  uint32_t detection_channel = 0; // 3 bits
  uint32_t window = 0;            // k, 5 bits
  uint32_t settle = 0;            // 24 bits
};

struct response_request_t {
  bool start = false;
  bool abort = false;
};

enum : uint32_t { kResponseIdle = 0, kResponseSettling = 1, kResponseAccumulating = 2, kResponseDone = 3 };

struct response_result_t {
  uint32_t state = kResponseIdle;
  bool tripped = false;
  bool harmonic_changed = false;
  int64_t detect_i = 0, detect_q = 0;
  int64_t drive_i = 0, drive_q = 0;
  uint32_t detect_count = 0, drive_count = 0, saturated = 0;  // 24 bits each
  uint32_t harmonic_start = 0, harmonic_end = 0;              // 7 bits each
  uint32_t frequency_start = 0, frequency_end = 0;
};

bool operator==(const response_result_t& a, const response_result_t& b);
inline bool operator!=(const response_result_t& a, const response_result_t& b) { return !(a == b); }

// One multiplier snapshot of an accumulator: the sample and the unit tone
// it is correlated with, taken in the clock the sample is captured.
struct response_operands_t {
  bool take = false;  // the sample enters the sum
  int32_t i = 0, q = 0;
  int32_t cosine = 0, sine = 0;
};

struct response_unitInputs {
  bool rst = false;
  response_config_t settings;
  response_request_t request;
  bool drives_tripped = true;
  uint32_t harmonic = 0;
  uint32_t frequency = 0;
  std::array<iq_t, kChannels> detected{};  // gated at each channel
  std::array<iq_t, kChannels> drive{};
  std::array<bool, kChannels> saturated{};
};

struct response_unitOutputs {
  std::array<tone_t, kChannels> tone{};
  uint32_t drive_select = 0;   // one-hot, 8 bits
  uint32_t detect_select = 0;
  response_result_t result;

  // for locating a mismatch
  tone_t source;                // tone word before the fan-out
  response_operands_t detect;   // detection accumulator's capture
  response_operands_t drive;    // drive accumulator's capture
};

class response_unit {
 public:
  static constexpr int kToneLead = 12;        // generator launch to the channel's launch clock
  static constexpr int kDetectOffset = 1;     // d_Y, launch L_Y = t - 1
  static constexpr int kDetectArrival = 3;    // decimator clock t to the unit's capture
  static constexpr int kDriveArrival = 4;     // launch L to the unit's capture of A(L)
  static constexpr int kSaturationArrival = 7;

  response_unit();
  ~response_unit();
  response_unit(const response_unit&) = delete;
  response_unit& operator=(const response_unit&) = delete;

  void reset();
  // Step one clock with the inputs seen during it. The outputs are the
  // registered values after the clock's edge.
  void clock(const response_unitInputs& in, response_unitOutputs& out);

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace otfb
