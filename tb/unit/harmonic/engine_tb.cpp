// Harmonic change testbench, timing engine

#include <algorithm>
#include <cstdarg>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vengine_bench.h"
#include "verilated.h"

#ifndef CARRIER_DELAY
#define CARRIER_DELAY 0x1303
#endif

namespace {

// Figures taken from the specification
constexpr int kLatency = 10;               // core to ports, two fan-out stages
constexpr int kPortDelay = 3;              // carrier words, core to ports
constexpr int kIncAt = 40;                 // clocks from the read to INC in force
constexpr int kInc2At = 47;                // INC2
constexpr int kAdvAt = 57;                 // ADV
constexpr int kAdv2At = 64;                // ADV2
constexpr int kSwitchAt = 65;              // the word's switch results
constexpr int kGuardBits = 7;              // G of the word arithmetic
constexpr double kMargin = 97.0;           // M, clocks from the read to the ramp start
constexpr uint32_t kCarrierDelay = CARRIER_DELAY;
constexpr uint32_t kLowest = 606208000;    // 148 kHz in 2^-12 Hz
constexpr uint32_t kHighest = 827392000;   // 202 kHz

// Bound on |t_s - t(S0)| in a 200 kHz/s sweep, from the switch accuracy of
// the timing engine section. The faster ramp scales it with the rate.
constexpr double kSweepBound = 0.01;       // clocks
constexpr double kSweepRate = 200e3;       // Hz/s

// Results per named check
struct Checks {
  std::map<std::string, long> failures;
  std::map<std::string, long> counts;
  std::vector<std::string> order;
  void expect(const std::string& name, bool ok, const std::string& detail = "") {
    if (!counts.count(name)) order.push_back(name);
    counts[name]++;
    if (!ok && failures[name]++ < 6 && !detail.empty())
      std::printf("  FAIL %s: %s\n", name.c_str(), detail.c_str());
  }
} checks;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

// Exact word arithmetic of the harmonic section
uint64_t unit_increment(uint32_t frequency) { return (uint64_t(frequency & 0x3FFFFFFF) << (11 + kGuardBits)) / 78125; }
uint32_t carrier_delay(uint16_t external_delay) { return (uint32_t(external_delay) + kCarrierDelay) & 0x1FFFF; }
uint64_t unit_advance(uint32_t frequency, uint16_t external_delay) {
  return (unit_increment(frequency) * carrier_delay(external_delay)) >> 9;
}
uint32_t increment(int harmonic, uint32_t frequency) {
  return uint32_t((uint64_t(harmonic) * unit_increment(frequency)) >> kGuardBits);
}
uint32_t advance(int harmonic, uint32_t frequency, uint16_t external_delay) {
  return uint32_t((uint64_t(harmonic) * unit_advance(frequency, external_delay)) >> kGuardBits);
}

// First release's increment and the floating-point carrier
uint32_t first_release_increment(int harmonic, uint32_t frequency) {
  return uint32_t((unsigned __int128)harmonic * (frequency & 0x3FFFFFFF) * 2048 / 78125);
}
long double ideal_increment(int harmonic, uint32_t frequency) {
  return (long double)harmonic * (frequency & 0x3FFFFFFF) / 4096.0L * 4294967296.0L / 40e6L;
}

// signed distance between two phase words, in LSB
int64_t phase_difference(uint32_t a, uint32_t b) { return int64_t(int32_t(a - b)); }
long double wrap(long double lsb) { return lsb - std::round(lsb / 4294967296.0L) * 4294967296.0L; }
double degrees(long double lsb) { return double(std::fabs(lsb) * 360.0L / 4294967296.0L); }

// One port clock of the bench
struct Record {
  uint8_t phase;
  bool running, locked, fire, restart, strobe, zero, bank, equal;
  uint16_t frac, index, base;
  uint32_t mu, increment;
  bool valid, read, accepted, hold, tag_fault;
  uint8_t harmonic, harmonic_next;
  bool armed, committed, done, fault, status_bank, harmonic_fault;
  uint16_t turn_count, switch_turn;
  bool settled;
  uint32_t status_frequency;
  struct SwitchState {
    uint8_t before, after;
    uint32_t frequency, error, trim;
    bool good;
    bool operator==(const SwitchState& o) const {
      return before == o.before && after == o.after && frequency == o.frequency && error == o.error &&
             trim == o.trim && good == o.good;
    }
    bool operator!=(const SwitchState& o) const { return !(*this == o); }
  } latched, live;
};

struct Word {
  long arrival;
  uint32_t frequency;  // flag in bit 31
  long read = -1, accepted = -1;
  int harmonic = 0;         // HARMONIC in force when read
  uint16_t external_delay;  // when read
};

struct Request {
  bool write_harmonic = false, write_next = false, cancel = false;
  int value = 0;
};

class Bench {
 public:
  std::unique_ptr<Vengine_bench> dut{new Vengine_bench};
  long clock = 0;
  std::vector<Record> history;
  std::vector<Word> words;
  std::deque<size_t> fifo;
  size_t next_accept = 0;
  std::map<long, Request> requests;  // by executing clock
  std::set<long> tag_clocks;
  uint16_t external_delay = 0, tag_offset = 0;
  int harmonic = 0;

  // Reset for eight clocks, then count port clocks from the release
  void reset() {
    dut->rst = 1;
    dut->word_valid = 0;
    dut->tag_async = 0;
    dut->request_hold = 0;
    dut->request_write_harmonic = dut->request_write_next = dut->request_cancel = 0;
    dut->external_delay = external_delay;
    dut->tag_offset = tag_offset;
    for (int i = 0; i < 8; ++i) {
      dut->clk = 0;
      dut->eval();
      dut->clk = 1;
      dut->eval();
    }
    dut->rst = 0;
    clock = 0;
    history.clear();
    words.clear();
    fifo.clear();
    next_accept = 0;
    requests.clear();
    tag_clocks.clear();
    harmonic = 0;
  }

  const Record& at(long c) const { return history[size_t(c)]; }
  const Record& last() const {
    static const Record none{};
    return history.empty() ? none : history.back();
  }

  // Queue a harmonic request decoded at clock d and executed at d + 1
  void request(long decode, const Request& r) { requests[decode + 1] = r; }
  bool request_near(long c) const {
    auto it = requests.lower_bound(c - 1);
    return it != requests.end() && it->first <= c + 4;
  }

  // A tag edge at time t (clocks) is first sampled by edge ceil(t) and stays high 50 ns
  void tag(double t) {
    const long edge = long(std::ceil(t));
    for (long c = edge - 1; c < edge + 3; ++c) tag_clocks.insert(c);
  }

  size_t push_word(long arrival, uint32_t frequency) {
    Word w;
    w.arrival = arrival;
    w.frequency = frequency;
    words.push_back(w);
    fifo.push_back(words.size() - 1);
    return words.size() - 1;
  }

