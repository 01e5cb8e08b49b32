# PATCHED SOURCES
# ECO 1 changes the RTL, the model, the bench and the proofs of the
# equivalent mutants only through eco/eco1.patch, applied to a copy of rtl/,
# model/, tb/ and tests/formal/ in the build folder, so that the frozen
# sources still rebuild release 1.1. Both levels read the same copy.
# The copy is redone when the patch or a source it copies changes content.
ECO = eco1
ECO_PATCH = eco/$(ECO).patch
ECO_SRC = build/$(ECO)/src
ECO_COPIED = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/formal/*))
ECO_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# A copy takes its patches in order. Both CI legs check its stamp at once,
# so each writes its own temporary.
define patched_copy
$(1).sum: $$(ECO_COPIED) $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_COPIED) $(2) > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(1)/.applied: $(1).sum
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl model tb $(1)/
	mkdir -p $(1)/tests
	cp -r tests/formal $(1)/tests/
	for patch in $(2); do patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; done
	@touch $$@
endef
$(eval $(call patched_copy,$(ECO_SRC),$(ECO_PATCH)))

$(ECO_RTL_FILES): $(ECO_SRC)/.applied ;

.PHONY: eco-src eco-vectors
eco-src: $(ECO_SRC)/.applied

# BENCH VECTORS
# The bench of each ECO level reads vectors that the patched model writes.
ECO_VECTORS_combining_core = $(ECO_SRC)/tests/cases/bench
ECO_VECTORS_combining_core_a12 = $(ECO_SRC)/tests/cases/bench_a12
ECO_VECTORS = $(ECO_VECTORS_$(LEVEL))

define bench_vectors
$(2)/.written: $(1)/.applied
	rm -rf $(2)
	mkdir -p $(2)
	cd $(1) && python3 model/gen_vectors.py --antennas $$(ANTENNAS) \
	  --out $(patsubst $(1)/%,%,$(2)) > $$(CURDIR)/$(2).log 2>&1 \
	  || { tail -20 $$(CURDIR)/$(2).log; exit 1; }
	@touch $$@
endef
$(eval $(call bench_vectors,$(ECO_SRC),$(ECO_VECTORS)))

eco-vectors: $(ECO_VECTORS)/.written

# RELEASE 1.1 REBUILT
# The frozen sources must still give release 1.1's synthesized and routed
# netlists byte for byte, which the ECO starts from. The hashes are those of
# the rebuilt release; the ten-antenna routed netlist's equals the release
# run's hand-off netlist. The routed DEF's hash, held as well since the
# metal-only releases are judged by their wires, is that of CI run 70, which
# the working build gave too.
RELEASE_HASHES = eco/release_1_1.sha256

.PHONY: check-release
check-release: $(NETLIST) $(FINAL_NETLIST) $(FINAL_DEF)
	grep -F -e ' $(NETLIST)' -e ' $(FINAL_NETLIST)' -e ' $(FINAL_DEF)' $(RELEASE_HASHES) > $(BUILD_DIR)/release_1_1.sha256
	@[ $$(wc -l < $(BUILD_DIR)/release_1_1.sha256) -eq 3 ] || { echo "check-release: no hashes for $(LEVEL)"; exit 1; }
	sha256sum -c $(BUILD_DIR)/release_1_1.sha256

# RELEASE 1.2 REBUILT
# The ECO stage must still give release 1.2's synthesized and routed netlists
# byte for byte, which the rev2 step starts from. The hashes are those of
# release runs 38 and 39; the routed DEF's is that of CI run 70.
RELEASE_1_2_HASHES = eco/release_1_2.sha256

.PHONY: check-release-1-2 check-release-selftest
# Its files are named in flow/eco.mk, which is read after this one, so their
# prerequisites are given there.
check-release-1-2:
	grep -F -e ' $(ECO_NETLIST)' -e ' $(ECO_FINAL_NETLIST)' -e ' $(ECO_FINAL_DEF)' $(RELEASE_1_2_HASHES) > $(BUILD_DIR)/release_1_2.sha256
	@[ $$(wc -l < $(BUILD_DIR)/release_1_2.sha256) -eq 3 ] || { echo "check-release-1-2: no hashes for $(LEVEL)"; exit 1; }
	sha256sum -c $(BUILD_DIR)/release_1_2.sha256

# Each held netlist and DEF, with one character changed in a scratch copy,
# must fail its hash.
RELEASE_SELFTEST_DIR = $(BUILD_DIR)/release_selftest

check-release-selftest: $(NETLIST) $(FINAL_NETLIST) $(FINAL_DEF)
	@rm -rf $(RELEASE_SELFTEST_DIR)
	@status=0; for pair in $(RELEASE_HASHES):$(NETLIST) $(RELEASE_HASHES):$(FINAL_NETLIST) $(RELEASE_HASHES):$(FINAL_DEF) \
	  $(RELEASE_1_2_HASHES):$(ECO_NETLIST) $(RELEASE_1_2_HASHES):$(ECO_FINAL_NETLIST) $(RELEASE_1_2_HASHES):$(ECO_FINAL_DEF) \
	  $(RELEASE_1_3_HASHES):$(REV2_FINAL_NETLIST) $(RELEASE_1_3_HASHES):$(REV2_FINAL_DEF) \
	  $(RELEASE_1_4_HASHES):$(REV3_NETLIST) $(RELEASE_1_4_HASHES):$(REV3_FINAL_NETLIST) $(RELEASE_1_4_HASHES):$(REV3_FINAL_DEF); do \
	  hashes=$${pair%%:*}; file=$${pair#*:}; \
	  mkdir -p $(RELEASE_SELFTEST_DIR)/$$(dirname $$file); \
	  sed '1s/./X/' $$file > $(RELEASE_SELFTEST_DIR)/$$file; \
	  grep -F " $$file" $$hashes | sed 's#  #  $(RELEASE_SELFTEST_DIR)/#' > $(RELEASE_SELFTEST_DIR)/hash.txt; \
	  [ -s $(RELEASE_SELFTEST_DIR)/hash.txt ] || { echo "$$file: no hash in $$hashes, a miss"; status=1; continue; }; \
	  if sha256sum --quiet -c $(RELEASE_SELFTEST_DIR)/hash.txt > /dev/null 2>&1; then \
	    echo "$$file with one character changed: passed, a miss"; status=1; \
	  else echo "$$file with one character changed: failed its hash in $$hashes"; fi; \
	done; exit $$status
