# mcd slack on one extraction at one corner

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set corner $::env(EXTRACTION_CORNER)
set source $::env(EXTRACTION_SOURCE)
set spef $::env(EXTRACTION_SPEF)
set folder $::env(EXTRACTION_DIR)
set sdc $::env(EXTRACTION_SDC)
set mode $::env(EXTRACTION_MODE)
set clocks {clk_core clk_fabric}

proc fail {message} {
    puts "extraction: FAIL  $message"
    exit 1
}

# Check the inputs before anything is loaded
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "unknown corner $corner"
}
set corner_name [dict get {slow SS typical TT fast FF} $corner]
if {$source ni {flow signoff}} {
    fail "unknown extraction $source"
}
foreach file [list $out/8_final.odb $spef $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty $file"
    }
}
if {![llength [glob -nocomplain $::env(FLOW_PLATFORM)/lib/$corner/asap7sc7p5t_*]]} {
    fail "no cell views for the $corner corner under $::env(FLOW_PLATFORM)/lib/$corner"
}
puts "extraction: $corner corner ($corner_name), $source parasitics from $spef"

# Load this corner alone, because with several loaded the fast corner takes slow delays
set ::flow_view_corner $corner
source $flow_dir/platform.tcl
read_db $out/8_final.odb
read_spef $spef

# Refuse a file that leaves a loaded net without parasitics, as a truncated one does. Each
# extraction is timed in a session of its own, because read_spef keeps the earlier
# parasitics of any net that a second file lacks.
proc loaded {name} {
    if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        fail "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            return 1
        }
    }
    return 0
}

set annotation $folder/${source}_${corner}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [read $file] \n]
close $file
set missing -1
set partial -1
set unloaded 0
foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
        set missing $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
        set partial $count
    } elseif {$missing >= 0 && $partial < 0 && [string trim $line] ne ""} {
        set name [string trim $line]
        if {[loaded $name]} {
            fail "$name drives a loaded net without parasitics in $spef"
        }
        incr unloaded
    }
}
if {$missing < 0 || $partial < 0} {
    fail "cannot read the parasitic annotation in $annotation"
}
if {$partial > 0} {
    fail "$partial drivers partly without parasitics in $spef"
}
if {$unloaded != $missing} {
    fail "$missing unannotated drivers counted, $unloaded listed in $annotation"
}
puts "extraction: every loaded net has parasitics ($missing drivers of unloaded nets without)"

# Read the mode as sign-off does, with the tree built and scan enable held by the mode, and
# read the parasitics again, because the port budgets asked for arrivals before they were complete
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $sdc
read_spef $spef

# Return the worst slack of each path group in a report of one path per group
proc worst_by_group {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set worst {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> kind name]} {
            set group [string trim $name]
        } elseif {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            if {![regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                fail "cannot read the slack in $report: $line"
            }
            if {$group eq ""} {
                fail "slack before a path group in $report: $line"
            }
            if {[dict exists $worst $group]} {
                fail "two slacks for $group in $report"
            }
            dict set worst $group $slack
            set group ""
        }
    }
    return $worst
}

# Report the worst path of each group for setup and hold
set results [open $folder/${source}_$corner.tsv w]
foreach {check side} {setup max hold min} {
    set report $folder/${source}_${corner}_$check.txt
    report_checks -path_delay $side -group_path_count 1 -format end -digits 3 > $report
    set worst [worst_by_group $report]
    foreach clock $clocks {
        if {![dict exists $worst $clock]} {
            fail "no $check path of $clock in $report"
        }
        puts $results [join [list $clock $check [dict get $worst $clock]] \t]
        puts [format "extraction: %-10s %-5s %s %-7s %9.2f ps" $clock $check $corner_name $source [dict get $worst $clock]]
    }
    puts $results [join [list all $check [tcl::mathfunc::min {*}[dict values $worst]]] \t]
}
close $results

# Read the figures of one session back, each clock and check once
proc read_figures {path} {
    if {![file isfile $path]} {
        fail "missing $path, so the other extraction was not timed"
    }
    set file [open $path]
    set figures {}
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] group check slack
        if {![string is double -strict $slack]} {
            fail "cannot read the slack in $path: $line"
        }
        dict set figures $group,$check $slack
    }
    close $file
    return $figures
}

# After the sign-off parasitics, write the difference from the flow's for each clock and check
if {$source eq "signoff"} {
    set flow [read_figures $folder/flow_$corner.tsv]
    set signoff [read_figures $folder/signoff_$corner.tsv]
    set table [open $::env(EXTRACTION_TABLE) a]
    foreach clock $clocks {
        foreach check {setup hold} {
            if {![dict exists $flow $clock,$check]} {
                fail "no $check figure of $clock in $folder/flow_$corner.tsv"
            }
            set flow_slack [dict get $flow $clock,$check]
            set signoff_slack [dict get $signoff $clock,$check]
            puts $table [join [list $clock $check $corner_name [format %.2f $flow_slack] [format %.2f $signoff_slack] \
                [format %+.2f [expr {$signoff_slack - $flow_slack}]]] \t]
        }
    }
    close $table

    # Compare the worst slack of the mode with the figure of the sign-off report
    set report $::env(EXTRACTION_SIGNOFF_REPORT)
    if {![file isfile $report]} {
        fail "missing sign-off report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set table [open $::env(EXTRACTION_REPRODUCTION_TABLE) a]
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner_name}_ns
        if {![regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $text -> figure]} {
            fail "no figure $key in $report"
        }
        set reported [expr {$figure * 1000.0}]
        set timed [dict get $signoff all,$check]
        puts $table [join [list $mode $check $corner_name [format %.2f $reported] [format %.2f $timed] \
            [format %+.2f [expr {$timed - $reported}]]] \t]
        puts [format "extraction: %s %s %s sign-off report %.2f ps, timed here %.2f ps" $mode $check $corner_name $reported $timed]
    }
    close $table
}
