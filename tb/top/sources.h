// Pin-level stimulus sources

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <random>
#include <vector>

#include "link_word.h"
#include "plant.h"
#include "probe.h"
#include "revolution.h"

namespace otfb_tb {

constexpr double ps = 1e-12;
constexpr int64_t never = INT64_MAX / 4;

// A stopped interval of a source, in seconds
struct Outage {
  double start;
  double end;
  bool covers(double t) const { return t >= start && t < end; }
};

// Rising edges of the machine reference with a frequency offset and drift
class ReferenceTimeline {
 public:
  ReferenceTimeline(double ppm = 0.0, double drift_ppm_per_ms = 0.0) : ppm_(ppm), drift_(drift_ppm_per_ms) {}
  double edge(int64_t n);  // ps
  double period(int64_t n) { return edge(n + 1) - edge(n); }
  double ppm_at(double t) const { return ppm_ + drift_ * t * 1e3; }

 private:
  double ppm_, drift_;
  int64_t first_ = 0;
  std::deque<double> edges_{0.0};
};

class ReferenceSource {
 public:
  ReferenceSource(ReferenceTimeline* timeline) : timeline_(timeline) {}
  int64_t first() const { return 0; }
  int64_t next(int64_t now, uint32_t& pins);
  std::vector<Outage> outages;

 private:
  ReferenceTimeline* timeline_;
  int64_t cycle_ = 0;
  bool rising_ = true;
};

// One frame as sent on the lanes
struct AdcFrame {
  uint64_t number;
  double start;  // ps, first bit of the frame at the pins
  std::array<int, 8> samples;
};

// Octal ADC serializer: 16 lanes of 7 bits per frame, frame lane 1111000,
// DDR bit clock edges centred in the bits
class AdcSource {
 public:
  AdcSource(ReferenceTimeline* timeline, const std::array<Probe, 8>* probes, double board_phase)
      : timeline_(timeline), probes_(probes), board_phase_(board_phase) {}
  int64_t first();
  int64_t next(int64_t now, uint32_t& pins);

  std::vector<Outage> clock_outages;  // bit clock held low, lanes keep running
  std::deque<AdcFrame> sent;          // trimmed by the crossing check
  Plant* plant = nullptr;             // takes the samples from the DAC pins instead of the probes

 private:
  ReferenceTimeline* timeline_;
  const std::array<Probe, 8>* probes_;
  double board_phase_;
  int64_t frame_ = 0;
  int step_ = 0;  // 0..13: even steps change data, odd steps move the clock
  bool clock_ = false;
  uint32_t lanes_ = 0;
  AdcFrame current_{};
  uint64_t frame_count_ = 0;
  double event_time(int64_t frame, int step);
};

// Link word schedule with injected faults
struct LinkFault {
  enum Kind { crc, repeat, behind, gap, short_frame, long_frame, range, stall, stop, burst };
  double time;
  Kind kind;
  double length;  // stall, stop or burst duration in s, gap size in counts
};

struct SentWord {
  double time;
  uint64_t word;
  int bits;
  LinkRules::Verdict verdict;
  uint16_t gaps;  // gap count of the rules after this word
};

// Words that carry the switch flag. The source delays its word schedule once,
// by up to 99 bit periods, so that the first flagged word ends within one bit
// period before first_end.
struct FlagPeriod {
  double first_end;   // s
  double last_start;  // s, words that start up to here carry the flag
  int dropped = 0;    // the first flagged words go out with a CRC error
  int64_t slot = -1;  // bit slot of the first flagged word, set by the source
  bool placed = false;
  bool missed = false;  // the schedule had already passed the slot
  std::vector<double> starts, ends;  // flagged words as sent
  int sent_with_error = 0;
};

class LinkSource {
 public:
  LinkSource(const Revolution* revolution, double ppm, double word_period, int64_t first_word = 20)
      : revolution_(revolution), period_(10000.0 / (1.0 + ppm * 1e-6)), word_period_(word_period), word_start_(first_word) {}
  int64_t first() const { return 0; }
  int64_t next(int64_t now, uint32_t& pins);
  double bit_period() const { return period_ * ps; }
  // launch of bit 0 of the first word due after a time, on the steady schedule
  double next_word_start(double after) const;

  std::vector<LinkFault> faults;
  std::vector<FlagPeriod> flags;
  std::deque<SentWord> sent;
  std::deque<double> word_ends;  // last bit of each word, s
  LinkRules rules;
  bool restarted = false;        // the link clock came back after a stop

 private:
  const Revolution* revolution_;
  double period_;
  double word_period_;
  int64_t tick_ = 0;        // half periods
  int64_t word_start_ = 20; // bit slot of the next word
  int bit_ = -1;
  int bits_ = 64;
  uint64_t word_ = 0;
  uint16_t sequence_ = 0xFFF0;
  uint16_t last_sent_ = 0xFFEF;
  bool clock_ = false;
  bool data_ = false;
  bool frame_ = false;
  bool stopped(double t) const;
  bool bursting(double t) const;
  void start_word(double t);
  void place_flags();
};

// Shift of the first tag due after a given time
struct TagShift {
  double after;
  double shift;
  bool used;
};

// Once-per-turn tag at a fixed fraction of the true revolution
class TagSource {
 public:
  TagSource(const Revolution* revolution, double phase, double width) : revolution_(revolution), phase_(phase), width_(width) {}
  int64_t first();
  int64_t next(int64_t now, uint32_t& pins);

  std::vector<Outage> outages;
  std::vector<TagShift> shifts;
  std::vector<double> sent;  // rising edges in s
  double jitter = 0.0;

 private:
  const Revolution* revolution_;
  double phase_;
  double width_;
  int64_t turn_ = 0;
  bool rising_ = true;
  double rise_ = 0.0;
  std::mt19937 random_{11};
  double tag_time(int64_t turn);
};

// Free-running clock with a frequency offset
class ClockSource {
 public:
  ClockSource(double period_ps, double ppm) : half_(0.5 * period_ps / (1.0 + ppm * 1e-6)) {}
  int64_t first() const { return 0; }
  int64_t next(int64_t now, uint32_t& pins);
  std::vector<Outage> outages;

 private:
  double half_;
  int64_t tick_ = 0;
  bool high_ = false;
};

}  // namespace otfb_tb
