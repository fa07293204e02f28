// Timing engine model

#include "timing_engine.h"

#include <algorithm>
#include <climits>

namespace otfb {

namespace {

constexpr uint64_t kOne = uint64_t(1) << 32;
constexpr uint64_t kMask36 = (uint64_t(1) << 36) - 1;
constexpr uint64_t kClocksPerGrid = 5120000000ull;  // 80 MHz * 4096 / 64
constexpr uint64_t kIncrementDivisor = 78125;       // 40e6 / 2^9

// Two's complement wrap to a width
int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t(1) << width) - 1;
  uint64_t bits = uint64_t(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return int64_t(bits);
}

int64_t clamp(int64_t value, int64_t limit) {
  if (value > limit) return limit;
  if (value < -limit) return -limit;
  return value;
}

// (x + 2^(s-1)) >> s, arithmetic
int64_t round_shift(int64_t value, int shift) {
  return (value + (int64_t(1) << (shift - 1))) >> shift;
}

timing_t idle_bundle(int phase) {
  timing_t bundle;
  bundle.phase = uint8_t(phase % 4);
  return bundle;
}

}  // namespace

bool operator==(const timing_t& a, const timing_t& b) {
  return a.phase == b.phase && a.running == b.running && a.locked == b.locked &&
         a.grid_fire == b.grid_fire && a.grid_frac == b.grid_frac && a.grid_index == b.grid_index &&
         a.restart == b.restart && a.out_strobe == b.out_strobe && a.out_base == b.out_base &&
         a.out_mu == b.out_mu && a.out_zero == b.out_zero && a.bank == b.bank && a.increment == b.increment;
}

bool operator==(const harmonic_status_t& a, const harmonic_status_t& b) {
  return a.harmonic == b.harmonic && a.harmonic_next == b.harmonic_next && a.armed == b.armed &&
         a.committed == b.committed && a.done == b.done && a.fault == b.fault && a.bank == b.bank &&
         a.settled == b.settled && a.turn_count == b.turn_count && a.switch_turn == b.switch_turn;
}

bool operator==(const switch_record_t& a, const switch_record_t& b) {
  return a.harmonic_before == b.harmonic_before && a.harmonic_after == b.harmonic_after &&
         a.frequency == b.frequency && a.lock_error == b.lock_error && a.lock_good == b.lock_good && a.trim == b.trim;
}

bool operator==(const timing_status_t& a, const timing_status_t& b) {
  return a.words_accepted == b.words_accepted && a.crc_errors == b.crc_errors &&
         a.sequence_errors == b.sequence_errors && a.sequence_gaps == b.sequence_gaps &&
         a.range_errors == b.range_errors && a.dropped_words == b.dropped_words && a.frequency == b.frequency &&
         a.tag_fault == b.tag_fault;
}

timing_ratios compute_ratios(uint32_t frequency, unsigned harmonic, unsigned harmonic_next, unsigned external_delay,
                             unsigned fixed_delay, unsigned carrier_sum, unsigned group_delay) {
  timing_ratios r;
  const uint64_t f = frequency & 0x3FFFFFFFu;

  // T_g = floor(5.12e9 * 2^32 / F), split to stay inside 64 bits
  const uint64_t whole = kClocksPerGrid / f;
  const uint64_t rest = kClocksPerGrid % f;
  r.period = ((whole << 32) + (rest << 32) / f) & kMask36;
  r.trim_limit = uint32_t((r.period >> 15) + (r.period >> 16) + (r.period >> 18)) & 0x3FFFFFu;

  // R = floor(F * 2^32 / 5.12e9)
  r.ratio_full = uint32_t(((f << 32) / kClocksPerGrid) & 0x3FFFFFFFu);
  r.ratio = r.ratio_full >> 12;

  // D = floor((T_fix + T_ext) * R / 2^22) + G
  const uint64_t fixed_sum = uint64_t(fixed_delay) + external_delay;
  r.delay = uint32_t(((fixed_sum * r.ratio_full) >> 22) + group_delay) & 0x7FFFFFFu;

  // u = floor(F * 2^18 / 78125) and w = floor(u * T_x / 2^9), per unit harmonic with 7 guard bits
  r.unit = uint32_t((f << 18) / kIncrementDivisor);
  r.unit_advance = (uint64_t(r.unit) * (carrier_sum & 0x1FFFF)) >> 9;

  // INC_h = floor(h * u / 2^7) and ADV_h = floor(h * w / 2^7) modulo 2^32
  r.increment = uint32_t((uint64_t(harmonic & 0x7F) * r.unit) >> 7);
  r.increment_next = uint32_t((uint64_t(harmonic_next & 0x7F) * r.unit) >> 7);
  r.advance = uint32_t((uint64_t(harmonic & 0x7F) * r.unit_advance) >> 7);
  r.advance_next = uint32_t((uint64_t(harmonic_next & 0x7F) * r.unit_advance) >> 7);
  return r;
}

