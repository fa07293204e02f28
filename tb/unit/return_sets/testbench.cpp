// Return subfilter set testbench

#include <array>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vreturn_sets.h"
#include "bundle.h"
#include "farrow_bank.h"
#include "generated/filters.h"
#include "return_sets.h"
#include "verilated.h"

namespace {

constexpr int kClearClocks = 512;
constexpr int kSetReady = 11;  // input to the first clock on which its set can be read

// BAD_INPUT=early reads some sets one clock before they are written, BAD_INPUT=crowded
// sends two inputs 5 clocks apart; the unit's own checks must stop the run.
std::string bad_input() {
  const char* value = std::getenv("BAD_INPUT");
  return value ? value : "";
}

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
  std::printf("  %s  %s\n", ok ? "pass" : "FAIL", what.c_str());
  (ok ? passed : failed)++;
}

using Branches = std::array<int64_t, 4>;  // c0 to c3

struct Set {
  Branches i{}, q{};
  bool operator==(const Set& other) const { return i == other.i && q == other.q; }
};

// The bank's formula, written out from the specification
Branches formula(const std::array<int64_t, 6>& x) {
  Branches c{};
  for (int k = 0; k < 4; k++) {
    int64_t sum = 0;
    for (int n = 0; n < 3; n++) {
      const int64_t fold = (k % 2 == 0) ? x[n] + x[5 - n] : x[n] - x[5 - n];
      sum += (otfb::filters::RETURN_FARROW_COEFF[k][n] * fold) >> 12;
    }
    c[k] = (k == 0) ? (sum + 8) >> 4 : (sum + 32) >> 6;
  }
  return c;
}

Branches from_bank(const otfb::farrow::branches_t& b) { return {b.c0, b.c1, b.c2, b.c3}; }

Set unpack_set(const uint32_t* words) {
  auto branches = [&](int lsb) {
    return Branches{otfb_tb::signed_bits(otfb_tb::get_bits(words, lsb, 20), 20),
                    otfb_tb::signed_bits(otfb_tb::get_bits(words, lsb + 20, 18), 18),
                    otfb_tb::signed_bits(otfb_tb::get_bits(words, lsb + 38, 18), 18),
                    otfb_tb::signed_bits(otfb_tb::get_bits(words, lsb + 56, 18), 18)};
  };
  return {branches(74), branches(0)};
}

struct Pending {
  int64_t ready;
  unsigned index;
  unsigned full_index;
  Set set;
};

struct Read {
  int64_t due;
  unsigned index;
  bool zero;
  Set set;
};

class Bench {
 public:
  Bench() : top_(std::make_unique<Vreturn_sets>()), random_(31), bank_(true) {
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
  }
  ~Bench() { top_->final(); }

  // Inputs with random spacing and values, reads of random recent sets.
  void phase(const std::string& name, int64_t length, bool reset_first, bool extremes, bool jumps) {
    std::printf("phase %s\n", name.c_str());
    mismatches_ = wrong_ = reads_ = zero_reads_ = bank_differences_ = sets_ = 0;
    if (reset_first) reset();
    int64_t next_input = cycle_ + 3;
    for (int64_t n = 0; n < length; n++) {
      otfb::return_setsInputs in;
      if (cycle_ == next_input) {
        in.in.valid = true;
        in.in.i = value(extremes);
        in.in.q = value(extremes);
        if (jumps && random_() % 97 == 0) next_index_ = (next_index_ + random_() % 512) & 0x1FF;
        in.in_index = static_cast<uint16_t>(next_index_);
        next_index_ = (next_index_ + 1) & 0x1FF;
        int spacing = 6 + static_cast<int>(random_() % 4);
        if (bad_input() == "crowded" && n > length / 2) spacing = 5;
        next_input = cycle_ + spacing;
      }
      if (!previous_read_ && random_() % 2 == 0) {
        in.read_enable = true;
        in.read_index = static_cast<uint16_t>((ready_index_ - random_() % 64) & 0x1FF);
        if (bad_input() == "early" && n > length / 2 && random_() % 50 == 0)
          in.read_index = static_cast<uint16_t>(newest_index_);
      }
      tick(in);
    }
    for (int n = 0; n < 16; n++) tick({});
    check(mismatches_ == 0, name + ": RTL equals the model on every clock (" + std::to_string(mismatches_) +
                                " mismatches)");
    check(reads_ > 1000 && wrong_ == 0, name + ": every set read equals the formula on its six samples (" +
                                            std::to_string(reads_) + " reads, " + std::to_string(zero_reads_) +
                                            " of cleared sets, " + std::to_string(wrong_) + " wrong)");
    check(sets_ > 1000 && bank_differences_ == 0,
          name + ": every set equals the subfilter bank's (" + std::to_string(sets_) + " sets, " +
              std::to_string(bank_differences_) + " differ)");
  }

 private:
  int32_t value(bool extremes) {
    if (extremes && random_() % 3 == 0) return (random_() & 1) ? 131071 : -131072;
    return static_cast<int32_t>(random_() % 262144) - 131072;
  }

