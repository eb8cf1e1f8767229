# mcd detailed routing

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
set ::flow_corners 1
source $flow_dir/platform.tcl
read_db $out/6_global_route.odb
read_guides $out/6_global_route.guide
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
detailed_route -output_drc $out/reports/7_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Count antenna violations, which stay at zero because the technology sets no antenna rules
puts "7_route: [check_antennas -report_file $out/reports/7_route_antennas.rpt] antenna violations"

write_db $out/7_route.odb
