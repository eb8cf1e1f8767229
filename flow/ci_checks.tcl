# Constraint, macro and supply checks of a placed stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set failures 0

# Report one check and count it if it failed
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ci_checks: pass  $text"
    } else {
        puts "ci_checks: FAIL  $text"
        incr ::failures
    }
}

# Constraints reach every endpoint
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_text [string trim $setup_text]
check {$setup_text eq ""} "check_setup is clean under $::env(FLOW_SDC)"
if {$setup_text ne ""} {
    puts [join [lrange [split $setup_text \n] 0 20] \n]
}

# SRAMs are the macros of the set, fixed, apart and on the M4 track grid
set macro_set [split [string trim [read [open $::env(FLOW_PLATFORM)/macros.txt]]] \n]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[lsearch -exact $macro_set [[$inst getMaster] getName]] >= 0} "$name is [[$inst getMaster] getName] of the macro set"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
    check {[$inst getOrient] in {R0 MY}} "$name stands upright ([$inst getOrient])"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies in the core"
    check {[$box yMin] % round(0.048 * $dbu) == 0} "$name sits on the M4 track grid"
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check 0 "$name overlaps [$other getName]"
        }
    }
}

# Every supply pin is on its net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr loose
            }
        }
    }
}
check {$loose == 0} "every supply pin is on VDD or VSS ($loose loose)"
foreach net {VDD VSS} {
    check {[[$block findNet $net] getBTerms] ne ""} "$net has block pins"
}

puts "ci_checks: $failures failed"
exit [expr {$failures > 0}]
