# REVISION 4: FUNCTIONAL ECO 3 AND HOLD IN THE SHIFT MODE
# ECO 3 is applied after ECO 1 and ECO 2 to a copy of the sources of its own.
# The ECO stage of flow/eco.mk runs on release 1.4's routed layout, in a make
# call of its own with the start files named anew: the thrice-patched RTL is
# synthesized, the registers whose next state changed against the rev3
# synthesis are found, and their cones are copied into the rev3 database,
# placed among its locked cells and routed. A second stage then repairs hold
# in the shift mode on the register paths between clk and hclk, which the
# tester captures on one edge.
REV4 = rev4
ECO3 = eco3

# The ECO call below reads this file too, with ECO set to ECO 3, and must
# find no rule here for the start files that it names by full path.
ifneq ($(ECO),$(ECO3))
REV4_PATCHES = eco/eco1.patch eco/eco2.patch eco/$(ECO3).patch
REV4_SRC = build/$(ECO3)/src
REV4_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(REV4_SRC)/rtl/%,$(RTL_FILES))
REV4_DIR = $(BUILD_DIR)/$(REV4)
REV4_ECO_DIR = $(BUILD_DIR)/$(ECO3)

$(eval $(call patched_copy,$(REV4_SRC),$(REV4_PATCHES)))
$(REV4_RTL_FILES): $(REV4_SRC)/.applied ;

.PHONY: rev4-src rev4-eco
rev4-src: $(REV4_SRC)/.applied

# ECO 3
# Release 1.4's files, named by full path so that the ECO call never remakes
# them. Its scan chains are ECO 1's, as in releases 1.3 and 1.4.
REV4_SPARE_TIES = $(CURDIR)/$(REV4_DIR)/spare_ties.txt
REV4_ECO_FILES = ECO=$(ECO3) ECO_PATCH="$(REV4_PATCHES)" ECO_SPARE_TIES=$(REV4_SPARE_TIES) ECO_LOCK_START=1 ECO_CONES_OPTIONS="$(REV4_CONES_OPTIONS)" \
  ECO_CAPACITANCE_SCALES="slow $(CAPACITANCE_SCALE_slow) fast $(CAPACITANCE_SCALE_fast)" ECO_SETUP_MARGIN=$(REV4_SETUP_MARGIN) \
  ECO_ROUNDS=$(REV4_ECO_ROUNDS) \
  RELEASE_NETLIST=$(CURDIR)/$(REV3_NETLIST) RELEASE_DB=$(CURDIR)/$(REV3_FINAL_DB) \
  RELEASE_DEF=$(CURDIR)/$(REV3_FINAL_DEF) RELEASE_ROUTED_NETLIST=$(CURDIR)/$(REV3_FINAL_NETLIST) \
  RELEASE_SCAN_CHAINS=$(CURDIR)/$(REV3_SCAN_CHAINS)
# The cones of filter.broken and filter.refused_pending are copied, never
# folded. The folds that the comparison's patterns found for them were
# disproved by sign-off's equivalence groups, because their new accept term
# matters only with the load timer at zero. Copying every cone instead cost
# the ID bits of the read register their folds, and bus_rdata[10] came within
# 16 ps of its setup at ten antennas.
REV4_CONES_OPTIONS = --copy filter.broken,filter.refused_pending
# The route stage times its rounds as sign-off times the layout (the kit's
# via resistance, capacitance scaled by corner; eco_extract in
# flow/eco_lib.tcl). With the frozen flow's extraction, the stage read the
# copied cones' paths about 0.3 ns faster than sign-off and stopped
# repairing them at +0.19 and +0.23 ns by sign-off's reading. Its margin is
# release 1.4's worst setup slack at twelve antennas, +0.327 ns, with 73 ps
# for the two extractors' differences, which reached 40 ps on these paths.
REV4_SETUP_MARGIN = 0.40
REV4_ECO_ROUNDS = 6

# The ECO call's outputs are named by full path as well, and each is remade
# by that call alone.
REV4_NETLIST = $(CURDIR)/$(REV4_ECO_DIR)/synth/$(DESIGN_NAME).v
REV4_ECO_ROUTE_DB = $(CURDIR)/$(REV4_ECO_DIR)/flow/3_route.odb
REV4_ECO_CELLS = $(CURDIR)/$(REV4_ECO_DIR)/flow/routed_cells.txt
REV4_SCAN_CHAINS = $(CURDIR)/$(REV4_ECO_DIR)/flow/scan_chains.txt
REV4_RETURNED_SPARES = $(CURDIR)/$(REV4_ECO_DIR)/flow/returned_spares.txt

