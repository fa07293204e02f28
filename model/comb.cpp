// One-turn recursive comb and turn buffer, model

#include "comb.h"

namespace otfb {

// Only the sweep after reset defines the turn buffer, so reset leaves it alone.
void comb::reset() {
  s_ = state_t{};
  if (memory_.empty()) memory_.assign(1024, 0);
}

void comb::clock(const combInputs& in, combOutputs& out) {
  if (in.rst) {
    reset();
  } else {
    state_t next = s_;

    // clearing sweep
    if (s_.clearing) {
      next.sweep = (s_.sweep + 1) & 0x3FF;
      next.clearing = s_.sweep != 1023;
    }

    // restart mark of each fire, delayed to its grid sample
    next.restart_line[1] = in.timing.grid_fire && in.timing.restart;
    for (int n = 2; n <= kGridLatency; n++) next.restart_line[n] = s_.restart_line[n - 1];

    // slot sequence
    const bool start = in.in.valid && !s_.clearing;
    for (int n = 5; n > 1; n--) next.slot[n] = s_.slot[n - 1];
    next.slot[1] = start;
    if (start) {
      next.x_i = in.in.i;
      next.x_q = in.in.q;
      next.index = in.in_index & 0x1FF;
      next.restart = s_.restart_line[kGridLatency];
    }
    const uint16_t previous = (s_.index - 64) & 0x1FF;

    // products
    next.feedback = in.settings.comb_feedback;
    next.gain = in.settings.comb_gain;
    next.x_operand = s_.slot[1] ? s_.x_i : s_.x_q;
    next.x_product = s_.gain * s_.x_operand;
    next.x_scaled = farrow::wrap((s_.x_product + 32768) >> 16, 20);
    next.y_operand = s_.restart ? 0 : s_.a_q;
    next.y_product = s_.feedback * s_.y_operand;
    const int64_t total =
        farrow::wrap((s_.y_product >> 17) + ((s_.y_product >> 16) & 1) + s_.x_scaled, 21);

    // port A
    next.a_enable = true;
    next.a_write = false;
    if (s_.clearing) {
      next.a_write = true;
      next.a_address = s_.sweep;
    } else if (start) {
      next.a_address = (((in.in_index - 64) & 0x1FF) << 1);
    } else if (s_.slot[1]) {
      next.a_address = (previous << 1) | 1;
    } else if (s_.slot[4] || s_.slot[5]) {
      next.a_write = true;
      next.a_address = (s_.index << 1) | (s_.slot[5] ? 1 : 0);
    } else {
      next.a_enable = false;
    }
    next.a_data = s_.clearing ? 0 : farrow::saturate(total);

    // y[n] as written
    next.out_valid = s_.slot[5];
    if (s_.slot[5]) next.out_i = s_.a_data;

    // copy for the post-mortem store
    next.copy_valid = in.in.valid;
    next.copy_i = in.in.i;
    next.copy_q = in.in.q;

    // turn buffer, reads see the contents before this edge
    if (s_.a_enable && !s_.a_write) next.a_q = memory_[s_.a_address];
    if (s_.a_enable && s_.a_write) memory_[s_.a_address] = s_.a_data;

    s_ = next;
  }

  out.out = {s_.out_valid, static_cast<int32_t>(s_.out_i), static_cast<int32_t>(s_.a_data)};
  out.out_index = s_.index;
  out.comb_input = {s_.copy_valid, static_cast<int32_t>(s_.copy_i), static_cast<int32_t>(s_.copy_q)};
}

}  // namespace otfb
