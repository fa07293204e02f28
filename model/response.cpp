// Loop response unit, model

#include "response.h"

#include "oscillator.h"

namespace otfb {

namespace {

constexpr int kToneShift = 17;
constexpr uint32_t kCountMask = 0xFFFFFF;

int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int64_t>(bits);
}

int64_t round_tone(int64_t scaled) { return wrap((scaled + (int64_t{1} << (kToneShift - 1))) >> kToneShift, 18); }

// bitwise OR of two stream words, as the selection stages form it
iq_t merge(const iq_t& a, const iq_t& b) {
  iq_t out;
  out.valid = a.valid || b.valid;
  out.i = static_cast<int32_t>(wrap((a.i | b.i) & 0x3FFFF, 18));
  out.q = static_cast<int32_t>(wrap((a.q | b.q) & 0x3FFFF, 18));
  return out;
}

struct Sum {
  uint32_t low = 0, high = 0, high_addend = 0;
  bool carry = false;

  void step(int64_t addend) {
    const uint64_t low_sum = uint64_t{low} + (static_cast<uint64_t>(addend) & 0xFFFFFFFFu);
    const uint32_t next_high = high + high_addend + (carry ? 1u : 0u);
    low = static_cast<uint32_t>(low_sum);
    carry = (low_sum >> 32) & 1;
    high_addend = static_cast<uint32_t>(wrap(addend >> 32, 4));
    high = next_high;
  }

  int64_t value() const { return static_cast<int64_t>((uint64_t{high} << 32) | low); }
};

struct Pair {
  int64_t cosine = 0, sine = 0;
};

}  // namespace

bool operator==(const response_result_t& a, const response_result_t& b) {
  return a.state == b.state && a.tripped == b.tripped && a.harmonic_changed == b.harmonic_changed &&
         a.detect_i == b.detect_i && a.detect_q == b.detect_q && a.drive_i == b.drive_i && a.drive_q == b.drive_q &&
         a.detect_count == b.detect_count && a.drive_count == b.drive_count && a.saturated == b.saturated &&
         a.harmonic_start == b.harmonic_start && a.harmonic_end == b.harmonic_end &&
         a.frequency_start == b.frequency_start && a.frequency_end == b.frequency_end;
}

struct response_unit::State {
  response_config_t held;
  bool odd = false;
  bool reset_held = true;

  // generator and scaling
  oscillator generator;
  oscillatorOutputs wave;
  bool product_cosine = false, product_sine = false;
  int64_t scaled = 0;
  int64_t tone_i = 0;
  tone_t source;
  int64_t unit_cosine = 0;
  std::array<Pair, 4> unit_tone{};

  // fan-out
  tone_t fan_tone;
  bool fan_on = false;
  uint32_t fan_excited = 0, fan_detection = 0;
  std::array<tone_t, kChannels> leaf{};
  uint32_t drive_select = 0, detect_select = 0;

  // selection
  std::array<iq_t, 2> detect_half{}, drive_half{};
  std::array<bool, 2> saturated_half{};
  iq_t detect_word, drive_word;
  bool saturated_word = false;

  // state machine
  uint32_t state = kResponseIdle;
  uint32_t skipped = 0, detect_limit = 0, drive_limit = 0;
  uint32_t detect_count = 0, drive_count = 0, saturated_count = 0;
  uint32_t quiet = 0;
  bool tripped = false, harmonic_changed = false;
  uint32_t harmonic_previous = 0;
  uint32_t harmonic_start = 0, harmonic_end = 0, frequency_start = 0, frequency_end = 0;

  // detection
  int64_t detect_sample_i = 0, detect_sample_q = 0;
  Pair detect_tone;
  uint32_t detect_step = 0;  // bits 0 to 3
  uint32_t detect_target = 0, detect_product_target = 0;
  int64_t detect_operand = 0, detect_factor = 0, detect_product = 0;

