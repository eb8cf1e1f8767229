# Tool commands

# Read once, since the testbench include reads this file too
ifndef tools_mk_read
tools_mk_read = 1

FLOW_THREADS ?= 6

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNITS = gatesyn tools/unit_cells.tcl
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = EQUIVALENCE_THREADS=$(FLOW_THREADS) bash tools/equivalence.sh prove
EQUIVALENCE_PREPARE = bash tools/equivalence.sh prepare
EQUIVALENCE_REFERENCE = bash tools/equivalence.sh reference

LOG_CHECK = bash tools/log_check.sh

# Simulation of the scan and four-state reset benches, each followed by its top module
SIMULATE_THREADS ?= 2
SIMULATE = poppy sim --threads $(SIMULATE_THREADS) --top
SIMULATE_NETLIST = poppy sim -nospecify --threads $(SIMULATE_THREADS) --top

# Compiled simulation of the testbench, with Verilator's options
VERILATE = poppy verilate

# Presence of the four tools above
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

.PHONY: tools-present

tools-present:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command >/dev/null || { echo "tools-present: missing $$command"; exit 1; }; \
	    echo "tools-present: $$command at $$(command -v $$command)"; \
	done

# Equivalence proofs of the testbench's surviving mutants: make mutant-proofs, mutant-proofs-test
include tools/mutants.mk

# Cells of each unit, from a synthesis that keeps every module, beside the flat netlist
UNIT_CELLS_DIR ?= $(FLOW_DIR)/unit_cells

.PHONY: unit-cells

unit-cells: synth
	rm -rf $(UNIT_CELLS_DIR) && mkdir -p $(UNIT_CELLS_DIR)
	$(SYNTHESIZE_UNITS) mcd $(FLOW_PLATFORM) $(FLOW_SDC) $(UNIT_CELLS_DIR) $(FLOW_THREADS) $(FLOW_RTL) > $(UNIT_CELLS_DIR)/synth.log 2>&1
	$(PYTHON) tools/unit_cells.py --units $(UNIT_CELLS_DIR) --flat $(FLOW_SYNTH) --liberty $(FLOW_PLATFORM)/lib/slow \
	    --out $(UNIT_CELLS_DIR)/unit_cells.txt

endif