rev4-eco: $(REV3_FINAL_FILES) $(REV3_NETLIST) $(REV4_SRC)/.applied $(REV4_SPARE_TIES)
	$(MAKE) eco-route $(REV4_ECO_FILES)

# The spares that revision 3 took, with the ties that release 1.3 gave them.
$(REV4_SPARE_TIES): $(REV3_USED_SPARES) $(REV2_FINAL_NETLIST) flow/spare_ties.py
	@mkdir -p $(@D)
	python3 flow/spare_ties.py --netlist $(REV2_FINAL_NETLIST) --used $(REV3_USED_SPARES) --out $@

$(REV4_ECO_ROUTE_DB) $(REV4_ECO_CELLS) $(REV4_NETLIST) $(REV4_SCAN_CHAINS) $(REV4_RETURNED_SPARES): rev4-eco ;

# TRACED FIXES
# Metal-only changes of the ECO's layout (flow/rev3_fixes.tcl), listed per
# level with their reasons. A level without a list goes from the ECO's
# layout straight to the hold stage. The fixes take no spare cell.
REV4_FIXES_combining_core = flow/rev4_fixes.txt
REV4_FIXES_combining_core_a12 = flow/rev4_fixes_a12.txt
REV4_FIXES = $(REV4_FIXES_$(DESIGN_NAME))
REV4_FIXES_DIR = $(REV4_DIR)/flow
REV4_FIXES_DB = $(REV4_FIXES_DIR)/0_fixes.odb
REV4_FIXES_DEF = $(REV4_FIXES_DIR)/0_fixes.def
REV4_FIXES_NETLIST = $(REV4_FIXES_DIR)/0_fixes.v
REV4_FIX_SPARES = $(REV4_FIXES_DIR)/fix_spares.txt
REV4_HOLD_IN = $(if $(REV4_FIXES),$(REV4_FIXES_DB),$(REV4_ECO_ROUTE_DB))

.PHONY: rev4-fixes
rev4-fixes: $(REV4_HOLD_IN)

ifneq ($(REV4_FIXES),)
$(eval $(call stamp,$(REV4_FIXES_DIR)/0_fixes.sum,$(REV4_ECO_ROUTE_DB) $(REV4_FIXES) $(SDC_FILE) flow/load_corners.tcl \
  flow/rev3_fixes.tcl flow/eco_lib.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES \
  EXTRACT_TOOL_OPTIONS THREADS))

$(REV4_FIXES_DB): $(REV4_FIXES_DIR)/0_fixes.sum
	DB_IN=$(REV4_ECO_ROUTE_DB) DB_OUT=$@ DEF_OUT=$(REV4_FIXES_DEF) NETLIST_OUT=$(REV4_FIXES_NETLIST) FIXES=$(REV4_FIXES) \
	  FIX_SPARES=$(REV4_FIX_SPARES) REPORTS_DIR=$(REV4_FIXES_DIR)/reports \
	  $(LAYOUT) flow/rev3_fixes.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep -E '^(Fix|Worst|Traced)' $(@:.odb=.log)
	@if grep -qv '^#' $(REV4_FIX_SPARES); then echo "$(REV4_FIX_SPARES): a fix of revision 4 took a spare"; exit 1; fi

$(REV4_FIXES_DEF) $(REV4_FIXES_NETLIST) $(REV4_FIX_SPARES): $(REV4_FIXES_DB) ;
endif

# HOLD BETWEEN THE CLOCKS
# Under the shift mode's constraints, the nets into the registers that one
# clock captures from the other take delay cells until hold meets the frozen
# flow's margin at the fast corner. The stage fails on negative slack in the
# shift mode, router violations or unrouted nets.
REV4_FLOW_DIR = $(REV4_DIR)/flow
REV4_REPORTS_DIR = $(REV4_FLOW_DIR)/reports
REV4_HOLD_DB = $(REV4_FLOW_DIR)/1_hold.odb
REV4_HOLD_DEF = $(REV4_FLOW_DIR)/1_hold.def
REV4_HOLD_NETLIST = $(REV4_FLOW_DIR)/1_hold.v
REV4_HOLD_CELLS = $(REV4_FLOW_DIR)/hold_cells.txt
REV4_HOLD_NETS = $(REV4_FLOW_DIR)/hold_nets.txt
REV4_HOLD_SDC = constraints/shift.sdc

.PHONY: rev4-hold rev4-gds
rev4-hold: $(REV4_HOLD_DB)

