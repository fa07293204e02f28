// Link receiver and crossing testbench

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlink_bench.h"
#include "link_receiver.h"
#include "verilated.h"

namespace {

std::string plant;
bool planted(const char* name) { return plant == name; }

struct Checks {
  std::map<std::string, long> failures, counts;
  std::vector<std::string> order;
  void expect(const std::string& name, bool ok, const std::string& detail = "") {
    if (!counts.count(name)) order.push_back(name);
    counts[name]++;
    if (!ok && failures[name]++ < 5 && !detail.empty()) std::printf("  FAIL %s: %s\n", name.c_str(), detail.c_str());
  }
} checks;

std::string format(const char* pattern, long a = 0, long b = 0, long c = 0, long d = 0) {
  char text[256];
  std::snprintf(text, sizeof text, pattern, a, b, c, d);
  return text;
}

// CRC-16/CCITT-FALSE over bytes, MSB first
uint16_t crc16(uint64_t payload48) {
  uint16_t crc = 0xFFFF;
  for (int byte = 5; byte >= 0; --byte) {
    crc ^= uint16_t(((payload48 >> (8 * byte)) & 0xFF) << 8);
    for (int i = 0; i < 8; ++i) crc = uint16_t((crc & 0x8000) ? (crc << 1) ^ 0x1021 : crc << 1);
  }
  return crc;
}

uint64_t make_word(uint16_t sequence, uint32_t frequency) {
  const uint64_t payload = (uint64_t(sequence) << 32) | frequency;
  return (payload << 16) | crc16(payload);
}

// Word-level rules, written from the link specification
struct Reference {
  bool first = true;
  uint16_t last = 0;
  uint16_t crc_errors = 0, sequence_errors = 0, sequence_gaps = 0, range_errors = 0, dropped_words = 0;
  std::vector<std::pair<uint16_t, uint32_t>> accepted;

  static void bump(uint16_t& counter) {
    if (counter != 0xFFFF) counter++;
  }
  void link_reset() {
    first = true;
    crc_errors = sequence_errors = sequence_gaps = range_errors = dropped_words = 0;
  }
  void dsp_reset() { first = true; }

  void frame(const std::vector<bool>& bits, bool write_ready) {
    uint64_t word = 0;
    for (bool b : bits) word = (word << 1) | (b ? 1 : 0);
    if (bits.size() != 64 || crc16(word >> 16) != uint16_t(word)) {
      bump(crc_errors);
      return;
    }
    if (!write_ready) {
      bump(dropped_words);
      first = true;
      return;
    }
    const uint16_t sequence = uint16_t(word >> 48);
    const uint32_t frequency = uint32_t(word >> 16);
    const uint16_t distance = uint16_t(sequence - last);
    const unsigned half = planted("half") ? 0x8001 : 0x8000;
    if (!first && (distance == 0 || distance >= half)) {
      bump(sequence_errors);
      return;
    }
    const uint32_t unflagged = frequency & (planted("flag") ? 0xFFFFFFFFu : 0x7FFFFFFFu);
    if (unflagged < 148000u * 4096u || unflagged > 202000u * 4096u) {
      bump(range_errors);
      return;
    }
    if (!first && distance >= 2) bump(sequence_gaps);
    first = false;
    last = sequence;
    accepted.push_back({sequence, frequency});
  }
};

enum class Action { none, link_reset_on, link_reset_off, dsp_reset_on, dsp_reset_off };
enum class Reading { random, stalled, paced };

struct Slot {
  bool data = false;
  bool frame = false;
  Action action = Action::none;
  int frame_end = -1;  // index into the frame list, on the slot after a frame's last bit
};

struct Bench {
  std::unique_ptr<Vlink_bench> dut{new Vlink_bench};
  otfb::link_receiver model;
  Reference reference;
  std::mt19937_64 random{2024};
  std::deque<Slot> slots;
  std::vector<std::vector<bool>> frames;

