# Final layout at the slow corner with the built tree and extracted wires

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
set ::flow_view_corner slow
source $flow_dir/platform.tcl
read_db $::env(PATH_REPORT_DB)
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $::env(FLOW_SDC)
read_spef $::env(PATH_REPORT_SPEF)
