# LEVEL
# combining_core is the block at ten antennas (release 1.0), combining_core_a12
# the derivative at twelve. Each level reads its own settings and builds in
# its own folder.
LEVEL ?= combining_core
LEVEL_SETTINGS_combining_core = flow/config.mk
LEVEL_SETTINGS_combining_core_a12 = flow/config_a12.mk
ifeq ($(LEVEL_SETTINGS_$(LEVEL)),)
$(error LEVEL $(LEVEL) is none of combining_core combining_core_a12)
endif

include tools/tools.mk
include $(LEVEL_SETTINGS_$(LEVEL))

THREADS ?= 8
export THREADS
comma = ,

SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
REPORTS_DIR = $(FLOW_DIR)/reports
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
PLACED_DB = $(FLOW_DIR)/6_detail.odb
PLACED_DEF = $(FLOW_DIR)/6_detail.def
PLACED_NETLIST = $(FLOW_DIR)/6_detail.v
SCAN_CHAINS = $(FLOW_DIR)/scan_chains.txt
ROUTED_NETLIST = $(FLOW_DIR)/9_route.v
FINAL_DB = $(FLOW_DIR)/final.odb
FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_NETLIST = $(FLOW_DIR)/final.v
FINAL_GDS = $(FLOW_DIR)/final.gds

.PHONY: all synth floorplan pins scan grid global detail cts groute route gds picture check-floorplan check-layout \
  check-route check-route-selftest floorplan-selftest scan-stitch-selftest prove-survivors signoff ci ci-leg \
  clean-flow FORCE
all: detail

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
pins: $(FLOW_DIR)/2_pins.odb
scan: $(FLOW_DIR)/3_scan.odb
grid: $(FLOW_DIR)/4_grid.odb
global: $(FLOW_DIR)/5_global.odb
detail: $(FLOW_DIR)/6_detail.odb
cts: $(FLOW_DIR)/7_cts.odb
groute: $(FLOW_DIR)/8_groute.odb
route: $(FLOW_DIR)/9_route.odb
gds: $(FINAL_GDS)

# STAGE INPUTS
# A stage is redone when the content of its inputs or the values of its
# settings change, not their dates: each stamp holds their hashes and is
# rewritten only when they differ.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_SCRIPTS = flow/load.tcl $(SDC_FILE)
LAYOUT_SETTINGS = LAYOUT_VERSION TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SETRC_FILE DONT_USE_CELLS

$(eval $(call stamp,$(SYNTH_DIR)/synth.sum,$(RTL_FILES) tools/synth.tcl $(SDC_FILE),\
  SYNTHESIS_VERSION DESIGN_TOP LIB_FILES TECH_LEF))
$(eval $(call stamp,$(FLOW_DIR)/1_floorplan.sum,$(NETLIST) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan_cells.tcl,\
  $(LAYOUT_SETTINGS) SITE CORE_UTILIZATION CORE_WIDTH_OVER_HEIGHT DIE_WIDTH_OVER_HEIGHT CORE_AREA DIE_AREA \
  CORE_MARGIN_ROWS CORE_MARGIN_WEST_SITES MACRO_HALO MACRO_PIN_HALO \
  DELAY_CHANNEL DELAY_SRAM COVARIANCE_SRAM))
$(eval $(call stamp,$(FLOW_DIR)/2_pins.sum,$(FLOW_DIR)/1_floorplan.odb $(LAYOUT_SCRIPTS) flow/pins.py flow/pins.tcl,\
  $(LAYOUT_SETTINGS) PIN_LAYER_WEST PIN_LAYER_EAST PIN_LAYER_NORTH PIN_PITCH_WEST PIN_PITCH_EAST PIN_PITCH_NORTH MACRO_PIN_HALO DELAY_SRAM DELAY_CHANNEL))
$(eval $(call stamp,$(FLOW_DIR)/3_scan.sum,$(FLOW_DIR)/2_pins.odb $(LAYOUT_SCRIPTS) flow/scan_swap.tcl flow/scan_cells.tcl,\
  $(LAYOUT_SETTINGS)))
