# FUNCTIONAL ECO
# The patched RTL is synthesized as the level was, the registers whose next
# state changed are found by comparing the two netlists, and their cones are
# copied into the released routed database, which is then placed and routed
# incrementally. Each stage saves its database in the level's ECO folder.
ECO_DIR = $(BUILD_DIR)/$(ECO)
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_CONES_DIR = $(ECO_DIR)/cones
ECO_EDITS = $(ECO_CONES_DIR)/edits.tcl
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_REPORTS_DIR = $(ECO_FLOW_DIR)/reports
ECO_TRANSFER_DB = $(ECO_FLOW_DIR)/1_transfer.odb
ECO_PLACE_DB = $(ECO_FLOW_DIR)/2_place.odb
ECO_ROUTE_DB = $(ECO_FLOW_DIR)/3_route.odb
ECO_SCAN_CHAINS = $(ECO_FLOW_DIR)/scan_chains.txt
ECO_FINAL_DB = $(ECO_FLOW_DIR)/final.odb
ECO_FINAL_DEF = $(ECO_FLOW_DIR)/final.def
ECO_FINAL_NETLIST = $(ECO_FLOW_DIR)/final.v
ECO_FINAL_GDS = $(ECO_FLOW_DIR)/final.gds
ECO_TOUCHED_NETS = $(ECO_FLOW_DIR)/touched_nets.txt
ECO_NEW_CELLS = $(ECO_FLOW_DIR)/new_cells.txt
ECO_REMOVED_CELLS = $(ECO_FLOW_DIR)/removed_cells.txt
ECO_PLACED_CELLS = $(ECO_FLOW_DIR)/placed_cells.txt
ECO_ROUTED_CELLS = $(ECO_FLOW_DIR)/routed_cells.txt
ECO_ROUTE_NETLIST = $(ECO_FLOW_DIR)/3_route.v
ECO_ROUTE_DEF = $(ECO_FLOW_DIR)/3_route.def
ECO_FROZEN = $(ECO_DIR)/frozen_except.toml
ECO_FIGURES = $(ECO_DIR)/figures.txt
LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
# A new net longer than this, in um, gets a buffer.
ECO_MAX_WIRE_LENGTH = 150
# Sign-off read the new paths, which run on long wires, up to 0.45 ns slower
# than the router's extraction, so the route stage repairs setup at the ECO's
# endpoints to this slack in ns. The stage itself fails only below zero.
export ECO_SETUP_MARGIN = 0.55

# RELEASED FILES
# The release's files are named by their full paths, which no rule of the
# frozen flow has as a target, so that the ECO stages read them and never
# remake them.
RELEASE_NETLIST = $(CURDIR)/$(NETLIST)
RELEASE_DB = $(CURDIR)/$(FINAL_DB)
RELEASE_DEF = $(CURDIR)/$(FINAL_DEF)
RELEASE_ROUTED_NETLIST = $(CURDIR)/$(FINAL_NETLIST)
RELEASE_SCAN_CHAINS = $(CURDIR)/$(SCAN_CHAINS)
# A start layout whose earlier revision took spare cells names, by full path,
# the ties that those cells had before it, so that the transfer can give back
# a spare that the ECO leaves without loads.
ECO_SPARE_TIES ?=
ECO_RETURNED_SPARES = $(ECO_FLOW_DIR)/returned_spares.txt
# Set, the placement and route stages lock the start cells during their
# repairs (flow/eco_place.tcl).
ECO_LOCK_START ?=
# Options of the cone comparison (flow/rev4.mk gives ECO 3's).
ECO_CONES_OPTIONS ?=

.PHONY: eco-synth eco-synth-selftest eco-cones eco-transfer eco-place eco-route eco-gds \
  eco-views eco-views-commit eco-scan-shift eco-signoff-try

eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_EDITS)
eco-transfer: $(ECO_TRANSFER_DB)
eco-place: $(ECO_PLACE_DB)
eco-route: $(ECO_ROUTE_DB)
eco-gds: $(ECO_FINAL_GDS)

$(eval $(call stamp,$(ECO_SYNTH_DIR)/synth.sum,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILE),\
  SYNTHESIS_VERSION DESIGN_TOP LIB_FILES TECH_LEF))
$(eval $(call stamp,$(ECO_CONES_DIR)/cones.sum,$(RELEASE_NETLIST) $(ECO_NETLIST) $(RELEASE_ROUTED_NETLIST) flow/eco_cones.py,\
  LEF_FILES LIB_FILES ECO_CONES_OPTIONS))