  // drive
  int64_t drive_sample_i = 0, drive_sample_q = 0;
  Pair drive_tone;
  uint32_t drive_step = 0;        // bits 0 and 1
  uint32_t saturation_delay = 0;  // bits 1 and 2
  bool saturation_take = false;
  uint32_t drive_target = 0, drive_product_target = 0;
  std::array<int64_t, 2> drive_operand{}, drive_factor{}, drive_product{};

  std::array<Sum, 4> sums{};

  // Registers with an asynchronous reset
  void clear_async() {
    held = response_config_t{};
    odd = false;
    reset_held = true;
    product_cosine = product_sine = false;
    fan_tone = tone_t{};
    fan_on = false;
    fan_excited = fan_detection = 0;
    leaf.fill(tone_t{});
    drive_select = detect_select = 0;
    detect_half.fill(iq_t{});
    drive_half.fill(iq_t{});
    saturated_half.fill(false);
    detect_word = drive_word = iq_t{};
    saturated_word = false;
    detect_limit = drive_limit = 0;
    clear_pipeline();
    state = kResponseIdle;
  }


  // pipeline flags, cleared at once by a reset and by a start or an abort
  void clear_pipeline() {
    detect_step = detect_target = detect_product_target = 0;
    drive_step = saturation_delay = 0;
    saturation_take = false;
    drive_target = drive_product_target = 0;
  }

  // counts, records and sums, cleared at a clock edge by a start, an abort or the reset's flop
  void clear_result() {
    skipped = quiet = 0;
    tripped = harmonic_changed = false;
    detect_count = drive_count = saturated_count = 0;
    harmonic_start = harmonic_end = frequency_start = frequency_end = 0;
    sums.fill(Sum{});
  }
};

response_unit::response_unit() : state_(std::make_unique<State>()) { reset(); }

response_unit::~response_unit() = default;

void response_unit::reset() {
  *state_ = State{};
  state_->generator.reset();
}

