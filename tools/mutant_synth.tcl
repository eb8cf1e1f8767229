# Synthesis of a mutant, or of the unmutated design beside it, for the mutant equivalence proofs
#
# gatesyn tools/mutant_synth.tcl TOP PLATFORM SDC OUT THREADS FILES..
#
# The settings of tools/synth.tcl (tools/synth_setup.tcl: the slow corner, the same barred cells,
# -same_polarity, every register kept under its own name). TOP may be a module below mcd, for the
# reduced proof of that module alone: MUTANT_PARAMETERS in the environment then gives the
# parameters that mcd gives it, as NAME=VALUE words, and SDC may be "-" for a clock of the core
# period on the port MUTANT_CLOCK (default clk).

source [file join [file dirname [info script]] synth_setup.tcl]

set parameters {}
if {[info exists ::env(MUTANT_PARAMETERS)]} {
    foreach word $::env(MUTANT_PARAMETERS) {
        lappend parameters -parameter $word
    }
}
read_rtl -top $top {*}$parameters {*}$sources
if {$sdc eq "-"} {
    set clock_port clk
    if {[info exists ::env(MUTANT_CLOCK)]} {
        set clock_port $::env(MUTANT_CLOCK)
    }
    set sdc $out/module.sdc
    file mkdir $out
    set channel [open $sdc w]
    puts $channel "create_clock -name clk_core -period 1176.5 \[get_ports $clock_port\]"
    close $channel
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
