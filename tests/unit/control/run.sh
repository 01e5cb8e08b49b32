#!/bin/sh
# Builds and runs the control unit testbenches with Verilator.
# Usage: run.sh [lint|ahb|mbist|all] ; BUILD and RTL may be overridden.
set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/combining_core/work/control}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
WHICH=${1:-all}

mkdir -p "$BUILD"
cat > "$BUILD/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$PDK_ROOT/*"
VLT

build() {
  name=$1
  shift
  verilator --binary --timing -j 4 --timescale-override 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --output-split 0 --output-split-cfuncs 0 -Mdir "$BUILD/$name" --top-module "$name" "$BUILD/kit.vlt" "$@" "$HERE/$name.sv"
}

if [ "$WHICH" = lint ] || [ "$WHICH" = all ]; then
  for module in sync_2ff reset_sync ahb_slave ahb_bridge control_regs mbist; do
    verilator --lint-only -Wall -Wno-MODDUP --top-module $module "$RTL/$module.sv" "$RTL/sync_2ff.sv"
  done
  for module in sram_2p_256x32 sram_1p_256x32; do
    verilator --lint-only -Wall +define+FUNCTIONAL --top-module $module "$BUILD/kit.vlt" "$RTL/$module.sv" \
      "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  done
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/10ps --top-module clock_gate "$BUILD/kit.vlt" \
    "$RTL/clock_gate.sv" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
  echo "lint clean"
fi

if [ "$WHICH" = ahb ] || [ "$WHICH" = all ]; then
  build tb_ahb_path \
    "$RTL/sync_2ff.sv" "$RTL/reset_sync.sv" "$RTL/ahb_slave.sv" "$RTL/ahb_bridge.sv" "$RTL/control_regs.sv"
  "$BUILD/tb_ahb_path/Vtb_ahb_path" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
fi

if [ "$WHICH" = mbist ] || [ "$WHICH" = all ]; then
  build tb_mbist +define+FUNCTIONAL \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv" "$RTL/mbist.sv" "$RTL/sram_2p_256x32.sv" "$RTL/sram_1p_256x32.sv"
  "$BUILD/tb_mbist/Vtb_mbist" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
fi
