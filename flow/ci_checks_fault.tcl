# Damaged copy of a placed stage for the CI checks' own test

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

# Turn the first SRAM upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "ci_checks_fault: turned [$inst getName] to R180"
        break
    }
}

# Take the supply pin off one standard cell
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        puts "ci_checks_fault: disconnected [$inst getName]/VDD"
        break
    }
}

write_db $::env(FLOW_FAULT_DB)
