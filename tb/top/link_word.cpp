// Revolution link word

#include "link_word.h"

#include <cmath>

namespace otfb_tb {

uint16_t crc16_ccitt_false(const uint8_t* data, int length) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < length; i++) {
    crc ^= static_cast<uint16_t>(data[i] << 8);
    for (int b = 0; b < 8; b++) crc = (crc & 0x8000) ? static_cast<uint16_t>((crc << 1) ^ 0x1021) : static_cast<uint16_t>(crc << 1);
  }
  return crc;
}

uint64_t link_word(uint16_t sequence, uint32_t frequency) {
  uint64_t payload = (static_cast<uint64_t>(sequence) << 32) | frequency;
  uint8_t bytes[6];
  for (int i = 0; i < 6; i++) bytes[i] = static_cast<uint8_t>(payload >> (40 - 8 * i));
  return (payload << 16) | crc16_ccitt_false(bytes, 6);
}

uint32_t frequency_code(double hz) { return static_cast<uint32_t>(std::llround(hz * 4096.0)); }

LinkRules::Verdict LinkRules::judge(uint64_t word, int frame_bits) {
  if (frame_bits != 64 || link_word(static_cast<uint16_t>(word >> 48), static_cast<uint32_t>(word >> 16)) != word)
    return crc_error;

  // serial-number order on 16 bits, the first word after a reset is always taken
  uint16_t sequence = static_cast<uint16_t>(word >> 48);
  uint16_t step = static_cast<uint16_t>(sequence - last_);
  if (has_last_ && (step == 0 || step >= 0x8000)) return sequence_error;

  // bit 31 is the switch flag, which the range check leaves out
  double hz = static_cast<double>(static_cast<uint32_t>(word >> 16) & 0x7FFFFFFFu) / 4096.0;
  if (hz < 148e3 || hz > 202e3) return range_error;

  if (has_last_ && step >= 2 && gaps_ != 0xFFFF) gaps_++;
  has_last_ = true;
  last_ = sequence;
  return accepted;
}

}  // namespace otfb_tb
