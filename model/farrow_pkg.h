// Farrow resampler common arithmetic

#pragma once

#include <array>
#include <cstdint>

namespace otfb {

// Mirrors of the otfb_pkg stream word and channel settings
struct iq_t {
  bool valid = false;
  int32_t i = 0;
  int32_t q = 0;
};

// excitation tone of one channel
struct tone_t {
  bool enable = false;
  int32_t i = 0;
  int32_t q = 0;
};

struct channel_config_t {
  int32_t direct_gain = 0;    // Q2.16
  int32_t comb_feedback = 0;  // Q1.17
  int32_t comb_gain = 0;      // Q2.16
  std::array<uint32_t, 2> loop_phase{};  // per bank
};

namespace farrow {

constexpr int kTaps = 6;
constexpr int kBranches = 4;
constexpr int kGuard = 2;

// Two's complement wrap to a width; right shifts of negative values are arithmetic in GCC.
inline int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int64_t>(bits);
}

inline int64_t saturate(int64_t value, int width = 18) {
  const int64_t high = (int64_t{1} << (width - 1)) - 1;
  const int64_t low = -(int64_t{1} << (width - 1));
  return value > high ? high : (value < low ? low : value);
}

// c + round(p / 2^18), wrapped to the 18-bit operand
inline int64_t horner_step(int64_t addend, int64_t product) {
  return wrap(addend + (product >> 18) + ((product >> 17) & 1), 18);
}

// c0 + round(p / 2^16), 21 bits
inline int64_t horner_last(int64_t addend, int64_t product) {
  return wrap(addend + (product >> 16) + ((product >> 15) & 1), 21);
}

struct branches_t {
  int64_t c3 = 0;
  int64_t c2 = 0;
  int64_t c1 = 0;
  int64_t c0 = 0;
};

struct subfilter_set_t {
  branches_t i;
  branches_t q;
};

}  // namespace farrow
}  // namespace otfb
