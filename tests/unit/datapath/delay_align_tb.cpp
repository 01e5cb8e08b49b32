#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include "Vdelay_align.h"
#include "verilated.h"

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s vectors...\n", argv[0]);
    return 2;
  }
  long failures = 0;
  for (int file = 1; file < argc; ++file) {
    if (argv[file][0] == '+') continue;
    FILE *vectors = std::fopen(argv[file], "r");
    if (!vectors) {
      std::fprintf(stderr, "cannot open %s\n", argv[file]);
      return 2;
    }
    auto top = std::make_unique<Vdelay_align>();
    top->clk = 0;
    top->rst_n = 0;
    top->test_mode = 0;
    top->bist_en = 0;
    top->bist_men = 0;
    top->bist_compare = 0;
    top->bist_clear = 0;
    top->eval();
    top->rst_n = 1;
    top->eval();

    char line[512];
    long edge = 0;
    long misses = 0;
    while (std::fgets(line, sizeof line, vectors)) {
      if (line[0] == '#') continue;
      unsigned clock, a, b, valid, index, delay_a, delay_b, enable_a, enable_b, restart;
      unsigned out_a, out_b, out_enable_a, out_enable_b;
      if (std::sscanf(line, "%x %x %x %x %x %x %x %x %x %x %x %x %x %x", &clock, &a, &b, &valid,
                      &index, &delay_a, &delay_b, &enable_a, &enable_b, &restart, &out_a, &out_b,
                      &out_enable_a, &out_enable_b) != 14)
        continue;
      top->ch_sample_a = a;
      top->ch_sample_b = b;
      top->ch_valid = valid;
      top->sample_index = index;
      top->delay_a = delay_a;
      top->delay_b = delay_b;
      top->enable_a = enable_a;
      top->enable_b = enable_b;
      top->restart = restart;
      top->eval();
      if (clock) {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
      }
      if (top->sample_a != out_a || top->sample_b != out_b ||
          top->sample_enable_a != out_enable_a || top->sample_enable_b != out_enable_b) {
        if (misses < 10)
          std::printf("%s edge %ld: got %04x %04x %d %d expected %04x %04x %d %d\n", argv[file], edge,
                      top->sample_a, top->sample_b, top->sample_enable_a, top->sample_enable_b, out_a,
                      out_b, out_enable_a, out_enable_b);
        ++misses;
      }
      ++edge;
    }
    std::fclose(vectors);
    std::printf("%s: %ld edges, %ld mismatches\n", argv[file], edge, misses);
    failures += misses;
    top->final();
  }
  std::printf(failures ? "UNIT FAIL\n" : "UNIT PASS\n");
  return failures ? 1 : 0;
}
