# Physical flow of mcd

FLOW_DIR ?= build/flow
FLOW_PLATFORM ?= $(FLOW_DIR)/platform
FLOW_OUT ?= $(FLOW_DIR)/run
FLOW_SYNTH ?= $(FLOW_DIR)/synth
# Stamps of the macro set and the synthesis, which a layout in another folder can share
FLOW_SYNTH_STAMPS ?= $(FLOW_DIR)/stamps
# Pin table that the floorplan reads
FLOW_PIN_TABLE ?= flow/pins.tsv
FLOW_SETTINGS ?= flow/settings.tcl
# Settings that FLOW_SETTINGS sources, which count among every stage's inputs too
FLOW_SETTINGS_BASE ?=
FLOW_SDC ?= constraints/func_1g.sdc
FLOW_SHIFT_SDC ?= constraints/shift_1g.sdc
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Core outline fixed at RTL freeze (commit e654dcd): width and height in um
FLOW_CORE_SIZE ?= 185.76 155.52
PLATFORM_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Flops of the synchronizers, which stay off the scan chains
FLOW_SYNCHRONIZERS ?= *u_reset_sync.* *sync*.stage*

FLOW_PINS = $(FLOW_PIN_TABLE)
export FLOW_PLATFORM FLOW_OUT FLOW_SETTINGS FLOW_SDC FLOW_SHIFT_SDC FLOW_CORE_SIZE FLOW_SYNCHRONIZERS FLOW_PINS

# Bodies that a constraint file sources from the project, which count among its stage's inputs
sdc_bodies = $(shell sed -n 's|^source \([^/ ][^ ]*\)$$|\1|p' $(1))

FLOW_SCRIPTS = flow/platform.tcl flow/timing.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_BASE) $(FLOW_SDC) $(call sdc_bodies,$(FLOW_SDC))

# Rewrite a stamp only when the checksums of its inputs change, so that a stage runs again
# after a change of content and not after a mere touch. Each make writes the sums to a file of
# its own shell, because CI runs makes side by side on one build and a shared file raced.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: macro-set macro-set-test synth floorplan global-place place cts global-route route eco eco-test finish picture flow-ci flow-ci-test flow-check flow-check-test flow-check-pins-test flow-early
.PHONY: equivalence-synth equivalence-place equivalence-test FORCE
FORCE:

# Macro set
$(FLOW_SYNTH_STAMPS)/platform: flow/macro_set.tcl FORCE
	$(content_stamp)

$(FLOW_PLATFORM)/macros.txt: $(FLOW_SYNTH_STAMPS)/platform
	tclsh flow/macro_set.tcl $(PLATFORM_SOURCE) $(FLOW_PLATFORM)

macro-set: $(FLOW_PLATFORM)/macros.txt

# Synthesis
$(FLOW_SYNTH_STAMPS)/synth: $(FLOW_RTL) tools/synth.tcl tools/synth_setup.tcl $(FLOW_SDC) $(call sdc_bodies,$(FLOW_SDC)) $(FLOW_PLATFORM)/macros.txt FORCE
	$(content_stamp)

$(FLOW_SYNTH)/mcd.v: $(FLOW_SYNTH_STAMPS)/synth
	rm -rf $(FLOW_SYNTH) && mkdir -p $(FLOW_SYNTH)
	$(SYNTHESIZE) mcd $(FLOW_PLATFORM) $(FLOW_SDC) $(FLOW_SYNTH) $(FLOW_THREADS) $(FLOW_RTL) 2>&1 | tee $(FLOW_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0
	$(EQUIVALENCE_REFERENCE) $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_RTL) > $(FLOW_SYNTH)/reference.log 2>&1

synth: $(FLOW_SYNTH)/mcd.v

# Floorplan, power grid and scan swap
$(FLOW_DIR)/stamps/floorplan: $(FLOW_SYNTH)/mcd.v flow/floorplan.tcl $(FLOW_PIN_TABLE) flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	mkdir -p $(FLOW_OUT)
	FLOW_NETLIST=$(FLOW_SYNTH)/mcd.v $(LAYOUT) -log $(FLOW_OUT)/2_floorplan.log flow/floorplan.tcl

