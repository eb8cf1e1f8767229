# mcd global placement and scan stitch

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $out/2_floorplan.odb
source $flow_dir/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl
if {[info exists spare_mix]} { source $flow_dir/spares.tcl }
estimate_parasitics -placement

report_stage 3_global_place
write_db $out/3_global_place.odb
write_def $out/3_global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/3_global_place.v
