# REVISION 2 FOR THE MASK SET
# The ECO's own cells are placed, clocked, repaired and routed again in
# release 1.2's routed database, and spare cells are added in the free rows.
# Release 1.1's cells and tree stay, so the layout is still ECO 1 on release
# 1.1, and [frozen] starts from release 1.1's routed database.
REV2 = rev2
REV2_DIR = $(BUILD_DIR)/$(REV2)
REV2_FLOW_DIR = $(REV2_DIR)/flow
REV2_REPORTS_DIR = $(REV2_FLOW_DIR)/reports
REV2_PLACE_DB = $(REV2_FLOW_DIR)/1_place.odb
REV2_ROUTE_DB = $(REV2_FLOW_DIR)/2_route.odb
REV2_FREE_CELLS = $(REV2_FLOW_DIR)/free_cells.txt
REV2_ROUTED_CELLS = $(REV2_FLOW_DIR)/routed_cells.txt
REV2_TOUCHED_NETS = $(REV2_FLOW_DIR)/touched_nets.txt
REV2_SPARE_LIST = $(REV2_FLOW_DIR)/spare_cells.txt
REV2_SPARE_TABLE = $(REV2_FLOW_DIR)/spare_cells.csv
REV2_ROUTE_NETLIST = $(REV2_FLOW_DIR)/2_route.v
REV2_ROUTE_DEF = $(REV2_FLOW_DIR)/2_route.def
REV2_REROUTE_DB = $(REV2_FLOW_DIR)/3_reroute.odb
REV2_REROUTE_DEF = $(REV2_FLOW_DIR)/3_reroute.def
REV2_REROUTE_NETLIST = $(REV2_FLOW_DIR)/3_reroute.v
REV2_FINAL_DB = $(REV2_FLOW_DIR)/final.odb
REV2_FINAL_DEF = $(REV2_FLOW_DIR)/final.def
REV2_FINAL_NETLIST = $(REV2_FLOW_DIR)/final.v
REV2_FINAL_GDS = $(REV2_FLOW_DIR)/final.gds
REV2_SCAN_CHAINS = $(ECO_SCAN_CHAINS)
REV2_FROZEN = $(REV2_DIR)/frozen_except.toml
REV2_FIGURES = $(REV2_DIR)/figures.txt
REV2_GOALS = $(REV2_DIR)/goals.toml

# ECO 1's layout, named by full path so that no rule remakes it here.
REV2_MAX_WIRE_LENGTH = 250
# Spare groups stand on a grid of this pitch in um, and of the pitch over the
# square root of two over the filter engine and the control block. At 200 um
# the two regions, a third of the core, gave 167 groups at ten antennas (3.4%
# of the cells); 250 um keeps every row site within 200 um of a group.
SPARE_PITCH = 250
# Free sites in um that spare groups leave round the cells on port nets.
PORT_CLEARANCE = 5
# The route stage holds every endpoint within REV2_NEAR_SLACK, in ns at the
# router's extraction, to its slack in release 1.1 less REV2_SLACK_LOSS.
# Sign-off read such paths up to 0.27 ns slower than the router.
REV2_NEAR_SLACK = 0.8
# Sign-off read the new paths of the first rev2 layouts 0.3 to 0.43 ns
# slower than the router's extraction, so the ECO's endpoints are repaired
# to this slack in ns, in place of ECO 1's margin.
REV2_SETUP_MARGIN = 0.8
REV2_SLACK_LOSS = 0.01
# On the worst path to an endpoint that lost slack, a release net whose driver
# slews by more than this, in ns at the slow corner and the router's
# extraction, gets a buffer of this cell after its driver.
REV2_BUFFER_SLEW = 0.4
REV2_BUFFER_CELL = sg13g2_buf_4
REV2_BASELINE = $(REV2_FLOW_DIR)/baseline_endpoints.txt
REV2_START_DB = $(CURDIR)/$(ECO_FINAL_DB)
REV2_ECO_CELLS = $(CURDIR)/$(ECO_ROUTED_CELLS)

