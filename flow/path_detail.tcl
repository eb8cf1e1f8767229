# Stage-by-stage report of chosen setup paths of a final layout at the slow corner
#
# PATH_DETAIL_PAIRS holds startpoint and endpoint pins in pairs. For each pair the worst path
# is written with each data stage's cell, location, fanout, load and slew, and then with both
# clock paths expanded, so that two layouts' reports of the same path can be set side by side.

source [file join [file dirname [file normalize [info script]]] path_load.tcl]

set pairs $::env(PATH_DETAIL_PAIRS)
if {[llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
    puts "path-detail: FAIL  PATH_DETAIL_PAIRS must hold start and end pins in pairs"
    exit 1
}
set block [ord::get_db_block]
set report [open $::env(PATH_REPORT_OUT) w]
foreach {start end} $pairs {
    if {[catch {get_pins -quiet $start} from] || [catch {get_pins -quiet $end} to]
        || [llength $from] == 0 || [llength $to] == 0} {
        puts "path-detail: FAIL  no pin $start or $end in [file tail $::env(PATH_REPORT_DB)]"
        exit 1
    }
    set path_ends [find_timing_paths -path_delay max -from $from -to $to]
    if {[llength $path_ends] == 0} {
        puts "path-detail: FAIL  no timed path from $start to $end"
        exit 1
    }
    set path_end [lindex $path_ends 0]
    puts $report [format "path %s -> %s  slack %.1f ps" $start $end [get_property $path_end slack]]
    puts $report [format "  %-58s %-26s %9s %9s %5s %8s %7s %9s" pin cell x_um,y_um arrival delay fanout load_fF slew_ps]
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            puts $report [format "  %-58s %-26s %9s %9.1f %5s %8s %7s %9s" $name port - $arrival [format %.1f $delay] - - -]
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set box [$inst getBBox]
        set place [format "%.2f,%.2f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set fanout -
        set load -
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
            set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
            set load [format %.2f [expr {1e15 * [$net capacitance [sta::cmd_corner] max]}]]
        }
        set slew [format %.1f [get_property $pin slew_max]]
        puts $report [format "  %-58s %-26s %9s %9.1f %9.1f %5s %8s %7s" $name [[$inst getMaster] getName] $place $arrival $delay $fanout $load $slew]
    }
    puts $report [format "  launch clock at start %.1f ps, capture clock %.1f ps with CRPR, required %.1f ps" \
        [get_property [get_pins -of_objects [get_cells -of_objects $from] -filter "is_register_clock==1"] arrival_max_rise] \
        [expr {1e12 * ([$path_end target_clk_delay] + [$path_end check_crpr])}] \
        [expr {1e12 * [$path_end data_required_time]}]]
    puts $report ""
}
close $report

# The same paths with both clock paths expanded stage by stage
foreach {start end} $pairs {
    sta::redirect_file_append_begin $::env(PATH_REPORT_OUT)
    report_checks -path_delay max -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}
puts "path-detail: [expr {[llength $pairs] / 2}] paths written to $::env(PATH_REPORT_OUT)"
