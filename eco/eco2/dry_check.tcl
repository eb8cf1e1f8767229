# ECO 2 change on a copy of the release

read_db $::env(ECO2_COPY)
set block [ord::get_db_block]

# Record every cell's master and place
proc cell_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set before [cell_table $block]
puts "eco2-dry: [dict size $before] cells before the change"

source $::env(ECO2_CHANGE)

# Compare cells and check each connection
set after [cell_table $block]
set faults 0
if {[dict size $after] != [dict size $before]} {
    puts "eco2-dry: FAIL  [dict size $after] cells after the change"
    incr faults
}
set changed 0
dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
        incr changed
    }
}
if {$changed} {
    puts "eco2-dry: FAIL  $changed cells removed, moved or resized"
    incr faults
}
foreach connection $eco2_connections {
    lassign $connection instance pin net_name
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        puts "eco2-dry: FAIL  $instance/$pin is not on $net_name"
        incr faults
    }
}

# Check that the tie nets keep only unused inputs
foreach tie $eco2_ties {
    set used 0
    foreach iterm [[$block findNet $tie] getITerms] {
        if {[lsearch -exact $eco2_spares [[$iterm getInst] getName]] >= 0 && [[$iterm getMTerm] getName] ni {SE SI}} {
            incr used
        }
    }
    if {$used} {
        puts "eco2-dry: FAIL  $tie still drives $used used inputs"
        incr faults
    }
    puts "eco2-dry: $tie keeps [llength [[$block findNet $tie] getITerms]] pins"
}
puts "eco2-dry: [llength $eco2_connections] connections, cells added 0, removed 0, moved or resized $changed"
if {$faults} {
    error "eco2-dry: $faults faults"
}
puts "eco2-dry: the change holds on the copy"