  double now = 0;                     // ps
  double link_period = 10000;         // ps
  double dsp_period = 12500 * (1 - 150e-6);
  double next_link = 0, next_dsp = 3700;
  bool link_high = false, dsp_high = false;
  bool link_reset = true, dsp_reset = true;
  bool dsp_release_pending = false;
  double dsp_quiet_until = 0;         // dsp-side counters are checked after this time
  long link_clocks = 0;
  Reading reading = Reading::random;
  long dsp_clocks_since_read = 0;
  bool sweeping = false;              // words near a reset are judged by the sweep, not the reference
  long accepted_pulses = 0;           // receiver_valid pulses
  long written = 0;                   // steps of the crossing's write pointer

  std::vector<std::pair<uint16_t, uint32_t>> delivered;

  // Latency from the end of a word at the pins to the start of the first dsp clock
  // that shows it, for words that find the crossing empty
  std::map<uint64_t, double> word_end;  // by count and f_rev
  double last_delivery = 0;
  double latency_min = 1e9, latency_max = 0;
  long latency_words = 0;
  struct Sample {
    double time;
    uint16_t counters[5];
  };
  std::deque<Sample> history;

  Bench() {
    dut->link_rst = 1;
    dut->dsp_rst = 1;
    dut->eval();
  }

  // Queue a frame of the given bits and a gap of idle bits after it
  void send(const std::vector<bool>& bits, int gap) {
    const int index = int(frames.size());
    frames.push_back(bits);
    for (bool b : bits) slots.push_back({b, true, Action::none, -1});
    for (int i = 0; i < gap; ++i) slots.push_back({bool(random() & 1), false, Action::none, i == 0 ? index : -1});
  }

  void send_word(uint16_t sequence, uint32_t frequency, int gap = 36) {
    std::vector<bool> bits;
    const uint64_t word = make_word(sequence, frequency);
    for (int i = 63; i >= 0; --i) bits.push_back((word >> i) & 1);
    send(bits, gap);
  }

  void idle(int bits, Action action = Action::none) {
    for (int i = 0; i < bits; ++i) slots.push_back({bool(random() & 1), false, i == 0 ? action : Action::none, -1});
  }

  void link_falling() {
    Slot slot;
    if (!slots.empty()) {
      slot = slots.front();
      slots.pop_front();
    } else {
      slot.data = random() & 1;
    }
    switch (slot.action) {
      case Action::link_reset_on:
        if (!sweeping) checks.expect("words delivered before a reset", delivered.size() == reference.accepted.size());
        link_reset = true;
        reference.link_reset();
        // a frame in flight is cut and ignored
        if (slot.frame)
          for (auto& next : slots)
            if (!next.frame) {
              next.frame_end = -1;
              break;
            }
        break;
      case Action::link_reset_off: link_reset = false; break;
      case Action::dsp_reset_on:
        if (!sweeping) checks.expect("words delivered before a reset", delivered.size() == reference.accepted.size());
        dsp_reset = true;
        reference.dsp_reset();
        break;
      case Action::dsp_reset_off: dsp_release_pending = true; break;
      default: break;
    }
    const size_t accepted_before = reference.accepted.size();
    if (slot.frame_end >= 0 && !sweeping) reference.frame(frames[slot.frame_end], !dsp_reset && !dsp_release_pending);
    if (reference.accepted.size() > accepted_before) {
      const auto& word = reference.accepted.back();
      word_end[(uint64_t(word.first) << 32) | word.second] = now;
    }
    if (dsp_reset || dsp_release_pending) reference.dsp_reset();
    dut->link_data = slot.data;
    dut->link_frame = slot.frame;
    dut->link_rst = link_reset;
    dut->link_clk = 0;
    dut->eval();
  }

