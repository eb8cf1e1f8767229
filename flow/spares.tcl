# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_tie_master [$db findMaster $spare_tie]
if {$spare_tie_master eq "NULL"} {
    error "spares: no master $spare_tie"
}

# Width of one group, its cells side by side on one row
set group_width [$spare_tie_master getWidth]
foreach {class name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set group_width [expr {$group_width + $count * [$master getWidth]}]
}

# Collect the SRAMs and the blockages of their halos
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $keepouts] SRAM and halo boxes kept clear"

# Cut the rows into free spans, and keep those wide enough for a group
set free_rows {}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
            continue
        }
        set next {}
        foreach piece $pieces {
            lassign $piece low high
            if {$right <= $low || $left >= $high} {
                lappend next $piece
                continue
            }
            if {$left > $low} {
                lappend next [list $low $left]
            }
            if {$right < $high} {
                lappend next [list $right $high]
            }
        }
        set pieces $next
    }
    foreach piece $pieces {
        lassign $piece low high
        set span [list $row $low $high [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend free_rows $span
        if {$high - $low >= $group_width} {
            lappend spans $span
        }
    }
}
puts "spares: [llength $free_rows] free row spans, [llength $spans] of them [format %.2f [expr {double($group_width) / $dbu}]] um or longer"

# Return the centre nearest to a point at which a group fits on a free span, with its span
proc nearest_site {x y} {
    upvar #0 spans spans group_width width
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set best ""
    set best_distance 1e18
    foreach span $spans {
        lassign $span row low high centre_y
        set centre_x [expr {min(max($x, $low + $width / 2), $high - $width / 2)}]
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $centre_x $centre_y $span]
        }
    }
    return $best
}

# Lay the square grid over the core, centred, and move each point onto a free span
set pitch [expr {round($spare_pitch * $dbu)}]
set radius [expr {round($spare_radius * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set start_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set sites {}
set moved {}
set shift [expr {round(1.0 * $dbu)}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$start_x + $column * $pitch}]
        set y [expr {$start_y + $line * $pitch}]
        set site [nearest_site $x $y]
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > $shift} {
            lappend moved $site
        } else {
            lappend sites $site
        }
    }
}

# Keep a point moved off an SRAM or its halo only where no group lies within half a pitch
set dropped 0
foreach site $moved {
    set near 0
    foreach other $sites {
        if {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1]) < $pitch / 2} {
            set near 1
        }
    }
    if {$near} {
        incr dropped
    } else {
        lappend sites $site
    }
}
puts "spares: grid of $columns x $lines points at $spare_pitch um, [llength $moved] moved off SRAMs and halos, $dropped of them dropped"

# Return a point of the free rows that no group reaches, or nothing. The reach is the radius
# less half a group, since legalization spreads a group's cells about its point.
proc unreached {reach} {
    upvar #0 free_rows free_rows sites sites
    foreach span $free_rows {
        lassign $span row low high y
        set covers {}
        foreach site $sites {
            set dy [expr {abs([lindex $site 1] - $y)}]
            if {$dy <= $reach} {
                set half [expr {sqrt(double($reach) * $reach - double($dy) * $dy)}]
                lappend covers [list [expr {[lindex $site 0] - $half}] [expr {[lindex $site 0] + $half}]]
            }
        }
        set position $low
        foreach cover [lsort -real -index 0 $covers] {
            lassign $cover start end
            if {$start > $position} {
                break
            }
            set position [expr {max($position, $end)}]
        }
        if {$position < $high} {
            set end $high
            foreach cover $covers {
                if {[lindex $cover 0] > $position} {
                    set end [expr {min($end, [lindex $cover 0])}]
                }
            }
            return [list [expr {($position + $end) / 2}] $y]
        }
    }
    return ""
}

# Add a group at each point of the free rows that no group reaches, until none is left
set reach [expr {$radius - $group_width / 2}]
set added 0
while {[set point [unreached $reach]] ne ""} {
    if {$added >= 100} {
        error "spares: free rows still unreached after 100 added groups"
    }
    lappend sites [nearest_site {*}$point]
    incr added
}
puts [format "spares: %d groups added for free rows beyond %.2f um, %d groups in all" $added \
    [expr {double($reach) / $dbu}] [llength $sites]]

# Create each group's cells side by side on its span, inputs on the group's tie cell and the
# flops' clocks on the root net of clk_core
set clock_net [[$block findBTerm clk_core] getNet]
set inserted [dict create]
set group 0
foreach site $sites {
    lassign $site centre_x centre_y span
    lassign $span row low high
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + (($centre_x - $group_width / 2 - $origin_x) / $site_width) * $site_width}]
    set x [expr {max($x, $low)}]

    set tie [odb::dbInst_create $block $spare_tie_master spare_${group}_tie]
    set low_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low_net
    set cells [list $tie]
    set flops {}
    set index 0
    foreach {class name count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$class eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low_net
                }
            }
            lappend cells $inst
            if {$class eq "flop"} {
                lappend flops $inst
            }
            dict incr inserted $class
            incr index
        }
    }

    # Place the row of cells, which detailed placement then legalizes
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }

    # Keep repair off the group. The flops stay free, because the tree builder stops on a
    # dont_touch sink (ODB-0370), and nothing else rewires an unloaded flop.
    foreach inst $cells {
        if {$inst ni $flops} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
    incr group
}
global_connect

# Report the pool by class
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set area [expr {$area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
dict for {class count} $inserted {
    puts "spares: $class $count"
}
puts [format "spares: %d groups, %.1f um2, %.2f%% of %.1f um2 of standard cells" $group $area \
    [expr {100.0 * $area / $cell_area}] $cell_area]
