// Timing engine testbench

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtiming_engine.h"
#include "Vtiming_engine___024root.h"
#include "timing_engine.h"
#include "verilated.h"

#ifndef FIXED_DELAY
#define FIXED_DELAY 0x7000
#endif
#ifndef CARRIER_DELAY
#define CARRIER_DELAY 0x1D00
#endif
#ifndef GROUP_DELAY
#define GROUP_DELAY 0
#endif
#ifndef RETURN_LEAD
#define RETURN_LEAD 24
#endif
#ifndef FANOUT_STAGES
#define FANOUT_STAGES 2
#endif

namespace {

constexpr double kClock = 12.5e-9;
constexpr double kTwo32 = 4294967296.0;
constexpr int kLatency = otfb::timing_engine::kRelabelStages + 1 + FANOUT_STAGES;

std::string plant;
bool planted(const char* name) { return plant == name; }

// Results per named check
struct Checks {
  std::map<std::string, long> failures;
  std::map<std::string, long> counts;
  std::vector<std::string> order;
  void expect(const std::string& name, bool ok, const char* detail = nullptr) {
    if (!counts.count(name)) order.push_back(name);
    counts[name]++;
    if (!ok) {
      if (failures[name]++ < 5 && detail) std::printf("  FAIL %s: %s\n", name.c_str(), detail);
    }
  }
} checks;

char text[512];

// Bit fields of the packed Verilator ports
uint64_t bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

otfb::timing_t unpack_timing(const uint32_t* w) {
  otfb::timing_t t;
  t.increment = uint32_t(bits(w, 0, 32));
  t.bank = bits(w, 32, 1);
  t.out_zero = bits(w, 33, 1);
  t.out_mu = uint32_t(bits(w, 34, 18));
  t.out_base = uint16_t(bits(w, 52, 9));
  t.out_strobe = bits(w, 61, 1);
  t.restart = bits(w, 62, 1);
  t.grid_index = uint16_t(bits(w, 63, 9));
  t.grid_frac = uint16_t(bits(w, 72, 16));
  t.grid_fire = bits(w, 88, 1);
  t.locked = bits(w, 89, 1);
  t.running = bits(w, 90, 1);
  t.phase = uint8_t(bits(w, 91, 2));
  return t;
}

otfb::harmonic_status_t unpack_harmonic(uint64_t word) {
  const uint32_t w[2] = {uint32_t(word), uint32_t(word >> 32)};
  otfb::harmonic_status_t h;
  h.switch_turn = uint16_t(bits(w, 0, 16));
  h.turn_count = uint16_t(bits(w, 16, 16));
  h.bank = bits(w, 32, 1);
  h.fault = bits(w, 33, 1);
  h.done = bits(w, 34, 1);
  h.committed = bits(w, 35, 1);
  h.armed = bits(w, 36, 1);
  h.harmonic_next = uint8_t(bits(w, 37, 7));
  h.harmonic = uint8_t(bits(w, 44, 7));
  return h;
}

otfb::timing_status_t unpack_status(const uint32_t* w) {
  otfb::timing_status_t s;
  s.tag_fault = bits(w, 0, 1);
  s.frequency = uint32_t(bits(w, 1, 32));
  s.range_errors = uint16_t(bits(w, 33, 16));
  s.sequence_gaps = uint16_t(bits(w, 49, 16));
  s.sequence_errors = uint16_t(bits(w, 65, 16));
  s.crc_errors = uint16_t(bits(w, 81, 16));
  s.words_accepted = uint16_t(bits(w, 97, 16));
  s.dropped_words = uint16_t(bits(w, 113, 16));
  return s;
}

std::string describe(const otfb::timing_t& t) {
  char b[256];
  std::snprintf(b, sizeof b, "ph%u run%d lk%d fire%d frac%04x idx%u rs%d st%d base%u mu%05x z%d bk%d inc%08x",
                t.phase, t.running, t.locked, t.grid_fire, t.grid_frac, t.grid_index, t.restart, t.out_strobe,
                t.out_base, t.out_mu, t.out_zero, t.bank, t.increment);
  return b;
}

// Revolution of the machine: phase in turns, integrated per clock
struct Machine {
  double frequency = 150e3;   // Hz
  double slope = 0;           // Hz/s
  double phase = 0.3;         // turns
  double link_scale = 1.0;    // planted frequency error on the link
};

// One DUT with its model and its port history
struct Bench {
  std::unique_ptr<Vtiming_engine> dut;
  otfb::timing_engine model;
  otfb::timing_engineInputs in;
  std::deque<uint32_t> fifo;
  std::string name;
  uint64_t clock = 0;         // clocks since the last reset release
  bool in_reset = false;
  bool compare = true;

  // harmonic written after every reset release
  unsigned harmonic = 0;
  bool harmonic_written = false;

  // port history
  otfb::timing_t port;
  uint32_t port_increment = 0;  // latest launch clock
  uint32_t port_advance = 0;    // latest clock between launches
  otfb::timing_status_t status;
  otfb::harmonic_status_t harmonic_status;
  bool harmonic_fault = false;
  bool word_accepted = false;
  bool tag_fault = true;
  int64_t period_probe = 0;
  int64_t delay_probe = 0;
  int64_t trim_probe = 0;

