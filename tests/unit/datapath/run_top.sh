#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/combining_core/work/datapath}/top
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

# the kit's clock-gate cell and its primitives, taken from the PDK at run time
awk '/^`celldefine/{hold=$0; next} /^module sg13g2_slgcp_1 /{print hold; keep=1} keep{print} keep && /^endmodule/{print "`endcelldefine"; keep=0}' \
  "$CELLS/sg13g2_stdcell.v" > "$BUILD/clock_gate_cell.v"

python3 "$ROOT/tests/unit/datapath/top_check.py" scenario || exit 1
verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --public-flat-rw --top-module combining_core -Mdir "$BUILD/obj" -CFLAGS "-I$ROOT/tests/unit/datapath" \
  "$ROOT/tests/unit/datapath/combining_core_tb.cpp" $RTL/*.sv \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$BUILD/clock_gate_cell.v" "$CELLS/sg13g2_udp.v" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/obj/Vcombining_core" "$ROOT/tests/cases/datapath/combining_core_scenario.txt" "$BUILD/run.log" || exit 1
python3 "$ROOT/tests/unit/datapath/top_check.py" check "$BUILD/run.log"