$(eval $(call stamp,$(ECO_FLOW_DIR)/1_transfer.sum,$(RELEASE_DB) $(ECO_EDITS) $(RELEASE_SCAN_CHAINS) $(ECO_SPARE_TIES) $(LAYOUT_SCRIPTS) \
  flow/eco_transfer.tcl flow/eco_report.tcl flow/scan_cells.tcl flow/load_corners.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES CTS_CLUSTER_SIZE \
  DIODE_CELL RCX_RULES EXTRACT_TOOL_OPTIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stamp,$(ECO_FLOW_DIR)/2_place.sum,$(ECO_TRANSFER_DB) $(ECO_NEW_CELLS) $(LAYOUT_SCRIPTS) flow/eco_place.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FILL_CELLS ECO_MAX_WIRE_LENGTH ECO_LOCK_START))
$(eval $(call stamp,$(ECO_FLOW_DIR)/3_route.sum,$(ECO_PLACE_DB) $(ECO_EDITS) $(ECO_PLACED_CELLS) $(ECO_TOUCHED_NETS) $(SDC_FILE) flow/load_corners.tcl \
  flow/eco_route.tcl flow/eco_report.tcl flow/eco_lib.tcl,\
  $(LAYOUT_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL FILL_CELLS RCX_RULES \
  EXTRACT_TOOL_OPTIONS HOLD_SLACK_MARGIN ECO_SETUP_MARGIN ECO_LOCK_START ECO_ROUNDS ECO_CAPACITANCE_SCALES THREADS))
$(eval $(call stamp,$(ECO_FLOW_DIR)/4_final.sum,$(ECO_ROUTE_DB) $(RELEASE_DEF) flow/merge_gds.py flow/eco_frozen.py,\
  TECH_LEF SC_LEF ADDITIONAL_LEFS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY))

# SYNTHESIS OF THE PATCHED RTL
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$@ CELL_COUNTS=$(ECO_SYNTH_DIR)/cell_counts.txt \
	  $(SYNTHESIS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 -E ' cells$$' $(ECO_SYNTH_DIR)/cell_counts.txt

# An unpatched copy of the RTL in another folder must give the released
# netlist byte for byte, and the cone comparison of the two must find no
# register changed. Otherwise a difference in the patched netlist could come
# from the synthesis rather than from the patch.
ECO_EMPTY_DIR = $(ECO_DIR)/empty
ECO_EMPTY_NETLIST = $(ECO_EMPTY_DIR)/synth/$(DESIGN_NAME).v

eco-synth-selftest: $(RELEASE_NETLIST) $(ECO_COPIED)
	rm -rf $(ECO_EMPTY_DIR)
	mkdir -p $(ECO_EMPTY_DIR)/src $(ECO_EMPTY_DIR)/synth
	cp -r rtl $(ECO_EMPTY_DIR)/src/
	RTL_FILES="$(patsubst $(RTL_DIR)/%,$(ECO_EMPTY_DIR)/src/rtl/%,$(RTL_FILES))" NETLIST=$(ECO_EMPTY_NETLIST) \
	  CELL_COUNTS=$(ECO_EMPTY_DIR)/synth/cell_counts.txt $(SYNTHESIS) > $(ECO_EMPTY_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_EMPTY_DIR)/synth/synth.log; exit 1; }
	cmp $(RELEASE_NETLIST) $(ECO_EMPTY_NETLIST)
	python3 flow/eco_cones.py --release $(RELEASE_NETLIST) --patched $(ECO_EMPTY_NETLIST) --lef "$(LEF_FILES)" \
	  --liberty "$(LIB_FILES)" --layout $(RELEASE_ROUTED_NETLIST) --out $(ECO_EMPTY_DIR)/cones > $(ECO_EMPTY_DIR)/cones.log 2>&1 || { tail -20 $(ECO_EMPTY_DIR)/cones.log; exit 1; }
	@cat $(ECO_EMPTY_DIR)/cones/summary.txt
	@grep -q '^changed endpoints 0$$' $(ECO_EMPTY_DIR)/cones/summary.txt && \
	  grep -q '^new registers 0$$' $(ECO_EMPTY_DIR)/cones/summary.txt && \
	  grep -q '^removed registers 0$$' $(ECO_EMPTY_DIR)/cones/summary.txt \
	  || { echo "ECO self-test: the unpatched RTL gave changed cones"; exit 1; }

# CONE COMPARISON
$(ECO_EDITS): $(ECO_CONES_DIR)/cones.sum
	python3 flow/eco_cones.py --release $(RELEASE_NETLIST) --patched $(ECO_NETLIST) --lef "$(LEF_FILES)" \
	  --liberty "$(LIB_FILES)" --layout $(RELEASE_ROUTED_NETLIST) --prefix $(ECO)_ $(ECO_CONES_OPTIONS) --out $(ECO_CONES_DIR) \
	  > $(ECO_CONES_DIR)/cones.log 2>&1 || { tail -20 $(ECO_CONES_DIR)/cones.log; exit 1; }
	@head -8 $(ECO_CONES_DIR)/summary.txt

# CONE TRANSFER
$(ECO_TRANSFER_DB): $(ECO_FLOW_DIR)/1_transfer.sum
	DB_IN=$(RELEASE_DB) DB_OUT=$@ ECO_EDITS=$(ECO_EDITS) SCAN_CHAINS_IN=$(RELEASE_SCAN_CHAINS) SCAN_CHAINS_OUT=$(ECO_SCAN_CHAINS) \
	  ECO_TOUCHED_NETS=$(ECO_TOUCHED_NETS) ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_REMOVED_CELLS=$(ECO_REMOVED_CELLS) \
	  $(if $(ECO_SPARE_TIES),ECO_SPARE_TIES=$(ECO_SPARE_TIES) ECO_RETURNED_SPARES=$(ECO_RETURNED_SPARES)) \
	  REPORTS_DIR=$(ECO_REPORTS_DIR) $(LAYOUT) flow/eco_transfer.tcl > $(@:.odb=.log) 2>&1 \
	  || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(ECO_REPORTS_DIR)/transfer_summary.txt

$(ECO_SCAN_CHAINS) $(ECO_TOUCHED_NETS) $(ECO_NEW_CELLS) $(ECO_REMOVED_CELLS): $(ECO_TRANSFER_DB) ;

# PLACEMENT OF THE NEW CELLS
$(ECO_PLACE_DB): $(ECO_FLOW_DIR)/2_place.sum
	DB_IN=$(ECO_TRANSFER_DB) DB_OUT=$@ ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_PLACED_CELLS=$(ECO_PLACED_CELLS) \
	  $(if $(ECO_LOCK_START),ECO_LOCK_START=1) \
	  ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) REPORTS_DIR=$(ECO_REPORTS_DIR) \
	  $(LAYOUT) flow/eco_place.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep '^ECO placement' $(@:.odb=.log)