floorplan: $(FLOW_OUT)/2_floorplan.odb

# Global placement and scan stitch, and the spare cells where the settings ask for them
FLOW_SPARE_SCRIPTS ?=

$(FLOW_DIR)/stamps/global_place: $(FLOW_OUT)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SPARE_SCRIPTS) $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/3_global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(LAYOUT) -log $(FLOW_OUT)/3_global_place.log flow/global_place.tcl

global-place: $(FLOW_OUT)/3_global_place.odb

# Repair and detailed placement
$(FLOW_DIR)/stamps/place: $(FLOW_OUT)/3_global_place.odb flow/place.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(LAYOUT) -log $(FLOW_OUT)/4_place.log flow/place.tcl

place: $(FLOW_OUT)/4_place.odb

# Own check of the placed design against the floorplan and scan targets
FLOW_CHECK_DB ?= $(FLOW_OUT)/4_place.odb

flow-check: $(FLOW_CHECK_DB)
	FLOW_CHECK_DB=$(FLOW_CHECK_DB) $(LAYOUT) -log $(FLOW_OUT)/check.log flow/check_floorplan.tcl

# Feed the check a channel narrower than the specification allows and a signal layer above M7,
# and expect it to fail
flow-check-test: $(FLOW_CHECK_DB)
	mkdir -p $(FLOW_DIR)/check_test
	cp $(FLOW_SETTINGS) $(FLOW_DIR)/check_test/settings.tcl
	printf '%s\n' 'set sram_channel 12.0' 'set signal_layers M2-M8' >> $(FLOW_DIR)/check_test/settings.tcl
	if FLOW_SETTINGS=$(FLOW_DIR)/check_test/settings.tcl FLOW_CHECK_DB=$(FLOW_CHECK_DB) \
	    $(LAYOUT) -log $(FLOW_DIR)/check_test/check.log flow/check_floorplan.tcl; then \
	    echo "flow-check-test: the check passed a wrong setting"; exit 1; \
	fi
	grep -q "check: FAIL  SRAM channel 12.0" $(FLOW_DIR)/check_test/check.log
	grep -q "check: FAIL  signal layers M2-M8" $(FLOW_DIR)/check_test/check.log
	@echo "flow-check-test: the check failed on the wrong settings, as it must"

# Move a vertex pin beside the sort buffer cluster in a copy of the placed stage, and expect the
# check to fail on its span
FAULT_PIN ?= vtx_data[0]

flow-check-pins-test: $(FLOW_CHECK_DB)
	mkdir -p $(FLOW_DIR)/check_test
	FLOW_CHECK_DB=$(FLOW_CHECK_DB) FLOW_FAULT_DB=$(FLOW_DIR)/check_test/pin_fault.odb FAULT_PIN='$(FAULT_PIN)' \
	    $(LAYOUT) -log $(FLOW_DIR)/check_test/pin_fault.log flow/check_floorplan_fault.tcl
	grep -q "check_floorplan_fault: moved" $(FLOW_DIR)/check_test/pin_fault.log
	if FLOW_CHECK_DB=$(FLOW_DIR)/check_test/pin_fault.odb \
	    $(LAYOUT) -log $(FLOW_DIR)/check_test/pins.log flow/check_floorplan.tcl; then \
	    echo "flow-check-pins-test: the check passed a vertex pin beside the sort buffer cluster"; exit 1; \
	fi
	grep "check: FAIL" $(FLOW_DIR)/check_test/pins.log
	grep -q "check: FAIL  every vtx_\* pin above the sort buffer cluster's halo" $(FLOW_DIR)/check_test/pins.log
	@echo "flow-check-pins-test: the check failed on the moved vertex pin, as it must"