  void step() {
    const bool valid = !fifo.empty() && words[fifo.front()].arrival <= clock;
    dut->word_valid = valid;
    dut->word_frequency = valid ? words[fifo.front()].frequency : 0;
    dut->external_delay = external_delay;
    dut->tag_offset = tag_offset;

    auto execute = requests.find(clock);
    const bool hold = execute != requests.end() || requests.count(clock + 1);
    dut->request_hold = hold;
    dut->request_write_harmonic = execute != requests.end() && execute->second.write_harmonic;
    dut->request_write_next = execute != requests.end() && execute->second.write_next;
    dut->request_cancel = execute != requests.end() && execute->second.cancel;
    dut->request_value = execute != requests.end() ? execute->second.value : 0;
    if (execute != requests.end() && execute->second.write_harmonic) harmonic = execute->second.value;
    dut->tag_async = tag_clocks.count(clock) ? 1 : 0;

    dut->clk = 0;
    dut->eval();

    Record r;
    r.phase = dut->bundle_phase;
    r.running = dut->running;
    r.locked = dut->locked;
    r.fire = dut->grid_fire;
    r.frac = dut->grid_frac;
    r.index = dut->grid_index;
    r.restart = dut->restart;
    r.strobe = dut->out_strobe;
    r.base = dut->out_base;
    r.mu = dut->out_mu;
    r.zero = dut->out_zero;
    r.bank = dut->bank;
    r.increment = dut->increment;
    r.equal = dut->copies_equal;
    r.valid = valid;
    r.read = dut->word_read;
    r.accepted = dut->word_accepted;
    r.hold = hold;
    r.tag_fault = dut->tag_fault;
    r.harmonic = dut->harmonic;
    r.harmonic_next = dut->harmonic_next;
    r.armed = dut->armed;
    r.committed = dut->committed;
    r.done = dut->done;
    r.fault = dut->fault;
    r.status_bank = dut->status_bank;
    r.harmonic_fault = dut->harmonic_fault;
    r.turn_count = dut->turn_count;
    r.switch_turn = dut->switch_turn;
    r.settled = dut->settled;
    r.status_frequency = dut->status_frequency;
    r.latched = {uint8_t(dut->switch_before), uint8_t(dut->switch_after), dut->switch_frequency,
                 dut->switch_error, dut->switch_trim, bool(dut->switch_good)};
    r.live = {uint8_t(dut->live_before), uint8_t(dut->live_after), dut->live_frequency, dut->live_error,
              dut->live_trim, bool(dut->live_good)};
    history.push_back(r);

    if (r.read) {
      checks.expect("word_read only with a word offered", valid, format("clock %ld", clock));
      if (valid) {
        Word& w = words[fifo.front()];
        w.read = clock;
        w.harmonic = harmonic;
        w.external_delay = external_delay;
        fifo.pop_front();
      }
    }
    if (r.accepted) {
      const bool known = next_accept < words.size() && words[next_accept].read >= 0;
      checks.expect("one word_accepted per word read", known, format("clock %ld", clock));
      if (known) words[next_accept++].accepted = clock;
    }
    for (auto it = requests.begin(); it != requests.end() && it->first < clock - 2;) it = requests.erase(it);

    dut->clk = 1;
    dut->eval();
    clock++;
  }
};

// Newest word whose value read + offset is in force at each port clock
std::vector<long> force_table(const Bench& b, int offset) {
  std::vector<long> table(b.history.size(), -1);
  long k = -1;
  for (long c = 0; c < long(table.size()); ++c) {
    while (k + 1 < long(b.words.size()) && b.words[k + 1].read >= 0 &&
           b.words[k + 1].read + offset + kPortDelay <= c)
      k++;
    table[c] = k;
  }
  return table;
}

bool launch(const Record& r) { return (r.phase & 1) == 0; }

// -------------------------------------------------------------- group 1

// Words 79 to 80 clocks apart with random F, h, h_next and T_ext
void word_arithmetic(std::mt19937_64& random, long count) {
  std::printf("word arithmetic: %ld words 79 to 80 clocks apart\n", count);
  Bench b;
  b.external_delay = uint16_t(random());
  b.reset();

  auto pick_harmonic = [&] { return int(30 + random() % 48); };
  auto pick_frequency = [&](long j) -> uint32_t {
    if (j % 97 == 5) return kLowest;
    if (j % 97 == 6) return kHighest;
    return uint32_t(kLowest + random() % (kHighest - kLowest + 1));
  };

  b.request(2, Request{true, false, false, pick_harmonic()});
  long arrival = 20;
  for (long j = 0; j < count; ++j) {
    b.push_word(arrival, pick_frequency(j));
    arrival += 79 + long(random() % 2);
  }

  // Change one setting after every accepted word, clear of the next arrival
  bool armed = false;
  int extreme = 0;
  const long limit = arrival + 400;
  while (b.clock < limit) {
    b.step();
    if (!b.last().accepted) continue;
    const long decode = b.clock + 1;
    if (armed) {
      b.request(decode, Request{false, false, true, 0});
      armed = false;
    } else if (random() % 2) {
      const int h = extreme < 4 ? (extreme % 2 ? 77 : 30) : pick_harmonic();
      b.request(decode, Request{true, false, false, h});
    } else {
      const int h = extreme < 4 ? (extreme % 2 ? 30 : 77) : pick_harmonic();
      b.request(decode, Request{false, true, false, h});
      armed = true;
    }
    extreme++;
    if (random() % 3 == 0) b.external_delay = (random() % 8 == 0) ? 0xFFFF : uint16_t(random());
  }

  // Each word read on arrival, unless a harmonic request holds the engine
  for (size_t j = 0; j < b.words.size(); ++j) {
    const Word& w = b.words[j];
    long expected = w.arrival;
    while (expected < long(b.history.size()) && b.at(expected).hold) expected++;
    checks.expect("word read on arrival", w.read == expected,
                  format("word %zu arrives %ld, read %ld", j, w.arrival, w.read));
    checks.expect("word_accepted 60 clocks after the read", w.accepted == w.read + 60,
                  format("word %zu read %ld, accepted %ld", j, w.read, w.accepted));
  }

  // Results in force before the next read, seen at the ports: the first launch
  // clock with the word's INC and the first other clock with its ADV, less the
  // three clocks to the ports. Each shows in every other clock, so a value in
  // force in core clock k appears by port clock k + 4.
  long slowest = 0;
  for (size_t j = 1; j + 1 < b.words.size(); ++j) {
    const Word& w = b.words[j];
    const Word& previous = b.words[j - 1];
    if (w.read < 0) {
      checks.expect("results in force before the next word is read", false, format("word %zu never read", j));
      continue;
    }
    const uint32_t step = increment(w.harmonic, w.frequency);
    const uint32_t carrier = advance(w.harmonic, w.frequency, w.external_delay);
    if (step == increment(previous.harmonic, previous.frequency) ||
        carrier == advance(previous.harmonic, previous.frequency, previous.external_delay))
      continue;
    long seen_step = -1, seen_advance = -1;
    for (long c = w.read; c < long(b.history.size()) && (seen_step < 0 || seen_advance < 0); ++c) {
      if (launch(b.at(c)) && seen_step < 0 && b.at(c).increment == step) seen_step = c;
      if (!launch(b.at(c)) && seen_advance < 0 && b.at(c).increment == carrier) seen_advance = c;
    }
    const long effect = std::max(seen_step, seen_advance) - kPortDelay - 1;
    slowest = std::max(slowest, effect - w.read);
    checks.expect("results in force before the next word is read",
                  seen_step >= 0 && seen_advance >= 0 && effect <= b.words[j + 1].read,
                  format("word %zu read %ld: INC at port %ld, ADV at port %ld, next read %ld", j, w.read, seen_step,
                         seen_advance, b.words[j + 1].read));
  }

  // The shared field against the exact formulas, on the schedule of the
  // timing engine section
  const std::vector<long> steps = force_table(b, kIncAt), advances = force_table(b, kAdvAt);
  long worst_first = 0;
  long double worst_ideal = 0;
  for (long c = 0; c + 1 < long(b.history.size()); ++c) {
    const Record& r = b.at(c);
    checks.expect("bundle copies equal", r.equal, format("clock %ld", c));
    checks.expect("no restart, out_zero or bank flip without a switch", !r.restart && !r.zero && !r.bank,
                  format("clock %ld", c));
    if (launch(r)) {
      const long k = steps[c];
      if (k < 0) {
        checks.expect("INC_h exact in launch clocks", r.increment == 0, format("clock %ld before the first word", c));
        continue;
      }
      const Word& w = b.words[k];
      const uint32_t expected = increment(w.harmonic, w.frequency);
      checks.expect("INC_h exact in launch clocks", r.increment == expected,
                    format("clock %ld word %ld F %u h %d: %08x, expected %08x", c, k, w.frequency, w.harmonic,
                           r.increment, expected));
      const long below = long(first_release_increment(w.harmonic, w.frequency)) - long(r.increment);
      worst_first = std::max(worst_first, std::labs(below));
      checks.expect("INC_h within one LSB below the first release", below == 0 || below == 1,
                    format("clock %ld: %ld LSB", c, below));
      const long double ideal = ideal_increment(w.harmonic, w.frequency) - r.increment;
      worst_ideal = std::max(worst_ideal, std::fabs(ideal));
      checks.expect("INC_h from 0 to h/128 + 1 LSB below h f_rev 2^32 / 40 MHz",
                    ideal > -1e-9L && ideal <= w.harmonic / 128.0L + 1.0L,
                    format("clock %ld: %.3Lf LSB below, h %d", c, ideal, w.harmonic));
    } else {
      // the advance of the next launch, whose word may change with it
      bool ok = false;
      uint32_t expected = 0;
      for (long k : {advances[c], advances[c + 1]}) {
        expected = k < 0 ? 0 : advance(b.words[k].harmonic, b.words[k].frequency, b.words[k].external_delay);
        ok |= r.increment == expected;
      }
      checks.expect("ADV_h exact between launches", ok,
                    format("clock %ld word %ld: %08x, expected %08x", c, advances[c + 1], r.increment, expected));
    }
  }
  long spacing_79 = 0;
  for (size_t j = 1; j < b.words.size(); ++j) spacing_79 += b.words[j].arrival - b.words[j - 1].arrival == 79;
  std::printf("word arithmetic: %zu words, %ld spaced 79 clocks, results in force %ld clocks after the read at most, "
              "INC %.3Lf LSB from the ideal and %ld below the first release at most\n",
              b.words.size(), spacing_79, slowest, worst_ideal, worst_first);
}

// -------------------------------------------------------------- group 2

// Revolution of the machine with a linear frequency ramp, time in dsp clocks
struct Machine {
  double start = 175e3;  // Hz at clock 0
  double rate = 200e3;   // Hz/s
  double offset = 0.3;   // turns at clock 0
  double frequency(double c) const { return start + rate * c / 80e6; }
  double clock_of_turn(double n) const {
    const double turns = n - offset;
    const double seconds = 2 * turns / (start + std::sqrt(start * start + 2 * rate * turns));
    return seconds * 80e6;
  }
};

// Link words with the crossing's delay, and a flag for the harmonic switch
struct Source {
  Machine machine;
  double period = 80 * (1 - 100e-6);  // link 100 ppm fast
  double next_end = 10;               // end of the next word, clocks
  long next_arrival = -1;
  long last_arrival = -1000;
  bool flag = false;
  std::mt19937_64* random = nullptr;

