# Compact derivative of mcd: the 1 GHz grade on a smaller outline
#
# The derivative shares the synthesis, the macro set and the constraints with the 1 GHz layout
# in build/flow, and builds its own floorplan and layout in build/flow-compact. Any target of
# the flow runs on the compact layout as compact-TARGET, for example make compact-global-place.

COMPACT_DIR ?= build/flow-compact
COMPACT_SHARED = build/flow
COMPACT_SETTINGS ?= flow/settings_compact.tcl
COMPACT_PINS ?= flow/pins_compact.tsv
COMPACT_SPANS ?= flow/pin_spans_compact.tsv
# Core outline of the derivative, width and height in um: the largest under the cap on the die
COMPACT_CORE_SIZE ?= 166.32 146.88
COMPACT_LIMITS = signoff/mcd_compact.limits.toml
COMPACT_CONFIG = signoff/mcd_compact.toml
COMPACT_SIGNOFF = build/signoff-compact

# The layout, sign-off and hand-off views take the 1 GHz grade's constraints
COMPACT_SDC = constraints/func_1g.sdc
COMPACT_MODES = func_1g shift_1g

# Every folder is named on the command line, because the first make exports the ones of
# build/flow and a sub-make would take those from its environment
COMPACT_VARS = FLOW_DIR=$(COMPACT_DIR) FLOW_OUT=$(COMPACT_DIR)/run FLOW_VIEWS=$(COMPACT_DIR)/views \
    FLOW_SYNTH=$(COMPACT_SHARED)/synth FLOW_PLATFORM=$(COMPACT_SHARED)/platform FLOW_SYNTH_STAMPS=$(COMPACT_SHARED)/stamps \
    FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_SETTINGS_BASE=flow/settings.tcl FLOW_CORE_SIZE="$(COMPACT_CORE_SIZE)" FLOW_PIN_TABLE=$(COMPACT_PINS) \
    FLOW_SDC=constraints/func_1g.sdc FLOW_SHIFT_SDC=constraints/shift_1g.sdc ECO_SHIFT_SDC=constraints/shift_1g.sdc \
    FLOW_LIMITS=$(COMPACT_LIMITS) SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_SDC=$(COMPACT_SDC) \
    SIGNOFF_OUT=$(COMPACT_SIGNOFF) EXTRACTION_SIGNOFF_REPORT=$(COMPACT_SIGNOFF)/report.json \
    EXTRACTION_SDC=$(COMPACT_SDC) VIEWS_MODES="$(COMPACT_MODES)" VIEWS_TEST_MODE=func_1g \
    DRC_DRAWS=$(COMPACT_DIR)/drc-draws FLOW_SPARE_SCRIPTS=flow/spares.tcl

.PHONY: pin-table-compact pin-table-compact-test ci-compact early-compact utilization-window-test layout-checks-compact

# Pin table of the compact outline from release 1.0's
pin-table-compact:
	python3 flow/pin_compact.py --table flow/pins.tsv --old-settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    --core $(COMPACT_CORE_SIZE) --out $(COMPACT_PINS) --spans $(COMPACT_SPANS)

# Map the pins onto a core whose middle falls between tracks, and expect the script to refuse
# a reset pin that lands outside 2 um of the middle of the west edge
pin-table-compact-test:
	mkdir -p $(COMPACT_DIR)/pin_test
	if python3 flow/pin_compact.py --table flow/pins.tsv --old-settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	    --core 179.28 136.08 --out $(COMPACT_DIR)/pin_test/pins.tsv --spans $(COMPACT_DIR)/pin_test/spans.tsv \
	    > $(COMPACT_DIR)/pin_test/pins.log 2>&1; then \
	    echo "pin-table-compact-test: the script placed the reset pin outside its span"; exit 1; fi
	cat $(COMPACT_DIR)/pin_test/pins.log
	grep -q "FAIL  rst_core_n lands .* outside 2 um" $(COMPACT_DIR)/pin_test/pins.log
	@echo "pin-table-compact-test: the script refused the reset pin outside its span, as it must"

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Compact placement for CI: the flow through legal placement with its checks under the 1 GHz
# constraints, then the tests of the floorplan check and of the utilization window, and the
# spare cell check with its tests
ci-compact:
	$(MAKE) --no-print-directory flow-ci utilization-check flow-check-test flow-check-pins-test $(COMPACT_VARS) \
	    CI_SDC="constraints/func_1g.sdc constraints/shift_1g.sdc"
	$(MAKE) --no-print-directory utilization-window-test pin-table-compact-test spare-check spare-check-test \
	    spare-used-test spare-equivalence-test