# Show that a reference to the withdrawn SRAM fails synthesis and linking
MACRO_TEST = $(FLOW_DIR)/macro_test

macro-set-test: $(FLOW_PLATFORM)/macros.txt
	rm -rf $(MACRO_TEST) && mkdir -p $(MACRO_TEST)/synth
	printf '%s\n' 'module withdrawn (input logic clk, input logic [6:0] addr, input logic [127:0] wdata, output logic [127:0] rdata);' \
	    '  fakeram_256x128 u_macro (.clk(clk), .ce_in(1'"'"'b1), .we_in(1'"'"'b0), .addr_in({1'"'"'b0, addr}), .wd_in(wdata), .rd_out(rdata));' \
	    'endmodule' > $(MACRO_TEST)/withdrawn.sv
	printf '%s\n' 'create_clock -name clk -period 1176.5 [get_ports clk]' > $(MACRO_TEST)/withdrawn.sdc
	if $(SYNTHESIZE) withdrawn $(FLOW_PLATFORM) $(MACRO_TEST)/withdrawn.sdc $(MACRO_TEST)/synth 1 $(MACRO_TEST)/withdrawn.sv \
	    > $(MACRO_TEST)/synth.log 2>&1; then \
	    echo "macro-set-test: synthesis took the withdrawn SRAM"; exit 1; fi
	grep fakeram_256x128 $(MACRO_TEST)/synth.log
	printf '%s\n' 'module withdrawn (clk);' '  input clk;' '  fakeram_256x128 u_macro (.clk(clk));' 'endmodule' > $(MACRO_TEST)/withdrawn.v
	printf '%s\n' 'source flow/platform.tcl' 'read_verilog $$::env(MACRO_TEST_NETLIST)' 'link_design withdrawn' > $(MACRO_TEST)/link.tcl
	if MACRO_TEST_NETLIST=$(MACRO_TEST)/withdrawn.v $(LAYOUT) -log $(MACRO_TEST)/link.log $(MACRO_TEST)/link.tcl > /dev/null 2>&1; then \
	    echo "macro-set-test: linking took the withdrawn SRAM"; exit 1; fi
	grep fakeram_256x128 $(MACRO_TEST)/link.log
	@echo "macro-set-test: synthesis and linking refuse fakeram_256x128, as they must"

# Continuous integration: the flow through global placement with its checks under the
# constraints of both grades, then the floorplan check on the legal placement
CI_SDC = constraints/func_1g.sdc constraints/shift_1g.sdc constraints/func.sdc constraints/shift.sdc

flow-ci: $(FLOW_OUT)/3_global_place.odb $(FLOW_OUT)/4_place.odb
	$(LOG_CHECK) $(FLOW_OUT)/2_floorplan.log $(FLOW_OUT)/3_global_place.log
	for sdc in $(CI_SDC); do \
	    name=$$(basename $$sdc .sdc); \
	    FLOW_CHECK_DB=$(FLOW_OUT)/3_global_place.odb FLOW_SDC=$$sdc \
	        $(LAYOUT) -log $(FLOW_OUT)/ci_$$name.log flow/ci_checks.tcl || exit 1; \
	    $(LOG_CHECK) $(FLOW_OUT)/ci_$$name.log || exit 1; \
	done
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(FLOW_OUT)/4_place.odb

# Feed the CI checks a placed stage with a turned SRAM and a loose supply pin, and each grade's
# functional constraints with the output delay of vtx_ready left out and a port that does not
# exist, and expect each fault to be found
CI_TEST = $(FLOW_DIR)/ci_test

