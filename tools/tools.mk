# Tool commands

FLOW_THREADS ?= 6

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = bash tools/equivalence.sh prove
EQUIVALENCE_REFERENCE = bash tools/equivalence.sh reference

LOG_CHECK = bash tools/log_check.sh

# Simulation of the scan and four-state reset benches, each followed by its top module
SIMULATE_THREADS ?= 2
SIMULATE = poppy sim --threads $(SIMULATE_THREADS) --top
SIMULATE_NETLIST = poppy sim -nospecify --threads $(SIMULATE_THREADS) --top

# Compiled simulation of the testbench, with Verilator's options
VERILATE = poppy verilate