  explicit Bench(const char* n, unsigned group_delay = GROUP_DELAY)
      : dut(new Vtiming_engine),
        model(FIXED_DELAY, CARRIER_DELAY, group_delay + (planted("model") ? 1 : 0), RETURN_LEAD, FANOUT_STAGES),
        name(n) {
    dut->clk = 0;
    dut->rst = 1;
    dut->eval();
    model.reset();
    in_reset = true;
  }

  void set_reset(bool on) {
    in_reset = on;
    if (on) {
      clock = 0;
      harmonic_written = false;
    }
  }

  void pack_settings() {
    dut->settings = (uint32_t(in.settings.external_delay) << 16) | in.settings.tag_offset;
    const otfb::harmonic_request_t& r = in.harmonic_request;
    dut->harmonic_request = (uint32_t(r.hold) << 10) | (uint32_t(r.write_harmonic) << 9) |
                            (uint32_t(r.write_next) << 8) | (uint32_t(r.cancel) << 7) | (r.value & 0x7F);
  }

  void step() {
    in.word_valid = !fifo.empty() && !in_reset;
    in.word_frequency = fifo.empty() ? 0 : fifo.front();
    in.harmonic_request = otfb::harmonic_request_t{};
    if (!in_reset && !harmonic_written) {
      in.harmonic_request.write_harmonic = true;
      in.harmonic_request.value = uint8_t(harmonic);
      harmonic_written = true;
    }
    pack_settings();
    dut->rst = in_reset;
    dut->word_valid = in.word_valid;
    dut->word_frequency = in.word_frequency;
    dut->tag_async = in.tag_async;
    dut->clk = 0;
    dut->eval();

    otfb::timing_t copies[otfb::kChannels + 1];
    for (int i = 0; i < otfb::kChannels; ++i) copies[i] = unpack_timing(dut->timing[i].data());
    copies[otfb::kChannels] = unpack_timing(dut->timing_common.data());
    port = copies[otfb::kChannels];
    if (port.phase & 1) port_advance = port.increment;
    else port_increment = port.increment;
    status = unpack_status(dut->status.data());
    harmonic_status = unpack_harmonic(dut->harmonic_status);
    harmonic_fault = dut->harmonic_fault;
    word_accepted = dut->word_accepted;
    tag_fault = dut->tag_fault;
    const auto* root = dut->rootp;
    period_probe = int64_t(root->timing_engine__DOT__period);
    delay_probe = int64_t(root->timing_engine__DOT__delay);
    trim_probe = int64_t(int32_t(root->timing_engine__DOT__trim_applied << 8) >> 8);

    if (!in_reset && clock == (planted("firstclock") ? 1u : 0u))
      checks.expect("no word taken in the first clock after reset", !dut->word_read);
    if (in_reset) {
      model.reset();
      checks.expect("reset values at the ports",
                    !port.running && !port.grid_fire && !port.out_strobe && !port.locked &&
                        tag_fault != planted("reset") &&
                        !word_accepted && !dut->word_read);
    } else if (compare) {
      otfb::timing_engineOutputs expected;
      model.clock(in, expected);
      bool same = expected.word_read == bool(dut->word_read) && expected.word_accepted == word_accepted &&
                  expected.tag_fault == tag_fault && expected.status == status &&
                  expected.harmonic_status == harmonic_status && expected.harmonic_fault == harmonic_fault;
      for (int i = 0; i <= otfb::kChannels; ++i) same = same && copies[i] == expected.timing_common;
      if (!same) {
        std::snprintf(text, sizeof text, "%s clock %llu\n    rtl   %s rd%d acc%d tf%d\n    model %s rd%d acc%d tf%d",
                      name.c_str(), (unsigned long long)clock, describe(port).c_str(), dut->word_read,
                      word_accepted, tag_fault, describe(expected.timing_common).c_str(), expected.word_read,
                      expected.word_accepted, expected.tag_fault);
      }
      checks.expect("RTL equals model every clock", same, text);
    }

    if (dut->word_read && !in_reset) fifo.pop_front();
    dut->clk = 1;
    dut->eval();
    if (!in_reset) clock++;
  }
};

// Word-level expectations from the floating-point definitions
double grid_period(uint32_t f) { return 80e6 / (64.0 * f / 4096.0); }

struct Scenario {
  std::mt19937_64 random{12345};
  Machine machine;
  std::vector<Bench*> benches;
  Bench* main = nullptr;
  uint64_t clock = 0;                 // absolute clock of the scenario
  uint64_t machine_clock = 0;         // the machine runs ahead, so that tags can be moved earlier
  static constexpr int kAhead = 200;
  std::deque<double> frequency_log;
  std::vector<double> tag_times;      // pin times in clocks
  std::vector<int64_t> tag_edges;     // first sampling edge
  bool tags_on = true;
  double tag_jitter = 0.08;           // clocks rms added to the pin time
  double tag_shift = 0;               // next tag moved by this many clocks
  int shift_repeat = planted("sticky") ? 3 : 1;  // tags that take the shift or the drop
  bool drop_next_tag = false;
  bool stop_tags = false;
  long crossings = 0;
  int64_t tag_high_until = -1;
  uint64_t next_word = 40;
  uint16_t sequence = 0;
  std::normal_distribution<double> normal{0.0, 1.0};

  // port fires for the position and turn checks
  struct Fire {
    int64_t clock;
    double position;
    int index;
    uint32_t frequency;
    int64_t delay;
    bool locked;
  };
  std::deque<Fire> fires;
  std::vector<Fire> first_fires;
  int64_t first_running = -1;
  std::deque<uint32_t> frequency_history;
  std::deque<int64_t> delay_history;
  int64_t relabel_clock = -1;
  int64_t first_fire = -1;