  long arrival_of(double end) const { return long(std::ceil(end + 5.2 + 1.2 * double((*random)() % 1000) / 1000)); }

  void schedule() {
    if (next_arrival < 0) next_arrival = std::max(arrival_of(next_end), last_arrival + 79);
  }

  // Place the next word at a chosen arrival clock
  void force(long arrival) {
    next_arrival = arrival;
    next_end = double(arrival) - 5.8;
  }

  void feed(Bench& b) {
    schedule();
    if (b.clock < next_arrival) return;
    const double first_bit = next_end - 51.2;
    uint32_t frequency = uint32_t(std::llround(machine.frequency(first_bit) * 4096));
    frequency = std::clamp(frequency, kLowest, kHighest);
    b.push_word(next_arrival, frequency | (flag ? 0x80000000u : 0));
    last_arrival = next_arrival;
    next_end += period;
    next_arrival = -1;
  }
};

struct Switch {
  int from, to;
  size_t flagged_word;
};

struct Fire {
  long clock;
  double frac;
  long label;  // unwrapped
  double instant() const { return double(clock) + frac - 63; }
};

// A tag that is dropped or moved near a switch
enum Trouble { kNoTrouble, kMissingCommitted, kBadCommitted, kMissingArmed };

struct Segment {
  const char* name;
  double start, rate;
  int switches;
  bool real_rate;
  long external_delay;  // Q8.8 clocks, negative for a random one
  Trouble trouble = kNoTrouble;
};

struct Tally {
  double worst_prediction = 0, worst_ramp = 0, worst_straddle = 0;
  long switches = 0, following = 0, third = 0, near_threshold = 0;
};

// One switch as seen at the ports
struct Seen {
  long straddle = -1;   // port clock of the straddling launch
  double instant = 0;   // t_s from the straddling step
  long first_ramp = -1;
  long switch_core = 0; // core clock in which the engine's state changes
  int to = 0;
};

// A missed or bad tag changes neither the labels nor the switch state, and
// the switch records follow their definitions on every clock.
void trouble_checks(const Bench& b, const Segment& segment, const std::vector<Switch>& switches,
                    const std::vector<long>& arm_clocks, const std::vector<long>& troubled_tags) {
  const long end = long(b.history.size());

  // clocks on which the engine switches: h takes h2 at their end
  std::vector<long> switch_clocks;
  for (long c = 1; c + 1 < end; ++c)
    if (b.at(c + 1).harmonic != b.at(c).harmonic && b.at(c + 1).done && !b.at(c).done) switch_clocks.push_back(c);
  checks.expect("one switch clock per switch", switch_clocks.size() == switches.size(),
                format("%s: %zu switch clocks for %zu switches", segment.name, switch_clocks.size(), switches.size()));

  for (size_t s = 0; s < switches.size(); ++s) {
    const long arm = arm_clocks[s];
    const long done = s < switch_clocks.size() ? switch_clocks[s] : end - 1;
    const long read = b.words[switches[s].flagged_word].read;
    bool armed = true, committed = true;
    for (long c = arm + 1; c <= done; ++c) armed = armed && b.at(c).armed;
    for (long c = read + 2; c <= done; ++c) committed = committed && b.at(c).committed;
    checks.expect("armed from the arm to the switch through a missed or bad tag", armed,
                  format("%s switch %zu: arm %ld, switch %ld", segment.name, s, arm, done));
    checks.expect("committed from the read to the switch through a missed or bad tag", read > arm && committed,
                  format("%s switch %zu: read %ld, switch %ld", segment.name, s, read, done));
  }
  for (long t : troubled_tags) {
    bool fault = false;
    for (long c = std::max(1L, t); c < std::min(end, t + 1200); ++c) fault = fault || (b.at(c).tag_fault && !b.at(c - 1).tag_fault);
    checks.expect("tag fault after a missed or bad tag", fault, format("%s: tag at %ld", segment.name, t));
    if (segment.trouble == kBadCommitted) {
      bool judged_bad = false;
      for (long c = t; c < std::min(end, t + long(b.tag_offset) + 60); ++c) judged_bad = judged_bad || !b.at(c).live.good;
      checks.expect("live record judges the bad tag bad", judged_bad, format("%s: tag at %ld", segment.name, t));
    }
  }

  // the live record on every clock, the latched one at each switch
  size_t next_switch = 0;
  for (long c = 1; c < end; ++c) {
    const Record& r = b.at(c);
    checks.expect("live record: both harmonics are h in force",
                  r.live.before == r.harmonic && r.live.after == r.harmonic,
                  format("%s clock %ld: %u and %u, h %u", segment.name, c, r.live.before, r.live.after, r.harmonic));
    checks.expect("live record: frequency is status.frequency",
                  r.live.frequency == (r.status_frequency & 0x3FFFFFFFu) && (r.status_frequency >> 30) == 0,
                  format("%s clock %ld: %08x and %08x", segment.name, c, r.live.frequency, r.status_frequency));
    const bool after_switch = next_switch < switch_clocks.size() && c == switch_clocks[next_switch] + 1;
    if (after_switch) {
      Record::SwitchState expected = b.at(c - 1).live;
      expected.after = r.harmonic;
      checks.expect("switch record latched from the live record on the switch clock, with h2",
                    r.latched == expected,
                    format("%s clock %ld: h %u>%u f %08x e %08x %d trim %06x, expected h %u>%u f %08x e %08x %d trim %06x",
                           segment.name, c, r.latched.before, r.latched.after, r.latched.frequency, r.latched.error,
                           r.latched.good, r.latched.trim, expected.before, expected.after, expected.frequency,
                           expected.error, expected.good, expected.trim));
      next_switch++;
    } else {
      checks.expect("switch record held between switches, zero before the first",
                    r.latched == b.at(c - 1).latched && (next_switch > 0 || r.latched == Record::SwitchState{}),
                    format("%s clock %ld", segment.name, c));
    }
  }
}

void switch_segment(std::mt19937_64& random, const Segment& segment, Tally& tally) {
  Bench b;
  b.external_delay = segment.external_delay < 0 ? uint16_t(random()) : uint16_t(segment.external_delay);
  const double carrier = carrier_delay(b.external_delay) / 256.0;
  b.tag_offset = uint16_t(std::min(390.0, std::round(b.external_delay / 256.0 + 47.5)));
  b.reset();
  const double bound = kSweepBound * std::max(1.0, std::fabs(segment.rate) / kSweepRate);
  const std::string rate = segment.real_rate ? "" : " (2 MHz/s)";

  Source source;
  source.random = &random;
  source.machine.start = segment.start;
  source.machine.rate = segment.rate;
  source.machine.offset = double(random() % 1000) / 1000;
  long next_turn = 1;

  // turns whose tag is dropped or moved, in clocks
  std::set<long> dropped;
  std::map<long, double> moved;
  auto run = [&](long clocks) {
    for (long i = 0; i < clocks; ++i) {
      while (source.machine.clock_of_turn(double(next_turn)) < double(b.clock + 40)) {
        const double t = source.machine.clock_of_turn(double(next_turn));
        if (!dropped.count(next_turn)) b.tag(t + (moved.count(next_turn) ? moved[next_turn] : 0.0));
        next_turn++;
      }
      source.feed(b);
      b.step();
    }
  };
  auto run_until = [&](auto condition, long limit) {
    for (long i = 0; i < limit && !condition(); ++i) run(1);
    return condition();
  };
  auto next_zero_fire = [&](long limit) {
    return run_until([&] { return b.last().fire && b.last().locked && b.last().index % 64 == 0; }, limit);
  };

  std::printf("switch %s: %.1f kHz at %.0f kHz/s, T_ext %.2f clocks, T_x %.2f clocks, TAG_OFFSET %u\n",
              segment.name, segment.start / 1e3, segment.rate / 1e3, b.external_delay / 256.0, carrier,
              b.tag_offset);

  // first harmonic, lock and three turns
  const int first_harmonic = 30 + int(random() % 48);
  int harmonic = first_harmonic;
  b.request(2, Request{true, false, false, harmonic});
  const bool locked = run_until([&] { return b.last().locked; }, 20000);
  checks.expect("grid locks to the tags", locked, segment.name);
  if (!locked) return;
  for (int i = 0; i < 3; ++i) next_zero_fire(2000);

  // Switch with the first flagged word placed so that X on its read clock lies
  // on either side of T_x + M, near it and far from it
  std::vector<Switch> switches;
  std::vector<long> arm_clocks, troubled_tags;
  const double offsets[] = {1.0, -1.0, 2.5, -2.5, 0.25, -0.25};

  // Drop or move the next tag that is not yet at the pin. A bad tag comes four
  // and a half grid samples early, outside the window of -2 to +3.
  auto trouble = [&](bool bad) {
    const double t = source.machine.clock_of_turn(double(next_turn));
    if (bad) moved[next_turn] = -4.5 * (t - source.machine.clock_of_turn(double(next_turn - 1))) / 64;
    else dropped.insert(next_turn);
    troubled_tags.push_back(long(t));
  };
  for (int s = 0; s < segment.switches; ++s) {
    int next = 30 + int(random() % 48);
    if (s == 0) next = harmonic == 77 ? 30 : 77;
    if (next == harmonic) next = harmonic == 30 ? 31 : harmonic - 1;
    run_until([&] { return !b.request_near(b.clock + 1) && source.next_arrival - b.clock > 8; }, 200);
    b.request(b.clock + 1, Request{false, true, false, next});
    arm_clocks.push_back(b.clock + 2);
    if (segment.trouble == kMissingArmed) {
      trouble(false);
      checks.expect("tag fault while armed", run_until([&] { return b.last().tag_fault; }, 2000),
                    format("%s switch %d", segment.name, s));
    }
    run(40 + long(random() % 300));

    next_zero_fire(2000);
    const double fire = double(b.clock - 1) + b.last().frac / 65536.0;
    const double turn = 64 * 5.12e9 / double(b.words.back().frequency & 0x3FFFFFFF);
    const double delta = s < 6 ? offsets[s] : double(long(random() % 400) - 200);
    long arrival = -1;
    for (int m = 1; m < 6; ++m) {
      const double instant = fire + m * turn - 63;
      const long read = std::lround(instant - carrier - kMargin - delta);
      arrival = read - kLatency;
      if (arrival >= std::max(b.clock + 2, source.last_arrival + 80)) break;
    }
    source.force(arrival);
    source.flag = true;
    const size_t flagged = b.words.size();
    switches.push_back(Switch{harmonic, next, flagged});
    if (segment.trouble == kMissingCommitted || segment.trouble == kBadCommitted) {
      while (source.machine.clock_of_turn(double(next_turn)) < double(arrival) + 2) run(1);
      trouble(segment.trouble == kBadCommitted);
    }

    // wait for the switch and the comb's turn after it, then drop the flag
    const bool done = run_until(
        [&] { return b.words.size() > flagged && b.words[flagged].read >= 0 && b.last().done && !b.last().armed; },
        4000);
    checks.expect("switch completes", done, format("%s switch %d", segment.name, s));
    run(long(1.3 * turn) + 100);
    source.flag = false;
    run(200);
    checks.expect("status after a switch: h in force, nothing armed, done",
                  b.last().harmonic == next && !b.last().armed && !b.last().committed && b.last().done,
                  format("h %u armed %d committed %d done %d", b.last().harmonic, b.last().armed,
                         b.last().committed, b.last().done));
    harmonic = next;
  }
  run(600);

  // ---- analysis on the recorded ports

  const long end = long(b.history.size());
  const std::vector<long> steps = force_table(b, kIncAt), seconds = force_table(b, kInc2At);
  const std::vector<long> advances = force_table(b, kAdvAt), second_advances = force_table(b, kAdv2At);
  const std::vector<long> epochs = force_table(b, kSwitchAt);
  auto frequency = [&](long k) { return b.words[k].frequency; };
  auto delay = [&](long k) { return b.words[k].external_delay; };

  // ΔINC in force at a port clock
  auto delta_at = [&](long c, int from, int to) {
    return int64_t(increment(to, frequency(seconds[c]))) - int64_t(increment(from, frequency(steps[c])));
  };

  // Carrier words outside a ramp: the harmonic in force, and after a switch
  // INC2 and ADV2 until a word read after it has its results in force
  std::vector<Seen> seen_switches;
  auto expected_words = [&](long c, bool step) {
    int h = first_harmonic;
    const Seen* last = nullptr;
    for (const Seen& sw : seen_switches)
      if (sw.straddle >= 0 && c > sw.straddle) {
        h = sw.to;
        last = &sw;
      }
    std::vector<uint32_t> options;
    for (long at : {c, c + 1}) {
      if (step && at != c) continue;
      const long first = step ? steps[at] : advances[at];
      const long second = step ? seconds[at] : second_advances[at];
      const long epoch = epochs[at];
      const bool renewed = last == nullptr || (epoch >= 0 && b.words[epoch].read > last->switch_core);
      const bool edge = last != nullptr && epoch >= 0 && std::labs(b.words[epoch].read - last->switch_core) <= 1;
      for (int use_second : {0, 1}) {
        if (use_second == renewed && !edge) continue;
        const long k = use_second ? second : first;
        if (k < 0) options.push_back(0);
        else options.push_back(step ? increment(h, frequency(k)) : advance(h, frequency(k), delay(k)));
      }
    }
    return options;
  };
  auto matches = [](uint32_t value, const std::vector<uint32_t>& options) {
    return std::find(options.begin(), options.end(), value) != options.end();
  };

  // unwrapped labels from the first locked fire on
  std::vector<Fire> fires;
  std::vector<long> label_at(end, -1);
  long label = -1;
  for (long c = 0; c < end; ++c) {
    const Record& r = b.at(c);
    if (r.fire && r.locked) {
      if (label < 0) {
        label = 512 * 1000 + r.index;
      } else {
        const long step = (long(r.index) - label) & 511;
        checks.expect("labels count on by one", step == 1, format("clock %ld", c));
        label += step;
      }
      fires.push_back(Fire{c, r.frac / 65536.0, label});
    }
    label_at[c] = label;
  }
  std::vector<Fire> zero_fires;
  for (const Fire& f : fires)
    if (f.label % 64 == 0) zero_fires.push_back(f);

  struct Window {
    long first, last;  // port clocks of the ramp and the straddle
    long start_label;  // S0
  };
  std::vector<Window> windows;

  for (size_t s = 0; s < switches.size(); ++s) {
    const Switch& sw = switches[s];
    const std::string name = format("%s switch %zu (h %d to %d)", segment.name, s, sw.from, sw.to);
    const Word& flagged = b.words[sw.flagged_word];
    if (flagged.read < 0) {
      checks.expect("switch instant predicted within the stated bound" + rate, false, name + ": flagged word not read");
      continue;
    }
    const long read = flagged.read;
    const long reference = read + kLatency;  // port clock that matches the core's read clock

    // The switch turn is the first whose sample 0 lies after the first launch
    // whose step leaves INC1. Its straddling launch is placed from the true t_s,
    // either of two when t_s lies within the bound of a launch clock.
    long departure = -1;
    for (long c = read + 1; c < std::min(end, read + 2000); ++c)
      if (launch(b.at(c)) && b.at(c).increment != increment(sw.from, frequency(steps[c]))) {
        departure = c;
        break;
      }
    size_t seen = 0;
    while (seen < zero_fires.size() && zero_fires[seen].instant() < double(departure) - 1) seen++;
    if (departure < 0 || seen >= zero_fires.size()) {
      checks.expect("switch instant predicted within the stated bound" + rate, false, name + ": no straddling launch");
      continue;
    }
    const Fire& switch_zero = zero_fires[seen];
    long straddle = -1;
    for (long c = long(std::floor(switch_zero.instant() - bound)) - 2; c <= switch_zero.instant() + bound; ++c) {
      if (c < 0 || c >= end || !launch(b.at(c)) || double(c) + 2 <= switch_zero.instant() - bound) continue;
      straddle = c;
      if (b.at(c).increment != increment(sw.from, frequency(steps[c]))) break;
    }

    // the sample 0 that X counts to on the read clock, the first one after it whose
    // X meets the rule, and the one before that
    size_t counted = 0;
    while (counted + 1 < zero_fires.size() && zero_fires[counted + 1].clock - kLatency < read) counted++;
    const double threshold = carrier + kMargin;
    size_t rule = counted + 1;
    while (rule < zero_fires.size() && zero_fires[rule].instant() - double(reference) < threshold) rule++;
    if (rule + 1 >= zero_fires.size() || seen == 0) continue;
    const double x = zero_fires[rule].instant() - double(reference);
    const double x_before = zero_fires[rule - 1].instant() - double(reference);

    // t_s from the straddling step INC2 - floor(ΔINC a), with ΔINC taken at the
    // choice: the results clock, or the clock after the fire of the sample 0
    // before the switch turn if that comes later
    const uint32_t second_step = increment(sw.to, frequency(seconds[straddle]));
    const int64_t below = int64_t(second_step) - int64_t(b.at(straddle).increment);
    const long choice = std::max(read + kSwitchAt, zero_fires[seen - 1].clock - kLatency + 1);
    const int64_t chosen_delta = delta_at(std::min(end - 1, choice + kPortDelay), sw.from, sw.to);
    const double a = double(below) / double(chosen_delta);
    const double predicted = double(straddle) + 2 * a;
    checks.expect("straddling step between INC1 and INC2", a >= 0 && a < 1,
                  format("%s: a = %.6f", name.c_str(), a));

    const double error = predicted - switch_zero.instant();
    tally.worst_prediction = std::max(tally.worst_prediction, std::fabs(error));
    checks.expect("switch instant predicted within the stated bound" + rate, std::fabs(error) <= bound,
                  format("%s: t_s %.5f, predicted %.5f, error %.5f clocks, bound %.3f", name.c_str(),
                         switch_zero.instant(), predicted, error, bound));

    // either turn within twice the bound of the threshold
    const double slack = 2 * bound + 1.0 / 1024;
    const bool turn_ok = seen == rule || (seen == rule + 1 && x < threshold + slack) ||
                         (seen + 1 == rule && x_before >= threshold - slack);
    tally.switches++;
    tally.following += seen == counted + 2;
    tally.third += seen == counted + 3;
    tally.near_threshold += std::min(std::fabs(x - threshold), std::fabs(x_before - threshold)) < 3;
    checks.expect("switch turn by the rule X >= T_x + M", turn_ok,
                  format("%s: X %.3f on the read clock for the rule's turn and %.3f for the one before, T_x + M "
                         "%.3f, switched %ld turns after the rule's, fire labelled 0 at read %+ld",
                         name.c_str(), x, x_before, threshold, long(seen) - long(rule),
                         zero_fires[counted + 1].clock - kLatency - read));

    Seen record;
    record.straddle = straddle;
    record.instant = predicted;
    record.switch_core = straddle - 1 - (kPortDelay - 1);
    record.to = sw.to;

    // launch steps before the straddle, and the straddle against the true t_s
    for (long c = read + 1; c < straddle; ++c)
      if (launch(b.at(c)))
        checks.expect("launch steps INC1 before the straddle", b.at(c).increment == increment(sw.from, frequency(steps[c])),
                      format("%s clock %ld: %08x", name.c_str(), c, b.at(c).increment));
    const double true_a = std::clamp((switch_zero.instant() - double(straddle)) / 2, 0.0, 1.0);
    const int64_t delta = delta_at(straddle, sw.from, sw.to);
    const long double straddle_error = (long double)below - (long double)delta * true_a;
    const long double straddle_allowed =
        std::llabs(delta) / 2048.0L + 4 + std::llabs(delta - chosen_delta) + std::llabs(delta) * bound / 2;
    tally.worst_straddle = std::max(tally.worst_straddle, degrees(straddle_error));
    checks.expect("straddling step within the stated bounds about the true t_s" + rate,
                  std::fabs(straddle_error) <= straddle_allowed,
                  format("%s: %.1Lf LSB (%.4f deg), allowed %.1Lf", name.c_str(), straddle_error,
                         degrees(straddle_error), straddle_allowed));

    // carrier advance of every launch up to the straddle: ADV, then the ramp
    long double sum = 0;
    for (long c = read + 1; c < straddle; ++c) {
      if (launch(b.at(c))) continue;
      const long next_launch = c + 1;
      const double reach = double(next_launch) + carrier;
      if (reach < predicted - 1.0 / 1024) {
        bool ok = false;
        for (long k : {advances[c], advances[c + 1]}) ok |= b.at(c).increment == advance(sw.from, frequency(k), delay(k));
        checks.expect("advance ADV exact before the ramp", ok,
                      format("%s clock %ld (straddle %ld): %08x", name.c_str(), c, straddle, b.at(c).increment));
        continue;
      }
      if (record.first_ramp < 0) record.first_ramp = next_launch;
      long double worst = 1e30L, allowed = 0;
      for (long at : {c, c + 1}) {
        const long k = advances[at];
        const int64_t step = delta_at(at, sw.from, sw.to);
        const long double expected = (long double)step * std::max(0.0, (reach - predicted) / 2);
        const long double rise = phase_difference(b.at(c).increment, advance(sw.from, frequency(k), delay(k)));
        const long double miss = wrap(rise - expected);
        const long double tolerance = std::llabs(step) / 2048.0L + 4 + sum +
                                      std::llabs(step - chosen_delta) * std::max(0.0, (reach - predicted) / 2);
        if (std::fabs(miss) - tolerance < worst - allowed) {
          worst = std::fabs(miss);
          allowed = tolerance;
        }
      }
      sum += std::llabs(delta_at(c, sw.from, sw.to) - chosen_delta);
      tally.worst_ramp = std::max(tally.worst_ramp, degrees(worst));
      checks.expect("ramp of the advance within the stated bound about t_s", worst <= allowed,
                    format("%s clock %ld: %.1Lf LSB from the ramp, allowed %.1Lf", name.c_str(), c, worst, allowed));
    }

    // the bank flips once, in the clock before the first ramp launch
    std::vector<long> flips;
    for (long c = read; c < std::min(end, straddle + 600); ++c)
      if (b.at(c).bank != b.at(c - 1).bank) flips.push_back(c);
    const bool edge = record.first_ramp >= 0 && std::fabs(double(record.first_ramp) + carrier - predicted) < 1.0 / 1024;
    checks.expect("bank flips in the clock before the first ramp launch",
                  flips.size() == 1 && (flips[0] == record.first_ramp - 1 || (edge && flips[0] == record.first_ramp + 1)),
                  format("%s: flips at %s, first ramp launch %ld", name.c_str(),
                         flips.empty() ? "none" : std::to_string(flips[0]).c_str(), record.first_ramp));

    seen_switches.push_back(record);
    windows.push_back(Window{record.first_ramp >= 0 ? record.first_ramp - 2 : straddle - 2, straddle + 1,
                             switch_zero.label});
    std::printf("  switch %zu: h %d to %d, X %.2f on the read clock for the rule's turn (T_x + M %.2f), turn +%ld "
                "after the next sample 0, t_s error %+.5f clocks\n",
                s, sw.from, sw.to, x, threshold, long(seen) - long(counted) - 1, error);
  }

  if (segment.trouble != kNoTrouble) trouble_checks(b, segment, switches, arm_clocks, troubled_tags);

  // Restart and out_zero over the whole locked run, bank flips one per switch
  long flips = 0;
  for (long c = 1; c < end; ++c) flips += b.at(c).bank != b.at(c - 1).bank;
  checks.expect("one bank flip per switch", flips == long(switches.size()),
                format("%s: %ld flips for %zu switches", segment.name, flips, switches.size()));
  for (const Fire& f : fires) {
    bool expected = false;
    for (const Window& w : windows) expected |= f.label >= w.start_label && f.label <= w.start_label + 63;
    checks.expect("restart on exactly the fires S0 to S0 + 63", b.at(f.clock).restart == expected,
                  format("%s clock %ld label %ld: restart %d", segment.name, f.clock, f.label % 512,
                         b.at(f.clock).restart));
  }
  const long settled = fires.size() > 64 ? fires[64].clock : end;
  for (long c = settled; c < end; ++c) {
    const Record& r = b.at(c);
    if (!r.strobe) continue;
    const long reference = label_at[c] - 34;
    const long base = reference + ((long(r.base) - reference) % 512 + 512 + 256) % 512 - 256;
    bool expected = false;
    for (const Window& w : windows) expected |= base + 3 >= w.start_label - 64 && base - 2 <= w.start_label - 1;
    checks.expect("out_zero on exactly the strobes whose window meets S0 - 64 to S0 - 1", r.zero == expected,
                  format("%s clock %ld base %ld: out_zero %d", segment.name, c, base % 512, r.zero));
  }

  // Outside the ramps the field carries the harmonic in force
  const long first_read = b.words.empty() ? end : b.words[0].read;
  for (long c = first_read; c < end - 1; ++c) {
    checks.expect("bundle copies equal", b.at(c).equal, format("clock %ld", c));
    bool inside = false;
    for (const Window& w : windows) inside |= c >= w.first && c <= w.last;
    if (inside) continue;
    const bool step = launch(b.at(c));
    checks.expect(step ? "launch steps of the harmonic in force outside the ramps, INC2 after a switch"
                       : "advances of the harmonic in force outside the ramps, ADV2 after a switch",
                  matches(b.at(c).increment, expected_words(c, step)),
                  format("%s clock %ld: %08x", segment.name, c, b.at(c).increment));
  }
}

// The grid settles on the first core fire labelled 0 after a relabel, and a
// first flagged word read before that faults and commits nothing.
void settle_rules(std::mt19937_64& random) {
  Bench b;
  b.external_delay = 0x4000;
  b.tag_offset = 80;
  b.reset();
  Source source;
  source.random = &random;
  source.machine.start = 150e3 + double(random() % 50000);
  source.machine.rate = 0;
  source.machine.offset = double(random() % 1000) / 1000;
  long next_turn = 1;
  std::printf("settled grid: %.1f kHz, TAG_OFFSET from %u\n", source.machine.start / 1e3, b.tag_offset);

  auto run = [&](long clocks) {
    for (long i = 0; i < clocks; ++i) {
      while (source.machine.clock_of_turn(double(next_turn)) < double(b.clock + 40)) {
        b.tag(source.machine.clock_of_turn(double(next_turn)));
        next_turn++;
      }
      source.feed(b);
      b.step();
    }
  };
  auto run_until = [&](auto condition, long limit) {
    for (long i = 0; i < limit && !condition(); ++i) run(1);
    return condition();
  };
  auto read_of_next_flag = [&](long limit) {
    source.flag = true;
    const size_t flagged = b.words.size();
    run_until([&] { return b.words.size() > flagged && b.words[flagged].read >= 0; }, limit);
    const long read = b.words.size() > flagged ? b.words[flagged].read : -1;
    run(4);
    source.flag = false;
    return read;
  };
  // a first flagged word before the grid has settled: the fault in the next
  // clock, the arm kept and nothing committed
  auto early_flag = [&](long p, const std::string& name) {
    checks.expect("a first flagged word before the grid has settled raises the harmonic fault in the next clock",
                  !b.at(p).harmonic_fault && b.at(p + 1).harmonic_fault && b.at(p + 1).fault,
                  format("%s: read %ld", name.c_str(), p));
    bool kept = true;
    for (long c = p + 1; c < b.clock; ++c) kept = kept && b.at(c).armed && !b.at(c).committed && !b.at(c).done;
    checks.expect("a first flagged word before the grid has settled commits nothing and keeps the arm", kept,
                  format("%s: read %ld", name.c_str(), p));
  };

  std::vector<long> starts{0};  // clocks from which a lock is taken again
  const int first = 40, second = 60;
  b.request(2, Request{true, false, false, first});
  b.request(4, Request{false, true, false, second});

  // a flag on the second word, long before the grid runs
  run_until([&] { return b.words.size() >= 1; }, 200);
  long p = read_of_next_flag(400);
  checks.expect("a first flagged word before the grid has settled raises the harmonic fault in the next clock",
                p > 0 && !b.at(p).settled, format("read %ld", p));
  if (p > 0) early_flag(p, "flag before the grid runs");

  // Clear the fault and let the grid settle; the arm switches on the next flag.
  run_until([&] { return b.last().settled; }, 20000);
  run(200);
  b.request(b.clock + 1, Request{true, false, false, first});
  run(10);
  checks.expect("the harmonic write clears the fault and keeps the arm", !b.last().harmonic_fault && b.last().armed);
  p = read_of_next_flag(400);
  const bool switched = run_until([&] { return b.last().done && !b.last().armed; }, 4000);
  checks.expect("the arm kept through an early flag switches on the next flag after the grid has settled",
                p > 0 && b.at(p).settled && switched && b.last().harmonic == second,
                format("read %ld, h %u", p, b.last().harmonic));
  run(600);

  // Re-arm the lock by a change of the offset and flag the first word after the
  // relabel, with an arm in between. Words read before the grid settles must
  // fault; words read after it commit and switch.
  int early = 0, late = 0, h = second;
  for (int trial = 0; trial < 10; ++trial) {
    const long x = b.clock;
    b.tag_offset = uint16_t(80 + 23 * ((trial + 1) % 7));
    starts.push_back(x);
    run(3);
    checks.expect("settled clears in the clock after the re-arm", b.at(x + 1).settled && !b.at(x + 2).settled,
                  format("trial %d: offset changed in clock %ld", trial, x));
    run_until([&] { return b.last().tag_fault; }, 100);
    run_until([&] { return !b.last().tag_fault; }, 4000);
    const int next = h == 77 ? 30 : h + 1;
    b.request(b.clock + 1, Request{false, true, false, next});
    run(3);
    p = read_of_next_flag(400);
    if (p < 0) {
      checks.expect("flagged word read", false, format("trial %d", trial));
      continue;
    }
    if (!b.at(p).settled) {
      early++;
      early_flag(p, format("re-arm %d", trial));
      b.request(b.clock + 1, Request{true, false, false, h});
      run(4);
      b.request(b.clock + 1, Request{false, false, true, 0});
      run(4);
      checks.expect("the harmonic write and the cancel clear the fault and the arm",
                    !b.last().harmonic_fault && !b.last().armed, format("trial %d", trial));
    } else {
      late++;
      checks.expect("a first flagged word after the grid has settled commits", b.at(p + 1).committed,
                    format("trial %d: read %ld", trial, p));
      const bool done = run_until([&] { return b.last().done && !b.last().armed; }, 4000);
      checks.expect("switch completes", done, format("re-arm trial %d", trial));
      h = next;
    }
    run(800 + long(random() % 400));
  }
  std::printf("settled grid: %d flags read after a relabel before the grid settled, %d after\n", early, late);
  checks.expect("a first flagged word read between a relabel and the settled fire", early > 0,
                format("%d of 10", early));

  // The settled bit against the fires, from each lock start: the first core
  // fire labelled 0 from two clocks after the delayed tag on, which is one
  // clock before the tag fault falls.
  auto settle_checks = [&](std::vector<long> starts) {
  const long end = long(b.history.size());
  starts.push_back(end);
  for (size_t k = 0; k + 1 < starts.size(); ++k) {
    const long from = starts[k] + 2, until = starts[k + 1] + 2;
    long fall = -1;
    for (long c = from + 4; c < until && fall < 0; ++c)
      if (b.at(c - 1).tag_fault && !b.at(c).tag_fault) fall = c;
    long zero = -1;
    for (long c = std::max(from, fall - 1 + kLatency); fall >= 0 && c < until && zero < 0; ++c)
      if (b.at(c).fire && b.at(c).locked && b.at(c).index % 64 == 0) zero = c;
    const long rise = zero - kLatency + 1;
    long differs = fall >= 0 && zero >= 0 ? -1 : from;
    for (long c = from; differs < 0 && c < std::min(until, end); ++c)
      if (b.at(c).settled != (c >= rise)) differs = c;
    checks.expect("settled from the clock after the first core fire labelled 0 after the relabel until the re-arm",
                  differs < 0,
                  format("lock %zu from %ld: tag fault falls %ld, fire labelled 0 at the ports %ld, settled %d in clock %ld",
                         k, from, fall, zero, differs >= 0 ? int(b.at(differs).settled) : -1, differs));
  }
  };
  settle_checks(starts);

  // A dsp reset with the grid settled clears the bit, and the next lock
  // settles it again.
  const bool was_settled = b.last().settled;
  b.reset();
  source = Source{};
  source.random = &random;
  source.machine.start = 180e3;
  source.machine.rate = 0;
  source.machine.offset = double(random() % 1000) / 1000;
  next_turn = 1;
  run(1);
  checks.expect("settled clears with a dsp reset", was_settled && !b.at(0).settled);
  run_until([&] { return b.last().settled; }, 20000);
  run(1000);
  settle_checks({0});
}

// Switches through a missed or a bad tag, with the switch records
void switch_rules(std::mt19937_64& random) {
  const Segment segments[] = {
      {"missing-after-commit", 150e3, 200e3, 4, true, -1, kMissingCommitted},
      {"bad-after-commit", 175e3, 200e3, 4, true, 0xE000, kBadCommitted},
      {"missing-while-armed", 190e3, -200e3, 4, true, 0, kMissingArmed},
  };
  Tally tally;
  for (const Segment& segment : segments) switch_segment(random, segment, tally);
  std::printf("switches through a missed or bad tag: %ld switches, worst t_s error %.5f clocks\n", tally.switches,
              tally.worst_prediction);
}

void switch_instants(std::mt19937_64& random) {
  const Segment segments[] = {
      {"150kHz", 150e3, 200e3, 8, true, -1},           {"165kHz", 165e3, 200e3, 8, true, 0},
      {"180kHz-down", 180e3, -200e3, 8, true, -1},     {"195kHz", 195e3, 200e3, 8, true, 0xFFFF},
      {"201kHz", 201.5e3, 200e3, 6, true, 0xE000},     {"148kHz", 148.3e3, 200e3, 6, true, 0xFFFF},
      {"199kHz-down", 199.5e3, -200e3, 8, true, 0xF000},
      {"fast-160kHz", 160e3, 2e6, 8, false, 0xFFFF},   {"fast-185kHz", 185e3, 2e6, 8, false, -1},
  };
  Tally real, fast;
  for (const Segment& segment : segments) {
    switch_segment(random, segment, segment.real_rate ? real : fast);
  }
  for (auto* t : {&real, &fast}) {
    if (t->switches == 0) continue;
    std::printf("switch instants at %s: %ld switches, %ld on the turn after the next sample 0 and %ld on the third, "
                "%ld with X within 3 clocks of T_x + M, worst t_s error %.5f clocks, straddle %.4f deg from the "
                "true t_s, ramp %.4f deg\n",
                t == &real ? "200 kHz/s" : "2 MHz/s", t->switches, t->following, t->third, t->near_threshold,
                t->worst_prediction, t->worst_straddle, t->worst_ramp);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::string group = argc > 1 ? argv[1] : "all";
  long words = 6000;
  std::mt19937_64 random(0x5EED0001);

  if (group == "all" || group == "words") word_arithmetic(random, words);
  if (group == "all" || group == "switch") switch_instants(random);
  if (group == "all" || group == "rules") {
    std::mt19937_64 rules_random(0x5EED0002);
    settle_rules(rules_random);
    switch_rules(rules_random);
  }

  long passed = 0, failed = 0;
  for (const std::string& name : checks.order) {
    const long bad = checks.failures[name];
    std::printf("%-72s %s (%ld of %ld failed)\n", name.c_str(), bad ? "FAIL" : "ok", bad, checks.counts[name]);
    (bad ? failed : passed)++;
  }
  if (checks.order.empty()) failed++;
  std::printf("harmonic engine: %ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
