// Harmonic change testbench, register path

#include <algorithm>
#include <cmath>
#include <cstdarg>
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

#include "Vregisters_bench.h"
#include "verilated.h"

namespace {

// Addresses and codes of the register map
constexpr uint16_t kHarmonic = 0x1000;
constexpr uint16_t kHarmonicNext = 0x1003;
constexpr uint16_t kHarmonicControl = 0x1004;
constexpr uint16_t kHarmonicStatus = 0x1005;
constexpr uint16_t kTurnCount = 0x1006;
constexpr uint16_t kExternalDelay = 0x1001;
constexpr uint16_t kTagOffset = 0x1002;
uint16_t loop_phase(int channel) { return uint16_t(0x1103 + 16 * channel); }
uint16_t loop_phase_next(int channel) { return uint16_t(0x1104 + 16 * channel); }

constexpr int kOk = 0;
constexpr int kInReset = 1;
constexpr int kBadAddress = 3;
constexpr int kRefused = 4;

constexpr uint32_t kArmed = 1u << 0;
constexpr uint32_t kCommitted = 1u << 1;
constexpr uint32_t kDone = 1u << 2;
constexpr uint32_t kRefusedBit = 1u << 3;
constexpr uint32_t kFault = 1u << 4;
constexpr uint32_t kSettled = 1u << 5;

constexpr int kChannels = 8;
constexpr int kLatency = 10;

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

uint32_t increment(int harmonic, uint32_t frequency) {
  const uint64_t unit = (uint64_t(frequency & 0x3FFFFFFF) << 18) / 78125;
  return uint32_t((uint64_t(harmonic) * unit) >> 7);
}

struct Answer {
  int status = -1;
  uint32_t data = 0;
};

// One dsp clock at the ports
struct Record {
  bool fire, locked, bank, launch;
  uint16_t index;
  uint32_t increment;
  bool valid, read, accepted, hold, write_harmonic, write_next, cancel;
  uint8_t harmonic, harmonic_next;
  bool armed, committed, done, fault, status_bank, harmonic_fault;
  uint16_t turn_count, switch_turn;
};

struct Word {
  long arrival;
  uint32_t frequency;
  long read = -1, accepted = -1;
};

// eth_tx at 125 MHz, dsp at 80 MHz, guard at 62 MHz, each with its own
// phase. Inputs of a domain change at its falling edges.
class Sim {
 public:
  std::unique_ptr<Vregisters_bench> dut{new Vregisters_bench};

  struct Clock {
    long half, next;
    bool level;
  };
  Clock eth{4000, 1300, false}, dsp{6250, 2900, false}, guard{8065, 700, false};
  long time = 0;

  // dsp side
  long dsp_clock = 0;  // periods since the start
  std::vector<Record> history;
  std::vector<Word> words;
  std::deque<size_t> fifo;
  size_t next_accept = 0;
  std::set<long> tag_clocks;
  bool dsp_reset = true;
  long reset_release = 0;  // dsp clock of the last reset release

  // link words at constant f_rev, 100 link clocks apart
  uint32_t frequency = 716800000;  // 175 kHz
  double word_end = 40;
  long forced = -1;  // arrival of the next word, if placed
  bool flag = false;
  bool flag_once = false;
  bool words_on = true;
  double turn = 80e6 / 175e3;
  double next_tag = 100.3;

  // guard side
  bool trip = true;

  // host side
  enum class Host { idle, offer, taken, wait } host = Host::idle;
  bool request_write = false;
  uint16_t request_address = 0;
  uint32_t request_data = 0;
  Answer answer;
  long eth_clock = 0;

  Sim() {
    dut->eth_tx_rst = 1;
    dut->dsp_rst = 1;
    dut->guard_rst = 1;
    dut->trip = 1;
    for (int i = 0; i < 400; ++i) tick();
    dut->eth_tx_rst = 0;
    dut->guard_rst = 0;
    release_reset();
  }

  const Record& at(long c) const { return history[size_t(c)]; }
  const Record& last() const { return history.back(); }

  void release_reset() {
    dsp_reset = false;
    for (int i = 0; i < 200; ++i) tick();
  }

