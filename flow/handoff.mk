# HAND-OFF VIEWS
# A LEF abstract, parasitics and a Liberty timing model for each corner, the
# pin order table and the scan chains, all written from the routed block. The
# views' SDC leaves out the driving cells, which would otherwise be counted
# into every arc from an input. The shift-mode models, at the slow and the
# fast corner, time the scan ports and scan_en at the tester's period.
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow typ fast
SHIFT_CORNERS = slow fast
SHIFT_SDC_FILE = constraints/shift.sdc
VIEW_LIBS_slow = $(LIB_FILES)
VIEW_LIBS_typ = $(TYP_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_PINS = $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv
VIEW_SCAN = $(VIEWS_DIR)/$(DESIGN_NAME)_scan.txt
VIEW_FILES = $(VIEW_LEF) $(VIEW_PINS) $(VIEW_SCAN) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)

.PHONY: views views-commit handoff check-views check-views-selftest report-scan-enable
views: $(VIEW_FILES)

$(VIEWS_DIR)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/views_shift.sdc: $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# PARASITICS
# The kit's extraction rules are nominal only. Sign-off scales their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one and keeps
# the resistance, and the views' parasitics are scaled alike.
CAPACITANCE_SCALE_slow = 1.12
CAPACITANCE_SCALE_typ = 1
CAPACITANCE_SCALE_fast = 0.88

$(VIEWS_DIR)/nominal.spef: $(FINAL_DEF) flow/extract.tcl
	@mkdir -p $(@D)
	DEF_IN=$(FINAL_DEF) SPEF_OUT=$@ $(EXTRACTION) flow/extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/extract.log; rm -f $@; exit 1; }
	@grep -q '^\*C_UNIT 1 PF$$' $@ || { echo "$@ has no capacitance unit of 1 PF"; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DIR)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAPACITANCE_SCALE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(CAPACITANCE_SCALE_$*) PF$$' $@ || { echo "$@: no capacitance scale for corner $*"; rm -f $@; exit 1; }

# TIMING MODELS AND ABSTRACT
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_DIR)/views.sdc flow/views.tcl
	DB_IN=$(FINAL_DB) CORNER=$* VIEW_MODE=func VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEWS_DIR)/views.sdc \
	  SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef LIB_OUT=$@ \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.lib: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_DIR)/views_shift.sdc flow/views.tcl
	DB_IN=$(FINAL_DB) CORNER=$* VIEW_MODE=shift VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEWS_DIR)/views_shift.sdc \
	  SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef LIB_OUT=$@ \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/shift_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/shift_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/abstract.lef: $(FINAL_DB) flow/abstract.tcl
	@mkdir -p $(@D)
	DB_IN=$(FINAL_DB) LEF_OUT=$@ $(LAYOUT) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; rm -f $@; exit 1; }

$(VIEW_LEF): $(VIEWS_DIR)/abstract.lef flow/abstract_lef.py
	python3 flow/abstract_lef.py $< $@

# PINS AND SCAN CHAINS
$(VIEW_PINS): $(FINAL_DEF) flow/pin_table.py flow/check_pins.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py $(FINAL_DEF) $@

$(VIEW_SCAN): $(FINAL_NETLIST) $(SCAN_CHAINS) flow/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/scan_chains.py $(FINAL_NETLIST) $(SCAN_CHAINS) $@

# SELF-CONTAINED SDC
# The modes' SDC source the sign-off helper, which a chip's timer does not
# have. For each mode and corner, the helper's reference pins are taken in a
# session that reads the routed layout as sign-off does, and written into a
# copy of the SDC in place of its calls. The sessions read their inputs rather
# than depend on them, so each hand-off takes the pins afresh.
HANDOFF_SDC_DIR = $(FLOW_DIR)/handoff_sdc
HANDOFF_SDC_CORNERS = slow typ fast
HANDOFF_SDC_JOBS = 4
MODE_SDC_func = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)
handoff_sdc_cases = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode)_$(corner)))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
HANDOFF_SDC_FILES = $(foreach case,$(handoff_sdc_cases),$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(case).sdc)
REFERENCE_TIMER = openroad -no_init -no_splash -exit -threads 1
HANDOFF_TIMER = sta -no_init -no_splash -exit

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-selftest \
  $(addprefix handoff-sdc-,$(handoff_sdc_cases)) $(addprefix check-handoff-sdc-,$(handoff_sdc_cases))

