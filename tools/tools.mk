# Tool commands

FLOW_THREADS ?= 6

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = bash tools/equivalence.sh

LOG_CHECK = bash tools/log_check.sh
