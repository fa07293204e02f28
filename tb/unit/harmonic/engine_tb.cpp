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
constexpr int kGuardBits = 7;              // G of the word arithmetic
constexpr double kMargin = 32.0;           // M, clocks from commit to ramp start
constexpr uint32_t kCarrierDelay = CARRIER_DELAY;
constexpr uint32_t kLowest = 606208000;    // 148 kHz in 2^-12 Hz
constexpr uint32_t kHighest = 827392000;   // 202 kHz
constexpr double kTwo32 = 4294967296.0;

// Bounds stated by the timing engine section for the switch instant and the
// carrier phase of the straddle and the ramp. A negative value means that the
// section states none, and the checks that need it fail.
constexpr double kPredictionBound = -1.0;  // clocks
constexpr double kPhaseBound = -1.0;       // degrees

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
  const Record& last() const { return history.back(); }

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

  // Word in force at port clock c: its results reach the ports LATENCY after
  // the clock that follows word_accepted
  long word_in_force(long c) const {
    long k = -1;
    for (long j = 0; j < long(words.size()); ++j) {
      if (words[j].accepted < 0 || words[j].accepted + 1 + kLatency > c) break;
      k = j;
    }
    return k;
  }
};

// Index of the word in force at every port clock, built once per run
std::vector<long> force_table(const Bench& b) {
  std::vector<long> table(b.history.size(), -1);
  long k = -1;
  for (long c = 0; c < long(table.size()); ++c) {
    while (k + 1 < long(b.words.size()) && b.words[k + 1].accepted >= 0 &&
           b.words[k + 1].accepted + 1 + kLatency <= c)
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
    checks.expect("word accepted", w.accepted > w.read, format("word %zu read %ld", j, w.read));
    if (j + 1 < b.words.size() && b.words[j + 1].read >= 0)
      checks.expect("results in force before the next word is read",
                    w.accepted >= 0 && w.accepted + 1 <= b.words[j + 1].read,
                    format("word %zu read %ld, accepted %ld, next read %ld (%ld clocks)", j, w.read,
                           w.accepted, b.words[j + 1].read, b.words[j + 1].read - w.read));
  }

  // The shared field against the exact formulas
  const std::vector<long> force = force_table(b);
  long worst_first = 0;
  long double worst_ideal = 0;
  for (long c = 0; c < long(b.history.size()); ++c) {
    const Record& r = b.at(c);
    checks.expect("bundle copies equal", r.equal, format("clock %ld", c));
    checks.expect("no restart, out_zero or bank flip without a switch", !r.restart && !r.zero && !r.bank,
                  format("clock %ld", c));
    const long k = force[c];
    if (k < 0) {
      checks.expect("increment zero before the first word", r.increment == 0, format("clock %ld", c));
      continue;
    }
    const Word& w = b.words[k];
    if (launch(r)) {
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
      checks.expect("INC_h within 1 LSB of h f_rev 2^32 / 40 MHz", std::fabs(ideal) <= 1.0L,
                    format("clock %ld: %.3Lf LSB", c, ideal));
    } else {
      // the advance of the next launch, whose word may change with it
      const long k_next = c + 1 < long(force.size()) ? force[c + 1] : k;
      const Word& v = b.words[k_next];
      const uint32_t expected = advance(w.harmonic, w.frequency, w.external_delay);
      const uint32_t expected_next = advance(v.harmonic, v.frequency, v.external_delay);
      checks.expect("ADV_h exact between launches", r.increment == expected || r.increment == expected_next,
                    format("clock %ld word %ld F %u h %d T_ext %04x: %08x, expected %08x", c, k, w.frequency,
                           w.harmonic, w.external_delay, r.increment, expected_next));
    }
  }
  long spacing_79 = 0;
  for (size_t j = 1; j < b.words.size(); ++j) spacing_79 += b.words[j].arrival - b.words[j - 1].arrival == 79;
  long slowest = 0;
  for (const Word& w : b.words)
    if (w.accepted >= 0) slowest = std::max(slowest, w.accepted + 1 - w.read);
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
  double delta;
};

struct Fire {
  long clock;
  double frac;
  long label;  // unwrapped
  double instant() const { return double(clock) + frac - 63; }
};