$(addprefix handoff-sdc-,$(handoff_sdc_cases)): handoff-sdc-%:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@rm -f $(HANDOFF_SDC_DIR)/$*.facts
	DEF_IN=$(FINAL_DEF) VIEW_LIB_FILES="$(VIEW_LIBS_$(call corner_of,$*))" \
	  SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call corner_of,$*).spef SDC_IN=$(MODE_SDC_$(call mode_of,$*)) \
	  FACTS_OUT=$(HANDOFF_SDC_DIR)/$*.facts $(REFERENCE_TIMER) flow/sdc_timing.tcl > $(HANDOFF_SDC_DIR)/$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_SDC_DIR)/$*.log; rm -f $(HANDOFF_SDC_DIR)/$*.facts; exit 1; }

handoff-sdc: $(addprefix handoff-sdc-,$(handoff_sdc_cases))
	@for case in $(handoff_sdc_cases); do \
	  mode=$${case%_*}; corner=$${case#*_}; sdc=$(MODE_SDC_func); [ $$mode = shift ] && sdc=$(MODE_SDC_shift); \
	  python3 flow/handoff_sdc.py --sdc $$sdc --corner $$corner \
	    $(foreach corner,$(HANDOFF_SDC_CORNERS),--facts $(corner) $(HANDOFF_SDC_DIR)/$${mode}_$(corner).facts) \
	    --spef $(DESIGN_NAME)_$$corner.spef --out $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$$case.sdc || exit 1; \
	  echo "$(DESIGN_NAME)_$$case.sdc: $$(grep '^reference' $(HANDOFF_SDC_DIR)/$$case.facts | cut -d' ' -f3- | paste -sd' ')"; \
	done

# The routed netlist, the corner's libraries and parasitics and the hand-off
# SDC alone are read in OpenSTA, which must report no error or warning, must
# not hold the helper afterwards, and must give the worst setup and hold
# slacks of the sign-off session that took the pins, over all paths and over
# the port paths. Both timers print six digits in ns, and the tolerance is
# that last digit, 1 fs.
HANDOFF_SDC_TOLERANCE = 0.000001

define handoff_sdc_timing
	-@rm -f $(2).facts; VIEW_LIB_FILES="$(VIEW_LIBS_$(call corner_of,$(3)))" NETLIST=$(FINAL_NETLIST) \
	  SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call corner_of,$(3)).spef SDC_IN=$(1) FACTS_OUT=$(2).facts \
	  $(HANDOFF_TIMER) flow/sdc_timing.tcl > $(2).log 2>&1 || echo "Error: OpenSTA stopped on $(1)" >> $(2).log
endef

handoff_sdc_compare = python3 flow/check_handoff_sdc.py --sdc $(1) --log $(2).log --facts $(2).facts \
  --reference $(HANDOFF_SDC_DIR)/$(3).facts --tolerance $(HANDOFF_SDC_TOLERANCE) --name $(DESIGN_NAME)_$(3)

$(addprefix check-handoff-sdc-,$(handoff_sdc_cases)): check-handoff-sdc-%:
	$(call handoff_sdc_timing,$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$*.sdc,$(HANDOFF_SDC_DIR)/check_$*,$*)
	@$(call handoff_sdc_compare,$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$*.sdc,$(HANDOFF_SDC_DIR)/check_$*,$*) \
	  > $(HANDOFF_SDC_DIR)/check_$*.txt; status=$$?; cat $(HANDOFF_SDC_DIR)/check_$*.txt; exit $$status

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(handoff_sdc_cases))

# A copy that still sources the helper, and one with a reference pin's name
# misspelled, must each fail with their own message.
HANDOFF_SDC_SELFTEST_DIR = $(HANDOFF_SDC_DIR)/selftest