void response_unit::clock(const response_unitInputs& in, response_unitOutputs& out) {
  State& s = *state_;
  if (in.rst) s.clear_async();
  State n = s;
  const oscillatorOutputs& wave = s.wave;

  n.held = in.settings;
  n.odd = !s.odd;

  // scale the unit tone, cosine then sine
  n.product_cosine = wave.out_valid && !wave.out_sine;
  n.product_sine = wave.out_valid && wave.out_sine;
  n.scaled = static_cast<int64_t>(s.held.amplitude & 0x7FFF) * wave.out_value;
  if (s.product_cosine) n.tone_i = round_tone(s.scaled);
  if (s.product_sine) {
    n.source.enable = false;
    n.source.i = static_cast<int32_t>(s.tone_i);
    n.source.q = static_cast<int32_t>(round_tone(s.scaled));
  }
  if (wave.out_valid && !wave.out_sine) n.unit_cosine = wave.out_value;
  if (wave.out_valid && wave.out_sine) {
    for (int k = 3; k > 0; k--) n.unit_tone[k] = s.unit_tone[k - 1];
    n.unit_tone[0] = {s.unit_cosine, wave.out_value};
  }

  // fan out
  n.fan_tone = s.source;
  n.fan_on = s.held.tone_on;
  n.fan_excited = s.held.excited_channel & 7;
  n.fan_detection = s.held.detection_channel & 7;
  n.drive_select = n.detect_select = 0;
  for (int c = 0; c < kChannels; c++) {
    n.leaf[c].enable = s.fan_on && s.fan_excited == static_cast<uint32_t>(c);
    n.leaf[c].i = s.fan_tone.i;
    n.leaf[c].q = s.fan_tone.q;
    if (s.fan_excited == static_cast<uint32_t>(c)) n.drive_select |= 1u << c;
    if (s.fan_detection == static_cast<uint32_t>(c)) n.detect_select |= 1u << c;
  }

  // select in two OR stages
  for (int h = 0; h < 2; h++) {
    iq_t detect, drive;
    bool saturated = false;
    for (int c = 4 * h; c < 4 * h + 4; c++) {
      detect = merge(detect, in.detected[c]);
      drive = merge(drive, in.drive[c]);
      saturated = saturated || in.saturated[c];
    }
    n.detect_half[h] = detect;
    n.drive_half[h] = drive;
    n.saturated_half[h] = saturated;
  }
  n.detect_word = merge(s.detect_half[0], s.detect_half[1]);
  n.drive_word = merge(s.drive_half[0], s.drive_half[1]);
  n.saturated_word = s.saturated_half[0] || s.saturated_half[1];

  // state machine
  const bool flush = in.request.start || in.request.abort;
  n.reset_held = false;
  const bool busy = s.state == kResponseSettling || s.state == kResponseAccumulating;
  const bool detect_full = s.detect_count == s.detect_limit;
  const bool drive_full = s.drive_count == s.drive_limit;
  const bool first_sample = s.state == kResponseSettling && s.detect_word.valid && s.skipped == (s.held.settle & kCountMask);
  const bool detect_take = s.detect_word.valid && (first_sample || (s.state == kResponseAccumulating && !detect_full));
  const bool drive_take = s.drive_word.valid && (first_sample || (s.state == kResponseAccumulating && !drive_full));

  n.detect_limit = static_cast<uint32_t>((uint64_t{1} << (s.held.window & 31)) & kCountMask);
  n.drive_limit = static_cast<uint32_t>((uint64_t{2} << (s.held.window & 31)) & kCountMask);
  n.harmonic_previous = in.harmonic & 0x7F;

  if (flush) n.state = in.request.abort ? kResponseIdle : kResponseSettling;
  else if (first_sample) n.state = kResponseAccumulating;
  else if (s.state == kResponseAccumulating && detect_full && drive_full && s.quiet == 7) n.state = kResponseDone;

  const bool clear = flush || s.reset_held;
  if (clear) {
    n.clear_result();
  } else {
    if (s.state == kResponseSettling && s.detect_word.valid && !first_sample) n.skipped = (s.skipped + 1) & kCountMask;
    if (first_sample) {
      n.harmonic_start = in.harmonic & 0x7F;
      n.frequency_start = in.frequency;
    }
    if (detect_take || drive_take) n.quiet = 0;
    else if (s.quiet != 7) n.quiet = s.quiet + 1;
    if (detect_take) {
      n.detect_count = (s.detect_count + 1) & kCountMask;
      n.harmonic_end = in.harmonic & 0x7F;
      n.frequency_end = in.frequency;
    }
    if (drive_take) n.drive_count = (s.drive_count + 1) & kCountMask;
    if (s.saturation_take && s.saturated_word) n.saturated_count = (s.saturated_count + 1) & kCountMask;
    if (busy && in.drives_tripped) n.tripped = true;
    if (busy && (in.harmonic & 0x7F) != s.harmonic_previous) n.harmonic_changed = true;
  }

  // detection: capture, then I·c, Q·s, Q·c and I·(−s)
  if (s.detect_word.valid) {
    n.detect_sample_i = s.detect_word.i;
    n.detect_sample_q = s.detect_word.q;
    n.detect_tone = s.unit_tone[3];
  }
  const uint32_t ds = s.detect_step;
  if (ds & 1) {
    n.detect_operand = s.detect_sample_i;
    n.detect_factor = s.detect_tone.cosine;
  } else if (ds & 2) {
    n.detect_operand = s.detect_sample_q;
    n.detect_factor = s.detect_tone.sine;
  } else if (ds & 4) {
    n.detect_operand = s.detect_sample_q;
    n.detect_factor = s.detect_tone.cosine;
  } else {
    n.detect_operand = s.detect_sample_i;
    n.detect_factor = wrap(-s.detect_tone.sine, 18);
  }
  n.detect_product = s.detect_operand * s.detect_factor;

  // drive: capture, then I·c with Q·c and Q·s with I·(−s)
  if (s.drive_word.valid) {
    n.drive_sample_i = s.drive_word.i;
    n.drive_sample_q = s.drive_word.q;
    n.drive_tone = s.unit_tone[3];
  }
  if (s.drive_step & 1) {
    n.drive_operand = {s.drive_sample_i, s.drive_sample_q};
    n.drive_factor = {s.drive_tone.cosine, s.drive_tone.cosine};
  } else {
    n.drive_operand = {s.drive_sample_q, s.drive_sample_i};
    n.drive_factor = {s.drive_tone.sine, wrap(-s.drive_tone.sine, 18)};
  }
  for (int k = 0; k < 2; k++) n.drive_product[k] = s.drive_operand[k] * s.drive_factor[k];

  // pipeline flags, cleared by a start or an abort
  if (flush) {
    n.clear_pipeline();
  } else {
    n.detect_step = ((ds << 1) | (detect_take ? 1u : 0u)) & 15;
    n.detect_target = ((ds & 12) ? 2u : 0u) | ((ds & 3) ? 1u : 0u);
    n.detect_product_target = s.detect_target;
    n.drive_step = ((s.drive_step << 1) | (drive_take ? 1u : 0u)) & 3;
    n.saturation_delay = ((s.saturation_delay << 1) & 4) | (drive_take ? 2u : 0u);
    n.saturation_take = (s.saturation_delay & 4) != 0;
    n.drive_target = (s.drive_step & 3) ? 3u : 0u;
    n.drive_product_target = s.drive_target;
  }

  // sums
  const std::array<int64_t, 4> addend = {
      (s.detect_product_target & 1) ? s.detect_product : 0, (s.detect_product_target & 2) ? s.detect_product : 0,
      (s.drive_product_target & 1) ? s.drive_product[0] : 0, (s.drive_product_target & 2) ? s.drive_product[1] : 0};
  if (!clear)
    for (int k = 0; k < 4; k++) n.sums[k].step(addend[k]);

  // the reset holds the registers with an asynchronous reset, and the others clear at its edges
  if (in.rst) {
    n.clear_async();
    n.clear_result();
  }

  // the generator steps on the same edge
  oscillatorInputs generator_in;
  generator_in.rst = in.rst;
  generator_in.timing.phase = s.odd ? 1 : 0;
  generator_in.timing.increment = static_cast<uint32_t>(s.held.frequency);
  generator_in.offset = 0;
  n.generator = s.generator;
  n.generator.clock(generator_in, n.wave);
  s = std::move(n);

  for (int c = 0; c < kChannels; c++) out.tone[c] = s.leaf[c];
  out.drive_select = s.drive_select;
  out.detect_select = s.detect_select;
  response_result_t& r = out.result;
  r.state = s.state;
  r.tripped = s.tripped;
  r.harmonic_changed = s.harmonic_changed;
  r.detect_i = s.sums[0].value();
  r.detect_q = s.sums[1].value();
  r.drive_i = s.sums[2].value();
  r.drive_q = s.sums[3].value();
  r.detect_count = s.detect_count;
  r.drive_count = s.drive_count;
  r.saturated = s.saturated_count;
  r.harmonic_start = s.harmonic_start;
  r.harmonic_end = s.harmonic_end;
  r.frequency_start = s.frequency_start;
  r.frequency_end = s.frequency_end;
  out.source = s.source;
  out.detect = {(s.detect_step & 1) != 0, static_cast<int32_t>(s.detect_sample_i), static_cast<int32_t>(s.detect_sample_q),
                static_cast<int32_t>(s.detect_tone.cosine), static_cast<int32_t>(s.detect_tone.sine)};
  out.drive = {(s.drive_step & 1) != 0, static_cast<int32_t>(s.drive_sample_i), static_cast<int32_t>(s.drive_sample_q),
               static_cast<int32_t>(s.drive_tone.cosine), static_cast<int32_t>(s.drive_tone.sine)};
}

}  // namespace otfb
