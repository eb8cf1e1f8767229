# Cell table of the ECO region picture

set out $::env(ECO_PICTURE)
source $::env(ECO_CHANGE)
read_db $::env(FLOW_OUT)/8_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name the new cells of the change
set new {}
foreach cell $eco_cells {
    dict set new [lindex $cell 0] logic
}
foreach flop $eco_flops {
    dict set new [lindex $flop 0] flop
}

# Find the box around the new cells, widened by a margin
set margin 6.0
set box {}
foreach name [dict keys $new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "region: no instance $name"
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
        set box $corners
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
            [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
}
lassign $box x0 y0 x1 y1
set x0 [expr {$x0 - $margin * $dbu}]
set y0 [expr {$y0 - $margin * $dbu}]
set x1 [expr {$x1 + $margin * $dbu}]
set y1 [expr {$y1 + $margin * $dbu}]

# Write every cell that overlaps the box, with its class
set table [open $out/cells.tsv w]
puts $table "name\tmaster\tclass\tx0\ty0\tx1\ty1"
set count 0
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
        continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $new $name]} {
        set class [dict get $new $name]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set class fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set class tap
    } else {
        set class other
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [$master getName] $class \
        [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]]
    incr count
}
close $table
set window [open $out/window.tsv w]
puts $window "x0\ty0\tx1\ty1"
puts $window [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
close $window
puts "region: $count cells in the window, [dict size $new] of them new"
