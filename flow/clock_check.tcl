# Core clock insertion delay and port register skew

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
source $flow_dir/timing.tcl
if {[info exists ::env(FLOW_CHECK_SPEF)] && $::env(FLOW_CHECK_SPEF) ne ""} {
    read_spef $::env(FLOW_CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set limit $clock_insertion_limit
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    set limit $::env(CLOCK_INSERTION_LIMIT)
}
puts "clock: slow corner, [file tail $::env(FLOW_CHECK_DB)], limit $limit ps"

# Take the late rising arrival at a register or SRAM clock pin
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Measure the insertion delay to every register and SRAM clock pin of the core clock
set clock_pins [all_registers -clock_pins -clock clk_core]
set latest 0.0
set earliest 1e9
set latest_pin ""
foreach pin $clock_pins {
    set arrival [clock_arrival $pin]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
}
puts [format "clock: %d core clock pins, insertion %.1f to %.1f ps, latest at %s" \
    [llength $clock_pins] $earliest $latest $latest_pin]

# Collect the clock pins of the registers that ports feed or that feed ports
proc port_register_clocks {inputs outputs} {
    set instances {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        lappend instances [get_cells -of_objects $pin]
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        lappend instances [get_cells -of_objects $pin]
    }
    set clocks {}
    foreach inst [lsort -unique $instances] {
        foreach pin [get_pins -of_objects $inst -filter "is_register_clock==1"] {
            lappend clocks $pin
        }
    }
    return $clocks
}

# Measure the spread of the port registers about their mean
set port_pins [port_register_clocks [get_ports {vtx_valid vtx_data[*] trap_ready}] [get_ports {vtx_ready trap_valid trap_data[*]}]]
set arrivals [lmap pin $port_pins {clock_arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts [format "clock: %d port registers, arrival %.1f to %.1f ps, mean %.1f ps, spread about the mean -%.1f +%.1f ps" \
    [llength $port_pins] $low $high $mean [expr {$mean - $low}] [expr {$high - $mean}]]

if {[llength $clock_pins] < 1000 || [llength $port_pins] < 100} {
    puts "clock: FAIL  too few clock pins found"
    exit 1
}
if {$latest > $limit} {
    puts [format "clock: FAIL  insertion delay %.1f ps over %s ps" $latest $limit]
    exit 1
}
puts [format "clock: pass  insertion delay %.1f ps within %s ps" $latest $limit]