$(ECO_PLACED_CELLS): $(ECO_PLACE_DB) ;

# INCREMENTAL ROUTE AND REPAIR
# The repair may add cells, so the route stage keeps its own copy of the list
# of new cells.
$(ECO_ROUTE_DB): $(ECO_FLOW_DIR)/3_route.sum
	cp $(ECO_PLACED_CELLS) $(ECO_ROUTED_CELLS)
	DB_IN=$(ECO_PLACE_DB) DB_OUT=$@ DEF_OUT=$(ECO_ROUTE_DEF) NETLIST_OUT=$(ECO_ROUTE_NETLIST) ECO_EDITS=$(ECO_EDITS) \
	  ECO_NEW_CELLS=$(ECO_ROUTED_CELLS) ECO_TOUCHED_NETS=$(ECO_TOUCHED_NETS) REPORTS_DIR=$(ECO_REPORTS_DIR) \
	  $(if $(ECO_LOCK_START),ECO_LOCK_START=1) $(if $(ECO_ROUNDS),ECO_ROUNDS=$(ECO_ROUNDS)) \
	  $(if $(ECO_CAPACITANCE_SCALES),ECO_CAPACITANCE_SCALES="$(ECO_CAPACITANCE_SCALES)") \
	  $(LAYOUT) flow/eco_route.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@cat $(ECO_REPORTS_DIR)/release_summary.txt $(ECO_REPORTS_DIR)/route_summary.txt

$(ECO_ROUTE_DEF) $(ECO_ROUTE_NETLIST) $(ECO_ROUTED_CELLS): $(ECO_ROUTE_DB) ;

# FINAL VIEWS AND FROZEN LIST
# The GDS is merged as the frozen flow merges it. Every start cell that the
# ECO removed or moved goes into the sign-off fragment for [frozen] except.
$(ECO_FINAL_GDS): $(ECO_FLOW_DIR)/4_final.sum
	cp $(ECO_ROUTE_DB) $(ECO_FINAL_DB)
	cp $(ECO_ROUTE_DEF) $(ECO_FINAL_DEF)
	cp $(ECO_ROUTE_NETLIST) $(ECO_FINAL_NETLIST)
	python3 flow/eco_frozen.py --start $(RELEASE_DEF) --final $(ECO_FINAL_DEF) --new-cells $(ECO_ROUTED_CELLS) \
	  --eco $(ECO) --level $(DESIGN_NAME) --except $(ECO_FROZEN) --figures $(ECO_FIGURES)
	DEF_IN=$(ECO_FINAL_DEF) GDS_OUT=$@ klayout -zz -r flow/merge_gds.py > $(ECO_FLOW_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/final_gds.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/final_gds.log
	@cat $(ECO_FIGURES)

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FROZEN) $(ECO_FIGURES): $(ECO_FINAL_GDS) ;