.PHONY: rev2-place rev2-route rev2-gds
rev2-place: $(REV2_PLACE_DB)
rev2-route: $(REV2_ROUTE_DB)
rev2-gds: $(REV2_FINAL_GDS)

$(eval $(call stamp,$(REV2_FLOW_DIR)/1_place.sum,$(REV2_START_DB) $(REV2_ECO_CELLS) $(LAYOUT_SCRIPTS) \
  $(ECO_EDITS) flow/rev2_place.tcl flow/clock_leaf.tcl flow/spare_cells.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FILL_CELLS PLACE_DENSITY CTS_CLUSTER_SIZE REV2_MAX_WIRE_LENGTH REV2_SETUP_MARGIN SPARE_PITCH \
  SPARE_CLOCK_LEVEL PORT_CLEARANCE THREADS))
$(eval $(call stamp,$(REV2_FLOW_DIR)/0_baseline.sum,$(RELEASE_DB) $(SDC_FILE) flow/load_corners.tcl flow/rev2_baseline.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES RCX_RULES EXTRACT_TOOL_OPTIONS REV2_NEAR_SLACK MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stamp,$(REV2_FLOW_DIR)/2_route.sum,$(REV2_PLACE_DB) $(REV2_BASELINE) $(ECO_EDITS) $(REV2_FREE_CELLS) $(REV2_TOUCHED_NETS) \
  $(SDC_FILE) flow/load_corners.tcl flow/rev2_route.tcl flow/eco_report.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL FILL_CELLS RCX_RULES \
  EXTRACT_TOOL_OPTIONS HOLD_SLACK_MARGIN REV2_SETUP_MARGIN REV2_NEAR_SLACK REV2_SLACK_LOSS REV2_BUFFER_SLEW REV2_BUFFER_CELL THREADS))
$(eval $(call stamp,$(REV2_FLOW_DIR)/3_reroute.sum,$(REV2_ROUTE_DB) $(REV2_REROUTE_NETS) $(SDC_FILE) \
  flow/load_corners.tcl flow/rev2_reroute.tcl flow/eco_lib.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS))
$(eval $(call stamp,$(REV2_FLOW_DIR)/4_final.sum,$(REV2_REROUTE_DB) $(REV2_SPARE_LIST) $(RELEASE_DEF) flow/merge_gds.py flow/eco_frozen.py \
  flow/check_spares.py flow/rev2_goals.py $(ECO_CONES_DIR)/goals.toml,\
  TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY SPARE_GROUPS_PLANNED))

# PLACEMENT, CLOCK LEAVES, SPARES AND REPAIR
$(REV2_PLACE_DB): $(REV2_FLOW_DIR)/1_place.sum
	DB_IN=$(REV2_START_DB) DB_OUT=$@ ECO_SETUP_MARGIN=$(REV2_SETUP_MARGIN) ECO_CELLS=$(REV2_ECO_CELLS) ECO_PREFIX=$(ECO)_ FREE_CELLS=$(REV2_FREE_CELLS) \
	  TOUCHED_NETS=$(REV2_TOUCHED_NETS) SPARE_LIST=$(REV2_SPARE_LIST) SPARE_PITCH=$(SPARE_PITCH) SPARE_CLOCK_LEVEL=$(SPARE_CLOCK_LEVEL) PORT_CLEARANCE=$(PORT_CLEARANCE) REV2_MAX_WIRE_LENGTH=$(REV2_MAX_WIRE_LENGTH) ECO_EDITS=$(ECO_EDITS) \
	  REPORTS_DIR=$(REV2_REPORTS_DIR) $(LAYOUT) flow/rev2_place.tcl > $(@:.odb=.log) 2>&1 \
	  || { tail -20 $(@:.odb=.log); exit 1; }
	@grep -E "^(ECO 1's|ECO flops|Spare cells|Repair cells|Slack after)" $(@:.odb=.log)

