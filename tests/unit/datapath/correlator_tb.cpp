#include <memory>
#include "Vcorrelator.h"
#include "harness.h"
#include "verilated.h"

int main(int argc, char **argv) {
  long failures = 0;
  for (int n = 1; n < argc; ++n) {
    FILE *file = std::fopen(argv[n], "r");
    if (!file) return 2;
    auto top = std::make_unique<Vcorrelator>();
    top->rst_n = 0;
    top->clk = 0;
    top->lane_clk = 0;
    top->eval();
    top->rst_n = 1;
    top->eval();
    Tally tally;
    std::vector<uint64_t> v;
    while (next_vector(file, v)) {
      top->lane_running = v[0];
      top->restart = v[1];
      top->run = v[2];
      top->dump = v[3];
      top->ref_shift = v[4];
      top->transport_i = v[5];
      top->transport_q = v[6];
      top->transport_enable = v[7];
      top->sum_i = v[8];
      top->sum_q = v[9];
      top->sum_valid = v[10];
      top->eval();
      top->clk = 1;
      top->lane_clk = v[0] ? 1 : 0;
      top->eval();
      top->clk = 0;
      top->lane_clk = 0;
      top->eval();
      tally.check(argv[n], "dump_i", top->dump_i, v[11]);
      tally.check(argv[n], "dump_q", top->dump_q, v[12]);
      tally.check(argv[n], "qualified", top->qualified, v[13]);
      ++tally.edges;
    }
    std::printf("%s: %ld edges, %ld mismatches\n", argv[n], tally.edges, tally.misses);
    failures += tally.misses;
  }
  std::printf(failures ? "UNIT FAIL\n" : "UNIT PASS\n");
  return failures ? 1 : 0;
}