  void link_rising() {
    if (link_reset) {
      model.reset();
      const uint16_t zero = planted("resetvalue") ? 1 : 0;
      checks.expect("link reset values", !dut->receiver_valid && dut->crc_errors == zero && dut->range_errors == 0);
    } else {
      otfb::link_receiverInputs in;
      in.link_data = dut->link_data;
      in.link_frame = dut->link_frame;
      in.write_ready = dut->write_ready;
      in.write_full = dut->write_full;
      if (planted("model") && link_clocks == 5000) in.link_data = !in.link_data;
      otfb::link_receiverOutputs expected;
      model.clock(in, expected);
      const bool same = expected.word_valid == bool(dut->receiver_valid) &&
                        (!expected.word_valid || (expected.word_sequence == dut->receiver_sequence &&
                                                  expected.word_frequency == dut->receiver_frequency)) &&
                        expected.crc_errors == dut->crc_errors && expected.sequence_errors == dut->sequence_errors &&
                        expected.sequence_gaps == dut->sequence_gaps && expected.range_errors == dut->range_errors &&
                        expected.dropped_words == dut->dropped_words;
      checks.expect("RTL equals model every link clock", same, format("link clock %ld", link_clocks));
    }
    history.push_back(
        {now, {dut->crc_errors, dut->sequence_errors, dut->sequence_gaps, dut->range_errors, dut->dropped_words}});
    if (history.size() > 64) history.pop_front();
    if (dut->receiver_valid) accepted_pulses++;
    const unsigned pointer = dut->write_pointer;
    dut->link_clk = 1;
    dut->eval();
    if (dut->write_pointer == ((pointer + 1) & 7)) written++;
    link_clocks++;
  }

  void dsp_falling() {
    if (dsp_release_pending) {
      dsp_release_pending = false;
      dsp_reset = false;
      dsp_quiet_until = now + 10 * dsp_period;
    }
    dut->dsp_rst = dsp_reset;
    if (dsp_reset) dsp_quiet_until = now + 10 * dsp_period;
    dut->dsp_clk = 0;
    dut->eval();
  }

  void dsp_rising() {
    // pop with random stalls, or not at all, or at the timing engine's fastest pace
    bool read = (random() % 10) < 7 && !planted("stall");
    dsp_clocks_since_read++;
    if (reading == Reading::stalled) read = false;
    if (reading == Reading::paced) read = dsp_clocks_since_read >= (planted("fast_reader") ? 1 : 64);
    dut->word_read = read;
    dut->eval();
    if (dut->word_valid && !dsp_reset && !sweeping) {
      const auto end = word_end.find((uint64_t(dut->word_sequence) << 32) | dut->word_frequency);
      if (end != word_end.end()) {
        if (end->second > last_delivery && reading == Reading::random) {
          const double latency = (now - dsp_period - end->second) / 1000.0 + (planted("latency") ? 20.0 : 0.0);
          latency_min = std::min(latency_min, latency);
          latency_max = std::max(latency_max, latency);
          latency_words++;
        }
        word_end.erase(end);
      }
    }
    if (read && dut->word_valid && !dsp_reset) {
      delivered.push_back({dut->word_sequence, dut->word_frequency});
      dsp_clocks_since_read = 0;
      last_delivery = now;
    }

    // every counter seen in dsp must be a value the link side held within 150 ns
    if (now > dsp_quiet_until && !link_reset) {
      const uint16_t seen[5] = {uint16_t(status_field(81)), uint16_t(status_field(65)), uint16_t(status_field(49)),
                                uint16_t(status_field(33)), uint16_t(status_field(113))};
      for (int k = 0; k < 5; ++k) {
        bool found = false;
        for (const auto& sample : history)
          if (now - sample.time <= 150000 && sample.counters[k] + (planted("gray") ? 1 : 0) == seen[k]) found = true;
        checks.expect("dsp counters are recent link values", found, format("counter %ld value %ld", k, seen[k]));
      }
    }
    dut->dsp_clk = 1;
    dut->eval();
  }