$(eval $(call stamp,$(FLOW_DIR)/4_grid.sum,$(FLOW_DIR)/3_scan.odb $(LAYOUT_SCRIPTS) flow/grid.tcl,\
  $(LAYOUT_SETTINGS) SRAM_CELLS GRID_STRAP_WIDTH GRID_STRAP_PITCH GRID_METAL5_WIDTH GRID_METAL5_PITCH_ROWS \
  GRID_SRAM_STRAP_WIDTH GRID_SRAM_STRAP_PITCH))
$(eval $(call stamp,$(FLOW_DIR)/5_global.sum,$(FLOW_DIR)/4_grid.odb $(LAYOUT_SCRIPTS) flow/place_global.tcl \
  flow/scan_stitch.tcl flow/scan_cells.tcl,\
  $(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY))
$(eval $(call stamp,$(FLOW_DIR)/6_detail.sum,$(FLOW_DIR)/5_global.odb $(LAYOUT_SCRIPTS) flow/place_detail.tcl \
  flow/report_timing.tcl,$(LAYOUT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stamp,$(FLOW_DIR)/7_cts.sum,$(FLOW_DIR)/6_detail.odb $(SDC_FILE) flow/load_corners.tcl flow/cts.tcl \
  flow/clock_root.tcl flow/sram_taps.tcl flow/scan_enable_repair.tcl flow/report_stage.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_CLUSTER_SIZE CTS_ROOT_CELL CTS_TOOL_OPTIONS SRAM_TAP_LEVELS HOLD_SLACK_MARGIN \
  SCAN_ENABLE_REPAIR))
$(eval $(call stamp,$(FLOW_DIR)/8_groute.sum,$(FLOW_DIR)/7_cts.odb $(SDC_FILE) flow/load_corners.tcl flow/groute.tcl \
  flow/scan_enable_repair.tcl flow/report_stage.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN SCAN_ENABLE_REPAIR))
$(eval $(call stamp,$(FLOW_DIR)/9_route.sum,$(FLOW_DIR)/8_groute.odb $(FLOW_DIR)/8_groute.guide $(SDC_FILE) \
  flow/load_corners.tcl flow/route.tcl flow/scan_enable_repair.tcl flow/report_stage.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL FILL_CELLS RCX_RULES \
  EXTRACT_TOOL_OPTIONS HOLD_SLACK_MARGIN THREADS SCAN_ENABLE_REPAIR))
$(eval $(call stamp,$(FLOW_DIR)/10_final.sum,$(FLOW_DIR)/9_route.odb $(FLOW_DIR)/9_route.def $(ROUTED_NETLIST) flow/merge_gds.py,\
  TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY))

# SYNTHESIS
$(NETLIST): $(SYNTH_DIR)/synth.sum
	RTL_FILES="$(RTL_FILES)" NETLIST=$@ CELL_COUNTS=$(SYNTH_DIR)/cell_counts.txt \
	  $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 -E ' cells$$' $(SYNTH_DIR)/cell_counts.txt

# LAYOUT
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	NETLIST=$(NETLIST) DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	  $(LAYOUT) flow/floorplan.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/2_pins.sum
	python3 flow/pins.py $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/pin_places.tcl
	DB_IN=$(FLOW_DIR)/1_floorplan.odb PIN_PLACES=$(FLOW_DIR)/pin_places.tcl DB_OUT=$@ \
	  $(LAYOUT) flow/pins.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sum
	DB_IN=$(FLOW_DIR)/2_pins.odb DB_OUT=$@ \
	  $(LAYOUT) flow/scan_swap.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/4_grid.sum
	DB_IN=$(FLOW_DIR)/3_scan.odb DB_OUT=$@ \
	  $(LAYOUT) flow/grid.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(FLOW_DIR)/5_global.odb: $(FLOW_DIR)/5_global.sum
	DB_IN=$(FLOW_DIR)/4_grid.odb DB_OUT=$@ REPORTS_DIR=$(REPORTS_DIR) SCAN_CHAINS_OUT=$(SCAN_CHAINS) \
	  $(LAYOUT) flow/place_global.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@sed -n '/^Scan chains:/,/^  chain 15 /p' $(@:.odb=.log)

$(SCAN_CHAINS): $(FLOW_DIR)/5_global.odb ;

$(FLOW_DIR)/6_detail.odb: $(FLOW_DIR)/6_detail.sum
	DB_IN=$(FLOW_DIR)/5_global.odb DB_OUT=$@ DEF_OUT=$(PLACED_DEF) NETLIST_OUT=$(PLACED_NETLIST) \
	  REPORTS_DIR=$(REPORTS_DIR) $(LAYOUT) flow/place_detail.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(REPORTS_DIR)/placed_summary.txt

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/6_detail.odb ;

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.sum
	DB_IN=$(FLOW_DIR)/6_detail.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) REPORTS_DIR=$(REPORTS_DIR) \
	  $(LAYOUT) flow/cts.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(REPORTS_DIR)/cts_summary.txt

$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/8_groute.sum
	DB_IN=$(FLOW_DIR)/7_cts.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) GUIDE_OUT=$(@:.odb=.guide) REPORTS_DIR=$(REPORTS_DIR) \
	  $(LAYOUT) flow/groute.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(REPORTS_DIR)/groute_summary.txt

