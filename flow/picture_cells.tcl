# Cell table of the layout picture

set out $::env(PICTURE_DIR)
read_db $::env(FLOW_OUT)/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by instance name, first match wins
set unit_patterns {
    active_table u_sweep.u_active_table.*
    emitter      u_sweep.u_emitter.*
    sweep        u_sweep.*
    ingest       u_ingest.*
    merge_sorter u_merge_sorter.*
    merge_sorter u_sort_buffer.*
    merge_sorter u_chain_store.*
    registers    u_regs.*
    registers    u_cdc.*
    registers    u_reset_sync.*
}
set units {ingest merge_sorter sweep active_table emitter registers}
set repair_patterns {rebuffer* hold* load_slew* input* output* scan_out_buffer_*}

# Tell whether a cell drives a clock net
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Sort the instances: fill and taps out, named cells to their unit, clock and repair cells
# to their own classes, and the rest left for attribution
set srams {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set id [$inst getId]
    set name [$inst getName]
    set handle($id) $inst
    set class($id) ""
    if {[string match spare_* $name]} {
        set class($id) spare
        continue
    }
    foreach {unit pattern} $unit_patterns {
        if {[string match $pattern $name]} {
            set class($id) $unit
            set unit_of($id) $unit
            break
        }
    }
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    if {$class($id) ne ""} {
        continue
    }
    if {[string match clkbuf* $name] || [drives_clock $inst]} {
        set class($id) clock
        continue
    }
    foreach pattern $repair_patterns {
        if {[string match $pattern $name]} {
            set class($id) repair
            break
        }
    }
    lappend free $id
}
puts "picture: [array size handle] cells and SRAMs, [llength $free] without a unit from their name"

# Link drivers and loads over the signal nets, leaving clocks and supplies out
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {![info exists handle($id)] || $class($id) eq "clock"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $id
        } elseif {[$iterm isInputSignal]} {
            lappend loads $id
        }
    }
    foreach id $drivers {
        lappend fanout($id) {*}$loads
    }
    foreach id $loads {
        lappend fanin($id) {*}$drivers
    }
}

# Spread the units out from the named cells, one logic level a round, each cell taking the
# unit most of its already attributed neighbours have. Repair buffers pass a unit on, so
# that a buffer between two gates does not stop the spread.
proc spread {toward from label} {
    upvar #0 unit_of unit_of $toward toward_list $from from_list method method
    set frontier [array names unit_of]
    set rounds 0
    while {[llength $frontier]} {
        set candidates [dict create]
        foreach id $frontier {
            if {![info exists from_list($id)]} {
                continue
            }
            foreach other $from_list($id) {
                if {![info exists unit_of($other)]} {
                    dict set candidates $other 1
                }
            }
        }
        set assigned {}
        foreach id [dict keys $candidates] {
            set votes [dict create]
            foreach other $toward_list($id) {
                if {[info exists unit_of($other)]} {
                    dict incr votes $unit_of($other)
                }
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
            lappend assigned $id $best
        }
        foreach {id unit} $assigned {
            set unit_of($id) $unit
            set method($id) $label
        }
        set frontier [dict keys $candidates]
        incr rounds
    }
    return $rounds
}

set rounds [spread fanout fanin fanout]
puts "picture: attribution by fan-out took $rounds rounds"
set rounds [spread fanin fanout fanin]
puts "picture: attribution by fan-in took $rounds rounds"

# Count the cells of each drawing class and how their unit was found
foreach unit [concat $units other] {
    dict set counts $unit {name 0 fanout 0 fanin 0 none 0}
}
set greys {clock 0 repair 0 spare 0}
foreach id [array names handle] {
    if {[[$handle($id) getMaster] isBlock]} {
        continue
    }
    if {$class($id) eq ""} {
        set class($id) [expr {[info exists unit_of($id)] ? $unit_of($id) : "other"}]
    }
    if {$class($id) in {clock repair spare}} {
        dict incr greys $class($id)
        continue
    }
    if {[info exists method($id)]} {
        set how $method($id)
    } else {
        set how [expr {$class($id) eq "other" ? "none" : "name"}]
    }
    dict update counts $class($id) entry {
        dict incr entry $how
    }
}
puts [format "picture: %-13s %7s %7s %7s %7s" unit named fan-out fan-in total]
foreach unit [concat $units other] {
    set entry [dict get $counts $unit]
    puts [format "picture: %-13s %7d %7d %7d %7d" $unit [dict get $entry name] \
        [dict get $entry fanout] [dict get $entry fanin] [tcl::mathop::+ {*}[dict values $entry]]]
}
puts "picture: drawn grey: [dict get $greys clock] clock tree cells, [dict get $greys repair] repair buffers"
puts "picture: marked as groups: [dict get $greys spare] spare cells"

# Find the die edge of each signal pin
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } else {
        puts "picture: FAIL  pin [$bterm getName] is off the die edge"
        exit 1
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] $edge \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Fail on a unit without cells, or on missing SRAMs or pins, before any table is written
set failed 0
foreach unit $units {
    if {[tcl::mathop::+ {*}[dict values [dict get $counts $unit]]] == 0} {
        puts "picture: FAIL  no cells in unit $unit"
        set failed 1
    }
}
if {[llength $srams] == 0 || [llength $pins] == 0} {
    puts "picture: FAIL  [llength $srams] SRAMs and [llength $pins] pins found"
    set failed 1
}
if {$failed} {
    exit 1
}

# Drop the escapes that the database keeps in bus indices
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc write_box {table name kind box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [plain $name] $kind \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
}

# Write the cells with their drawing class, the SRAMs and the pins, in microns
set table [open $out/cells.tsv w]
puts $table "instance\tunit\tx\ty\twidth\theight"
foreach id [lsort -integer [array names handle]] {
    set inst $handle($id)
    if {![[$inst getMaster] isBlock]} {
        write_box $table [$inst getName] $class($id) [$inst getBBox]
    }
}
close $table

set table [open $out/srams.tsv w]
puts $table "instance\tmaster\tx\ty\twidth\theight"
foreach inst $srams {
    write_box $table [$inst getName] [[$inst getMaster] getName] [$inst getBBox]
}
close $table

set table [open $out/pins.tsv w]
puts $table "pin\tdirection\tedge\tx\ty"
foreach pin $pins {
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" {*}$pin]
}
close $table
puts "picture: wrote [array size handle] cells and SRAMs, [llength $srams] SRAMs and [llength $pins] pins to $out"
