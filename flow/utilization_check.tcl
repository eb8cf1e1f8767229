# Starting utilization of the floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set target [expr {100.0 * $utilization}]
if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target $::env(UTILIZATION_TARGET)
}

# Rounding each side of the core up to 2.16 um may lower the share by up to 1.5 points; an
# outline fixed under a cap on the die has a window of its own in the settings
set lowest [expr {$target - 1.5}]
if {[info exists utilization_low]} {
    set lowest [expr {100.0 * $utilization_low}]
}
if {[info exists ::env(UTILIZATION_LOW)]} {
    set lowest $::env(UTILIZATION_LOW)
}
puts "utilization: [file tail $::env(FLOW_CHECK_DB)], target $target%, at least $lowest%"

# Sum the areas of the cells and SRAMs, taps and fill aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, SRAMs %.0f um2, core %.0f um2, %.1f%%" \
    $cell_area $macro_area $core_area $share]
if {$cell_area < 1000.0 || $share > $target || $share < $lowest} {
    puts [format "utilization: FAIL  %.1f%% outside %.1f%% to %.1f%%" $share $lowest $target]
    exit 1
}
puts [format "utilization: pass  %.1f%% within %.1f%% to %.1f%%" $share $lowest $target]
