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
  h.settled = bits(w, 32, 1);
  h.bank = bits(w, 33, 1);
  h.fault = bits(w, 34, 1);
  h.done = bits(w, 35, 1);
  h.committed = bits(w, 36, 1);
  h.armed = bits(w, 37, 1);
  h.harmonic_next = uint8_t(bits(w, 38, 7));
  h.harmonic = uint8_t(bits(w, 45, 7));
  return h;
}

// switch_record_t: harmonic_before [100:94], harmonic_after [93:87], frequency [86:57],
// lock_error [56:25], lock_good [24], trim [23:0]
otfb::switch_record_t unpack_record(const uint32_t* w) {
  otfb::switch_record_t r;
  r.trim = int32_t(bits(w, 0, 24) << 8) >> 8;
  r.lock_good = bits(w, 24, 1);
  r.lock_error = int32_t(bits(w, 25, 32));
  r.frequency = uint32_t(bits(w, 57, 30));
  r.harmonic_after = uint8_t(bits(w, 87, 7));
  r.harmonic_before = uint8_t(bits(w, 94, 7));
  return r;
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

  // Harmonic register writes as the register file sends them: hold in the
  // decode clock, hold and the strobe in the executing clock
  enum class Request { harmonic, next, cancel };
  struct Pending {
    Request kind;
    unsigned value;
    int clocks;
  };
  std::deque<Pending> requests;
  void request(Request kind, unsigned value = 0) { requests.push_back({kind, value, 2}); }

  // Port history for the switch checks, one entry per clock since the reset release
  struct Record {
    otfb::timing_t port;
    otfb::harmonic_status_t harmonic;
    bool harmonic_fault = false;
    bool word_read = false;
    uint32_t word = 0;
    uint16_t external_delay = 0;
  };
  std::vector<Record> history;
  bool recording = false;

  // port history
  otfb::timing_t port;
  uint32_t port_increment = 0;  // latest launch clock
  uint32_t port_advance = 0;    // latest clock between launches
  otfb::timing_status_t status;
  otfb::harmonic_status_t harmonic_status;
  bool harmonic_fault = false;
  bool history_word_read = false;
  bool word_accepted = false;
  bool tag_fault = true;
  int64_t period_probe = 0;
  int64_t delay_probe = 0;
  int64_t trim_probe = 0;
  bool tag_waiting_probe = false;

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
    } else if (!in_reset && !requests.empty()) {
      Pending& r = requests.front();
      in.harmonic_request.hold = true;
      if (--r.clocks == 0) {
        in.harmonic_request.write_harmonic = r.kind == Request::harmonic;
        in.harmonic_request.write_next = r.kind == Request::next;
        in.harmonic_request.cancel = r.kind == Request::cancel;
        in.harmonic_request.value = uint8_t(r.value);
        requests.pop_front();
      }
    }
    if (in_reset) requests.clear();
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
    history_word_read = dut->word_read && !in_reset;
    word_accepted = dut->word_accepted;
    tag_fault = dut->tag_fault;
    const auto* root = dut->rootp;
    period_probe = int64_t(root->timing_engine__DOT__period);
    delay_probe = int64_t(root->timing_engine__DOT__delay);
    trim_probe = int64_t(int32_t(root->timing_engine__DOT__trim_applied << 8) >> 8);
    tag_waiting_probe = root->timing_engine__DOT__tag_waiting;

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
                  expected.harmonic_status == harmonic_status && expected.harmonic_fault == harmonic_fault &&
                  expected.switch_record == unpack_record(dut->switch_record.data()) &&
                  expected.live_record == unpack_record(dut->live_record.data());
      for (int i = 0; i <= otfb::kChannels; ++i) same = same && copies[i] == expected.timing_common;
      if (!same) {
        std::snprintf(text, sizeof text, "%s clock %llu\n    rtl   %s rd%d acc%d tf%d\n    model %s rd%d acc%d tf%d",
                      name.c_str(), (unsigned long long)clock, describe(port).c_str(), dut->word_read,
                      word_accepted, tag_fault, describe(expected.timing_common).c_str(), expected.word_read,
                      expected.word_accepted, expected.tag_fault);
      }
      checks.expect("RTL equals model every clock", same, text);
    }

    if (recording && !in_reset)
      history.push_back({port, harmonic_status, harmonic_fault, bool(dut->word_read), in.word_frequency,
                         in.settings.external_delay});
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
  bool flag = false;                  // words pushed now carry the switch flag
  double tag_jitter = 0.08;           // clocks rms added to the pin time
  double tag_shift = 0;               // next tag moved by this many clocks
  int shift_repeat = planted("sticky") ? 3 : 1;  // tags that take the shift or the drop
  bool drop_next_tag = false;
  double double_gap = 0;              // the next tag is followed by another this many clocks later
  double tag_step = 0;                // every later tag moved by this many clocks, except the twin's
  std::vector<int64_t> twin_edges;    // first sampling edges of the twin's tags, without the step
  bool stop_tags = false;
  long crossings = 0;
  int64_t tag_high_until = -1;
  int tag_width = 4;                  // clocks high from the clock before the first sampling edge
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
    unsigned harmonic;  // h in force at the word's read, or none when a switch was armed
    unsigned delay;     // T_ext at the read, for D
    unsigned carrier;   // T_ext of the clock before, registered into T_x
  };
  std::deque<Applied> applied;
  std::deque<Applied> reads;
  unsigned previous_delay = 0;
  static constexpr unsigned kArmed = 1000;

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
      if (!drop_next_tag && !stop_tags) twin_edges.push_back(int64_t(std::ceil(time)));
      time += tag_step;
      const bool drop = drop_next_tag || stop_tags;
      if ((tag_shift != 0 || drop_next_tag) && --shift_repeat <= 0) {
        tag_shift = 0;
        drop_next_tag = false;
        shift_repeat = planted("sticky") ? 3 : 1;
      }
      if (drop) return;
      tag_times.push_back(time);
      tag_edges.push_back(int64_t(std::ceil(time)));
      if (double_gap > 0) {
        tag_times.push_back(time + double_gap);
        tag_edges.push_back(int64_t(std::ceil(time + double_gap)));
        double_gap = 0;
      }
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

  bool tag_level(const std::vector<int64_t>& edges) {
    for (size_t i = edges.size(); i-- > 0;) {
      const int64_t edge = edges[i];
      if (int64_t(clock) >= edge - 1 && int64_t(clock) < edge - 1 + tag_width) return true;
      if (edge - 1 + tag_width < int64_t(clock) - 100) break;
    }
    return false;
  }

  // Run one clock on every bench and collect what the checks need from the main one
  void step() {
    while (machine_clock < clock + kAhead + 1) advance_machine();
    if (clock >= next_word) {
      next_word += 80;
      push_word(link_word() | (flag ? 0x80000000u : 0u));
    }
    const bool tag = tag_level(tag_edges);
    const bool twin_tag = tag_level(twin_edges);
    for (auto* b : benches) {
      b->in.tag_async = b->name == "twin" ? twin_tag : tag && b->name != "untagged";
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
      reads.clear();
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
    if (b.history_word_read)
      reads.push_back({c, b.harmonic_status.armed ? kArmed : b.harmonic_status.harmonic, b.in.settings.external_delay,
                       previous_delay});
    previous_delay = b.in.settings.external_delay;
    if (b.word_accepted && !reads.empty()) {
      applied.push_back(reads.front());
      applied.back().clock = c;
      reads.pop_front();
    }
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
      const unsigned h = applied.front().harmonic;
      const double ext = applied.front().delay / 256.0;
      const unsigned carrier = CARRIER_DELAY + applied.front().carrier;
      applied.pop_front();
      if (c != w + 2 + kLatency) continue;
      // a switch changes the carrier words on its own timeline, checked by the switch runs
      if (h == kArmed || h != b.harmonic_status.harmonic) continue;
      const uint32_t f = b.status.frequency;
      const double frev = f / 4096.0;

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

      const double cycles = h * frev * (carrier / 256.0 * kClock);
      const double advance_expected = (cycles - std::floor(cycles)) * kTwo32;
      // u's floor is multiplied by T_x in samples and w's by h/128, so allow
      // h/128 (T_x/512 + 1) + 1 LSB below
      const double samples = carrier / 512.0;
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

    // record the trim once per turn while the lock is judged, and every clock in
    // which the applied trim changes
    std::vector<double> trims;
    std::vector<int64_t> changes;
    uint64_t clocks = 0;
    int64_t previous_trim = bench.trim_probe;
    watch_turns(s, uint64_t(300 * 64 * period), track, true, 0.1, [&] {
      if (clocks++ % uint64_t(64 * period) == 0)
        trims.push_back(double(bench.trim_probe) / double(bench.period_probe) * 1e6);
      if (bench.trim_probe != previous_trim) changes.push_back(int64_t(bench.clock) - 1);
      previous_trim = bench.trim_probe;
    });

    // each change comes 115 clocks after a delayed tag
    const int lag = planted("trimtime") ? 114 : 115;
    long timed = 0;
    for (int64_t change : changes) {
      bool found = false;
      for (int64_t edge : s.tag_edges)
        found = found || edge + 2 + bench.in.settings.tag_offset - s.clock_offset + lag == change;
      if (found) timed++;
    }
    std::snprintf(text, sizeof text, "%s: %ld of %zu trim changes 115 clocks after a delayed tag", c.name, timed,
                  changes.size());
    checks.expect("trim in force 115 clocks after the delayed tag", !changes.empty() && timed == long(changes.size()),
                  text);
    std::printf("  %s: %zu trim changes, each 115 clocks after a delayed tag\n", c.name, changes.size());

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

// Response of the tag lock to a step of the tag's phase, from the sampled
// loop of the timing engine section: e = g - n T_g at each delayed tag, the
// trim of tag k in force from clock t + 116, so the first m fires of a turn
// that starts at t + e still step with the trim before it. The loop runs on
// the difference to a twin without the step, whose own lock error and trim
// per turn (operating) set m and the fires on which the two trims differ.
// Returns the time of grid sample 0 of each turn against the twin's.
struct Operating {
  double error = 0;  // twin's e at its delayed tag, clocks
  double trim = 0;   // twin's trim loaded by that tag, clocks per grid period
};

std::vector<double> loop_step(double period, double step, const std::vector<Operating>& twin, bool at_once) {
  const double proportional = std::ldexp(1.0, -15), integral = std::ldexp(1.0, -25);
  std::vector<double> position{0.0};
  double y = 0, sum = 0, trim_before = 0;
  for (size_t k = 0; k + 1 < twin.size(); ++k) {
    const double e = y - step;
    sum += integral * e;
    const double trim = proportional * e + sum;
    const int m = at_once ? 0 : int(std::ceil((116.0 - twin[k].error - e) / period));
    const int m_twin = at_once ? 0 : int(std::ceil((116.0 - twin[k].error) / period));
    const double twin_change = k > 0 ? twin[k - 1].trim - twin[k].trim : 0.0;
    y -= m * trim_before + (64 - m) * trim + (m - m_twin) * twin_change;
    trim_before = trim;
    position.push_back(y);
  }
  return position;
}

// The same loop at a steady operating point, as the timing engine section analyses it
std::vector<double> loop_step(double period, double step, int turns, bool at_once) {
  return loop_step(period, step, std::vector<Operating>(size_t(turns) + 1), at_once);
}

// Overshoot and the last turn outside a band about the final value
struct StepFigures {
  double overshoot = 0;
  int peak = 0;
  int settled = 0;
};

StepFigures step_figures(const std::vector<double>& y, double step, double band) {
  StepFigures f;
  for (size_t k = 0; k < y.size(); ++k) {
    if (y[k] / step - 1.0 > f.overshoot) {
      f.overshoot = y[k] / step - 1.0;
      f.peak = int(k);
    }
    if (std::fabs(y[k] / step - 1.0) > band) f.settled = int(k) + 1;
  }
  return f;
}

// A tag phase step of 6 clocks at 150 and 200 kHz, measured as the shift of
// grid sample 0 against a twin engine whose tags keep their phase
void step_response() {
  const double step = 6.0;
  const int turns = 4500;
  const double tolerance = 0.0005;  // clocks, the rounding bound of the verification text
  for (double frequency : {150e3, 200e3}) {
    std::snprintf(text, sizeof text, "step: tag phase step of %.0f clocks at %.0f kHz against a twin", step,
                  frequency / 1e3);
    progress(text);
    Bench bench("step"), twin("twin");
    twin.compare = false;
    configure(bench, 50, 0.0, 0);
    configure(twin, 50, 0.0, 0);
    Scenario& s = *make(88, {&bench, &twin});
    s.machine.frequency = frequency;
    s.machine.phase = 0.35;
    s.tag_jitter = 0.0;
    s.reset_all(4);
    s.clock_offset = int64_t(s.clock);
    const double period = grid_period(uint32_t(std::llround(frequency * 4096.0)));
    const double turn_clocks = 64 * period;

    // sample 0 of every turn at the ports of both engines, and the twin's trim changes
    std::vector<double> zeros, twin_zeros;
    std::vector<std::pair<int64_t, int64_t>> twin_trims{{0, 0}};
    auto watch = [&](uint64_t clocks) {
      for (uint64_t i = 0; i < clocks; ++i) {
        s.step();
        const int64_t now = int64_t(bench.clock) - 1;
        if (bench.port.grid_fire && bench.port.grid_index % 64 == 0)
          zeros.push_back(double(now) + bench.port.grid_frac / 65536.0);
        if (twin.port.grid_fire && twin.port.grid_index % 64 == 0)
          twin_zeros.push_back(double(now) + twin.port.grid_frac / 65536.0);
        if (twin.trim_probe != twin_trims.back().second) twin_trims.push_back({now, twin.trim_probe});
      }
    };
    auto twin_trim_at = [&](double clock) {
      int64_t value = 0;
      for (const auto& change : twin_trims)
        if (double(change.first) <= clock) value = change.second;
      return double(value) / kTwo32;
    };

    // lock, then step every tag drawn from now on
    watch(uint64_t(600 * turn_clocks));
    const double step_clock = double(bench.clock);
    s.tag_step = step;
    watch(uint64_t((turns + 2) * turn_clocks));

    // pair the turns, find the first one that moved, and take the twin's lock
    // error and trim at the delayed tag of each turn
    std::vector<double> measured;
    std::vector<Operating> operating;
    size_t j = 0, tag = 0;
    for (double zero : zeros) {
      while (j + 1 < twin_zeros.size() && std::fabs(twin_zeros[j + 1] - zero) < std::fabs(twin_zeros[j] - zero)) j++;
      if (j >= twin_zeros.size() || zero < step_clock) continue;
      auto delayed = [&](size_t k) {
        return double(s.twin_edges[k]) + 2 + twin.in.settings.tag_offset + kLatency - double(s.clock_offset);
      };
      while (tag + 1 < s.twin_edges.size() && std::fabs(delayed(tag + 1) - twin_zeros[j]) < std::fabs(delayed(tag) - twin_zeros[j]))
        tag++;
      measured.push_back(zero - twin_zeros[j]);
      operating.push_back({twin_zeros[j] - delayed(tag), twin_trim_at(delayed(tag) + 120)});
    }
    size_t first = 0;
    while (first < measured.size() && std::fabs(measured[first]) < 1e-9) first++;
    const bool found = first > 0 && first < measured.size();
    if (found) {
      measured.erase(measured.begin(), measured.begin() + long(first - 1));
      operating.erase(operating.begin(), operating.begin() + long(first - 1));
    }
    double error = 0;
    for (const Operating& o : operating) error += o.error;
    error = operating.empty() ? 0 : error / double(operating.size());

    // against the sampled loop with the trim's lag, and the loop as if it acted at once
    const std::vector<double> analysed = loop_step(period, step, operating, planted("steplag"));
    const std::vector<double> at_once = loop_step(period, step, operating, true);
    const std::vector<double> steady_loop = loop_step(period, step, turns, false);
    double worst = 0, worst_once = 0;
    int worst_turn = 0;
    for (size_t k = 0; k < measured.size() && k < analysed.size(); ++k) {
      if (std::fabs(measured[k] - analysed[k]) > worst) {
        worst = std::fabs(measured[k] - analysed[k]);
        worst_turn = int(k);
      }
      worst_once = std::max(worst_once, std::fabs(measured[k] - at_once[k]));
    }
    const StepFigures got = step_figures(measured, step, 0.02);
    const StepFigures want = step_figures(analysed, step, 0.02);
    const StepFigures section = step_figures(steady_loop, step, 0.02);
    std::printf("  %.0f kHz: the loop at a steady operating point overshoots %.5f at turn %d and stays within 2%% from "
                "turn %d\n", frequency / 1e3, section.overshoot, section.peak, section.settled);

    // The settling turn moves by the tolerance over the response's slope where it leaves the band.
    const size_t edge = std::min<size_t>(size_t(std::max(want.settled, 1)), analysed.size() - 1);
    const double slope = std::fabs(analysed[edge] - analysed[edge - 1]);
    const double settle_limit = 1.0 + tolerance / std::max(slope, 1e-12);
    std::printf("  %.0f kHz: %zu turns, lock error of the twin %+.3f clocks; overshoot %.5f at turn %d, analysis "
                "%.5f at turn %d; within 2%% from turn %d, analysis %d (limit %.0f turns); worst %.6f clocks from the "
                "analysis at turn %d, %.6f from the loop acting at once\n",
                frequency / 1e3, measured.size(), error, got.overshoot, got.peak, want.overshoot, want.peak, got.settled,
                want.settled, settle_limit, worst, worst_turn, worst_once);
    std::snprintf(text, sizeof text, "%.0f kHz: %.6f clocks at turn %d, limit %.4f", frequency / 1e3, worst, worst_turn,
                  tolerance);
    checks.expect("step response within 0.0005 clocks of the sampled loop", found && measured.size() > size_t(turns - 10) &&
                                                                                worst <= tolerance, text);
    std::snprintf(text, sizeof text, "%.0f kHz: %.5f against %.5f", frequency / 1e3, got.overshoot, want.overshoot);
    checks.expect("step overshoot as analysed", found && std::fabs(got.overshoot - want.overshoot) <= tolerance / step, text);
    std::snprintf(text, sizeof text, "%.0f kHz: turn %d against %d", frequency / 1e3, got.settled, want.settled);
    checks.expect("step settling within 2% as analysed", found && std::abs(got.settled - want.settled) <= settle_limit, text);
    checks.expect("no tag fault through the step", !bench.tag_fault && !twin.tag_fault);
    delete &s;
  }
}

// A change of tag_offset while locked re-arms the lock, which relabels at the next delayed tag
void rearm() {
  progress("rearm: tag_offset changed five times while locked at 160 kHz");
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
  const unsigned offsets[] = {200, 37, 390, 5, 120};
  for (unsigned offset : offsets) {
    if (offset == 120) {
      // change 20 clocks after a bad delayed tag, before it is judged, so that
      // its judgement must be dropped
      s.tag_shift = -2.5 * period;
      const size_t before = s.tag_edges.size();
      while (s.tag_edges.size() == before) s.step();
      const int64_t delayed = s.tag_edges.back() + 2 + bench.in.settings.tag_offset - s.clock_offset;
      while (int64_t(bench.clock) < delayed + 20) s.step();
      std::printf("  offset 120: changed 20 clocks after a delayed tag 2.5 samples early\n");
    } else {
      // change at a random point of the turn
      s.run(uint64_t(wait(s.random) * turn));
    }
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

  // a bad tag trips when it is judged, 42 clocks after its delayed tag
  s.tag_shift = -2.5 * period;
  const size_t tags_before = s.tag_edges.size();
  while (s.tag_edges.size() == tags_before) s.step();
  const int64_t judged = s.tag_edges.back() + 2 + bench.in.settings.tag_offset - s.clock_offset;
  int64_t rise = -1;
  while (int64_t(bench.clock) < judged + 100) {
    s.step();
    if (rise < 0 && bench.tag_fault && int64_t(bench.clock) - 1 >= judged) rise = int64_t(bench.clock) - 1;
  }
  std::snprintf(text, sizeof text, "tag_fault rose %lld clocks after the delayed tag", (long long)(rise - judged));
  checks.expect("bad tag raises tag_fault 42 clocks after the delayed tag",
                rise == judged + (planted("judgetime") ? 41 : 42), text);
  run_turns(2);
  run_turns(30);

  // a second tag 10 clocks after a good one falls inside its update and trips
  // three clocks after its delayed time
  s.double_gap = planted("double") ? 0 : 10;
  const size_t tags_single = s.tag_edges.size();
  while (s.tag_edges.size() == tags_single) s.step();
  const int64_t second = s.tag_edges.back() + 2 + bench.in.settings.tag_offset - s.clock_offset;
  int64_t doubled_rise = -1;
  while (int64_t(bench.clock) < second + 100) {
    s.step();
    if (doubled_rise < 0 && bench.tag_fault) doubled_rise = int64_t(bench.clock) - 1;
  }
  std::snprintf(text, sizeof text, "tag_fault rose %lld clocks after the second delayed tag",
                (long long)(doubled_rise - second));
  checks.expect("tag during the update of the one before trips 3 clocks after it",
                doubled_rise == second + (planted("doubletime") ? 4 : 3), text);
  run_turns(2);
  checks.expect("tag after a doubled one clears the fault", !bench.tag_fault);
  run_turns(30);

  // A tag 113 clocks after a good one falls in the last clock of its update and
  // is bad 3 clocks after it. One 114 clocks after is judged normally, outside
  // the window, and trips 42 clocks after it.
  for (int gap : {113, 114}) {
    s.double_gap = planted("updategap") ? gap + 1 : gap;
    const size_t tags_gap = s.tag_edges.size();
    while (s.tag_edges.size() == tags_gap) s.step();
    const int64_t late = s.tag_edges.back() + 2 + bench.in.settings.tag_offset - s.clock_offset;
    int64_t gap_rise = -1;
    while (int64_t(bench.clock) < late + 100) {
      s.step();
      if (gap_rise < 0 && bench.tag_fault) gap_rise = int64_t(bench.clock) - 1;
    }
    std::snprintf(text, sizeof text, "tag_fault rose %lld clocks after a delayed tag %d clocks after the one before",
                  (long long)(gap_rise - late), gap);
    if (gap == 113)
      checks.expect("tag 113 clocks after the one before is bad 3 clocks after it", gap_rise == late + 3, text);
    else
      checks.expect("tag 114 clocks after the one before is judged, 42 clocks after it", gap_rise == late + 42, text);
    std::printf("  %s\n", text);
    run_turns(2);
    checks.expect("tag after a doubled one clears the fault", !bench.tag_fault);
    run_turns(30);
  }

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

// dsp reset released inside a wide tag, with words waiting and a long tag_offset
void cut_tags() {
  progress("cut tags: dsp reset released while a tag of 8 to 20 clocks is high");
  struct Case {
    int width;        // clocks
    int before;       // clocks high before the release, -1 for a rise one clock after it
    double frequency;
    unsigned offset;
  };
  const Case cases[] = {{8, 0, 200e3, 390},  {8, 1, 150e3, 390},   {8, 4, 200e3, 250},   {8, 7, 150e3, 390},
                        {13, 6, 200e3, 390}, {13, 12, 150e3, 250}, {20, 0, 150e3, 390},  {20, 1, 200e3, 390},
                        {20, 10, 150e3, 390}, {20, 19, 200e3, 390}, {8, -1, 200e3, 390}, {20, -1, 150e3, 250}};
  int run = 0;
  for (const Case& c : cases) {
    Bench bench("cut");
    configure(bench, 40, 1.0, c.offset);
    Scenario& s = *make(900 + run++, {&bench});
    s.machine.frequency = c.frequency;
    s.tag_width = c.width;
    const double turn = 64 * grid_period(uint32_t(std::llround(c.frequency * 4096.0)));

    // hold the reset until the first tag has been high for the given clocks
    bench.set_reset(true);
    while (s.tag_edges.empty()) s.step();
    const int64_t release = s.tag_edges[0] - 1 + c.before;
    while (int64_t(s.clock) < release) s.step();
    bench.set_reset(false);
    s.clock_offset = int64_t(s.clock);

    std::vector<bool> fault_level;
    int64_t first_delay = -1;
    while (double(bench.clock) < 10 * turn + c.offset) {
      s.step();
      fault_level.push_back(bench.tag_fault);
      if (first_delay < 0 && bench.tag_waiting_probe) first_delay = int64_t(bench.clock) - 1;
    }

    // the real tag is the first that rises after a low sample
    size_t real = 0;
    while (real < s.tag_edges.size() && s.tag_edges[real] - s.clock_offset < 2) real++;
    if (real >= s.tag_edges.size()) {
      checks.expect("first delay from a rising edge after the release", false, "no tag after the release");
      delete &s;
      continue;
    }
    const int64_t edge = s.tag_edges[real] - s.clock_offset;
    const int64_t delayed = edge + 2 + c.offset;

    // a cut tag taken at once would fall in clock 3 + tag_offset
    if (c.before >= 0) {
      std::snprintf(text, sizeof text, "width %d, %d before: running from %lld", c.width, c.before,
                    (long long)s.first_running);
      checks.expect("running before a cut tag could fall",
                    s.first_running >= 0 && s.first_running <= 3 + int64_t(c.offset), text);
    }

    std::snprintf(text, sizeof text, "width %d, %d before: first delay at %lld, real edge E %lld", c.width, c.before,
                  (long long)first_delay, (long long)edge);
    checks.expect("first delay from a rising edge after the release", first_delay == edge + 2, text);

    int64_t fell = -1;
    bool held = true;
    for (int64_t k = 0; k < int64_t(fault_level.size()); ++k) {
      if (fell < 0 && !fault_level[k]) fell = k;
      held = held && fault_level[k] == (k <= delayed + 2);
    }
    std::snprintf(text, sizeof text, "width %d, %d before: tag_fault fell at %lld, real delayed tag %lld", c.width,
                  c.before, (long long)fell, (long long)delayed);
    checks.expect("tag fault held until the real tag relabels, then clear", held, text);

    // locked rises with the fire nearest to the real delayed tag, labelled 0
    const double target = s.delayed_tag(real, bench);
    const Scenario::Fire* nearest = nullptr;
    int relabel_index = -1;
    for (const auto& fire : s.first_fires) {
      if (!nearest || std::fabs(fire.position - target) < std::fabs(nearest->position - target)) nearest = &fire;
      if (fire.clock == s.relabel_clock) relabel_index = fire.index;
    }
    std::snprintf(text, sizeof text, "width %d, %d before: relabel at %lld, fire at %.3f nearest to %.3f has index %d",
                  c.width, c.before, (long long)s.relabel_clock, nearest ? nearest->position : NAN, target,
                  nearest ? nearest->index : -1);
    checks.expect("relabel from the real tag labels its nearest sample 0",
                  nearest && nearest->clock == s.relabel_clock && nearest->index == 0, text);

    std::printf("  width %d, %d clocks before the release, %.0f kHz, offset %u: running from %lld, first delay at "
                "%lld (E %lld), tag_fault fell at %lld (delayed tag %lld), locked at %lld with index %d\n",
                c.width, c.before, c.frequency / 1e3, c.offset, (long long)s.first_running, (long long)first_delay,
                (long long)edge, (long long)fell, (long long)delayed, (long long)s.relabel_clock,
                relabel_index);
    delete &s;
  }
}


// Carrier words of a word by the specification's formulas, 2^-32 turns
struct Carrier {
  uint32_t increment = 0, increment_next = 0, advance = 0, advance_next = 0;
};

Carrier carrier_words(uint32_t word, unsigned h, unsigned h_next, unsigned carrier_sum) {
  const uint64_t f = word & 0x3FFFFFFFu;
  const uint64_t u = (f << 18) / 78125;
  const uint64_t w = (u * carrier_sum) >> 9;
  Carrier c;
  c.increment = uint32_t((h * u) >> 7);
  c.increment_next = uint32_t((h_next * u) >> 7);
  c.advance = uint32_t((h * w) >> 7);
  c.advance_next = uint32_t((h_next * w) >> 7);
  return c;
}

// The words read in a run, with their carrier words, and the clocks from the
// read at which each is in force (timing engine section)
struct WordLog {
  struct Read {
    int64_t clock;
    Carrier carrier;
  };
  std::vector<Read> reads;
  static constexpr int kIncrement = 40, kIncrementNext = 47, kAdvance = 57, kAdvanceNext = 64, kTag = 65;

  void build(const Bench& b) {
    for (size_t i = 0; i < b.history.size(); ++i) {
      const Bench::Record& r = b.history[i];
      if (!r.word_read) continue;
      // the read takes T_x as registered from the setting of the clock before
      const unsigned carrier_sum = CARRIER_DELAY + b.history[i > 0 ? i - 1 : 0].external_delay;
      const unsigned h = r.harmonic.harmonic;
      const unsigned h_next = r.harmonic.armed ? r.harmonic.harmonic_next : h;
      reads.push_back({int64_t(i), carrier_words(r.word, h, h_next, carrier_sum)});
    }
  }
  // the read whose value is in force in core clock k, after the given delay
  const Read* in_force(int64_t k, int delay) const {
    auto later = std::upper_bound(reads.begin(), reads.end(), k - delay,
                                  [](int64_t clock, const Read& r) { return clock < r.clock; });
    return later == reads.begin() ? nullptr : &*(later - 1);
  }
  uint32_t value(int64_t k, int which) const {
    static const int delays[4] = {kIncrement, kIncrementNext, kAdvance, kAdvanceNext};
    const Read* r = in_force(k, delays[which]);
    if (!r) return 0;
    const Carrier& c = r->carrier;
    return which == 0 ? c.increment : which == 1 ? c.increment_next : which == 2 ? c.advance : c.advance_next;
  }
};

// What a switch run saw, for the report
struct SwitchResult {
  bool switched = false;
  double prediction_error = 0;   // clocks, t_s at the straddle against the switch turn's sample 0
  double worst_increment = 0;    // straddle and ramp errors, LSB
  double worst_advance = 0;
  double worst_phase_deg = 0;
  double worst_true_deg = 0;     // straddle and ramp about the actual t_s of S0
  int64_t commit = -1;
  int64_t zero_clock = -1;       // port clock of S0
  int zero_index = -1;           // label of S0
  double choose_margin = 0;      // clocks by which the turn before the switch missed the rule
  double chosen_slack = 0;       // clocks by which the turn of the rule meets it
  double rule_distance = 0;      // clocks from the rule's threshold to the nearest sample 0
  bool rule_turn = false;        // the switch is on the turn of the rule
  long zeroed = 0, missed_zero = 0;
};

// Clocks from the read of the first flagged word to the ramp start: 65 to the
// word's results and M = 32
constexpr int kReadToRamp = 97;

// Check the switch of one run from the port history up to port clock stop. commit
// is the read clock of the first flagged word, h_from and h_to the harmonics,
// ts_bound the bound on the predicted t_s and rule_bound the clocks about the
// rule's threshold within which either turn is taken.
SwitchResult check_switch(const Bench& b, const WordLog& log, int64_t commit, int64_t stop, unsigned h_from,
                          unsigned h_to, const char* name, double ts_bound, double rule_bound) {
  SwitchResult result;
  result.commit = commit;
  const auto& hist = b.history;
  stop = std::min<int64_t>(stop, int64_t(hist.size()));
  if (commit < 0) {
    checks.expect("one bank flip per switch", false, "no flagged word read");
    return result;
  }
  const double tx = (CARRIER_DELAY + hist[size_t(commit)].external_delay) / 256.0;
  const int core_to_port = 1 + FANOUT_STAGES;  // core clock k assembles port clock k + 1 + FANOUT_STAGES
  auto port_core = [&](int64_t c) { return c - core_to_port; };

  // bank flip and first ramp launch
  int64_t flip = -1;
  int flips = 0;
  for (int64_t c = commit; c < stop; ++c)
    if (c > 0 && hist[size_t(c)].port.bank != hist[size_t(c - 1)].port.bank) {
      if (flip < 0) flip = c;
      flips++;
    }
  std::snprintf(text, sizeof text, "%s: %d bank flips", name, flips);
  checks.expect("one bank flip per switch", flips == 1, text);
  if (flip < 0) return result;
  const int64_t first_ramp = flip + 1 + (planted("bank") ? 2 : 0);
  checks.expect("bank flips in the clock before a launch", (hist[size_t(first_ramp)].port.phase & 1) == 0);

  // straddling launch: the first launch from the ramp start that leaves INC1
  int64_t straddle = -1;
  for (int64_t c = first_ramp; c < stop; c += 2)
    if (hist[size_t(c)].port.increment != log.value(port_core(c), 0)) {
      straddle = c;
      break;
    }
  if (straddle < 0) {
    checks.expect("straddling launch found", false);
    return result;
  }
  result.switched = true;
  const int64_t ks = port_core(straddle);
  const int32_t delta = int32_t(log.value(ks, 1) - log.value(ks, 0));
  uint32_t straddle_value = hist[size_t(straddle)].port.increment;
  if (planted("straddle")) straddle_value = log.value(ks, 1);
  const double a = 1.0 - double(int32_t(straddle_value - log.value(ks, 0))) / delta;
  const double ts = straddle + 2.0 * a;
  std::snprintf(text, sizeof text, "%s: a %.6f", name, a);
  checks.expect("straddle fraction a in 0 to 1", a >= -1e-6 && a < 1.0 + 1e-6, text);

  // the switch turn's sample 0 is the first restarted fire, and the restart covers 64 fires
  int64_t zero_clock = -1;
  int zero_index = -1, restarted = 0;
  bool restart_run = true;
  for (int64_t c = straddle; c < stop; ++c) {
    const otfb::timing_t& t = hist[size_t(c)].port;
    if (!t.grid_fire) {
      restart_run = restart_run && !t.restart;
      continue;
    }
    if (t.restart) {
      if (zero_clock < 0) {
        zero_clock = c;
        zero_index = t.grid_index;
      }
      restart_run = restart_run && int((t.grid_index - zero_index) & 511) == restarted;
      restarted++;
    }
  }
  const int expected_restarts = planted("restart") ? 63 : 64;
  std::snprintf(text, sizeof text, "%s: %d restarted fires from index %d", name, restarted, zero_index);
  checks.expect("restart marks the switch turn's 64 fires",
                zero_clock >= 0 && zero_index % 64 == 0 && restarted == expected_restarts && restart_run, text);
  if (zero_clock < 0) return result;
  result.zero_clock = zero_clock;
  result.zero_index = zero_index;
  const double actual = zero_clock + hist[size_t(zero_clock)].port.grid_frac / 65536.0 - 63.0;
  result.prediction_error = ts - actual;

  // turn choice: the first sample 0 whose ramp start lies LATENCY + 97 after the read
  const double earliest = double(commit + kLatency + kReadToRamp) + (planted("turn") ? 64 * 7.0 : 0.0);
  double chosen = NAN, previous = NAN;
  int64_t previous_clock = -1;
  for (int64_t c = commit; c < stop; ++c) {
    const otfb::timing_t& t = hist[size_t(c)].port;
    if (!t.grid_fire || t.grid_index % 64 != 0) continue;
    const double tn = c + t.grid_frac / 65536.0 - 63.0;
    if (tn - tx >= earliest) {
      chosen = tn;
      break;
    }
    previous = tn;
    previous_clock = c;
  }
  const double margin = std::min(std::fabs(chosen - tx - earliest), std::fabs(previous - tx - earliest));
  result.choose_margin = previous - tx - earliest;
  result.chosen_slack = chosen - tx - earliest;
  result.rule_distance = margin;
  result.rule_turn = std::fabs(chosen - actual) < 0.5;
  std::snprintf(text, sizeof text, "%s: read %lld, switch at %.3f, rule gives %.3f (%.4f clocks from it)", name,
                (long long)commit, actual, chosen, margin);
  checks.expect("switch turn is the first whose ramp start lies LATENCY + 97 after the read",
                margin < rule_bound || std::fabs(chosen - actual) < 0.5, text);

  // dINC when the turn was chosen: at the results of the commit, or in the clock
  // after the fire of the sample 0 before S0 if that comes later
  int64_t chosen_clock = commit + WordLog::kTag;
  if (previous_clock >= 0 && std::fabs(chosen - actual) < 0.5)
    chosen_clock = std::max(chosen_clock, previous_clock - kLatency + 1);
  const int32_t chosen_delta = int32_t(log.value(chosen_clock, 1) - log.value(chosen_clock, 0));

  // increments and advances: INC1 and ADV1 before the switch, the straddle, the ramp
  // about t_s, and the second harmonic's words after it
  double worst_increment = 0, worst_advance = 0;
  const double bound = std::fabs(double(delta)) * std::ldexp(1.0, -11) + 4.0;
  double drift = 0;  // sum over the ramp launches so far of |dINC - dINC at the choice|
  for (int64_t c = commit; c < stop; ++c) {
    const int64_t k = port_core(c);
    const bool launch = (hist[size_t(c)].port.phase & 1) == 0;
    uint32_t observed = hist[size_t(c)].port.increment;
    const int64_t launch_clock = launch ? c : c + 1;
    // words read up to the straddle's core clock keep the second harmonic until a later word is in force
    const WordLog::Read* tag = log.in_force(k, WordLog::kTag);
    const bool after = k > ks && tag && tag->clock <= ks;
    if (planted("after") && k > ks) observed += 1;
    if (launch) {
      if (c < straddle) {
        checks.expect("INC1 before the straddling launch", observed == log.value(k, 0));
      } else if (c == straddle) {
        const double ideal = log.value(k, 0) + delta * (1.0 - a);
        worst_increment = std::max(worst_increment, std::fabs(observed - ideal));
      } else {
        const uint32_t expected = after ? log.value(k, 1) : log.value(k, 0);
        std::snprintf(text, sizeof text, "%s: clock %lld increment %08x expected %08x", name, (long long)c, observed,
                      expected);
        checks.expect("INC2 after the straddling launch", observed == expected, text);
      }
    } else {
      if (launch_clock < first_ramp) {
        checks.expect("ADV1 before the ramp", observed == log.value(k, 2));
      } else if (launch_clock <= straddle) {
        if (planted("ramp")) observed = log.value(k, 2);
        const int32_t d = int32_t(log.value(k, 1) - log.value(k, 0));
        const double ideal = log.value(k, 2) + d * (launch_clock + tx - ts) / 2.0;
        double error = double(observed) - ideal;
        error -= std::round(error / kTwo32) * kTwo32;
        worst_advance = std::max(worst_advance, std::fabs(error));
        drift += std::fabs(double(d) - chosen_delta);
        const double ramp_bound = bound + drift + std::fabs(double(d) - chosen_delta) * (launch_clock + tx - ts) / 2.0;
        std::snprintf(text, sizeof text, "%s: launch %lld advance error %.0f LSB, bound %.0f", name,
                      (long long)launch_clock, error, ramp_bound);
        checks.expect("ramp advance about t_s within |dINC| 2^-11 + 4 LSB and the change of dINC",
                      std::fabs(error) <= ramp_bound, text);
      } else {
        const uint32_t expected = after ? log.value(k, 3) : log.value(k, 2);
        std::snprintf(text, sizeof text, "%s: clock %lld advance %08x expected %08x", name, (long long)c, observed,
                      expected);
        checks.expect("ADV2 after the straddling launch", observed == expected, text);
      }
    }
  }
  std::snprintf(text, sizeof text, "%s: straddle error %.0f LSB, bound %.0f", name, worst_increment, bound);
  checks.expect("straddling step within |dINC| 2^-11 + 4 LSB", worst_increment <= bound, text);
  // the ramp starts at the first launch c with c + T_x >= t_s
  const bool ramp_late = first_ramp - 2 + tx >= ts + 1e-3;
  const bool ramp_early = first_ramp + tx < ts - 1e-3;
  std::snprintf(text, sizeof text, "%s: first ramp launch %lld, c + T_x - t_s = %.4f", name, (long long)first_ramp,
                first_ramp + tx - ts);
  checks.expect("ramp starts at the first launch with c + T_x >= t_s", !ramp_late && !ramp_early, text);
  result.worst_increment = worst_increment;
  result.worst_advance = worst_advance;
  result.worst_phase_deg = std::max(worst_increment, worst_advance) / kTwo32 * 360.0;

  // every step and advance from the read to the straddle against the piecewise
  // integral of the exact increments about the actual t_s of S0, with the t_s bound
  double worst_true = 0, drift_true = 0;
  for (int64_t c = commit + 2; c <= straddle; ++c) {
    if (hist[size_t(c)].port.phase & 1) continue;
    const int64_t k = port_core(c), k_advance = port_core(c - 1);
    const int32_t d = int32_t(log.value(k, 1) - log.value(k, 0));
    const int32_t d_advance = int32_t(log.value(k_advance, 1) - log.value(k_advance, 0));
    const double reach = std::max(0.0, (c + tx - actual) / 2.0);
    double step = log.value(k, 0), advance = log.value(k_advance, 2) + d_advance * reach;
    if (c + 2 > actual) step += d * std::clamp(1.0 - (actual - c) / 2.0, 0.0, 1.0);
    if (reach > 0) drift_true += std::fabs(double(d_advance) - chosen_delta);
    const double slack = std::fabs(double(d)) * (std::ldexp(1.0, -11) + ts_bound / 2) + 4.0;
    const double step_bound = slack + drift_true + std::fabs(double(d) - chosen_delta) * reach;
    const double advance_bound = std::fabs(double(d_advance)) * (std::ldexp(1.0, -11) + ts_bound / 2) + 4.0 +
                                 drift_true + std::fabs(double(d_advance) - chosen_delta) * reach;
    double step_error = double(hist[size_t(c)].port.increment) - step;
    double advance_error = double(hist[size_t(c - 1)].port.increment) - advance;
    step_error -= std::round(step_error / kTwo32) * kTwo32;
    advance_error -= std::round(advance_error / kTwo32) * kTwo32;
    worst_true = std::max({worst_true, std::fabs(step_error), std::fabs(advance_error)});
    std::snprintf(text, sizeof text, "%s: launch %lld step error %.0f LSB (bound %.0f), advance error %.0f LSB "
                  "(bound %.0f), t_s %.4f", name, (long long)c, step_error, step_bound, advance_error, advance_bound,
                  actual);
    checks.expect("steps and advances about the actual t_s of S0 within the bound",
                  std::fabs(step_error) <= step_bound && std::fabs(advance_error) <= advance_bound, text);
  }
  result.worst_true_deg = worst_true / kTwo32 * 360.0;

  // output zeroing: every zeroed instant overlaps S0 - 64 to S0 - 1, and every one that
  // overlaps is zeroed from the commit on
  const int s0 = zero_index;
  for (int64_t c = commit; c < stop; ++c) {
    const otfb::timing_t& t = hist[size_t(c)].port;
    if (!t.out_strobe) continue;
    const int distance = int((t.out_base - s0) & 511);  // window base - 2 .. base + 3 against S0 - 64 .. S0 - 1
    const bool overlaps = distance >= 512 - 67 || distance <= 1;
    const bool zero = t.out_zero && !planted("zero");
    if (zero) result.zeroed++;
    checks.expect("out_zero only where the window reaches S0 - 64 to S0 - 1", !zero || overlaps);
    if (overlaps && !zero) {
      if (c >= commit + 2 + FANOUT_STAGES) {
        std::snprintf(text, sizeof text, "%s: clock %lld base %u not zeroed", name, (long long)c, t.out_base);
        checks.expect("every overlapping window zeroed after the turn is chosen", false, text);
      }
      result.missed_zero++;
    }
  }
  checks.expect("zeroed windows seen", result.zeroed > 0);

  // status after the switch: h2 in force, done, nothing armed, the switch turn's count
  long turns = 0;
  for (int64_t c = 0; c <= zero_clock; ++c)
    if (hist[size_t(c)].port.grid_fire && hist[size_t(c)].port.grid_index % 64 == 0) turns++;
  const Bench::Record& last = hist[size_t(stop - 1)];
  std::snprintf(text, sizeof text, "%s: h %u done %d armed %d committed %d switch turn %u (%ld turn starts seen)", name,
                last.harmonic.harmonic, last.harmonic.done, last.harmonic.armed, last.harmonic.committed,
                last.harmonic.switch_turn, turns);
  checks.expect("status after the switch", last.harmonic.harmonic == h_to && last.harmonic.done &&
                                               !last.harmonic.armed && !last.harmonic.committed &&
                                               last.harmonic.switch_turn == uint16_t(turns + (planted("count") ? 1 : 0)),
                text);
  (void)h_from;
  return result;
}

// First flagged word read after the given clock
int64_t first_flag_read(const Bench& b, int64_t from) {
  for (size_t i = size_t(from); i < b.history.size(); ++i)
    if (b.history[i].word_read && (b.history[i].word >> 31)) return int64_t(i);
  return -1;
}

struct SwitchCase {
  const char* name;
  double frequency, slope;
  unsigned from, to;
  double external_us;
  double lead_turns;   // flag start after the arm, in turns
  double slack;        // or, if a number, the commit placed this many clocks inside the rule for a turn
};

// Harmonic switches against the model and the specification's port rules
void switches() {
  const SwitchCase cases[] = {
      {"up by 1 at 175 kHz", 175e3, 0.0, 40, 41, 0.0, 0.3, NAN},
      {"down by 1 at 150 kHz", 150e3, 0.0, 41, 40, 3.19, 0.7, NAN},
      {"30 to 77 at 200 kHz", 199.5e3, 0.0, 30, 77, 1.0, 0.5, NAN},
      {"77 to 30 at 160 kHz", 160e3, 0.0, 77, 30, 3.19, 0.05, NAN},
      {"30 to 77 sweeping 200 kHz/s", 170e3, 200e3, 30, 77, 3.19, 0.9, NAN},
      {"50 to 49 sweeping 200 kHz/s", 185e3, 200e3, 50, 49, 0.0, 0.4, NAN},
      {"commit 4 clocks inside the rule", 150e3, 0.0, 30, 77, 3.19, 0.0, 4.0},
      {"commit 4 clocks outside the rule", 150e3, 0.0, 30, 77, 3.19, 0.0, -4.0},
      {"commit 2 clocks inside at 200 kHz", 200e3, 0.0, 77, 30, 0.0, 0.0, 2.0},
  };
  int run = 0;
  for (const SwitchCase& sc : cases) {
    std::snprintf(text, sizeof text, "switch: %s, T_ext %.1f us", sc.name, sc.external_us);
    progress(text);
    Bench bench("switch");
    configure(bench, sc.from, sc.external_us, 250);
    Scenario& s = *make(500 + run++, {&bench});
    s.machine.frequency = sc.frequency;
    s.tag_jitter = 0.02;
    s.reset_all(4);
    s.clock_offset = int64_t(s.clock);
    bench.recording = true;
    const double turn = 64 * grid_period(uint32_t(std::llround(sc.frequency * 4096.0)));
    s.run(uint64_t(200 * turn));
    s.machine.slope = sc.slope;
    s.run(uint64_t(3 * turn));

    // arm, then flag words from a point in the turn until two turns later
    bench.request(Bench::Request::next, sc.to);
    int64_t flag_from;
    if (std::isnan(sc.slack)) {
      s.run(uint64_t((1.0 + sc.lead_turns) * turn));
      flag_from = int64_t(bench.clock);
      s.flag = true;
    } else {
      // place the flagged word's read so that the turn two tags ahead meets the
      // rule with the given slack: t_s - T_x - (read + 65 + LATENCY + M)
      s.run(uint64_t(turn));
      const double per_clock = s.machine.frequency * kClock;
      const double pin = double(s.machine_clock) + (std::ceil(s.machine.phase) - s.machine.phase) / per_clock +
                         2.0 / per_clock - double(s.clock_offset);
      const double ts = pin + 0.5 + 2 + bench.in.settings.tag_offset + kLatency - 63;
      const double tx = (CARRIER_DELAY + bench.in.settings.external_delay) / 256.0;
      const int64_t read = int64_t(std::floor(ts - tx - kLatency - 32 - 65 - sc.slack));
      // the word before it is pushed at least 80 clocks earlier, so the unit is idle
      while (int64_t(bench.clock) + 81 < read) s.step();
      s.next_word = uint64_t(read + s.clock_offset);
      flag_from = int64_t(bench.clock);
      s.flag = true;
      std::printf("  flagged word read at %lld, aimed at the turn with t_s near %.1f\n", (long long)read, ts);
    }
    s.run(uint64_t(2 * turn));
    s.flag = false;
    s.run(uint64_t(3 * turn));
    const int64_t commit = first_flag_read(bench, flag_from);
    WordLog log;
    log.build(bench);
    const double prediction_bound = sc.slope != 0 ? 0.01 : 0.005;
    const SwitchResult r = check_switch(bench, log, commit, int64_t(bench.history.size()), sc.from, sc.to, sc.name,
                                        prediction_bound, 2 * prediction_bound);
    char previous[64] = "no sample 0 between the commit and the switch";
    if (!std::isnan(r.choose_margin))
      std::snprintf(previous, sizeof previous, "the turn before %.1f clocks short of the rule", -r.choose_margin);
    std::printf("  %s: t_s error %+.4f clocks, ramp error %.0f LSB (%.5f deg), %ld windows zeroed, %ld overlapping "
                "before the commit, %s\n",
                sc.name, r.prediction_error, r.worst_advance, r.worst_phase_deg, r.zeroed, r.missed_zero, previous);
    std::snprintf(text, sizeof text, "%s: %.4f clocks", sc.name, r.prediction_error);
    checks.expect("predicted t_s within the bound of the actual sample 0", r.switched &&
                                                                             std::fabs(r.prediction_error) <= prediction_bound,
                  text);
    checks.expect("no harmonic fault on an armed switch", !bench.harmonic_fault);
    delete &s;
  }
}

// The read of the first flagged word swept clock by clock across a fire labelled 0
// at 200 and 202 kHz, with carrier delays up to the top of the field, and a few
// reads about the threshold of the predicted sample 0 itself
void commit_sweep() {
  const double frequencies[] = {200e3, 202e3};
  const unsigned delays[] = {0, 128 * 256, 224 * 256, 0xFFFF};
  int run = 0;
  for (double frequency : frequencies) {
    std::snprintf(text, sizeof text, "commit sweep: %.0f kHz, T_ext 0, 128, 224 and 256 clocks", frequency / 1e3);
    progress(text);
    Bench bench("commits");
    configure(bench, 30, 0.0, 250);
    Scenario& s = *make(700 + run++, {&bench});
    s.machine.frequency = frequency;
    s.tag_jitter = 0.02;
    s.reset_all(4);
    s.clock_offset = int64_t(s.clock);
    bench.recording = true;
    const double turn = 64 * grid_period(uint32_t(std::llround(frequency * 4096.0)));
    s.run(uint64_t(200 * turn));

    struct Run {
      int64_t commit, stop, target;
      unsigned from, to, delay;
    };
    std::vector<Run> runs;
    unsigned harmonic = 30;
    for (unsigned delay : delays) {
      bench.in.settings.external_delay = uint16_t(delay);
      s.run(uint64_t(2 * turn));
      const double tx = (CARRIER_DELAY + delay) / 256.0;

      // reads from 72 clocks before the fire to 3 after it, and three about the
      // threshold of that sample 0, about T_x + 160 clocks before its fire
      std::vector<int> offsets;
      for (int offset = -72; offset <= 3; ++offset) offsets.push_back(offset);
      const int edge = int(std::lround(-tx - 160));
      for (int offset = edge - 1; offset <= edge + 1; ++offset) offsets.push_back(offset);

      for (int offset : offsets) {
        const unsigned to = harmonic == 30 ? 77 : 30;
        bench.request(Bench::Request::next, to);
        s.run(10);

        // the next fire labelled 0 that leaves room for the word before the read
        double zero = NAN;
        for (auto it = s.fires.rbegin(); it != s.fires.rend(); ++it)
          if (it->index % 64 == 0) {
            zero = it->position;
            break;
          }
        do zero += turn;
        while (zero - kLatency + offset < double(bench.clock) + 100);
        const int64_t target = int64_t(std::floor(zero)) - kLatency;
        const int64_t read = target + offset;
        while (int64_t(bench.clock) + 81 < read) s.step();
        s.next_word = uint64_t(read + s.clock_offset);
        s.flag = true;
        const int64_t flag_from = int64_t(bench.clock);
        for (uint64_t waited = 0; waited < uint64_t(5 * turn); ++waited) {
          if (bench.harmonic_status.done && !bench.harmonic_status.armed) break;
          s.step();
        }
        s.flag = false;
        s.run(uint64_t(1.3 * turn));
        runs.push_back({first_flag_read(bench, flag_from), int64_t(bench.history.size()), target, harmonic, to, delay});
        harmonic = to;
      }
    }

    // check every switch, and that the chosen turn never falls as the read moves later
    WordLog log;
    log.build(bench);
    const auto& hist = bench.history;
    unsigned group = delays[0];
    int64_t last_offset = 0;
    int last_turn = -1;
    double worst_error = 0, worst_true = 0, nearest = 1e9;
    long close = 0, close_rule = 0;
    std::vector<std::string> edges;
    auto report = [&]() {
      std::string list;
      for (const auto& e : edges) list += " " + e;
      std::printf("  %.0f kHz, T_ext %.2f clocks: chosen turn after the fire%s\n", frequency / 1e3, group / 256.0,
                  list.empty() ? " never changes" : list.c_str());
      edges.clear();
      last_turn = -1;
    };
    for (const Run& r : runs) {
      if (r.delay != group) {
        report();
        group = r.delay;
      }
      char name[96];
      std::snprintf(name, sizeof name, "%.0f kHz, T_ext %.2f, read %lld", frequency / 1e3, r.delay / 256.0,
                    (long long)r.commit);
      const SwitchResult result = check_switch(bench, log, r.commit, r.stop, r.from, r.to, name, 0.005, 0.01);
      if (!result.switched || result.zero_clock < 0) continue;
      worst_error = std::max(worst_error, std::fabs(result.prediction_error));
      worst_true = std::max(worst_true, result.worst_true_deg);
      nearest = std::min(nearest, result.rule_distance);
      if (result.rule_distance < 0.01) {
        close++;
        close_rule += result.rule_turn;
      }
      std::snprintf(text, sizeof text, "%.0f kHz, T_ext %.2f, read %lld: %.4f clocks", frequency / 1e3,
                    r.delay / 256.0, (long long)r.commit, result.prediction_error);
      checks.expect("predicted t_s within the bound of the actual sample 0",
                    std::fabs(result.prediction_error) <= 0.005, text);

      // the fire labelled 0 that the read was placed against, as seen at the ports
      int64_t fire = -1;
      int fire_index = -1;
      for (int64_t c = r.target + kLatency - 3; c <= r.target + kLatency + 3; ++c)
        if (hist[size_t(c)].port.grid_fire && hist[size_t(c)].port.grid_index % 64 == 0) {
          fire = c - kLatency;
          fire_index = hist[size_t(c)].port.grid_index;
        }
      if (fire < 0) continue;
      const int64_t offset = r.commit - fire;
      const int turn_after = int(((result.zero_index - fire_index) & 511) / 64) - (planted("order") && offset == -8);
      if (offset >= -72 && offset <= 3) {
        std::snprintf(text, sizeof text, "%.0f kHz, T_ext %.2f: turn +%d at read %+lld after +%d at %+lld",
                      frequency / 1e3, r.delay / 256.0, turn_after, (long long)offset, last_turn,
                      (long long)last_offset);
        checks.expect("chosen turn never earlier for a later read", last_turn < 0 || turn_after >= last_turn, text);
        if (last_turn >= 0 && turn_after != last_turn) {
          std::snprintf(text, sizeof text, "+%d from read %+lld,", turn_after, (long long)offset);
          edges.push_back(text);
        } else if (last_turn < 0) {
          std::snprintf(text, sizeof text, "+%d at read %+lld,", turn_after, (long long)offset);
          edges.push_back(text);
        }
        last_turn = turn_after;
        last_offset = offset;
      } else {
        char before[64] = "";
        if (!std::isnan(result.choose_margin))
          std::snprintf(before, sizeof before, ", the one before %.4f outside", -result.choose_margin);
        std::printf("  %.0f kHz, T_ext %.2f clocks, read %+lld: turn +%d, the rule's turn %.4f clocks inside%s\n",
                    frequency / 1e3, r.delay / 256.0, (long long)offset, turn_after, result.chosen_slack, before);
      }
    }
    report();
    std::printf("  %.0f kHz: %zu switches, t_s error up to %.4f clocks, steps and advances up to %.5f deg from "
                "the actual t_s, nearest sample 0 %.4f clocks from the rule's threshold, %ld within 0.01 clocks "
                "of it, %ld of them on the rule's turn\n",
                frequency / 1e3, runs.size(), worst_error, worst_true, nearest, close, close_rule);
    delete &s;
  }
}

// Flags that find nothing armed, a cancel, and resets while armed and committed
void switch_faults() {
  progress("switch faults: unarmed flag, cancel, resets while armed and committed");
  Bench bench("faults");
  configure(bench, 45, 1.0, 100);
  Scenario& s = *make(611, {&bench});
  s.machine.frequency = 180e3;
  s.reset_all(4);
  s.clock_offset = int64_t(s.clock);
  bench.recording = true;
  const double turn = 64 * grid_period(uint32_t(std::llround(180e3 * 4096.0)));
  s.run(uint64_t(120 * turn));
  auto bank_flips = [&](size_t from) {
    int n = 0;
    for (size_t c = std::max<size_t>(from, 1); c < bench.history.size(); ++c)
      n += bench.history[c].port.bank != bench.history[c - 1].port.bank;
    return n;
  };

  // a flag with nothing armed raises the fault and changes nothing
  size_t from = bench.history.size();
  s.flag = true;
  s.run(uint64_t(2 * turn));
  s.flag = false;
  const int64_t unarmed = first_flag_read(bench, int64_t(from));
  bool raised = unarmed >= 0 && size_t(unarmed + 1) < bench.history.size() && bench.history[size_t(unarmed + 1)].harmonic_fault;
  bool quiet = !(unarmed >= 0 && bench.history[size_t(unarmed)].harmonic_fault);
  checks.expect("unarmed flag raises harmonic_fault in the clock after the read", raised && quiet != planted("fault"));
  s.run(uint64_t(turn));
  checks.expect("the fault holds until a HARMONIC write", bench.harmonic_fault && bench.harmonic_status.harmonic == 45 &&
                                                             bank_flips(from) == 0);
  bench.request(Bench::Request::harmonic, 45);
  s.run(40);
  checks.expect("a HARMONIC write clears the fault", !bench.harmonic_fault);

  // an armed switch cancelled before the flag: the flag then faults
  from = bench.history.size();
  bench.request(Bench::Request::next, 60);
  s.run(uint64_t(turn));
  checks.expect("HARMONIC_NEXT arms", bench.harmonic_status.armed && bench.harmonic_status.harmonic_next == 60);
  bench.request(Bench::Request::cancel);
  s.run(20);
  checks.expect("cancel clears armed", !bench.harmonic_status.armed);
  s.flag = true;
  s.run(uint64_t(2 * turn));
  s.flag = false;
  s.run(uint64_t(2 * turn));
  checks.expect("a cancelled switch does not happen and the flag faults",
                bench.harmonic_fault && bench.harmonic_status.harmonic == 45 && bank_flips(from) == 0);
  bench.request(Bench::Request::harmonic, 45);
  s.run(40);

  // a cancel after the commit is ignored and the switch runs
  from = bench.history.size();
  bench.request(Bench::Request::next, 46);
  s.run(uint64_t(turn));
  s.flag = true;
  const int64_t flagged_from = int64_t(bench.clock);
  while (first_flag_read(bench, flagged_from) < 0) s.step();
  s.run(30);
  checks.expect("the first flagged word commits", bench.harmonic_status.committed);
  bench.request(Bench::Request::cancel);
  s.run(uint64_t(2 * turn));
  s.flag = false;
  s.run(uint64_t(turn));
  checks.expect("a cancel after the commit leaves the switch to run",
                bench.harmonic_status.harmonic == 46 && bank_flips(from) == 1 && !bench.harmonic_fault);

  // a reset while armed, and one while committed, clear the switch
  for (int committed = 0; committed < 2; ++committed) {
    bench.request(Bench::Request::next, 47 + committed);
    s.run(uint64_t(turn));
    if (committed) {
      s.flag = true;
      const int64_t start = int64_t(bench.clock);
      while (first_flag_read(bench, start) < 0) s.step();
      s.run(30);
      checks.expect("committed before the reset", bench.harmonic_status.committed);
    }
    s.reset_all(3);
    s.flag = false;
    s.clock_offset = int64_t(s.clock);
    bench.history.clear();
    configure(bench, 45, 1.0, 100);
    s.run(uint64_t(4 * turn));
    checks.expect("a reset clears an armed or committed switch",
                  !bench.harmonic_status.armed && !bench.harmonic_status.committed && !bench.harmonic_status.done &&
                      bench.harmonic_status.harmonic == 45 && bank_flips(0) == 0 && !bench.harmonic_fault);
  }
  delete &s;
}
}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (const char* p = std::getenv("PLANT")) plant = p;
  if (!plant.empty()) std::printf("planted fault: %s\n", plant.c_str());
  std::printf("timing engine testbench: RETURN_LEAD %d, FANOUT_STAGES %d, latency %d clocks\n", RETURN_LEAD,
              FANOUT_STAGES, kLatency);

  std::vector<std::string> only(argv + 1, argv + argc);
  auto wanted = [&](const char* scenario) {
    return only.empty() || std::find(only.begin(), only.end(), scenario) != only.end();
  };
  if (wanted("random")) random_words();
  if (wanted("relabel")) relabel();
  if (wanted("faults")) tag_faults();
  if (wanted("resets")) resets();
  if (wanted("cut")) cut_tags();
  if (wanted("sweep")) sweep();
  if (wanted("steady")) steady();
  if (wanted("step")) step_response();
  if (wanted("rearm")) rearm();
  if (wanted("switch")) switches();
  if (wanted("commits")) commit_sweep();
  if (wanted("switchfaults")) switch_faults();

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
