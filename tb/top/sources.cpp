// Pin-level stimulus sources

#include "sources.h"

#include <cmath>

namespace otfb_tb {

namespace {

bool in_outage(const std::vector<Outage>& outages, double t) {
  for (const Outage& o : outages)
    if (o.covers(t)) return true;
  return false;
}

int64_t at(double time_ps) { return static_cast<int64_t>(std::llround(time_ps)); }

}  // namespace

double ReferenceTimeline::edge(int64_t n) {
  while (first_ + static_cast<int64_t>(edges_.size()) <= n) {
    double last = edges_.back();
    edges_.push_back(last + 25000.0 / (1.0 + ppm_at(last * ps) * 1e-6));
  }

  // keep a window of recent edges, callers only look near the present
  while (edges_.size() > 4096 && first_ + 64 < n) {
    edges_.pop_front();
    first_++;
  }
  return edges_[static_cast<size_t>(n - first_)];
}

int64_t ReferenceSource::next(int64_t, uint32_t& pins) {
  double t = rising_ ? timeline_->edge(cycle_) : timeline_->edge(cycle_) + 0.5 * timeline_->period(cycle_);
  pins = (rising_ && !in_outage(outages, t * ps)) ? 1 : 0;

  // advance to the following edge
  if (rising_) {
    rising_ = false;
    return at(timeline_->edge(cycle_) + 0.5 * timeline_->period(cycle_));
  }
  rising_ = true;
  cycle_++;
  return at(timeline_->edge(cycle_));
}

double AdcSource::event_time(int64_t frame, int step) {
  double start = timeline_->edge(frame) + board_phase_;
  double bit = timeline_->period(frame) / 7.0;
  return start + 0.5 * step * bit;
}

int64_t AdcSource::first() { return at(event_time(0, 0)); }

int64_t AdcSource::next(int64_t, uint32_t& pins) {
  double t = event_time(frame_, step_);

  // capture the samples of a new frame
  if (step_ == 0) {
    current_.number = frame_count_++;
    current_.start = t;
    if (plant && plant->active()) current_.samples = plant->sample(t * ps);
    else
      for (int c = 0; c < 8; c++) current_.samples[c] = (*probes_)[c].active() ? (*probes_)[c].sample(t * ps) : 0;
    sent.push_back(current_);
  }

  if (step_ % 2 == 0) {
    // launch bit i on every lane, MSB first
    int i = step_ / 2;
    lanes_ = 0;
    for (int c = 0; c < 8; c++) {
      uint32_t code = static_cast<uint32_t>(current_.samples[c]) & 0x3FFF;
      lanes_ |= ((code >> (13 - i)) & 1u) << (2 * c);
      lanes_ |= ((code >> (6 - i)) & 1u) << (2 * c + 1);
    }
    if (i < 4) lanes_ |= 1u << 16;
    else lanes_ &= ~(1u << 16);
  } else if (!in_outage(clock_outages, t * ps)) {
    clock_ = !clock_;
  } else {
    clock_ = false;
  }
  pins = lanes_ | (clock_ ? 1u << 17 : 0u);

  // advance to the following step
  if (++step_ == 14) {
    step_ = 0;
    frame_++;
  }
  return at(event_time(frame_, step_));
}

bool LinkSource::stopped(double t) const {
  for (const LinkFault& f : faults)
    if (f.kind == LinkFault::stop && t >= f.time && t < f.time + f.length) return true;
  return false;
}

bool LinkSource::bursting(double t) const {
  for (const LinkFault& f : faults)
    if (f.kind == LinkFault::burst && t >= f.time && t < f.time + f.length) return true;
  return false;
}

void LinkSource::start_word(double t) {
  uint16_t sequence = sequence_;
  uint32_t frequency = frequency_code(revolution_->frequency(t));
  bits_ = 64;
  bool flip_crc = false;
  bool advance = true;

  // apply the faults that fall due at this word
  bool skip = false;
  for (LinkFault& f : faults) {
    if (f.time > t || f.time < 0.0) continue;
    switch (f.kind) {
      case LinkFault::crc: flip_crc = true; break;
      case LinkFault::repeat: sequence = last_sent_; advance = false; break;
      case LinkFault::behind: sequence = static_cast<uint16_t>(last_sent_ - 1); advance = false; break;
      case LinkFault::gap: sequence = static_cast<uint16_t>(sequence + f.length); break;
      case LinkFault::short_frame: bits_ = 63; break;
      case LinkFault::long_frame: bits_ = 65; break;
      case LinkFault::range: frequency = frequency_code(140e3); break;
      case LinkFault::stall:
        if (t < f.time + f.length) { skip = true; continue; }
        break;
      case LinkFault::stop:
        if (t < f.time + f.length) { skip = true; continue; }
        rules.reset();
        restarted = true;
        break;
      case LinkFault::burst:
        continue;
    }
    f.time = -1.0;
  }
  if (skip) {
    bit_ = -1;
    return;
  }

  // switch flag from the first placed word to the end of its period
  for (FlagPeriod& flag : flags) {
    if (!flag.placed || t < (flag.slot - 0.5) * period_ * ps - 1e-12 || t > flag.last_start) continue;
    frequency |= switch_flag;
    if (flag.sent_with_error < flag.dropped) {
      flip_crc = true;
      flag.sent_with_error++;
    }
    flag.starts.push_back(t);
    flag.ends.push_back(t + bits_ * period_ * ps);
  }

  word_ = link_word(sequence, frequency) ^ (flip_crc ? 1u : 0u);
  bit_ = 0;
  if (advance) sequence_ = static_cast<uint16_t>(sequence + 1);
  last_sent_ = sequence;
  LinkRules::Verdict verdict = rules.judge(word_, bits_);
  sent.push_back({t, word_, bits_, verdict, rules.gaps()});
  word_ends.push_back(t + bits_ * period_ * ps);
  while (word_ends.size() > 256) word_ends.pop_front();
}

int64_t LinkSource::next(int64_t, uint32_t& pins) {
  double t = 0.5 * tick_ * period_;
  bool halted = stopped(t * ps);

  if (tick_ % 2 == 0) {
    clock_ = !halted;
  } else {
    // launch the bit of the slot that the next rising edge samples
    clock_ = false;
    int64_t slot = tick_ / 2 + 1;
    // frames 65 bit periods apart, one idle bit between them, during a burst
    int64_t slots_per_word = bursting(t * ps) ? 65 : static_cast<int64_t>(std::llround(word_period_ / (period_ * ps)));
    if (!halted && slot == word_start_) start_word(t * ps);

    // A word that started before power-up goes on from the bit now due.
    if (!halted && tick_ == 1 && word_start_ < slot) {
      start_word((word_start_ - 0.5) * period_ * ps);
      bit_ = static_cast<int>(slot - word_start_);
    }
    if (slot >= word_start_ + slots_per_word - 1) {
      word_start_ += slots_per_word;
      place_flags();
    }
    if (bit_ >= 0 && bit_ < bits_) {
      int shift = 63 - bit_;
      data_ = shift >= 0 ? ((word_ >> shift) & 1u) != 0 : false;
      frame_ = true;
      bit_++;
    } else {
      data_ = false;
      frame_ = false;
      bit_ = -1;
    }
    if (halted) {
      data_ = false;
      frame_ = false;
    }
  }
  pins = (clock_ ? 1u : 0u) | (data_ ? 2u : 0u) | (frame_ ? 4u : 0u);
  tick_++;
  return at(0.5 * tick_ * period_);
}

double LinkSource::next_word_start(double after) const {
  int64_t slots = static_cast<int64_t>(std::llround(word_period_ / (period_ * ps)));
  int64_t slot = word_start_;
  while ((slot - 0.5) * period_ * ps <= after) slot += slots;
  return (slot - 0.5) * period_ * ps;
}

// Delay the next word onto the slot of a flag period's first word when that
// slot falls before the word after it. Bit 0 of slot s leaves at the falling
// edge (s - 0.5) periods from the start and the word ends 64 periods later.
void LinkSource::place_flags() {
  for (FlagPeriod& flag : flags) {
    if (flag.placed || flag.missed) continue;
    if (flag.slot < 0) flag.slot = static_cast<int64_t>(std::floor(flag.first_end / (period_ * ps) - 63.5));
    if (flag.slot < word_start_) {
      flag.missed = true;
    } else if (flag.slot < word_start_ + 100) {
      word_start_ = flag.slot;
      flag.placed = true;
    }
  }
}

double TagSource::tag_time(int64_t turn) {
  double t = revolution_->time_at_turns(static_cast<double>(turn) + phase_);
  for (TagShift& s : shifts)
    if (!s.used && t >= s.after) {
      t += s.shift;
      s.used = true;
    }
  if (jitter > 0.0) t += std::uniform_real_distribution<double>(-jitter, jitter)(random_);
  return t;
}

int64_t TagSource::first() {
  do {
    rise_ = tag_time(turn_++);
  } while (rise_ <= 1e-9);
  return at(rise_ / ps);
}

int64_t TagSource::next(int64_t now, uint32_t& pins) {
  if (rising_) {
    bool off = in_outage(outages, rise_);
    pins = off ? 0 : 1;
    if (!off) sent.push_back(rise_);
    rising_ = false;
    return at((rise_ + width_) / ps);
  }
  pins = 0;
  rising_ = true;
  do {
    rise_ = tag_time(turn_++);
  } while (rise_ <= now * ps + 1e-9);
  return at(rise_ / ps);
}

int64_t ClockSource::next(int64_t, uint32_t& pins) {
  double t = tick_ * half_;
  high_ = !high_;
  pins = (high_ && !in_outage(outages, t * ps)) ? 1 : 0;
  tick_++;
  return at(tick_ * half_);
}

}  // namespace otfb_tb
