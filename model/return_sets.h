// Return subfilter sets, model

#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "farrow_pkg.h"

namespace otfb {

struct return_setsInputs {
  bool rst = false;
  iq_t in;
  uint16_t in_index = 0;
  bool read_enable = false;
  uint16_t read_index = 0;
};

struct return_setsOutputs {
  farrow::subfilter_set_t set;
};

class return_sets {
 public:
  static constexpr int kReadLatency = 2;  // read request to set.i, set.q held one clock more

  return_sets();

  void reset();
  void clock(const return_setsInputs& in, return_setsOutputs& out);

 private:
  static constexpr int kHalf = farrow::kTaps / 2;
  static constexpr int kDrop = 12;
  static constexpr int kSumWidth = 24;
  static constexpr int kWidth[farrow::kBranches] = {19, 18, 17, 17};

  struct word_t {
    std::array<int64_t, farrow::kBranches> c{};
  };

  struct state_t {
    bool clearing = true;
    unsigned sweep = 0;
    std::array<bool, 11> step{};  // [1..10]
    unsigned index = 0;
    unsigned write_index = 0;
    unsigned newest = 0;
    int64_t held_q = 0;
    int64_t half_sum = 0, half_difference = 0;
    std::array<bool, 3> odd{};  // [1..2]
    std::array<int64_t, farrow::kBranches> weight{};
    std::array<int64_t, farrow::kBranches> product{};
    std::array<int64_t, farrow::kBranches> term{};
    std::array<int64_t, farrow::kBranches> sum{};
    unsigned held_index = 0;
    bool reading_q = false;
    word_t read_word;
    word_t word_q;
  };

  int64_t coefficient(int k, int n) const;
  int64_t correction(int k, int n, bool odd) const;
  word_t word() const;
  static farrow::branches_t widen(const word_t& word);

  int shift_;
  state_t s_;
  std::array<int64_t, 16> window_{};
  std::vector<word_t> memory_;
};

}  // namespace otfb
