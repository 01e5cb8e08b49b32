# REVISION 3: METAL-ONLY ECO 2
# ECO 2 is applied after ECO 1 to a copy of the sources of its own. The
# twice-patched RTL is synthesized with the frozen script, its changed
# registers' next-state cones are compared with the rev2 routed netlist, and
# the edit is made in release 1.3's routed database with spare cells, wires
# and vias alone.
REV3 = rev3
ECO2 = eco2
REV3_PATCHES = eco/eco1.patch eco/$(ECO2).patch
REV3_SRC = build/$(ECO2)/src
REV3_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(REV3_SRC)/rtl/%,$(RTL_FILES))
REV3_DIR = $(BUILD_DIR)/$(REV3)
REV3_SYNTH_DIR = $(REV3_DIR)/synth
REV3_NETLIST = $(REV3_SYNTH_DIR)/$(DESIGN_NAME).v
REV3_CONES_DIR = $(REV3_DIR)/cones
REV3_EDITS = $(REV3_CONES_DIR)/edits.tcl

$(eval $(call patched_copy,$(REV3_SRC),$(REV3_PATCHES)))
$(REV3_RTL_FILES): $(REV3_SRC)/.applied ;

.PHONY: rev3-src rev3-synth rev3-cones
rev3-src: $(REV3_SRC)/.applied
rev3-synth: $(REV3_NETLIST)
rev3-cones: $(REV3_EDITS)

# Release 1.3's files, named by full path so that no rule remakes them here.
REV3_START_NETLIST = $(CURDIR)/$(ECO_NETLIST)
REV3_START_ROUTED = $(CURDIR)/$(REV2_FINAL_NETLIST)

$(eval $(call stamp,$(REV3_SYNTH_DIR)/synth.sum,$(REV3_RTL_FILES) tools/synth.tcl $(SDC_FILE),\
  SYNTHESIS_VERSION DESIGN_TOP LIB_FILES TECH_LEF))
$(eval $(call stamp,$(REV3_CONES_DIR)/cones.sum,$(REV3_START_NETLIST) $(REV3_NETLIST) $(REV3_START_ROUTED) flow/eco_cones.py,\
  LEF_FILES LIB_FILES))

