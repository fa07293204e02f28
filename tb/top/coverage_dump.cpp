// Coverage dump of the top-level bench

#include <cstdio>

#include "verilated.h"
#include "verilated_cov.h"

extern "C" void tb_coverage_write() {
  VerilatedContext* context = Verilated::threadContextp();
  std::string file = context->coverageFilename();
  context->coveragep()->write(file);
  std::printf("note: line coverage written to %s\n", file.c_str());
}