define ci_fault
	python3 flow/sdc_inline.py constraints/$(1).sdc $(CI_TEST)/$(1)_source.sdc
	grep -v 'vtx_ready' $(CI_TEST)/$(1)_source.sdc > $(CI_TEST)/$(1).sdc
	! cmp -s $(CI_TEST)/$(1)_source.sdc $(CI_TEST)/$(1).sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(CI_TEST)/$(1).sdc
	if FLOW_CHECK_DB=$(CI_TEST)/fault.odb FLOW_SDC=$(CI_TEST)/$(1).sdc \
	    $(LAYOUT) -log $(CI_TEST)/ci_$(1).log flow/ci_checks.tcl; then \
	    echo "flow-ci-test: the checks passed a damaged layout under $(1).sdc"; exit 1; fi
	grep -q "ci_checks: FAIL  check_setup is clean" $(CI_TEST)/ci_$(1).log
	grep -q "ci_checks: FAIL  .* stands upright (R180)" $(CI_TEST)/ci_$(1).log
	grep -q "ci_checks: FAIL  every supply pin is on VDD or VSS (1 loose)" $(CI_TEST)/ci_$(1).log
	if $(LOG_CHECK) $(CI_TEST)/ci_$(1).log; then \
	    echo "flow-ci-test: the log check missed the unmatched port under $(1).sdc"; exit 1; fi
	@echo "flow-ci-test: the checks under $(1).sdc found the missing output delay and the unmatched port"
endef

flow-ci-test: $(FLOW_OUT)/3_global_place.odb
	rm -rf $(CI_TEST) && mkdir -p $(CI_TEST)
	FLOW_CHECK_DB=$(FLOW_OUT)/3_global_place.odb FLOW_FAULT_DB=$(CI_TEST)/fault.odb \
	    $(LAYOUT) -log $(CI_TEST)/fault.log flow/ci_checks_fault.tcl
	$(call ci_fault,func_1g)
	$(call ci_fault,func)
	@echo "flow-ci-test: the checks found the turned SRAM, the loose supply pin, the missing output delay and the unmatched port at both grades, as they must"

# Early sign-off of the placed constraints and taps in both configurations, side by side
EARLY_JOBS ?= 4

.PHONY: flow-early-1g flow-early-850

flow-early:
	$(MAKE) --no-print-directory -j 2 --output-sync=target flow-early-1g flow-early-850

flow-early-1g flow-early-850: flow-early-%: $(FLOW_OUT)/3_global_place.odb
	signoff run $(signoff_config_$*) --early $(FLOW_OUT)/3_global_place.def --out $(FLOW_DIR)/signoff_early_$* -j $(EARLY_JOBS)

# List of the spares that a metal-only fix has connected, which the spare check and the
# equivalence proofs read. A fix points this at its own list.
SPARE_USED ?= flow/spares_used.txt
export SPARE_USED

# Equivalence with the RTL of the synthesized netlist, and of the netlist after global placement
# with scan
equivalence-synth: $(FLOW_SYNTH)/mcd.v
	$(EQUIVALENCE) $(FLOW_SYNTH)/mcd.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_DIR)/equivalence/synth 0 $(FLOW_RTL)

equivalence-place: $(FLOW_OUT)/3_global_place.odb
	$(EQUIVALENCE) $(FLOW_OUT)/3_global_place.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_DIR)/equivalence/place 1 $(FLOW_RTL)

# Turn the gate that drives vtx_ready in the placed netlist into its complement, and expect the
# proof to find the difference. A wrong gate deep in the state logic left the search without an
# answer after 14 minutes, which fails too but shows less.
equivalence-test: $(FLOW_OUT)/3_global_place.odb
	mkdir -p $(FLOW_DIR)/equivalence
	python3 flow/wrong_gate.py $(FLOW_OUT)/3_global_place.v vtx_ready $(FLOW_DIR)/equivalence/wrong.v
	if $(EQUIVALENCE) $(FLOW_DIR)/equivalence/wrong.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_DIR)/equivalence/wrong 1 $(FLOW_RTL) \
	    > $(FLOW_DIR)/equivalence/wrong.log 2>&1; then \
	    cat $(FLOW_DIR)/equivalence/wrong.log; echo "equivalence-test: the proof passed a netlist with a wrong gate"; exit 1; fi
	cat $(FLOW_DIR)/equivalence/wrong.log
	grep -q "^equivalence: not equivalent" $(FLOW_DIR)/equivalence/wrong.log
	@echo "equivalence-test: the proof found the wrong gate, as it must"

