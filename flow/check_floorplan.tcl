# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
source $flow_dir/scan_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Settings against the specification's limits
set limits_path signoff/mcd.limits.toml
if {[info exists ::env(FLOW_LIMITS)]} {
    set limits_path $::env(FLOW_LIMITS)
}
set limits [read [open $limits_path]]
regexp {top_layer = "M(\d+)"} $limits -> top_layer
regexp {M(\d+)-M(\d+)} $signal_layers -> low high
check {$high <= $top_layer} "signal layers $signal_layers end at or below M$top_layer"
regexp {M(\d+)-M(\d+)} $clock_layers -> low high
check {$high <= $top_layer} "clock layers $clock_layers end at or below M$top_layer"
# The compact outline has a window of its own for the starting utilization, 63.0% to 64.0%;
# every other outline starts at the requirements' 54%
if {[info exists utilization_low]} {
    check {$utilization_low == 0.63 && $utilization == 0.64} "starting utilization window $utilization_low to $utilization is 0.63 to 0.64"
} else {
    check {$utilization == 0.54} "starting utilization $utilization is 0.54"
}
check {$aspect >= 1.0 && $aspect <= 1.5} "aspect ratio $aspect lies within 1 to 1.5"
check {$sram_channel >= 18.0} "SRAM channel $sram_channel um is 18 um or wider"
check {$sram_channel - 2 * $sram_halo >= 14.0} "rows in the SRAM channel are 14 um or longer after halos"
check {$cluster_gap - 2 * $sram_halo >= 14.0} "rows between the clusters are 14 um or longer after halos"
check {$scan_chains_core == 7 && $scan_chains_fabric == 1} "seven core chains and one fabric chain"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
check {$ratio >= 1.0 && $ratio <= 1.5} [format "outline %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# Die area against the limits' goal, the upper bound and the lower one where there is one
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {![regexp {figure = "die_area_um2"[^\[]*max = ([0-9.]+)} $limits -> area_max]} {
    check 0 "the limits in $limits_path bound the die area"
} else {
    set area_min 0.0
    regexp {figure = "die_area_um2"[^\[]*min = ([0-9.]+)} $limits -> area_min
    check {$die_area <= $area_max && $die_area >= $area_min} [format "die area %.2f um2 within %.2f to %.2f um2 ($limits_path)" $die_area $area_min $area_max]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$used / $core_area}]
check {$placed_utilization >= 0.50 && $placed_utilization <= 0.70} [format "utilization %.1f%% of the core" [expr {100 * $placed_utilization}]]

# SRAM places, orientations and keep-outs
set halo [expr {round($sram_halo * $dbu)}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
check {[llength $macros] == 8} "eight SRAMs, found [llength $macros]"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies in the core"
    set on_south [expr {[$box yMin] == [$core yMin]}]
    set above_other 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] + round($sram_row_gap * $dbu) == [$box yMin] && [$other_box xMin] == [$box xMin]} {
            set above_other 1
        }
    }
    check {$on_south || $above_other} "$name stands on the south core edge or $sram_row_gap um above an SRAM"

    # Find the column across the channel and see that the pins face it
    set pin_x ""
    foreach mpin [[[$inst getMaster] findMTerm {rd_out[0]}] getMPins] {
        foreach shape [$mpin getGeometry] {
            set pin_x [$shape xMin]
        }
    }
    set master_west [expr {$pin_x < [[$inst getMaster] getWidth] / 2}]
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    set pins_west [expr {$master_west != $flipped}]
    set partner ""
    set cluster [expr {[string match *sort_buffer* $name] ? "*sort_buffer*" : "*chain_store*"}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] == [$box yMin] && [string match $cluster [$other getName]]} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        check 0 "$name has a partner across its channel"
        continue
    }
    set partner_box [$partner getBBox]
    set partner_west [expr {[$partner_box xMax] <= [$box xMin]}]
    check {$pins_west == $partner_west} "$name ([$inst getOrient]) turns its pins to the channel"
    set channel [expr {$partner_west ? [$box xMin] - [$partner_box xMax] : [$partner_box xMin] - [$box xMax]}]
    check {[um $channel] >= 18.0} [format "%s channel %.2f um" $name [um $channel]]

    set guarded 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$keep yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
            set guarded 1
        }
    }
    check {$guarded} "$name has a keep-out of $sram_halo um"
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
            && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    check {$intruders == 0} "$name keep-out holds no cell ($intruders)"
}

