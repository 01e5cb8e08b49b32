# SPARE CELLS
# The checks read the layout of revision 2 with its spare list and chain
# file, and release 1.1's DEF for the clock leaves that it had. Each names its
# inputs rather than depend on them, and a missing input fails.
SPARES_DEF ?= $(REV2_FINAL_DEF)
SPARES_LIST ?= $(REV2_SPARE_LIST)
SPARES_CHAINS ?= $(REV2_SCAN_CHAINS)
SPARES_RELEASE_DEF ?= $(RELEASE_DEF)
SPARES_DIR ?= $(REV2_DIR)/spares
# A layout that has used spares names them, and the check counts the rest.
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--used $(SPARES_USED))
SPARES_SELFTEST_DIR = $(SPARES_DIR)/selftest
CHECK_SPARES = python3 flow/check_spares.py

.PHONY: check-spares check-spares-selftest
SPARE_CHECKS = check-spares

check-spares:
	$(CHECK_SPARES) check --def $(SPARES_DEF) --list $(SPARES_LIST) --chains $(SPARES_CHAINS) \
	  --release-def $(SPARES_RELEASE_DEF) $(SPARES_USED_OPTION)

# SELF-TEST
# tests/spares/plant_fault.py writes a copy of the DEF, list and chain file
# with one fault, and the check must fail on it with the message that names
# the fault. The good files must pass first.
define spares_expect
	@python3 tests/spares/plant_fault.py $(1) --def $(SPARES_DEF) --list $(SPARES_LIST) --chains $(SPARES_CHAINS) \
	  --out $(SPARES_SELFTEST_DIR)/$(1)
	@if $(CHECK_SPARES) check --def $(SPARES_SELFTEST_DIR)/$(1)/spares.def --list $(SPARES_SELFTEST_DIR)/$(1)/spare_cells.txt \
	  --chains $(SPARES_SELFTEST_DIR)/$(1)/scan_chains.txt --release-def $(SPARES_RELEASE_DEF) $(SPARES_USED_OPTION) \
	  > $(SPARES_SELFTEST_DIR)/$(1).txt 2>&1; then echo "SELF-TEST MISS: $(1) passed"; exit 1; fi; \
	  if grep -q -- '$(2)' $(SPARES_SELFTEST_DIR)/$(1).txt; then \
	    echo "$(1): failed as it must: $$(grep -m1 -- '$(2)' $(SPARES_SELFTEST_DIR)/$(1).txt)"; \
	  else echo "SELF-TEST MISS: $(1) failed without '$(2)'"; tail -5 $(SPARES_SELFTEST_DIR)/$(1).txt; exit 1; fi
	@rm -f $(SPARES_SELFTEST_DIR)/$(1)/spares.def
endef

check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@$(CHECK_SPARES) check --def $(SPARES_DEF) --list $(SPARES_LIST) --chains $(SPARES_CHAINS) \
	  --release-def $(SPARES_RELEASE_DEF) $(SPARES_USED_OPTION) > $(SPARES_SELFTEST_DIR)/good.txt 2>&1 \
	  || { cat $(SPARES_SELFTEST_DIR)/good.txt; exit 1; }
	@echo "good: $$(tail -1 $(SPARES_SELFTEST_DIR)/good.txt)"
	$(call spares_expect,no-groups,^FAIL  reach)
	$(call spares_expect,full-leaf,control block has)
	$(call spares_expect,missing-kind,lacks mux2)
	$(call spares_expect,untied-input,is on no tie net)
	$(call spares_expect,tie-overload,drives 9 inputs)
	$(call spares_expect,tie-far,um from its load)
	$(call spares_expect,reset-low,RESET_B is tied low)
	$(call spares_expect,output-used,is connected to)
	$(call spares_expect,clock-open,CLK is not on a clock net)
	$(call spares_expect,wrong-flop,not the type of the)
	$(call spares_expect,in-chain,is in scan chain)
	$(call spares_expect,unchained-flop,functional scan flops are in no chain)
	$(call spares_expect,unlisted-cell,neither listed nor a clock cell)
	$(call spares_expect,list-line,cannot read the line)
	$(call spares_expect,no-region,has no region control)
	$(call spares_expect,def-line,cannot read the component)
	$(call spares_expect,net-line,cannot read the connections)
	$(call spares_expect,no-def,No such file)

# A used-spare list that names a cell outside the spare list, and one that
# names a free spare whose output drives nothing, must each fail.
.PHONY: check-spares-used-selftest
check-spares-used-selftest:
	@test -n "$(SPARES_USED)" || { echo "check-spares-used-selftest: no list of used spares"; exit 1; }
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@{ cat $(SPARES_USED); echo "spare_999_or2_0 spare_999 or2"; } > $(SPARES_SELFTEST_DIR)/used_unlisted.txt
	@free=$$(awk '$$1 == "cell" && $$2 ~ /_nand2_/ {print $$2; exit}' $(SPARES_LIST)); \
	  { cat $(SPARES_USED); echo "$$free $${free%_nand2_*} nand2"; } > $(SPARES_SELFTEST_DIR)/used_free.txt
	@for case in unlisted:'is not in the spare list' free:'drives nothing'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(CHECK_SPARES) check --def $(SPARES_DEF) --list $(SPARES_LIST) --chains $(SPARES_CHAINS) \
	    --release-def $(SPARES_RELEASE_DEF) --used $(SPARES_SELFTEST_DIR)/used_$$name.txt > $(SPARES_SELFTEST_DIR)/used_$$name.log 2>&1; then \
	    echo "SELF-TEST MISS: used-$$name passed"; exit 1; fi; \
	  grep -m1 -- "$$message" $(SPARES_SELFTEST_DIR)/used_$$name.log > /dev/null \
	    || { echo "SELF-TEST MISS: used-$$name failed without '$$message'"; tail -3 $(SPARES_SELFTEST_DIR)/used_$$name.log; exit 1; }; \
	  echo "used-$$name: failed as it must: $$(grep -m1 -- "$$message" $(SPARES_SELFTEST_DIR)/used_$$name.log)"; \
	done