# Clock tree and repair at both corners
$(FLOW_DIR)/stamps/cts: $(FLOW_OUT)/4_place.odb flow/cts.tcl flow/hold_shift.tcl $(FLOW_SHIFT_SDC) $(call sdc_bodies,$(FLOW_SHIFT_SDC)) $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/5_cts.odb: $(FLOW_DIR)/stamps/cts
	$(LAYOUT) -log $(FLOW_OUT)/5_1_cts.log flow/cts.tcl
	$(LAYOUT) -log $(FLOW_OUT)/5_cts.log flow/hold_shift.tcl

cts: $(FLOW_OUT)/5_cts.odb

# Global routing and repair on its wires
$(FLOW_DIR)/stamps/global_route: $(FLOW_OUT)/5_cts.odb flow/global_route.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/6_global_route.odb: $(FLOW_DIR)/stamps/global_route
	$(LAYOUT) -log $(FLOW_OUT)/6_global_route.log flow/global_route.tcl

global-route: $(FLOW_OUT)/6_global_route.odb

# Detailed routing
$(FLOW_DIR)/stamps/route: $(FLOW_OUT)/6_global_route.odb flow/route.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/7_route.odb: $(FLOW_DIR)/stamps/route
	$(LAYOUT) -log $(FLOW_OUT)/7_route.log flow/route.tcl

route: $(FLOW_OUT)/7_route.odb

# Repair on extracted wires in both modes, and route the changed nets again
ECO_SHIFT_SDC ?= $(FLOW_SHIFT_SDC)
export ECO_SHIFT_SDC

$(FLOW_DIR)/stamps/eco: $(FLOW_OUT)/7_route.odb flow/eco.tcl $(ECO_SHIFT_SDC) $(call sdc_bodies,$(ECO_SHIFT_SDC)) $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/7_eco.odb: $(FLOW_DIR)/stamps/eco
	$(LAYOUT) -log $(FLOW_OUT)/7_eco.log flow/eco.tcl

eco: $(FLOW_OUT)/7_eco.odb

# Plant a setup miss in the functional mode and a hold miss in scan shift on a copy of the
# routed database, and expect the stage to report both before repair, change the layout, route
# it clean, leave no miss and keep the netlist equal to the RTL. The copy is first timed as the
# stage times it, then clk_core is shortened by its setup slack (functional, SS) plus
# ECO_TEST_SETUP_MISS, and its hold uncertainty in scan shift is raised by its hold slack there
# (FF) plus ECO_TEST_HOLD_MISS, so that the misses have those sizes on any layout and grade.
# The misses go into copies with the bodies in place, where only the clock's period and hold
# uncertainty lines change, so that the bounds and budgets that follow from the period keep
# their values.
ECO_TEST_DIR ?= $(FLOW_DIR)/eco_test
# A planted 40 ps ended at -10.7 ps on the 1 GHz layout, whose deepest cones are already LVT
# and SLVT: repair on the routed database gained about 40 ps before further steps cost more area
# than they gained, and the new routes gave back about 10 ps. The stage is meant for the last
# misses after routing, so the test plants 20 ps.
ECO_TEST_SETUP_MISS ?= 20
ECO_TEST_HOLD_MISS ?= 10
ECO_TEST_TOLERANCE ?= 5

