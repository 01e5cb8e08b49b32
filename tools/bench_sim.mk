# BENCH SIMULATION
# Poppy compiles and runs the top-level testbench in one call, in four states,
# with the kit's SRAM and cell models under the RTL. The caller adds the RTL,
# the bench files and the plusargs. The bench names its own vector folder, so
# the run starts from the project root.
BENCH_SIM_THREADS ?= 1
BENCH_SIM_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/verilog/$(cell).v) \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_SIM_DEFINES_combining_core =
BENCH_SIM_DEFINES_combining_core_a12 = -DTB_A12
BENCH_SIM = poppy sim --top combining_core_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  $(BENCH_SIM_DEFINES_$(LEVEL)) --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) --seed 1 $(BENCH_SIM_MODELS)
