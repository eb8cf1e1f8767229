# Placement timing of one grade and mode

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
set ::flow_view_corner slow
source $flow_dir/platform.tcl
set db $::env(GRADE_TIMING_DB)
set sdc $::env(GRADE_TIMING_SDC)
set out $::env(GRADE_TIMING_OUT)
set label $::env(GRADE_TIMING_LABEL)
read_db $db

# Read the mode as sign-off does, scan enable held by the mode, but before the clock tree, so
# that the clocks stay ideal, and estimate the wires from the placement as the flow does
set ::clock_tree_built 0
set ::scan_enable_free 0
read_sdc $sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
puts "grade: $label, [file tail $db], $sdc, slow corner, ideal clocks, placement estimates"

# Report the worst slack of each path group, and the endpoints below zero
set slack [open $out/slack_$label.tsv w]
foreach {side check} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_path_delay]} {
            set group "path delay"
        } else {
            set group [sta::get_full_name [$path_end target_clk]]
        }
        set value [expr {1e12 * [$path_end slack]}]
        puts [format "grade: %s %-5s %-10s %8.1f ps  at %s" $label $check $group $value [get_full_name [get_property $path_end endpoint]]]
        puts $slack [join [list $label $check $group [format %.1f $value]] \t]
    }
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "grade: %s %-5s TNS %.1f ps, %d endpoints below zero" $label $check \
        [total_negative_slack -$side] $failing]
}
close $slack

# Group the endpoints in the functional mode only
if {![info exists ::env(GRADE_TIMING_GROUPS)]} {
    puts "grade: $label done"
    exit
}
set group_limit $::env(GRADE_TIMING_GROUPS)

# Name an endpoint group by its register or port, without bit index and mapping suffix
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

# Split a path into its clocks, port delays, cell delays and wire delays. The clocks are ideal,
# so they launch at zero: the clock pins' own arrivals hold the unbuffered clock nets and must
# not be read. A port's external delay goes into the port column, not into the cells.
proc split_path {path_end} {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]
    set launch 0.0
    if {[get_property [get_property $path_end startpoint] is_port]} {
        set port $first
        set cells 0.0
    } else {
        set port 0.0
        set cells $first
    }
    set capture [expr {1e12 * ([$path_end target_clk_delay] + [$path_end check_crpr])}]
    set wires 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        if {![get_property $pin is_port] && ![get_property [get_property $previous pin] is_port]
            && [get_cells -of_objects [get_property $previous pin]] eq [get_cells -of_objects $pin]} {
            set cells [expr {$cells + $step}]
        } else {
            set wires [expr {$wires + $step}]
        }
        set previous $point
    }
    set flavours [dict create L 0 R 0 SL 0]
    set xs {}
    set ys {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$db_inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
        set box [$db_inst getBBox]
        lappend xs [expr {[$box xMin] / 1000.0}]
        lappend ys [expr {[$box yMin] / 1000.0}]
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    return [dict create launch $launch capture $capture port $port cells $cells wires $wires \
        setup [expr {1e12 * [$path_end margin]}] \
        uncertainty [expr {1e12 * ([$path_end target_clk_time] - [$path_end margin] - [$path_end data_required_time]) + $capture}] \
        stages [expr {[llength $points] / 2}] flavours $flavours \
        x [list [lindex $xs 0] [lindex $xs end]] y [list [lindex $ys 0] [lindex $ys end]]]
}

# Collect the worst path of each endpoint group of the core clock, and count the groups below zero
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
set below 0
dict for {name group} $groups {
    if {[lindex $group 3] < 0} {
        incr below
    }
}
puts "grade: $label, $below of [dict size $groups] endpoint groups of clk_core below zero"
set names [lrange [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 3] < [lindex [dict get $groups $b] 3] ? -1 : 1}
}}} [dict keys $groups]] 0 [expr {$group_limit - 1}]]
if {[llength $names] < $group_limit} {
    puts "grade: FAIL  only [llength $names] endpoint groups found"
    exit 1
}

# Split each worst path, first with the derates and then without them
set rows {}
foreach name $names {
    lassign [dict get $groups $name] path_end start end slack
    dict set rows $name [dict merge [split_path $path_end] [dict create start $start end $end slack $slack]]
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
set report [open $out/groups_$label.tsv w]
puts $report [join {group endpoints slack_ps launch_clock_ps capture_clock_ps skew_ps port_ps cell_ps wire_ps derate_ps setup_ps uncertainty_ps stages lvt rvt slvt x_um y_um start end} \t]
foreach name $names {
    set row [dict get $rows $name]
    set line [list $name $counts($name)]
    foreach key {slack launch capture} {
        lappend line [format %.1f [dict get $row $key]]
    }
    lappend line [format %.1f [expr {[dict get $row capture] - [dict get $row launch]}]]
    foreach key {port cells wires derate setup uncertainty} {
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
puts "grade: $label, [llength $names] endpoint groups written to $out/groups_$label.tsv"
puts "grade: $label done"