$(FLOW_DIR)/8_groute.guide: $(FLOW_DIR)/8_groute.odb ;

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.sum
	DB_IN=$(FLOW_DIR)/8_groute.odb GUIDE_IN=$(FLOW_DIR)/8_groute.guide DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	  NETLIST_OUT=$(ROUTED_NETLIST) REPORTS_DIR=$(REPORTS_DIR) $(LAYOUT) flow/route.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(REPORTS_DIR)/route_summary.txt

$(FLOW_DIR)/9_route.def $(ROUTED_NETLIST): $(FLOW_DIR)/9_route.odb ;

# FINAL VIEWS
# The routed stage's views are the block's final ones. The GDS is merged from
# the DEF with the kit's cell and SRAM layouts.
$(FINAL_GDS): $(FLOW_DIR)/10_final.sum
	cp $(FLOW_DIR)/9_route.odb $(FINAL_DB)
	cp $(FLOW_DIR)/9_route.def $(FINAL_DEF)
	cp $(ROUTED_NETLIST) $(FINAL_NETLIST)
	DEF_IN=$(FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(FLOW_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/final_gds.log

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_GDS) ;

# VIEWS AND CHECKS
picture: runs/$(PICTURE_PREFIX)placed.png runs/$(PICTURE_PREFIX)routed.png
runs/$(PICTURE_PREFIX)placed.png: $(PLACED_DEF) flow/picture.tcl
	DEF_IN=$(PLACED_DEF) IMAGE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

runs/$(PICTURE_PREFIX)routed.png: $(FINAL_DEF) flow/picture.tcl
	DEF_IN=$(FINAL_DEF) IMAGE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1

FLOORPLAN_DEF = $(FLOW_DIR)/1_floorplan.def

check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py $(PLACED_DEF) $(FLOORPLAN_DEF)

# The output buffer of scan_out[3] is cut from its chain in a copy of the
# placed DEF, and the check must fail on that chain. In another copy the die
# is FLOORPLAN_SELFTEST_DIE_WIDTH wide around the same core, a ratio of 1.492,
# and the check must fail on the outline.
floorplan-selftest: $(PLACED_DEF)
	@mkdir -p $(FLOW_DIR)/floorplan_selftest
	sed 's/^\(    - scan_out\[3\] ( PIN scan_out\[3\] )\) ( \S* X )/\1/' $(PLACED_DEF) \
	  > $(FLOW_DIR)/floorplan_selftest/cut.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/floorplan_selftest/cut.def || { echo "fault not planted"; exit 1; }
	@if python3 flow/check_floorplan.py $(FLOW_DIR)/floorplan_selftest/cut.def $(FLOORPLAN_DEF) \
	  > $(FLOW_DIR)/floorplan_selftest/cut.txt; then echo "SELF-TEST MISS: the cut chain passed"; exit 1; fi
	@grep '^FAIL  chain 3:' $(FLOW_DIR)/floorplan_selftest/cut.txt \
	  || { echo "SELF-TEST MISS: failed without chain 3"; exit 1; }
	sed 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( $(FLOORPLAN_SELFTEST_DIE_WIDTH) \1 ) ;/' $(PLACED_DEF) \
	  > $(FLOW_DIR)/floorplan_selftest/outline.def
	@! cmp -s $(PLACED_DEF) $(FLOW_DIR)/floorplan_selftest/outline.def || { echo "fault not planted"; exit 1; }
	@if python3 flow/check_floorplan.py $(FLOW_DIR)/floorplan_selftest/outline.def $(FLOORPLAN_DEF) \
	  > $(FLOW_DIR)/floorplan_selftest/outline.txt; then echo "SELF-TEST MISS: the 1.492 outline passed"; exit 1; fi
	@grep '^FAIL  die ' $(FLOW_DIR)/floorplan_selftest/outline.txt \
	  || { echo "SELF-TEST MISS: failed without the die"; exit 1; }

check-layout: $(PLACED_DB)
	@rm -f $(REPORTS_DIR)/layout_checks.txt
	DB_IN=$(PLACED_DB) REPORTS_DIR=$(REPORTS_DIR) $(LAYOUT) flow/check_layout.tcl > $(FLOW_DIR)/check_layout.log 2>&1; \
	  status=$$?; grep '^FAIL' $(FLOW_DIR)/check_layout.log | head -20; \
	  cat $(REPORTS_DIR)/layout_checks.txt 2>/dev/null || tail -20 $(FLOW_DIR)/check_layout.log; exit $$status

check-route: $(FLOW_DIR)/9_route.odb
	python3 flow/check_route.py $(REPORTS_DIR)/route_summary.txt signoff/pending $(DESIGN_NAME)

check-route-selftest:
	! python3 flow/check_route.py tests/cases/route/negative_slack.txt tests/cases/route/pending_empty $(DESIGN_NAME)
	! python3 flow/check_route.py tests/cases/route/truncated.txt signoff/pending $(DESIGN_NAME)

# EQUIVALENT MUTANTS
# Proofs that the two mutants left by the bench at 12 lanes change no output.
# Each file's selftest task runs a mutant that does change an output and must
# fail. The proofs run from tests/formal because the files they read are named
# from there.
FORMAL_DIR ?= tests/formal
FORMAL_OUT ?= build/formal

prove-survivors:
	@mkdir -p $(FORMAL_OUT)
	cd $(FORMAL_DIR) && sby -f -j 3 --prefix $(CURDIR)/$(FORMAL_OUT)/start_sync start_sync.sby
	cd $(FORMAL_DIR) && sby -f -j 3 --prefix $(CURDIR)/$(FORMAL_OUT)/fma_operand fma_operand.sby
	cd $(FORMAL_DIR) && sby -f -j 3 --prefix $(CURDIR)/$(FORMAL_OUT)/filter_result filter_result.sby

# The same proofs on the patched copy, whose files read the patched RTL two
# folders up as in the project. There the filter result proof checks one step
# of the engine with every flop cut, so it needs no list of registers. The
# 12-lane bench of revision 2 leaves the same two survivors.
prove-survivors-eco: eco-src
	$(MAKE) prove-survivors FORMAL_DIR=$(ECO_SRC)/tests/formal FORMAL_OUT=build/$(ECO)/formal

# SCAN STITCH FAULTS
# Each fault is planted in the session ahead of the stitch, which must stop
# on it with its own message. The database on disk is not changed.
SCAN_STITCH_FAULTS = falling-edge other-clock second-stage scan-out-driven scan-enable no-chain-file
SCAN_SELFTEST_DIR = $(FLOW_DIR)/scan_selftest

scan-stitch-selftest: $(FLOW_DIR)/4_grid.odb flow/scan_stitch.tcl tests/scan/stitch_fault.tcl
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@DB_IN=$(FLOW_DIR)/4_grid.odb SCAN_FAULT=none SCAN_CHAINS_OUT=$(SCAN_SELFTEST_DIR)/none.txt \
	  $(LAYOUT) tests/scan/stitch_fault.tcl > $(SCAN_SELFTEST_DIR)/none.log 2>&1 \
	  || { tail -3 $(SCAN_SELFTEST_DIR)/none.log; exit 1; }
	@echo "none: passed"
	@status=0; \
	for fault in $(SCAN_STITCH_FAULTS); do \
	  log=$(SCAN_SELFTEST_DIR)/$$fault.log; \
	  if DB_IN=$(FLOW_DIR)/4_grid.odb SCAN_FAULT=$$fault SCAN_CHAINS_OUT=$(SCAN_SELFTEST_DIR)/$$fault.txt \
	    $(LAYOUT) tests/scan/stitch_fault.tcl > $$log 2>&1; then \
	    echo "$$fault: passed, a miss"; status=1; \
	  elif grep -q 'Scan stitch: ' $$log; then \
	    echo "$$fault: failed, $$(grep -m1 -o 'Scan stitch: .*' $$log)"; \
	  else \
	    echo "$$fault: failed for another reason, a miss"; tail -3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

include tools/equiv.mk
include tools/scan_shift.mk
include flow/checks.mk
include flow/handoff.mk
include tools/reset_sim.mk
include eco/eco.mk
include flow/eco.mk
include flow/rev2.mk
include flow/rev3.mk
include flow/rev4.mk
include tests/tracking/tracking.mk
include flow/spares.mk
include tools/eco_equiv.mk
include tools/bench_sim.mk
include tests/lanes/lanes.mk
include eco/weight_faults.mk

# PARTIAL SIGN-OFF RUNS
# A sign-off run that leaves checks out ends with SIGNOFF PARTIAL and exit 0,
# and nothing else passes here.
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_DIR = $(BUILD_DIR)/signoff

define signoff_partial
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(or $(3),$(SIGNOFF_CONFIG)) $(1) --out $(SIGNOFF_DIR)/$(2) > $(SIGNOFF_DIR)/$(2).log 2>&1; \
	  status=$$?; cat $(SIGNOFF_DIR)/$(2).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(SIGNOFF_DIR)/$(2).log | tail -1 | grep -q '^SIGNOFF PARTIAL'
endef

# SIGN-OFF
# The hand-off views, the whole sign-off run of the routed block, then the
# project's own checks of what the command does not measure, and last the
# hand-off folder with its self-contained SDC, their check and the manifest.
# The views come first, so that the run's rebuilt check compares the
# committed ones with them. Each step runs to the end, and the target fails if
# any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
OWN_CHECKS = scan-shift check-reset check-utilization check-clocks check-pins check-views
OWN_CHECK_FILES = RESET_NETLIST=$(FINAL_NETLIST) UTILIZATION_DEF=$(FINAL_DEF) PINS_DEF=$(FINAL_DEF) \
  CLOCKS_DB=$(FINAL_DB) SHIFT_NETLIST=$(FINAL_NETLIST)
SIGNOFF_STEPS = views $(DESIGN_NAME) own_checks handoff
# Files that the steps must take as they are, never remade (make's -o is not
# handed down to the steps' own make calls, so each call gets it).
LAYOUT_OLD ?=

.PHONY: signoff signoff-start signoff-layout
signoff-layout:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_DIR)/$(step).status)
	-$(MAKE) views $(LAYOUT_OLD); echo $$? > $(SIGNOFF_DIR)/views.status
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(DESIGN_NAME) \
	  > $(SIGNOFF_DIR)/$(DESIGN_NAME).log 2>&1; echo $$? > $(SIGNOFF_DIR)/$(DESIGN_NAME).status
	@grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error|note)|^SIGNOFF' $(SIGNOFF_DIR)/$(DESIGN_NAME).log
	-$(MAKE) -k $(OWN_CHECKS) $(OWN_CHECK_FILES) $(LAYOUT_OLD); echo $$? > $(SIGNOFF_DIR)/own_checks.status
	-$(MAKE) handoff $(LAYOUT_OLD); echo $$? > $(SIGNOFF_DIR)/handoff.status
	@echo "views exit $$(cat $(SIGNOFF_DIR)/views.status), signoff exit $$(cat $(SIGNOFF_DIR)/$(DESIGN_NAME).status)," \
	  "own checks exit $$(cat $(SIGNOFF_DIR)/own_checks.status), hand-off exit $$(cat $(SIGNOFF_DIR)/handoff.status)"
	@for step in $(SIGNOFF_STEPS); do [ "$$(cat $(SIGNOFF_DIR)/$$step.status)" = 0 ] || exit 1; done