  // pending word-level checks
  struct Applied {
    int64_t clock;
    uint32_t frequency;
  };
  std::deque<Applied> applied;

  explicit Scenario(uint64_t seed) : random(seed) {}

  uint32_t link_word() {
    double f = frequency_log.front() * machine.link_scale;
    return uint32_t(std::llround(f * 4096.0));
  }

  void push_word(uint32_t f) {
    for (auto* b : benches) b->fifo.push_back(f);
  }

  void advance_machine() {
    frequency_log.push_back(machine.frequency);
    const double before = machine.phase;
    machine.phase += machine.frequency * kClock;
    machine.frequency += machine.slope * kClock;
    const uint64_t now = machine_clock++;
    if (!tags_on) return;
    if (std::floor(machine.phase) != std::floor(before)) {
      crossings++;
      const double crossing = std::floor(machine.phase);
      double time = double(now) + (crossing - before) / (machine.phase - before);
      time += tag_jitter * normal(random) + tag_shift;
      const bool drop = drop_next_tag || stop_tags;
      if ((tag_shift != 0 || drop_next_tag) && --shift_repeat <= 0) {
        tag_shift = 0;
        drop_next_tag = false;
        shift_repeat = planted("sticky") ? 3 : 1;
      }
      if (drop) return;
      tag_times.push_back(time);
      tag_edges.push_back(int64_t(std::ceil(time)));
    }
  }

  // Stop the tags, including those already drawn ahead of the pins
  void stop_now() {
    stop_tags = true;
    while (!tag_edges.empty() && tag_edges.back() >= int64_t(clock) - 1) {
      tag_edges.pop_back();
      tag_times.pop_back();
    }
  }

  bool tag_level() {
    for (size_t i = tag_edges.size(); i-- > 0;) {
      const int64_t edge = tag_edges[i];
      if (int64_t(clock) >= edge - 1 && int64_t(clock) < edge + 3) return true;
      if (edge + 3 < int64_t(clock) - 100) break;
    }
    return false;
  }

  // Run one clock on every bench and collect what the checks need from the main one
  void step() {
    while (machine_clock < clock + kAhead + 1) advance_machine();
    if (clock >= next_word) {
      next_word += 80;
      push_word(link_word());
    }
    const bool tag = tag_level();
    for (auto* b : benches) {
      b->in.tag_async = tag && b->name != "untagged";
      b->step();
    }
    collect();
    frequency_log.pop_front();
    clock++;
  }

  void collect() {
    Bench& b = *main;
    if (b.in_reset) {
      fires.clear();
      frequency_history.clear();
      delay_history.clear();
      applied.clear();
      relabel_clock = -1;
      first_fire = -1;
      first_fires.clear();
      first_running = -1;
      return;
    }
    const int64_t c = int64_t(b.clock) - 1;  // the clock just run, counted from the release
    frequency_history.push_back(b.status.frequency);
    delay_history.push_back(b.delay_probe);
    if (frequency_history.size() > 200) {
      frequency_history.pop_front();
      delay_history.pop_front();
    }
    if (b.word_accepted) applied.push_back({c, 0});
    const otfb::timing_t& t = b.port;
    if (t.running && first_running < 0) first_running = c - kLatency;

    // phase and strobe pattern
    checks.expect("phase is the clock number mod 4", t.phase == ((c + (planted("phase") ? 1 : 0)) & 3));
    if (t.grid_fire) {
      // R and D in force at the fire: status.frequency leads R by one clock
      const int core = int(frequency_history.size()) - 1 - kLatency;
      Fire fire{c, double(c) + t.grid_frac / 65536.0, t.grid_index,
                core >= 1 ? frequency_history[core - 1] : 0, core >= 0 ? delay_history[core] : 0, t.locked};
      // the index jumps only where locked rises, at the first lock or after a re-arm
      const bool relabel = !fires.empty() && t.locked && !fires.back().locked;
      if (relabel) relabel_clock = c;
      if (!fires.empty() && !relabel) {
        const int step = planted("index") ? 2 : 1;
        checks.expect("grid index steps by one", ((fires.back().index + step) & 511) == fire.index);
      }
      fires.push_back(fire);
      if (fires.size() > 400) fires.pop_front();
      if (first_fires.size() < 300) first_fires.push_back(fire);
    }
    if (first_fire < 0 && t.grid_fire) first_fire = c;
    const int parity = planted("strobe") ? 1 : 0;
    const bool expected_strobe = (c % 2 == parity) && first_fire >= 0 && first_fire < c - RETURN_LEAD;
    checks.expect("out_strobe on every second clock after the first fire", t.out_strobe == expected_strobe);
    if (t.out_strobe) check_position(c, t);
    check_applied(c, b);
  }

