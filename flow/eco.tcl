# mcd post-route ECO

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set platform $::env(FLOW_PLATFORM)
source $::env(FLOW_SETTINGS)
set ::flow_corners 1
source $flow_dir/platform.tcl
file delete -force $out/7_eco.odb
read_db $out/7_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set func_sdc $::env(FLOW_SDC)
set shift_sdc $::env(ECO_SHIFT_SDC)

# Time scan shift in scenes beside the functional ones
# The first set_mode renames the default mode, which keeps the scenes slow and fast of
# define_corners, so that every repair below sees both modes at both corners at once.
set_mode func
set_mode shift
foreach corner {slow fast} {
    set libraries [concat [lsort [glob $platform/lib/$corner/asap7sc7p5t_*]] [lsort [glob $platform/lib/$corner/fake*.lib]]]
    define_scene shift_$corner -mode shift -liberty $libraries
}
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# Extract the routed wires and hand them to the timer
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$name.spef
    read_spef $::out/$name.spef
}

# Collect the figures of the table, slack in ps to one decimal
proc figures {} {
    set result {}
    foreach {mode corner scene} $::scenes {
        dict set result "$mode $corner setup WNS" [format %.1f [worst_slack -max -scene $scene]]
        dict set result "$mode $corner setup TNS" [format %.1f [total_negative_slack -max -scene $scene]]
        dict set result "$mode $corner hold WNS" [format %.1f [worst_slack -min -scene $scene]]
        dict set result "$mode $corner hold TNS" [format %.1f [total_negative_slack -min -scene $scene]]
    }
    dict set result "max slew violators" [sta::max_slew_violation_count]
    dict set result "max capacitance violators" [sta::max_capacitance_violation_count]
    dict set result "max fanout violators" [sta::max_fanout_violation_count]
    return $result
}

# Print the figures of a stage in the log, and list the limit violators
proc report_figures {stage values} {
    foreach {mode corner scene} $::scenes {
        puts [format "7_eco %s: %-5s %-4s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
            $stage $mode $corner [dict get $values "$mode $corner setup WNS"] [dict get $values "$mode $corner setup TNS"] \
            [dict get $values "$mode $corner hold WNS"] [dict get $values "$mode $corner hold TNS"]]
    }
    puts [format "7_eco %s: %d max slew, %d max capacitance, %d max fanout violators" $stage \
        [dict get $values "max slew violators"] [dict get $values "max capacitance violators"] \
        [dict get $values "max fanout violators"]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/reports/7_eco_$stage.electrical.txt
}

# Write the report of the stage, with after left empty where nothing was changed
proc write_report {before after summary} {
    set file [open $::out/reports/7_eco.txt w]
    puts $file "mcd post-route ECO on 7_route.odb"
    puts $file "Constraints: $::func_sdc (func), $::shift_sdc (shift)"
    puts $file ""
    puts $file [format "%-30s %10s %10s" "Extracted timing, ps" before after]
    dict for {name value} $before {
        set later [expr {[dict exists $after $name] ? [dict get $after $name] : "-"}]
        puts $file [format "%-30s %10s %10s" $name $value $later]
    }
    puts $file ""
    foreach line $summary {
        puts $file $line
        puts "7_eco: $line"
    }
    close $file
}

# Name each cell's master and place
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Name each signal net's pins
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Give a master's pin shapes, which the threshold flavours of a cell share
proc pin_shapes {name} {
    if {![info exists ::pin_shapes($name)]} {
        set shapes {}
        foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        set ::pin_shapes($name) $shapes
    }
    return $::pin_shapes($name)
}

# Time both modes on the routed wires
# The parasitics are read before the constraints, so that the port budgets count from the
# extracted clock arrivals as at sign-off, and again after them, because a load that the
# constraints set is timed wrongly until the parasitics are read once more.
extract 7_eco_before
set_mode func
source $flow_dir/timing.tcl
set_mode shift
set ::env(FLOW_SDC) $shift_sdc
source $flow_dir/timing.tcl
set_mode func
read_spef $out/7_eco_before.spef
set_routing_layers -signal $signal_layers -clock $clock_layers

set before [figures]
report_figures before $before

# Decide which repairs the extracted wires call for
set repair_design 0
set repair_setup 0
set repair_hold 0
dict for {name value} $before {
    if {[string match "*violators" $name] && $value > 0} {
        set repair_design 1
    } elseif {[string match "*setup WNS" $name] && $value < 0} {
        set repair_setup 1
    } elseif {[string match "*hold WNS" $name] && $value < 0} {
        set repair_hold 1
    }
}

# Leave the layout as it is when nothing misses
if {!$repair_design && !$repair_setup && !$repair_hold} {
    # Date the copy now, since make compares it with the stage's stamp
    file copy -force $out/7_route.odb $out/7_eco.odb
    file mtime $out/7_eco.odb [clock seconds]
    write_report $before {} [list \
        "Cells: 0 inserted, 0 resized, 0 removed; 0 new or moved." \
        "Nets rerouted: 0; the router did not run." \
        "Result: nothing to repair, since every mode and corner meets setup and hold and no pin breaks a limit; 7_eco.odb is a copy of 7_route.odb."]
    exit
}

# Repair on the extracted wires, with the global routes open to follow the edits
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
if {$repair_design} {
    repair_design
}
if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin
}