# Release 1.1: the frozen level's routed layout.
signoff-start: $(FINAL_GDS)
	$(MAKE) signoff-layout

# Release 1.2, revision 2 as ECO 1 fitted it: the start database is built,
# the ECO is applied, and every step above runs on the ECO's layout with its
# own configuration, views, checks and hand-off folder, all under the ECO
# folder.
ECO_SIGNOFF_DIR = $(ECO_DIR)/signoff
ECO_SIGNOFF_FILES = $(eco_files) LAYOUT_OLD="$(foreach file,$(ECO_FINAL_FILES),-o $(CURDIR)/$(file))" SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_$(ECO).toml SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_DIR)/checks SCAN_SHIFT_DIR=$(ECO_DIR)/scan \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SDC_DIR=$(ECO_FLOW_DIR)/handoff_sdc \
  COMMITTED_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_slow.lib \
  COMMITTED_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_fast.lib \
  COMMITTED_SHIFT_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_shift_slow.lib \
  COMMITTED_SHIFT_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_shift_fast.lib

.PHONY: signoff-eco1
signoff-eco1: $(FINAL_GDS) $(ECO_FINAL_FILES) $(ECO_VECTORS)/.written
	$(MAKE) signoff-layout $(ECO_SIGNOFF_FILES)

# Revision 2 for the mask set (release 1.3): ECO 1 applied to the start
# database, its cells placed again with the spare cells, and every step above
# on the rev2 layout, with the spare checks among the own checks and the spare
# table in the hand-off folder.
.PHONY: signoff-rev2
signoff-rev2: $(FINAL_GDS) $(ECO_FINAL_FILES) $(REV2_FINAL_FILES) $(REV2_VIEWS_FRESH) $(ECO_VECTORS)/.written
	$(MAKE) signoff-layout $(REV2_SIGNOFF_FILES) OWN_CHECKS="$(OWN_CHECKS) $(SPARE_CHECKS)"