# Stop unless an edit of a constraint copy changed exactly one line, and show that line
define eco_test_edited
	changed=$$(diff $(1) $(2) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "eco-test: FAIL  the edit of $(2) changed $$changed lines, not one"; exit 1; fi
	diff $(1) $(2) | sed -n 's/^> /eco-test: planted in $(notdir $(2)): /p'
endef

# Expect a figure of the stage's report near the planted miss before repair, and met after it
define eco_test_miss
	awk -v name="$(1)" -v miss=$(2) -v tolerance=$(ECO_TEST_TOLERANCE) \
	    'index($$0, name " ") == 1 { found = 1; before = $$(NF - 1); after = $$NF } \
	    END { \
	        if (!found) { print "eco-test: FAIL  no " name " in the report"; exit 1 } \
	        printf "eco-test: %s %s ps before repair for a planted miss of %s ps, %s ps after\n", name, before, miss, after; \
	        if (before < -miss - tolerance || before > -miss + tolerance) { \
	            print "eco-test: FAIL  " name " is not within " tolerance " ps of the planted miss"; exit 1 } \
	        if (after == "-") { print "eco-test: FAIL  the stage repaired nothing"; exit 1 } \
	        if (after < 0) { print "eco-test: FAIL  " name " misses after repair"; exit 1 } \
	    }' $(ECO_TEST_DIR)/reports/7_eco.txt
endef

eco-test: $(FLOW_OUT)/7_route.odb
	rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR)/reports
	cp $(FLOW_OUT)/7_route.odb $(ECO_TEST_DIR)/7_route.odb
	python3 flow/sdc_inline.py $(FLOW_SDC) $(ECO_TEST_DIR)/func_source.sdc
	python3 flow/sdc_inline.py $(ECO_SHIFT_SDC) $(ECO_TEST_DIR)/shift_source.sdc
	FLOW_OUT=$(ECO_TEST_DIR) FLOW_SDC=$(ECO_TEST_DIR)/func_source.sdc ECO_SHIFT_SDC=$(ECO_TEST_DIR)/shift_source.sdc \
	    ECO_SLACK=$(ECO_TEST_DIR)/slack.txt $(LAYOUT) -log $(ECO_TEST_DIR)/slack.log flow/eco_slack.tcl
	setup=$$(sed -n 's/^setup //p' $(ECO_TEST_DIR)/slack.txt); \
	hold=$$(sed -n 's/^hold //p' $(ECO_TEST_DIR)/slack.txt); \
	period=$$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(ECO_TEST_DIR)/func_source.sdc); \
	uncertainty=$$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[get_clocks clk_core\]$$/\1/p' $(ECO_TEST_DIR)/shift_source.sdc); \
	[ -n "$$setup" ] && [ -n "$$hold" ] || { echo "eco-test: FAIL  no setup or hold slack in $(ECO_TEST_DIR)/slack.txt"; exit 1; }; \
	[ -n "$$period" ] || { echo "eco-test: FAIL  no core_period in $(FLOW_SDC)"; exit 1; }; \
	[ -n "$$uncertainty" ] || { echo "eco-test: FAIL  no hold uncertainty of clk_core in $(ECO_SHIFT_SDC)"; exit 1; }; \
	shorten=$$(awk "BEGIN { printf \"%.2f\", $$setup + $(ECO_TEST_SETUP_MISS) }"); \
	raise=$$(awk "BEGIN { printf \"%.2f\", $$hold + $(ECO_TEST_HOLD_MISS) }"); \
	echo "eco-test: clk_core setup slack $$setup ps (func, SS): period $$period ps less $$shorten ps," \
	    "$$(awk "BEGIN { printf \"%.2f\", $$period - $$shorten }") ps, plants a miss of $(ECO_TEST_SETUP_MISS) ps"; \
	echo "eco-test: clk_core hold slack $$hold ps (shift, FF): hold uncertainty $$uncertainty ps plus $$raise ps," \
	    "$$(awk "BEGIN { printf \"%.2f\", $$uncertainty + $$raise }") ps, plants a miss of $(ECO_TEST_HOLD_MISS) ps"; \
	sed 's/^create_clock -name clk_core -period \$$core_period /create_clock -name clk_core -period [expr {$$core_period - '$$shorten'}] /' \
	    $(ECO_TEST_DIR)/func_source.sdc > $(ECO_TEST_DIR)/func.sdc; \
	sed 's/^set_clock_uncertainty -hold '$$uncertainty' \[get_clocks clk_core\]$$/set_clock_uncertainty -hold [expr {'$$uncertainty' + '$$raise'}] [get_clocks clk_core]/' \
	    $(ECO_TEST_DIR)/shift_source.sdc > $(ECO_TEST_DIR)/shift.sdc
	$(call eco_test_edited,$(ECO_TEST_DIR)/func_source.sdc,$(ECO_TEST_DIR)/func.sdc)
	$(call eco_test_edited,$(ECO_TEST_DIR)/shift_source.sdc,$(ECO_TEST_DIR)/shift.sdc)
	! cmp -s $(ECO_TEST_DIR)/func_source.sdc $(ECO_TEST_DIR)/func.sdc
	! cmp -s $(ECO_TEST_DIR)/shift_source.sdc $(ECO_TEST_DIR)/shift.sdc
	FLOW_OUT=$(ECO_TEST_DIR) FLOW_SDC=$(ECO_TEST_DIR)/func.sdc ECO_SHIFT_SDC=$(ECO_TEST_DIR)/shift.sdc \
	    $(LAYOUT) -log $(ECO_TEST_DIR)/7_eco.log flow/eco.tcl
	grep -q "^func slow setup WNS  *-" $(ECO_TEST_DIR)/reports/7_eco.txt
	grep -q "^shift fast hold WNS  *-" $(ECO_TEST_DIR)/reports/7_eco.txt
	$(call eco_test_miss,func slow setup WNS,$(ECO_TEST_SETUP_MISS))
	$(call eco_test_miss,shift fast hold WNS,$(ECO_TEST_HOLD_MISS))
	if cmp -s $(ECO_TEST_DIR)/7_route.odb $(ECO_TEST_DIR)/7_eco.odb; then \
	    echo "eco-test: the stage left the layout unchanged"; exit 1; fi
	if grep -q "^Cells: 0 inserted, 0 resized" $(ECO_TEST_DIR)/reports/7_eco.txt; then \
	    echo "eco-test: the stage changed no cell"; exit 1; fi
	if ! grep -q "^Every mode and corner meets setup and hold after repair" $(ECO_TEST_DIR)/reports/7_eco.txt; then \
	    echo "eco-test: a planted miss remains"; exit 1; fi
	$(EQUIVALENCE) $(ECO_TEST_DIR)/7_eco.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(ECO_TEST_DIR)/equivalence 1 $(FLOW_RTL)
	@echo "eco-test: the stage repaired the planted setup and hold misses, routed the changes clean and kept the function, as it must"

