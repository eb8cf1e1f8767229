# Constraints and wire values of a stage

# Leave scan enable free, so that repair covers its tree too
set ::scan_enable_free 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Report slack and the worst paths of a stage, and its cells by threshold flavour
proc report_stage {stage} {
    set out $::env(FLOW_OUT)
    puts "$stage: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts "$stage: hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
    }
    report_tns > $out/reports/$stage.tns.txt
    report_worst_slack -max >> $out/reports/$stage.tns.txt
    report_checks -path_delay max -group_path_count 20 -format end > $out/reports/$stage.ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/reports/$stage.paths.txt
    report_design_area > $out/reports/$stage.area.txt

    # Count cells by threshold flavour, taps and end caps aside
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $total \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}]]
}
