# RESET SIMULATION
# poppy simulates in four states, so every register starts at X. The kit's
# cell and SRAM models stand in for the macros and the clock gate under the
# RTL, and for every cell of the placed netlist, whose timing is left out.
CHECKS_DIR ?= $(BUILD_DIR)/checks
RESET_DIR = $(CHECKS_DIR)/reset
RESET_NETLIST ?= $(PLACED_NETLIST)
RESET_THREADS ?= 4
RESET_SIM = poppy sim --top reset_tb -nospecify --timescale 1ns/1ps --threads $(RESET_THREADS) \
  -DRESET_TOP=$(DESIGN_TOP) -DRESET_ANTENNAS=$(ANTENNAS)
RESET_BENCH = tests/reset/reset_tb.sv
RESET_PROBE = tests/reset/reset_probe.sv
RESET_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/verilog/$(cell).v) \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: check-reset reset-selftest

# A run passes only with exit 0 and the summary line of each part that it
# names (OUTPUTS from the testbench, STATE from the probe of the RTL).
define reset_run
	@mkdir -p $(RESET_DIR)
	-@$(RESET_SIM) $(2) > $(RESET_DIR)/$(1).log 2>&1; echo $$? > $(RESET_DIR)/$(1).status
	@echo "$(1): exit $$(cat $(RESET_DIR)/$(1).status)"; \
	  if grep -qE '^(RESET|ERROR)' $(RESET_DIR)/$(1).log; then grep -E '^(RESET|ERROR)' $(RESET_DIR)/$(1).log | head -20; \
	  else tail -5 $(RESET_DIR)/$(1).log; fi
endef

reset_passed = [ "$$(cat $(RESET_DIR)/$(1).status)" = 0 ] $(foreach part,$(2),&& grep -q '^RESET $(part) PASS' $(RESET_DIR)/$(1).log)

check-reset:
	$(call reset_run,rtl,$(RESET_MODELS) $(RTL_FILES) $(RESET_BENCH) $(RESET_PROBE))
	$(call reset_run,placed,$(RESET_MODELS) $(RESET_NETLIST) $(RESET_BENCH))
	@$(call reset_passed,rtl,OUTPUTS STATE) && $(call reset_passed,placed,OUTPUTS)

# SELF-TEST
# A stand-in block drives hresp from a flop without reset, and a copy of the
# RTL leaves the bridge's state out of its reset. Both must fail.
define reset_failed
	@if $(call reset_passed,$(1),$(2)); then echo "SELF-TEST MISS: $(1) passed"; exit 1; fi; \
	  grep -q '$(3)' $(RESET_DIR)/$(1).log || { echo "SELF-TEST MISS: $(1) failed without '$(3)'"; exit 1; }; \
	  echo "self-test: $(1) failed as it must: $$(grep -m1 '$(3)' $(RESET_DIR)/$(1).log)"
endef

reset-selftest:
	$(call reset_run,unreset_hresp,tests/cases/reset/unreset_hresp.sv $(RESET_BENCH))
	$(call reset_failed,unreset_hresp,OUTPUTS,RESET X  hresp after reset)
	@rm -rf $(RESET_DIR)/bridge_fault && mkdir -p $(RESET_DIR)/bridge_fault
	cp $(RTL_FILES) $(RESET_DIR)/bridge_fault/
	sed -i '0,/state <= WAIT_LOW;/{//d}' $(RESET_DIR)/bridge_fault/ahb_bridge.sv
	@! cmp -s $(RTL_DIR)/ahb_bridge.sv $(RESET_DIR)/bridge_fault/ahb_bridge.sv || { echo "bridge fault not planted"; exit 1; }
	$(call reset_run,bridge_fault,$(RESET_MODELS) $(addprefix $(RESET_DIR)/bridge_fault/,$(notdir $(RTL_FILES))) \
	  $(RESET_BENCH) $(RESET_PROBE))
	$(call reset_failed,bridge_fault,OUTPUTS STATE,RESET STATE FAIL)