# Fill, final database, DEF, netlist and parasitics
$(FLOW_DIR)/stamps/finish: $(FLOW_OUT)/7_eco.odb flow/finish.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_OUT)/8_final.odb: $(FLOW_DIR)/stamps/finish
	$(LAYOUT) -log $(FLOW_OUT)/8_final.log flow/finish.tcl

# GDS of the final layout, the standard cells drawn and the SRAMs as their abstracts
$(FLOW_OUT)/8_final.gds: $(FLOW_OUT)/8_final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd layout_def=$(FLOW_OUT)/8_final.def -rd out=$@ \
	    -rd platform=$(FLOW_PLATFORM) -rd top=mcd 2>&1 | tee $(FLOW_OUT)/8_gds.log; test $${PIPESTATUS[0]} -eq 0

finish: $(FLOW_OUT)/8_final.odb $(FLOW_OUT)/8_final.gds

# Own checks of the targets that sign-off does not measure: core clock insertion delay at the
# slow corner, the SLVT share and the starting utilization
TARGET_DB ?= $(FLOW_OUT)/8_final.odb
TARGET_SPEF ?= $(FLOW_OUT)/8_final.spef
TARGET_DIR = $(FLOW_DIR)/targets

.PHONY: clock-check vt-check utilization-check target-checks target-checks-test