  void reset() {
    otfb::return_setsInputs in;
    in.rst = true;
    for (int n = 0; n < 3; n++) tick(in);
    clear_until_ = cycle_ + kClearClocks;
    window_i_.fill(0);
    window_q_.fill(0);
    for (auto& entry : table_) entry = {false, {}};
    pending_.clear();
    reads_queue_.clear();
    bank_ = otfb::farrow_bank(true);
  }

  void tick(const otfb::return_setsInputs& in) {
    // the testbench's own sets, formed by the formula
    if (!in.rst && in.in.valid && cycle_ >= clear_until_) {
      for (int n = 5; n > 0; n--) {
        window_i_[n] = window_i_[n - 1];
        window_q_[n] = window_q_[n - 1];
      }
      window_i_[0] = in.in.i;
      window_q_[0] = in.in.q;
      const Set set{formula(window_i_), formula(window_q_)};
      pending_.push_back({cycle_ + kSetReady, static_cast<unsigned>(in.in_index & 0xFF), in.in_index, set});
      newest_index_ = in.in_index;
      bank_shift_ = cycle_;
      bank_set_ = set;
    }
    while (!pending_.empty() && pending_.front().ready <= cycle_) {
      table_[pending_.front().index] = {true, pending_.front().set};
      ready_index_ = pending_.front().full_index;
      pending_.pop_front();
    }
    if (!in.rst && in.read_enable) {
      const auto& entry = table_[in.read_index & 0xFF];
      const bool zero = cycle_ < clear_until_ || !entry.first;
      reads_queue_.push_back({cycle_ + 2, static_cast<unsigned>(in.read_index), zero, zero ? Set{} : entry.second});
    }
    previous_read_ = in.read_enable;

    // the subfilter bank fed with the same samples
    bank_.clock(!in.rst && in.in.valid && cycle_ >= clear_until_, in.in.i, in.in.q);
    if (bank_shift_ >= 0 && cycle_ == bank_shift_ + otfb::farrow_bank::kLatency - 1) {
      sets_++;
      const Set bank{from_bank(bank_.set().i), from_bank(bank_.set().q)};
      if (!(bank == bank_set_)) bank_differences_++;
    }

    top_->rst = in.rst;
    top_->in = otfb_tb::pack_iq(in.in);
    top_->in_index = in.in_index;
    top_->read_enable = in.read_enable;
    top_->read_index = in.read_index;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    otfb::return_setsOutputs expected;
    model_.clock(in, expected);
    const Set rtl = unpack_set(top_->set.data());
    top_->clk = 0;
    top_->eval();
    if (Verilated::gotError()) {
      std::printf("  simulation stopped on an assertion\n");
      std::printf("return_sets: %d passed, %d failed\n", passed, failed + 1);
      std::exit(1);
    }

    // The set of a read at r shows on r + 2, its Q branches also on r + 3.
    const int64_t during = cycle_ + 1;
    const Set model{from_bank(expected.set.i), from_bank(expected.set.q)};
    if (!reads_queue_.empty() && reads_queue_.front().due == during) {
      const Read read = reads_queue_.front();
      reads_queue_.pop_front();
      if (!(rtl == model)) mismatches_++;
      reads_++;
      if (read.zero) zero_reads_++;
      if (!(rtl == read.set)) {
        if (wrong_ < 5)
          std::printf("  clock %lld: set %u reads c0 %lld %lld, formula %lld %lld\n", static_cast<long long>(during),
                      read.index, static_cast<long long>(rtl.i[0]), static_cast<long long>(rtl.q[0]),
                      static_cast<long long>(read.set.i[0]), static_cast<long long>(read.set.q[0]));
        wrong_++;
      }
      q_check_ = {during + 1, rtl.q};
    } else if (q_check_.first == during && rtl.q != model.q) {
      mismatches_++;
    } else if (q_check_.first == during && rtl.q != q_check_.second) {
      wrong_++;
    }
    cycle_++;
  }

  std::unique_ptr<Vreturn_sets> top_;
  otfb::return_sets model_;
  std::mt19937_64 random_;
  otfb::farrow_bank bank_;
  std::array<int64_t, 6> window_i_{}, window_q_{};
  std::array<std::pair<bool, Set>, 256> table_{};
  std::deque<Pending> pending_;
  std::deque<Read> reads_queue_;
  std::pair<int64_t, Branches> q_check_{-1, {}};
  Set bank_set_;
  int64_t bank_shift_ = -1;
  int64_t cycle_ = 0;
  int64_t clear_until_ = 0;
  unsigned next_index_ = 100;
  unsigned newest_index_ = 100;
  unsigned ready_index_ = 100;
  bool previous_read_ = false;
  int mismatches_ = 0, wrong_ = 0, reads_ = 0, zero_reads_ = 0, bank_differences_ = 0, sets_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::fatalOnError(false);
  Bench bench;
  bench.phase("random samples after reset", 60000, true, false, false);
  bench.phase("full-scale samples", 60000, false, true, false);
  bench.phase("index jumps", 60000, false, false, true);
  bench.phase("reset in mid-traffic", 30000, true, true, false);
  std::printf("return_sets: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
