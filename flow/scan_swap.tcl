# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops of the synchronizers keep their plain cells, so that no chain passes through a first stage
set synchronizer_patterns $::env(FLOW_SYNCHRONIZERS)

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set synchronizer 0
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    # Rebuild the flop as its scan twin under the same name and nets
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "scan_swap: kept $name"
}
