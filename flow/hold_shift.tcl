# mcd hold repair in scan shift

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
set ::flow_corners 1
source $flow_dir/platform.tcl
read_db $out/5_1_cts.odb

# Repair hold under the shift constraints in a session of their own, since the functional
# ones leave the core reset without a hold check and sign-off times both modes
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source $flow_dir/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage 5_shift_before_repair
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 5_shift
write_db $out/5_cts.odb
write_def $out/5_cts.def
