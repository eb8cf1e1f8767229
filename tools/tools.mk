# Tool commands

FLOW_THREADS ?= 6

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
EQUIVALENCE = bash tools/equivalence.sh

# Equivalence of the synthesized netlist and of the netlist after global placement with scan
.PHONY: equivalence-synth equivalence-place

equivalence-synth: $(FLOW_SYNTH)/mcd.v
	$(EQUIVALENCE) $(FLOW_SYNTH)/mcd.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_DIR)/equivalence/synth 0 $(FLOW_RTL)

equivalence-place: $(FLOW_OUT)/3_global_place.odb
	$(EQUIVALENCE) $(FLOW_OUT)/3_global_place.v $(FLOW_SYNTH) $(FLOW_PLATFORM) $(FLOW_DIR)/equivalence/place 1 $(FLOW_RTL)
LOG_CHECK = bash tools/log_check.sh