# Revisions 3 and 4 (releases 1.4 and 1.5): every step above on the
# revision's layout, with the spare checks counting the used spares. Then the
# self-tests of the view and hand-off SDC checks on the views just written,
# and the tracking test (ten antennas) or the proofs of the mutants that the
# 12-lane bench leaves, after the sign-off, so that the two never share the
# machine's memory. A revision's stage names the layouts before it by full
# path, so their files are prerequisites here.
VIEW_SELFTESTS = check-views-selftest check-handoff-sdc-selftest
define revision_signoff
	@mkdir -p $($(1)_SIGNOFF_DIR)
	@rm -f $($(1)_SIGNOFF_DIR)/layout.status $($(1)_SIGNOFF_DIR)/view_selftests.status $($(1)_SIGNOFF_DIR)/extra_checks.status
	-$(MAKE) signoff-layout $($(1)_SIGNOFF_FILES) OWN_CHECKS="$(OWN_CHECKS) $(SPARE_CHECKS)"; \
	  echo $$? > $($(1)_SIGNOFF_DIR)/layout.status
	-$(MAKE) -k $(VIEW_SELFTESTS) $($(1)_SIGNOFF_FILES) $($(1)_OWN_CHECK_FILES) > $($(1)_SIGNOFF_DIR)/view_selftests.log 2>&1; \
	  echo $$? > $($(1)_SIGNOFF_DIR)/view_selftests.status
	@tail -3 $($(1)_SIGNOFF_DIR)/view_selftests.log
	-start=$$(date +%s); $(MAKE) -k $(2) > $($(1)_SIGNOFF_DIR)/extra_checks.log 2>&1; \
	  echo $$? > $($(1)_SIGNOFF_DIR)/extra_checks.status; \
	  echo "$(2) took $$(( $$(date +%s) - start )) s" >> $($(1)_SIGNOFF_DIR)/extra_checks.log
	@tail -3 $($(1)_SIGNOFF_DIR)/extra_checks.log
	@echo "$($(1)) sign-off steps exit $$(cat $($(1)_SIGNOFF_DIR)/layout.status)," \
	  "$(VIEW_SELFTESTS) exit $$(cat $($(1)_SIGNOFF_DIR)/view_selftests.status)," \
	  "$(2) exit $$(cat $($(1)_SIGNOFF_DIR)/extra_checks.status)"
	@for step in layout view_selftests extra_checks; do [ "$$(cat $($(1)_SIGNOFF_DIR)/$$step.status)" = 0 ] || exit 1; done