$(REV2_FREE_CELLS) $(REV2_TOUCHED_NETS) $(REV2_SPARE_LIST): $(REV2_PLACE_DB) ;

# RELEASE 1.1'S ENDPOINTS
$(REV2_BASELINE): $(REV2_FLOW_DIR)/0_baseline.sum
	DB_IN=$(RELEASE_DB) BASELINE=$@ REV2_NEAR_SLACK=$(REV2_NEAR_SLACK) $(LAYOUT) flow/rev2_baseline.tcl \
	  > $(REV2_FLOW_DIR)/0_baseline.log 2>&1 || { tail -20 $(REV2_FLOW_DIR)/0_baseline.log; exit 1; }

# INCREMENTAL ROUTE AND REPAIR
# The ECO's route stage, on the free cells and every net that touched them,
# with each path through a free cell held to the margin.
$(REV2_ROUTE_DB): $(REV2_FLOW_DIR)/2_route.sum
	cp $(REV2_FREE_CELLS) $(REV2_ROUTED_CELLS)
	DB_IN=$(REV2_PLACE_DB) DB_OUT=$@ DEF_OUT=$(REV2_ROUTE_DEF) NETLIST_OUT=$(REV2_ROUTE_NETLIST) ECO_EDITS=$(ECO_EDITS) \
	  ECO_NEW_CELLS=$(REV2_ROUTED_CELLS) ECO_TOUCHED_NETS=$(REV2_TOUCHED_NETS) REPORTS_DIR=$(REV2_REPORTS_DIR) \
	  ECO_SETUP_MARGIN=$(REV2_SETUP_MARGIN) BASELINE=$(REV2_BASELINE) REV2_NEAR_SLACK=$(REV2_NEAR_SLACK) REV2_SLACK_LOSS=$(REV2_SLACK_LOSS) \
	  REV2_BUFFER_SLEW=$(REV2_BUFFER_SLEW) REV2_BUFFER_CELL=$(REV2_BUFFER_CELL) \
	  $(LAYOUT) flow/rev2_route.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(REV2_REPORTS_DIR)/route_summary.txt

$(REV2_ROUTE_DEF) $(REV2_ROUTE_NETLIST) $(REV2_ROUTED_CELLS): $(REV2_ROUTE_DB) ;

# NAMED NETS ROUTED AGAIN
# A scripted ECO on the routed database for the nets that the level's list
# names, each with its reason. With no net named, the route stage's files
# are taken as they are.
$(REV2_REROUTE_DB): $(REV2_FLOW_DIR)/3_reroute.sum
	@if grep -q '^[^#[:space:]]' $(REV2_REROUTE_NETS); then \
	  echo "DB_IN=$(REV2_ROUTE_DB) REROUTE_NETS=$(REV2_REROUTE_NETS) $(LAYOUT) flow/rev2_reroute.tcl"; \
	  DB_IN=$(REV2_ROUTE_DB) DB_OUT=$@ DEF_OUT=$(REV2_REROUTE_DEF) NETLIST_OUT=$(REV2_REROUTE_NETLIST) \
	    REROUTE_NETS=$(REV2_REROUTE_NETS) REPORTS_DIR=$(REV2_REPORTS_DIR) \
	    $(LAYOUT) flow/rev2_reroute.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }; \
	  grep -E '^(Rerouted|Reroute)' $(@:.odb=.log); \
	else \
	  echo "No net to route again in $(REV2_REROUTE_NETS)"; \
	  cp $(REV2_ROUTE_DEF) $(REV2_REROUTE_DEF); cp $(REV2_ROUTE_NETLIST) $(REV2_REROUTE_NETLIST); cp $(REV2_ROUTE_DB) $@; \
	fi

$(REV2_REROUTE_DEF) $(REV2_REROUTE_NETLIST): $(REV2_REROUTE_DB) ;

