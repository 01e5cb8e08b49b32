#include <memory>
#include "Vnco.h"
#include "harness.h"
#include "verilated.h"

int main(int argc, char **argv) {
  long failures = 0;
  for (int n = 1; n < argc; ++n) {
    FILE *file = std::fopen(argv[n], "r");
    if (!file) return 2;
    auto top = std::make_unique<Vnco>();
    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    top->rst_n = 1;
    top->eval();
    Tally tally;
    std::vector<uint64_t> v;
    while (next_vector(file, v)) {
      top->init_load = v[0];
      top->init_phase = v[1];
      top->init_rate = v[2];
      top->stage_write = v[3];
      top->stage_phase_in = v[4];
      top->stage_rate_in = v[5];
      top->load = v[6];
      top->clear = v[7];
      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      tally.check(argv[n], "phase", top->phase, v[8]);
      tally.check(argv[n], "rate", top->rate, v[9]);
      ++tally.edges;
    }
    std::printf("%s: %ld edges, %ld mismatches\n", argv[n], tally.edges, tally.misses);
    failures += tally.misses;
  }
  std::printf(failures ? "UNIT FAIL\n" : "UNIT PASS\n");
  return failures ? 1 : 0;
}
