#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/combining_core/work/datapath}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES=$ROOT/tests/cases/datapath
UNITS=${*:-"delay_align sincos_rom nco rotator combiner correlator"}

mkdir -p "$BUILD"
python3 "$ROOT/tests/unit/datapath/gen_cases.py" || exit 1

status=0
for unit in $UNITS; do
  sources="$RTL/$unit.sv"
  if [ "$unit" = delay_align ]; then
    sources="$sources $ROOT/rtl/sram_2p_256x32.sv $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    sources="$sources $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  fi
  if ! verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$unit" -Mdir "$BUILD/$unit" -CFLAGS "-I$ROOT/tests/unit/datapath" \
      "$ROOT/tests/unit/datapath/${unit}_tb.cpp" $sources > "$BUILD/$unit.build.log" 2>&1; then
    tail -20 "$BUILD/$unit.build.log"
    status=1
    continue
  fi
  "$BUILD/$unit/V$unit" "$CASES/$unit"_*.txt || status=1
done
exit $status
