# ECO 1 on the routed database of release 1.0

set flow_dir [file normalize flow]
set out $::env(FLOW_OUT)
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
source $flow_dir/scan_trace.tcl
source $::env(ECO_CHANGE)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give the instance or net of a name, and stop where the database has none
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name in the database"
    }
    return $net
}

# Give the net of a reference of the change, made on first use if it is new
proc ref_net {ref} {
    lassign $ref kind name
    if {$kind eq "old"} {
        set net [find_net $name]
    } else {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] $name]
            dict set ::touched $name 1
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

set touched {}
set added {}

# Open the global routes to follow the edits
global_route -start_incremental

# Remove the cells whose whole fanout lay in the changed cones
foreach name $eco_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
puts "eco1: removed [llength $eco_remove] cells"

# Add the cells of the new cones and connect them
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [ref_net $ref]
    }
    lappend added $inst
}

# Add the new flops as scan flops, their clock and scan input left for after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach flop $eco_flops {
    lassign $flop name master pins clock partners
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [ref_net $ref]
    }
    [$inst findITerm SE] connect $scan_enable
    lappend added $inst
    lappend flops [list $inst $clock $partners]
}
puts "eco1: added [llength $eco_cells] logic cells and [llength $eco_flops] flops"

# Hand the changed flops their new next state
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    set iterm [[find_inst $name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [ref_net $ref]
}

# Drop the nets that the removal left with no pin
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# Place each new register on the register of the release that it mirrors
set siblings {
    u_regs.done u_regs.errors[3]
    u_regs.irq_enable[4] u_regs.irq_enable[3]
    u_cdc.idle_event u_cdc.error_events[3]
    u_cdc.snapshot_idle u_cdc.snapshot_errors[3]
    u_cdc.idle_seen u_cdc.error_seen[3]
    u_cdc.core_work u_cdc.core_busy
    u_cdc.idle_primed u_cdc.snapshot_primed
}
set placed {}
foreach flop $flops {
    set inst [lindex $flop 0]
    set register [lindex [split [string map {\\ {}} [$inst getName]] $] 0]
    if {![dict exists $siblings $register]} {
        error "eco1: no register of the release is named for $register"
    }
    set sibling ""
    foreach other [$block getInsts] {
        if {[lindex [split [string map {\\ {}} [$other getName]] $] 0] eq [dict get $siblings $register]} {
            set sibling $other
        }
    }
    if {$sibling eq ""} {
        error "eco1: no register [dict get $siblings $register] in the database"
    }
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    puts "eco1: [$inst getName] placed on [$sibling getName] at [lmap value [$sibling getLocation] {expr {$value / double($dbu)}}]"
}

# Place each new cell at the mean of the placed cells that share its nets, a few rounds so
# that cells joined only to new cells follow their neighbours
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[dict exists $placed [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $added]} {
    error "eco1: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Legalize the new cells around the others, which are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Give the distance between two cells in um
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Clock each new flop from the leaf of the nearest flop of its clock that the synthesis gave
# the same clock pin
foreach flop $flops {
    lassign $flop inst clock partners
    set best ""
    foreach name $partners {
        set partner [$block findInst $name]
        if {$partner eq "NULL"} {
            continue
        }
        set span [distance $inst $partner]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $partner]
        }
    }
    lassign $best span partner
    set leaf [[$partner findITerm CLK] getNet]
    if {[source_port $leaf] ne $clock} {
        error "eco1: leaf [$leaf getName] of [$partner getName] is not on $clock"
    }
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    puts [format "eco1: %s clocked from %s, the leaf of %s at %.1f um" [$inst getName] [$leaf getName] [$partner getName] $span]
}

# Put each new flop on a chain of its clock, ahead of the nearest chained flop
foreach flop $flops {
    lassign $flop inst clock partners
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set scan_input [$other findITerm SI]
        if {[$scan_input getNet] eq "NULL" || [lsearch -exact $added $other] >= 0} {
            continue
        }
        if {[source_port [[$other findITerm CLK] getNet]] ne $clock} {
            continue
        }
        set span [distance $inst $other]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $other]
        }
    }
    lassign $best span next
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set touched [$link getName] 1
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
    puts [format "eco1: %s put on the chain ahead of %s at %.1f um" [$inst getName] [$next getName] $span]
}
global_connect

# Record the chains as the stitch does, for the scan shift simulation
foreach chain [scan_chains $block] {
    lassign $chain index clocks names gated
    if {[llength $clocks] != 1 || !$gated} {
        error "eco1: chain $index is clocked from '$clocks' or its output is not gated by test_mode"
    }
    puts "scan_stitch: chain $index on $clocks, [llength $names] flops"
}

# Take the wires off the touched nets and route them again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
detailed_route -output_drc $out/reports/eco1_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1: [check_antennas -report_file $out/reports/eco1_antennas.rpt] antenna violations"
puts "eco1: $rerouted nets rerouted, $violations router violations"
if {$violations > 0} {
    error "eco1: the router left $violations violations"
}

# Write the routed layout, its DEF and its netlist
write_db $out/7_route.odb
write_def $out/7_route.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $out/7_route.v
