// Revolution link receiver model

#include "link_receiver.h"

namespace otfb {

namespace {

uint16_t saturating_increment(uint16_t value) { return value == 0xFFFF ? value : uint16_t(value + 1); }

}  // namespace

link_receiver::link_receiver() { reset(); }

// The sampled data bit has no reset, so it keeps its value
void link_receiver::reset() {
  const bool data_in = s_.data_in;
  const uint64_t shift = s_.shift;
  const uint64_t payload = s_.payload;
  s_ = state_t{};
  s_.data_in = data_in;
  s_.shift = shift;
  s_.payload = payload;
}

void link_receiver::clock(const link_receiverInputs& in, link_receiverOutputs& out) {
  const state_t& s = s_;
  state_t n = s_;

  out.word_valid = s.word_valid;
  out.word_sequence = s.word_sequence;
  out.word_frequency = s.word_frequency;
  out.crc_errors = s.crc_errors;
  out.sequence_errors = s.sequence_errors;
  out.sequence_gaps = s.sequence_gaps;
  out.range_errors = s.range_errors;
  out.dropped_words = s.dropped_words;

  // Pins
  n.data_in = in.link_data;
  n.frame_in = in.link_frame;
  n.frame_last = s.frame_in;
  if (!s.frame_in) n.armed = true;

  // Frame assembly and CRC over every bit
  const bool frame_start = s.armed && s.frame_in && !s.frame_last;
  const bool frame_end = s.collecting && !s.frame_in;
  const uint16_t crc_base = frame_start ? 0xFFFF : s.crc;
  const bool feedback = ((crc_base >> 15) & 1) != s.data_in;
  const uint16_t crc_next = uint16_t((crc_base << 1) ^ (feedback ? 0x1021 : 0));
  if (frame_start) n.collecting = true;
  else if (frame_end) n.collecting = false;
  if (frame_start) {
    n.length = 1;
    n.crc = crc_next;
  } else if (s.collecting && s.frame_in) {
    if (s.length != 127) n.length = s.length + 1;
    n.crc = crc_next;
  }
  if (frame_start || (s.collecting && s.frame_in)) n.shift = (s.shift << 1) | (s.data_in ? 1 : 0);

  // Length and CRC
  const bool good_frame = s.length == 64 && s.crc == 0;
  n.checked = frame_end && good_frame;
  n.frame_bad = frame_end && !good_frame;
  if (frame_end) n.payload = s.shift >> 16;

  // Sequence and range rules
  const uint16_t sequence = uint16_t(s.payload >> 32);
  const uint32_t frequency = uint32_t(s.payload);
  const uint16_t distance = uint16_t(sequence - s.last_sequence);
  const bool behind = !s.first && (distance == 0 || distance >= 0x8000);
  const bool gapped = !s.first && distance > 1;
  const uint32_t unflagged = frequency & 0x7FFFFFFFu;  // bit 31 is the switch flag
  const bool out_of_range = unflagged < kFrequencyMin || unflagged > kFrequencyMax;
  const bool accept = in.write_ready && s.checked && !behind && !out_of_range;
  n.word_valid = accept;
  if (!in.write_ready) {
    n.first = true;
  } else if (accept) {
    n.first = false;
    n.last_sequence = sequence;
  }
  if (accept) {
    n.word_sequence = sequence;
    n.word_frequency = frequency;
  }

  // Counters
  if (s.frame_bad) n.crc_errors = saturating_increment(s.crc_errors);
  if (in.write_ready && s.checked && behind) n.sequence_errors = saturating_increment(s.sequence_errors);
  if (in.write_ready && s.checked && !behind && out_of_range) n.range_errors = saturating_increment(s.range_errors);
  if (accept && gapped) n.sequence_gaps = saturating_increment(s.sequence_gaps);
  const bool dropped = (s.checked && !in.write_ready) || (s.word_valid && (in.write_full || !in.write_ready));
  if (dropped) n.dropped_words = saturating_increment(s.dropped_words);

  s_ = n;
}

}  // namespace otfb
