#!/bin/sh
# Builds the filter units with Verilator and replays the model's cases.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/combining_core/work/filter}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES=$ROOT/tests/cases/filter
FLAGS="--cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL"
mkdir -p "$BUILD"

python3 "$ROOT/tests/unit/filter/gen_cases.py"
python3 "$ROOT/tests/unit/filter/check_schedule.py"

# cordic_phase
verilator $FLAGS --top-module cordic_phase -Mdir "$BUILD/cordic_phase" \
  "$ROOT/tests/unit/filter/cordic_phase_tb.cpp" "$ROOT/rtl/cordic_phase.sv" > "$BUILD/cordic_phase.build.log" 2>&1 \
  || { tail -20 "$BUILD/cordic_phase.build.log"; exit 1; }
"$BUILD/cordic_phase/Vcordic_phase" "$CASES/cordic.txt"

# filter_engine at 12 and 6 antennas
for antennas in 12 6; do
  verilator $FLAGS --public-flat-rw -GANTENNAS=$antennas --top-module filter_engine -Mdir "$BUILD/filter_engine_$antennas" \
    "$ROOT/tests/unit/filter/filter_engine_tb.cpp" \
    "$ROOT/rtl/filter_engine.sv" "$ROOT/rtl/filter_sequencer.sv" "$ROOT/rtl/cordic_phase.sv" "$ROOT/rtl/fma_fp32.sv" \
    "$ROOT/rtl/sram_1p_256x32.sv" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$BUILD/filter_engine_$antennas.build.log" 2>&1 \
    || { tail -20 "$BUILD/filter_engine_$antennas.build.log"; exit 1; }
  for case in "$CASES"/*_"$antennas".txt; do
    "$BUILD/filter_engine_$antennas/Vfilter_engine" "$case"
  done
done