$(eval $(call stamp,$(REV4_FLOW_DIR)/1_hold.sum,$(REV4_HOLD_IN) $(REV4_HOLD_SDC) flow/load_corners.tcl \
  flow/rev4_hold.tcl flow/eco_lib.tcl flow/eco_report.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  DIODE_CELL FILL_CELLS RCX_RULES EXTRACT_TOOL_OPTIONS HOLD_SLACK_MARGIN THREADS))

$(REV4_HOLD_DB): $(REV4_FLOW_DIR)/1_hold.sum
	DB_IN=$(REV4_HOLD_IN) DB_OUT=$@ DEF_OUT=$(REV4_HOLD_DEF) NETLIST_OUT=$(REV4_HOLD_NETLIST) SDC_FILE=$(REV4_HOLD_SDC) \
	  ECO_NEW_CELLS=$(REV4_HOLD_CELLS) ECO_TOUCHED_NETS=$(REV4_HOLD_NETS) REPORTS_DIR=$(REV4_REPORTS_DIR) \
	  $(LAYOUT) flow/rev4_hold.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep -E '^Shift hold' $(@:.odb=.log)
	@cat $(REV4_REPORTS_DIR)/route_summary.txt

$(REV4_HOLD_DEF) $(REV4_HOLD_NETLIST) $(REV4_HOLD_CELLS): $(REV4_HOLD_DB) ;

# FINAL VIEWS AND FIGURES
# Every release 1.4 cell that the ECO removed or moved goes into the sign-off
# fragment for [frozen] except; the cells added are ECO 3's and the delay
# cells. The spare table counts release 1.3's spares, with those of revision
# 3 that ECO 3 did not give back as used.
REV4_FINAL_DB = $(REV4_FLOW_DIR)/final.odb
REV4_FINAL_DEF = $(REV4_FLOW_DIR)/final.def
REV4_FINAL_NETLIST = $(REV4_FLOW_DIR)/final.v
REV4_FINAL_GDS = $(REV4_FLOW_DIR)/final.gds
REV4_NEW_CELLS = $(REV4_FLOW_DIR)/new_cells.txt
REV4_FROZEN = $(REV4_DIR)/frozen_except.toml
REV4_FIGURES = $(REV4_DIR)/figures.txt
REV4_SPARE_TABLE = $(REV4_FLOW_DIR)/spare_cells.csv
REV4_USED_SPARES = $(CURDIR)/$(REV4_FLOW_DIR)/used_spares.txt
REV4_START_DEF = $(CURDIR)/$(REV3_FINAL_DEF)

rev4-gds: $(REV4_FINAL_GDS)

$(eval $(call stamp,$(REV4_FLOW_DIR)/2_final.sum,$(REV4_HOLD_DB) $(REV4_HOLD_CELLS) $(REV4_ECO_CELLS) $(REV4_START_DEF) \
  $(REV3_USED_SPARES) $(REV4_RETURNED_SPARES) $(REV3_SPARE_LIST) flow/merge_gds.py flow/eco_frozen.py flow/check_spares.py,\
  TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY))

