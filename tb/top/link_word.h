// Revolution link word

#pragma once

#include <cstdint>

namespace otfb_tb {

uint16_t crc16_ccitt_false(const uint8_t* data, int length);

// Sequence in [63:48], f_rev in 2^-12 Hz in [47:16], CRC over [63:16] in [15:0]
uint64_t link_word(uint16_t sequence, uint32_t frequency);
uint32_t frequency_code(double hz);
constexpr uint32_t switch_flag = 0x80000000u;  // bit 31 of the f_rev field

// Acceptance rules of the link receiver, kept independently of its model
class LinkRules {
 public:
  enum Verdict { accepted, crc_error, sequence_error, range_error };

  void reset() { has_last_ = false; }
  Verdict judge(uint64_t word, int frame_bits);
  uint16_t gaps() const { return gaps_; }

 private:
  bool has_last_ = false;
  uint16_t last_ = 0;
  uint16_t gaps_ = 0;
};

}  // namespace otfb_tb
