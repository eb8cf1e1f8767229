# mcd floorplan

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
file mkdir $out/reports
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_verilog $::env(FLOW_NETLIST)
link_design mcd
source $flow_dir/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cell area, each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the starting utilization, or take the outline fixed at RTL freeze
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {ceil(sqrt($core_area * $aspect) / 2.16) * 2.16}]
    set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
}
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_PLATFORM)/make_tracks.tcl

# Macro clusters
# Each cluster has two columns and two rows of SRAMs flush with the south core edge. The west
# column is mirrored, so that both columns turn their pins to the channel between them. The
# rows stand 2.16 um apart, because the top pin of a lower SRAM can't be reached without
# breaking the M4 spacing to the SRAM above it when the two abut. The gap is a whole number
# of rows and of M4 tracks, which keeps the upper SRAMs' pins on their tracks.
set halo $sram_halo
set channel $sram_channel
set gap $cluster_gap
set sram_width 16.72
set sram_height 42.0
set sort_buffer {}
set chain_store {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    switch -glob -- [$inst getName] {
        *sort_buffer* { lappend sort_buffer [$inst getName] }
        *chain_store* { lappend chain_store [$inst getName] }
        default { error "floorplan: macro [$inst getName] belongs to neither cluster" }
    }
}
if {[llength $sort_buffer] != 4 || [llength $chain_store] != 4} {
    error "floorplan: expected four SRAMs in each cluster, found [llength $sort_buffer] and [llength $chain_store]"
}

# Place the four SRAMs of a cluster, the banks of one pair on one row across the channel
proc place_cluster {names x y} {
    global sram_width sram_height channel sram_row_gap
    foreach name [lsort -dictionary $names] position {0 1 2 3} {
        set column [expr {$position % 2}]
        set row [expr {$position / 2}]
        set orientation [expr {$column == 0 ? "MY" : "R0"}]
        set left [expr {$x + $column * ($sram_width + $channel)}]
        set bottom [expr {$y + $row * ($sram_height + $sram_row_gap)}]
        place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation -exact
        puts "floorplan: $name at $left $bottom $orientation"
    }
}

set cluster_width [expr {2 * $sram_width + $channel}]
set sort_left $margin
set chain_left [expr {$sort_left + $cluster_width + $gap}]
set east_room [expr {$margin + $core_width - ($chain_left + $cluster_width)}]
if {$east_room < $gap} {
    error "floorplan: only $east_room um east of the chain store cluster"
}
place_cluster $sort_buffer $sort_left $margin
place_cluster $chain_store $chain_left $margin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep cells out of a halo round each SRAM
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $grow, round($margin * $dbu))}] \
        [expr {max([$box yMin] - $grow, round($margin * $dbu))}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Cut rows under the SRAMs and place taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Pins at the places of release 1.0
# Release 1.0 placed the pins by side from the data flow: the vertex stream on the west edge
# above the sort buffer cluster, clock and reset at the middle of that edge, trapezoids east,
# AHB-Lite north, and scan and test pins south between the clusters. Every later layout keeps
# those places, so that it drops into the same slot of the die.
set pin_path $flow_dir/pins.tsv
if {[info exists ::env(FLOW_PINS)]} {
    set pin_path $::env(FLOW_PINS)
}
set pin_file [open $pin_path]
set pin_rows [split [string trim [read $pin_file]] "\n"]
close $pin_file
set placed_pins {}
foreach row $pin_rows {
    if {[regexp {^# Die (\S+) x (\S+) um} $row -> width height]} {
        if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
            error "floorplan: the pin table is for a die of $width x $height um, not $die_width x $die_height"
        }
        continue
    }
    if {[string match "#*" $row]} {
        continue
    }
    lassign [split $row "\t"] name layer x y width height
    if {[get_ports -quiet $name] eq ""} {
        error "floorplan: the pin table names $name, which is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed_pins $name 1
}

# Stop on a signal port that the table leaves out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed_pins [$bterm getName]]} {
        error "floorplan: the pin table has no place for port [$bterm getName]"
    }
}
puts "floorplan: [dict size $placed_pins] pins placed from the pin table"

set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/pdn.tcl

# Stop if the grid leaves a tap, an end cap or an SRAM unconnected
check_power_grid -net VDD
check_power_grid -net VSS

source $flow_dir/scan_swap.tcl

# Report timing here only for the record, since no cell is placed yet
report_stage 2_floorplan
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
