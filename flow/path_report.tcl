# Worst setup endpoint groups of the final layout

source [file join [file dirname [file normalize [info script]]] path_load.tcl]
set group_limit 20
if {[info exists ::env(PATH_REPORT_GROUPS)]} {
    set group_limit $::env(PATH_REPORT_GROUPS)
}
set report [open $::env(PATH_REPORT_OUT) w]
puts "paths: [file tail $::env(PATH_REPORT_DB)], parasitics [file tail $::env(PATH_REPORT_SPEF)], slow corner, WNS [format %.1f [worst_slack -max]] ps"

# Name an endpoint group by its register without bit index and mapping suffix
proc group_name {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
    } else {
        set name [get_full_name [get_cells -of_objects $pin]]
    }
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]$} $name {[*]} name
    return $name
}

# Split a path into its launch and capture clocks, cell delays and wire delays
proc split_path {path_end} {
    set points [get_property $path_end points]
    set start_pin [get_property $path_end startpoint]

    # Count a port's budget outside the block as the launch, not as cell delay
    if {[get_property $start_pin is_port]} {
        set launch [get_property [lindex $points 0] arrival]
    } else {
        set launch_clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock==1"]
        set launch [get_property $launch_clock_pin arrival_max_rise]
    }
    set capture [expr {1e12 * ([$path_end target_clk_delay] + [$path_end check_crpr])}]
    set cells [expr {[get_property [lindex $points 0] arrival] - $launch}]
    set wires 0.0
    set previous [lindex $points 0]
    set flavours [dict create L 0 R 0 SL 0]
    set xs {}
    set ys {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set from_pin [get_property $previous pin]
        if {![get_property $from_pin is_port] && ![get_property $pin is_port]
            && [get_cells -of_objects $from_pin] eq [get_cells -of_objects $pin]} {
            set cells [expr {$cells + $step}]
        } else {
            set wires [expr {$wires + $step}]
        }
        set previous $point
    }
    foreach point $points {
        if {[get_property [get_property $point pin] is_port]} {
            continue
        }
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        set inst [$db_inst getMaster]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$inst getName] -> flavour]} {
            dict incr flavours $flavour
        }
        set box [$db_inst getBBox]
        lappend xs [expr {[$box xMin] / 1000.0}]
        lappend ys [expr {[$box yMin] / 1000.0}]
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    return [dict create launch $launch capture $capture cells $cells wires $wires \
        setup [expr {1e12 * [$path_end margin]}] \
        uncertainty [expr {1e12 * ([$path_end target_clk_time] - [$path_end margin] - [$path_end data_required_time]) + $capture}] \
        stages [expr {[llength $points] / 2}] flavours $flavours \
        x [list [lindex $xs 0] [lindex $xs end]] y [list [lindex $ys 0] [lindex $ys end]]]
}

# Collect the worst path of each endpoint group
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture_clock [$path_end target_clk]
    if {$capture_clock eq "NULL" || [sta::get_full_name $capture_clock] ne "clk_core"} {
        continue
    }
    set name [group_name [get_property $path_end endpoint]]
    if {[dict exists $groups $name]} {
        incr counts($name)
        continue
    }
    set counts($name) 1
    dict set groups $name [list $path_end [get_property $path_end startpoint] \
        [get_property $path_end endpoint] [get_property $path_end slack]]
}
set names [lrange [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 3] < [lindex [dict get $groups $b] 3] ? -1 : 1}
}}} [dict keys $groups]] 0 [expr {$group_limit - 1}]]
if {[llength $names] < $group_limit} {
    puts "paths: FAIL  only [llength $names] endpoint groups found"
    exit 1
}

# Split each worst path, first with the derates and then without them
set rows {}
foreach name $names {
    lassign [dict get $groups $name] path_end start end slack
    if {[catch {split_path $path_end} split]} {
        puts "paths: FAIL  group $name: $split"
        exit 1
    }
    dict set rows $name [dict merge $split [dict create start $start end $end slack $slack]]
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
foreach name $names {
    set row [dict get $rows $name]
    set path_end [lindex [find_timing_paths -path_delay max -from [dict get $row start] -to [dict get $row end]] 0]
    dict set rows $name derate [expr {[get_property $path_end slack] - [dict get $row slack]}]
}

# Write one line a group
puts $report [join {group endpoints slack_ps launch_clock_ps capture_clock_ps skew_ps cell_ps wire_ps derate_ps setup_ps uncertainty_ps stages lvt rvt slvt x_um y_um start end} \t]
foreach name $names {
    set row [dict get $rows $name]
    set line [list $name $counts($name)]
    foreach key {slack launch capture} {
        lappend line [format %.1f [dict get $row $key]]
    }
    lappend line [format %.1f [expr {[dict get $row capture] - [dict get $row launch]}]]
    foreach key {cells wires derate setup uncertainty} {
        lappend line [format %.1f [dict get $row $key]]
    }
    lappend line [dict get $row stages]
    foreach flavour {L R SL} {
        lappend line [dict get [dict get $row flavours] $flavour]
    }
    lappend line [join [dict get $row x] -] [join [dict get $row y] -] [get_full_name [dict get $row start]] [get_full_name [dict get $row end]]
    puts $report [join $line \t]
}
close $report
puts "paths: [llength $names] endpoint groups written to $::env(PATH_REPORT_OUT)"
