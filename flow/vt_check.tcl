# Share of SLVT cells

set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETTINGS)
source $flow_dir/platform.tcl
read_db $::env(FLOW_CHECK_DB)
set limit $slvt_limit
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}
puts "vt: [file tail $::env(FLOW_CHECK_DB)], SLVT limit $limit%"

# Count logic cells by threshold flavour, leaving out taps, fill and SRAMs, and the spare cells,
# which carry no logic until a fix takes them into use
set counts [dict create L 0 R 0 SL 0]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        puts "vt: FAIL  no threshold flavour in [$master getName]"
        exit 1
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total < 1000} {
    puts "vt: FAIL  only $total logic cells found"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), %d spares aside" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $spares]
if {$share > $limit} {
    puts [format "vt: FAIL  SLVT share %.1f%% over %s%%" $share $limit]
    exit 1
}
puts [format "vt: pass  SLVT share %.1f%% within %s%%" $share $limit]