# Spare cells of the compact layout: their classes, ties, loads, chains and reach
SPARE_DIR = $(COMPACT_DIR)/spare
SPARE_TEST = $(SPARE_DIR)/test
SPARE_CHECK_DB ?= $(COMPACT_DIR)/run/4_place.odb
SPARE_RUN = FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_PLATFORM=$(COMPACT_SHARED)/platform

.PHONY: spare-check spare-check-test spare-used-test spare-equivalence-test spare-proof-test

spare-check:
	mkdir -p $(SPARE_DIR)
	$(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_CHECK_DB) $(LAYOUT) -log $(SPARE_DIR)/check.log flow/spare_check.tcl

# Plant a fault in a copy of the database and expect the check to fail on it alone:
# $(1) fault, $(2) text of the failing line
define spare_fault
	$(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_CHECK_DB) FLOW_FAULT_DB=$(SPARE_TEST)/$(1).odb SPARE_FAULT=$(1) \
	    $(LAYOUT) -log $(SPARE_TEST)/$(1)_fault.log flow/spare_check_fault.tcl
	grep "^spare_check_fault: " $(SPARE_TEST)/$(1)_fault.log
	if $(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_TEST)/$(1).odb $(LAYOUT) -log $(SPARE_TEST)/$(1).log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-check-test: the check passed the $(1) fault"; exit 1; fi
	grep "^spare: FAIL" $(SPARE_TEST)/$(1).log
	test "$$(grep -c '^spare: FAIL' $(SPARE_TEST)/$(1).log)" -eq 1
	grep -q "^spare: FAIL  $(2)" $(SPARE_TEST)/$(1).log
	@echo "spare-check-test: the $(1) fault failed the check"
endef

# Expect a check that can't run to fail, then pass the database as it is and fail each fault
spare-check-test:
	rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	if $(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_TEST)/none.odb $(LAYOUT) -log $(SPARE_TEST)/none.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-check-test: the check passed a missing database"; exit 1; fi
	grep -q "^spare: FAIL  no database" $(SPARE_TEST)/none.log
	if FLOW_SETTINGS=flow/settings.tcl FLOW_PLATFORM=$(COMPACT_SHARED)/platform FLOW_CHECK_DB=$(SPARE_CHECK_DB) \
	    $(LAYOUT) -log $(SPARE_TEST)/settings.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-check-test: the check passed without spare settings"; exit 1; fi
	grep -q "^spare: FAIL  no spare cell settings" $(SPARE_TEST)/settings.log
	if $(SPARE_RUN) FLOW_CHECK_DB=$(COMPACT_DIR)/run/2_floorplan.odb $(LAYOUT) -log $(SPARE_TEST)/floorplan.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-check-test: the check passed a floorplan without spares"; exit 1; fi
	grep -q "^spare: FAIL  no spare cells" $(SPARE_TEST)/floorplan.log
	@echo "spare-check-test: the check failed where it could not run"
	$(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_CHECK_DB) $(LAYOUT) -log $(SPARE_TEST)/clean.log flow/spare_check.tcl > /dev/null
	grep -q "^spare: 0 failed" $(SPARE_TEST)/clean.log
	@echo "spare-check-test: the check passed $(SPARE_CHECK_DB)"
	$(call spare_fault,untied,every spare input is on a tie cell)
	$(call spare_fault,loaded,no spare output has a load)
	$(call spare_fault,chain,no spare flop is on a scan chain)
	$(call spare_fault,group,every standard cell within)
	$(call spare_fault,short,class xor has)
	if SPARE_AREA_LIMIT=0.1 $(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_CHECK_DB) $(LAYOUT) -log $(SPARE_TEST)/area.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-check-test: the check passed an area limit of 0.1%"; exit 1; fi
	grep "^spare: FAIL" $(SPARE_TEST)/area.log
	test "$$(grep -c '^spare: FAIL' $(SPARE_TEST)/area.log)" -eq 1
	grep -q "^spare: FAIL  the pool of .* spare and tie cells takes" $(SPARE_TEST)/area.log
	@echo "spare-check-test: an area limit of 0.1% failed the check"
	@echo "spare-check-test: the check failed each planted fault with its own line, as it must"

