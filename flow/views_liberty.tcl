set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/common.tcl

# One corner a session: with several loaded, the fast view would take the
# slow delays.
set corner $::env(VIEWS_CORNER)
set out [file normalize $::env(VIEWS_OUT)]
set tech [file normalize $::env(VIEWS_TECH)]
set slice_views [file normalize $::env(VIEWS_SLICE_VIEWS)]

# LIBRARIES
set channel [open $tech/liberty_$corner.txt]
foreach lib [split [string trim [read $channel]] \n] {
  read_liberty $lib
}
close $channel
read_liberty $kit(sram_lib)
read_liberty $slice_views/mrc_slice_$corner.lib

# NETLIST AND PARASITICS
# The router's views sessions wrote both from the routed top, the netlist
# without fill and tap cells.
read_verilog $out/work/petrel_mrc.v
link_design petrel_mrc
read_spef $out/petrel_mrc_$corner.spef

# CONSTRAINTS
# The SDC is read without its set_driving_cell, which the model would count
# into every arc, and without its set_load. The writer sets port loads aside,
# but one read with the SDC stays in OpenSTA's reduced parasitics and would
# add 4 fF to every output's arcs. Every other query must match, as in the
# router's sessions.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} [string map [list COMMAND $command] {
    puts "VIEWS: left out: COMMAND on [llength [lindex $args end]] ports"
  }]
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename ::$query ::views_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [uplevel 1 [linsert $args 0 ::views_QUERY]]
    if {[llength $result] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::views_$query ::$query
}
foreach line $unmatched {
  puts "VIEWS: constraint matches nothing: $line"
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] constraint queries match nothing"
}
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name petrel_mrc_$corner -cell_name petrel_mrc $::env(VIEWS_MODEL)
