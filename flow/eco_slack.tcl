# mcd core clock slack before the post-route ECO

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set platform $::env(FLOW_PLATFORM)
source $::env(FLOW_SETTINGS)
set ::flow_corners 1
source $flow_dir/platform.tcl
read_db $out/7_route.odb
set ::clock_tree_built 1

# Time scan shift in scenes beside the functional ones, as the ECO stage does
set_mode func
set_mode shift
foreach corner {slow fast} {
    set libraries [concat [lsort [glob $platform/lib/$corner/asap7sc7p5t_*]] [lsort [glob $platform/lib/$corner/fake*.lib]]]
    define_scene shift_$corner -mode shift -liberty $libraries
}

# Extract the routed wires, then read both modes' constraints and the parasitics again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco_slack.spef
read_spef $out/7_eco_slack.spef
set_mode func
source $flow_dir/timing.tcl
set_mode shift
set ::env(FLOW_SDC) $::env(ECO_SHIFT_SDC)
source $flow_dir/timing.tcl
set_mode func
read_spef $out/7_eco_slack.spef

# Take the worst slack of the paths that clk_core captures, in ps
# The path group of the clock leaves out the crossings and the reset, whose bounds do not
# follow the period.
proc core_slack {scene side} {
    set path_end [lindex [find_timing_paths -path_delay $side -path_group clk_core -scenes $scene -group_path_count 1] 0]
    if {$path_end eq ""} {
        puts "eco_slack: FAIL  no $side path of clk_core in scene $scene"
        exit 1
    }
    set slack [get_property $path_end slack]
    puts [format "eco_slack: clk_core %s slack %.2f ps in scene %s, %s to %s" $side $slack $scene \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    return $slack
}
set setup [core_slack slow max]
set hold [core_slack shift_fast min]
puts [format "eco_slack: whole scenes: func slow setup WNS %.2f ps, shift fast hold WNS %.2f ps" \
    [worst_slack -max -scene slow] [worst_slack -min -scene shift_fast]]

# Write the two figures for the test
set file [open $::env(ECO_SLACK) w]
puts $file [format "setup %.2f" $setup]
puts $file [format "hold %.2f" $hold]
close $file