# The release 1.2 checks of eco/eco.mk, which is read before these names are
# set, build what they hold from here.
check-release-1-2 check-release-selftest: $(ECO_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF)

# HAND-OFF VIEWS OF THE ECO
# The views step of the frozen flow runs on the ECO's layout, with the final
# files and the views folder named anew and marked old, so that none of the
# frozen flow's rules is followed. The LEF and pin table must come out as
# release 1.1 committed them, and the timing models are committed for the ECO.
ECO_VIEWS_DIR = $(ECO_FLOW_DIR)/views
ECO_FINAL_FILES = $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) $(ECO_SCAN_CHAINS)
eco_files = FINAL_DB=$(CURDIR)/$(ECO_FINAL_DB) FINAL_DEF=$(CURDIR)/$(ECO_FINAL_DEF) \
  FINAL_NETLIST=$(CURDIR)/$(ECO_FINAL_NETLIST) FINAL_GDS=$(CURDIR)/$(ECO_FINAL_GDS) \
  SCAN_CHAINS=$(CURDIR)/$(ECO_SCAN_CHAINS) $(foreach file,$(ECO_FINAL_FILES),-o $(CURDIR)/$(file))
ECO_COMMITTED_LIBS = $(foreach corner,slow fast shift_slow shift_fast,$(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_$(corner).lib)

eco-views: $(ECO_FINAL_FILES)
	$(MAKE) views $(eco_files) VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-commit: eco-views
	@for corner in slow fast shift_slow shift_fast; do \
	  cp $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib $(COMMITTED_DIR)/$(DESIGN_NAME)_$(ECO)_$$corner.lib; done
	@ls -l $(ECO_COMMITTED_LIBS)

# SCAN SHIFT OF THE ECO
# The floorplan check reads the placed layout, and on release 1.1's routed
# layout it fails the same 13 chain and utilization checks as on the ECO's,
# so the shift simulation of the ECO's netlist and chain file is the chain
# check here.
eco-scan-shift: $(ECO_FINAL_FILES)
	$(MAKE) scan-shift $(eco_files) SHIFT_NETLIST=$(CURDIR)/$(ECO_FINAL_NETLIST) SCAN_SHIFT_DIR=$(ECO_DIR)/scan

# PARTIAL SIGN-OFF OF THE ECO
# The frozen layout, the equivalence with the patched synthesis and with the
# patched RTL, read from the level's ECO configuration. The run ends with
# SIGNOFF PARTIAL, and nothing else passes here.
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(ECO).toml
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/$(ECO)_try

eco-signoff-try: $(ECO_FINAL_FILES)
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen,equiv,rtl --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(ECO_SIGNOFF_OUT).log; \
	  [ $$status -eq 0 ] && grep '^SIGNOFF ' $(ECO_SIGNOFF_OUT).log | tail -1 | grep -q '^SIGNOFF PARTIAL'

# PICTURE
# The ECO's layout without wiring, with every cell that the ECO added marked.
ECO_PICTURE = runs/$(DESIGN_NAME)_$(ECO).png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DEF) $(ECO_ROUTED_CELLS) flow/eco_picture.tcl flow/eco_picture.py
	DEF_IN=$(ECO_FINAL_DEF) IMAGE=$(ECO_FLOW_DIR)/cells.png $(PICTURE) flow/eco_picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ECO_FLOW_DIR)/picture.log; exit 1; }
	DEF_IN=$(ECO_FINAL_DEF) ECO_CELLS=$(ECO_ROUTED_CELLS) IMAGE_IN=$(ECO_FLOW_DIR)/cells.png IMAGE_OUT=$@ \
	  klayout -zz -r flow/eco_picture.py

# SELF-TEST OF THE ECO PROCEDURES
# The report readers of flow/eco_lib.tcl, which every ECO stage uses, count
# the written cases and stop on a missing report.
.PHONY: eco-lib-selftest
eco-lib-selftest:
	tclsh tests/eco_lib_selftest.tcl $(BUILD_DIR)/eco_lib_selftest
