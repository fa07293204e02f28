// Return resampler from the grid to 40 MS/s, model

#include "return_resampler.h"

namespace otfb {

void return_resampler::reset() {
  sets_.reset();
  sets_out_ = {};
  horner_.reset();
  s_ = state_t{};
}

void return_resampler::clock(const return_resamplerInputs& in, return_resamplerOutputs& out) {
  if (in.rst) {
    reset();
  } else {
    const uint32_t delayed = s_.mu_line[(s_.slot - (kCaptureDelay + 1)) & 15];
    const int64_t mu = int64_t{delayed & 0x3FFFF} - (int64_t{1} << 17);

    state_t next = s_;
    next.strobe = in.timing.out_strobe;
    next.target = (in.timing.out_base + 3) & 0x1FF;
    next.slot = (s_.slot + 1) & 15;
    next.mu_line[s_.slot] = in.timing.out_mu & 0x3FFFF;

    next.zero_line[1] = in.timing.out_strobe && in.timing.out_zero;
    for (int n = 2; n <= kLatency; n++) next.zero_line[n] = s_.zero_line[n - 1];

    next.strobe_delay[1] = s_.strobe;
    for (int n = 2; n <= kCaptureDelay; n++) next.strobe_delay[n] = s_.strobe_delay[n - 1];
    next.target_delay[1] = s_.target;
    for (int n = 2; n < kReadDelay; n++) next.target_delay[n] = s_.target_delay[n - 1];

    // the pipeline loads the set shown during this clock
    horner_.clock(s_.strobe_delay[kCaptureDelay], sets_out_.set, mu);

    return_setsInputs sets_in;
    sets_in.in = in.in;
    sets_in.in_index = in.in_index;
    sets_in.read_enable = read_enable();
    sets_in.read_index = read_index();
    sets_.clock(sets_in, sets_out_);
    s_ = next;
  }

  out.out = horner_.out();
  if (s_.zero_line[kLatency]) out.out.i = out.out.q = 0;
}

}  // namespace otfb