# Connect a spare inverter as a fix would and expect the check to pass it only while the list
# names it, then expect a list that names no spare and a missing list to fail
SPARE_USED_TEST = $(SPARE_DIR)/used_test

spare-used-test:
	rm -rf $(SPARE_USED_TEST) && mkdir -p $(SPARE_USED_TEST)
	$(SPARE_RUN) FLOW_CHECK_DB=$(SPARE_CHECK_DB) FLOW_FAULT_DB=$(SPARE_USED_TEST)/used.odb SPARE_FAULT=used \
	    $(LAYOUT) -log $(SPARE_USED_TEST)/used_fault.log flow/spare_check_fault.tcl
	grep "^spare_check_fault: used " $(SPARE_USED_TEST)/used_fault.log
	echo "# Spares used by the test" > $(SPARE_USED_TEST)/listed.txt
	sed -n 's/^spare_check_fault: used \([^,]*\),.*/\1/p' $(SPARE_USED_TEST)/used_fault.log >> $(SPARE_USED_TEST)/listed.txt
	test "$$(grep -c '^spare_' $(SPARE_USED_TEST)/listed.txt)" -eq 1
	$(SPARE_RUN) SPARE_USED=$(SPARE_USED_TEST)/listed.txt FLOW_CHECK_DB=$(SPARE_USED_TEST)/used.odb \
	    $(LAYOUT) -log $(SPARE_USED_TEST)/listed.log flow/spare_check.tcl > /dev/null
	grep "^spare: pass  every name in .* (1 listed as used" $(SPARE_USED_TEST)/listed.log
	grep -q "^spare: 0 failed" $(SPARE_USED_TEST)/listed.log
	@echo "spare-used-test: the check passed the used inverter that the list names"
	if $(SPARE_RUN) SPARE_USED=flow/spares_used.txt FLOW_CHECK_DB=$(SPARE_USED_TEST)/used.odb \
	    $(LAYOUT) -log $(SPARE_USED_TEST)/unlisted.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-used-test: the check passed a used inverter that no list names"; exit 1; fi
	grep "^spare: FAIL" $(SPARE_USED_TEST)/unlisted.log
	test "$$(grep -c '^spare: FAIL' $(SPARE_USED_TEST)/unlisted.log)" -eq 2
	grep -q "^spare: FAIL  every spare input is on a tie cell (1 not" $(SPARE_USED_TEST)/unlisted.log
	grep -q "^spare: FAIL  no spare output has a load (1 loaded" $(SPARE_USED_TEST)/unlisted.log
	@echo "spare-used-test: the check failed the same inverter unlisted"
	printf '# Spares used by the test\nspare_41_0\n' > $(SPARE_USED_TEST)/stranger.txt
	if $(SPARE_RUN) SPARE_USED=$(SPARE_USED_TEST)/stranger.txt FLOW_CHECK_DB=$(SPARE_CHECK_DB) \
	    $(LAYOUT) -log $(SPARE_USED_TEST)/stranger.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-used-test: the check passed a list that names no spare"; exit 1; fi
	grep "^spare: FAIL" $(SPARE_USED_TEST)/stranger.log
	test "$$(grep -c '^spare: FAIL' $(SPARE_USED_TEST)/stranger.log)" -eq 1
	grep -q "^spare: FAIL  every name in .* not spares: spare_41_0)" $(SPARE_USED_TEST)/stranger.log
	if $(SPARE_RUN) SPARE_USED=$(SPARE_USED_TEST)/none.txt FLOW_CHECK_DB=$(SPARE_CHECK_DB) \
	    $(LAYOUT) -log $(SPARE_USED_TEST)/none.log flow/spare_check.tcl > /dev/null; then \
	    echo "spare-used-test: the check passed without a list"; exit 1; fi
	grep "^spare: FAIL  no readable list of used spares" $(SPARE_USED_TEST)/none.log
	@echo "spare-used-test: the check failed a list that names no spare and a missing list, as it must"

