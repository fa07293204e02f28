// Decimator from 40 to 20 MS/s, model

#pragma once

#include <array>
#include <cstdint>

#include "farrow_pkg.h"

namespace otfb {

struct decimatorInputs {
  bool rst = false;
  bool in_valid = false;
  bool in_quadrature = false;
  bool in_keep = false;
  int32_t in_sample = 0;
};

struct decimatorOutputs {
  iq_t out;
};

class decimator {
 public:
  static constexpr int kLatency = 7;  // Q word in to the output word

  decimator() { reset(); }

  void reset();
  void clock(const decimatorInputs& in, decimatorOutputs& out);

  // Sum of the 31 rounded products over words 0, 2, ..., 60 of a line, with R, before the
  // guard bits are rounded off.
  static int64_t rounded_sum(const int64_t* line);

  // guard bits rounded half to even, then saturated to 18 bits
  static int64_t scale(int64_t sum);

 private:
  static constexpr int kSpan = 60;
  static constexpr int kStages = 6;

  struct state_t {
    std::array<int64_t, kSpan + 1> line{};
    std::array<bool, kStages + 1> flag_valid{};  // [1..kStages]
    std::array<bool, kStages + 1> flag_quadrature{};
    std::array<bool, kStages + 1> flag_keep{};
    std::array<int64_t, kStages + 1> sum{};  // [1..5], the sum of the word at each stage
    int64_t result = 0;
    int64_t held_i = 0;
    bool out_valid = false;
    int64_t out_i = 0, out_q = 0;
  };

  static void clear_control(state_t& s);

  state_t s_;
};

}  // namespace otfb
