// Checks cordic_phase against the model's phases, one job at a time.
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "Vcordic_phase.h"
#include "verilated.h"

int main(int argc, char **argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s cordic.txt\n", argv[0]);
    return 2;
  }
  std::ifstream input(argv[1]);
  auto context = std::make_unique<VerilatedContext>();
  auto dut = std::make_unique<Vcordic_phase>(context.get());

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  dut->rst_n = 0;
  dut->start = 0;
  tick();
  tick();
  dut->rst_n = 1;
  tick();

  long cases = 0;
  long errors = 0;
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string in_phase;
    std::string quadrature;
    std::string phase;
    fields >> in_phase >> quadrature >> phase;
    uint16_t expected = std::stoul(phase, nullptr, 16);

    // START TO DONE
    dut->in_i = std::stoull(in_phase, nullptr, 16);
    dut->in_q = std::stoull(quadrature, nullptr, 16);
    dut->start = 1;
    tick();
    dut->start = 0;
    dut->in_i = 0;
    dut->in_q = 0;
    int latency = 0;
    for (latency = 1; latency <= 40; latency++) {
      dut->clk = 0;
      dut->eval();
      if (dut->done) break;
      dut->clk = 1;
      dut->eval();
    }
    if (latency != 37 || dut->phase != expected) {
      if (errors < 20) {
        std::printf("%s %s: phase %04x after %d cycles, expected %04x after 37\n", in_phase.c_str(),
                    quadrature.c_str(), dut->phase, latency, expected);
      }
      errors++;
    }
    dut->clk = 1;
    dut->eval();
    cases++;
  }
  std::printf("%s: %ld cases, %ld errors\n%s\n", argv[1], cases, errors, errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