# SYNTHESIS OF THE TWICE-PATCHED RTL
$(REV3_NETLIST): $(REV3_SYNTH_DIR)/synth.sum
	RTL_FILES="$(REV3_RTL_FILES)" NETLIST=$@ CELL_COUNTS=$(REV3_SYNTH_DIR)/cell_counts.txt \
	  $(SYNTHESIS) > $(REV3_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(REV3_SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 -E ' cells$$' $(REV3_SYNTH_DIR)/cell_counts.txt

# CONE COMPARISON
# Against ECO 1's synthesized netlist, with the shared gates and the fold
# nets taken from the rev2 routed netlist.
$(REV3_EDITS): $(REV3_CONES_DIR)/cones.sum
	python3 flow/eco_cones.py --release $(REV3_START_NETLIST) --patched $(REV3_NETLIST) --lef "$(LEF_FILES)" \
	  --liberty "$(LIB_FILES)" --layout $(REV3_START_ROUTED) --prefix $(ECO2)_ --cover --out $(REV3_CONES_DIR) \
	  > $(REV3_CONES_DIR)/cones.log 2>&1 || { tail -20 $(REV3_CONES_DIR)/cones.log; exit 1; }
	@head -8 $(REV3_CONES_DIR)/summary.txt

# BENCH VECTORS OF REVISION 3
REV3_VECTORS_combining_core = $(REV3_SRC)/tests/cases/bench
REV3_VECTORS_combining_core_a12 = $(REV3_SRC)/tests/cases/bench_a12
REV3_VECTORS = $(REV3_VECTORS_$(LEVEL))
$(eval $(call bench_vectors,$(REV3_SRC),$(REV3_VECTORS)))

.PHONY: rev3-vectors prove-survivors-rev3
rev3-vectors: $(REV3_VECTORS)/.written

# The proofs of the two mutants that the 12-lane bench leaves, on the
# twice-patched copy.
prove-survivors-rev3: rev3-src
	$(MAKE) prove-survivors FORMAL_DIR=$(REV3_SRC)/tests/formal FORMAL_OUT=build/$(ECO2)/formal

# RELEASE 1.3 REBUILT
# The rev2 stage must still give release 1.3's routed netlist byte for byte,
# which the rev3 step starts from. Its synthesized netlist is release 1.2's.
# The netlists' hashes are those of release runs 54 and 57; the routed DEF's
# is that of CI run 70.
RELEASE_1_3_HASHES = eco/release_1_3.sha256

.PHONY: check-release-1-3
check-release-1-3: $(REV2_FINAL_NETLIST) $(REV2_FINAL_DEF)
	grep -F -e ' $(REV2_FINAL_NETLIST)' -e ' $(REV2_FINAL_DEF)' $(RELEASE_1_3_HASHES) > $(BUILD_DIR)/release_1_3.sha256
	@[ $$(wc -l < $(BUILD_DIR)/release_1_3.sha256) -eq 2 ] || { echo "check-release-1-3: no hashes for $(LEVEL)"; exit 1; }
	sha256sum -c $(BUILD_DIR)/release_1_3.sha256

# METAL-ONLY EDIT
# The spare cells taken are the nearest free ones of each gate's function
# with every pin of the gate within the reach that the spare check measured
# on release 1.3 (runs 54 and 57).
REV3_FLOW_DIR = $(REV3_DIR)/flow
REV3_REPORTS_DIR = $(REV3_FLOW_DIR)/reports
REV3_EDIT_DB = $(REV3_FLOW_DIR)/1_edit.odb
REV3_EDIT_DEF = $(REV3_FLOW_DIR)/1_edit.def
REV3_EDIT_NETLIST = $(REV3_FLOW_DIR)/1_edit.v
REV3_EDIT_SPARES = $(REV3_FLOW_DIR)/edit_spares.txt
REV3_START_DB = $(CURDIR)/$(REV2_FINAL_DB)
REV3_SPARE_REACH_combining_core = 186
REV3_SPARE_REACH_combining_core_a12 = 192
REV3_SPARE_REACH = $(REV3_SPARE_REACH_$(DESIGN_NAME))
# A tap that would add more wire than this, in um, to a release net is
# buffered by a spare beside the net's driver. The first layouts tapped the
# start of an initialisation at its one-fold flop for 900 um of wire, which
# cost every path from it 1.0 ns at sign-off.
REV3_TAP_WIRE = 100

.PHONY: rev3-edit
rev3-edit: $(REV3_EDIT_DB)

$(eval $(call stamp,$(REV3_FLOW_DIR)/1_edit.sum,$(REV3_START_DB) $(REV3_EDITS) $(SDC_FILE) flow/load_corners.tcl flow/rev3_edit.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES EXTRACT_TOOL_OPTIONS REV3_SPARE_REACH REV3_TAP_WIRE THREADS))

$(REV3_EDIT_DB): $(REV3_FLOW_DIR)/1_edit.sum
	DB_IN=$(REV3_START_DB) DB_OUT=$@ DEF_OUT=$(REV3_EDIT_DEF) NETLIST_OUT=$(REV3_EDIT_NETLIST) ECO_EDITS=$(REV3_EDITS) \
	  SPARE_REACH=$(REV3_SPARE_REACH) TAP_WIRE=$(REV3_TAP_WIRE) USED_SPARES=$(REV3_EDIT_SPARES) REPORTS_DIR=$(REV3_REPORTS_DIR) \
	  $(LAYOUT) flow/rev3_edit.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep -E '^(Free spares|Spare |Rewired|Worst|Metal-only)' $(@:.odb=.log)

$(REV3_EDIT_DEF) $(REV3_EDIT_NETLIST) $(REV3_EDIT_SPARES): $(REV3_EDIT_DB) ;

# TRACED FIXES
# Release 1.3's own costs that a metal-only change can take back, listed per
# level with their reasons.
REV3_FIXES_combining_core = flow/rev3_fixes.txt
REV3_FIXES_combining_core_a12 = flow/rev3_fixes_a12.txt
REV3_FIXES = $(REV3_FIXES_$(DESIGN_NAME))
REV3_FIXES_DB = $(REV3_FLOW_DIR)/2_fixes.odb
REV3_FIXES_DEF = $(REV3_FLOW_DIR)/2_fixes.def
REV3_FIXES_NETLIST = $(REV3_FLOW_DIR)/2_fixes.v
REV3_FIX_SPARES = $(REV3_FLOW_DIR)/fix_spares.txt

.PHONY: rev3-fixes
rev3-fixes: $(REV3_FIXES_DB)

$(eval $(call stamp,$(REV3_FLOW_DIR)/2_fixes.sum,$(REV3_EDIT_DB) $(REV3_FIXES) $(SDC_FILE) flow/load_corners.tcl flow/rev3_fixes.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES EXTRACT_TOOL_OPTIONS THREADS))

$(REV3_FIXES_DB): $(REV3_FLOW_DIR)/2_fixes.sum
	DB_IN=$(REV3_EDIT_DB) DB_OUT=$@ DEF_OUT=$(REV3_FIXES_DEF) NETLIST_OUT=$(REV3_FIXES_NETLIST) FIXES=$(REV3_FIXES) \
	  FIX_SPARES=$(REV3_FIX_SPARES) REPORTS_DIR=$(REV3_REPORTS_DIR) \
	  $(LAYOUT) flow/rev3_fixes.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep -E '^(Fix|Worst|Traced)' $(@:.odb=.log)

$(REV3_FIXES_DEF) $(REV3_FIXES_NETLIST) $(REV3_FIX_SPARES): $(REV3_FIXES_DB) ;

# FINAL VIEWS AND FIGURES
# The frozen comparison with release 1.3's DEF must find no cell added,
# removed or moved, which are also the sign-off goals.
REV3_FINAL_DB = $(REV3_FLOW_DIR)/final.odb
REV3_FINAL_DEF = $(REV3_FLOW_DIR)/final.def
REV3_FINAL_NETLIST = $(REV3_FLOW_DIR)/final.v
REV3_FINAL_GDS = $(REV3_FLOW_DIR)/final.gds
REV3_SCAN_CHAINS = $(REV2_SCAN_CHAINS)
REV3_FIGURES = $(REV3_DIR)/figures.txt
REV3_SPARE_TABLE = $(REV3_FLOW_DIR)/spare_cells.csv
REV3_USED_SPARES = $(REV3_FLOW_DIR)/used_spares.txt
REV3_START_DEF = $(CURDIR)/$(REV2_FINAL_DEF)
REV3_SPARE_LIST = $(CURDIR)/$(REV2_SPARE_LIST)

.PHONY: rev3-gds
rev3-gds: $(REV3_FINAL_GDS)

$(eval $(call stamp,$(REV3_FLOW_DIR)/3_final.sum,$(REV3_FIXES_DB) $(REV3_EDIT_SPARES) $(REV3_FIX_SPARES) $(REV3_START_DEF) $(REV3_SPARE_LIST) \
  flow/merge_gds.py flow/eco_frozen.py flow/check_spares.py,TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY))

$(REV3_FINAL_GDS): $(REV3_FLOW_DIR)/3_final.sum
	cp $(REV3_FIXES_DB) $(REV3_FINAL_DB)
	cp $(REV3_FIXES_DEF) $(REV3_FINAL_DEF)
	cp $(REV3_FIXES_NETLIST) $(REV3_FINAL_NETLIST)
	cat $(REV3_EDIT_SPARES) $(REV3_FIX_SPARES) > $(REV3_USED_SPARES)
	: > $(REV3_FLOW_DIR)/no_cells.txt
	python3 flow/eco_frozen.py --start $(REV3_START_DEF) --final $(REV3_FINAL_DEF) --new-cells $(REV3_FLOW_DIR)/no_cells.txt \
	  --eco $(REV3) --level $(DESIGN_NAME) --except $(REV3_DIR)/frozen_changes.toml --figures $(REV3_FIGURES)
	@! grep -q "^  '" $(REV3_DIR)/frozen_changes.toml || { echo "rev3 changed start cells:"; cat $(REV3_DIR)/frozen_changes.toml; exit 1; }
	python3 flow/check_spares.py table --def $(REV3_FINAL_DEF) --list $(REV3_SPARE_LIST) --used $(REV3_USED_SPARES) \
	  --out $(REV3_SPARE_TABLE)
	DEF_IN=$(REV3_FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(REV3_FLOW_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(REV3_FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(REV3_FLOW_DIR)/final_gds.log
	@cat $(REV3_FIGURES)

$(REV3_FINAL_DB) $(REV3_FINAL_DEF) $(REV3_FINAL_NETLIST) $(REV3_FIGURES) $(REV3_SPARE_TABLE) \
  $(REV3_USED_SPARES): $(REV3_FINAL_GDS) ;

# The self-test of the held files takes releases 1.3 and 1.4 too.
check-release-selftest: $(REV2_FINAL_NETLIST) $(REV2_FINAL_DEF) $(REV3_NETLIST) $(REV3_FINAL_NETLIST) $(REV3_FINAL_DEF)

# RELEASE 1.4 REBUILT
# The rev3 stage must still give release 1.4's synthesized and routed
# netlists and routed DEF byte for byte, so that a later change of the
# scripts shows at once if it moves a cell or a wire of the release. The
# hashes are those of CI run 70 (commit aad8bad, whose rev3 inputs are
# release 1.4's); the working build that runs 62 to 64 read gave the same.
RELEASE_1_4_HASHES = eco/release_1_4.sha256

.PHONY: check-release-1-4
check-release-1-4: $(REV3_NETLIST) $(REV3_FINAL_NETLIST) $(REV3_FINAL_DEF)
	grep -F -e ' $(REV3_NETLIST)' -e ' $(REV3_FINAL_NETLIST)' -e ' $(REV3_FINAL_DEF)' $(RELEASE_1_4_HASHES) > $(BUILD_DIR)/release_1_4.sha256
	@[ $$(wc -l < $(BUILD_DIR)/release_1_4.sha256) -eq 3 ] || { echo "check-release-1-4: no hashes for $(LEVEL)"; exit 1; }
	sha256sum -c $(BUILD_DIR)/release_1_4.sha256

# HAND-OFF VIEWS, SCAN AND SIGN-OFF FILES
# As for rev2: the frozen flow's steps run on the rev3 layout with its files
# named anew and marked old. The LEF and pin table stay release 1.1's, and the
# spare checks take the list of used spares.
REV3_VIEWS_DIR = $(REV3_FLOW_DIR)/views
REV3_FINAL_FILES = $(REV3_FINAL_DB) $(REV3_FINAL_DEF) $(REV3_FINAL_NETLIST) $(REV3_FINAL_GDS) $(REV3_SCAN_CHAINS)
rev3_files = FINAL_DB=$(CURDIR)/$(REV3_FINAL_DB) FINAL_DEF=$(CURDIR)/$(REV3_FINAL_DEF) \
  FINAL_NETLIST=$(CURDIR)/$(REV3_FINAL_NETLIST) FINAL_GDS=$(CURDIR)/$(REV3_FINAL_GDS) \
  SCAN_CHAINS=$(CURDIR)/$(REV3_SCAN_CHAINS) $(foreach file,$(REV3_FINAL_FILES),-o $(CURDIR)/$(file))
REV3_SIGNOFF_DIR = $(REV3_DIR)/signoff
REV3_SIGNOFF_FILES = $(rev3_files) LAYOUT_OLD="$(foreach file,$(REV3_FINAL_FILES),-o $(CURDIR)/$(file))" \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_$(REV3).toml SIGNOFF_DIR=$(REV3_SIGNOFF_DIR) \
  VIEWS_DIR=$(REV3_VIEWS_DIR) CHECKS_DIR=$(REV3_DIR)/checks SCAN_SHIFT_DIR=$(REV3_DIR)/scan \
  HANDOFF_DIR=$(REV3_DIR)/handoff HANDOFF_SDC_DIR=$(REV3_FLOW_DIR)/handoff_sdc HANDOFF_EXTRA=$(CURDIR)/$(REV3_SPARE_TABLE) \
  SPARES_DEF=$(CURDIR)/$(REV3_FINAL_DEF) SPARES_USED=$(CURDIR)/$(REV3_USED_SPARES) SPARES_DIR=$(REV3_DIR)/spares \
  SPARES_RELEASE_DEF=$(RELEASE_DEF) \
  COMMITTED_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_slow.lib \
  COMMITTED_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_fast.lib \
  COMMITTED_SHIFT_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_shift_slow.lib \
  COMMITTED_SHIFT_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_shift_fast.lib
REV3_OWN_CHECK_FILES = RESET_NETLIST=$(CURDIR)/$(REV3_FINAL_NETLIST) SHIFT_NETLIST=$(CURDIR)/$(REV3_FINAL_NETLIST)

# The views' own rules see the rev3 files as old, so a new rev3 layout
# empties the views folder first: the stamp holds the layout's hashes.
REV3_VIEWS_FRESH = $(REV3_FLOW_DIR)/views.fresh
$(eval $(call stamp,$(REV3_FLOW_DIR)/views.sum,$(REV3_FINAL_DB) $(REV3_FINAL_DEF) $(REV3_FINAL_NETLIST) $(REV3_FINAL_GDS) \
  $(REV3_SCAN_CHAINS),))

$(REV3_VIEWS_FRESH): $(REV3_FLOW_DIR)/views.sum
	rm -rf $(REV3_VIEWS_DIR) $(REV3_DIR)/handoff $(REV3_FLOW_DIR)/handoff_sdc
	@touch $@

.PHONY: rev3-views rev3-views-commit rev3-signoff-try
rev3-views: $(REV3_FINAL_FILES) $(REV3_VIEWS_FRESH)
	$(MAKE) views $(rev3_files) VIEWS_DIR=$(REV3_VIEWS_DIR)

rev3-views-commit: rev3-views
	@for corner in slow fast shift_slow shift_fast; do \
	  cp $(REV3_VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_$$corner.lib; done
	@ls -l $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV3)_*.lib

# The frozen layout, the equivalence with the twice-patched synthesis and
# RTL, and timing, while the layout is worked on. The run ends with SIGNOFF
# PARTIAL.
REV3_TRY_OUT = $(BUILD_DIR)/signoff/$(REV3)_try

rev3-signoff-try: $(REV3_FINAL_FILES) $(REV3_SRC)/.applied
	@mkdir -p $(dir $(REV3_TRY_OUT))
	signoff run signoff/$(DESIGN_NAME)_$(REV3).toml --only frozen,equiv,rtl,timing -j $(SIGNOFF_JOBS) --out $(REV3_TRY_OUT) \
	  > $(REV3_TRY_OUT).log 2>&1; status=$$?; cat $(REV3_TRY_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(REV3_TRY_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'

# PICTURE
# runs/LEVEL_rev3.png: the rev3 layout with the spare groups (cyan) and the
# used spares (magenta) marked.
REV3_PICTURE = runs/$(DESIGN_NAME)_rev3.png

.PHONY: rev3-picture
rev3-picture: $(REV3_PICTURE)

$(REV3_PICTURE): $(REV3_FINAL_DEF) $(REV3_USED_SPARES) flow/eco_picture.tcl flow/rev2_picture.py
	DEF_IN=$(REV3_FINAL_DEF) IMAGE=$(REV3_FLOW_DIR)/cells.png $(PICTURE) flow/eco_picture.tcl > $(REV3_FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(REV3_FLOW_DIR)/picture.log; exit 1; }
	DEF_IN=$(REV3_FINAL_DEF) USED_SPARES=$(REV3_USED_SPARES) SPARE_LIST=$(REV3_SPARE_LIST) IMAGE_IN=$(REV3_FLOW_DIR)/cells.png \
	  IMAGE_OUT=$@ klayout -zz -r flow/rev2_picture.py

# GAIN OF THE TRACED FIXES
# The layout before the fixes (the edit stage's DEF) is timed by sign-off's
# timing group alone, from a copy of the level's configuration that names that
# DEF, and the traced endpoint's setup slack is compared with release 1.3's
# and with the rev3 sign-off run's (make signoff first, or REV3_GAIN_AFTER
# names another run's folder).
REV3_GAIN_CONFIG = $(REV3_DIR)/before_fixes.toml
REV3_GAIN_OUT = $(BUILD_DIR)/signoff/$(REV3)_before_fixes
REV3_GAIN = $(REV3_DIR)/fix_gain.txt
REV3_TIMING_TABLE = timing/func/slow_1p08V_125C/sta.tsv
REV3_GAIN_AFTER ?= $(REV3_SIGNOFF_DIR)/$(DESIGN_NAME)

.PHONY: rev3-fix-gain
rev3-fix-gain: $(REV3_FINAL_FILES)
	@test -f $(REV3_GAIN_AFTER)/$(REV3_TIMING_TABLE) || { echo "no rev3 sign-off run: make signoff first"; exit 1; }
	@test -f $(REV2_SIGNOFF_DIR)/$(DESIGN_NAME)/$(REV3_TIMING_TABLE) || { echo "no rev2 sign-off run: make signoff-rev2 first"; exit 1; }
	sed 's#^def = "$(REV3_FINAL_DEF)"$$#def = "$(REV3_EDIT_DEF)"#' signoff/$(DESIGN_NAME)_$(REV3).toml > $(REV3_GAIN_CONFIG)
	@grep -q '^def = "$(REV3_EDIT_DEF)"$$' $(REV3_GAIN_CONFIG) || { echo "rev3-fix-gain: the configuration names no final DEF"; exit 1; }
	@mkdir -p $(dir $(REV3_GAIN_OUT))
	signoff run $(REV3_GAIN_CONFIG) --only timing -j 4 --out $(REV3_GAIN_OUT) > $(REV3_GAIN_OUT).log 2>&1; status=$$?; tail -2 $(REV3_GAIN_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(REV3_GAIN_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'
	python3 flow/endpoint_slack.py '$(TRACE_ENDPOINT_PIN_$(DESIGN_NAME))' \
	  release_1_3=$(REV2_SIGNOFF_DIR)/$(DESIGN_NAME)/$(REV3_TIMING_TABLE) before_fixes=$(REV3_GAIN_OUT)/$(REV3_TIMING_TABLE) \
	  rev3=$(REV3_GAIN_AFTER)/$(REV3_TIMING_TABLE) | tee $(REV3_GAIN)

# THE INITIALISATION SEGMENT ON BOTH REVISIONS
# The bench run restart, whose first segment starts initialisations around a
# load, must end BENCH PASS on revision 3's RTL with revision 3's bench and
# vectors, and BENCH FAIL on revision 2's, in which an initialisation leaves
# the broken and pending flags as they were, with a mismatch on MEAS_MASK
# (0x028) among its faults.
REV3_INITS_DIR = $(REV3_DIR)/inits
REV3_BENCH = $(addprefix $(REV3_SRC)/tb/,ahb_master.sv output_scoreboard.sv combining_core_tb.sv)

.PHONY: rev3-inits-check
rev3-inits-check: $(REV3_SRC)/.applied $(ECO_SRC)/.applied $(REV3_VECTORS)/.written
	@mkdir -p $(REV3_INITS_DIR)
	-$(BENCH_SIM) $(REV3_RTL_FILES) $(REV3_BENCH) +test=restart +period_ns=6.45 > $(REV3_INITS_DIR)/revision_3.log 2>&1
	-$(BENCH_SIM) $(ECO_RTL_FILES) $(REV3_BENCH) +test=restart +period_ns=6.45 > $(REV3_INITS_DIR)/revision_2.log 2>&1
	@for revision in 3 2; do echo "revision $$revision: $$(grep -c 'expected' $(REV3_INITS_DIR)/revision_$$revision.log) mismatches," \
	  "$$(grep -c 'read of 028 gave' $(REV3_INITS_DIR)/revision_$$revision.log) on MEAS_MASK," \
	  "last line $$(tail -n 1 $(REV3_INITS_DIR)/revision_$$revision.log)"; done
	@grep -m1 'read of 028 gave' $(REV3_INITS_DIR)/revision_2.log || true
	@[ "$$(tail -n 1 $(REV3_INITS_DIR)/revision_3.log)" = "BENCH PASS" ] || { echo "restart: revision 3 did not pass"; exit 1; }
	@[ "$$(tail -n 1 $(REV3_INITS_DIR)/revision_2.log)" = "BENCH FAIL" ] || { echo "restart: revision 2 did not fail"; exit 1; }
	@grep -q 'read of 028 gave' $(REV3_INITS_DIR)/revision_2.log || { echo "restart: revision 2 failed without a MEAS_MASK mismatch"; exit 1; }