  uint64_t status_field(int lsb) {
    uint64_t value = 0;
    for (int i = 0; i < 16; ++i) value |= uint64_t((dut->link_status[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
    return value;
  }

  // Advance to the next clock event
  void step() {
    const double link_event = next_link;
    const double dsp_event = next_dsp;
    if (link_event <= dsp_event) {
      now = link_event;
      if (link_high) link_falling();
      else link_rising();
      link_high = !link_high;
      next_link += link_period / 2;
    } else {
      now = dsp_event;
      if (dsp_high) dsp_falling();
      else dsp_rising();
      dsp_high = !dsp_high;
      next_dsp += dsp_period / 2;
    }
  }

  void run_until_idle(int extra_bits = 400) {
    idle(extra_bits);
    while (!slots.empty()) step();
  }

  // Words, counters and crossing must agree once the link is quiet
  void settle(const char* phase) {
    run_until_idle();
    auto accepted = reference.accepted;
    if (planted("order") && accepted.size() > 3) std::swap(accepted[1], accepted[2]);
    checks.expect("every accepted word crosses in order", delivered == accepted,
                  format("%ld delivered, %ld accepted", long(delivered.size()), long(accepted.size())));
    const bool counters = dut->crc_errors == reference.crc_errors &&
                          dut->sequence_errors == reference.sequence_errors &&
                          dut->sequence_gaps == reference.sequence_gaps && dut->range_errors == reference.range_errors &&
                          dut->dropped_words == reference.dropped_words;
    checks.expect("counters follow the link rules", counters,
                  format("crc %ld sequence %ld gaps %ld range %ld", dut->crc_errors, dut->sequence_errors,
                         dut->sequence_gaps, dut->range_errors) +
                      format(", dropped %ld against %ld", dut->dropped_words, reference.dropped_words));
    const uint16_t offset = planted("gray") ? 1 : 0;
    const bool crossed = status_field(81) == reference.crc_errors + offset && status_field(65) == reference.sequence_errors &&
                         status_field(49) == reference.sequence_gaps && status_field(33) == reference.range_errors &&
                         status_field(113) == reference.dropped_words;
    checks.expect("counters reach dsp", crossed);
    std::printf("%s: %zu words accepted, crc %u, sequence %u, gaps %u, range %u, dropped %u\n", phase,
                reference.accepted.size(), reference.crc_errors, reference.sequence_errors, reference.sequence_gaps,
                reference.range_errors, reference.dropped_words);
    std::fflush(stdout);
  }

  // Check a burst against the crossing: the delivered words are the accepted ones in
  // order with some left out, and dropped_words grew by the number left out. Take those
  // words out of the reference so that settle() compares the rest as usual.
  long account_drops(size_t accepted_from, size_t delivered_from, uint16_t dropped_from) {
    auto& accepted = reference.accepted;
    if (planted("order") && delivered.size() > delivered_from + 3)
      std::swap(delivered[delivered_from + 1], delivered[delivered_from + 2]);
    std::vector<std::pair<uint16_t, uint32_t>> kept(accepted.begin(), accepted.begin() + long(accepted_from));
    size_t next = delivered_from;
    for (size_t i = accepted_from; i < accepted.size(); ++i)
      if (next < delivered.size() && delivered[next] == accepted[i]) {
        kept.push_back(accepted[i]);
        next++;
      }
    const long offered = long(accepted.size() - accepted_from);
    const long out = long(delivered.size() - delivered_from);
    const long expected = std::min(0xFFFFL, long(dropped_from) + offered - out);
    checks.expect("delivered words are accepted words in order", next == delivered.size(),
                  format("%ld of %ld delivered words matched", long(next - delivered_from), out));
    checks.expect("dropped words equal accepted minus delivered", dut->dropped_words == expected,
                  format("dropped_words %ld, expected %ld (%ld accepted, %ld delivered)", dut->dropped_words, expected,
                         offered, out));
    accepted = kept;
    for (long i = 0; i < offered - out; ++i) reference.bump(reference.dropped_words);
    std::printf("  %ld words accepted, %ld delivered, dropped_words %u to %u\n", offered, out, dropped_from,
                dut->dropped_words);
    return offered - out;
  }
};

constexpr uint32_t kF150 = 150000u * 4096u;

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (const char* p = std::getenv("PLANT")) plant = p;
  if (!plant.empty()) std::printf("planted fault: %s\n", plant.c_str());
  Bench b;

  // release both resets
  b.idle(20, Action::link_reset_off);
  b.idle(10, Action::dsp_reset_off);
  b.run_until_idle(20);

  // good words, any first count
  uint16_t sequence = 0xFFF0;
  for (int i = 0; i < 30; ++i) b.send_word(sequence++, kF150 + i * 4096);
  b.settle("good words across the count wrap");

  // length and CRC faults
  std::vector<bool> bits;
  const uint64_t good = make_word(sequence, kF150);
  for (int i = 63; i >= 0; --i) bits.push_back((good >> i) & 1);
  auto flipped = bits;
  flipped[20] = !flipped[20];
  b.send(flipped, 36);
  flipped = bits;
  flipped[60] = !flipped[60];
  b.send(flipped, 36);
  b.send(std::vector<bool>(bits.begin(), bits.begin() + 63), 36);
  auto longer = bits;
  longer.push_back(false);
  b.send(longer, 36);
  std::vector<bool> very_long(130, true);
  b.send(very_long, 36);
  b.send(std::vector<bool>(1, true), 36);
  b.send_word(sequence++, kF150);
  b.settle("bad CRC, short and long frames");

  // sequence rules
  b.send_word(sequence - 1, kF150);           // repeated
  b.send_word(sequence - 5, kF150);           // behind
  b.send_word(sequence - 1 + 0x8000, kF150);  // exactly half a period ahead counts as behind
  b.send_word(sequence + 1, kF150);           // gap of 2
  sequence += 2;
  b.send_word(sequence + 0x7FFE, kF150);      // largest gap
  sequence += 0x7FFF;
  b.send_word(sequence++, kF150);
  b.settle("repeated, behind and gapped counts");

  // frequency range, boundaries included
  const uint32_t frequencies[] = {148000u * 4096u - 1, 148000u * 4096u, 202000u * 4096u, 202000u * 4096u + 1, 0,
                                  0xFFFFFFFFu, kF150};
  for (uint32_t f : frequencies) b.send_word(sequence++, f);
  b.settle("frequency range");

  // the switch flag in bit 31 passes the range check and reaches the crossing, bit 30 does not
  const uint32_t flagged[] = {kF150 | 0x80000000u, (148000u * 4096u) | 0x80000000u, (202000u * 4096u) | 0x80000000u,
                              (202000u * 4096u + 1) | 0x80000000u, kF150 | 0x40000000u, kF150 | 0xC0000000u,
                              0x80000000u, kF150};
  const size_t flagged_from = b.reference.accepted.size();
  for (uint32_t f : flagged) b.send_word(sequence++, f);
  b.settle("switch flag in bit 31");
  {
    const auto& accepted = b.reference.accepted;
    const bool three = accepted.size() - flagged_from == 4 && accepted[flagged_from].second == flagged[0] &&
                       accepted[flagged_from + 1].second == flagged[1] && accepted[flagged_from + 2].second == flagged[2];
    checks.expect("flagged words in range are accepted with all 32 bits", three,
                  format("%zu accepted", accepted.size() - flagged_from));
  }

  // back-to-back frames with one idle bit
  for (int i = 0; i < 40; ++i) b.send_word(sequence++, kF150 + i, 1);
  b.settle("back-to-back frames");

  // burst into a stalled crossing: four words fill the FIFO and the other eight are dropped
  {
    const size_t accepted_from = b.reference.accepted.size(), delivered_from = b.delivered.size();
    const uint16_t dropped_from = b.dut->dropped_words;
    b.reading = Reading::stalled;
    for (int i = 0; i < 12; ++i) b.send_word(sequence++, kF150 + i, 1);
    b.run_until_idle(20);
    b.reading = Reading::random;
    b.run_until_idle();
    const auto burst = b.reference.accepted.begin() + long(accepted_from);
    const long offered = long(b.reference.accepted.size() - accepted_from);
    const std::vector<std::pair<uint16_t, uint32_t>> first_four(burst, burst + std::min(4L, offered));
    const long dropped = b.account_drops(accepted_from, delivered_from, dropped_from);
    const long out = long(b.delivered.size() - delivered_from);
    const bool first = out == 4 && std::equal(first_four.begin(), first_four.end(), b.delivered.begin() + long(delivered_from));
    checks.expect("a stalled crossing takes the first four words of a burst", dropped == 8 && first,
                  format("%ld delivered, %ld dropped", out, dropped));
    b.settle("burst into a stalled crossing");
  }

  // burst read at the timing engine's fastest pace, words 65 to 73 bit periods apart
  {
    const size_t accepted_from = b.reference.accepted.size(), delivered_from = b.delivered.size();
    const uint16_t dropped_from = b.dut->dropped_words;
    std::uniform_int_distribution<int> spacing(1, 9);
    b.reading = Reading::paced;
    for (int i = 0; i < 300; ++i) b.send_word(sequence++, kF150 + i, spacing(b.random));
    b.run_until_idle();
    b.reading = Reading::random;
    const long dropped = b.account_drops(accepted_from, delivered_from, dropped_from);
    checks.expect("a burst at the timing engine's pace drops words", dropped > 0 && b.delivered.size() > delivered_from,
                  format("%ld dropped", dropped));
    b.settle("burst at the timing engine's pace");
  }

  // link reset in the middle of a word; the next word is first whatever its count
  b.send_word(sequence++, kF150, 1);
  b.slots[b.slots.size() - 30].action = Action::link_reset_on;
  b.idle(8, Action::link_reset_off);
  b.idle(30);
  b.send_word(sequence - 100, kF150);
  b.send_word(sequence - 99, kF150);
  b.settle("link reset mid-word");
  sequence -= 98;

  // dsp reset over the end of a word, then words behind the last one
  b.send_word(sequence++, kF150, 1);
  b.slots[b.slots.size() - 40].action = Action::dsp_reset_on;
  b.idle(200, Action::dsp_reset_off);
  b.idle(40);
  b.send_word(sequence - 50, kF150);
  b.send_word(sequence - 49, kF150);
  b.settle("dsp reset mid-word");
  sequence -= 48;

  // dsp reset held over the ends of five words, each counted as dropped
  b.idle(10, Action::dsp_reset_on);
  for (int i = 0; i < 5; ++i) b.send_word(sequence++, kF150);
  b.idle(60, Action::dsp_reset_off);
  b.idle(40);
  b.send_word(sequence - 20, kF150);
  b.send_word(sequence - 19, kF150);
  b.settle("dsp reset over five words");
  sequence -= 18;

  // dsp reset asserted at each link clock from 4 before to 12 after the end of a word,
  // at five phases of the dsp clock. Every word must be written into the FIFO or counted.
  {
    long before_acceptance = 0, after_acceptance = 0, delivered_words = 0, lost_in_fifo = 0, dropped_total = 0;
    b.sweeping = true;
    for (int phase = 0; phase < 5; ++phase)
      for (int offset = -4; offset <= (planted("narrow_sweep") ? -1 : 12); ++offset) {
        const long accepted_from = b.accepted_pulses, written_from = b.written;
        const size_t delivered_from = b.delivered.size();
        const uint16_t dropped_from = b.dut->dropped_words;
        b.idle(phase);
        b.send_word(sequence++, kF150, 20);
        b.slots[b.slots.size() - 20 + offset].action = Action::dsp_reset_on;
        b.idle(100, Action::dsp_reset_off);
        b.run_until_idle(60);
        const long accepted = b.accepted_pulses - accepted_from;
        const long written = b.written - written_from;
        const long dropped = long(uint16_t(b.dut->dropped_words - dropped_from));
        const long out = long(b.delivered.size() - delivered_from);
        checks.expect("every word near a dsp reset is written or dropped", written + dropped == 1 && out <= written,
                      format("offset %ld phase %ld: written %ld, dropped %ld", offset, phase, written, dropped));
        dropped_total += dropped;
        if (accepted == 0) before_acceptance++;
        else if (written == 0) after_acceptance++;
        else if (out == 1) delivered_words++;
        else lost_in_fifo++;
      }
    b.sweeping = false;
    std::printf("  reset sweep: %ld dropped before acceptance, %ld after, %ld delivered, %ld lost in the FIFO\n",
                before_acceptance, after_acceptance, delivered_words, lost_in_fifo);
    checks.expect("the sweep meets a reset between acceptance and write", after_acceptance > 0);
    b.reference.accepted = b.delivered;
    for (long i = 0; i < dropped_total; ++i) b.reference.bump(b.reference.dropped_words);
    b.settle("dsp reset around the end of a word");
  }

  // random mix
  std::uniform_int_distribution<int> pick(0, 99);
  for (int i = 0; i < 3000; ++i) {
    const int kind = pick(b.random);
    const uint32_t f = uint32_t(std::uniform_int_distribution<uint32_t>(600000000u, 830000000u)(b.random));
    if (kind < 70) {
      b.send_word(sequence++, f, 36 + pick(b.random) % 20);
    } else if (kind < 78) {
      b.send_word(uint16_t(sequence - 1 - pick(b.random) * 300), f);
    } else if (kind < 86) {
      sequence += uint16_t(1 + pick(b.random) * 300);
      b.send_word(sequence++, f);
    } else {
      std::vector<bool> noise(1 + pick(b.random), false);
      for (size_t k = 0; k < noise.size(); ++k) noise[k] = b.random() & 1;
      b.send(noise, 36);
    }
  }
  b.settle("random mix");

  // crc_errors saturates at 0xFFFF
  for (int i = 0; i < (planted("unsaturated") ? 65000 : 66000); ++i) b.send(std::vector<bool>(1, true), 1);
  b.settle("crc_errors saturation");
  checks.expect("crc_errors saturates", b.dut->crc_errors == 0xFFFF);

  // dropped_words saturates at 0xFFFF, with the crossing stalled
  {
    const size_t accepted_from = b.reference.accepted.size(), delivered_from = b.delivered.size();
    const uint16_t dropped_from = b.dut->dropped_words;
    b.reading = Reading::stalled;
    for (int i = 0; i < 65600; ++i) b.send_word(sequence++, kF150 + i, 1);
    b.run_until_idle(20);
    b.reading = Reading::random;
    b.run_until_idle();
    b.account_drops(accepted_from, delivered_from, dropped_from);
    b.settle("dropped_words saturation");
    checks.expect("dropped_words saturates", b.dut->dropped_words == 0xFFFF && b.status_field(113) == 0xFFFF);
  }

  // The end of a word at the pins to the start of the first dsp clock that offers it,
  // the first part of the timing engine's L_w
  std::printf("word end to the first dsp clock that offers it: %.1f to %.1f ns over %ld words\n", b.latency_min,
              b.latency_max, b.latency_words);
  checks.expect("words offered 45 to 65 ns after their end at the pins",
                b.latency_words > 1000 && b.latency_min >= 45.0 && b.latency_max <= 65.0,
                format("%ld to %ld ns", long(b.latency_min), long(b.latency_max)));

  long passed = 0, failed = 0;
  for (const auto& name : checks.order) {
    const long bad = checks.failures[name];
    std::printf("%-56s %s (%ld of %ld failed)\n", name.c_str(), bad ? "FAIL" : "ok", bad, checks.counts[name]);
    if (bad) failed++;
    else passed++;
  }
  std::printf("link_receiver: %ld passed, %ld failed\n", passed, failed);
  b.dut->final();
  return failed ? 1 : 0;
}
