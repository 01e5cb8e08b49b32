# SCAN SHIFT
# Poppy shifts a pattern through every chain of a netlist that the layout
# wrote, with the kit's cell and SRAM models, and compares each scan output
# and, in the last shifts, every flop against the chain file.
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan
SHIFT_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SHIFT = python3 tools/scan_shift.py --threads 4 --top $(DESIGN_TOP)

# Each fault is made from the good netlist and chain file by
# tests/scan/corrupt_scan.py. Every one must fail on a miss or a named fault
# of the chain file, not on a build error of the simulation.
SCAN_SHIFT_FAULTS = swap drop move no-chain loop open

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(SHIFT_NETLIST) $(SCAN_CHAINS) tools/scan_shift.py
	$(SCAN_SHIFT) --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_SHIFT_DIR)/shift

scan-shift-selftest: $(SHIFT_NETLIST) $(SCAN_CHAINS) tools/scan_shift.py tests/scan/corrupt_scan.py
	@mkdir -p $(SCAN_SHIFT_DIR)/selftest
	@$(SCAN_SHIFT) --netlist $(SHIFT_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_SHIFT_DIR)/selftest/good \
	  > $(SCAN_SHIFT_DIR)/selftest/good.txt 2>&1 || { cat $(SCAN_SHIFT_DIR)/selftest/good.txt; exit 1; }
	@echo "good: passed"
	@status=0; \
	for fault in $(SCAN_SHIFT_FAULTS) scan-en-low; do \
	  dir=$(SCAN_SHIFT_DIR)/selftest/$$fault; mkdir -p $$dir; \
	  if [ $$fault = scan-en-low ]; then \
	    netlist=$(SHIFT_NETLIST); chains=$(SCAN_CHAINS); hold=test_mode=1,scan_en=0,rst_n=1,hresetn=1; \
	  else \
	    netlist=$$dir/netlist.v; chains=$$dir/chains.txt; hold=test_mode=1,scan_en=1,rst_n=1,hresetn=1; \
	    python3 tests/scan/corrupt_scan.py $$fault --chains $(SCAN_CHAINS) --netlist $(SHIFT_NETLIST) \
	      --chains-out $$chains --netlist-out $$netlist || exit 1; \
	  fi; \
	  if $(SCAN_SHIFT) --netlist $$netlist --chains $$chains --hold $$hold --out $$dir > $$dir.txt 2>&1; then \
	    echo "$$fault: passed, a miss"; status=1; \
	  elif grep -qE '^SCAN SHIFT (MISS|FAIL .)' $$dir.txt; then \
	    echo "$$fault: failed, $$(grep -m1 -E '^SCAN SHIFT (MISS|FAIL .)' $$dir.txt)"; \
	  else \
	    echo "$$fault: failed for another reason, a miss"; tail -5 $$dir.txt; status=1; \
	  fi; \
	done; \
	exit $$status
