#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <vector>
#include "Vcombining_core.h"
#include "Vcombining_core___024root.h"
#include "harness.h"
#include "verilated.h"

static const int LANES = 10;
static const uint64_t CLK_HALF = 3225;   // ps
static const uint64_t HCLK_HALF = 10000;
static const uint64_t RESET_END = 400000;

struct Write {
  uint64_t cycle, addr, data;
};

int main(int argc, char **argv) {
  if (argc < 3) return 2;
  FILE *scenario = std::fopen(argv[1], "r");
  FILE *log = std::fopen(argv[2], "w");
  if (!scenario || !log) return 2;

  // SCENARIO
  // "S valid epoch bist_start lane0 .. lane11" is one cycle of west input, "W cycle addr data"
  // an AHB write started once that cycle is reached. The log has "O edge dm_sample
  // dm_valid", "W step addr data" for each register write the model applies before
  // that step, and "D edge .." with the dump registers after each dump.
  std::vector<std::vector<uint64_t>> samples;
  std::deque<Write> writes;
  std::vector<uint64_t> v;
  char kind[4];
  static char line[4096];
  while (std::fgets(line, sizeof line, scenario)) {
    if (line[0] == '#') continue;
    if (std::sscanf(line, "%1s", kind) != 1) continue;
    FILE *text = fmemopen(line + 1, std::strlen(line) - 1, "r");
    next_vector(text, v);
    std::fclose(text);
    if (kind[0] == 'S')
      samples.push_back(v);
    else if (kind[0] == 'W')
      writes.push_back({v[0], v[1], v[2]});
  }

  auto top = std::make_unique<Vcombining_core>();
  auto *root = top->rootp;
  top->clk = 0;
  top->hclk = 0;
  top->rst_n = 0;
  top->hresetn = 0;
  top->hsel = 0;
  top->htrans = 0;
  top->hready = 1;
  top->bist_start = 0;
  top->scan_en = 0;
  top->test_mode = 0;
  top->scan_in = 0;
  top->ch_valid = 0;
  top->ch_epoch = 0;
  top->eval();

  uint64_t now = 0;
  uint64_t next_clk = CLK_HALF;
  uint64_t next_hclk = HCLK_HALF;
  bool clk_high = false;
  bool hclk_high = false;
  long cycle = -1;           // edge that takes the next sample, once out of reset
  long released_edges = 0;
  size_t sample_index = 0;
  int ahb_state = 0;         // 0 idle, 1 address phase, 2 data phase
  Write current{};
  long errors = 0;
  std::vector<long> lane_edges(LANES, 0);
  uint32_t lane_clocks = 0;
  bool bist_busy = false;

  while (sample_index < samples.size()) {
    bool clock_edge = next_clk <= next_hclk;
    now = clock_edge ? next_clk : next_hclk;
    if (now > RESET_END) {
      top->rst_n = 1;
      top->hresetn = 1;
    }
    if (clock_edge) {
      clk_high = !clk_high;
      next_clk += CLK_HALF;
      if (clk_high) {
        // values of the cycle that this edge closes
        bool out_of_reset = root->combining_core__DOT__rst_sync_n;
        bool writing = root->combining_core__DOT__registers__DOT__write_now;
        uint32_t addr = root->combining_core__DOT__registers__DOT__bus_addr << 2;
        uint32_t data = root->combining_core__DOT__registers__DOT__bus_wdata;
        bool dump = root->combining_core__DOT__dump;
        bool testing = root->combining_core__DOT__bist_busy;
        if (out_of_reset && cycle < 0) cycle = 0;
        top->clk = 1;
        top->eval();
        uint32_t clocks = root->combining_core__DOT__lane_clk;
        for (int k = 0; k < LANES; ++k)
          if (((clocks >> k) & 1) && !((lane_clocks >> k) & 1)) ++lane_edges[k];
        lane_clocks = clocks;
        if (out_of_reset) {
          long edge = cycle;
          if (writing) std::fprintf(log, "W %lx %x %x\n", edge + 1, addr, data);
          std::fprintf(log, "O %lx %x %x\n", edge, top->dm_sample, top->dm_valid);
          if (testing != bist_busy) std::fprintf(log, "B %lx %d\n", edge, testing);
          bist_busy = testing;
          if (dump) {
            std::fprintf(log, "D %lx", edge);
            for (int k = 0; k < LANES; ++k) {
              uint64_t i = 0;
              uint64_t q = 0;
              for (int b = 0; b < 40; ++b) {
                int position = k * 40 + b;
                i |= (uint64_t)((root->combining_core__DOT__corr_dump_i[position / 32] >> (position % 32)) & 1) << b;
                q |= (uint64_t)((root->combining_core__DOT__corr_dump_q[position / 32] >> (position % 32)) & 1) << b;
              }
              std::fprintf(log, " %llx %llx", (unsigned long long)i, (unsigned long long)q);
            }
            std::fprintf(log, " %x %llx %llx %x\n", root->combining_core__DOT__corr_qualified,
                         (unsigned long long)root->combining_core__DOT__sum_dump_i,
                         (unsigned long long)root->combining_core__DOT__sum_dump_q,
                         root->combining_core__DOT__sum_qualified);
          }
          cycle = edge + 1;
          ++released_edges;
        }
      } else {
        top->clk = 0;
        top->eval();
        lane_clocks = root->combining_core__DOT__lane_clk;
        // west inputs change away from the rising edge
        if (cycle >= 0) {
          const std::vector<uint64_t> &s = samples[sample_index++];
          top->ch_valid = s[0];
          top->ch_epoch = s[1];
          top->bist_start = s[2];
          for (int k = 0; k < LANES; ++k) {
            int word = (16 * k) / 32;
            int shift = (16 * k) % 32;
            top->ch_sample[word] = (top->ch_sample[word] & ~(0xFFFFu << shift)) | ((uint32_t)s[3 + k] << shift);
          }
          top->eval();
        }
      }
    } else {
      hclk_high = !hclk_high;
      next_hclk += HCLK_HALF;
      if (hclk_high) {
        bool ready = top->hreadyout;
        bool failed = top->hresp;
        top->hclk = 1;
        top->eval();
        if (ahb_state == 1) {
          ahb_state = 2;
        } else if (ahb_state == 2 && ready) {
          if (failed) {
            ++errors;
            std::printf("AHB error on write of %llx to %llx\n", (unsigned long long)current.data,
                        (unsigned long long)current.addr);
          }
          ahb_state = 0;
        }
      } else {
        top->hclk = 0;
        top->eval();
        if (ahb_state == 0 && !writes.empty() && cycle >= (long)writes.front().cycle) {
          current = writes.front();
          writes.pop_front();
          top->hsel = 1;
          top->htrans = 2;
          top->hwrite = 1;
          top->hsize = 2;
          top->haddr = current.addr;
          ahb_state = 1;
        } else if (ahb_state == 2) {
          top->hsel = 0;
          top->htrans = 0;
          top->hwdata = current.data;
        }
        top->eval();
      }
    }
  }
  std::fprintf(log, "E %lx %ld\n", cycle, errors);
  std::fclose(log);
  top->final();
  std::printf("combining_core: %ld cycles simulated, %ld AHB errors\n", released_edges, errors);
  std::printf("lane clock edges:");
  for (int k = 0; k < LANES; ++k) std::printf(" %ld", lane_edges[k]);
  std::printf("\n");
  return errors ? 1 : 0;
}
