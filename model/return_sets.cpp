// Return subfilter sets, model

#include "return_sets.h"

#include "generated/filters.h"

namespace otfb {

return_sets::return_sets() : shift_(filters::RETURN_FARROW_SHIFT), memory_(512) { reset(); }

// The sweep after reset defines the window and the set memory, so reset leaves them alone.
void return_sets::reset() { s_ = state_t{}; }

int64_t return_sets::coefficient(int k, int n) const { return filters::RETURN_FARROW_COEFF[k][n]; }

int64_t return_sets::correction(int k, int n, bool odd) const {
  const int scale = (k == 0) ? shift_ : shift_ + farrow::kGuard;
  return (odd ? (coefficient(k, n) >> 1) : 0) + (n == 0 ? (int64_t{1} << (scale - 2)) : 0);
}

return_sets::word_t return_sets::word() const {
  word_t result;
  for (int k = 0; k < farrow::kBranches; k++) {
    const int cut = (k == 0) ? shift_ - kDrop : shift_ + farrow::kGuard - kDrop;
    result.c[k] = farrow::wrap(s_.sum[k] >> cut, kWidth[k]);
  }
  return result;
}

farrow::branches_t return_sets::widen(const word_t& word) {
  farrow::branches_t result;
  result.c0 = word.c[0];
  result.c1 = word.c[1];
  result.c2 = word.c[2];
  result.c3 = word.c[3];
  return result;
}

void return_sets::clock(const return_setsInputs& in, return_setsOutputs& out) {
  if (in.rst) {
    reset();
  } else {
    state_t next = s_;

    // clearing sweep
    if (s_.clearing) {
      next.sweep = (s_.sweep + 1) & 0x1FF;
      next.clearing = s_.sweep != 511;
    }

    // step sequence
    const bool accept = in.in.valid && !s_.clearing;
    for (int n = 10; n > 1; n--) next.step[n] = s_.step[n - 1];
    next.step[1] = accept;
    if (accept) next.index = in.in_index & 0xFF;
    if (s_.step[6]) next.write_index = s_.index;

    // window write
    if (accept) {
      next.newest = (s_.newest + 1) & 7;
      next.held_q = in.in.q;
    }
    bool window_write = s_.clearing || accept || s_.step[1];
    unsigned window_address = (s_.newest << 1) | 1;
    int64_t window_data = s_.held_q;
    if (s_.clearing) {
      window_address = s_.sweep & 15;
    } else if (accept) {
      window_address = ((s_.newest + 1) & 7) << 1;
      window_data = in.in.i;
    }

    // fold the pair of this step
    const bool pair_1 = s_.step[2] || s_.step[5];
    const bool pair_2 = s_.step[3] || s_.step[6];
    const int pair = pair_1 ? 1 : pair_2 ? 2 : 0;
    const unsigned quadrature = (s_.step[4] || s_.step[5] || s_.step[6]) ? 1 : 0;
    const unsigned newer = (s_.newest - pair) & 7;
    const unsigned older = (s_.newest - 5 + pair) & 7;
    const int64_t tap_newer = window_[(newer << 1) | quadrature];
    const int64_t tap_older = window_[(older << 1) | quadrature];
    const int64_t fold_sum = tap_newer + tap_older;
    const int64_t fold_difference = tap_newer - tap_older;
    next.half_sum = fold_sum >> 1;
    next.half_difference = fold_difference >> 1;
    next.odd[1] = (fold_sum & 1) != 0;
    next.odd[2] = s_.odd[1];

    // branches
    const bool late_1 = s_.step[4] || s_.step[7];
    const bool late_2 = s_.step[5] || s_.step[8];
    const int late = late_1 ? 1 : late_2 ? 2 : 0;
    const bool first_term = s_.step[4] || s_.step[7];
    bool summing = false;
    for (int n = 4; n <= 9; n++) summing = summing || s_.step[n];
    for (int k = 0; k < farrow::kBranches; k++) {
      next.weight[k] = coefficient(k, pair);
      const int64_t operand = (k % 2 == 0) ? s_.half_sum : s_.half_difference;
      next.product[k] = operand * s_.weight[k];
      const int64_t corrected = farrow::wrap(s_.product[k] + correction(k, late, s_.odd[2]), 36);
      next.term[k] = farrow::wrap(corrected >> (kDrop - 1), kSumWidth);
      if (summing) next.sum[k] = farrow::wrap((first_term ? 0 : s_.sum[k]) + s_.term[k], kSumWidth);
    }

    // set memory
    const bool memory_write = s_.clearing || s_.step[7] || s_.step[10];
    const unsigned write_address = s_.clearing ? s_.sweep : ((s_.write_index << 1) | (s_.step[10] ? 1 : 0));
    unsigned read_address = in.read_enable ? (((in.read_index & 0xFF) << 1) | 1) : (s_.held_index << 1);
    if (s_.clearing) read_address = 0;
    if (in.read_enable) next.held_index = in.read_index & 0xFF;
    next.reading_q = in.read_enable;
    next.read_word = memory_[read_address];
    if (s_.reading_q) next.word_q = s_.read_word;

    // memories, reads see the contents before this edge
    if (memory_write) memory_[write_address] = word();
    if (window_write) window_[window_address] = window_data;

    s_ = next;
  }

  out.set.i = widen(s_.read_word);
  out.set.q = widen(s_.word_q);
}

}  // namespace otfb
