# BENCH AT SIX AND EIGHT LANES
# The accepted antenna counts run from 6 to 12, and the levels are built at
# 10 and 12. This target runs the bench of revision 4 on the parameterised
# top at 6 and 8 lanes: a copy of the thrice-patched sources takes
# tests/lanes/lanes.patch (a TB_ANTENNAS branch in the bench, and two lane
# indices of the ahb run's schedule bounded to the lane count), the model
# writes the vectors at each count, and each of the level's bench runs and
# the memory-test run are simulated as in make rev4-faults-check. The
# outcomes must equal tests/lanes/expected.txt, which lists the known misses.
LANES_DIR = build/lanes
LANES_SRC = $(LANES_DIR)/src
LANES_COUNTS = 6 8
LANES_RUNS = workload resets epochs gaps ahb mbist reenable doppler extremes testmode rates restart failbits
LANES_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(LANES_SRC)/rtl/%,$(RTL_FILES))
LANES_BENCH = $(addprefix $(LANES_SRC)/tb/,ahb_master.sv output_scoreboard.sv combining_core_tb.sv)
LANES_FAULT_BENCH = $(addprefix $(LANES_SRC)/tb/,ahb_master.sv output_scoreboard.sv sram_fault_2p.sv \
  sram_fault_1p.sv combining_core_tb.sv)
lanes_plusargs_resets = +seed=1
LANES_JOBS ?= 6

$(LANES_SRC)/.applied: $(REV4_SRC)/.applied tests/lanes/lanes.patch
	rm -rf $(LANES_SRC)
	mkdir -p $(LANES_DIR)
	cp -r $(REV4_SRC) $(LANES_SRC)
	rm -rf $(LANES_SRC)/tests/cases/bench* $(LANES_SRC)/.applied
	patch -p1 --forward --no-backup-if-mismatch -d $(LANES_SRC) < tests/lanes/lanes.patch
	@touch $@

$(LANES_DIR)/vectors_%.written: $(LANES_SRC)/.applied
	rm -rf $(LANES_SRC)/tests/cases/bench_a$*
	cd $(LANES_SRC) && python3 model/gen_vectors.py --antennas $* --out tests/cases/bench_a$* \
	  > $(CURDIR)/$(LANES_DIR)/vectors_$*.log 2>&1 || { tail -20 $(CURDIR)/$(LANES_DIR)/vectors_$*.log; exit 1; }
	@touch $@

# One simulation: $(LANES_DIR)/logs/aN_RUN.log. The level's own bench
# defines (TB_A12) stay out, so that TB_ANTENNAS sets the count at any level.
$(LANES_DIR)/logs/a%.log: BENCH_SIM_DEFINES_$(LEVEL) =
$(LANES_DIR)/logs/a%.log: $(LANES_SRC)/.applied
	@mkdir -p $(@D)
	@count=$$(echo $* | cut -d_ -f1); run=$$(echo $* | cut -d_ -f2-); \
	  if [ $$run = failbits ]; then files="$(LANES_FAULT_BENCH)"; defines=-DTB_FAULTS; else files="$(LANES_BENCH)"; defines=; fi; \
	  case $$run in resets) extra="$(lanes_plusargs_resets)";; *) extra=;; esac; \
	  $(BENCH_SIM) -DTB_ANTENNAS=$$count $$defines $(LANES_RTL_FILES) $$files +test=$$run $$extra +period_ns=6.45 > $@ 2>&1 || true

.PHONY: bench-lanes
bench-lanes: $(LANES_SRC)/.applied
	$(MAKE) -j$(words $(LANES_COUNTS)) $(foreach count,$(LANES_COUNTS),$(LANES_DIR)/vectors_$(count).written)
	rm -rf $(LANES_DIR)/logs
	$(MAKE) -j$(LANES_JOBS) $(foreach count,$(LANES_COUNTS),$(foreach run,$(LANES_RUNS),$(LANES_DIR)/logs/a$(count)_$(run).log))
	@for count in $(LANES_COUNTS); do for run in $(LANES_RUNS); do \
	  log=$(LANES_DIR)/logs/a$${count}_$$run.log; last=$$(tail -n 1 $$log); \
	  case "$$last" in "BENCH PASS") outcome=PASS;; "BENCH FAIL") outcome=FAIL;; *) outcome="UNREAD($$last)";; esac; \
	  echo "$$count $$run $$outcome"; done; done > $(LANES_DIR)/outcomes.txt
	@cat $(LANES_DIR)/outcomes.txt
	@grep -v '^#' tests/lanes/expected.txt | diff - $(LANES_DIR)/outcomes.txt \
	  || { echo "bench-lanes: the outcomes differ from tests/lanes/expected.txt"; exit 1; }
	@echo "bench-lanes: outcomes as listed, $$(grep -c ' FAIL$$' $(LANES_DIR)/outcomes.txt) listed misses"
