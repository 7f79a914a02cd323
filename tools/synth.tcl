lassign $argv level out tech
set sources [lrange $argv 3 end]
set blackboxes [expr {$level eq "petrel_mrc" ? {mrc_slice} : {}}]
file mkdir $out

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF).
set_thread_count 8
foreach lib [read_list $tech/liberty_synthesis.txt] {
    read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(SLICE_LIBERTY)] && $level eq "petrel_mrc"} {
    read_liberty $::env(SLICE_LIBERTY)
}
set_dont_use -quiet [read_list $tech/dont_use_synthesis.txt]

# The reset synchronizers need the kit's one flop with an asynchronous clear, which has no scan
# twin. It is freed for them alone, and the run stops if any other register takes it.
set async_flop DFFASRHQNx1_ASAP7_75t_R
set async_owners {*reset_sync[./]*}
unset_dont_use $async_flop
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# WIRES
read_lef [read_list $tech/lef.txt]
flow_source $tech/rc_$level.tcl

# DESIGN
# Registers stay as written, so that every flop of the RTL meets its own scan flop and the
# sign-off's register comparison, and each keeps its stored polarity for the equivalence check.
set rtl_options [list -top $level]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend rtl_options -define $define
    }
}
read_rtl {*}$rtl_options $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# Synthesis keeps a setup margin of a further 5% late derate on register paths, which costs little
# area and leaves room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}
file delete -force $out/stages
synthesize -effort high -stages $out/stages -removed $out/$level.removed.txt

# RESULTS
set strays {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $async_flop && ![string match $async_owners [get_full_name $cell]]} {
        lappend strays [get_full_name $cell]
    }
}
if {[llength $strays]} {
    error "registers outside the reset synchronizers took $async_flop: [lrange $strays 0 9]"
}
write_netlist $out/$level.v
report_results > $out/$level.results.txt
report_cell_usage > $out/$level.cells.txt
report_estimate -path_count 4 > $out/$level.estimate.txt
report_checks -path_count 20 -digits 1 > $out/$level.paths.txt
report_self_check > $out/$level.self_check.txt
write_register_record $out/$level.registers.tsv

# SUMMARY
set counts [dict create total 0 flops 0 LVT 0 RVT 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match DFF* $master]} {
        dict incr counts flops
    }
    switch -glob $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set handle [open $out/$level.estimate.txt]
regexp {slack (-?[0-9.]+)} [read $handle] -> estimate_slack
close $handle
set summary [open $out/$level.summary.txt w]
puts $summary "$level: [dict get $counts total] cells ([dict get $counts flops] flops,\
    [dict get $counts LVT] LVT, [dict get $counts RVT] RVT, [dict get $counts other] macros and blocks)"
puts $summary "worst setup slack at SS: [format %.1f $estimate_slack] ps by the layout estimate,\
    [format %.1f [worst_slack -max]] ps with ideal clocks and unbuffered nets"
close $summary
