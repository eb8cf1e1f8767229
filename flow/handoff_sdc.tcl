# mcd hand-off constraints of one mode and corner

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(VIEW_SDC)
set mode [file rootname [file tail $mode_sdc]]
set target $views/mcd_${mode}_$corner.sdc
source $::env(FLOW_SETTINGS)

# Load this corner alone, so that the port delays take its clock arrivals only
set ::flow_view_corner $corner
source $flow_dir/platform.tcl
read_db $out/8_final.odb
read_spef $out/8_final.spef

# Read the mode as sign-off does, with the tree built and scan enable held by the mode. Read
# the parasitics again after it, because a load set after the port budgets asked for an
# arrival is timed wrongly until then.
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $mode_sdc
read_spef $out/8_final.spef

# Log the worst slack of each path group with the source constraints, to compare with the read-back
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

namespace eval handoff {
    variable queries {}
    variable references {}
    variable commands {}
    variable corners {slow SS typical TT fast FF}
}

# Return an object query as its own SDC text, after checking that it matches in this design
proc handoff::query {command args} {
    variable queries
    if {![llength [$command {*}$args]]} {
        error "handoff: \[$command $args\] matches nothing"
    }
    set text "\[[list $command {*}$args]\]"
    dict set queries $text 1
    return $text
}

# Take the reference pin that the port budgets choose, and mark it for resolution
proc handoff::reference {clock} {
    variable references
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff: $clock has no reference pin, so its tree is not built"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    dict set references $name $pin
    return [lreplace $words $at+1 $at+1 "@$name"]
}

# Arrival of the clock edge at a reference pin on one side, in ps
proc handoff::arrival {name clock side edge} {
    variable references
    set pin [dict get $references $name]
    set clocks [lmap each [get_property $pin clocks] {get_full_name $each}]
    if {$clocks ne [list $clock]} {
        error "handoff: $name is clocked by {$clocks}, not by $clock alone"
    }
    set time [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $time] || $time <= 0} {
        error "handoff: no $side $edge arrival at $name"
    }
    return $time
}

proc handoff::number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    return [expr {$text eq "-0" ? "0" : $text}]
}

# Write a delay with a reference pin as a plain delay on each side. Sign-off's timer launches an
# input and captures an output at the pin's arrival on the delay's own side (late for -max, early
# for -min) and takes no reconvergence credit, so an input delay gains that arrival and an output
# delay loses it. Note that the layout tool captures an output at the other side's arrival with
# a reconvergence credit, which these figures do not follow.
proc handoff::resolve {command words} {
    set reference ""
    set sides {}
    set edge rise
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
                lappend flags -clock $clock
            }
            -reference_pin {
                set reference [string range [lindex $words [incr index]] 1 end]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            -clock_fall {
                set edge fall
                lappend flags $word
            }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {$reference eq ""} {
        return [list $words]
    }
    lassign $positional value objects
    if {![llength $sides]} {
        set sides {max min}
    }
    set resolved {}
    foreach side $sides {
        set arrival [arrival $reference $clock $side $edge]
        if {$command eq "set_input_delay"} {
            set delay [expr {$value + $arrival}]
        } else {
            set delay [expr {$value - $arrival}]
        }
        lappend resolved [concat $flags -$side [number $delay] [list $objects]]
    }
    return $resolved
}

# Give a clock its waveform, and check its period against the timer's, which also checks the units
proc handoff::clock {words} {
    set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
    set period [lindex $words [expr {[lsearch -exact $words -period] + 1}]]
    set timed [get_property [get_clocks $name] period]
    if {abs($timed - $period) > 1e-3} {
        error "handoff: $name has a period of $timed in the timer and $period in the constraints"
    }
    if {[lsearch -exact $words -waveform] < 0} {
        set words [linsert $words end-1 -waveform [list 0 [number [expr {$period / 2.0}]]]]
    }
    return $words
}

proc handoff::record {line command args} {
    variable commands
    switch -- $command {
        create_clock {
            set forms [list [clock $args]]
        }
        set_input_delay - set_output_delay {
            set forms [resolve $command $args]
        }
        default {
            set forms [list $args]
        }
    }
    foreach words $forms {
        lappend commands [list $line $command $words]
    }
}

proc handoff::format_command {command words} {
    variable queries
    set text $command
    foreach word $words {
        if {[dict exists $queries $word] || [string is double -strict $word]} {
            append text " $word"
        } else {
            append text " [list $word]"
        }
    }
    return $text
}

# Replay the constraints in a second interpreter, where the object queries and every SDC
# command only record their words and the source line
set replay [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    $replay alias $command handoff::query $command
}
$replay alias at_mean_arrival handoff::reference
$replay alias mean_clock_arrival mean_clock_arrival
$replay alias record handoff::record
$replay eval {
    set ::clock_tree_built 1
    rename source replay_source
    proc source {file} {
        if {[file tail [file dirname $file]] ne "signoff" || [file tail $file] ne "sdc.tcl"} {
            error "handoff: the constraints source $file, which is not the port budget helper"
        }
    }
    proc unknown {args} {
        record [dict get [info frame -1] line] {*}$args
    }
}
$replay eval [list replay_source $mode_sdc]
interp delete $replay

# Write each command under the nearest comment block above it in the source, each block once,
# and keep the source's paragraphs
set source_file [open $mode_sdc]
set lines [split [read $source_file] \n]
close $source_file
proc handoff::comment_above {lines line} {
    set index [expr {$line - 2}]
    while {$index >= 0 && ![string match #* [string trim [lindex $lines $index]]]} {
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
        incr index -1
    }
    return [list [expr {$index + 1}] $last]
}

set corner_name [dict get $handoff::corners $corner]
set title "[lindex $lines 0], $corner corner ($corner_name)"
# Name the project's constraint file, where make hands over a copy with the bodies in place
set source_name $mode_sdc
if {[info exists ::env(VIEW_SDC_SOURCE)]} {
    set source_name $::env(VIEW_SDC_SOURCE)
}
set text [list $title \
    "# Generated by flow/handoff_sdc.tcl from $source_name and the final layout: change the source, not this file" \
    "# Written with the $corner corner ($corner_name) alone loaded, so the port delays hold its clock arrivals at the reference registers" \
    "# Times in ps, loads in fF"]
set written {}
set previous 0
foreach entry $handoff::commands {
    lassign $entry line command words
    lassign [handoff::comment_above $lines $line] first last
    set between [lmap each [lrange $lines $previous [expr {$line - 2}]] {string trim $each}]
    set paragraph [expr {$previous > 0 && "" in $between}]
    if {$first <= $last && ![dict exists $written $first]} {
        dict set written $first 1
        lappend text "" {*}[lrange $lines $first $last]
    } elseif {$paragraph} {
        lappend text ""
    }
    lappend text [handoff::format_command $command $words]
    set previous $line
}

# Refuse any Tcl that a plain SDC reader would not take
foreach {pattern what} {{^\s*source\M} source {-reference_pin} {a reference pin} {\$} {a variable}
                        {^\s*(set|if|proc|foreach)\M} {Tcl} {at_mean_arrival|mean_clock_arrival} {a helper}} {
    foreach line $text {
        if {![string match #* $line] && [regexp -- $pattern $line]} {
            error "handoff: $what left in: $line"
        }
    }
}

set file [open $target w]
puts $file [join $text \n]
close $file

dict for {name pin} $handoff::references {
    puts [format "handoff: reference %s, early %.2f ps, late %.2f ps" $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts "handoff: wrote $target, [llength $handoff::commands] commands"