check-handoff-sdc-selftest:
	@mkdir -p $(HANDOFF_SDC_SELFTEST_DIR)
	sed 's|^set_propagated_clock \[all_clocks\]$$|source /opt/signoff/sdc.tcl\n&|' \
	  $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func_slow.sdc > $(HANDOFF_SDC_SELFTEST_DIR)/sourced.sdc
	@! cmp -s $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func_slow.sdc $(HANDOFF_SDC_SELFTEST_DIR)/sourced.sdc \
	  || { echo "fault not planted"; exit 1; }
	$(call handoff_sdc_timing,$(HANDOFF_SDC_SELFTEST_DIR)/sourced.sdc,$(HANDOFF_SDC_SELFTEST_DIR)/sourced,func_slow)
	$(call expect_failure,$(call handoff_sdc_compare,$(HANDOFF_SDC_SELFTEST_DIR)/sourced.sdc,\
	  $(HANDOFF_SDC_SELFTEST_DIR)/sourced,func_slow),$(HANDOFF_SDC_SELFTEST_DIR)/sourced.txt,FAIL  .*reads no other file)
	sed '0,/-reference_pin \[get_pins {\([^}]*\)_\/CLK}\]/s//-reference_pin [get_pins {\1\/CLK}]/' \
	  $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func_slow.sdc > $(HANDOFF_SDC_SELFTEST_DIR)/misspelled.sdc
	@! cmp -s $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func_slow.sdc $(HANDOFF_SDC_SELFTEST_DIR)/misspelled.sdc \
	  || { echo "fault not planted"; exit 1; }
	$(call handoff_sdc_timing,$(HANDOFF_SDC_SELFTEST_DIR)/misspelled.sdc,$(HANDOFF_SDC_SELFTEST_DIR)/misspelled,func_slow)
	$(call expect_failure,$(call handoff_sdc_compare,$(HANDOFF_SDC_SELFTEST_DIR)/misspelled.sdc,\
	  $(HANDOFF_SDC_SELFTEST_DIR)/misspelled,func_slow),$(HANDOFF_SDC_SELFTEST_DIR)/misspelled.txt,FAIL  .*no error or warning)

# HAND-OFF FOLDER
# Every view, the GDS, the layout netlist and the self-contained SDC of both
# modes at each corner, with a manifest. The SDC are written and checked
# first, their sessions side by side. The manifest names the sign-off run
# only if that run started after the views were written, as the signoff
# target orders it.
HANDOFF_DIR = $(BUILD_DIR)/handoff
# Files that a layout step adds to its folder, such as the spare-cell table.
HANDOFF_EXTRA ?=

