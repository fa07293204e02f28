// Decimator from 40 to 20 MS/s, model

#include "decimator.h"

#include <cstdlib>

#include "generated/filters.h"

namespace otfb {

namespace {

int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int64_t>(bits);
}

int64_t saturate18(int64_t value) { return value > 131071 ? 131071 : (value < -131072 ? -131072 : value); }

constexpr int kTruncate = filters::DECIMATOR_SHIFT - filters::DECIMATOR_GUARD;

}  // namespace

int64_t decimator::rounded_sum(const int64_t* line) {
  int64_t sum = filters::DECIMATOR_ROUNDING;
  for (int i = 0; i < filters::DECIMATOR_TAPS; i++) {
    const int64_t coeff = filters::DECIMATOR_COEFF[i < filters::DECIMATOR_UNIQUE ? i : filters::DECIMATOR_TAPS - 1 - i];
    const int64_t rounded = (std::llabs(coeff) * line[2 * i] + (int64_t{1} << (kTruncate - 1))) >> kTruncate;
    sum += coeff < 0 ? -rounded : rounded;
  }
  return sum;
}

int64_t decimator::scale(int64_t sum) {
  const int64_t tie = (int64_t{2} << filters::DECIMATOR_GUARD) - 1;
  return saturate18((sum >> filters::DECIMATOR_GUARD) + ((sum & tie) == tie ? 1 : 0));
}

void decimator::clear_control(state_t& s) {
  s.line.fill(0);
  s.held_i = 0;
  s.flag_valid.fill(false);
  s.flag_quadrature.fill(false);
  s.flag_keep.fill(false);
  s.out_valid = false;
}

void decimator::reset() { s_ = state_t{}; }

void decimator::clock(const decimatorInputs& in, decimatorOutputs& out) {
  if (in.rst) clear_control(s_);
  state_t next = s_;

  // The line stands for the transposed chain, which sees the same words in the same order.
  if (in.in_valid) {
    next.line[0] = wrap(in.in_sample, 18);
    for (int n = 1; n <= kSpan; n++) next.line[n] = s_.line[n - 1];
  }

  // flags
  next.flag_valid[1] = in.in_valid;
  next.flag_quadrature[1] = in.in_quadrature;
  next.flag_keep[1] = in.in_keep;
  for (int n = 2; n <= kStages; n++) {
    next.flag_valid[n] = s_.flag_valid[n - 1];
    next.flag_quadrature[n] = s_.flag_quadrature[n - 1];
    next.flag_keep[n] = s_.flag_keep[n - 1];
  }

  // sum of the newest word, carried to the stage of the chain's total
  next.sum[1] = rounded_sum(next.line.data());
  for (int n = 2; n <= 5; n++) next.sum[n] = s_.sum[n - 1];

  // round off the guard bits and saturate
  next.result = scale(s_.sum[5]);

  // pair I with Q
  const bool last = s_.flag_valid[kStages] && s_.flag_keep[kStages];
  if (last && !s_.flag_quadrature[kStages]) next.held_i = s_.result;
  next.out_valid = last && s_.flag_quadrature[kStages];
  if (next.out_valid) {
    next.out_i = s_.held_i;
    next.out_q = s_.result;
  }

  if (in.rst) clear_control(next);
  s_ = next;

  out.out = {s_.out_valid, static_cast<int32_t>(s_.out_i), static_cast<int32_t>(s_.out_q)};
}

}  // namespace otfb
