# ECO EQUIVALENCE
# eqcheck proves the ECO's routed netlist against a reference that gatesyn
# writes from the patched RTL, guided by the inner stages of the patched
# synthesis, with the job of tools/equiv.mk. The netlists are named by their
# full paths and marked old, so that the call neither remakes them nor reads
# the frozen synthesis stamp, which the patched RTL list would rewrite.
ECO_EQUIV_DIR = $(ECO_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST) $(ECO_FINAL_NETLIST)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	$(MAKE) equiv RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(CURDIR)/$(ECO_NETLIST) \
	  EQUIV_NETLIST=$(CURDIR)/$(ECO_FINAL_NETLIST) EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(ECO_EQUIV_DIR) \
	  -o $(CURDIR)/$(ECO_NETLIST) -o $(CURDIR)/$(ECO_FINAL_NETLIST)

# The rev2 layout's netlist against the same reference. Its spare cells drive
# nothing, so they take no part in the proof.
REV2_EQUIV_DIR = $(REV2_DIR)/equiv

.PHONY: rev2-equiv
rev2-equiv: $(ECO_NETLIST) $(REV2_FINAL_NETLIST)
	@mkdir -p $(REV2_EQUIV_DIR)/in
	$(MAKE) equiv RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$(CURDIR)/$(ECO_NETLIST) \
	  EQUIV_NETLIST=$(CURDIR)/$(REV2_FINAL_NETLIST) EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(REV2_EQUIV_DIR) \
	  -o $(CURDIR)/$(ECO_NETLIST) -o $(CURDIR)/$(REV2_FINAL_NETLIST)

# The rev3 layout's netlist against a reference that gatesyn writes from the
# twice-patched RTL, guided by the inner stages of its synthesis. The used
# spare gates take part in the proof, the free ones drive nothing.
REV3_EQUIV_DIR = $(REV3_DIR)/equiv

.PHONY: rev3-equiv
rev3-equiv: $(REV3_NETLIST) $(REV3_FINAL_NETLIST)
	@mkdir -p $(REV3_EQUIV_DIR)/in
	$(MAKE) equiv RTL_FILES="$(REV3_RTL_FILES)" NETLIST=$(CURDIR)/$(REV3_NETLIST) \
	  EQUIV_NETLIST=$(CURDIR)/$(REV3_FINAL_NETLIST) EQUIV_STAGES=$(REV3_SYNTH_DIR)/stages EQUIV_DIR=$(REV3_EQUIV_DIR) \
	  -o $(CURDIR)/$(REV3_NETLIST) -o $(CURDIR)/$(REV3_FINAL_NETLIST)

# The rev4 layout's netlist against a reference that gatesyn writes from the
# thrice-patched RTL, guided by the inner stages of its synthesis, which the
# ECO stage ran in the ECO 3 folder. The delay cells of the shift mode are
# buffers, so they take part in the proof like any other.
REV4_EQUIV_DIR = $(REV4_DIR)/equiv

.PHONY: rev4-equiv
rev4-equiv: $(REV4_NETLIST) $(REV4_FINAL_NETLIST)
	@mkdir -p $(REV4_EQUIV_DIR)/in
	$(MAKE) equiv RTL_FILES="$(REV4_RTL_FILES)" NETLIST=$(REV4_NETLIST) \
	  EQUIV_NETLIST=$(CURDIR)/$(REV4_FINAL_NETLIST) EQUIV_STAGES=$(REV4_ECO_DIR)/synth/stages EQUIV_DIR=$(REV4_EQUIV_DIR) \
	  -o $(REV4_NETLIST) -o $(CURDIR)/$(REV4_FINAL_NETLIST)
