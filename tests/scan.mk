# Scan shift and four-state reset simulations

ifndef FLOW_OUT
$(error tests/scan.mk needs flow/flow.mk included before it)
endif

DFT_DIR ?= build/dft

# Netlist under test and the stitch record of global placement
SCAN_STAGE ?= 3_global_place
SCAN_NETLIST = $(FLOW_OUT)/$(SCAN_STAGE).v
SCAN_RECORD = $(FLOW_OUT)/3_global_place.log

# The kit has models of its RVT cells only, so the LVT and SLVT names are given to copies of them
CELL_MODEL_SOURCE = $(PLATFORM_SOURCE)/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODEL_SOURCE)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS = $(CELL_MODEL_FILES) $(DFT_DIR)/models/cells_L.v $(DFT_DIR)/models/cells_SL.v
NETLIST_MODELS = $(CELL_MODELS) tb/models/fakeram_256x64.sv

RESET_X_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_MODELS = tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: scan-shift scan-shift-test reset-x reset-x-netlist reset-x-test dft-checks

$(DFT_DIR)/models/cells_%.v: $(CELL_MODEL_FILES)
	@test -n "$(CELL_MODEL_FILES)" || { echo "no cell models in $(CELL_MODEL_SOURCE)"; exit 1; }
	mkdir -p $(dir $@)
	cat $(CELL_MODEL_FILES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Shift through every chain of a netlist: $(1) netlist, $(2) folder
define scan_shift
mkdir -p $(2) && echo "scan-shift: $(1) against the stitch record of $(SCAN_RECORD)" \
    && arguments=$$(sed -n 's/^scan_stitch: chain \([0-9]*\) on \(clk_[a-z]*\), \([0-9]*\) flops$$/+length\1=\3 +clock\1=\2/p' $(SCAN_RECORD)) \
    && { $(SIMULATE_NETLIST) mcd_scan_tb tb/mcd_scan_tb.sv $(1) $(NETLIST_MODELS) $$arguments 2>&1 | tee $(2)/scan.log; \
         test $${PIPESTATUS[0]} -eq 0; } \
    && test "$$(tail -n 1 $(2)/scan.log)" = "SCAN PASS"
endef

# Compare the stitched lengths with the table of the floorplan plan, then shift through the chains
scan-shift: $(FLOW_OUT)/$(SCAN_STAGE).odb $(NETLIST_MODELS) tb/mcd_scan_tb.sv
	@grep -q '^scan_stitch: chain' $(SCAN_RECORD) || { echo "scan-shift: no stitch record in $(SCAN_RECORD)"; exit 1; }
	@for length in $$(sed -n 's/^scan_stitch: chain [0-9]* on clk_[a-z]*, \([0-9]*\) flops$$/\1/p' $(SCAN_RECORD) | sort -u); do \
	    figure=$$(echo $$length | sed -E ':a;s/([0-9])([0-9]{3})($$|,)/\1,\2\3/;ta'); \
	    if sed -n '/^Scan$$/,/^Checks$$/p' doc/plan_floorplan.rst | grep -qw -- "$$figure"; then \
	        echo "scan-shift: chain length $$figure is in the floorplan plan"; \
	    else echo "scan-shift: chain length $$figure is missing from the Scan section of doc/plan_floorplan.rst"; exit 1; fi; \
	done
	@$(call scan_shift,$(SCAN_NETLIST),$(DFT_DIR)/scan)

# Cut chain 2 before its output gate and put one more flop at the tail of chain 0, and expect
# exactly those two chains to fail. Both edits are made at the output gates, which the port
# buffers of repair leave in place.
SCAN_TEST_FLOP = SDFHx1_ASAP7_75t_R scan_test_flop (.CLK(clk_core), .D(scan_en), .QN(scan_test_link), .SE(scan_en), .SI(\3));

scan-shift-test: $(FLOW_OUT)/$(SCAN_STAGE).odb $(NETLIST_MODELS) tb/mcd_scan_tb.sv
	mkdir -p $(DFT_DIR)/scan_test
	test "$$(grep -Ec ' scan_out_gate_[02] \(\.A\(' $(SCAN_NETLIST))" -eq 2
	sed -E -e 's/ (scan_out_gate_2 \()\.A\([^)]*\)/ \1.A(1'"'"'b0)/' \
	    -e 's/^( *)([A-Za-z0-9_]+ scan_out_gate_0 \()\.A\(([^)]*)\)/\1$(SCAN_TEST_FLOP)\n\1\2.A(scan_test_link)/' \
	    $(SCAN_NETLIST) > $(DFT_DIR)/scan_test/mcd.v
	grep -q '^ *SDFHx1_ASAP7_75t_R scan_test_flop ' $(DFT_DIR)/scan_test/mcd.v
	@if $(call scan_shift,$(DFT_DIR)/scan_test/mcd.v,$(DFT_DIR)/scan_test); then \
	    echo "scan-shift-test: the bench passed a cut and a lengthened chain"; exit 1; fi
	length=$$(sed -n 's/^scan_stitch: chain 0 on clk_core, \([0-9]*\) flops$$/\1/p' $(SCAN_RECORD)); \
	grep -Eq "^ +0 +clk_core +$$length +$$((length + 1)) .*FAIL length differs" $(DFT_DIR)/scan_test/scan.log
	grep -Eq '^ +2 +clk_core .*FAIL no marker' $(DFT_DIR)/scan_test/scan.log
	test "$$(grep -c ' pass$$' $(DFT_DIR)/scan_test/scan.log)" -eq 6
	grep -q '^SCAN FAIL$$' $(DFT_DIR)/scan_test/scan.log
	@echo "scan-shift-test: the bench failed chains 0 and 2 and passed the others, as it must"

# Run the four-state reset bench: $(1) sources, $(2) folder, $(3) simulate command
define reset_x
mkdir -p $(2) \
    && { $(3) mcd_reset_x_tb tb/mcd_reset_x_tb.sv $(1) 2>&1 | tee $(2)/reset_x.log; test $${PIPESTATUS[0]} -eq 0; } \
    && test "$$(tail -n 1 $(2)/reset_x.log)" = "RESET X PASS"
endef

reset-x: $(RESET_X_RTL) $(RTL_MODELS) tb/mcd_reset_x_tb.sv
	@$(call reset_x,$(RESET_X_RTL) $(RTL_MODELS),$(DFT_DIR)/reset_x,$(SIMULATE))

reset-x-netlist: $(FLOW_OUT)/$(SCAN_STAGE).odb $(NETLIST_MODELS) tb/mcd_reset_x_tb.sv
	@$(call reset_x,$(SCAN_NETLIST) $(NETLIST_MODELS),$(DFT_DIR)/reset_x_netlist,$(SIMULATE_NETLIST))

# Take the reset off the emitter's output valid in a copy of the RTL, and expect unknowns on
# trap_valid
RESET_X_TEST_DIR = $(DFT_DIR)/reset_x_test
RESET_X_TEST_SOURCES = $(subst rtl/mcd_emitter.sv,$(RESET_X_TEST_DIR)/rtl/mcd_emitter.sv,$(RESET_X_RTL)) $(RTL_MODELS)

reset-x-test: $(RESET_X_RTL) $(RTL_MODELS) tb/mcd_reset_x_tb.sv
	mkdir -p $(RESET_X_TEST_DIR)/rtl
	test "$$(grep -c 'out_valid <= 1.b0;' rtl/mcd_emitter.sv)" -eq 1
	sed '/out_valid <= 1.b0;/d' rtl/mcd_emitter.sv > $(RESET_X_TEST_DIR)/rtl/mcd_emitter.sv
	@if $(call reset_x,$(RESET_X_TEST_SOURCES),$(RESET_X_TEST_DIR),$(SIMULATE)); then \
	    echo "reset-x-test: the bench passed an emitter without its reset"; exit 1; fi
	grep -q '^UNKNOWN at .*: trap_valid is x' $(RESET_X_TEST_DIR)/reset_x.log
	grep -q '^RESET X FAIL$$' $(RESET_X_TEST_DIR)/reset_x.log
	@echo "reset-x-test: the bench found trap_valid unknown after reset, as it must"

dft-checks: scan-shift scan-shift-test reset-x reset-x-netlist reset-x-test
