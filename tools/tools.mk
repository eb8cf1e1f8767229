# Tool commands

FLOW_THREADS ?= 6

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = bash tools/equivalence.sh prove
EQUIVALENCE_REFERENCE = bash tools/equivalence.sh reference

LOG_CHECK = bash tools/log_check.sh
