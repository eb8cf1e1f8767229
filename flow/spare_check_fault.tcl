# Damaged copy of a placed stage for the spare cell check's own test

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# Free the spares and their tie nets, which the database won't let an edit touch otherwise
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Return the first spare of a master, or stop
proc first_spare {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "spare_check_fault: no spare $master"
}

# Return the master of the first line of a class in the mix
proc mix_master {wanted} {
    foreach {class name count} $::spare_mix {
        if {$class eq $wanted} {
            return $name
        }
    }
    error "spare_check_fault: no class $wanted in the mix"
}

# Hang a new buffer on a cell's output, beside it
proc hang_load {inst pin} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block spare_fault_net]
    [$inst findITerm $pin] connect $net
    set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_load]
    [$load findITerm A] connect $net
    lassign [$inst getLocation] x y
    $load setLocation $x $y
    $load setPlacementStatus PLACED
}

switch $fault {
    untied {
        # Take one NAND input off its tie
        set inst [first_spare [mix_master nand_nor]]
        set iterm [$inst findITerm A]
        $iterm disconnect
        puts "spare_check_fault: disconnected [$inst getName]/A"
    }
    loaded {
        # Hang a new buffer on one inverter's output, beside it
        set inst [first_spare [mix_master inverter]]
        hang_load $inst Y
        puts "spare_check_fault: [$inst getName]/Y drives fault_load/A"
    }
    used {
        # Use one inverter as a fix would: its input moved from the tie to a logic net, its output loaded
        set inst [first_spare [mix_master inverter]]
        set logic ""
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {[$net getSigType] eq "SIGNAL" && $driver ne "NULL" && ![string match spare_* [[$driver getInst] getName]]
                && [[[$driver getInst] getMaster] getType] eq "CORE"} {
                set logic $net
                break
            }
        }
        if {$logic eq ""} {
            error "spare_check_fault: no logic net"
        }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $logic
        hang_load $inst Y
        puts "spare_check_fault: used [$inst getName], A on [$logic getName], Y drives fault_load/A"
    }
    chain {
        # Put one spare flop into a chain ahead of the first flop on scan_in[0]
        set inst [first_spare [mix_master flop]]
        source $flow_dir/scan_trace.tcl
        lassign [chain_next [[$block findBTerm "scan_in\[0\]"] getNet] 0] kind first
        if {$kind ne "flop"} {
            error "spare_check_fault: no flop behind scan_in\[0\]"
        }
        set next [$first findITerm SI]
        set chain_net [$next getNet]
        set link [odb::dbNet_create $block spare_fault_link]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $chain_net
        [$inst findITerm QN] connect $link
        $next disconnect
        $next connect $link
        puts "spare_check_fault: [$inst getName] stitched ahead of [[$next getInst] getName] on scan_in\[0\]"
    }
    group {
        # Remove the group with the most standard cells within half the radius
        set dbu [$block getDbUnitsPerMicron]
        set reach [expr {$spare_radius * $dbu / 2}]
        set best ""
        set best_count -1
        foreach tie [$block getInsts] {
            if {![string match spare_*_tie [$tie getName]]} {
                continue
            }
            lassign [$tie getLocation] x y
            set count 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] ne "CORE"} {
                    continue
                }
                lassign [$inst getLocation] cell_x cell_y
                if {abs($cell_x - $x) < $reach && abs($cell_y - $y) < $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                regexp {^spare_(\d+)_} [$tie getName] -> best
            }
        }
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_${best}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "spare_check_fault: removed group $best, $removed cells, $best_count cells around it"
    }
    short {
        # Remove one XOR
        set inst [first_spare [mix_master xor]]
        puts "spare_check_fault: removed [$inst getName]"
        odb::dbInst_destroy $inst
    }
    default {
        error "spare_check_fault: unknown fault $fault"
    }
}

write_db $::env(FLOW_FAULT_DB)
