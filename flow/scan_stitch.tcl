# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_trace.tcl]

# Return the net on a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Order flops in a serpentine over horizontal bands, so that each link is short
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Sort the scan flops by clock
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# Split each clock's flops into chains of about equal length
set band [expr {round(10.8 * $dbu)}]
set chains {}
foreach {clock count} [list clk_core $scan_chains_core clk_fabric $scan_chains_fabric] {
    set ordered [serpentine [dict get $domains $clock] $band]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        lappend chains [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    }
}

set test_mode [port_net test_mode]
set index 0
foreach chain $chains {
    set previous [port_net scan_in\[$index\]]

    # Link each flop's scan input to the output before it
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # Drive the scan output through an AND with test_mode, after removing the tie-off that the RTL had
    set scan_out [port_net scan_out\[$index\]]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $scan_out
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan_stitch: chain $index on [expr {$index < $scan_chains_core ? "clk_core" : "clk_fabric"}], [llength $chain] flops"
    incr index
}
global_connect