struct Segment {
  const char* name;
  double start, rate;
  int switches;
  bool real_rate;
};

struct Tally {
  double worst_prediction = 0, worst_straddle = 0, worst_ramp = 0, worst_ramp_true = 0;
  long switches = 0, following = 0, near_threshold = 0;
};

void switch_segment(std::mt19937_64& random, const Segment& segment, Tally& tally) {
  Bench b;
  b.external_delay = (random() % 4 == 0) ? 0xFFFF : uint16_t(random());
  const double carrier = carrier_delay(b.external_delay) / 256.0;
  b.tag_offset = uint16_t(std::min(390.0, std::round(b.external_delay / 256.0 + 47.5)));
  b.reset();

  Source source;
  source.random = &random;
  source.machine.start = segment.start;
  source.machine.rate = segment.rate;
  source.machine.offset = double(random() % 1000) / 1000;
  long next_turn = 1;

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
  auto next_zero_fire = [&](long limit) {
    return run_until([&] { return b.last().fire && b.last().locked && b.last().index % 64 == 0; }, limit);
  };

  std::printf("switch %s: %.1f kHz at %.0f kHz/s, T_ext %.2f clocks, T_x %.2f clocks, TAG_OFFSET %u\n",
              segment.name, segment.start / 1e3, segment.rate / 1e3, b.external_delay / 256.0, carrier,
              b.tag_offset);

  // first harmonic, lock and three turns
  int harmonic = 30 + int(random() % 48);
  b.request(2, Request{true, false, false, harmonic});
  const bool locked = run_until([&] { return b.last().locked; }, 20000);
  checks.expect("grid locks to the tags", locked, segment.name);
  if (!locked) return;
  for (int i = 0; i < 3; ++i) next_zero_fire(2000);

  // Switch with the first flagged word placed so that X at its commit lies
  // on either side of T_x + M, near it and far from it
  std::vector<Switch> switches;
  const double offsets[] = {1.0, -1.0, 2.5, -2.5, 0.25, -0.25};
  for (int s = 0; s < segment.switches; ++s) {
    int next = 30 + int(random() % 48);
    if (s == 0) next = harmonic == 77 ? 30 : 77;
    if (next == harmonic) next = harmonic == 30 ? 31 : harmonic - 1;
    run_until([&] { return !b.request_near(b.clock + 1) && source.next_arrival - b.clock > 8; }, 200);
    b.request(b.clock + 1, Request{false, true, false, next});
    run(40 + long(random() % 300));

    next_zero_fire(2000);
    const Record& zero = b.last();
    const double fire = double(b.clock - 1) + zero.frac / 65536.0;
    long read_to_commit = 61;
    for (const Word& w : b.words)
      if (w.accepted >= 0) read_to_commit = w.accepted + 1 - w.read;
    const double turn = 64 * 5.12e9 / double(b.words.back().frequency & 0x3FFFFFFF);
    const double delta = s < 6 ? offsets[s] : double(long(random() % 400) - 200);
    long arrival = -1;
    for (int m = 1; m < 6; ++m) {
      const double instant = fire + m * turn - 63;
      const long commit = std::lround(instant - carrier - kMargin - delta);
      arrival = commit - kLatency - read_to_commit;
      if (arrival >= std::max(b.clock + 2, source.last_arrival + 80)) break;
    }
    source.force(arrival);
    source.flag = true;
    const size_t flagged = b.words.size();
    switches.push_back(Switch{harmonic, next, flagged, delta});

    // wait for the switch and the comb's turn after it, then drop the flag
    const bool done = run_until(
        [&] { return b.words.size() > flagged && b.words[flagged].accepted >= 0 && b.last().done && !b.last().armed; },
        4000);
    checks.expect("switch completes", done, format("%s switch %d", segment.name, s));
    run(long(1.3 * turn) + 100);
    source.flag = false;
    run(200);
    checks.expect("status after a switch: h in force, nothing armed, done", b.last().harmonic == next &&
                  !b.last().armed && !b.last().committed && b.last().done,
                  format("h %u armed %d committed %d done %d", b.last().harmonic, b.last().armed,
                         b.last().committed, b.last().done));
    harmonic = next;
  }
  run(600);

  // ---- analysis on the recorded ports

  const std::vector<long> force = force_table(b);
  const long end = long(b.history.size());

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
  auto zero_fires = [&] {
    std::vector<Fire> list;
    for (const Fire& f : fires)
      if (f.label % 64 == 0) list.push_back(f);
    return list;
  }();

  struct Window {
    long first, last;  // port clocks of the switch's carrier change
    long start_label;  // S0
    int from, to;
  };
  std::vector<Window> windows;

  for (size_t s = 0; s < switches.size(); ++s) {
    const Switch& sw = switches[s];
    const std::string name = format("%s switch %zu (h %d to %d)", segment.name, s, sw.from, sw.to);
    const Word& flagged = b.words[sw.flagged_word];
    if (flagged.accepted < 0) {
      checks.expect("switch instant predicted within the stated bound", false, name + ": flagged word not applied");
      continue;
    }
    const long commit = flagged.accepted + 1 + kLatency;  // port clock of the commit

    auto steps_for = [&](long c, int h) { return increment(h, b.words[force[c]].frequency); };
    auto delta_for = [&](long c) {
      return int64_t(steps_for(c, sw.to)) - int64_t(steps_for(c, sw.from));
    };

    // the straddling launch is the first whose step leaves INC1
    long straddle = -1;
    for (long c = commit; c < std::min(end, commit + 2000); ++c)
      if (launch(b.at(c)) && b.at(c).increment != steps_for(c, sw.from)) {
        straddle = c;
        break;
      }
    if (straddle < 0) {
      checks.expect("switch instant predicted within the stated bound", false, name + ": no straddling launch");
      continue;
    }
    const int64_t delta = delta_for(straddle);
    const int64_t rise = phase_difference(b.at(straddle).increment, steps_for(straddle, sw.from));
    const double rest = double(rise) / double(delta);  // 1 - a
    checks.expect("straddling step between INC1 and INC2", rest > 0 && rest <= 1,
                  format("%s: 1 - a = %.6f", name.c_str(), rest));
    const double predicted = double(straddle) + 2 * (1 - std::clamp(rest, 0.0, 1.0));

    // the switch turn seen at the ports and the one the rule chooses
    size_t seen = 0;
    for (size_t i = 0; i < zero_fires.size(); ++i)
      if (std::fabs(zero_fires[i].instant() - predicted) < std::fabs(zero_fires[seen].instant() - predicted)) seen = i;
    const Fire& switch_zero = zero_fires[seen];
    const double error = predicted - switch_zero.instant();
    tally.worst_prediction = std::max(tally.worst_prediction, std::fabs(error));
    checks.expect("switch instant predicted within the stated bound",
                  kPredictionBound >= 0 && std::fabs(error) <= kPredictionBound + 1.0 / 2048,
                  kPredictionBound < 0 ? std::string("the timing engine section states no bound")
                                       : format("%s: t_s %.5f, predicted %.5f, error %.5f clocks", name.c_str(),
                                                switch_zero.instant(), predicted, error));

    size_t counted = 0;
    while (counted + 1 < zero_fires.size() && zero_fires[counted + 1].clock <= commit) counted++;
    const Fire& next_zero = zero_fires[std::min(counted + 1, zero_fires.size() - 1)];
    const double x = next_zero.instant() - double(commit);
    const double threshold = carrier + kMargin;
    const double slack = std::max(kPredictionBound, 0.0) + 1.0 / 1024;
    bool turn_ok;
    if (x >= threshold + slack) turn_ok = seen == counted + 1;
    else if (x < threshold - slack) turn_ok = seen == counted + 2;
    else turn_ok = seen == counted + 1 || seen == counted + 2;
    tally.switches++;
    tally.following += seen == counted + 2;
    tally.near_threshold += std::fabs(x - threshold) < 3;
    checks.expect("switch turn by the rule X >= T_x + M", turn_ok,
                  format("%s: X %.3f at commit, T_x + M %.3f, switched %ld turns after the counted one", name.c_str(),
                         x, threshold, long(seen) - long(counted)));

    // launch steps around the straddle
    const double true_instant = switch_zero.instant();
    for (long c = commit; c < std::min(end, straddle + 600); ++c) {
      if (!launch(b.at(c)) || c == straddle) continue;
      const uint32_t expected = steps_for(c, c < straddle ? sw.from : sw.to);
      checks.expect("launch steps INC1 before the straddle and INC2 after", b.at(c).increment == expected,
                    format("%s clock %ld (straddle %ld): %08x, expected %08x", name.c_str(), c, straddle,
                           b.at(c).increment, expected));
    }
    const double exact_rest = std::clamp((double(straddle) + 2 - true_instant) / 2, 0.0, 1.0);
    const long double straddle_error =
        (long double)rise - (long double)delta * exact_rest;
    tally.worst_straddle = std::max(tally.worst_straddle, degrees(straddle_error));
    checks.expect("straddling step within the stated phase bound",
                  kPhaseBound >= 0 && degrees(straddle_error) <= kPhaseBound,
                  kPhaseBound < 0 ? std::string("the timing engine section states no bound")
                                  : format("%s: %.4f degrees", name.c_str(), degrees(straddle_error)));

    // carrier advance of every launch: INC1 T_x/2, the ramp, INC2 T_x/2
    long first_ramp = -1;
    for (long c = commit; c < std::min(end - 1, straddle + 600); ++c) {
      if (launch(b.at(c))) continue;
      const long next_launch = c + 1;
      if (first_ramp < 0 && double(next_launch) + carrier > predicted) first_ramp = next_launch;
      long double worst = 1e30L, worst_true = 1e30L, tolerance = 0;
      bool in_ramp = false, exact_ok = false;
      for (long candidate : {force[c], force[c + 1]}) {
        const Word& w = b.words[candidate];
        const uint32_t before = advance(sw.from, w.frequency, w.external_delay);
        const uint32_t after = advance(sw.to, w.frequency, w.external_delay);
        const double reach = double(next_launch) + carrier;
        if (reach <= predicted - 1.0 / 1024) {
          exact_ok |= b.at(c).increment == before;
        } else if (next_launch > straddle) {
          exact_ok |= b.at(c).increment == after;
        } else {
          in_ramp = true;
          const int64_t step = int64_t(increment(sw.to, w.frequency)) - int64_t(increment(sw.from, w.frequency));
          const long double expected = (long double)step * std::max(0.0, (reach - predicted) / 2);
          const long double expected_true = (long double)step * std::max(0.0, (reach - true_instant) / 2);
          const long double seen_rise = phase_difference(b.at(c).increment, before);
          // change of the step over the ramp, and the product taken with the committed word's step
          long double drift = 0;
          const int64_t committed_step = int64_t(increment(sw.to, flagged.frequency)) -
                                         int64_t(increment(sw.from, flagged.frequency));
          drift += std::llabs(committed_step - step);
          for (long l = first_ramp; l <= next_launch; l += 2)
            drift += std::llabs(delta_for(l) - step);
          tolerance = std::llabs(step) / 2048.0L + 4 + drift;
          worst = std::min(worst, std::fabs(seen_rise - expected));
          worst_true = std::min(worst_true, std::fabs(seen_rise - expected_true));
        }
      }
      if (!in_ramp) {
        checks.expect("advance INC1 T_x/2 before the ramp and INC2 T_x/2 after the straddle", exact_ok,
                      format("%s clock %ld (straddle %ld): %08x", name.c_str(), c, straddle, b.at(c).increment));
        continue;
      }
      tally.worst_ramp = std::max(tally.worst_ramp, degrees(worst));
      tally.worst_ramp_true = std::max(tally.worst_ramp_true, degrees(worst_true));
      checks.expect("ramp of the advance linear from the first-step fraction", worst <= tolerance,
                    format("%s clock %ld: %.1Lf LSB from the ramp, allowed %.1Lf", name.c_str(), c, worst, tolerance));
      checks.expect("ramp within the stated phase bound", kPhaseBound >= 0 && degrees(worst_true) <= kPhaseBound,
                    kPhaseBound < 0 ? std::string("the timing engine section states no bound")
                                    : format("%s clock %ld: %.4f degrees", name.c_str(), c, degrees(worst_true)));
    }

    // the bank flips once, in the clock before the first ramp launch
    std::vector<long> flips;
    for (long c = commit; c < std::min(end, straddle + 600); ++c)
      if (b.at(c).bank != b.at(c - 1).bank) flips.push_back(c);
    const bool edge_case = first_ramp >= 0 && std::fabs(double(first_ramp) + carrier - predicted) < 1.0 / 1024;
    checks.expect("bank flips in the clock before the first ramp launch",
                  flips.size() == 1 && (flips[0] == first_ramp - 1 || (edge_case && flips[0] == first_ramp + 1)),
                  format("%s: flips at %s, first ramp launch %ld", name.c_str(),
                         flips.empty() ? "none" : std::to_string(flips[0]).c_str(), first_ramp));

    windows.push_back(Window{first_ramp - 2, straddle + 2, switch_zero.label, sw.from, sw.to});
    std::printf("  switch %zu: h %d to %d, X %.2f at commit (T_x + M %.2f), turn +%ld, t_s error %+.5f clocks\n", s,
                sw.from, sw.to, x, threshold, long(seen) - long(counted), error);
  }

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
  for (long c = 0; c < end; ++c) {
    const Record& r = b.at(c);
    if (!r.strobe || label_at[c] < 0 || c < fires[64].clock) continue;
    const long newest = label_at[c];
    const long base = newest - 34 + ((long(r.base) - (newest - 34)) % 512 + 512 + 256) % 512 - 256;
    bool expected = false;
    for (const Window& w : windows) expected |= base + 3 >= w.start_label - 64 && base - 2 <= w.start_label - 1;
    checks.expect("out_zero on exactly the strobes whose window meets S0 - 64 to S0 - 1", r.zero == expected,
                  format("%s clock %ld base %ld: out_zero %d", segment.name, c, base % 512, r.zero));
  }

  // Between switches the field carries the harmonic in force
  for (long c = 0; c < end - 1; ++c) {
    const long k = force[c];
    if (k < 0) continue;
    checks.expect("bundle copies equal", b.at(c).equal, format("clock %ld", c));
    int h = b.words[k].harmonic;
    bool inside = false;
    for (const Window& w : windows) {
      if (c >= w.first && c <= w.last) inside = true;
      if (c > w.last) h = w.to;
    }
    if (inside) continue;
    const Word& w = b.words[k];
    const Word& v = b.words[force[c + 1]];
    const bool ok = launch(b.at(c)) ? b.at(c).increment == increment(h, w.frequency)
                                    : (b.at(c).increment == advance(h, w.frequency, w.external_delay) ||
                                       b.at(c).increment == advance(h, v.frequency, v.external_delay));
    checks.expect("carrier of the harmonic in force between switches", ok,
                  format("%s clock %ld h %d: %08x", segment.name, c, h, b.at(c).increment));
  }
}

