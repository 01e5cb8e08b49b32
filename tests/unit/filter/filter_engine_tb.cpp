// Replays a filter scenario from the model against filter_engine and checks every port cycle by cycle.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vfilter_engine.h"
#include "Vfilter_engine___024root.h"
#include "verilated.h"

namespace {

struct Expected {
  std::map<long, std::pair<char, uint32_t>> port;
  std::set<long> fma;
  std::map<long, std::vector<uint32_t>> stage;
  std::map<long, uint32_t> load;
  std::map<long, uint32_t> meas_mask;
  std::map<long, std::pair<uint32_t, uint32_t>> state;
  std::map<long, uint32_t> count;
  std::map<long, uint32_t> cov_ack;
  std::vector<std::pair<long, long>> update_busy;
  std::vector<std::pair<long, long>> init_busy;
};

struct Command {
  std::string name;
  std::vector<std::string> arguments;
};

uint64_t hex(const std::string &text) { return std::stoull(text, nullptr, 16); }

bool inside(const std::vector<std::pair<long, long>> &windows, long cycle) {
  for (const auto &window : windows) {
    if (cycle >= window.first && cycle <= window.second) return true;
  }
  return false;
}

template <typename Wide>
void put_bits(Wide &target, int offset, uint64_t value, int width) {
  for (int bit = 0; bit < width; bit++) {
    int position = offset + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) {
      target[position / 32] |= mask;
    } else {
      target[position / 32] &= ~mask;
    }
  }
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s case.txt\n", argv[0]);
    return 2;
  }
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "cannot read %s\n", argv[1]);
    return 2;
  }

  // CASE FILE
  std::map<long, std::vector<Command>> commands;
  Expected expected;
  long end_cycle = 0;
  int antennas = 0;
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    long cycle;
    Command command;
    fields >> cycle >> command.name;
    std::string argument;
    while (fields >> argument) command.arguments.push_back(argument);
    const auto &a = command.arguments;
    if (command.name == "antennas") {
      antennas = std::stoi(a[0]);
    } else if (command.name == "port") {
      expected.port[cycle] = {a[0][0], static_cast<uint32_t>(hex(a[1]))};
    } else if (command.name == "fma") {
      expected.fma.insert(cycle);
    } else if (command.name == "stage") {
      expected.stage[cycle] = {static_cast<uint32_t>(hex(a[0])), static_cast<uint32_t>(hex(a[1])),
                               static_cast<uint32_t>(hex(a[2]))};
    } else if (command.name == "load") {
      expected.load[cycle] = hex(a[0]);
    } else if (command.name == "meas_mask") {
      expected.meas_mask[cycle] = hex(a[0]);
    } else if (command.name == "state") {
      expected.state[cycle] = {static_cast<uint32_t>(hex(a[0])), static_cast<uint32_t>(hex(a[1]))};
    } else if (command.name == "count") {
      expected.count[cycle] = hex(a[0]);
    } else if (command.name == "cov_ack") {
      expected.cov_ack[cycle] = hex(a[0]);
    } else if (command.name == "update_busy") {
      expected.update_busy.push_back({std::stol(a[0]), std::stol(a[1])});
    } else if (command.name == "init_busy") {
      expected.init_busy.push_back({std::stol(a[0]), std::stol(a[1])});
    } else if (command.name == "end") {
      end_cycle = cycle;
    } else {
      commands[cycle].push_back(command);
    }
  }

  // MODEL
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vfilter_engine>(context.get());
  auto *root = dut->rootp;
  std::mt19937_64 garbage(5);

  dut->clk = 0;
  dut->rst_n = 0;
  dut->test_mode = 0;
  dut->scan_en = 0;
  dut->filter_en = 0;
  dut->filter_init_req = 0;
  dut->dump = 0;
  dut->dump_log2 = 14;
  dut->cov_req = 0;
  dut->cov_addr = 0;
  dut->state_sel = 0;
  dut->bist_en = 0;
  dut->bist_men = 0;
  dut->bist_wen = 0;
  dut->bist_ren = 0;
  dut->bist_port = 0;
  dut->bist_compare = 0;
  dut->bist_clear = 0;

  long errors = 0;
  auto fail = [&](long cycle, const char *what, uint64_t got, uint64_t want) {
    if (errors < 30) {
      std::printf("cycle %ld: %s is %llx, expected %llx\n", cycle, what, static_cast<unsigned long long>(got),
                  static_cast<unsigned long long>(want));
    }
    errors++;
  };

  std::vector<uint64_t> pending_dump;
  bool dump_values_next = false;
  long checks = 0;

  for (long cycle = 0; cycle <= end_cycle; cycle++) {
    // INPUTS
    dut->rst_n = cycle >= 3;
    dut->filter_init_req = 0;
    dut->dump = 0;
    dut->cov_req = 0;
    if (dump_values_next) {
      dut->corr_qualified = pending_dump[0];
      dut->sum_qualified = pending_dump[1];
      dut->sum_dump_i = pending_dump[2];
      dut->sum_dump_q = pending_dump[3];
      for (int lane = 0; lane < antennas; lane++) {
        put_bits(dut->corr_dump_i, lane * 40, pending_dump[4 + 2 * lane], 40);
        put_bits(dut->corr_dump_q, lane * 40, pending_dump[5 + 2 * lane], 40);
      }
      dump_values_next = false;
    }
    auto found = commands.find(cycle);
    if (found != commands.end()) {
      for (const auto &command : found->second) {
        const auto &a = command.arguments;
        if (command.name == "set") {
          uint32_t value = hex(a[1]);
          if (a[0] == "filter_en") dut->filter_en = value;
          else if (a[0] == "dump_log2") dut->dump_log2 = value;
          else if (a[0] == "q_doppler") dut->q_doppler = value;
          else if (a[0] == "q_rate") dut->q_rate = value;
          else if (a[0] == "q_phase") dut->q_phase = value;
          else if (a[0] == "r_phase") dut->r_phase = value;
          else if (a[0] == "r_doppler") dut->r_doppler = value;
          else if (a[0] == "p0_doppler") dut->p0_doppler = value;
          else if (a[0] == "p0_rate") dut->p0_rate = value;
          else if (a[0] == "p0_phase") dut->p0_phase = value;
        } else if (command.name == "init") {
          dut->filter_init_req = 1;
        } else if (command.name == "cov") {
          dut->cov_req = 1;
          dut->cov_addr = hex(a[0]);
        } else if (command.name == "dump") {
          // The dump registers are only promised from the next cycle on.
          dut->dump = 1;
          pending_dump.clear();
          for (const auto &field : a) pending_dump.push_back(hex(field));
          dump_values_next = true;
          dut->corr_qualified = garbage();
          dut->sum_qualified = garbage() & 1;
          dut->sum_dump_i = garbage();
          dut->sum_dump_q = garbage();
          for (int lane = 0; lane < antennas; lane++) {
            put_bits(dut->corr_dump_i, lane * 40, garbage(), 40);
            put_bits(dut->corr_dump_q, lane * 40, garbage(), 40);
          }
        }
      }
    }
    auto state_check = expected.state.find(cycle);
    if (state_check != expected.state.end()) dut->state_sel = state_check->second.first;

    dut->clk = 0;
    dut->eval();

    // CHECKS
    if (cycle >= 3) {
      bool men = root->filter_engine__DOT__sram_men;
      auto port = expected.port.find(cycle);
      if (port != expected.port.end()) {
        checks++;
        char kind = root->filter_engine__DOT__sram_wen ? 'W' : 'R';
        if (!men) fail(cycle, "SRAM enable", 0, 1);
        else if (kind != port->second.first) fail(cycle, "SRAM write enable", kind == 'W', port->second.first == 'W');
        else if (root->filter_engine__DOT__sram_addr != port->second.second)
          fail(cycle, "SRAM address", root->filter_engine__DOT__sram_addr, port->second.second);
      } else if (men) {
        fail(cycle, "unexpected SRAM access at word", root->filter_engine__DOT__sram_addr, 0xFFFF);
      }

      bool issue = root->filter_engine__DOT__issue_fma;
      if (issue != (expected.fma.count(cycle) != 0)) fail(cycle, "FMA issue", issue, !issue);

      auto stage = expected.stage.find(cycle);
      if (stage != expected.stage.end()) {
        checks++;
        if (!dut->nco_stage_we) fail(cycle, "nco_stage_we", 0, 1);
        if (dut->nco_stage_lane != stage->second[0]) fail(cycle, "nco_stage_lane", dut->nco_stage_lane, stage->second[0]);
        if (dut->nco_stage_phase != stage->second[1]) fail(cycle, "nco_stage_phase", dut->nco_stage_phase, stage->second[1]);
        if (dut->nco_stage_rate != stage->second[2]) fail(cycle, "nco_stage_rate", dut->nco_stage_rate, stage->second[2]);
      } else if (dut->nco_stage_we) {
        fail(cycle, "nco_stage_we", 1, 0);
      }

      auto load = expected.load.find(cycle);
      if (load != expected.load.end()) {
        checks++;
        if (!dut->nco_load) fail(cycle, "nco_load", 0, 1);
        if (dut->nco_load_mask != load->second) fail(cycle, "nco_load_mask", dut->nco_load_mask, load->second);
      } else if (dut->nco_load) {
        fail(cycle, "nco_load", 1, 0);
      }

      auto mask = expected.meas_mask.find(cycle);
      if (mask != expected.meas_mask.end()) {
        checks++;
        if (dut->meas_mask != mask->second) fail(cycle, "meas_mask", dut->meas_mask, mask->second);
      }

      if (state_check != expected.state.end()) {
        checks++;
        if (dut->state_data != state_check->second.second) {
          if (errors < 30) std::printf("cycle %ld: state %u\n", cycle, state_check->second.first);
          fail(cycle, "state_data", dut->state_data, state_check->second.second);
        }
      }

      auto count = expected.count.find(cycle);
      if (count != expected.count.end()) {
        checks++;
        if (dut->update_count != count->second) fail(cycle, "update_count", dut->update_count, count->second);
      }

      auto ack = expected.cov_ack.find(cycle);
      if (ack != expected.cov_ack.end()) {
        checks++;
        if (!dut->cov_ack) fail(cycle, "cov_ack", 0, 1);
        else if (dut->cov_data != ack->second) fail(cycle, "cov_data", dut->cov_data, ack->second);
      } else if (dut->cov_ack) {
        fail(cycle, "cov_ack", 1, 0);
      }

      bool update_busy = inside(expected.update_busy, cycle);
      bool init_busy = inside(expected.init_busy, cycle);
      if (dut->update_busy != update_busy) fail(cycle, "update_busy", dut->update_busy, update_busy);
      if (dut->init_busy != init_busy) fail(cycle, "init_busy", dut->init_busy, init_busy);
    }

    dut->clk = 1;
    dut->eval();
  }

  dut->final();
  std::printf("%s: %ld cycles, %ld checked events, %ld errors\n", argv[1], end_cycle + 1, checks, errors);
  std::printf(errors == 0 ? "PASS\n" : "FAIL\n");
  return errors == 0 ? 0 : 1;
}
