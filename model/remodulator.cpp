// Path sum and remodulator, model

#include "remodulator.h"

#include <stdexcept>

namespace otfb {

namespace {

int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int64_t>(bits);
}

int64_t saturate(int64_t value, int width) {
  const int64_t high = (int64_t{1} << (width - 1)) - 1;
  const int64_t low = -(int64_t{1} << (width - 1));
  return value > high ? high : (value < low ? low : value);
}

constexpr int kShift = 20;

}  // namespace

void remodulator::clear_control(state_t& s) {
  s.comb_i = s.comb_q = s.direct_i = s.direct_q = 0;
  s.stage.fill(false);
  s.dac_valid = false;
  s.drive_valid = false;
  s.clipped.fill(false);
  s.saturated = false;
}

void remodulator::reset() {
  s_ = state_t{};
  osc_.reset();
  wave_ = oscillatorOutputs{};
}

void remodulator::clock(const remodulatorInputs& in, remodulatorOutputs& out) {
  if (in.rst) clear_control(s_);
  state_t next = s_;
  const bool launch = (in.timing.phase & 1) == 0;

  // hold the latest word of each path and sum
  const iq_t& comb = in.comb_path;
  const iq_t& direct = in.direct_path;
  if (comb.valid) {
    next.comb_i = wrap(comb.i, 18);
    next.comb_q = wrap(comb.q, 18);
  }
  if (direct.valid) {
    next.direct_i = wrap(direct.i, 18);
    next.direct_q = wrap(direct.q, 18);
  }
  const int64_t loop_i = (comb.valid ? wrap(comb.i, 18) : s_.comb_i) + (direct.valid ? wrap(direct.i, 18) : s_.direct_i);
  const int64_t loop_q = (comb.valid ? wrap(comb.q, 18) : s_.comb_q) + (direct.valid ? wrap(direct.q, 18) : s_.direct_q);

  // add the tone and saturate once
  const int64_t total_i = loop_i + (in.tone.enable ? wrap(in.tone.i, 18) : 0);
  const int64_t total_q = loop_q + (in.tone.enable ? wrap(in.tone.q, 18) : 0);
  const int64_t sum_i = saturate(total_i, 18);
  const int64_t sum_q = saturate(total_q, 18);
  const bool clipped = sum_i != total_i || sum_q != total_q;

  // I by cosine, then Q by sine
  next.offset = in.timing.increment + in.loop_phase[in.timing.bank ? 1 : 0];
  next.stage[1] = launch;
  next.stage[2] = s_.stage[1] && wave_.out_valid;
  next.stage[3] = s_.stage[2];
  if (s_.stage[1] && wave_.out_valid && wave_.out_sine) throw std::logic_error("remodulator: oscillator out of step");
  if (launch) {
    next.operand = sum_i;
    next.waiting_q = sum_q;
  } else {
    next.operand = s_.waiting_q;
  }
  next.product = s_.operand * wave_.out_value;

  // difference, rounding, saturation and offset binary
  if (s_.stage[2]) next.first = s_.product + (int64_t{1} << (kShift - 1));
  next.dac_valid = s_.stage[3];
  const int64_t raw = (s_.first - s_.product) >> kShift;
  const bool in_range = raw == saturate(raw, 14);
  if (s_.stage[3]) next.dac_code = static_cast<uint32_t>(saturate(raw, 14) + 8192);

  // drive before the tone, and the launch's saturation with its code
  next.drive_valid = launch;
  if (launch) {
    next.drive_i = saturate(loop_i, 18);
    next.drive_q = saturate(loop_q, 18);
  }
  next.clipped[1] = launch && clipped;
  next.clipped[2] = s_.clipped[1];
  next.clipped[3] = s_.clipped[2];
  next.saturated = s_.stage[3] && (s_.clipped[3] || !in_range);

  if (in.rst) clear_control(next);
  const uint32_t offset = s_.offset;
  s_ = next;

  // the oscillator steps on the same edge
  oscillatorInputs wave_in;
  wave_in.rst = in.rst;
  wave_in.timing = in.timing;
  wave_in.offset = offset;
  osc_.clock(wave_in, wave_);

  out.dac_valid = s_.dac_valid;
  out.dac_code = s_.dac_code;
  out.drive.valid = s_.drive_valid;
  out.drive.i = static_cast<int32_t>(s_.drive_i);
  out.drive.q = static_cast<int32_t>(s_.drive_q);
  out.saturated = s_.saturated;
}

}  // namespace otfb