endef

# Revision 4, the level that make signoff signs off: ECO 3 and the shift
# mode's delay cells on release 1.4's layout.
EXTRA_CHECKS_combining_core = tracking tracking-selftest
EXTRA_CHECKS_combining_core_a12 = prove-survivors-rev4

.PHONY: signoff-rev3
signoff: $(FINAL_GDS) $(ECO_FINAL_FILES) $(REV2_FINAL_FILES) $(REV3_FINAL_FILES) $(REV4_FINAL_FILES) $(REV4_VIEWS_FRESH) \
  $(REV4_VECTORS)/.written
	$(call revision_signoff,REV4,$(EXTRA_CHECKS_$(LEVEL)))

# Revision 3, release 1.4: ECO 2 made in metal on release 1.3's layout, with
# the tracking test on revision 3's model.
EXTRA_CHECKS_REV3_combining_core = tracking TRACKING_SRC=$(REV3_SRC)
EXTRA_CHECKS_REV3_combining_core_a12 = prove-survivors-rev3

signoff-rev3: $(FINAL_GDS) $(ECO_FINAL_FILES) $(REV2_FINAL_FILES) $(REV3_FINAL_FILES) $(REV3_VIEWS_FRESH) $(REV3_VECTORS)/.written
	$(call revision_signoff,REV3,$(EXTRA_CHECKS_REV3_$(LEVEL)))