  // q = n_ref - 64 + D + (c - RL - t_ref) R, against the port history
  void check_position(int64_t c, const otfb::timing_t& t) {
    const Fire* reference = nullptr;
    for (auto it = fires.rbegin(); it != fires.rend(); ++it)
      if (it->clock < c - RETURN_LEAD) {
        reference = &*it;
        break;
      }
    if (!reference || reference->frequency == 0) return;
    if (relabel_clock >= 0 && c - relabel_clock < RETURN_LEAD + kLatency + 20) return;
    if (fires.front().clock >= reference->clock) return;
    const int lead = planted("position") ? RETURN_LEAD + 1 : RETURN_LEAD;
    const double ratio = reference->frequency / 5.12e9;
    double q = reference->index - 64 + reference->delay / 262144.0 +
               (double(c - lead) - reference->position) * ratio;
    q = std::fmod(q + 1024.0, 512.0);
    const double observed = t.out_base + t.out_mu / 262144.0;
    double error = std::fmod(observed - q + 512.0 + 256.0, 512.0) - 256.0;
    std::snprintf(text, sizeof text, "clock %lld q %.6f observed %.6f", (long long)c, q, observed);
    checks.expect("history position within 2^-15", std::fabs(error) <= std::ldexp(1.0, -15), text);
  }

  // T_g, D, INC and advance of every applied word
  void check_applied(int64_t c, Bench& b) {
    while (!applied.empty() && c >= applied.front().clock + 2 + kLatency) {
      const int64_t w = applied.front().clock;
      applied.pop_front();
      if (c != w + 2 + kLatency) continue;
      const uint32_t f = b.status.frequency;
      const double frev = f / 4096.0;
      const unsigned h = b.harmonic;
      const double ext = b.in.settings.external_delay / 256.0;

      // T_g and D, loaded in clock w + 1
      const double period = double(b.period_probe) / kTwo32 + (planted("period") ? std::ldexp(1.0, -29) : 0.0);
      std::snprintf(text, sizeof text, "F %u period %.12f expected %.12f", f, period, grid_period(f));
      checks.expect("T_g within 2^-30 clocks", std::fabs(period - grid_period(f)) <= std::ldexp(1.0, -30), text);

      const double delay = b.delay_probe / 262144.0 + (planted("delay") ? std::ldexp(1.0, -15) : 0.0);
      const double delay_expected = (FIXED_DELAY / 256.0 + ext) * 64.0 * frev / 80e6 + GROUP_DELAY / 262144.0;
      std::snprintf(text, sizeof text, "F %u D %.8f expected %.8f", f, delay, delay_expected);
      checks.expect("D within 2^-16 grid samples", std::fabs(delay - delay_expected) <= std::ldexp(1.0, -16), text);

      // INC and advance at the bundle, both in force from clock w + 1 + latency
      const double increment_expected = h * frev * kTwo32 / 40e6;
      const double increment = b.port_increment + (planted("increment") ? 2.0 : 0.0);
      // u drops up to one LSB of 2^-39 turns, so INC lies up to h/128 + 1 LSB below
      std::snprintf(text, sizeof text, "F %u h %u INC %.3f expected %.3f", f, h, increment, increment_expected);
      checks.expect("INC within h/128 + 1 LSB below h f_rev",
                    h * frev >= 20e6 ||
                        (increment <= increment_expected + 1e-6 && increment > increment_expected - h / 128.0 - 1.0),
                    text);

      const double cycles = h * frev * ((CARRIER_DELAY / 256.0 + ext) * kClock);
      const double advance_expected = (cycles - std::floor(cycles)) * kTwo32;
      // u's floor is multiplied by T_x in samples and w's by h/128, so allow
      // h/128 (T_x/512 + 1) + 1 LSB below
      const double samples = (CARRIER_DELAY + b.in.settings.external_delay) / 512.0;
      const double advance = b.port_advance + (planted("advance") ? samples + 2.0 : 0.0);
      double error = std::fmod(advance - advance_expected + 1.5 * kTwo32, kTwo32) - 0.5 * kTwo32;
      std::snprintf(text, sizeof text, "F %u advance %.1f expected %.1f", f, advance, advance_expected);
      checks.expect("advance within h/128 (T_x/512 + 1) + 1 LSB below omega T_x",
                    h * frev >= 20e6 || (error <= 1e-3 && error >= -(h / 128.0 * (samples + 1.0) + 1.0)), text);
    }

    // trim limit, every clock
    if (b.period_probe > 0) {
      const double trim = double(b.trim_probe) * (planted("trim") ? 1.02 : 1.0);
      checks.expect("trim within 50 ppm", std::fabs(trim) <= 50e-6 * double(b.period_probe));
    }
  }

  void run(uint64_t clocks) {
    for (uint64_t i = 0; i < clocks; ++i) step();
  }

  void reset_all(int clocks) {
    for (auto* b : benches) b->set_reset(true);
    run(clocks);
    for (auto* b : benches) b->set_reset(false);
  }

  // Port time of tag k after the synchronizer, the tag delay and the bundle latency
  double delayed_tag(size_t k, const Bench& b) const {
    return double(tag_edges[k]) + 2 + b.in.settings.tag_offset + kLatency - clock_offset +
           (planted("tagtime") ? 4 : 0);
  }

