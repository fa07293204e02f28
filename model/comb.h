// One-turn recursive comb and turn buffer, model

#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "farrow_pkg.h"
#include "timing_engine.h"

namespace otfb {

struct combInputs {
  bool rst = false;
  timing_t timing;
  channel_config_t settings;
  iq_t in;
  uint16_t in_index = 0;
};

struct combOutputs {
  iq_t out;
  uint16_t out_index = 0;
  iq_t comb_input;
};

class comb {
 public:
  static constexpr int kGridLatency = 9;  // fire to the grid sample at in

  comb() { reset(); }

  void reset();
  void clock(const combInputs& in, combOutputs& out);

 private:
  struct state_t {
    bool clearing = true;
    uint16_t sweep = 0;
    std::array<bool, 6> slot{};  // [1..5]
    int64_t x_i = 0, x_q = 0;
    uint16_t index = 0;
    bool restart = false;
    std::array<bool, kGridLatency + 1> restart_line{};  // [1..kGridLatency]
    int64_t feedback = 0, gain = 0;
    int64_t x_operand = 0, x_product = 0, x_scaled = 0;
    int64_t y_operand = 0, y_product = 0;
    bool a_enable = false, a_write = false;
    uint16_t a_address = 0;
    int64_t a_data = 0, a_q = 0;
    bool out_valid = false;
    int64_t out_i = 0;
    bool copy_valid = false;
    int64_t copy_i = 0, copy_q = 0;
  };

  state_t s_;
  std::vector<int64_t> memory_;
};

}  // namespace otfb
