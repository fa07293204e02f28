// Grid bank equivalence testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <memory>
#include <random>
#include <string>

#include "Vgrid_bank_pair.h"
#include "verilated.h"

namespace {

constexpr int32_t kMax = (1 << 17) - 1;
constexpr int32_t kMin = -(1 << 17);

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
  std::printf("  %s  %s\n", ok ? "pass" : "FAIL", what.c_str());
  (ok ? passed : failed)++;
}

// BAD_INPUT=consecutive shifts on two clocks in a row, which the bank must reject.
std::string bad_input() {
  const char* value = std::getenv("BAD_INPUT");
  return value ? value : "";
}

uint32_t field(int32_t sample) { return static_cast<uint32_t>(sample) & 0x3ffff; }

// Inputs for one clock, and whether reset is asserted between edges
struct Drive {
  bool shift = false;
  int32_t i = 0;
  int32_t q = 0;
  bool reset = false;
};

class Bench {
 public:
  Bench() : top_(std::make_unique<Vgrid_bank_pair>()) {
    top_->clk = 0;
    top_->rst = 1;
    top_->shift = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->rst = 0;
    top_->eval();
  }

  ~Bench() { top_->final(); }

  // Run one clock and compare every output bit after the edge and after a reset assertion.
  void clock(const Drive& drive) {
    top_->shift = drive.shift;
    top_->sample_i = field(drive.i);
    top_->sample_q = field(drive.q);
    top_->eval();
    top_->clk = 1;
    top_->eval();
    compare();
    if (drive.reset) {
      top_->rst = 1;
      top_->eval();
      compare();
    }
    top_->clk = 0;
    top_->eval();
    if (drive.reset) {
      top_->rst = 0;
      top_->eval();
    }
    clocks_++;
    if (top_->reference_age == 0 && last_age_ != 0) loads_++;
    last_age_ = top_->reference_age;
  }

  long clocks() const { return clocks_; }
  long mismatches() const { return mismatches_; }
  long loads() const { return loads_; }
  void clear_counts() { clocks_ = mismatches_ = loads_ = 0; }

 private:
  void compare() {
    bool same = top_->reference_age == top_->candidate_age;
    for (int w = 0; w < 5; w++) same = same && top_->reference_set[w] == top_->candidate_set[w];
    if (!same) {
      if (mismatches_ < 5)
        std::printf("    clock %ld: age %d against %d, set %08x_%08x_%08x_%08x_%08x against %08x_%08x_%08x_%08x_%08x\n",
                    clocks_, top_->reference_age, top_->candidate_age, top_->reference_set[4],
                    top_->reference_set[3], top_->reference_set[2], top_->reference_set[1],
                    top_->reference_set[0], top_->candidate_set[4], top_->candidate_set[3],
                    top_->candidate_set[2], top_->candidate_set[1], top_->candidate_set[0]);
      mismatches_++;
    }
  }

  std::unique_ptr<Vgrid_bank_pair> top_;
  long clocks_ = 0;
  long mismatches_ = 0;
  long loads_ = 0;
  int last_age_ = 3;
};

// Run a scenario: spacing() gives the clocks to the next shift, sample() the next sample,
// and reset_chance the probability of a reset on any clock.
void scenario(Bench& bench, const std::string& name, long clocks, std::mt19937_64& random,
              const std::function<int(std::mt19937_64&)>& spacing,
              const std::function<int32_t(std::mt19937_64&, long)>& sample, double reset_chance) {
  std::printf("scenario: %s\n", name.c_str());
  bench.clear_counts();
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  std::uniform_int_distribution<int32_t> noise(kMin, kMax);
  long next = spacing(random);
  long count = 0;
  long resets = 0;
  for (long t = 0; t < clocks; t++) {
    Drive drive;
    drive.shift = t == next;
    // Inputs change on every clock, so nothing may rely on them holding.
    drive.i = drive.shift ? sample(random, 2 * count) : noise(random);
    drive.q = drive.shift ? sample(random, 2 * count + 1) : noise(random);
    if (drive.shift) {
      count++;
      next = t + spacing(random);
    }
    drive.reset = chance(random) < reset_chance;
    resets += drive.reset;
    bench.clock(drive);
  }
  check(bench.mismatches() == 0 && bench.loads() > 0,
        name + ": " + std::to_string(bench.clocks()) + " clocks, " + std::to_string(count) + " shifts, " +
            std::to_string(bench.loads()) + " sets, " + std::to_string(resets) + " resets, " +
            std::to_string(bench.mismatches()) + " mismatches");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::mt19937_64 random(20250611);
  Bench bench;

  auto every_four = [](std::mt19937_64&) { return 4; };
  auto every_two = [](std::mt19937_64&) { return 2; };
  auto paused = [](std::mt19937_64& r) {
    std::uniform_int_distribution<int> gap(2, 12);
    std::uniform_int_distribution<int> pause(0, 9);
    return pause(r) == 0 ? gap(r) * 5 : gap(r);
  };
  auto uniform = [](std::mt19937_64& r, long) { return std::uniform_int_distribution<int32_t>(kMin, kMax)(r); };
  auto small = [](std::mt19937_64& r, long) { return std::uniform_int_distribution<int32_t>(-40, 40)(r); };
  auto top = [](std::mt19937_64&, long) { return kMax; };
  auto bottom = [](std::mt19937_64&, long) { return kMin; };
  auto alternate = [](std::mt19937_64&, long n) { return (n / 2) % 2 ? kMin : kMax; };
  auto opposite = [](std::mt19937_64&, long n) { return n % 2 ? kMin : kMax; };
  auto extremes = [](std::mt19937_64& r, long) {
    const int32_t values[] = {kMax, kMin, kMax - 1, kMin + 1, 0, 1, -1};
    return values[std::uniform_int_distribution<int>(0, 6)(r)];
  };

  if (bad_input() == "consecutive") {
    scenario(bench, "shifts on consecutive clocks", 2000, random, [](std::mt19937_64&) { return 1; }, uniform, 0.0);
  }

  scenario(bench, "uniform samples, shift every 4 clocks", 200000, random, every_four, uniform, 0.0);
  scenario(bench, "uniform samples, shift every 2 clocks", 100000, random, every_two, uniform, 0.0);
  scenario(bench, "uniform samples with pauses", 200000, random, paused, uniform, 0.0);
  scenario(bench, "small samples with pauses", 100000, random, paused, small, 0.0);
  scenario(bench, "full scale positive", 20000, random, every_four, top, 0.0);
  scenario(bench, "full scale negative", 20000, random, every_four, bottom, 0.0);
  scenario(bench, "alternating signs per sample", 20000, random, paused, alternate, 0.0);
  scenario(bench, "I and Q of opposite sign", 20000, random, paused, opposite, 0.0);
  scenario(bench, "extreme values with pauses", 200000, random, paused, extremes, 0.0);
  scenario(bench, "uniform samples with resets", 200000, random, paused, uniform, 0.01);
  scenario(bench, "extreme values with frequent resets", 100000, random, every_two, extremes, 0.05);

  std::printf("grid_bank: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