timing_engine::timing_engine(unsigned fixed_delay, unsigned carrier_delay, unsigned group_delay,
                             int return_lead, int fanout_stages)
    : fixed_delay_(fixed_delay & 0xFFFF),
      carrier_delay_(carrier_delay & 0xFFFF),
      group_delay_(group_delay & 0xFFFFFF),
      return_lead_(return_lead),
      fanout_stages_(fanout_stages) {
  slip_ = return_lead_ + kRelabelStages - kPositionStages;
  ring_size_ = 1;
  while (ring_size_ < slip_) ring_size_ <<= 1;
  out_parity_ = ((return_lead_ + latency()) % 2) != 0;
  reset();
}

void timing_engine::reset() {
  state_t fresh;
  fresh.ring.assign(ring_size_, 0);
  fresh.strobe_chain.assign(slip_, false);
  fresh.source = idle_bundle(fanout_stages_);
  for (int level = 1; level <= fanout_stages_; ++level)
    fresh.tree.push_back(idle_bundle(fanout_stages_ - level));
  s_ = fresh;
}

void timing_engine::clock(const timing_engineInputs& in, timing_engineOutputs& out) {
  const state_t& s = s_;
  state_t n = s_;

  // Ports during this clock
  const bool word_read = in.word_valid && s.ready && !s.busy && !in.harmonic_request.hold;
  out.word_read = word_read;
  for (auto& copy : out.timing) copy = s.tree.back();
  out.timing_common = s.tree.back();
  out.status = timing_status_t{};
  out.status.words_accepted = s.words_accepted;
  out.status.frequency = s.frequency;
  out.status.tag_fault = s.tag_fault;
  out.word_accepted = s.applying;
  out.tag_fault = s.tag_fault;
  out.harmonic_status.harmonic = s.harmonic;
  out.harmonic_status.harmonic_next = s.harmonic_next;
  out.harmonic_status.armed = s.armed;
  out.harmonic_status.committed = s.committed;
  out.harmonic_status.done = s.done_switch;
  out.harmonic_status.fault = s.harmonic_fault;
  out.harmonic_status.bank = s.bank;
  out.harmonic_status.settled = s.settled;
  out.harmonic_status.turn_count = s.turn_count;
  out.harmonic_status.switch_turn = s.switch_turn;
  out.harmonic_fault = s.harmonic_fault;
  out.live_record.harmonic_before = s.harmonic;
  out.live_record.harmonic_after = s.harmonic;
  out.live_record.frequency = s.frequency;
  out.live_record.lock_error = s.lock_error;
  out.live_record.lock_good = s.lock_good;
  out.live_record.trim = s.trim_applied;
  out.switch_record = s.switch_record;

  // Carrier delay, registered from the setting
  n.carrier_sum = (carrier_delay_ + in.settings.external_delay) & 0x1FFFF;

  // Harmonic register writes
  const harmonic_request_t& request = in.harmonic_request;
  if (request.write_harmonic) {
    n.harmonic = request.value & 0x7F;
    n.harmonic_fault = false;
  }
  if (request.write_next && !s.armed) {
    n.harmonic_next = request.value & 0x7F;
    n.armed = true;
    n.done_switch = false;
  }
  if (request.cancel && !s.committed) n.armed = false;

  // Switch flag of the word read: its first flagged word commits an armed switch
  // once the grid has settled, and faults when nothing is armed or before that
  const bool first = word_read && (in.word_frequency >> 31) != 0 && !s.previous_flag;
  const bool flag_edge = first && s.settled;
  const bool commit = flag_edge && s.armed && !s.committed;
  if (word_read) {
    const bool flag = (in.word_frequency >> 31) != 0;
    n.previous_flag = flag;
    n.read_commit = commit;
    n.read_epoch = s.epoch;
    if (commit) {
      n.committed = true;
      // the first sample 0 whose ramp start leaves the 65 clocks to the results and M:
      // the predicted one, Y - T_x >= 104 (Q.8), or the one 64 T_eff later (Q.11)
      const int32_t slack = (s.prediction >> 3) - int32_t(s.carrier_sum);
      const int32_t follow = slack * 8 + (s.prediction & 7) + 2 * int32_t(s.period_step >> 16);
      uint32_t turns = 2;
      if (slack >= (kChooseMargin + kCommitToEffect) * 256) turns = 0;
      else if (follow >= (kChooseMargin + kCommitToEffect - 64) * 2048) turns = 1;
      n.turns_left = turns;  // counted down below by a fire in this clock
      n.switch_label = ((s.label_index >> 6) + ((s.label_index & 63) != 0 ? 1 : 0) + turns) & 7;
      n.zero_active = true;
    }
    if (first && (!s.armed || !s.settled)) n.harmonic_fault = true;
  }

  // Word intake and per-word arithmetic
  n.ready = true;
  n.done = false;
  if (word_read) {
    n.busy = true;
    n.step = 0;
    n.computing = compute_ratios(in.word_frequency, s.harmonic, s.armed ? s.harmonic_next : s.harmonic,
                                 in.settings.external_delay, fixed_delay_, s.carrier_sum, group_delay_);
  } else if (s.busy) {
    n.step = s.step + 1;
    if (s.step == kDoneStep) {
      n.done = true;
      n.result = s.computing;
    }
    if (s.step == kRatioSteps - 1) n.busy = false;
    if (s.step == kPassEnds[0]) n.increment = s.computing.increment;
    if (s.step == kPassEnds[1]) n.increment_next = s.computing.increment_next;
    if (s.step == kPassEnds[2]) n.advance = s.computing.advance;
    if (s.step == kPassEnds[3]) n.advance_next = s.computing.advance_next;
  }
  n.carrier_done = s.busy && s.step == kRatioSteps - 1;
  if (word_read) n.pending_frequency = in.word_frequency & 0x3FFFFFFFu;

  // Period group first, the rest one clock later
  n.applying = s.done;
  if (s.done) {
    n.period = s.result.period;
    n.trim_limit = s.result.trim_limit;
    n.frequency = s.pending_frequency;
    if (s.words_accepted != 0xFFFF) n.words_accepted = s.words_accepted + 1;
  }
  if (s.applying) {
    n.running = true;
    n.ratio = s.result.ratio;
    n.delay = s.result.delay;
  }

  // Trim and period step
  const int64_t limit_next = s.done ? s.result.trim_limit : s.trim_limit;
  n.trim_applied = int32_t(clamp(s.trim, limit_next));
  n.period_step = (s.period - uint64_t(int64_t(s.trim_applied)) - kOne) & kMask36;

  // Grid accumulator
  const bool fire = s.running && (s.grid_time >> 32) == 0;
  if (s.running) {
    n.grid_time = (s.grid_time + (fire ? s.period_step : (kMask36 + 1 - kOne))) & kMask36;
    if (fire) n.raw_index = (s.raw_index + 1) & 511;
  }

  // Count turns and predict t_s of the next turn's sample 0 at every fire of a sample
  // labelled 0, then count the prediction down by one clock per clock
  const bool turn_fire = fire && (s.label_index & 63) == 0;
  if (turn_fire && n.turns_left != 0) n.turns_left = n.turns_left - 1;
  if (turn_fire) {
    const uint32_t period16 = uint32_t(s.period_step >> 16);
    const uint32_t fraction = uint32_t(s.grid_time >> 16) & 0xFFFF;
    n.prediction = int32_t(2 * period16 + (fraction >> 5) + 7 * 2048);
  } else {
    n.prediction = wrap(s.prediction - 2048, 22);
  }


  // Re-arm on a change of the tag offset
  n.offset_seen = in.settings.tag_offset;
  n.rearm = in.settings.tag_offset != s.offset_seen;

  // Tag synchronizer and delay
  const bool tag_rise = s.tag_sync1 && !s.tag_previous;
  const bool tag_now = s.tag_waiting && s.tag_count == 0 && !s.rearm;
  n.tag_sync0 = in.tag_async;
  n.tag_sync1 = s.tag_sync0;
  n.tag_previous = s.tag_sync1;
  if (tag_now || s.rearm) {
    n.tag_waiting = false;
  } else if (s.tag_waiting) {
    n.tag_count = uint16_t(s.tag_count - 1);
  } else if (tag_rise) {
    n.tag_waiting = true;
    n.tag_count = in.settings.tag_offset;
  }

  // Snapshot at the delayed tag
  n.snap_valid = tag_now && s.running;
  if (tag_now) {
    n.snap_raw = s.raw_index;
    n.snap_previous = 2 * s.grid_time > s.period;
  }

  // First relabel
  const uint16_t zero_raw = (s.snap_raw - (s.snap_previous ? 1 : 0)) & 511;
  const bool relabel_now = s.snap_valid && !s.locked && !s.rearm;
  if (s.rearm) n.locked = false;
  else if (relabel_now) n.locked = true;
  if (relabel_now) n.label_index = (s.raw_index + (fire ? 1 : 0) - zero_raw) & 511;
  else if (fire) n.label_index = (s.label_index + 1) & 511;

  // The grid settles at the first fire labelled 0 after the relabel
  if (s.rearm) n.settled = false;
  else if (s.locked && turn_fire) n.settled = true;

  // Serial judgement and trim update: g, T_g, L and n taken at the delayed tag,
  // the tag judged at count 54 and the trim loaded at the end of count 127
  const bool idle = s.serial_count == 0;
  const bool take = tag_now && idle;
  const bool check = s.snap_valid && s.locked && !s.rearm;
  if (idle) n.serial_count = take ? 15 : 0;
  else if (s.serial_count == 15 && !check) n.serial_count = 0;
  else n.serial_count = (s.serial_count + 1) & 127;
  if (take) {
    n.serial_time = s.grid_time;
    n.serial_period = s.period;
    n.serial_limit = s.trim_limit;
    n.serial_label = s.label_index & 63;
  }

  // a tag that falls while an update runs is bad, and so is the running one
  const bool extra_tag = s.refused && check;
  bool tag_good = false;
  bool tag_bad = extra_tag;
  if (s.serial_count == 54 && !s.dropped && !s.rearm) {
    int64_t multiple = 0;
    bool index_inside = true;
    const int64_t period = int64_t(s.serial_period);
    switch (s.serial_label) {
      case 62: multiple = -2 * period; break;
      case 63: multiple = -period; break;
      case 0: multiple = 0; break;
      case 1: multiple = period; break;
      case 2: multiple = 2 * period; break;
      case 3: multiple = 3 * period; break;
      default: index_inside = false; break;
    }
    const int64_t error = int64_t(s.serial_time) - multiple;
    tag_good = index_inside && error <= 2 * period && error >= -2 * period && !s.doubled && !extra_tag;
    tag_bad = tag_bad || !tag_good;
    n.tag_error = error;
    n.lock_error = int32_t(std::clamp<int64_t>(error >> 8, INT32_MIN, INT32_MAX));
    n.lock_good = tag_good;
  }
  n.refused = tag_now && !idle;
  n.doubled = !take && (s.doubled || extra_tag);
  n.dropped = !take && (s.dropped || s.rearm);
  if (s.serial_count == 54) n.update = tag_good;

  if (s.serial_count == 127 && s.update) {
    const int64_t limit = s.serial_limit;
    const int64_t integral_sum = int32_t(s.integral + int32_t(round_shift(s.tag_error, 17)));
    const int32_t integral = int32_t(clamp(integral_sum, limit << 8));
    const int64_t trim_sum = round_shift(integral, 8) + int32_t(round_shift(s.tag_error, 15));
    n.integral = integral;
    n.trim = int32_t(clamp(trim_sum, limit));
  }

  // Missing tag and fault level
  const bool window_end = fire && s.locked && (s.label_index & 63) == 2;
  const bool missing = window_end && !(s.tag_seen || tag_now);
  if (window_end) n.tag_seen = false;
  else if (tag_now) n.tag_seen = true;
  if (s.rearm) n.fault = false;
  else if (missing || tag_bad) n.fault = true;
  else if (tag_good) n.fault = false;
  n.tag_fault = !s.locked || s.fault;

  // Latest grid sample before this clock
  n.core_phase = (s.core_phase + 1) & 3;
  if (fire) {
    n.have_fire = true;
    n.age = 1;
    n.last_raw = s.raw_index;
    n.last_frac = uint16_t(s.grid_time >> 16);
    n.last_delay = s.delay;
    n.last_ratio = s.ratio;
  } else if (s.age != 15) {
    n.age = s.age + 1;
  }

  // History position of the output instant
  n.position_strobe[0] = s.have_fire && ((s.core_phase & 1) != 0) == out_parity_;
  n.position_strobe[1] = s.position_strobe[0];
  n.position_strobe[2] = s.position_strobe[1];
  n.position_time = ((((s.age & 15) << 16) - s.last_frac) >> 2) & 0x3FFFF;
  n.position_ratio = s.last_ratio;
  n.position_sum[0] = ((((s.last_raw - 64) & 511u) << 18) + s.last_delay) & 0x7FFFFFF;
  n.position_product = uint32_t((uint64_t(s.position_time) * s.position_ratio) >> 16) & 0x7FFFF;
  n.position_sum[1] = s.position_sum[0];
  n.position = (s.position_sum[1] + s.position_product) & 0x7FFFFFF;

  // Delay to the output clock
  n.ring[s.ring_write] = s.position;
  n.slipped_position = s.ring[(s.ring_write - (slip_ - 1)) & (ring_size_ - 1)];
  n.ring_write = (s.ring_write + 1) & (ring_size_ - 1);
  for (int i = slip_ - 1; i > 0; --i) n.strobe_chain[i] = s.strobe_chain[i - 1];
  n.strobe_chain[0] = s.position_strobe[kPositionStages - 1];
  const bool slipped_strobe = s.strobe_chain[slip_ - 1];

  // Grid pipe to the relabel point
  n.pipe[0] = slot_t{s.running, fire, uint16_t(s.grid_time >> 16), s.raw_index};
  for (int i = 1; i < kRelabelStages; ++i) n.pipe[i] = s.pipe[i - 1];

  // The word's tags follow its last carrier word
  if (s.carrier_done) n.word_epoch = s.read_epoch;

  // The bundle source assembles port clock s; prediction is t_s - s. A launch is
  // assembled when the source's phase is odd.
  const bool launch = (s.source.phase & 1) != 0;
  const int32_t index = s.prediction >> 12;  // launch index floor(Y / 2), straddle at 0
  const int32_t delta = int32_t(s.increment_next - s.increment);
  const bool after = s.word_epoch != s.epoch;

  // Choose the turn: the prediction must leave T_x + M clocks before t_s
  if (s.carrier_done && s.read_commit) n.pending = true;
  if (s.pending && s.turns_left == 0) {
    n.pending = false;
    n.starting = true;
    n.chosen_delta = delta;
  }

  // On the first launch clock after the choice take a, f0, the ramp start and S0
  if (s.starting && launch) {
    const uint32_t a = uint32_t(s.prediction) & 4095;
    const uint32_t one_less_a = 4096 - a;  // 1 - a, Q1.12
    const uint32_t start = (s.carrier_sum << 3) + one_less_a;  // T_x / 2 + 1 - a, Q.12
    n.starting = false;
    n.active = true;
    n.ramp_start = (start >> 12) & 511;
    n.fraction_a = a;
    n.fraction_f0 = start & 4095;
    n.product_step = 0;
    n.producing = true;
    n.ramp = 0;
  }

  // dINC a and dINC f0, rounded down, ready after 13 and 25 steps
  if (s.producing) {
    const int j = s.product_step;
    const int64_t chosen = s.chosen_delta;
    if (j == 12) n.straddle = uint32_t((chosen * int64_t(s.fraction_a)) >> 12);
    if (j == kProductSteps - 1) n.ramp = (chosen * int64_t(s.fraction_f0)) >> 12;
    n.product_step = j + 1;
    if (j == kProductSteps - 1) n.producing = false;
  }

  // Step through the ramp to the straddling launch
  uint32_t base = 0, addend = 0;
  bool bank = s.bank;
  const bool straddling = s.straddling;
  const int32_t whole = s.prediction >> 11;
  n.straddling = s.active && !launch && (whole == 1 || whole == 2);
  if (launch) {
    // the straddle is INC2 - dINC a
    base = after || straddling ? s.increment_next : s.increment;
    if (straddling) addend = uint32_t(0) - s.straddle;
    if (s.active && index == int32_t(s.ramp_start)) {
      n.ramp_first = true;
      n.ramp_on = true;
    }
    if (straddling) {
      n.switch_record = {s.harmonic, s.harmonic_next, s.frequency, s.lock_error, s.lock_good, s.trim_applied};
      n.epoch = !s.epoch;
      n.harmonic = s.harmonic_next;
      n.armed = false;
      n.committed = false;
      n.done_switch = true;
      n.switch_turn = uint16_t(s.turn_count + 1);
      n.active = false;
      n.ramp_on = false;
      n.restart_window = true;
    }
  } else {
    base = after ? s.advance_next : s.advance;
    if (s.ramp_on) {
      addend = uint32_t(s.ramp);
      n.ramp = wrap(s.ramp + delta, 33);
    }
    if (s.ramp_first) {
      bank = !s.bank;
      n.bank = bank;
      n.ramp_first = false;
    }
  }

  // Label and assemble the bundle
  const slot_t& slot = s.pipe[kRelabelStages - 1];
  n.source.phase = (s.source.phase + 1) & 3;
  n.source.running = slot.running;
  n.source.grid_fire = slot.fire;
  n.source.out_strobe = slipped_strobe;
  if (relabel_now) {
    n.relabel_pending = true;
    n.relabel_target = zero_raw;
  } else if (s.rearm) {
    n.relabel_pending = false;
    n.source.locked = false;
  }
  const uint32_t fire_label = (slot.raw + s.label_offset) & 511;
  const uint32_t base_label = ((s.slipped_position >> 18) + s.label_offset) & 511;
  const bool switch_fire = s.restart_window && slot.fire && (fire_label >> 6) == s.switch_label;
  const bool relabel_hit = s.relabel_pending && slot.fire && slot.raw == s.relabel_target && !s.rearm;
  if (slot.fire && (relabel_hit || (fire_label & 63) == 0)) n.turn_count = uint16_t(s.turn_count + 1);
  if (switch_fire && (fire_label & 63) == 63 && !straddling) n.restart_window = false;
  if (slot.fire) {
    n.source.grid_frac = slot.frac;
    if (relabel_hit) {
      n.source.grid_index = 0;
      n.source.locked = true;
      n.label_offset = (512 - s.relabel_target) & 511;
      n.relabel_pending = false;
    } else {
      n.source.grid_index = (slot.raw + s.label_offset) & 511;
    }
  }
  if (slipped_strobe) {
    n.source.out_base = ((s.slipped_position >> 18) + s.label_offset) & 511;
    n.source.out_mu = s.slipped_position & 0x3FFFF;
  }
  n.source.restart = switch_fire;
  n.source.increment = base + addend;
  n.source.bank = bank;

  // Zero the output instants whose window reaches into S0 - 64 to S0 - 1, until it has passed S0 + 1
  const uint32_t distance = ((((base_label >> 6) - s.switch_label) & 7) << 6) | (base_label & 63);
  n.source.out_zero = slipped_strobe && s.zero_active && (distance >= 512 - 67 || distance <= 1);
  if (!commit && slipped_strobe && distance >= 2 && distance < 256) n.zero_active = false;

  // Fan-out levels
  n.tree[0] = s.source;
  for (int level = 1; level < fanout_stages_; ++level) n.tree[level] = s.tree[level - 1];

  s_ = n;
}

}  // namespace otfb