  // one edge of the earliest clock
  void tick() {
    time = std::min({eth.next, dsp.next, guard.next});
    bool dsp_fall = false, eth_fall = false;
    for (Clock* clock : {&eth, &dsp, &guard}) {
      if (clock->next != time) continue;
      clock->level = !clock->level;
      clock->next += clock->half;
      if (!clock->level && clock == &dsp) dsp_fall = true;
      if (!clock->level && clock == &eth) eth_fall = true;
    }
    dut->eth_tx_clk = eth.level;
    dut->dsp_clk = dsp.level;
    dut->guard_clk = guard.level;
    if (dsp_fall) dsp_inputs();
    if (eth_fall) host_inputs();
    if (!guard.level) dut->trip = trip;
    dut->eval();
    if (dsp_fall) dsp_outputs();
    if (eth_fall) host_outputs();
  }

  void dsp_inputs() {
    dut->dsp_rst = dsp_reset;
    if (dsp_reset) {
      fifo.clear();
      reset_release = dsp_clock + 1;
    }

    // words and tags
    const long arrival = forced >= 0 ? forced : long(std::ceil(word_end + 6));
    if (dsp_clock >= arrival) {
      if (!dsp_reset && words_on) {
        Word w;
        w.arrival = arrival;
        w.frequency = frequency | ((flag || flag_once) ? 0x80000000u : 0);
        words.push_back(w);
        fifo.push_back(words.size() - 1);
      }
      flag_once = false;
      word_end = (forced >= 0 ? double(forced) - 6 : word_end) + 79.992;
      forced = -1;
    }
    while (next_tag < double(dsp_clock + 40)) {
      const long edge = long(std::ceil(next_tag));
      for (long c = edge - 1; c < edge + 3; ++c) tag_clocks.insert(c);
      next_tag += turn;
    }
    dut->tag_async = tag_clocks.count(dsp_clock) ? 1 : 0;
    tag_clocks.erase(tag_clocks.begin(), tag_clocks.lower_bound(dsp_clock - 1));

    const bool valid = !fifo.empty();
    dut->word_valid = valid;
    dut->word_frequency = valid ? words[fifo.front()].frequency : 0;
  }

  void dsp_outputs() {
    Record r;
    r.fire = dut->grid_fire;
    r.locked = dut->locked;
    r.bank = dut->bank;
    r.launch = (dut->bundle_phase & 1) == 0;
    r.index = dut->grid_index;
    r.increment = dut->increment;
    r.valid = dut->word_valid;
    r.read = dut->word_read;
    r.accepted = dut->word_accepted;
    r.hold = dut->request_hold;
    r.write_harmonic = dut->request_write_harmonic;
    r.write_next = dut->request_write_next;
    r.cancel = dut->request_cancel;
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

    // hold on the decoding and executing clock of every write that the strobes show
    if (r.write_harmonic || r.write_next || r.cancel) {
      const Record& decode = history[history.size() - 2];
      checks.expect("hold on the decode and execute clocks of each harmonic write, no word taken on them",
                    r.hold && decode.hold && !r.read && !decode.read, format("dsp clock %ld", dsp_clock));
    }
    checks.expect("hold on the decode and execute clocks of each harmonic write, no word taken on them",
                  !(r.read && r.hold), format("dsp clock %ld", dsp_clock));
    if (r.read && r.valid) {
      words[fifo.front()].read = dsp_clock;
      fifo.pop_front();
    }
    if (r.accepted && next_accept < words.size()) {
      while (next_accept < words.size() && words[next_accept].read < 0) next_accept++;
      if (next_accept < words.size()) words[next_accept++].accepted = dsp_clock;
    }
    dsp_clock++;
  }

  void host_inputs() {
    if (host == Host::offer) {
      dut->request_valid = 1;
      dut->request_write = request_write;
      dut->request_address = request_address;
      dut->request_data = request_data;
      if (dut->request_ready) host = Host::taken;
    } else {
      dut->request_valid = 0;
      if (host == Host::taken) host = Host::wait;
    }
  }

  void host_outputs() {
    if ((host == Host::wait || host == Host::taken) && dut->response_valid) {
      answer.status = dut->response_status;
      answer.data = dut->response_data;
      host = Host::idle;
    }
    eth_clock++;
  }

  Answer access(bool write, uint16_t address, uint32_t data = 0) {
    request_write = write;
    request_address = address;
    request_data = data;
    answer = Answer{};
    host = Host::offer;
    for (long i = 0; i < 20000 && host != Host::idle; ++i) tick();
    return answer;
  }
  Answer read(uint16_t address) { return access(false, address); }
  Answer write(uint16_t address, uint32_t data) { return access(true, address, data); }

  void run_dsp(long clocks) {
    const long end = dsp_clock + clocks;
    while (dsp_clock < end) tick();
  }
  template <typename Condition>
  bool run_until(Condition condition, long clocks) {
    const long end = dsp_clock + clocks;
    while (dsp_clock < end && !condition()) tick();
    return condition();
  }

