# ECO 1 start: the routed database of release 1.0

set flow_dir [file normalize flow]
source $flow_dir/platform.tcl
read_db $::env(ECO_START)

# Write its DEF for the frozen comparison and its netlist for the cone comparison
write_def $::env(ECO_BASE)/7_eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(ECO_BASE)/7_eco.v
