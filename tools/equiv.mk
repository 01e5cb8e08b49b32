# EQUIVALENCE
# eqcheck proves a netlist of the layout (the placed one unless EQUIV_NETLIST
# names another) against a reference that gatesyn writes
# from the RTL, guided by the inner stages of the synthesis run. It refuses a
# path through a symbolic link and inputs in its working folder, so it runs in
# the real path of EQUIV_DIR with its inputs in the folder in/ below.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_THREADS = 4
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_REFERENCE = $(EQUIV_DIR)/in/reference.v
EQUIV_NETLIST ?= $(PLACED_NETLIST)

# The scan outputs are taken off both sides and the job holds scan_en at 0,
# because the scan flops and chains belong to the layout and the RTL ties
# scan_out to 0.
SCAN_OUTPUTS = scan_out

.PHONY: equiv
equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST) $(NETLIST) tools/equiv.yaml tools/drop_ports.py
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/layout.v $(SCAN_OUTPUTS)
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(LIB_FILES)))|" \
	  -e "s|@STAGES@|$$(realpath $(EQUIV_STAGES))|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))"; rm -f report.json eqcheck.log; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt; exit $$status

$(EQUIV_REFERENCE): $(RTL_FILES) $(LIB_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/findings.txt --threads $(EQUIV_THREADS) -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
