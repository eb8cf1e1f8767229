# Platform views and timing setup

set platform $::env(FLOW_PLATFORM)

# Read the technology, cells and macros
read_lef [glob $platform/lef/asap7_tech_*.lef]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef]] {
    read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
    read_lef $lef
}

# Read the slow corner, cells before macros, and the fast corner too from the clock tree on,
# where hold is repaired
proc read_corner {platform corner args} {
    foreach lib [concat [lsort [glob $platform/lib/$corner/asap7sc7p5t_*]] [lsort [glob $platform/lib/$corner/fake*.lib]]] {
        read_liberty {*}$args $lib
    }
}
if {[info exists ::flow_corners] && $::flow_corners} {
    define_corners slow fast
    read_corner $platform slow -corner slow
    read_corner $platform fast -corner fast
} elseif {[info exists ::flow_view_corner]} {
    read_corner $platform $::flow_view_corner
} else {
    read_corner $platform slow
}

# Keep repair off the weak cells, the scan flops and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
