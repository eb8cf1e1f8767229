# Scan chain tracing

# Find the input port that a net comes from, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Find where a chain goes on from a net: a scan input, the chain's output gate, or a buffer between
proc chain_next {net index} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return [list flop $inst]
        }
        if {[$inst getName] eq "scan_out_gate_$index"} {
            return [list gate $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    foreach buffer $buffers {
        set found [chain_next [[$buffer findITerm Y] getNet] $index]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Find the output port that a net drives, through the buffers that repair put on it
proc driven_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            return [driven_port [[$inst findITerm Y] getNet]]
        }
    }
    return ""
}

# Trace each chain from its scan_in port: index, clocks, flops and whether test_mode gates its output
proc scan_chains {block} {
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set clocks {}
        set gated 0
        while {$net ne "NULL" && [llength $flops] < 100000} {
            lassign [chain_next $net $index] kind inst
            if {$kind eq "flop"} {
                lappend flops [$inst getName]
                lappend clocks [source_port [[$inst findITerm CLK] getNet]]
                set net [[$inst findITerm QN] getNet]
                continue
            }
            if {$kind eq "gate"} {
                set port [driven_port [[$inst findITerm Y] getNet]]
                set gated [expr {[source_port [[$inst findITerm B] getNet]] eq "test_mode" && $port eq "scan_out\[$index\]"}]
            }
            break
        }
        if {[llength $flops] > 0} {
            lappend chains [list $index [lsort -unique $clocks] $flops $gated]
        }
    }
    return $chains
}