# Rows in the channels are long enough for taps
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} {
        incr short_rows
    }
}
check {$short_rows == 0} "no row is shorter than 14 um ($short_rows)"

# Pin sides
set sides {
    west {vtx_* clk_core rst_core_n}
    east {trap_*}
    north {ahb_* clk_fabric}
    south {scan_* test_mode}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on '$side', wanted '$wanted'"
    }
}
check {[llength $misplaced] == 0} "every port on its edge [lrange $misplaced 0 4]"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk_core rst_core_n} {
    set box [[$block findBTerm $name] getBBox]
    set offset [um [expr {([$box yMin] + [$box yMax]) / 2 - $middle}]]
    check {abs($offset) <= 2.0} [format "%s enters within 2 um of the middle of the west edge (%.3f um)" $name $offset]
}

# Pin spans against the SRAM clusters: the vertex stream above the sort buffer cluster's halo,
# scan and test pins in the gap between the clusters less the halos
set sort_top 0
set sort_east 0
set chain_west [$die xMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match *sort_buffer* [$inst getName]]} {
        set sort_top [expr {max($sort_top, [$box yMax] + $halo)}]
        set sort_east [expr {max($sort_east, [$box xMax] + $halo)}]
    } else {
        set chain_west [expr {min($chain_west, [$box xMin] - $halo)}]
    }
}
set low_vertex {}
set outside_gap {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[string match vtx_* $name] && [$box yMin] < $sort_top} {
        lappend low_vertex [format "%s at %.3f um" $name [um [$box yMin]]]
    }
    if {([string match scan_* $name] || $name eq "test_mode") && ([$box xMin] < $sort_east || [$box xMax] > $chain_west)} {
        lappend outside_gap [format "%s at %.3f um" $name [um [$box xMin]]]
    }
}
check {[llength $low_vertex] == 0} [format "every vtx_* pin above the sort buffer cluster's halo at %.3f um (%d below: %s)" \
    [um $sort_top] [llength $low_vertex] [lrange $low_vertex 0 4]]
check {[llength $outside_gap] == 0} [format "every scan_* pin and test_mode within %.3f to %.3f um (%d outside: %s)" \
    [um $sort_east] [um $chain_west] [llength $outside_gap] [lrange $outside_gap 0 4]]

# Scan chains
set chains [scan_chains $block]
check {[llength $chains] == 8} "eight scan chains, found [llength $chains]"
set chained 0
set lengths {}
foreach chain $chains {
    lassign $chain index clocks flops gated
    set wanted [expr {$index < $scan_chains_core ? "clk_core" : "clk_fabric"}]
    check {$clocks eq $wanted} "chain $index is clocked by $wanted alone ($clocks), [llength $flops] flops"
    check {$gated} "chain $index leaves through an AND with test_mode"
    set synchronizers 0
    foreach name $flops {
        foreach pattern $::env(FLOW_SYNCHRONIZERS) {
            if {[string match $pattern $name]} {
                incr synchronizers
            }
        }
    }
    check {$synchronizers == 0} "chain $index holds no synchronizer flop"
    incr chained [llength $flops]
    if {$index < $scan_chains_core} {
        lappend lengths [llength $flops]
    }
}
# Pass over the spare flops by name, because they are placed after the stitch with every input
# tied low and must stay off the chains until a fix in metal takes one into use
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops, $spare_flops spares passed over)"
if {[llength $lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / max(1, [tcl::mathfunc::min {*}$lengths])}]
    check {$spread <= 1.05} [format "core chains within 5%% of each other (%.3f)" $spread]
}

puts "check: $failures failed"
exit [expr {$failures > 0}]