handoff: views $(FINAL_GDS) $(FINAL_NETLIST)
	rm -rf $(HANDOFF_DIR)
	$(MAKE) -j $(HANDOFF_SDC_JOBS) handoff-sdc $(LAYOUT_OLD)
	$(MAKE) -k -j $(HANDOFF_SDC_JOBS) check-handoff-sdc $(LAYOUT_OLD)
	@mkdir -p $(HANDOFF_DIR)
	cp -p $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp -p $(FINAL_NETLIST) $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp -p $(VIEW_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/
	$(if $(HANDOFF_EXTRA),cp -p $(HANDOFF_EXTRA) $(HANDOFF_DIR)/)
	python3 flow/manifest.py $(HANDOFF_DIR) $(SIGNOFF_DIR) $(DESIGN_NAME)

# COMMITTED VIEWS
# The LEF, the slow and fast models of both modes and the pin table are kept
# in views/, and sign-off's rebuilt check compares them with those of each run.
COMMITTED_DIR = views
COMMITTED_CORNERS = slow fast
COMMITTED_LEF = $(COMMITTED_DIR)/$(DESIGN_NAME).lef
COMMITTED_LIB_slow = $(COMMITTED_DIR)/$(DESIGN_NAME)_slow.lib
COMMITTED_LIB_fast = $(COMMITTED_DIR)/$(DESIGN_NAME)_fast.lib
COMMITTED_SHIFT_LIB_slow = $(COMMITTED_DIR)/$(DESIGN_NAME)_shift_slow.lib
COMMITTED_SHIFT_LIB_fast = $(COMMITTED_DIR)/$(DESIGN_NAME)_shift_fast.lib
COMMITTED_LIBS = $(COMMITTED_LIB_slow) $(COMMITTED_LIB_fast) $(COMMITTED_SHIFT_LIB_slow) $(COMMITTED_SHIFT_LIB_fast)

views-commit: $(VIEW_LEF) $(VIEW_PINS) $(foreach corner,$(COMMITTED_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib \
  $(VIEWS_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/
	@ls -l $(addprefix $(COMMITTED_DIR)/,$(notdir $^))

# VIEW CHECK
# Each committed model is timed in a wrapper and the routed block at its
# corner under the same SDC and parasitics, from or to four boundary ports at
# both sides, and the shift models from or to the scan ports of a clk chain and
# of the hclk chain and from scan_en. The functional models are up to 10 ps
# pessimistic on the AHB address inputs, because the model writer
# characterizes each input with the others at the table's largest transition,
# so 20 ps is allowed. A session that fails leaves a missing or short report,
# which the comparison fails on.
VIEW_PORTS = ch_sample[20] dm_sample[5] haddr[3] hrdata[3]
VIEW_SHIFT_PORTS = scan_in[3] scan_out[3] scan_in[15] scan_out[15] scan_en
VIEW_TOLERANCE = 0.02
VIEW_CHECKS_DIR = $(CHECKS_DIR)/views
VIEW_SELFTEST_DIR = $(VIEW_CHECKS_DIR)/selftest

# In the wrapper, all_registers finds the model's own instance, so the shift
# mode's setup bounds between the register groups of clk and hclk would cover
# every arc of the model. They bound paths inside the block only, and the
# wrapper's copy of the SDC leaves them out.
$(VIEWS_DIR)/views_shift_model.sdc: $(VIEWS_DIR)/views_shift.sdc
	grep -v -e '-from \$$clk_registers' -e '-from \$$hclk_registers' $< > $@
	@[ $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq 2 ] || { echo "$@: not the two bounds left out"; rm -f $@; exit 1; }

shift_wrapper_sdc = $(VIEWS_DIR)/views_shift_model.sdc

# Corner, report, then the mode's views SDC and ports.
define flat_timing
	-@rm -f $(2); DB_IN=$(FINAL_DB) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef \
	  VIEW_SDC=$(3) ARCS="$(4)" REPORT=$(2) $(LAYOUT) flow/time_arcs.tcl > $(2:.txt=.log) 2>&1 \
	  || { echo "flat timing at $(1) failed"; tail -3 $(2:.txt=.log) 2>/dev/null || true; }
endef

# Model, report, then the mode's views SDC and ports.
define model_timing
	-@rm -f $(2) $(2:.txt=.v); python3 flow/model_wrapper.py $(1) $(2:.txt=.v) && MODEL_LIB=$(1) MODEL_LEF=$(COMMITTED_LEF) \
	  WRAPPER=$(2:.txt=.v) VIEW_SDC=$(3) ARCS="$(4)" REPORT=$(2) \
	  $(LAYOUT) flow/time_arcs.tcl > $(2:.txt=.log) 2>&1 || { echo "timing of $(1) in a wrapper failed"; tail -3 $(2:.txt=.log) 2>/dev/null || true; }
endef

# The LEF, the four models (functional slow and fast, shift slow and fast),
# then the flat and model reports in that order.
view_check = python3 flow/check_views.py --def $(FINAL_DEF) --lef $(1) $(foreach lib,$(2),--lib $(lib)) \
  --timing slow $(word 1,$(3)) $(word 2,$(3)) --timing fast $(word 3,$(3)) $(word 4,$(3)) \
  --shift-timing slow $(word 5,$(3)) $(word 6,$(3)) --shift-timing fast $(word 7,$(3)) $(word 8,$(3)) \
  --ports "$(VIEW_PORTS)" --shift-ports "$(VIEW_SHIFT_PORTS)" --tolerance $(VIEW_TOLERANCE) --name $(DESIGN_NAME)
good_reports = $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_CHECKS_DIR)/flat_$(mode)_$(corner).txt \
  $(VIEW_CHECKS_DIR)/model_$(mode)_$(corner).txt))
good_libs = $(COMMITTED_LIBS)
# The good reports with the one at place $(1) replaced by $(2)
with_report = $(wordlist 1,$(shell expr $(1) - 1),$(good_reports)) $(2) $(wordlist $(shell expr $(1) + 1),8,$(good_reports))

check-views: $(VIEWS_DIR)/views.sdc $(VIEWS_DIR)/views_shift.sdc $(VIEWS_DIR)/views_shift_model.sdc \
  $(foreach corner,$(COMMITTED_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	@mkdir -p $(VIEW_CHECKS_DIR)
	$(call flat_timing,slow,$(VIEW_CHECKS_DIR)/flat_func_slow.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call model_timing,$(COMMITTED_LIB_slow),$(VIEW_CHECKS_DIR)/model_func_slow.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call flat_timing,fast,$(VIEW_CHECKS_DIR)/flat_func_fast.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call model_timing,$(COMMITTED_LIB_fast),$(VIEW_CHECKS_DIR)/model_func_fast.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call flat_timing,slow,$(VIEW_CHECKS_DIR)/flat_shift_slow.txt,$(VIEWS_DIR)/views_shift.sdc,$(VIEW_SHIFT_PORTS))
	$(call model_timing,$(COMMITTED_SHIFT_LIB_slow),$(VIEW_CHECKS_DIR)/model_shift_slow.txt,$(shift_wrapper_sdc),$(VIEW_SHIFT_PORTS))
	$(call flat_timing,fast,$(VIEW_CHECKS_DIR)/flat_shift_fast.txt,$(VIEWS_DIR)/views_shift.sdc,$(VIEW_SHIFT_PORTS))
	$(call model_timing,$(COMMITTED_SHIFT_LIB_fast),$(VIEW_CHECKS_DIR)/model_shift_fast.txt,$(shift_wrapper_sdc),$(VIEW_SHIFT_PORTS))
	$(call view_check,$(COMMITTED_LEF),$(good_libs),$(good_reports))

# The LEF's macro under another name, a pin moved to another layer or edge in
# a copy of the LEF, one arc shifted by 100 ps in a copy of the functional or
# the shift slow model or taken out of the functional one, a missing model and
# a report cut short must each fail with their own message. So must the
# abstract with its supply pins on the chip's layer, and the chain trace on
# two flops swapped in the stitch's file or an open scan input.
check-views-selftest: check-views $(VIEWS_DIR)/abstract.lef $(SCAN_CHAINS) $(FINAL_NETLIST)
	@mkdir -p $(VIEW_SELFTEST_DIR)
	python3 tests/views/plant_view.py lef-layer $(COMMITTED_LEF) $(VIEW_SELFTEST_DIR)/layer.lef 'ch_sample[20]' Metal4
	$(call expect_failure,$(call view_check,$(VIEW_SELFTEST_DIR)/layer.lef,$(good_libs),$(good_reports)),\
	  $(VIEW_SELFTEST_DIR)/layer.txt,FAIL  LEF pins on the layers of the DEF: 1 not)
	python3 tests/views/plant_view.py lef-mirror $(COMMITTED_LEF) $(VIEW_SELFTEST_DIR)/edge.lef dm_valid
	$(call expect_failure,$(call view_check,$(VIEW_SELFTEST_DIR)/edge.lef,$(good_libs),$(good_reports)),\
	  $(VIEW_SELFTEST_DIR)/edge.txt,FAIL  LEF pins on the edges of the DEF: 1 not)
	sed 's/^MACRO $(DESIGN_NAME)$$/MACRO $(DESIGN_NAME)_other/' $(COMMITTED_LEF) > $(VIEW_SELFTEST_DIR)/renamed.lef
	$(call expect_failure,$(call view_check,$(VIEW_SELFTEST_DIR)/renamed.lef,$(good_libs),$(good_reports)),\
	  $(VIEW_SELFTEST_DIR)/renamed.txt,FAIL  LEF macro $(DESIGN_NAME)_other)
	python3 tests/views/plant_view.py lib-shift $(COMMITTED_LIB_slow) $(VIEW_SELFTEST_DIR)/shifted.lib 'ch_sample[20]' setup_rising 0.1
	$(call model_timing,$(VIEW_SELFTEST_DIR)/shifted.lib,$(VIEW_SELFTEST_DIR)/model_shifted.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call expect_failure,$(call view_check,$(COMMITTED_LEF),$(VIEW_SELFTEST_DIR)/shifted.lib $(wordlist 2,4,$(good_libs)),\
	  $(call with_report,2,$(VIEW_SELFTEST_DIR)/model_shifted.txt)),$(VIEW_SELFTEST_DIR)/shifted.txt,FAIL  slow ch_sample)
	python3 tests/views/plant_view.py lib-shift $(COMMITTED_SHIFT_LIB_slow) $(VIEW_SELFTEST_DIR)/shift_shifted.lib 'scan_in[3]' \
	  setup_rising 0.1
	$(call model_timing,$(VIEW_SELFTEST_DIR)/shift_shifted.lib,$(VIEW_SELFTEST_DIR)/model_shift_shifted.txt,$(shift_wrapper_sdc),$(VIEW_SHIFT_PORTS))
	$(call expect_failure,$(call view_check,$(COMMITTED_LEF),$(wordlist 1,2,$(good_libs)) $(VIEW_SELFTEST_DIR)/shift_shifted.lib \
	  $(word 4,$(good_libs)),$(call with_report,6,$(VIEW_SELFTEST_DIR)/model_shift_shifted.txt)),\
	  $(VIEW_SELFTEST_DIR)/shift_shifted.txt,FAIL  shift slow scan_in\[3\] setup)
	python3 tests/views/plant_view.py lib-drop $(COMMITTED_LIB_slow) $(VIEW_SELFTEST_DIR)/dropped.lib 'dm_sample[5]'
	$(call model_timing,$(VIEW_SELFTEST_DIR)/dropped.lib,$(VIEW_SELFTEST_DIR)/model_dropped.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call expect_failure,$(call view_check,$(COMMITTED_LEF),$(VIEW_SELFTEST_DIR)/dropped.lib $(wordlist 2,4,$(good_libs)),\
	  $(call with_report,2,$(VIEW_SELFTEST_DIR)/model_dropped.txt)),$(VIEW_SELFTEST_DIR)/dropped.txt,missing arc$(comma) no path through the model)
	$(call model_timing,$(VIEW_SELFTEST_DIR)/absent.lib,$(VIEW_SELFTEST_DIR)/model_absent.txt,$(VIEWS_DIR)/views.sdc,$(VIEW_PORTS))
	$(call expect_failure,$(call view_check,$(COMMITTED_LEF),$(VIEW_SELFTEST_DIR)/absent.lib $(wordlist 2,4,$(good_libs)),\
	  $(call with_report,2,$(VIEW_SELFTEST_DIR)/model_absent.txt)),$(VIEW_SELFTEST_DIR)/absent.txt,FAIL  missing file)
	head -n 3 $(word 3,$(good_reports)) > $(VIEW_SELFTEST_DIR)/flat_short.txt
	$(call expect_failure,$(call view_check,$(COMMITTED_LEF),$(good_libs),$(call with_report,3,$(VIEW_SELFTEST_DIR)/flat_short.txt)),\
	  $(VIEW_SELFTEST_DIR)/short.txt,FAIL  cannot read)
	sed 's/LAYER TopMetal1 ;/LAYER TopMetal2 ;/' $(VIEWS_DIR)/abstract.lef > $(VIEW_SELFTEST_DIR)/top.lef
	$(call expect_failure,python3 flow/abstract_lef.py $(VIEW_SELFTEST_DIR)/top.lef $(VIEW_SELFTEST_DIR)/top_out.lef,\
	  $(VIEW_SELFTEST_DIR)/top.txt,shapes above TopMetal1)
	python3 tests/scan/corrupt_scan.py swap --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) \
	  --chains-out $(VIEW_SELFTEST_DIR)/swap_chains.txt --netlist-out $(VIEW_SELFTEST_DIR)/swap.v
	$(call expect_failure,python3 flow/scan_chains.py $(VIEW_SELFTEST_DIR)/swap.v $(VIEW_SELFTEST_DIR)/swap_chains.txt \
	  $(VIEW_SELFTEST_DIR)/swap_scan.txt,$(VIEW_SELFTEST_DIR)/swap.txt,first apart at place 101)
	python3 tests/scan/corrupt_scan.py open --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) \
	  --chains-out $(VIEW_SELFTEST_DIR)/open_chains.txt --netlist-out $(VIEW_SELFTEST_DIR)/open.v
	$(call expect_failure,python3 flow/scan_chains.py $(VIEW_SELFTEST_DIR)/open.v $(VIEW_SELFTEST_DIR)/open_chains.txt \
	  $(VIEW_SELFTEST_DIR)/open_scan.txt,$(VIEW_SELFTEST_DIR)/open.txt,reaches 0 scan inputs or ports)

# SCAN ENABLE REPORT
# The worst shift-mode setup and hold paths from scan_en at the slow and the
# fast corner, for the run record.
report-scan-enable: $(foreach corner,slow fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  DB_IN=$(FINAL_DB) CORNER=$$corner VIEW_LIB_FILES="$$libs" SPEF_IN=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
	    REPORT=$(CHECKS_DIR)/scan_enable_$$corner.txt $(LAYOUT) flow/report_scan_enable.tcl \
	    > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1 || { tail -5 $(CHECKS_DIR)/scan_enable_$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/scan_enable_$$corner.txt; \
	done
