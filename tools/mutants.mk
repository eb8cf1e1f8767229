# Equivalence proofs of the testbench's surviving mutants (tests/mutants/*.patch)
#
# make mutant-proofs       each mutant against the unmutated design, synthesized alike; fails unless
#                          every proof of eqcheck exits 0
# make mutant-proofs-test  the same driver on a mutant that the ports see; fails unless that proof fails
#
# Included from tools/tools.mk. Everything is built under MUTANT_DIR, from copies of the RTL.

MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 4
# mcd_merge_sorter: the module alone (the mutants change nothing else); mcd: the whole top
MUTANT_TOP ?= mcd_merge_sorter
MUTANT_PROOFS ?= merge_sorter_16 merge_sorter_103
MUTANT_OBSERVABLE ?= observable_write_data
MUTANT_PLATFORM = $(MUTANT_DIR)/platform
MUTANT_EQUIVALENCE = bash tools/mutant_equivalence.sh
MUTANT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: mutant-proofs mutant-proofs-test mutant-design

$(MUTANT_PLATFORM)/macros.txt: flow/macro_set.tcl
	tclsh flow/macro_set.tcl $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 $(MUTANT_PLATFORM) > $(MUTANT_DIR)/platform.log

mutant-design: $(MUTANT_PLATFORM)/macros.txt
	$(MUTANT_EQUIVALENCE) synth $(MUTANT_DIR)/$(MUTANT_TOP)/design - $(MUTANT_PLATFORM) $(MUTANT_THREADS) $(MUTANT_TOP) $(MUTANT_RTL)

# Run every proof, then fail if any did not exit 0
mutant-proofs: mutant-design
	@failed=; for name in $(MUTANT_PROOFS); do \
	    out=$(MUTANT_DIR)/$(MUTANT_TOP)/$$name; \
	    $(MUTANT_EQUIVALENCE) synth $$out tests/mutants/$$name.patch $(MUTANT_PLATFORM) $(MUTANT_THREADS) $(MUTANT_TOP) $(MUTANT_RTL) \
	        && $(MUTANT_EQUIVALENCE) prove $(MUTANT_DIR)/$(MUTANT_TOP)/design $$out $$out/proof $(MUTANT_PLATFORM) $(MUTANT_THREADS) $(MUTANT_TOP) \
	        || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL, not proved:$$failed"; exit 1; fi; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOFS)) mutants equal to the design at the ports of $(MUTANT_TOP)"

# The driver has to fail on a mutant that the ports see, with eqcheck's exit 1 (not equivalent)
mutant-proofs-test: mutant-design
	@out=$(MUTANT_DIR)/$(MUTANT_TOP)/$(MUTANT_OBSERVABLE); \
	$(MUTANT_EQUIVALENCE) synth $$out tests/mutants/$(MUTANT_OBSERVABLE).patch $(MUTANT_PLATFORM) $(MUTANT_THREADS) $(MUTANT_TOP) $(MUTANT_RTL); \
	set +e; $(MUTANT_EQUIVALENCE) prove $(MUTANT_DIR)/$(MUTANT_TOP)/design $$out $$out/proof $(MUTANT_PLATFORM) $(MUTANT_THREADS) $(MUTANT_TOP); \
	status=$$?; set -e; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-test: FAIL, eqcheck gave $$status on $(MUTANT_OBSERVABLE), not 1"; exit 1; fi; \
	echo "mutant-proofs-test: PASS, the driver fails on $(MUTANT_OBSERVABLE) (eqcheck exit 1)"