void switch_instants(std::mt19937_64& random, bool fast_only) {
  const Segment segments[] = {
      {"150kHz", 150e3, 200e3, 8, true},  {"165kHz", 165e3, 200e3, 8, true},
      {"180kHz-down", 180e3, -200e3, 8, true}, {"195kHz", 195e3, 200e3, 8, true},
      {"201kHz", 201.5e3, 200e3, 6, true}, {"148kHz", 148.3e3, 200e3, 6, true},
      {"fast-160kHz", 160e3, 2e6, 8, false}, {"fast-185kHz", 185e3, 2e6, 8, false},
  };
  Tally real, fast;
  for (const Segment& segment : segments) {
    if (fast_only && segment.real_rate) continue;
    switch_segment(random, segment, segment.real_rate ? real : fast);
  }
  for (auto* t : {&real, &fast}) {
    if (t->switches == 0) continue;
    std::printf("switch instants at %s: %ld switches, %ld on the following turn, %ld with X within 3 clocks of "
                "T_x + M, worst t_s error %.5f clocks, straddle %.4f deg, ramp %.4f deg (%.4f deg against the true "
                "t_s)\n",
                t == &real ? "200 kHz/s" : "2 MHz/s", t->switches, t->following, t->near_threshold,
                t->worst_prediction, t->worst_straddle, t->worst_ramp, t->worst_ramp_true);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string group = argc > 1 ? argv[1] : "all";
  long words = 2000;
  std::mt19937_64 random(0x5EED0001);

  if (group == "all" || group == "words") word_arithmetic(random, words);
  if (group == "all" || group == "switch") switch_instants(random, false);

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
