#include <memory>
#include "Vsincos_rom.h"
#include "harness.h"
#include "verilated.h"

int main(int argc, char **argv) {
  long failures = 0;
  for (int n = 1; n < argc; ++n) {
    FILE *file = std::fopen(argv[n], "r");
    if (!file) return 2;
    auto top = std::make_unique<Vsincos_rom>();
    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    top->rst_n = 1;
    top->eval();
    Tally tally;
    std::vector<uint64_t> v;
    while (next_vector(file, v)) {
      top->phase = v[0];
      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      tally.check(argv[n], "sin", top->sin, v[1]);
      tally.check(argv[n], "cos", top->cos, v[2]);
      ++tally.edges;
    }
    std::printf("%s: %ld edges, %ld mismatches\n", argv[n], tally.edges, tally.misses);
    failures += tally.misses;
  }
  std::printf(failures ? "UNIT FAIL\n" : "UNIT PASS\n");
  return failures ? 1 : 0;
}