$(REV4_FINAL_GDS): $(REV4_FLOW_DIR)/2_final.sum
	cp $(REV4_HOLD_DB) $(REV4_FINAL_DB)
	cp $(REV4_HOLD_DEF) $(REV4_FINAL_DEF)
	cp $(REV4_HOLD_NETLIST) $(REV4_FINAL_NETLIST)
	cat $(REV4_ECO_CELLS) $(REV4_HOLD_CELLS) > $(REV4_NEW_CELLS)
	awk 'NR == FNR { if ($$1 !~ /^#/) returned[$$1] = 1; next } !($$1 in returned)' \
	  $(REV4_RETURNED_SPARES) $(REV3_USED_SPARES) > $(REV4_USED_SPARES)
	python3 flow/eco_frozen.py --start $(REV4_START_DEF) --final $(REV4_FINAL_DEF) --new-cells $(REV4_NEW_CELLS) \
	  --eco $(REV4) --level $(DESIGN_NAME) --except $(REV4_FROZEN) --figures $(REV4_FIGURES)
	python3 flow/check_spares.py table --def $(REV4_FINAL_DEF) --list $(REV3_SPARE_LIST) --used $(REV4_USED_SPARES) \
	  --out $(REV4_SPARE_TABLE)
	DEF_IN=$(REV4_FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(REV4_FLOW_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(REV4_FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(REV4_FLOW_DIR)/final_gds.log
	@cat $(REV4_FIGURES)

$(REV4_FINAL_DB) $(REV4_FINAL_DEF) $(REV4_FINAL_NETLIST) $(REV4_NEW_CELLS) $(REV4_FROZEN) $(REV4_FIGURES) \
  $(REV4_SPARE_TABLE): $(REV4_FINAL_GDS) ;

# BENCH VECTORS OF REVISION 4
REV4_VECTORS_combining_core = $(REV4_SRC)/tests/cases/bench
REV4_VECTORS_combining_core_a12 = $(REV4_SRC)/tests/cases/bench_a12
REV4_VECTORS = $(REV4_VECTORS_$(LEVEL))
$(eval $(call bench_vectors,$(REV4_SRC),$(REV4_VECTORS)))

.PHONY: rev4-vectors prove-survivors-rev4
rev4-vectors: $(REV4_VECTORS)/.written

prove-survivors-rev4: rev4-src
	$(MAKE) prove-survivors FORMAL_DIR=$(REV4_SRC)/tests/formal FORMAL_OUT=build/$(ECO3)/formal

# THE FAULTS OF REVISION 3 ON BOTH REVISIONS
# The bench runs restart and mbist, whose last segments hold the sequences of
# revision 4's three faults, must end BENCH PASS on revision 4's RTL and
# BENCH FAIL on revision 3's, each fault with a mismatch of its own: SUM_I_LO
# (0x300) read during the update after a refused dump, STATUS (0x008)
# showing a memory test started during an update, and COV[0] (0x400) read
# after an initialisation across the end of a test.
REV4_FAULTS_DIR = $(REV4_DIR)/faults
REV4_BENCH = $(addprefix $(REV4_SRC)/tb/,ahb_master.sv output_scoreboard.sv combining_core_tb.sv)
REV4_FAULT_READS = restart:300 mbist:008 mbist:400

.PHONY: rev4-faults-check
rev4-faults-check: $(REV4_SRC)/.applied $(REV3_SRC)/.applied $(REV4_VECTORS)/.written
	@rm -rf $(REV4_FAULTS_DIR)
	@mkdir -p $(REV4_FAULTS_DIR)
	-for run in restart mbist; do \
	  $(BENCH_SIM) $(REV4_RTL_FILES) $(REV4_BENCH) +test=$$run +period_ns=6.45 > $(REV4_FAULTS_DIR)/revision_4_$$run.log 2>&1; \
	  $(BENCH_SIM) $(REV3_RTL_FILES) $(REV4_BENCH) +test=$$run +period_ns=6.45 > $(REV4_FAULTS_DIR)/revision_3_$$run.log 2>&1; \
	done
	@status=0; for run in restart mbist; do for revision in 4 3; do log=$(REV4_FAULTS_DIR)/revision_$${revision}_$$run.log; \
	  echo "revision $$revision $$run: $$(grep -c 'expected' $$log) mismatches, last line $$(tail -n 1 $$log)"; done; \
	  [ "$$(tail -n 1 $(REV4_FAULTS_DIR)/revision_4_$$run.log)" = "BENCH PASS" ] || { echo "$$run: revision 4 did not pass"; status=1; }; \
	  [ "$$(tail -n 1 $(REV4_FAULTS_DIR)/revision_3_$$run.log)" = "BENCH FAIL" ] || { echo "$$run: revision 3 did not fail"; status=1; }; \
	done; \
	for pair in $(REV4_FAULT_READS); do run=$${pair%%:*}; address=$${pair#*:}; \
	  line=$$(grep -m1 "$$run: read of $$address gave" $(REV4_FAULTS_DIR)/revision_3_$$run.log) \
	    || { echo "$$run: revision 3 failed without a mismatch at $$address"; status=1; continue; }; \
	  echo "$$line"; \
	done; exit $$status

# HAND-OFF VIEWS, SCAN AND SIGN-OFF FILES
# As for rev3: the frozen flow's steps run on the rev4 layout with its files
# named anew and marked old. The LEF and pin table stay release 1.1's.
REV4_VIEWS_DIR = $(REV4_FLOW_DIR)/views
REV4_FINAL_FILES = $(REV4_FINAL_DB) $(REV4_FINAL_DEF) $(REV4_FINAL_NETLIST) $(REV4_FINAL_GDS) $(REV4_SCAN_CHAINS)
rev4_files = FINAL_DB=$(CURDIR)/$(REV4_FINAL_DB) FINAL_DEF=$(CURDIR)/$(REV4_FINAL_DEF) \
  FINAL_NETLIST=$(CURDIR)/$(REV4_FINAL_NETLIST) FINAL_GDS=$(CURDIR)/$(REV4_FINAL_GDS) \
  SCAN_CHAINS=$(REV4_SCAN_CHAINS) $(foreach file,$(REV4_FINAL_FILES),-o $(abspath $(file)))
REV4_SIGNOFF_DIR = $(REV4_DIR)/signoff
REV4_SIGNOFF_FILES = $(rev4_files) LAYOUT_OLD="$(foreach file,$(REV4_FINAL_FILES),-o $(abspath $(file)))" \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_$(REV4).toml SIGNOFF_DIR=$(REV4_SIGNOFF_DIR) \
  VIEWS_DIR=$(REV4_VIEWS_DIR) CHECKS_DIR=$(REV4_DIR)/checks SCAN_SHIFT_DIR=$(REV4_DIR)/scan \
  HANDOFF_DIR=$(REV4_DIR)/handoff HANDOFF_SDC_DIR=$(REV4_FLOW_DIR)/handoff_sdc HANDOFF_EXTRA=$(CURDIR)/$(REV4_SPARE_TABLE) \
  SPARES_DEF=$(CURDIR)/$(REV4_FINAL_DEF) SPARES_USED=$(REV4_USED_SPARES) SPARES_DIR=$(REV4_DIR)/spares \
  SPARES_RELEASE_DEF=$(RELEASE_DEF) \
  COMMITTED_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_slow.lib \
  COMMITTED_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_fast.lib \
  COMMITTED_SHIFT_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_shift_slow.lib \
  COMMITTED_SHIFT_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_shift_fast.lib
REV4_OWN_CHECK_FILES = RESET_NETLIST=$(CURDIR)/$(REV4_FINAL_NETLIST) SHIFT_NETLIST=$(CURDIR)/$(REV4_FINAL_NETLIST)

REV4_VIEWS_FRESH = $(REV4_FLOW_DIR)/views.fresh
$(eval $(call stamp,$(REV4_FLOW_DIR)/views.sum,$(REV4_FINAL_DB) $(REV4_FINAL_DEF) $(REV4_FINAL_NETLIST) $(REV4_FINAL_GDS) \
  $(REV4_SCAN_CHAINS),))

$(REV4_VIEWS_FRESH): $(REV4_FLOW_DIR)/views.sum
	rm -rf $(REV4_VIEWS_DIR) $(REV4_DIR)/handoff $(REV4_FLOW_DIR)/handoff_sdc
	@touch $@

.PHONY: rev4-views rev4-views-commit rev4-signoff-try
rev4-views: $(REV4_FINAL_FILES) $(REV4_VIEWS_FRESH)
	$(MAKE) views $(rev4_files) VIEWS_DIR=$(REV4_VIEWS_DIR)

rev4-views-commit: rev4-views
	@for corner in slow fast shift_slow shift_fast; do \
	  cp $(REV4_VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_$$corner.lib; done
	@ls -l $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV4)_*.lib

# The frozen layout, the equivalence with the thrice-patched synthesis and
# RTL, and timing, while the layout is worked on. The run ends with SIGNOFF
# PARTIAL.
REV4_TRY_OUT = $(BUILD_DIR)/signoff/$(REV4)_try

rev4-signoff-try: $(REV4_FINAL_FILES) $(REV4_SRC)/.applied
	@mkdir -p $(dir $(REV4_TRY_OUT))
	signoff run signoff/$(DESIGN_NAME)_$(REV4).toml --only frozen,equiv,rtl,timing -j $(SIGNOFF_JOBS) --out $(REV4_TRY_OUT) \
	  > $(REV4_TRY_OUT).log 2>&1; status=$$?; cat $(REV4_TRY_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(REV4_TRY_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'

# PICTURE
# runs/LEVEL_rev4.png: the rev4 layout with the cells that it added marked.
REV4_PICTURE = runs/$(DESIGN_NAME)_rev4.png

.PHONY: rev4-picture
rev4-picture: $(REV4_PICTURE)

$(REV4_PICTURE): $(REV4_FINAL_DEF) $(REV4_NEW_CELLS) flow/eco_picture.tcl flow/eco_picture.py
	DEF_IN=$(REV4_FINAL_DEF) IMAGE=$(REV4_FLOW_DIR)/cells.png $(PICTURE) flow/eco_picture.tcl > $(REV4_FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(REV4_FLOW_DIR)/picture.log; exit 1; }
	DEF_IN=$(REV4_FINAL_DEF) ECO_CELLS=$(REV4_NEW_CELLS) IMAGE_IN=$(REV4_FLOW_DIR)/cells.png IMAGE_OUT=$@ \
	  klayout -zz -r flow/eco_picture.py

endif