  // Expected port time of grid sample 0 for tag k: the mean of the delayed tag
  // over the sampling phase, half a clock after the pin edge
  double expected_zero(size_t k, const Bench& b) const {
    return tag_times[k] + 0.5 + 2 + b.in.settings.tag_offset + kLatency - clock_offset;
  }
  int64_t clock_offset = 0;  // scenario clock at the bench's reset release
};

void progress(const char* what) {
  std::printf("%s\n", what);
  std::fflush(stdout);
}

// Port time of the fire labelled 0 closest to a given time, or NaN
double zero_near(const Scenario& s, double time) {
  double best = NAN;
  for (const auto& f : s.fires)
    if (f.index % 64 == 0 && (std::isnan(best) || std::fabs(f.position - time) < std::fabs(best - time)))
      best = f.position;
  return best;
}

// Count fires per turn and the lock error over a stretch of turns
struct TurnStats {
  long turns = 0;
  long wrong_counts = 0;
  double worst_error = 0;   // grid samples
};

void watch_turns(Scenario& s, uint64_t clocks, TurnStats& stats, bool count, double limit_error,
                 const std::function<void()>& each_clock = nullptr) {
  Bench& b = *s.main;
  size_t next = s.tag_edges.size();
  for (uint64_t i = 0; i < clocks; ++i) {
    s.step();
    if (each_clock) each_clock();
    // judge tag k once the fires half a turn after its expected sample 0 are in
    while (next + 1 < s.tag_edges.size()) {
      const double t0 = s.expected_zero(next, b);
      const double t1 = s.expected_zero(next + 1, b);
      const double period = grid_period(b.status.frequency ? b.status.frequency : 614400000);
      if (double(b.clock) < t1 + 4 * period) break;
      long inside = 0;
      for (const auto& f : s.fires)
        if (f.position >= t0 - period / 2 && f.position < t1 - period / 2) inside++;
      const double zero = zero_near(s, t0);
      const double error = std::isnan(zero) ? 99.0 : (zero - t0) / period;
      stats.turns++;
      stats.worst_error = std::max(stats.worst_error, std::fabs(error));
      if (count) {
        std::snprintf(text, sizeof text, "turn at clock %.1f has %ld grid samples", t0, inside);
        checks.expect("64 grid samples per turn", inside == 64, text);
        std::snprintf(text, sizeof text, "turn at clock %.1f lock error %.4f samples", t0, error);
        checks.expect("lock error within limit", std::fabs(error) <= limit_error, text);
        if (inside != 64) stats.wrong_counts++;
      }
      next++;
    }
  }
}

Scenario* make(uint64_t seed, std::vector<Bench*> benches) {
  auto* s = new Scenario(seed);
  s->benches = benches;
  s->main = benches[0];
  return s;
}

void configure(Bench& b, unsigned harmonic, double external_us, unsigned tag_offset) {
  b.harmonic = harmonic;
  b.in.settings.external_delay = uint16_t(std::lround(external_us * 80.0 * 256.0));
  b.in.settings.tag_offset = uint16_t(tag_offset);
}

// Sweep 150 to 200 kHz at ten times 200 kHz/s after locking at 150 kHz
void sweep() {
  progress("sweep: lock at 150 kHz, then 150 to 200 kHz at 2 MHz/s");
  Bench bench("sweep");
  configure(bench, 30, 3.0, 100);
  Scenario& s = *make(11, {&bench});
  s.machine.frequency = 150e3;
  if (planted("turn")) s.machine.link_scale = 1.0 + 1e-3;
  s.reset_all(8);
  s.clock_offset = int64_t(s.clock);
  TurnStats settle, track;
  watch_turns(s, 300 * 534, settle, false, 0);
  progress("  locked, sweeping");
  s.machine.slope = 2e6;
  const uint64_t sweep_clocks = uint64_t(50e3 / 2e6 / kClock);
  for (uint64_t done = 0; done < sweep_clocks; done += 200000) {
    watch_turns(s, std::min<uint64_t>(200000, sweep_clocks - done), track, true, 0.1);
    std::snprintf(text, sizeof text, "  %.1f kHz, %ld turns, worst lock error %.4f samples", s.machine.frequency / 1e3,
                  track.turns, track.worst_error);
    progress(text);
  }
  checks.expect("tag fault clear through the sweep", !bench.tag_fault);
  std::printf("  sweep: %ld turns, %ld with a wrong count, worst lock error %.4f grid samples\n", track.turns,
              track.wrong_counts, track.worst_error);
}

// Steady lock as at the top level, with no tag jitter, so that the tag's sampling
// phase repeats every seven turns at 175 kHz; then a link reading 20 ppm high
void steady() {
  struct Case {
    const char* name;
    double frequency;
    double link_ppm;
    double phase;
    int settle_turns;
  };
  const Case cases[] = {{"175 kHz", 175e3, 0.0, 0.3, 2000}, {"150 kHz, link +20 ppm", 150e3, 20.0, 0.55, 4000}};
  for (const Case& c : cases) {
    std::snprintf(text, sizeof text, "steady: %s, no tag jitter, %d turns to settle", c.name, c.settle_turns);
    progress(text);
    Bench bench("steady");
    configure(bench, 50, 0.0, 0);
    Scenario& s = *make(66, {&bench});
    s.machine.frequency = c.frequency;
    s.machine.phase = c.phase;
    s.machine.link_scale = 1.0 + c.link_ppm * 1e-6;
    s.tag_jitter = planted("jitter") ? 0.6 : 0.0;
    s.reset_all(4);
    s.clock_offset = int64_t(s.clock);
    const double period = grid_period(uint32_t(std::llround(c.frequency * 4096.0)));
    TurnStats settle, track;
    watch_turns(s, uint64_t(c.settle_turns * 64 * period), settle, false, 0);

    // record the trim once per turn while the lock is judged
    std::vector<double> trims;
    uint64_t clocks = 0;
    watch_turns(s, uint64_t(300 * 64 * period), track, true, 0.1, [&] {
      if (clocks++ % uint64_t(64 * period) == 0)
        trims.push_back(double(bench.trim_probe) / double(bench.period_probe) * 1e6);
    });

    // trim noise about a straight line, as one-turn delay jitter
    const double n = double(trims.size());
    double sx = 0, sy = 0, sxx = 0, sxy = 0;
    for (size_t k = 0; k < trims.size(); ++k) {
      sx += k;
      sy += trims[k];
      sxx += double(k) * k;
      sxy += k * trims[k];
    }
    const double slope = (n * sxy - sx * sy) / (n * sxx - sx * sx);
    const double intercept = (sy - slope * sx) / n;
    double residual = 0;
    for (size_t k = 0; k < trims.size(); ++k) residual += std::pow(trims[k] - intercept - slope * k, 2);
    const double trim_rms = std::sqrt(residual / n);
    const double jitter_ps = 64 * trim_rms * 1e-6 * period * kClock * 1e12;
    const double mean = sy / n;
    std::printf("  %s: trim %+.3f ppm mean, %.3f ppm rms, one-turn delay jitter %.2f ps rms, worst lock error "
                "%.4f samples\n",
                c.name, mean, trim_rms, jitter_ps, track.worst_error);
    std::snprintf(text, sizeof text, "%s: %.2f ps", c.name, jitter_ps);
    checks.expect("one-turn jitter from the trim within 10 ps rms", jitter_ps <= 10.0, text);
    std::snprintf(text, sizeof text, "%s: %+.3f ppm", c.name, mean);
    checks.expect("steady trim takes up the link offset within 1 ppm", std::fabs(mean + c.link_ppm) <= 1.0, text);
    checks.expect("no tag fault in steady lock", !bench.tag_fault);
    delete &s;
  }
}

// A change of tag_offset while locked re-arms the lock, which relabels at the next delayed tag
void rearm() {
  progress("rearm: tag_offset changed four times while locked at 160 kHz");
  Bench bench("rearm");
  configure(bench, 40, 1.0, 0);
  Scenario& s = *make(77, {&bench});
  s.machine.frequency = 160e3;
  s.machine.phase = 0.4;
  s.reset_all(4);
  s.clock_offset = int64_t(s.clock);
  const double period = grid_period(uint32_t(std::llround(160e3 * 4096.0)));
  const double turn = 64 * period;
  TurnStats settle, track;
  watch_turns(s, uint64_t(300 * turn), settle, false, 0);
  checks.expect("locked before the offset change", bench.port.locked && !bench.tag_fault);

  std::uniform_real_distribution<double> wait(0.1, 0.9);
  const unsigned offsets[] = {200, 37, 390, 5};
  for (unsigned offset : offsets) {
    // change at a random point of the turn
    s.run(uint64_t(wait(s.random) * turn));
    const int64_t change = int64_t(bench.clock);
    bench.in.settings.tag_offset = uint16_t(planted("offset") ? bench.in.settings.tag_offset : offset);
    bool raised = false, bundle_unlocked = false, relapsed = false;
    int64_t cleared = -1;
    while (int64_t(bench.clock) < change + int64_t(3 * turn)) {
      s.step();
      const int64_t c = int64_t(bench.clock) - 1;
      if (c == change + 3) raised = bench.tag_fault;
      if (c == change + 3 + FANOUT_STAGES) bundle_unlocked = !bench.port.locked;
      if (c > change + 3 && !bench.tag_fault && cleared < 0) cleared = c;
      if (cleared >= 0 && bench.tag_fault) relapsed = true;
    }
    if (relapsed) cleared = -1;
    checks.expect("offset change raises tag_fault in 3 clocks", raised);
    checks.expect("offset change drops locked in the bundle", bundle_unlocked);

    // the tag that relabels is the first one sampled after the change
    size_t k = 0;
    while (k < s.tag_edges.size() && s.tag_edges[k] - s.clock_offset <= change) k++;
    const int64_t delayed = k < s.tag_edges.size() ? s.tag_edges[k] + 2 + offset - s.clock_offset : -1;
    std::snprintf(text, sizeof text, "offset %u: cleared at %lld, delayed tag at %lld", offset, (long long)cleared,
                  (long long)delayed);
    checks.expect("re-armed lock clears tag_fault 3 clocks after the next delayed tag",
                  delayed >= 0 && cleared == delayed + 3, text);

    // the relabelled sample 0 is the fire nearest to that tag
    const double target = delayed >= 0 ? s.delayed_tag(k, bench) : NAN;
    double nearest = NAN;
    int nearest_index = -1;
    for (const auto& fire : s.fires)
      if (std::isnan(nearest) || std::fabs(fire.position - target) < std::fabs(nearest - target)) {
        nearest = fire.position;
        nearest_index = fire.index;
      }
    std::snprintf(text, sizeof text, "offset %u: fire at %.3f nearest to %.3f has index %d", offset, nearest, target,
                  nearest_index);
    checks.expect("re-armed lock labels the nearest sample 0", nearest_index % 64 == 0, text);
    std::printf("  offset %u: tag_fault from clock %lld to %lld, delayed tag at %lld\n", offset,
                (long long)change + 3, (long long)cleared, (long long)delayed);
  }
  watch_turns(s, uint64_t(100 * turn), track, true, 0.5);
  checks.expect("no tag fault after the re-arms", !bench.tag_fault);
}

// Random words, harmonics and tags, with resets between settings
void random_words() {
  progress("random words: random F every 1 us, random tags, four harmonics");
  Bench bench("random");
  Scenario& s = *make(22, {&bench});
  std::uniform_real_distribution<double> pick(148e3, 202e3);
  const unsigned harmonics[] = {1, 30, 77, 127};
  for (unsigned h : harmonics) {
    configure(bench, h, std::uniform_real_distribution<double>(0.0, 3.2)(s.random), 7);
    s.reset_all(5);
    s.clock_offset = int64_t(s.clock);
    for (int k = 0; k < 400; ++k) {
      s.machine.frequency = pick(s.random);
      s.run(80);
    }
  }
  // extremes of the accepted range
  for (double f : {148e3, 202e3}) {
    s.machine.frequency = f;
    s.run(400);
  }
}

// First tag at a random grid phase: nearest sample becomes 0, no fire moves
void relabel() {
  progress("relabel: first tag at random grid phases, against an untagged twin");
  std::mt19937_64 random(33);
  long nearest_ok = 0, runs = 0;
  for (int run = 0; run < 40; ++run) {
    Bench tagged("tagged"), untagged("untagged");
    const double f = run % 3 == 0 ? 148e3 : std::uniform_real_distribution<double>(148e3, 202e3)(random);
    for (Bench* b : {&tagged, &untagged}) configure(*b, 40, 1.0, unsigned(random() % 300));
    Scenario& s = *make(100 + run, {&tagged, &untagged});
    s.machine.frequency = f;
    if (planted("relabel")) untagged.fifo.push_back(uint32_t(std::llround(f * 4096.0)) + 1);
    s.machine.phase = std::uniform_real_distribution<double>(0.2, 0.9)(random);
    s.reset_all(4);
    s.clock_offset = int64_t(s.clock);
    bool compared_relabel = false;
    bool same = true;
    std::vector<bool> fault_level;
    for (int i = 0; i < 9000; ++i) {
      s.step();
      fault_level.push_back(tagged.tag_fault);
      if (tagged.trim_probe == 0) {
        same = same && tagged.port.grid_fire == untagged.port.grid_fire &&
               (!tagged.port.grid_fire || tagged.port.grid_frac == untagged.port.grid_frac);
        if (tagged.port.locked) compared_relabel = true;
      }
    }
    checks.expect("relabel moves no fire", same && compared_relabel);

    // the first delayed tag while running locks; tag_fault falls three clocks later
    size_t first = 0;
    const int64_t offset = tagged.in.settings.tag_offset + (planted("tagtime") ? 4 : 0);
    while (first < s.tag_edges.size() && s.tag_edges[first] + 2 + offset - s.clock_offset < s.first_running) first++;
    if (first < s.tag_edges.size() && s.relabel_clock >= 0) {
      const int64_t delayed = s.tag_edges[first] + 2 + offset - s.clock_offset;
      bool held = true;
      for (int64_t k = 0; k < int64_t(fault_level.size()); ++k)
        if (k <= delayed + 2) held = held && fault_level[k];
        else if (k < delayed + 64 * 6) held = held && !fault_level[k];
      checks.expect("tag fault held until lock, then released", held);

      // the fire labelled 0 by the relabel is the one nearest to the delayed tag
      const double target = s.delayed_tag(first, tagged);
      double nearest = NAN;
      int nearest_index = -1;
      for (const auto& fire : s.first_fires)
        if (std::isnan(nearest) || std::fabs(fire.position - target) < std::fabs(nearest - target)) {
          nearest = fire.position;
          nearest_index = fire.index;
        }
      runs++;
      if (nearest_index % 64 == 0) nearest_ok++;
      std::snprintf(text, sizeof text, "run %d nearest fire at %.3f to %.3f has index %d", run, nearest, target,
                    nearest_index);
      checks.expect("nearest sample labelled 0", nearest_index % 64 == 0, text);
    } else {
      checks.expect("nearest sample labelled 0", false, "no relabel seen");
    }
    delete &s;
  }
  std::printf("  relabel: %ld of %ld runs labelled the nearest sample 0\n", nearest_ok, runs);
}

// Window, missing tag, convergence and the early-then-missing worst case at 150 kHz
void tag_faults() {
  progress("tag faults: lock at 150 kHz, late, early and missing tags");
  Bench bench("faults");
  configure(bench, 30, 2.0, 0);
  Scenario& s = *make(44, {&bench});
  s.machine.frequency = 150e3;
  if (planted("converge")) s.machine.link_scale = 1.0 + 100e-6;
  if (planted("turn")) s.machine.link_scale = 1.0 + 1e-3;
  const double scale = planted("wide") ? 2.0 : planted("narrow") ? 0.5 : 1.0;
  s.machine.phase = 0.55;
  s.reset_all(6);
  s.clock_offset = int64_t(s.clock);
  TurnStats settle, steady;
  watch_turns(s, 250 * 534, settle, false, 0);
  watch_turns(s, 40 * 534, steady, true, 0.05);
  std::printf("  converged: worst lock error %.4f grid samples over %ld turns\n", steady.worst_error, steady.turns);
  checks.expect("loop converges to 0.05 grid samples", steady.worst_error <= 0.05);
  checks.expect("no tag fault once locked", !bench.tag_fault);

  const double period = grid_period(bench.status.frequency);
  auto run_turns = [&](int turns) { s.run(uint64_t(turns * 64 * period)); };

  // Step until the machine's next turn, then watch tag_fault from that tag's
  // delayed time for the given number of clocks
  auto watch_next_turn = [&](double clocks) {
    const long crossing = s.crossings;
    while (s.crossings == crossing) s.step();
    const int64_t due = int64_t(s.machine_clock) - int64_t(s.clock_offset) + int64_t(bench.in.settings.tag_offset) + 2;
    bool seen = false;
    while (int64_t(bench.clock) < due + int64_t(clocks)) {
      s.step();
      if (int64_t(bench.clock) > due - 40) seen = seen || bench.tag_fault;
    }
    return seen;
  };

  // one tag 1.5 samples late stays inside the window
  s.tag_shift = 1.5 * period * scale;
  checks.expect("late tag inside the window is good", !watch_next_turn(64 * period));
  run_turns(30);

  // one tag 3 samples late trips, the next good one clears
  s.tag_shift = 3.0 * period * scale;
  checks.expect("tag outside the window trips", watch_next_turn(10 * period));
  run_turns(2);
  checks.expect("next good tag clears the fault", !bench.tag_fault);
  run_turns(30);

  // one missing tag trips, the next clears
  s.drop_next_tag = !planted("keep");
  checks.expect("missing tag trips", watch_next_turn(10 * period));
  run_turns(2);
  checks.expect("tag after a missing one clears the fault", !bench.tag_fault);
  run_turns(30);

  // one tag 2.5 samples early trips
  s.tag_shift = -2.5 * period * scale;
  checks.expect("tag 2.5 samples early trips", watch_next_turn(10 * period));
  run_turns(2);
  checks.expect("tag after an early one clears the fault", !bench.tag_fault);
  run_turns(30);

  // early by 1.9 samples, then no more tags
  const double early = planted("early") ? 2.2 : 1.9;
  s.tag_shift = -early * period;
  size_t count = s.tag_edges.size();
  bool fault_seen = false;
  while (s.tag_edges.size() == count) s.step();
  const int64_t delayed = s.tag_edges.back() + 2 + bench.in.settings.tag_offset - s.clock_offset;
  const double pin = s.tag_times.back() - double(s.clock_offset);
  if (planted("missing")) {
    count = s.tag_edges.size();
    while (s.tag_edges.size() == count) s.step();
  }
  s.stop_tags = true;
  int64_t tripped = -1;
  while (int64_t(bench.clock) < delayed + int64_t(3 * 64 * period)) {
    s.step();
    if (bench.tag_fault && tripped < 0) tripped = int64_t(bench.clock) - 1;
    if (int64_t(bench.clock) < delayed + int64_t(64 * period)) fault_seen = fault_seen || bench.tag_fault;
  }
  const double trev = 64 * period;
  checks.expect("early tag inside the window is good", !fault_seen);
  const double limit = trev + 4 * period + 3;
  std::snprintf(text, sizeof text, "tripped %lld clocks after the delayed tag, limit %.1f", (long long)(tripped - delayed),
                limit);
  checks.expect("missing after early trips within T_rev + 4 T_g", tripped >= 0 && tripped - delayed <= limit, text);
  std::printf("  early then missing at 150 kHz: tag_fault %lld clocks (%.3f us) after the delayed tag, %.3f us after the pin edge; T_rev + 4 T_g = %.3f us\n",
              (long long)(tripped - delayed), (tripped - delayed) * kClock * 1e6, (tripped - pin) * kClock * 1e6,
              (trev + 4 * period) * kClock * 1e6);
}

// Resets in mid-traffic, with a word waiting in the first clock after each
void resets() {
  progress("resets: dsp reset in mid-traffic, word waiting at release");
  Bench bench("resets");
  configure(bench, 77, 0.5, 250);
  Scenario& s = *make(55, {&bench});
  s.machine.frequency = 190e3;
  s.machine.slope = 1e6;
  s.reset_all(3);
  s.clock_offset = int64_t(s.clock);
  std::uniform_int_distribution<int> gap(3000, 40000);
  for (int k = 0; k < 6; ++k) {
    s.run(gap(s.random));
    s.push_word(s.link_word());
    s.reset_all(1 + k * 3);
    s.clock_offset = int64_t(s.clock);
    if (k % 2 == 0) s.push_word(s.link_word());
    s.step();
  }
  if (planted("relock")) s.stop_now();
  TurnStats stats;
  watch_turns(s, 80000, stats, false, 0);
  checks.expect("locked again after resets", bench.port.locked);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (const char* p = std::getenv("PLANT")) plant = p;
  if (!plant.empty()) std::printf("planted fault: %s\n", plant.c_str());
  std::printf("timing engine testbench: RETURN_LEAD %d, FANOUT_STAGES %d, latency %d clocks\n", RETURN_LEAD,
              FANOUT_STAGES, kLatency);

  std::string only = argc > 1 ? argv[argc - 1] : "";
  if (only.empty() || only == "random") random_words();
  if (only.empty() || only == "relabel") relabel();
  if (only.empty() || only == "faults") tag_faults();
  if (only.empty() || only == "resets") resets();
  if (only.empty() || only == "sweep") sweep();
  if (only.empty() || only == "steady") steady();
  if (only.empty() || only == "rearm") rearm();

  long passed = 0, failed = 0;
  for (const auto& name : checks.order) {
    const long bad = checks.failures[name];
    std::printf("%-48s %s (%ld of %ld failed)\n", name.c_str(), bad ? "FAIL" : "ok", bad, checks.counts[name]);
    if (bad) failed++;
    else passed++;
  }
  std::printf("timing_engine: %ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