# CONTINUOUS INTEGRATION
# Each level's leg runs two parts side by side. The layout part runs the
# frozen flow to GDS with the check that it gives release 1.1's netlists byte
# for byte, the layout checks and the early run on the placed layout, then
# the ECO stage held to release 1.2's netlist hashes, the rev2 stage held to
# release 1.3's, the rev3 stage held to release 1.4's, and the rev4 stage,
# and on the rev4 layout the equivalence of its netlist with the
# thrice-patched RTL, the shift and reset simulations, the spare checks and
# the own checks' self-tests, and at ten antennas the ECO stage's empty-patch
# check and the hash check's self-test. The function part needs no layout: it
# runs sign-off's function checks of revision 4 on the thrice-patched copy,
# then the bench segments of revision 4's faults on revisions 3 and 4, and
# at ten antennas the tracking test and its self-test, at twelve the bench
# at 6 and 8 lanes. These tests used to run after the layout part's last
# step, about 4 minutes at the end of each leg while the function part was
# idle (CI run 112). The views, the hand-off
# folder with its SDC check, their self-tests and the proofs of the
# equivalent mutants run in make signoff.
# Both legs run side by side when the machine holds their thread counts
# (eight and four) and memory, else one after the other.
CI_JOBS ?= 6
CI_DIR = build/ci
CI_LEVELS = combining_core combining_core_a12
CI_PARALLEL_CORES = 12
CI_PARALLEL_MEMORY_GB = 32
CI_DISK_GB = 20
CI_REV4_CONFIG = signoff/$(DESIGN_NAME)_$(REV4).toml
CI_SELFTESTS_combining_core = check-route-selftest floorplan-selftest scan-stitch-selftest scan-shift-selftest \
  checks-selftest check-spares-selftest check-spares-used-selftest eco-lib-selftest
