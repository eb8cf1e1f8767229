# Damaged copy of a placed stage for the floorplan check's own test

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move one vertex pin down the west edge to 40 um, beside the sort buffer cluster
set bterm [$block findBTerm $::env(FAULT_PIN)]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set height [expr {[$box yMax] - [$box yMin]}]
        set low [expr {round(40.0 * $dbu)}]
        set x_min [$box xMin]
        set x_max [$box xMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x_min $low $x_max [expr {$low + $height}]
        puts "check_floorplan_fault: moved $::env(FAULT_PIN) to y 40 um on [$layer getName]"
    }
}

write_db $::env(FLOW_FAULT_DB)
