source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# One corner a session: with several loaded, every view would take the slow
# clock-to-output.
set corner $::env(PNR_CORNER)
set stage $::env(PNR_STAGE)
read_libraries $corner
read_db [file join $build $stage $design.odb]
load_tech

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc.
# The slice's SDC leaves its set_driving_cell out when writing_views is set.
set ::writing_views 1
rename set_driving_cell pnr_set_driving_cell
proc set_driving_cell {args} {
  error "set_driving_cell $args is read while writing views"
}

# A routed slice is timed on its extracted wires and built tree, a placed one
# on estimates with ideal clocks.
set routed [expr {$stage in {route final}}]
set ::clock_tree_built $routed
read_constraints $sdc_file
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routed
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $views
write_timing_model -library_name mrc_slice_$corner -cell_name $design $views/mrc_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mrc_slice.lef
}