# FINAL VIEWS AND FROZEN LIST
REV2_FROZEN_REASON = ECO 1 removes the gates of the changed cones that drive nothing any more, with their repair \
  buffers and antenna diodes. Its new flops join leaves of the tree or new leaf buffers, and the spare flops a tree of \
  their own below one new buffer
$(REV2_FINAL_GDS): $(REV2_FLOW_DIR)/4_final.sum
	cp $(REV2_REROUTE_DB) $(REV2_FINAL_DB)
	cp $(REV2_REROUTE_DEF) $(REV2_FINAL_DEF)
	cp $(REV2_REROUTE_NETLIST) $(REV2_FINAL_NETLIST)
	python3 flow/eco_frozen.py --start $(RELEASE_DEF) --final $(REV2_FINAL_DEF) --new-cells $(REV2_ROUTED_CELLS) \
	  --eco $(REV2) --level $(DESIGN_NAME) --except $(REV2_FROZEN) --figures $(REV2_FIGURES) \
	  --clock-cells '_clock_buffer$$|spare_clock' --reason "$(REV2_FROZEN_REASON)"
	python3 flow/check_spares.py table --def $(REV2_FINAL_DEF) --list $(REV2_SPARE_LIST) --out $(REV2_SPARE_TABLE)
	python3 flow/rev2_goals.py --cones $(ECO_CONES_DIR)/goals.toml --spares $(REV2_SPARE_LIST) \
	  --free-cells $(REV2_ROUTED_CELLS) --planned-groups $(SPARE_GROUPS_PLANNED) --out $(REV2_GOALS)
	DEF_IN=$(REV2_FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(REV2_FLOW_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(REV2_FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(REV2_FLOW_DIR)/final_gds.log
	@cat $(REV2_FIGURES)

$(REV2_FINAL_DB) $(REV2_FINAL_DEF) $(REV2_FINAL_NETLIST) $(REV2_FROZEN) $(REV2_FIGURES) $(REV2_SPARE_TABLE) $(REV2_GOALS): $(REV2_FINAL_GDS) ;

# HAND-OFF VIEWS, SCAN AND SIGN-OFF FILES
# As for the ECO: the frozen flow's steps run on the rev2 layout with its
# files named anew and marked old. The LEF and pin table stay release 1.1's.
# Release 1.1's DEF, which the spare check reads for its clock leaves, is
# named here, since the steps' FINAL_DEF is the rev2 one.
REV2_VIEWS_DIR = $(REV2_FLOW_DIR)/views
REV2_FINAL_FILES = $(REV2_FINAL_DB) $(REV2_FINAL_DEF) $(REV2_FINAL_NETLIST) $(REV2_FINAL_GDS) $(REV2_SCAN_CHAINS)
rev2_files = FINAL_DB=$(CURDIR)/$(REV2_FINAL_DB) FINAL_DEF=$(CURDIR)/$(REV2_FINAL_DEF) \
  FINAL_NETLIST=$(CURDIR)/$(REV2_FINAL_NETLIST) FINAL_GDS=$(CURDIR)/$(REV2_FINAL_GDS) \
  SCAN_CHAINS=$(CURDIR)/$(REV2_SCAN_CHAINS) $(foreach file,$(REV2_FINAL_FILES),-o $(CURDIR)/$(file))
REV2_SIGNOFF_DIR = $(REV2_DIR)/signoff
REV2_SIGNOFF_FILES = $(rev2_files) LAYOUT_OLD="$(foreach file,$(REV2_FINAL_FILES),-o $(CURDIR)/$(file))" \
  SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_$(REV2).toml SIGNOFF_DIR=$(REV2_SIGNOFF_DIR) \
  VIEWS_DIR=$(REV2_VIEWS_DIR) CHECKS_DIR=$(REV2_DIR)/checks SCAN_SHIFT_DIR=$(REV2_DIR)/scan \
  HANDOFF_DIR=$(REV2_DIR)/handoff HANDOFF_SDC_DIR=$(REV2_FLOW_DIR)/handoff_sdc HANDOFF_EXTRA=$(CURDIR)/$(REV2_SPARE_TABLE) \
  SPARES_RELEASE_DEF=$(RELEASE_DEF) \
  COMMITTED_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_slow.lib \
  COMMITTED_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_fast.lib \
  COMMITTED_SHIFT_LIB_slow=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_shift_slow.lib \
  COMMITTED_SHIFT_LIB_fast=$(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_shift_fast.lib
REV2_OWN_CHECK_FILES = RESET_NETLIST=$(CURDIR)/$(REV2_FINAL_NETLIST) SHIFT_NETLIST=$(CURDIR)/$(REV2_FINAL_NETLIST)

# The views' own rules see the rev2 files as old, so a new rev2 layout
# empties the views folder first: the stamp holds the layout's hashes.
REV2_VIEWS_FRESH = $(REV2_FLOW_DIR)/views.fresh
$(eval $(call stamp,$(REV2_FLOW_DIR)/views.sum,$(REV2_FINAL_DB) $(REV2_FINAL_DEF) $(REV2_FINAL_NETLIST) $(REV2_FINAL_GDS) \
  $(REV2_SCAN_CHAINS),))

$(REV2_VIEWS_FRESH): $(REV2_FLOW_DIR)/views.sum
	rm -rf $(REV2_VIEWS_DIR) $(REV2_DIR)/handoff $(REV2_FLOW_DIR)/handoff_sdc
	@touch $@

.PHONY: rev2-views rev2-views-commit rev2-signoff-try
rev2-views: $(REV2_FINAL_FILES) $(REV2_VIEWS_FRESH)
	$(MAKE) views $(rev2_files) VIEWS_DIR=$(REV2_VIEWS_DIR)

rev2-views-commit: rev2-views
	@for corner in slow fast shift_slow shift_fast; do \
	  cp $(REV2_VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_$$corner.lib; done
	@ls -l $(COMMITTED_DIR)/$(DESIGN_NAME)_$(REV2)_*.lib

# The frozen layout, the equivalence with the patched synthesis and RTL, and
# timing, while the layout is worked on. The run ends with SIGNOFF PARTIAL.
REV2_TRY_OUT = $(BUILD_DIR)/signoff/$(REV2)_try

rev2-signoff-try: $(REV2_FINAL_FILES)
	@mkdir -p $(dir $(REV2_TRY_OUT))
	signoff run signoff/$(DESIGN_NAME)_$(REV2).toml --only frozen,equiv,rtl,timing -j $(SIGNOFF_JOBS) --out $(REV2_TRY_OUT) \
	  > $(REV2_TRY_OUT).log 2>&1; status=$$?; cat $(REV2_TRY_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(REV2_TRY_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'

# CLOCK AT THE ECO'S FLOPS
# The clock slew and insertion delay at ECO 1's flops in release 1.2's layout
# and in the rev2 layout, each beside the block's own figures.
REV2_ECO_FLOPS = $(REV2_DIR)/eco_flops.txt
REV2_CLOCK_BEFORE = $(REV2_DIR)/clock_eco1.txt
REV2_CLOCK_AFTER = $(REV2_DIR)/clock_rev2.txt
REV2_CLOCK_RELEASE = $(REV2_DIR)/clock_release_1_1.txt

.PHONY: rev2-clock-report
rev2-clock-report: $(REV2_CLOCK_AFTER)

$(eval $(call stamp,$(REV2_DIR)/clock_report.sum,$(RELEASE_DB) $(ECO_FINAL_DB) $(REV2_FINAL_DB) $(ECO_ROUTED_CELLS) $(SDC_FILE) \
  flow/load_corners.tcl flow/eco_clock_report.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES RCX_RULES EXTRACT_TOOL_OPTIONS))

$(REV2_CLOCK_AFTER): $(REV2_DIR)/clock_report.sum
	DB_IN=$(CURDIR)/$(ECO_FINAL_DB) FLOPS=$(CURDIR)/$(ECO_ROUTED_CELLS) FLOPS_OUT=$(REV2_ECO_FLOPS) REPORT=$(REV2_CLOCK_BEFORE) \
	  $(LAYOUT) flow/eco_clock_report.tcl > $(REV2_DIR)/clock_eco1.log 2>&1 || { tail -20 $(REV2_DIR)/clock_eco1.log; exit 1; }
	DB_IN=$(REV2_FINAL_DB) FLOPS=$(REV2_ECO_FLOPS) REPORT=$@ \
	  $(LAYOUT) flow/eco_clock_report.tcl > $(REV2_DIR)/clock_rev2.log 2>&1 || { tail -20 $(REV2_DIR)/clock_rev2.log; exit 1; }
	: > $(REV2_DIR)/no_flops.txt
	DB_IN=$(RELEASE_DB) FLOPS=$(REV2_DIR)/no_flops.txt REPORT=$(REV2_CLOCK_RELEASE) \
	  $(LAYOUT) flow/eco_clock_report.tcl > $(REV2_DIR)/clock_release_1_1.log 2>&1 || { tail -20 $(REV2_DIR)/clock_release_1_1.log; exit 1; }
	@echo "release 1.1:"; head -1 $(REV2_CLOCK_RELEASE); echo "release 1.2:"; head -2 $(REV2_CLOCK_BEFORE); echo "rev2:"; head -2 $@

# TRIAL METAL-ONLY CHANGE
# A copy of the rev2 layout with one group's inverter pair spliced into a
# functional net and its first flop's D joined to that net, routed with the
# base layers as they were. Its own sign-off configuration holds the copy to
# the rev2 layout with [frozen] keep base_layers; its run goes to a folder of
# its own.
TRIAL_DIR = $(REV2_DIR)/trial
TRIAL_GROUP = spare_060
TRIAL_SLACK = 2.0
TRIAL_REACH = 40
TRIAL_DB = $(TRIAL_DIR)/final.odb
TRIAL_DEF = $(TRIAL_DIR)/final.def
TRIAL_NETLIST = $(TRIAL_DIR)/final.v
TRIAL_GDS = $(TRIAL_DIR)/final.gds
TRIAL_OUT = $(BUILD_DIR)/signoff/$(REV2)_trial

.PHONY: rev2-trial rev2-trial-signoff
rev2-trial: $(TRIAL_GDS)

$(eval $(call stamp,$(TRIAL_DIR)/trial.sum,$(REV2_FINAL_DB) $(SDC_FILE) flow/load_corners.tcl flow/rev2_trial.tcl flow/eco_lib.tcl flow/merge_gds.py,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER TRIAL_GROUP TRIAL_SLACK TRIAL_REACH THREADS \
  KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY))

$(TRIAL_GDS): $(TRIAL_DIR)/trial.sum
	DB_IN=$(REV2_FINAL_DB) DB_OUT=$(TRIAL_DB) DEF_OUT=$(TRIAL_DEF) NETLIST_OUT=$(TRIAL_NETLIST) SPARE_GROUP=$(TRIAL_GROUP) \
	  TRIAL_SLACK=$(TRIAL_SLACK) TRIAL_REACH=$(TRIAL_REACH) REPORTS_DIR=$(TRIAL_DIR) \
	  $(LAYOUT) flow/rev2_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	@grep '^Trial' $(TRIAL_DIR)/trial.log
	DEF_IN=$(TRIAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(TRIAL_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/final_gds.log; exit 1; }

rev2-trial-signoff: $(TRIAL_GDS)
	@mkdir -p $(dir $(TRIAL_OUT))
	signoff run signoff/$(DESIGN_NAME)_$(REV2)_trial.toml --only frozen,equiv,timing -j $(SIGNOFF_JOBS) --out $(TRIAL_OUT) \
	  > $(TRIAL_OUT).log 2>&1; status=$$?; cat $(TRIAL_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(TRIAL_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'

# PICTURE
# runs/LEVEL_rev2.png: the rev2 layout with the ECO's cells (red) and the
# spare groups (cyan) marked.
REV2_PICTURE = runs/$(DESIGN_NAME)_rev2.png

.PHONY: rev2-picture
rev2-picture: $(REV2_PICTURE)

$(REV2_PICTURE): $(REV2_FINAL_DEF) $(REV2_ROUTED_CELLS) $(REV2_SPARE_LIST) flow/eco_picture.tcl flow/rev2_picture.py
	DEF_IN=$(REV2_FINAL_DEF) IMAGE=$(REV2_FLOW_DIR)/cells.png $(PICTURE) flow/eco_picture.tcl > $(REV2_FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(REV2_FLOW_DIR)/picture.log; exit 1; }
	DEF_IN=$(REV2_FINAL_DEF) ECO_CELLS=$(REV2_ROUTED_CELLS) SPARE_LIST=$(REV2_SPARE_LIST) IMAGE_IN=$(REV2_FLOW_DIR)/cells.png \
	  IMAGE_OUT=$@ klayout -zz -r flow/rev2_picture.py

# WORST PATH AGAINST RELEASE 1.1
# Release 1.1's layout is timed by sign-off's timing group alone, in a folder
# of its own, and the path to the level's worst endpoint is compared stage by
# stage with the one in the rev2 sign-off run's setup report (make signoff
# first). The table gives each stage's delay and load before and after. The
# wires beside the path's nets whose load grew are then listed in both
# layouts.
TRACE_ENDPOINT_combining_core = lanes[1].oscillator.phase[31]
TRACE_ENDPOINT_combining_core_a12 = core.lanes[11].rotate.q_cos[17]
TRACE_ENDPOINT_PIN_combining_core = lanes[1].oscillator.phase[31]$$_DFF_PP0_/D
TRACE_ENDPOINT_PIN_combining_core_a12 = core.lanes[11].rotate.q_cos[17]$$_DFF_PP0_/D
TRACE_NETS_combining_core = 'clknet_3_5_0_clock_root20978' '_011426_'
TRACE_NETS_combining_core_a12 = 'clknet_3_6__f__000497_' 'core.pairs\[5\].align.sample_b\[2\]' '_096394_'
TRACE_OUT = $(BUILD_DIR)/signoff/trace_release_1_1
TRACE_REPORT = timing/func/slow_1p08V_125C/setup.rpt
REV2_PATH_TRACE = $(REV2_DIR)/worst_path_trace.txt

.PHONY: rev2-path-trace
rev2-path-trace: $(FINAL_GDS)
	@test -f $(REV2_SIGNOFF_DIR)/$(DESIGN_NAME)/$(TRACE_REPORT) || { echo "no rev2 sign-off run: make signoff first"; exit 1; }
	@mkdir -p $(dir $(TRACE_OUT))
	signoff run $(SIGNOFF_CONFIG) --only timing -j 4 --out $(TRACE_OUT) > $(TRACE_OUT).log 2>&1; status=$$?; tail -2 $(TRACE_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(TRACE_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'
	python3 flow/path_diff.py $(TRACE_OUT)/$(TRACE_REPORT) $(REV2_SIGNOFF_DIR)/$(DESIGN_NAME)/$(TRACE_REPORT) \
	  '$(TRACE_ENDPOINT_$(DESIGN_NAME))' > $(REV2_PATH_TRACE)
	@tail -4 $(REV2_PATH_TRACE)
	python3 flow/wire_neighbours.py $(FINAL_DEF) $(TRACE_NETS_$(DESIGN_NAME)) > $(REV2_DIR)/worst_path_wires_release_1_1.txt
	python3 flow/wire_neighbours.py $(REV2_FINAL_DEF) $(TRACE_NETS_$(DESIGN_NAME)) > $(REV2_DIR)/worst_path_wires_rev2.txt
	@grep -v '^   x ' $(REV2_DIR)/worst_path_wires_rev2.txt
