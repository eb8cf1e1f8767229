# mcd clock tree

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
set ::flow_corners 1
source $flow_dir/platform.tcl
read_db $out/4_place.odb
source $flow_dir/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops that they feed, so they are hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Place the trunk from the clk_core port toward the centre of the core
if {$clock_trunk_buffers > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set port_box [[$block findBTerm clk_core] getBBox]
    set core [$block getCoreArea]
    set start_x [expr {[$port_box xCenter] / double($dbu)}]
    set start_y [expr {[$port_box yCenter] / double($dbu)}]
    set end_x [expr {[$core xCenter] / double($dbu)}]
    set end_y [expr {[$core yCenter] / double($dbu)}]
    set trunk_net clk_core
    for {set stage 1} {$stage <= $clock_trunk_buffers} {incr stage} {
        set x [expr {$start_x + ($end_x - $start_x) * $stage / $clock_trunk_buffers}]
        set y [expr {$start_y + ($end_y - $start_y) * $stage / $clock_trunk_buffers}]
        set buffer [insert_buffer -net $trunk_net -buffer_cell $clock_root_buffer -location [list $x $y] \
            -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
        set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        set trunk_net [$trunk_net getName]
        puts [format "cts: trunk buffer %d at %.1f %.1f um drives %s" $stage $x $y $trunk_net]
    }
    detailed_placement

    # Build the trees below the trunk and below every clock gate, and the fabric clock
    set clock_nets [list $trunk_net clk_fabric]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_skew $clock_max_skew -apply_ndr none -no_inverters
} else {
    # Build the trees of both clocks in LVT buffers
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_skew $clock_max_skew -apply_ndr none -no_inverters
}

# Report whether a clock net reaches its port through buffers alone
proc ungated_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Find the ungated leaf nets, and the one whose buffer stands nearest to each SRAM clock pin
set leaf_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # Count flop clock pins alone, since a repair buffer on a buffered port net such as
    # scan_en also drives flops and reaches its port through buffers
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops > 0 && [ungated_net $net]} {
        lappend leaf_nets $net
    }
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clock_pins {
    set macro [$pin getInst]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set best_net ""
    set best_distance 1e12
    foreach net $leaf_nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    if {$best_net eq ""} {
        error "cts: no ungated leaf net for [$macro getName]"
    }

    # Drive the SRAM from a copy of the leaf buffer beside its pin, fed from the net above the
    # leaf, because its 25 fF and the wire to it slowed the leaf's flops past the clock slew limit
    set leaf_buffer [[$best_net getFirstOutput] getInst]
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$macro getBBox]
    set offset [expr {round(($sram_halo + 0.5) * $dbu)}]
    if {$pin_x > [$box xCenter]} {
        set buffer_x [expr {[$box xMax] + $offset}]
    } else {
        set buffer_x [expr {[$box xMin] - $offset - [[$leaf_buffer getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from a copy of %s, fed by %s, whose buffer is %.1f um away" [$macro getName] \
        [$leaf_buffer getName] [$parent_net getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# Bring the tree's buffers near a supply strap
# The rails are 18 nm wide, and a tree buffer 7 um of rail from the VDD strap at the end of a
# row in the chain store's channel raised the static drop there to 2.04% on the first layout
# with spares. Where the settings give a reach, each buffer of the tree farther than that from
# the nearest VDD strap that crosses its row is moved along the row to within it, and the
# detailed placement below makes it legal.
if {[info exists clock_strap_reach]} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($clock_strap_reach * $dbu)}]
    set straps {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xCenter] [$box yMin] [$box yMax]]
            }
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved 0
    set farthest 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set middle [[$inst getBBox] xCenter]
        set base [[$inst getBBox] yMin]
        set segment {}
        foreach row $rows {
            lassign $row left bottom right top
            if {$base >= $bottom && $base < $top && $middle >= $left && $middle <= $right} {
                set segment $row
                break
            }
        }
        if {$segment eq ""} {
            continue
        }
        lassign $segment left bottom right top
        set best ""
        foreach strap $straps {
            lassign $strap strap_x low high
            if {$strap_x < $left || $strap_x > $right || $base < $low || $base > $high} {
                continue
            }
            if {$best eq "" || abs($strap_x - $middle) < abs($best - $middle)} {
                set best $strap_x
            }
        }
        if {$best eq "" || abs($best - $middle) <= $reach} {
            continue
        }
        set farthest [expr {max($farthest, abs($best - $middle))}]
        if {$middle < $best} {
            set shift [expr {$best - $reach - $middle}]
        } else {
            set shift [expr {$best + $reach - $middle}]
        }
        $inst setLocation [expr {$x + $shift}] $y
        incr moved
    }
    puts [format "cts: %d tree buffers moved to within %.1f um of a VDD strap, the farthest from %.1f um" \
        $moved $clock_strap_reach [expr {$farthest / double($dbu)}]]
}
detailed_placement

# Time with the built tree, the port budgets following it
set ::clock_tree_built 1
source $flow_dir/timing.tcl
estimate_parasitics -placement
report_stage 5_cts_tree

# Repair setup and hold at both corners
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# Route the tree above the leaves at double spacing
# The rule keeps the least width, because the width tables of M5 to M7 jump from 24 nm to
# 120 nm and the router draws any rule between them at the least width without its spacing.
create_ndr -name clock_wide -spacing *2
set wide_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_wide -net [$net getName]
        incr wide_nets
    }
}
puts "cts: $wide_nets clock nets on the wide rule"

report_stage 5_1_cts
write_db $out/5_1_cts.odb