CI_SELFTESTS_combining_core_a12 = floorplan-selftest
CI_ECO_TESTS_combining_core = eco-synth-selftest check-release-selftest
CI_ECO_TESTS_combining_core_a12 =
CI_SOURCE_TESTS_combining_core = rev4-faults-check tracking tracking-selftest
CI_SOURCE_TESTS_combining_core_a12 = rev4-faults-check bench-lanes
# The layout part's steps run one at a time, whatever job count the leg has.
LEG_MAKE = $(MAKE) -j1

# The legs share the patched sources, so the copies are made once ahead of
# them.
ci:
	$(MAKE) eco-src rev3-src rev4-src
	bash .ci/legs.sh $(CI_DIR) $(CI_PARALLEL_CORES) $(CI_PARALLEL_MEMORY_GB) $(CI_DISK_GB) $(CI_LEVELS)

.PHONY: ci-function ci-layout
ci-leg:
	$(MAKE) rev4-vectors
	$(MAKE) -j2 --output-sync=recurse ci-function ci-layout

# The function groups need no layout, and run before the rev4 stage has
# written the frozen list that the configuration includes, so they read a
# copy without it. The tests that read only the patched sources follow them.
CI_FUNCTION_CONFIG = $(BUILD_DIR)/ci_function.toml

ci-function:
	@mkdir -p $(BUILD_DIR)
	sed 's#, "$(REV4_DIR)/frozen_except.toml"##' $(CI_REV4_CONFIG) > $(CI_FUNCTION_CONFIG)
	@! grep -q frozen_except $(CI_FUNCTION_CONFIG) || { echo "ci-function: the copy still includes the frozen list"; exit 1; }
	$(call signoff_partial,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_JOBS),ci_function,$(CI_FUNCTION_CONFIG))
	$(LEG_MAKE) $(CI_SOURCE_TESTS_$(LEVEL))

ci-layout:
	$(LEG_MAKE) gds
	$(LEG_MAKE) check-release
	$(LEG_MAKE) check-floorplan check-layout check-route
	$(LEG_MAKE) check-pins check-utilization check-clocks $(OWN_CHECK_FILES)
	$(call signoff_partial,--early $(PLACED_DEF),ci_early)
	$(LEG_MAKE) eco-gds
	$(LEG_MAKE) check-release-1-2
	$(LEG_MAKE) rev2-gds
	$(LEG_MAKE) check-release-1-3
	$(LEG_MAKE) rev3-gds
	$(LEG_MAKE) check-release-1-4
	$(LEG_MAKE) rev4-gds
	$(LEG_MAKE) rev4-equiv
	$(LEG_MAKE) scan-shift check-reset $(REV4_SIGNOFF_FILES) $(REV4_OWN_CHECK_FILES)
	$(LEG_MAKE) check-spares $(REV4_SIGNOFF_FILES)
	$(LEG_MAKE) $(CI_SELFTESTS_$(LEVEL)) $(REV4_SIGNOFF_FILES) $(REV4_OWN_CHECK_FILES)
	$(if $(CI_ECO_TESTS_$(LEVEL)),$(LEG_MAKE) $(CI_ECO_TESTS_$(LEVEL)))
