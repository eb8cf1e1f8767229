# ECO 1: idle notice in the register bank and the crossing unit, on release 1.0's routed database

ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_OUT = $(ECO1_DIR)/run
ECO1_SYNTH = $(ECO1_DIR)/synth
ECO1_BASE = $(ECO1_DIR)/base
ECO1_DFT = $(ECO1_DIR)/dft
ECO1_PATCH = eco/eco1/eco1.patch
ECO1_CONFIG = signoff/mcd_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff-eco1
ECO1_RELEASE_OUT ?= build/signoff-eco1-release
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1/design.json"))["files"]))')

# Make targets of the flow on the ECO's layout, whose databases are written here and never by
# the flow's own rules
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_DIR) FLOW_OUT=$(ECO1_OUT) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_VIEWS=$(ECO1_DIR)/views \
    SCAN_STAGE=8_final -o $(ECO1_OUT)/8_final.odb -o $(ECO1_OUT)/8_final.gds

.PHONY: eco1-source eco1-function eco1-synth eco1-start eco1-change eco1-layout eco1-views eco1-scan eco1-checks
.PHONY: eco1-picture eco1-build signoff-eco1 release-eco1

# Copy the sources, apply the patch, and see that the patched model writes every trace case as
# it stands
eco1-source:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model doc tests design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	cd $(ECO1_SRC) && $(PYTHON) model/make_cases.py > ../make_cases.log
	diff -r tests/cases $(ECO1_SRC)/tests/cases
	$(PYTHON) -c 'import json, sys; runs = [json.load(open(f))["bench"]["plusargs"] for f in sys.argv[1:]]; sys.exit(runs[0] != runs[1])' \
	    $(ECO1_SRC)/design.json eco/eco1/design.json
	@echo "eco1-source: patched copy in $(ECO1_SRC), every trace case unchanged"

# Function checks of the patched copy, for continuous integration
eco1-function: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/ci/eco1-function -j 8

# Flat synthesis of the patched RTL with the settings of the release, and its reference
eco1-synth: $(FLOW_PLATFORM)/macros.txt
	rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH)
	$(SYNTHESIZE) mcd $(FLOW_PLATFORM) $(FLOW_SDC) $(ECO1_SYNTH) $(FLOW_THREADS) $(ECO1_RTL) > $(ECO1_SYNTH)/synth.log 2>&1
	$(EQUIVALENCE_REFERENCE) $(ECO1_SYNTH) $(FLOW_PLATFORM) $(ECO1_RTL) > $(ECO1_SYNTH)/reference.log 2>&1

# Release 1.0's routed database before fill, as its DEF and netlist
eco1-start:
	$(MAKE) --no-print-directory eco
	rm -rf $(ECO1_BASE) && mkdir -p $(ECO1_BASE)
	ECO_START=$(FLOW_OUT)/7_eco.odb ECO_BASE=$(ECO1_BASE) $(LAYOUT) -log $(ECO1_BASE)/start.log eco/eco1/start.tcl

# Gate change by fan-in cones, held to the frozen targets of the configuration
eco1-change:
	$(PYTHON) eco/eco1/derive.py --released $(ECO1_BASE)/7_eco.v --patched $(ECO1_SYNTH)/mcd.v \
	    --lef $(FLOW_PLATFORM)/lef --endpoints eco/eco1/endpoints.txt \
	    --tcl $(ECO1_DIR)/change.tcl --report $(ECO1_DIR)/change.txt --config $(ECO1_CONFIG)

# Apply the change and route it, repair on extracted wires, then fill, extraction and GDS
eco1-layout:
	rm -rf $(ECO1_OUT) && mkdir -p $(ECO1_OUT)/reports
	ECO_START=$(FLOW_OUT)/7_eco.odb ECO_CHANGE=$(ECO1_DIR)/change.tcl FLOW_OUT=$(ECO1_OUT) \
	    $(LAYOUT) -log $(ECO1_OUT)/eco1_apply.log eco/eco1/apply.tcl
	FLOW_OUT=$(ECO1_OUT) $(LAYOUT) -log $(ECO1_OUT)/7_eco.log flow/eco.tcl
	FLOW_OUT=$(ECO1_OUT) $(LAYOUT) -log $(ECO1_OUT)/8_final.log flow/finish.tcl
	klayout -zz -r flow/gds_merge.py -rd layout_def=$(ECO1_OUT)/8_final.def -rd out=$(ECO1_OUT)/8_final.gds \
	    -rd platform=$(FLOW_PLATFORM) -rd top=mcd 2>&1 | tee $(ECO1_OUT)/8_gds.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views of release 1.1 and their read-back