# Repair hold in both modes to the functional margin
# The wider margin that scan shift gets after the tree allows for wires not yet routed, and
# these wires are extracted now.
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
}

# Count the cells that repair inserted, resized and removed
set cells_repaired [cell_states]
set inserted 0
set resized 0
set removed 0
set touched {}
dict for {name state} $cells_repaired {
    if {![dict exists $cells_before $name]} {
        incr inserted
        dict set touched $name 1
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        incr resized
        dict set touched $name 1
    } elseif {$old ne $state} {
        dict set touched $name 1
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_repaired $name]} {
        incr removed
    }
}

# Legalize the new, resized and moved cells around the others, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Find the nets whose pins changed or moved
set cells_after [cell_states]
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict set moved $name 1
        continue
    }
    set old [dict get $cells_before $name]
    if {[lrange $old 1 end] ne [lrange $state 1 end] || [pin_shapes [lindex $old 0]] ne [pin_shapes [lindex $state 0]]} {
        dict set moved $name 1
    }
}
set rerouted {}
dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {$changed} {
            break
        }
        set changed [dict exists $moved [lindex $pin 0]]
    }
    if {$changed} {
        lappend rerouted $name
    }
}

# Take the wires off those nets and route them again
foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
detailed_route -output_drc $out/reports/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "7_eco: [check_antennas -report_file $out/reports/7_eco_antennas.rpt] antenna violations"

set summary [list \
    "Cells: $inserted inserted, $resized resized, $removed removed; [dict size $moved] new or moved." \
    "Nets rerouted: [llength $rerouted]; router violations left: $violations."]

# Stop on a route that is not clean, and keep no database of it
if {$violations > 0} {
    write_report $before {} [concat $summary [list "Result: FAIL, the router left $violations violations."]]
    exit 1
}

# Write the routed layout, and its netlist for the equivalence proof
write_db $out/7_eco.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $out/7_eco.v

# Time again on the new wires
extract 7_eco
set after [figures]
report_figures after $after

# Find the figures that are worse than before, where a slack that met misses now, a miss
# grew or more pins break a limit
set worse {}
dict for {name value} $before {
    set later [dict get $after $name]
    if {[string match "*violators" $name]} {
        set failed [expr {$later > $value}]
    } elseif {[string match "*TNS" $name]} {
        set failed [expr {$later < $value}]
    } else {
        set failed [expr {$later < min($value, 0.0)}]
    }
    if {$failed} {
        lappend worse "$name $value to $later"
    }
}

# Say what misses still
set left {}
dict for {name value} $after {
    if {([string match "*violators" $name] && $value > 0) || ([string match "*WNS" $name] && $value < 0)} {
        lappend left $name
    }
}
if {[llength $left] == 0} {
    lappend summary "Every mode and corner meets setup and hold after repair, and no pin breaks a limit."
} else {
    lappend summary "Still missing after repair: [join $left {, }]."
}

if {[llength $worse] > 0} {
    file rename -force $out/7_eco.odb $out/7_eco_rejected.odb
    write_report $before $after [concat $summary [list "Result: FAIL, worse than before: [join $worse {, }]."]]
    exit 1
}
write_report $before $after [concat $summary [list "Result: routed clean, and no figure is worse than before."]]