# Put an AO21 and two inverters of one group in front of vtx_ready in a copy of the placed netlist,
# and prepare the proof without running it: unlisted, the spares must stop it, and listed, they
# and their tie cell must stay in the proof's copy while the other spares go
SPARE_PROOF_TEST = $(SPARE_DIR)/proof_test
SPARE_PROOF_NETLIST = $(COMPACT_DIR)/run/3_global_place.v

spare-equivalence-test:
	rm -rf $(SPARE_PROOF_TEST) && mkdir -p $(SPARE_PROOF_TEST)
	python3 flow/spare_fix_netlist.py $(SPARE_PROOF_NETLIST) vtx_ready $(SPARE_PROOF_TEST)/fix.v $(SPARE_PROOF_TEST)/listed.txt
	if SPARE_USED=flow/spares_used.txt $(EQUIVALENCE_PREPARE) $(SPARE_PROOF_TEST)/fix.v $(COMPACT_SHARED)/synth \
	    $(COMPACT_SHARED)/platform $(SPARE_PROOF_TEST)/unlisted 1 > $(SPARE_PROOF_TEST)/unlisted.log 2>&1; then \
	    cat $(SPARE_PROOF_TEST)/unlisted.log; echo "spare-equivalence-test: the unlisted spares with loads were taken out"; exit 1; fi
	cat $(SPARE_PROOF_TEST)/unlisted.log
	grep -q "^equivalence: FAIL  3 spare outputs not in flow/spares_used.txt have a load" $(SPARE_PROOF_TEST)/unlisted.log
	! grep -q "against the RTL" $(SPARE_PROOF_TEST)/unlisted.log
	@echo "spare-equivalence-test: the proof stopped on the unlisted spares with loads"
	SPARE_USED=$(SPARE_PROOF_TEST)/listed.txt $(EQUIVALENCE_PREPARE) $(SPARE_PROOF_TEST)/fix.v $(COMPACT_SHARED)/synth \
	    $(COMPACT_SHARED)/platform $(SPARE_PROOF_TEST)/listed 1 | tee $(SPARE_PROOF_TEST)/listed.log
	for name in $$(grep '^spare_' $(SPARE_PROOF_TEST)/listed.txt) $$(sed -n 's/^\(spare_[0-9]*\)_.*/\1_tie/p' $(SPARE_PROOF_TEST)/listed.txt | sort -u); do \
	    grep -q "^ *[A-Za-z0-9_]* $$name (" $(SPARE_PROOF_TEST)/listed/in/net.v || { echo "spare-equivalence-test: $$name missing"; exit 1; }; done
	test "$$(grep -c '^ *[A-Za-z0-9_]* spare_[0-9]*_[a-z0-9]* (' $(SPARE_PROOF_TEST)/listed/in/net.v)" -eq 4
	@echo "spare-equivalence-test: the listed spares and their tie cell stayed in the proof's copy and the others went, as they must"
	if SPARE_USED=$(SPARE_PROOF_TEST)/none.txt $(EQUIVALENCE_PREPARE) $(SPARE_PROOF_TEST)/fix.v $(COMPACT_SHARED)/synth \
	    $(COMPACT_SHARED)/platform $(SPARE_PROOF_TEST)/none 1 > $(SPARE_PROOF_TEST)/none.log 2>&1; then \
	    echo "spare-equivalence-test: the preparation passed without a list"; exit 1; fi
	grep "^equivalence: FAIL  no readable list of used spares" $(SPARE_PROOF_TEST)/none.log
	@echo "spare-equivalence-test: the preparation failed without a list, as it must"

