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

# Read the slow corner, cells before macros
foreach lib [concat [lsort [glob $platform/lib/slow/asap7sc7p5t_*]] [lsort [glob $platform/lib/slow/fake*.lib]]] {
    read_liberty $lib
}

# Keep repair off the weak cells, the scan flops and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
