# Spare cell check

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
if {![info exists spare_mix] || ![info exists spare_minimum] || ![info exists spare_radius] || ![info exists spare_tie]} {
    puts "spare: FAIL  no spare cell settings in $::env(FLOW_SETTINGS)"
    exit 1
}
if {![file exists $::env(FLOW_CHECK_DB)]} {
    puts "spare: FAIL  no database $::env(FLOW_CHECK_DB)"
    exit 1
}

# Read the list of used spares, one name a line
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_file eq "" || ![file isfile $used_file] || ![file readable $used_file]} {
    puts "spare: FAIL  no readable list of used spares '$used_file' (SPARE_USED)"
    exit 1
}
set used {}
set line_number 0
set channel [open $used_file]
foreach line [split [read $channel] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] > 1} {
        puts "spare: FAIL  line $line_number of $used_file holds more than one name"
        exit 1
    }
    lappend used {*}$words
}
close $channel

source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
source $flow_dir/scan_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "spare: [file tail $::env(FLOW_CHECK_DB)], radius $spare_radius um"

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "spare: pass  $text"
    } else {
        puts "spare: FAIL  $text"
        incr ::failures
    }
}

# Name the first few of a list
proc some {items} {
    if {[llength $items] == 0} {
        return none
    }
    if {[llength $items] > 5} {
        return "[join [lrange $items 0 4] {, }], ..."
    }
    return [join $items {, }]
}

# Class of each master in the mix, and the count a group holds
set class_of [dict create]
set per_group [dict create]
foreach {class name count} $spare_mix {
    dict set class_of $name $class
    dict incr per_group $class $count
}

# Each listed name must be a spare of this database
set not_spares {}
foreach name $used {
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        lappend not_spares $name
    }
}
check {[llength $not_spares] == 0} \
    "every name in $used_file is a spare cell ([llength $used] listed as used, not spares: [some $not_spares])"

# Sort the spare_* instances into groups by the number in their names
set groups [dict create]
set counts [dict create]
set used_counts [dict create]
set ties {}
set strangers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} {
        lappend strangers $name
        continue
    }
    dict lappend groups $group $inst
    if {$master eq $spare_tie} {
        lappend ties $inst
    } elseif {[dict exists $class_of $master]} {
        dict incr counts [dict get $class_of $master]
        if {$name in $used} {
            dict incr used_counts [dict get $class_of $master]
        }
    } else {
        lappend strangers "$name ($master)"
    }
}
if {[dict size $groups] == 0} {
    puts "spare: FAIL  no spare cells in $::env(FLOW_CHECK_DB)"
    exit 1
}
set group_count [dict size $groups]
check {[llength $strangers] == 0} "every spare_* cell is a tie or a master of the mix ([some $strangers])"
check {[llength $ties] == $group_count} "$group_count groups, each with one $spare_tie ([llength $ties] ties)"

# Class counts of the pool as built, used spares included, against the mix and the minimum totals
dict for {class count} $per_group {
    set found [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set taken [expr {[dict exists $used_counts $class] ? [dict get $used_counts $class] : 0}]
    set wanted [expr {$count * $group_count}]
    set minimum [expr {[dict exists $spare_minimum $class] ? [dict get $spare_minimum $class] : 0}]
    check {$found >= $wanted && $found >= $minimum} \
        "class $class has $found cells ($taken used), $count in each of $group_count groups is $wanted, minimum $minimum"
}

# Inputs on a tie cell, outputs unloaded and flops off the scan chains, for the unused spares
set untied {}
set loaded {}
set chained {}
set clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie
        || [$inst getName] in $used} {
        continue
    }
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set where "[$inst getName]/$pin"
        if {[$iterm isInputSignal]} {
            if {$flop && $pin eq "CLK"} {
                if {$net eq "NULL" || [source_port $net] ne "clk_core"} {
                    lappend clocks $where
                }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                set tied [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie
                    && [llength [$net getBTerms]] == 0}]
            }
            if {!$tied} {
                lappend [expr {$flop && $pin in {D SE SI} ? "chained" : "untied"}] $where
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set scan_load 0
            set loads 0
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    incr loads
                    if {[[$other getMTerm] getName] eq "SI"} {
                        set scan_load 1
                    }
                }
            }
            incr loads [llength [$net getBTerms]]
            if {$scan_load} {
                lappend chained $where
            } elseif {$loads > 0} {
                lappend loaded $where
            }
        }
    }
}
check {[llength $untied] == 0} "every spare input is on a tie cell ([llength $untied] not: [some $untied])"
check {[llength $loaded] == 0} "no spare output has a load ([llength $loaded] loaded: [some $loaded])"
check {[llength $chained] == 0} "no spare flop is on a scan chain ([llength $chained] on one: [some $chained])"
check {[llength $clocks] == 0} "every spare flop is clocked from clk_core ([llength $clocks] not: [some $clocks])"

# Centre of each group
set centres {}
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Reach and pool area over the standard cells, taps and fill aside
set area_limit 1.0
if {[info exists ::env(SPARE_AREA_LIMIT)]} {
    set area_limit $::env(SPARE_AREA_LIMIT)
}
set radius [expr {$spare_radius * $dbu}]
set cells 0
set far {}
set farthest 0.0
set pool_cells 0
set pool_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        incr pool_cells
        set pool_area [expr {$pool_area + $size}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $size}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        set nearest [expr {min($nearest, $distance)}]
    }
    set farthest [expr {max($farthest, $nearest / $dbu)}]
    if {$nearest > $radius} {
        lappend far [format "%s at %.1f um" [$inst getName] [expr {$nearest / $dbu}]]
    }
}
check {$cells >= 1000} "$cells standard cells found"
set share [expr {100.0 * $pool_area / max($cell_area, 1.0)}]
check {$share <= $area_limit} [format "the pool of %d spare and tie cells takes %.1f um2, %.2f%% of the %.1f um2 of the other standard cells, within %s%%" \
    $pool_cells $pool_area $share $cell_area $area_limit]
check {[llength $far] == 0} [format "every standard cell within %.1f um of a group (farthest %.1f um, %d beyond: %s)" \
    $spare_radius $farthest [llength $far] [some $far]]

puts "spare: $failures failed"
exit [expr {$failures > 0}]
