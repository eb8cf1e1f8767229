# ECO 2: notice of a rejected vertex limit, in metal on release 3.1's routed database

ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_LINT = $(ECO2_DIR)/lint
ECO2_PATCH = eco/eco2/eco2.patch
ECO2_TB_PATCH = eco/eco2/eco2_tb.patch
ECO2_CONFIG = signoff/mcd_compact_eco2.toml
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))')
ECO2_RELEASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1g.json"))["files"]))')
ECO2_CELL_MODELS = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
ECO2_SYNTH = $(ECO2_DIR)/synth
ECO2_SDC = constraints/func_1g.sdc
ECO2_RELEASE ?= build/flow-compact/run
ECO2_BASE = $(ECO2_DIR)/release

.PHONY: eco2-source eco2-lint eco2-function eco2-synth eco2-change eco2-dry-check

# Copy the sources, apply the patch and then the testbench's patch without fuzz, run the
# register model's cases, and see that the patched model writes every trace case as it stands
# and that the design description matches the copy's 1 GHz one
eco2-source:
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model doc tests design.json design_1g.json $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO2_TB_PATCH)
	cd $(ECO2_SRC) && $(PYTHON) model/registers.py
	cd $(ECO2_SRC) && $(PYTHON) model/make_cases.py > ../make_cases.log
	tail -n 1 $(ECO2_DIR)/make_cases.log
	diff -r tests/cases $(ECO2_SRC)/tests/cases
	$(PYTHON) -c 'import json, sys; copy, eco = (json.dumps(json.load(open(f)), sort_keys=True) for f in sys.argv[1:]); \
	    sys.exit(copy != eco.replace("$(ECO2_SRC)/", ""))' $(ECO2_SRC)/design_1g.json eco/eco2/design.json
	@echo "eco2-source: patched copy in $(ECO2_SRC), every trace case unchanged"

# Lint and elaborate the patched RTL, and allow no warning that release 3.1's RTL does not give
eco2-lint:
	@test -f $(ECO2_SRC)/rtl/mcd_regs.sv || { echo "eco2-lint: no patched copy, run make eco2-source first"; exit 1; }
	rm -rf $(ECO2_LINT) && mkdir -p $(ECO2_LINT)
	$(VERILATE) --lint-only -Wall --top-module mcd $(ECO2_RELEASE_RTL) $(ECO2_CELL_MODELS) > $(ECO2_LINT)/release.log 2>&1; \
	    echo $$? > $(ECO2_LINT)/release.status
	$(VERILATE) --lint-only -Wall --top-module mcd $(ECO2_RTL) $(ECO2_CELL_MODELS) > $(ECO2_LINT)/patched.log 2>&1; \
	    echo $$? > $(ECO2_LINT)/patched.status
	@for run in release patched; do \
	    if [ "$$(cat $(ECO2_LINT)/$$run.status)" -gt 1 ] || grep '^%Error' $(ECO2_LINT)/$$run.log | grep -v 'Exiting due to'; then \
	        echo "eco2-lint: the $$run RTL does not elaborate, see $(ECO2_LINT)/$$run.log"; exit 1; fi; \
	done
	@for run in release patched; do \
	    grep '^%Warning' $(ECO2_LINT)/$$run.log | sed -E 's#$(ECO2_SRC)/##; s#:[0-9]+:[0-9]+:#:#' | sort > $(ECO2_LINT)/$$run.txt; \
	    echo "eco2-lint: $$run RTL elaborates with $$(wc -l < $(ECO2_LINT)/$$run.txt) warnings"; \
	done
	@if comm -13 $(ECO2_LINT)/release.txt $(ECO2_LINT)/patched.txt | grep .; then \
	    echo "eco2-lint: the patch brings the warnings above"; exit 1; fi
	@echo "eco2-lint: the patched RTL brings no new warning"

# Function checks of the patched copy: the bench's twelve runs at the 1 GHz core period
eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/ci/eco2-function -j 4

# Flat synthesis of the patched RTL with the release's settings and the compact layout's
# constraints, and its reference
eco2-synth: $(FLOW_PLATFORM)/macros.txt
	@test -f $(ECO2_SRC)/rtl/mcd_regs.sv || { echo "eco2-synth: no patched copy, run make eco2-source first"; exit 1; }
	rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	$(SYNTHESIZE) mcd $(FLOW_PLATFORM) $(ECO2_SDC) $(ECO2_SYNTH) $(FLOW_THREADS) $(ECO2_RTL) > $(ECO2_SYNTH)/synth.log 2>&1
	$(EQUIVALENCE_REFERENCE) $(ECO2_SYNTH) $(FLOW_PLATFORM) $(ECO2_RTL) > $(ECO2_SYNTH)/reference.log 2>&1
	@echo "eco2-synth: $$(grep -c '^ *[A-Za-z0-9_]*_ASAP7' $(ECO2_SYNTH)/mcd.v) cells in $(ECO2_SYNTH)/mcd.v"

# Gate change by fan-in cones on release 3.1's final netlist, mapped onto unused spares
eco2-change:
	mkdir -p $(ECO2_BASE)
	cp -p $(ECO2_RELEASE)/8_final.v $(ECO2_RELEASE)/8_final.def $(ECO2_BASE)/
	$(PYTHON) eco/eco2/derive.py --released $(ECO2_BASE)/8_final.v --def $(ECO2_BASE)/8_final.def \
	    --patched $(ECO2_SYNTH)/mcd.v --lef $(FLOW_PLATFORM)/lef --endpoints eco/eco2/endpoints.txt \
	    --liberty $(FLOW_PLATFORM)/lib/slow --gates eco/eco2/gates.txt \
	    --settings flow/settings_compact.tcl --base-used flow/spares_used.txt --used eco/eco2/spares_used.txt \
	    --tcl $(ECO2_DIR)/change.tcl --report $(ECO2_DIR)/change.txt

# Apply the change to a copy of the release database, write nothing back, and see that every
# connection holds while no cell is added, removed, moved or resized
eco2-dry-check:
	mkdir -p $(ECO2_DIR)/dry
	cp $(ECO2_RELEASE)/8_final.odb $(ECO2_DIR)/dry/8_final.odb
	ECO2_COPY=$(ECO2_DIR)/dry/8_final.odb ECO2_CHANGE=$(ECO2_DIR)/change.tcl \
	    $(LAYOUT) -log $(ECO2_DIR)/dry/dry_check.log eco/eco2/dry_check.tcl
	rm -f $(ECO2_DIR)/dry/8_final.odb
