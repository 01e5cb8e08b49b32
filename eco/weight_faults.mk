# DOPPLER WEIGHT FAULTS
# Each item of the filter's Doppler weight table (w1 and w0 at every L) is
# moved by one ulp either way in a scratch copy of the patched RTL, and the
# bench run that takes every L must fail on each copy. The unchanged copy must
# pass. A copy that passes, or ends without a verdict, is a miss.
WEIGHT_FAULTS_DIR = $(ECO_DIR)/weight_faults
# A simulation keeps about one and a half cores busy, so two run side by side.
WEIGHT_FAULTS_JOBS ?= 2
WEIGHT_FAULTS_RUN ?= rates
WEIGHT_FAULTS_BENCH = $(addprefix $(ECO_SRC)/tb/,ahb_master.sv output_scoreboard.sv combining_core_tb.sv)

.PHONY: weight-faults
weight-faults: $(ECO_SRC)/.applied $(ECO_VECTORS)/.written eco/weight_faults.py
	python3 eco/weight_faults.py --simulate "$(BENCH_SIM)" --rtl $(ECO_RTL_FILES) \
	  --bench $(WEIGHT_FAULTS_BENCH) --run $(WEIGHT_FAULTS_RUN) --jobs $(WEIGHT_FAULTS_JOBS) \
	  --out $(WEIGHT_FAULTS_DIR)