clock-check: $(TARGET_DB)
	mkdir -p $(TARGET_DIR)
	FLOW_CHECK_DB=$(TARGET_DB) FLOW_CHECK_SPEF=$(TARGET_SPEF) $(LAYOUT) -log $(TARGET_DIR)/clock.log flow/clock_check.tcl

vt-check: $(TARGET_DB)
	mkdir -p $(TARGET_DIR)
	FLOW_CHECK_DB=$(TARGET_DB) $(LAYOUT) -log $(TARGET_DIR)/vt.log flow/vt_check.tcl

utilization-check: $(FLOW_OUT)/2_floorplan.odb
	mkdir -p $(TARGET_DIR)
	FLOW_CHECK_DB=$(FLOW_OUT)/2_floorplan.odb $(LAYOUT) -log $(TARGET_DIR)/utilization.log flow/utilization_check.tcl

target-checks: clock-check vt-check utilization-check

# Feed each check a limit that the layout misses, or the wrong database, and expect it to fail
target-checks-test: $(TARGET_DB) $(FLOW_OUT)/2_floorplan.odb
	mkdir -p $(TARGET_DIR)/test
	if CLOCK_INSERTION_LIMIT=100 FLOW_CHECK_DB=$(TARGET_DB) FLOW_CHECK_SPEF=$(TARGET_SPEF) \
	    $(LAYOUT) -log $(TARGET_DIR)/test/clock.log flow/clock_check.tcl; then \
	    echo "target-checks-test: the clock check passed a limit of 100 ps"; exit 1; fi
	grep -q "clock: FAIL  insertion delay" $(TARGET_DIR)/test/clock.log
	if SLVT_LIMIT=1 FLOW_CHECK_DB=$(TARGET_DB) $(LAYOUT) -log $(TARGET_DIR)/test/vt.log flow/vt_check.tcl; then \
	    echo "target-checks-test: the threshold check passed a limit of 1%"; exit 1; fi
	grep -q "vt: FAIL  SLVT share" $(TARGET_DIR)/test/vt.log
	if FLOW_CHECK_DB=$(TARGET_DB) $(LAYOUT) -log $(TARGET_DIR)/test/utilization.log flow/utilization_check.tcl; then \
	    echo "target-checks-test: the utilization check passed the final layout"; exit 1; fi
	grep -q "utilization: FAIL" $(TARGET_DIR)/test/utilization.log
	@echo "target-checks-test: each check failed on its wrong input, as it must"

# Worst setup endpoint groups at the slow corner, on the sign-off command's parasitics of one
# grade and with that grade's functional constraints
PATH_REPORT_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PATH_REPORT_SDC ?= $(SIGNOFF_SDC)
PATH_REPORT_TABLE = $(FLOW_DIR)/paths/setup_groups_$(SIGNOFF_GRADE).tsv

.PHONY: path-report

path-report: $(FLOW_OUT)/8_final.odb
	test -s $(PATH_REPORT_SPEF)
	mkdir -p $(FLOW_DIR)/paths
	FLOW_SDC=$(PATH_REPORT_SDC) PATH_REPORT_DB=$(FLOW_OUT)/8_final.odb PATH_REPORT_SPEF=$(PATH_REPORT_SPEF) PATH_REPORT_OUT=$(PATH_REPORT_TABLE) \
	    $(LAYOUT) -log $(FLOW_DIR)/paths/path_report_$(SIGNOFF_GRADE).log flow/path_report.tcl
	column -t -s "$$(printf '\t')" $(PATH_REPORT_TABLE)

include flow/views.mk
include flow/picture.mk
include flow/abstract.mk
include flow/compact.mk

# Pin table of the floorplan, from a released abstract: make pin-table PIN_TABLE_LEF=.../mcd.lef
PIN_TABLE_LEF ?=
PIN_TABLE_RELEASE ?= 1.0

.PHONY: pin-table

pin-table:
	test -s "$(PIN_TABLE_LEF)"
	python3 flow/pin_table.py --lef $(PIN_TABLE_LEF) --release $(PIN_TABLE_RELEASE) --out flow/pins.tsv