# Prove the same netlist with its spares listed against the RTL, then a copy in which the second
# inverter bypasses the first, which the proof must find (about three minutes, outside CI)
spare-proof-test:
	mkdir -p $(SPARE_PROOF_TEST)
	python3 flow/spare_fix_netlist.py $(SPARE_PROOF_NETLIST) vtx_ready $(SPARE_PROOF_TEST)/fix.v $(SPARE_PROOF_TEST)/listed.txt
	SPARE_USED=$(SPARE_PROOF_TEST)/listed.txt $(EQUIVALENCE) $(SPARE_PROOF_TEST)/fix.v $(COMPACT_SHARED)/synth \
	    $(COMPACT_SHARED)/platform $(SPARE_PROOF_TEST)/proof 1
	@echo "spare-proof-test: the netlist with three used spares in front of vtx_ready is equivalent to the RTL"
	sed 's/(\.A(fix_net_2)/(.A(fix_net_1)/' $(SPARE_PROOF_TEST)/fix.v > $(SPARE_PROOF_TEST)/bypass.v
	test "$$(diff $(SPARE_PROOF_TEST)/fix.v $(SPARE_PROOF_TEST)/bypass.v | grep -c '^>')" -eq 1
	if SPARE_USED=$(SPARE_PROOF_TEST)/listed.txt $(EQUIVALENCE) $(SPARE_PROOF_TEST)/bypass.v $(COMPACT_SHARED)/synth \
	    $(COMPACT_SHARED)/platform $(SPARE_PROOF_TEST)/bypass 1 > $(SPARE_PROOF_TEST)/bypass.log 2>&1; then \
	    cat $(SPARE_PROOF_TEST)/bypass.log; echo "spare-proof-test: the proof passed an inverted vtx_ready"; exit 1; fi
	cat $(SPARE_PROOF_TEST)/bypass.log
	grep -q "^equivalence: not equivalent" $(SPARE_PROOF_TEST)/bypass.log
	@echo "spare-proof-test: the proof found the bypassed inverter, as it must"

# Early sign-off of the compact placement's constraints and taps
early-compact:
	test -s $(COMPACT_DIR)/run/3_global_place.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/run/3_global_place.def --out $(COMPACT_DIR)/signoff_early -j $(EARLY_JOBS)

# Hold each floorplan to the other outline's window, and expect both checks to fail: release
# 2.0's 53.5% under the compact window, and the compact 63.3% under the window up to 54%
WINDOW_TEST = $(COMPACT_DIR)/targets/window_test

utilization-window-test: $(COMPACT_SHARED)/run/2_floorplan.odb $(COMPACT_DIR)/run/2_floorplan.odb
	mkdir -p $(WINDOW_TEST)
	if FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_CHECK_DB=$(COMPACT_SHARED)/run/2_floorplan.odb \
	    $(LAYOUT) -log $(WINDOW_TEST)/below.log flow/utilization_check.tcl; then \
	    echo "utilization-window-test: the compact window passed release 2.0's floorplan"; exit 1; fi
	grep "utilization: FAIL" $(WINDOW_TEST)/below.log
	if FLOW_SETTINGS=flow/settings.tcl FLOW_CHECK_DB=$(COMPACT_DIR)/run/2_floorplan.odb \
	    $(LAYOUT) -log $(WINDOW_TEST)/above.log flow/utilization_check.tcl; then \
	    echo "utilization-window-test: the window of release 2.0 passed the compact floorplan"; exit 1; fi
	grep "utilization: FAIL" $(WINDOW_TEST)/above.log
	@echo "utilization-window-test: each window failed the other outline's floorplan, as it must"

# Own checks of the final compact layout: views and their read-back, the compact abstract rule,
# the targets, the floorplan and pin spans on the legal placement, the spare cells, and scan
# and reset on the final netlist
layout-checks-compact:
	$(MAKE) --no-print-directory compact-finish compact-views compact-picture
	$(MAKE) --no-print-directory compact-views-check
	$(MAKE) --no-print-directory compact-abstract-check-compact compact-abstract-check-compact-test
	$(MAKE) --no-print-directory -j 4 compact-views-check-test
	$(MAKE) --no-print-directory compact-target-checks compact-target-checks-test utilization-window-test
	$(MAKE) --no-print-directory compact-flow-check compact-flow-check-pins-test
	$(MAKE) --no-print-directory spare-check spare-check-test spare-used-test SPARE_CHECK_DB=$(COMPACT_DIR)/run/8_final.odb
	$(MAKE) --no-print-directory compact-dft-checks SCAN_STAGE=8_final