  // dsp clock of the last execute strobe of a harmonic request
  long last_execute(bool Record::*strobe, long since) const {
    for (long c = long(history.size()) - 1; c >= since; --c)
      if (history[c].*strobe) return c;
    return -1;
  }

  // loop phases at the channel ports
  uint32_t bank_phase(int bank, int channel) const {
    const auto& words = bank ? dut->loop_phase_bank1 : dut->loop_phase_bank0;
    return words[channel];
  }
};

// Register contents that a refused write must leave alone
struct Snapshot {
  uint32_t harmonic, next, status, phases[kChannels], next_phases[kChannels];
  uint32_t port_bank0[kChannels], port_bank1[kChannels];
  int port_harmonic, port_next, port_armed, port_bank;

  bool operator==(const Snapshot& o) const {
    bool same = harmonic == o.harmonic && next == o.next && (status & ~kRefusedBit) == (o.status & ~kRefusedBit) &&
                port_harmonic == o.port_harmonic && port_next == o.port_next && port_armed == o.port_armed &&
                port_bank == o.port_bank;
    for (int c = 0; c < kChannels; ++c)
      same = same && phases[c] == o.phases[c] && next_phases[c] == o.next_phases[c] &&
             port_bank0[c] == o.port_bank0[c] && port_bank1[c] == o.port_bank1[c];
    return same;
  }
};

// A quick snapshot reads the three harmonic registers only and takes the loop
// phases from the channel ports, so that it fits between a commit and its switch.
Snapshot snapshot(Sim& sim, bool quick = false) {
  Snapshot s;
  s.harmonic = sim.read(kHarmonic).data;
  s.next = sim.read(kHarmonicNext).data;
  s.status = sim.read(kHarmonicStatus).data;
  for (int c = 0; c < kChannels; ++c) {
    s.phases[c] = quick ? 0 : sim.read(loop_phase(c)).data;
    s.next_phases[c] = quick ? 0 : sim.read(loop_phase_next(c)).data;
    s.port_bank0[c] = sim.bank_phase(0, c);
    s.port_bank1[c] = sim.bank_phase(1, c);
  }
  s.port_harmonic = sim.dut->harmonic;
  s.port_next = sim.dut->harmonic_next;
  s.port_armed = sim.dut->armed;
  s.port_bank = sim.dut->status_bank;
  return s;
}

// A write that the rules refuse: error-refused, refused bit set, nothing else changed
void refused_write(Sim& sim, const char* check, uint16_t address, uint32_t data, bool quick = false) {
  const Snapshot before = snapshot(sim, quick);
  const Answer answer = sim.write(address, data);
  sim.run_dsp(quick ? 2 : 20);
  const Snapshot after = snapshot(sim, quick);
  checks.expect(check, answer.status == kRefused,
                format("write %04x to %04x answered %d", data, address, answer.status));
  checks.expect("refused bit set by a refused write", (after.status & kRefusedBit) != 0,
                format("write %04x to %04x, status %08x", data, address, after.status));
  checks.expect("a refused write changes nothing", before == after,
                format("write %04x to %04x: HARMONIC %u to %u, NEXT %u to %u, status %08x to %08x, engine h %d to %d, "
                       "h2 %d to %d, armed %d to %d, bank %d to %d",
                       data, address, before.harmonic, after.harmonic, before.next, after.next, before.status,
                       after.status, before.port_harmonic, after.port_harmonic, before.port_next, after.port_next,
                       before.port_armed, after.port_armed, before.port_bank, after.port_bank));
}

void accepted_write(Sim& sim, const char* check, uint16_t address, uint32_t data) {
  const Answer answer = sim.write(address, data);
  checks.expect(check, answer.status == kOk, format("write %04x to %04x answered %d", data, address, answer.status));
}

uint32_t status(Sim& sim) { return sim.read(kHarmonicStatus).data; }

// Wait for a label-0 fire in the bundle, so that a read lands far from the next
long count_zero_fires(const Sim& sim, long from, long to) {
  long count = 0;
  for (long c = std::max(0L, from); c <= to && c < long(sim.history.size()); ++c)
    count += sim.at(c).fire && sim.at(c).index % 64 == 0;
  return count;
}
bool wait_zero_fire(Sim& sim) {
  return sim.run_until([&] { return sim.last().fire && sim.last().locked && sim.last().index % 64 == 0; }, 2000);
}

// Send one flagged word at a chosen dsp clock, unflagged words around it
void flag_word_at(Sim& sim, long arrival) {
  sim.run_until([&] { return sim.dsp_clock >= long(std::ceil(sim.word_end + 6)) - 90; }, 200);
  sim.forced = arrival;
  sim.flag_once = true;
}

// -------------------------------------------------------------- scenarios

void write_rules(Sim& sim) {
  std::printf("write rules: HARMONIC, HARMONIC_NEXT, HARMONIC_CONTROL, LOOP_PHASE\n");

  // HARMONIC while tripped, then while live
  accepted_write(sim, "HARMONIC accepted while tripped and nothing armed", kHarmonic, 40);
  checks.expect("HARMONIC accepted while tripped and nothing armed", sim.read(kHarmonic).data == 40,
                format("HARMONIC %u", sim.read(kHarmonic).data));
  sim.trip = false;
  sim.run_dsp(20);
  refused_write(sim, "HARMONIC refused while the drives are live", kHarmonic, 50);
  accepted_write(sim, "cancel with nothing armed accepted", kHarmonicControl, 1);
  checks.expect("an accepted write clears the refused bit", (status(sim) & kRefusedBit) == 0,
                format("status %08x", status(sim)));

  // HARMONIC_NEXT range
  for (uint32_t value : {29u, 78u, 0u, 127u, 1u, 100u}) {
    refused_write(sim, "HARMONIC_NEXT refused outside 30 to 77", kHarmonicNext, value);
    checks.expect("HARMONIC_NEXT refused outside 30 to 77", (status(sim) & kArmed) == 0,
                  format("armed by %u", value));
  }
  sim.write(kHarmonicControl, 0);

  // LOOP_PHASE and LOOP_PHASE_NEXT with nothing armed
  for (int c = 0; c < kChannels; ++c) {
    accepted_write(sim, "loop phase writes accepted with nothing armed", loop_phase(c), 0x11110000u + c);
    accepted_write(sim, "loop phase writes accepted with nothing armed", loop_phase_next(c), 0x22220000u + c);
  }
  sim.run_dsp(10);
  for (int c = 0; c < kChannels; ++c) {
    checks.expect("loop phase writes accepted with nothing armed", sim.read(loop_phase(c)).data == 0x11110000u + c &&
                                               sim.read(loop_phase_next(c)).data == 0x22220000u + c,
                  format("channel %d", c));
    const int bank = sim.dut->bank;
    checks.expect("loop phase in force at the channel port is the bank's",
                  sim.bank_phase(bank, c) == 0x11110000u + c && sim.bank_phase(!bank, c) == 0x22220000u + c,
                  format("channel %d bank %d: %08x %08x", c, bank, sim.bank_phase(0, c), sim.bank_phase(1, c)));
  }

  // only bits 6 to 0 count
  accepted_write(sim, "HARMONIC_NEXT takes bits 6 to 0", kHarmonicNext, 0xFFFFFF80u | 45);
  checks.expect("HARMONIC_NEXT takes bits 6 to 0", sim.read(kHarmonicNext).data == 45 && (status(sim) & kArmed),
                format("HARMONIC_NEXT %u", sim.read(kHarmonicNext).data));
  accepted_write(sim, "cancel accepted before a commit and disarms", kHarmonicControl, 1);

  // arm at both ends of the range
  for (uint32_t value : {30u, 77u}) {
    accepted_write(sim, "HARMONIC_NEXT accepted in 30 to 77 with nothing armed, arms", kHarmonicNext, value);
    const uint32_t s = status(sim);
    checks.expect("HARMONIC_NEXT accepted in 30 to 77 with nothing armed, arms",
                  (s & kArmed) && !(s & kCommitted) && sim.read(kHarmonicNext).data == value,
                  format("status %08x", s));

    // everything but a cancel is refused while armed
    sim.trip = true;
    sim.run_dsp(20);
    refused_write(sim, "HARMONIC refused while armed", kHarmonic, 45);
    refused_write(sim, "HARMONIC_NEXT refused while armed", kHarmonicNext, 50);
    refused_write(sim, "LOOP_PHASE refused while armed", loop_phase(3), 0x33333333);
    refused_write(sim, "LOOP_PHASE_NEXT refused while armed", loop_phase_next(5), 0x44444444);

    // a control write without bit 0 changes nothing, a cancel disarms
    accepted_write(sim, "HARMONIC_CONTROL without bit 0 accepted and changes nothing", kHarmonicControl, 0xFFFFFFFE);
    checks.expect("HARMONIC_CONTROL without bit 0 accepted and changes nothing", (status(sim) & kArmed) != 0, "");
    accepted_write(sim, "cancel accepted before a commit and disarms", kHarmonicControl, 1);
    checks.expect("cancel accepted before a commit and disarms", (status(sim) & (kArmed | kCommitted)) == 0,
                  format("status %08x", status(sim)));
    sim.trip = false;
    sim.run_dsp(20);
  }

  // read-only and write-only registers
  const char* bad = "HARMONIC_CONTROL read, HARMONIC_STATUS and TURN_COUNT writes answer bad-address, change nothing";
  checks.expect(bad, sim.read(kHarmonicControl).status == kBadAddress, "HARMONIC_CONTROL read");
  const Snapshot before = snapshot(sim);
  checks.expect(bad, sim.write(kHarmonicStatus, 0xFFFFFFFF).status == kBadAddress, "HARMONIC_STATUS write");
  checks.expect(bad, sim.write(kTurnCount, 0x1234).status == kBadAddress, "TURN_COUNT write");
  checks.expect(bad, snapshot(sim) == before, "registers changed");
  sim.trip = true;
  sim.run_dsp(20);
}

// Arm, flag, commit, switch. The flagged word is placed so that X at the commit
// lies just below T_x + M, which puts the switch a turn and a half later and
// leaves time for the writes that the commit must refuse.
void switch_through_registers(Sim& sim, int to, double carrier) {
  const int from = int(sim.read(kHarmonic).data);
  std::printf("switch through the registers: h %d to %d\n", from, to);
  for (int c = 0; c < kChannels; ++c) {
    accepted_write(sim, "loop phase writes accepted with nothing armed", loop_phase(c), 0x01000000u * uint32_t(from) + c);
    accepted_write(sim, "loop phase writes accepted with nothing armed", loop_phase_next(c),
                   0x01000000u * uint32_t(to) + c);
  }
  const bool was_done = (status(sim) & kDone) != 0;
  accepted_write(sim, "HARMONIC_NEXT accepted in 30 to 77 with nothing armed, arms", kHarmonicNext, to);
  if (was_done) checks.expect("done cleared by an arm", (status(sim) & kDone) == 0, format("status %08x", status(sim)));

  const long read_to_commit = 65;  // results of the flagged word in force
  wait_zero_fire(sim);
  const double instant = double(sim.dsp_clock - 1) + sim.turn - 63;
  const long commit = std::lround(instant - carrier - 32 + 5);
  flag_word_at(sim, std::max(sim.dsp_clock + 2, commit - kLatency - read_to_commit));
  const size_t flagged = sim.words.size();
  sim.run_until([&] { return sim.words.size() > flagged && sim.words[flagged].accepted >= 0; }, 600);
  sim.run_dsp(kLatency + 4);

  // committed: the cancel and every other write are refused
  const uint32_t committed = status(sim);
  checks.expect("committed bit set by the first flagged word", (committed & kCommitted) && (committed & kArmed),
                format("status %08x", committed));
  refused_write(sim, "cancel refused after the commit", kHarmonicControl, 1, true);
  refused_write(sim, "HARMONIC_NEXT refused while armed", kHarmonicNext, 40, true);
  checks.expect("cancel refused after the commit", (status(sim) & kCommitted) != 0,
                "not committed after the refused writes");

  // done, with h, the bank and the turn count of the switch
  const long waited = sim.dsp_clock;
  const bool done = sim.run_until([&] { return sim.last().done && !sim.last().armed; }, 3000);
  checks.expect("switch completes", done, format("status %08x", status(sim)));
  sim.run_dsp(600);
  long flip = -1;
  for (long c = waited - 600; c < sim.dsp_clock; ++c)
    if (sim.at(c).bank != sim.at(c - 1).bank) flip = c;
  long switch_zero = -1;
  for (long c = std::max(flip, 0L); c < sim.dsp_clock && flip >= 0; ++c)
    if (sim.at(c).fire && sim.at(c).index % 64 == 0) {
      switch_zero = c;
      break;
    }

  const uint32_t s = status(sim);
  checks.expect("status after the switch: done, not armed, not committed",
                (s & kDone) && !(s & kArmed) && !(s & kCommitted), format("status %08x", s));
  checks.expect("HARMONIC reads the armed value after the switch", sim.read(kHarmonic).data == uint32_t(to),
                format("HARMONIC %u", sim.read(kHarmonic).data));
  bool phases = true;
  for (int c = 0; c < kChannels; ++c)
    phases = phases && sim.read(loop_phase(c)).data == 0x01000000u * uint32_t(to) + c &&
             sim.read(loop_phase_next(c)).data == 0x01000000u * uint32_t(from) + c &&
             sim.bank_phase(sim.dut->bank, c) == 0x01000000u * uint32_t(to) + c;
  checks.expect("after a switch LOOP_PHASE reads the armed value and LOOP_PHASE_NEXT the old one", phases, "");

  // the switch's turn count against TURN_COUNT read just after a label-0 fire
  wait_zero_fire(sim);
  const long read_fire = sim.dsp_clock - 1;
  const uint32_t turns = sim.read(kTurnCount).data;
  const long since = switch_zero >= 0 ? count_zero_fires(sim, switch_zero + 1, read_fire) : -1;
  checks.expect("turn count of the switch is TURN_COUNT at its sample 0",
                switch_zero >= 0 && (s >> 16) == ((turns - uint32_t(since)) & 0xFFFF),
                format("status turn count %u, TURN_COUNT %u with %ld turns since the switch", s >> 16, turns, since));
}

void turn_count(Sim& sim) {
  std::printf("TURN_COUNT against the label-0 fires in the bundle\n");
  long previous_fire = -1;
  uint32_t previous = 0;
  for (int i = 0; i < 6; ++i) {
    wait_zero_fire(sim);
    const long fire = sim.dsp_clock - 1;
    const uint32_t value = sim.read(kTurnCount).data;
    if (previous_fire >= 0) {
      const long fires = count_zero_fires(sim, previous_fire + 1, fire);
      checks.expect("TURN_COUNT steps once per label-0 sample", ((value - previous) & 0xFFFF) == uint32_t(fires),
                    format("%u then %u over %ld label-0 fires", previous, value, fires));
    }
    previous = value;
    previous_fire = fire;
    sim.run_dsp(long(sim.turn) * (1 + i % 3));
  }
}

void harmonic_fault(Sim& sim) {
  std::printf("harmonic fault: a flag with nothing armed\n");
  sim.trip = false;
  sim.run_dsp(20);
  const uint32_t quiet = status(sim);
  const int before = int(sim.read(kHarmonic).data);
  wait_zero_fire(sim);
  flag_word_at(sim, long(std::ceil(sim.word_end + 6)));
  size_t flagged = sim.words.size();
  sim.run_until([&] { return sim.words.size() > flagged && sim.words[flagged].accepted >= 0; }, 400);
  sim.run_dsp(20);
  checks.expect("a flag with nothing armed raises the fault", (status(sim) & kFault) && sim.dut->harmonic_fault,
                format("status %08x, harmonic_fault %d", status(sim), sim.dut->harmonic_fault));
  sim.run_dsp(1500);
  checks.expect("a fault changes nothing else",
                sim.read(kHarmonic).data == uint32_t(before) &&
                    (status(sim) & ~(kFault | kRefusedBit)) == (quiet & ~(kFault | kRefusedBit)),
                format("status %08x before the flag, %08x after", quiet, status(sim)));

  // a refused HARMONIC write leaves the fault
  refused_write(sim, "HARMONIC refused while the drives are live", kHarmonic, 33);
  checks.expect("fault stays until an accepted HARMONIC write", (status(sim) & kFault) != 0, "");

  // an arm after the flag waits for the next flag period and then switches
  accepted_write(sim, "HARMONIC_NEXT accepted in 30 to 77 with nothing armed, arms", kHarmonicNext, 60);
  sim.run_dsp(1500);
  checks.expect("an arm after the flagged word waits for the next flag", (status(sim) & kArmed) &&
                                                                            !(status(sim) & kCommitted),
                format("status %08x", status(sim)));
  flag_word_at(sim, long(std::ceil(sim.word_end + 6)));
  flagged = sim.words.size();
  sim.run_until([&] { return sim.words.size() > flagged && sim.words[flagged].accepted >= 0; }, 400);
  sim.run_until([&] { return sim.last().done && !sim.last().armed; }, 2000);
  sim.run_dsp(20);
  checks.expect("an arm after the flagged word waits for the next flag",
                (status(sim) & kDone) && sim.read(kHarmonic).data == 60, format("status %08x", status(sim)));
  checks.expect("fault stays until an accepted HARMONIC write", (status(sim) & kFault) != 0, "");

  // an accepted HARMONIC write clears it
  sim.trip = true;
  sim.run_dsp(20);
  accepted_write(sim, "HARMONIC accepted while tripped and nothing armed", kHarmonic, before);
  sim.run_dsp(10);
  checks.expect("fault cleared by an accepted HARMONIC write", !(status(sim) & kFault) && !sim.dut->harmonic_fault,
                format("status %08x", status(sim)));
}

void harmonic_takes_effect(Sim& sim) {
  std::printf("HARMONIC takes effect with the next link word\n");
  const long written_before = sim.dsp_clock;
  accepted_write(sim, "HARMONIC accepted while tripped and nothing armed", kHarmonic, 66);
  const long executed = sim.last_execute(&Record::write_harmonic, written_before);
  sim.run_dsp(400);
  size_t next = 0;
  while (next < sim.words.size() && sim.words[next].read <= executed) next++;
  bool ok = executed >= 0 && next < sim.words.size() && sim.words[next].accepted >= 0;
  if (ok) {
    const long from = sim.words[next].read + 40 + 3;  // INC in force, then the bundle register and tree
    for (long c = from; c < from + 60; ++c)
      if (sim.at(c).launch) ok = ok && sim.at(c).increment == increment(66, sim.words[next].frequency);
    for (long c = executed + kLatency; c < from - 2; ++c)
      if (sim.at(c).launch) ok = ok && sim.at(c).increment != increment(66, sim.words[next].frequency);
  }
  checks.expect("HARMONIC takes effect with the next link word", ok, "");
}

// A write or cancel against the first flagged word, a few dsp clocks either side
void requests_that_meet(Sim& sim) {
  std::printf("requests that meet the first flagged word\n");
  long estimate = 10;
  int commits = 0, faults = 0, cancels = 0, runs = 0;
  for (int trial = 0; trial < 24; ++trial) {
    const bool cancel = trial >= 12;
    const long offset = long(trial % 12) - 6;

    // prepare: nothing armed, no fault, trip high
    sim.trip = true;
    sim.run_dsp(20);
    if (status(sim) & kArmed) sim.write(kHarmonicControl, 1);
    sim.write(kHarmonic, sim.read(kHarmonic).data);
    if (cancel) sim.write(kHarmonicNext, 31 + trial);
    // start once the engine has finished the last word, ahead of the next one
    sim.run_until([&] { return sim.last().read; }, 200);
    sim.run_dsp(64);

    // start the access, place the flagged word near its estimated execution
    const long start = sim.dsp_clock;
    sim.forced = start + estimate + offset;
    sim.flag_once = true;
    const size_t flagged = sim.words.size();
    const Answer answer = cancel ? sim.write(kHarmonicControl, 1) : sim.write(kHarmonicNext, 31 + trial);
    const long executed = sim.last_execute(cancel ? &Record::cancel : &Record::write_next, start);
    sim.run_until([&] { return sim.words.size() > flagged && sim.words[flagged].read >= 0; }, 400);
    const long read = sim.words.size() > flagged ? sim.words[flagged].read : -1;
    sim.run_dsp(1600);
    const uint32_t s = status(sim);
    const bool switched = (s & kDone) && !(s & kArmed);
    const bool fault = (s & kFault) != 0;

    if (!cancel) {
      if (executed >= 0) estimate = executed - start;
      const bool before = executed >= 0 && executed < read;
      commits += before;
      faults += !before;
      checks.expect("HARMONIC_NEXT executed before the flagged word is read commits, after it faults and stays armed",
                    answer.status == kOk && (before ? switched && !fault : fault && (s & kArmed) && !(s & kCommitted)),
                    format("executed %ld, read %ld, status %08x", executed, read, s));
    } else {
      const bool before = answer.status == kOk;
      cancels += before;
      const bool in_time = executed >= 0 && executed < read;
      checks.expect("cancel before the flagged word is read is accepted, after it refused and the switch runs",
                    before == in_time && (before ? fault && !(s & kArmed) : switched && answer.status == kRefused),
                    format("answer %d, executed %ld, read %ld, status %08x", answer.status, executed, read, s));
    }
    runs++;

    // clean up: cancel a stranded arm, clear the fault
    if (status(sim) & kArmed) sim.write(kHarmonicControl, 1);
    sim.write(kHarmonic, sim.read(kHarmonic).data);
  }
  std::printf("requests that meet: %d runs, %d arms in time and %d late, %d cancels in time\n", runs, commits, faults,
              cancels);
}

void reset_clears(Sim& sim) {
  std::printf("dsp reset with a switch armed\n");
  sim.trip = true;
  sim.run_dsp(20);
  for (int c = 0; c < kChannels; ++c) {
    sim.write(loop_phase(c), 0x55550000u + c);
    sim.write(loop_phase_next(c), 0x66660000u + c);
  }
  accepted_write(sim, "HARMONIC_NEXT accepted in 30 to 77 with nothing armed, arms", kHarmonicNext, 52);

  // the flag rises before the reset and stays up through it
  sim.flag = true;
  sim.run_dsp(200);
  sim.dsp_reset = true;
  sim.run_dsp(20);
  sim.release_reset();
  sim.run_dsp(3000);

  const Snapshot after = snapshot(sim);
  // the grid has locked and settled again since the reset
  bool zero = after.harmonic == 0 && after.next == 0 && (after.status & ~(kRefusedBit | kSettled)) == 0 &&
              after.port_bank == 0 && !after.port_armed;
  for (int c = 0; c < kChannels; ++c)
    zero = zero && after.phases[c] == 0 && after.next_phases[c] == 0 && after.port_bank0[c] == 0 &&
           after.port_bank1[c] == 0;
  checks.expect("a dsp reset clears the harmonic registers, both banks and the bank bit", zero,
                format("HARMONIC %u NEXT %u status %08x bank %d", after.harmonic, after.next, after.status,
                       after.port_bank));
  checks.expect("a flag period running through a dsp reset is ignored", !(after.status & kFault) &&
                                                                           !(after.status & kDone),
                format("status %08x", after.status));

  // the next flag period with nothing armed is a fault
  sim.flag = false;
  sim.run_dsp(300);
  sim.flag = true;
  sim.run_dsp(300);
  sim.flag = false;
  sim.run_dsp(200);
  checks.expect("a flag with nothing armed raises the fault", (status(sim) & kFault) != 0,
                format("status %08x", status(sim)));
  accepted_write(sim, "HARMONIC accepted while tripped and nothing armed", kHarmonic, 44);
}

void turn_count_after_reset(Sim& sim) {
  std::printf("TURN_COUNT from 0 after a dsp reset\n");
  sim.words_on = false;
  sim.dsp_reset = true;
  sim.run_dsp(20);
  sim.release_reset();
  Answer first;
  for (int i = 0; i < 10 && first.status != kOk; ++i) first = sim.read(kTurnCount);
  checks.expect("TURN_COUNT zero after a dsp reset", first.status == kOk && first.data == 0,
                format("read %u (answer %d)", first.data, first.status));
  const Snapshot reset = snapshot(sim);
  bool zero = reset.harmonic == 0 && reset.next == 0 && reset.status == 0;
  for (int c = 0; c < kChannels; ++c)
    zero = zero && reset.phases[c] == 0 && reset.next_phases[c] == 0 && reset.port_bank0[c] == 0 &&
           reset.port_bank1[c] == 0;
  checks.expect("reset values zero", zero,
                format("HARMONIC %u, HARMONIC_NEXT %u, HARMONIC_STATUS %08x", reset.harmonic, reset.next, reset.status));
  sim.write(kExternalDelay, 0x8000);
  sim.write(kTagOffset, 175);
  sim.write(kHarmonic, 44);
  sim.words_on = true;
  sim.run_until([&] { return sim.last().locked; }, 5000);
  for (int i = 0; i < 3; ++i) wait_zero_fire(sim);
  const long fire = sim.dsp_clock - 1;
  const uint32_t value = sim.read(kTurnCount).data;
  const long fires = count_zero_fires(sim, sim.reset_release, fire);
  checks.expect("TURN_COUNT counts the label-0 samples since the dsp reset", long(value) == fires,
                format("TURN_COUNT %u, %ld label-0 fires in the bundle, relabel included", value, fires));
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Sim sim;

  // settings and lock; T_x = T_ext + 0x1303
  turn_count_after_reset(sim);
  const double carrier = (0x8000 + 0x1303) / 256.0;
  checks.expect("grid locks to the tags", sim.last().locked, "");

  write_rules(sim);
  harmonic_takes_effect(sim);
  turn_count(sim);
  switch_through_registers(sim, 71, carrier);
  switch_through_registers(sim, 30, carrier);
  harmonic_fault(sim);
  requests_that_meet(sim);
  reset_clears(sim);

  long passed = 0, failed = 0;
  for (const std::string& name : checks.order) {
    const long bad = checks.failures[name];
    std::printf("%-100s %s (%ld of %ld failed)\n", name.c_str(), bad ? "FAIL" : "ok", bad, checks.counts[name]);
    (bad ? failed : passed)++;
  }
  if (checks.order.empty()) failed++;
  std::printf("harmonic registers: %ld passed, %ld failed\n", passed, failed);
  return failed ? 1 : 0;
}