eco1-views:
	$(ECO1_MAKE) views
	$(ECO1_MAKE) views-check
	$(ECO1_MAKE) -j 4 views-check-test

# Shift through every chain of the ECO layout, with the lengths that its layout step records and
# the patched plan lists
eco1-scan: $(NETLIST_MODELS) tb/mcd_scan_tb.sv
	@grep -q '^scan_stitch: chain' $(ECO1_OUT)/eco1_apply.log || { echo "eco1-scan: no chain record"; exit 1; }
	$(PYTHON) eco/eco1/chains.py $(ECO1_OUT)/eco1_apply.log $(ECO1_SRC)/doc/plan_floorplan.rst
	@$(call scan_shift,$(ECO1_OUT)/8_final.v,$(ECO1_DFT)/scan)

eco1-scan: SCAN_RECORD = $(ECO1_OUT)/eco1_apply.log

# Own checks of the ECO layout: equivalence with the patched RTL, scan, four-state resets on
# the patched RTL and the ECO netlist, insertion delay and SLVT share
eco1-checks:
	$(EQUIVALENCE) $(ECO1_OUT)/8_final.v $(ECO1_SYNTH) $(FLOW_PLATFORM) $(ECO1_DIR)/equivalence 1
	$(MAKE) --no-print-directory eco1-scan
	$(ECO1_MAKE) reset-x reset-x-netlist DFT_DIR=$(ECO1_DFT) RESET_X_RTL="$(ECO1_RTL)"
	$(ECO1_MAKE) clock-check vt-check

# Picture of the ECO region
eco1-picture:
	mkdir -p $(ECO1_DIR)/picture
	ECO_PICTURE=$(ECO1_DIR)/picture ECO_CHANGE=$(ECO1_DIR)/change.tcl FLOW_OUT=$(ECO1_OUT) \
	    $(LAYOUT) -log $(ECO1_DIR)/picture/cells.log eco/eco1/region_cells.tcl
	klayout -zz -r eco/eco1/region.py -rd table=$(ECO1_DIR)/picture -rd change=$(ECO1_DIR)/change.tcl \
	    -rd start_def=$(ECO1_BASE)/7_eco.def -rd out=$(ECO1_DIR)/picture/eco1_region.png

# ECO layout and its checks from a clean checkout, then the ECO's sign-off and each clock's slack
eco1-build:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth eco1-start
	$(MAKE) --no-print-directory eco1-change
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco1-views eco1-picture
	$(MAKE) --no-print-directory eco1-checks

ECO1_SIGNOFF_FLAGS ?=

# Build the ECO layout unless the one in the build folder came from these very inputs: every
# tracked file but the run records, the README and the integration notes, unchanged since
ECO1_STAMP = $(ECO1_DIR)/inputs.sha256
ECO1_EXCLUDED = ':!runs' ':!README.md' ':!doc/integration.rst'
ECO1_INPUTS = $(shell git ls-files -s -- . $(ECO1_EXCLUDED) | sha256sum | cut -c1-64)

.PHONY: eco1-ready

eco1-ready:
	@if [ -f $(ECO1_STAMP) ] && [ "$$(cat $(ECO1_STAMP))" = "$(ECO1_INPUTS)" ] && git diff --quiet HEAD -- . $(ECO1_EXCLUDED); then \
	    echo "eco1-ready: the ECO layout in $(ECO1_DIR) was built from these inputs"; \
	else \
	    rm -f $(ECO1_STAMP) && $(MAKE) --no-print-directory eco1-build && echo $(ECO1_INPUTS) > $(ECO1_STAMP); \
	fi

signoff-eco1: eco1-ready
	signoff run $(ECO1_CONFIG) $(ECO1_SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)
	$(PYTHON) flow/clock_slack.py $(ECO1_SIGNOFF_OUT)
	$(ECO1_MAKE) extraction-compare SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) EXTRACTION_SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json

# Release 1.1: the ECO's sign-off with the release bars, then its views with their checksums
release-eco1: eco1-ready
	signoff run $(ECO1_CONFIG) --release --out $(ECO1_RELEASE_OUT) -j $(SIGNOFF_JOBS)
	RELEASE_VERSION=1.1 FLOW_VIEWS=$(ECO1_DIR)/views bash flow/release.sh $(ECO1_RELEASE_OUT)/report.json
