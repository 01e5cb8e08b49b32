#!/bin/sh
# Runs the control testbenches on deliberately broken copies of the RTL.
# Every mutant must make its testbench report FAIL.
set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/var/cache/combining_core/work/control}/mutants
status=0

mutant() {
  name=$1
  bench=$2
  file=$3
  from=$4
  to=$5
  rm -rf "$BUILD/$name"
  mkdir -p "$BUILD/$name/rtl"
  cp "$ROOT"/rtl/*.sv "$BUILD/$name/rtl/"
  python3 - "$BUILD/$name/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("mutation does not match exactly once: " + old)
open(path, "w").write(text.replace(old, new))
PY
  if RTL="$BUILD/$name/rtl" BUILD="$BUILD/$name/build" "$HERE/run.sh" "$bench" > "$BUILD/$name/log" 2>&1; then :; fi
  if grep -q "^FAIL tb_" "$BUILD/$name/log"; then
    echo "killed   $name: $(grep -c '^FAIL ' "$BUILD/$name/log") failures"
  elif ! grep -q "^PASS tb_" "$BUILD/$name/log"; then
    echo "ERROR    $name: no result, see $BUILD/$name/log"
    status=1
  else
    echo "SURVIVED $name"
    status=1
  fi
}

mutant request_taken_after_reset ahb ahb_bridge.sv "state <= WAIT_LOW;
      withdrawn" "state <= IDLE;
      withdrawn"
mutant ready_sync_reset ahb ahb_slave.sv "    .clk(hclk),
    .rst_n(1'b1),
    .d(clk_ready)," "    .clk(hclk),
    .rst_n(hresetn),
    .d(clk_ready),"
mutant no_withdrawal ahb ahb_bridge.sv "if (withdrawn || !request) begin" "if (1'b0) begin"
mutant write_on_apply_edge ahb control_regs.sv "assign write_now = active && bus_write && !apply;" "assign write_now = active && bus_write;"
mutant cov_words ahb ahb_slave.sv "readable = 32'(byte_address[9:2]) < COV_WORDS;" "readable = 32'(byte_address[9:2]) <= COV_WORDS;"
mutant dump_interval ahb control_regs.sv "dump_count <= interval_minus_one;
        end
      end else if" "dump_count <= interval_minus_one - 21'd1;
        end
      end else if"
mutant state_wait ahb control_regs.sv "read_now = !update_busy && !init_busy;" "read_now = !update_busy;"
mutant error_one_cycle ahb ahb_slave.sv "          hreadyout <= 1'b1;
          state <= ERROR_SECOND;" "          hreadyout <= 1'b1;
          hresp <= 1'b0;
          state <= IDLE;"
mutant early_test_access mbist mbist.sv "if (wait_count == 3'd2) begin" "if (wait_count == 3'd0) begin"
mutant short_enable_hold mbist sram_2p_256x32.sv "assign functional_block = bist_en | bist_en_pin | bist_en_hold | test_mode;" "assign functional_block = bist_en | bist_en_pin | test_mode;"
mutant port_select mbist sram_2p_256x32.sv "(compare_port ? b_dout : a_dout)" "(compare_port ? a_dout : b_dout)"
mutant start_while_running mbist mbist.sv "!start_level && !run && !filter_en" "!start_level && !filter_en"

exit $status
