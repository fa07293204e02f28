// Packing of the otfb_pkg structs into Verilator port words

#pragma once

#include <cstdint>

#include "farrow_pkg.h"
#include "timing_engine.h"

namespace otfb_tb {

inline void put_bits(uint32_t* words, int lsb, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    const int position = lsb + b;
    const uint32_t mask = uint32_t{1} << (position % 32);
    if ((value >> b) & 1) words[position / 32] |= mask;
    else words[position / 32] &= ~mask;
  }
}

inline uint64_t get_bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) {
    const int position = lsb + b;
    value |= uint64_t{(words[position / 32] >> (position % 32)) & 1} << b;
  }
  return value;
}

inline int32_t signed_bits(uint64_t value, int width) {
  const uint64_t sign = uint64_t{1} << (width - 1);
  return static_cast<int32_t>(static_cast<int64_t>((value ^ sign)) - static_cast<int64_t>(sign));
}

// timing_t, 93 bits, first field at the top
inline void pack_timing(uint32_t* words, const otfb::timing_t& t) {
  put_bits(words, 91, 2, t.phase);
  put_bits(words, 90, 1, t.running);
  put_bits(words, 89, 1, t.locked);
  put_bits(words, 88, 1, t.grid_fire);
  put_bits(words, 72, 16, t.grid_frac);
  put_bits(words, 63, 9, t.grid_index);
  put_bits(words, 62, 1, t.restart);
  put_bits(words, 61, 1, t.out_strobe);
  put_bits(words, 52, 9, t.out_base);
  put_bits(words, 34, 18, t.out_mu);
  put_bits(words, 33, 1, t.out_zero);
  put_bits(words, 32, 1, t.bank);
  put_bits(words, 0, 32, t.increment);
}

// iq_t, 37 bits
inline uint64_t pack_iq(const otfb::iq_t& s) {
  return (uint64_t{s.valid} << 36) | ((static_cast<uint64_t>(s.i) & 0x3FFFF) << 18) |
         (static_cast<uint64_t>(s.q) & 0x3FFFF);
}

inline otfb::iq_t unpack_iq(uint64_t word) {
  otfb::iq_t s;
  s.valid = (word >> 36) & 1;
  s.i = signed_bits((word >> 18) & 0x3FFFF, 18);
  s.q = signed_bits(word & 0x3FFFF, 18);
  return s;
}

// channel_config_t, 118 bits
inline void pack_settings(uint32_t* words, const otfb::channel_config_t& c) {
  put_bits(words, 100, 18, static_cast<uint32_t>(c.direct_gain) & 0x3FFFF);
  put_bits(words, 82, 18, static_cast<uint32_t>(c.comb_feedback) & 0x3FFFF);
  put_bits(words, 64, 18, static_cast<uint32_t>(c.comb_gain) & 0x3FFFF);
  put_bits(words, 32, 32, c.loop_phase[1]);
  put_bits(words, 0, 32, c.loop_phase[0]);
}

}  // namespace otfb_tb
