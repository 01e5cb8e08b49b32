#include <memory>
#include "Vcombiner.h"
#include "harness.h"
#include "verilated.h"

static const int LANES = 12;

static void put_field(VlWide<4> &bus, int lane, uint64_t value) {
  for (int bit = 0; bit < 10; ++bit) {
    int position = lane * 10 + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1)
      bus[position / 32] |= mask;
    else
      bus[position / 32] &= ~mask;
  }
}

int main(int argc, char **argv) {
  long failures = 0;
  for (int n = 1; n < argc; ++n) {
    FILE *file = std::fopen(argv[n], "r");
    if (!file) return 2;
    auto top = std::make_unique<Vcombiner>();
    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    top->rst_n = 1;
    top->eval();
    Tally tally;
    std::vector<uint64_t> v;
    while (next_vector(file, v)) {
      for (int k = 0; k < LANES; ++k) {
        put_field(top->lane_i, k, v[k]);
        put_field(top->lane_q, k, v[LANES + k]);
      }
      const uint64_t *rest = &v[2 * LANES];
      top->valid = rest[0];
      top->marker = rest[1];
      top->enabled = rest[2];
      top->run = rest[3];
      top->dump = rest[4];
      top->clk = 1;
      top->eval();
      top->clk = 0;
      top->eval();
      tally.check(argv[n], "dm_sample", top->dm_sample, rest[5]);
      tally.check(argv[n], "dm_valid", top->dm_valid, rest[6]);
      tally.check(argv[n], "sum_i", top->sum_i, rest[7]);
      tally.check(argv[n], "sum_q", top->sum_q, rest[8]);
      tally.check(argv[n], "sum_valid", top->sum_valid, rest[9]);
      tally.check(argv[n], "sum_dump_i", top->sum_dump_i, rest[10]);
      tally.check(argv[n], "sum_dump_q", top->sum_dump_q, rest[11]);
      tally.check(argv[n], "sum_qualified", top->sum_qualified, rest[12]);
      ++tally.edges;
    }
    std::printf("%s: %ld edges, %ld mismatches\n", argv[n], tally.edges, tally.misses);
    failures += tally.misses;
  }
  std::printf(failures ? "UNIT FAIL\n" : "UNIT PASS\n");
  return failures ? 1 : 0;
}
