# Platform views for the flow
#
# Usage: tclsh flow/macro_set.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out
set withdrawn {fakeram_256x128}

if {![file isdirectory $platform]} {
    puts stderr "macro_set: no platform folder $platform"
    exit 1
}
file delete -force $out
file mkdir $out/lef $out/gds $out/verilog $out/lib/slow $out/lib/typical $out/lib/fast

# Report whether a view belongs to a withdrawn macro
proc withdrawn_view {path} {
    set stem [file rootname [file tail $path]]
    return [expr {[lsearch -exact $::withdrawn $stem] >= 0}]
}

proc copy_view {source target} {
    # Copy the file behind a link under the link's own name, because the platform's RVT fast
    # view is a link into the other release
    set file $source
    while {[file type $file] eq "link"} {
        set file [file join [file dirname $file] [file readlink $file]]
    }
    if {[file isdirectory $target]} {
        set target [file join $target [file tail $source]]
    }
    file copy -force $file $target
    puts "macro_set: [file tail $source] -> $target"
}

# Copy the technology and standard-cell views
copy_view $platform/lef/asap7_tech_1x_201209.lef $out/lef/
foreach vt {L R SL} {
    copy_view $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $out/lef/
    copy_view $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds $out/gds/
}
set corner_tag {slow SS typical TT fast FF}
foreach {corner tag} $corner_tag {
    foreach vt {LVT RVT SLVT} {
        foreach source [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*] {
            # Skip the newer RVT fast view by its own name, since the older name links to it
            if {[string match *_250407.lib* $source]} {
                continue
            }
            copy_view $source $out/lib/$corner/
        }
    }
}

# Copy the wire values, extraction rules, routing tracks and the layer map for streaming
copy_view $platform/setRC.tcl $out/
copy_view $platform/rcx_patterns.rules $out/
copy_view $platform/openRoad/make_tracks.tcl $out/
file mkdir $out/klayout
copy_view $platform/KLayout/asap7.lyt $out/klayout/
copy_view $platform/KLayout/asap7.lyp $out/klayout/

# Copy every macro view but the withdrawn ones
set macros {}
foreach source [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] {
    if {[withdrawn_view $source]} {
        puts "macro_set: withdrawn [file tail $source] left out"
        continue
    }
    copy_view $source $out/lef/
    lappend macros [file rootname [file tail $source]]
}

# The macros have one Liberty view, which every corner takes
foreach source [glob $platform/lib/NLDM/fakeram*.lib $platform/lib/NLDM/fakeregfile*.lib] {
    if {[withdrawn_view $source]} {
        puts "macro_set: withdrawn [file tail $source] left out"
        continue
    }
    foreach {corner tag} $corner_tag {
        copy_view $source $out/lib/$corner/
    }
}
foreach source [glob $platform/verilog/fakeram*.v $platform/verilog/fakeram*.sv $platform/verilog/fakeregfile*.v] {
    if {[withdrawn_view $source]} {
        puts "macro_set: withdrawn [file tail $source] left out"
        continue
    }
    copy_view $source $out/verilog/
}

# Fail if any withdrawn view is still in the set
set leaks {}
foreach name $withdrawn {
    lappend leaks {*}[glob -nocomplain $out/*/$name.* $out/lib/*/$name.*]
}
if {[llength $leaks] > 0} {
    puts stderr "macro_set: withdrawn views remain: $leaks"
    exit 1
}

set manifest [open $out/macros.txt w]
puts $manifest [join [lsort $macros] \n]
close $manifest
puts "macro_set: [llength $macros] macros in $out, withdrawn: $withdrawn"
