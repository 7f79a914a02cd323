source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# Both levels come from a copy of their final layouts and slice views, taken
# when the views were started.
set views [file normalize $::env(PNR_SLICE_VIEWS)]

# One corner a session: with several loaded, every timing view would take the
# slow clock-to-output.
set corner $::env(PNR_CORNER)
set out [file normalize $::env(PNR_OUT)]
file mkdir $out/work
read_libraries $corner
# The top's last stage is the ECO's once it is built.
set stage final
if {[info exists ::env(PNR_STAGE)]} {
  set stage $::env(PNR_STAGE)
}
read_db [file join $build $stage $design.odb]
load_tech

# NETLIST
# Physical cells are left out, so that the netlist links from Liberty alone.
if {$corner eq "slow"} {
  set physical [lsort -unique [concat $tech::fill_cells [list $tech::tap_cell]]]
  write_verilog -remove_cells $physical $out/work/$design.v
}

# PARASITICS
set spef $out/${design}_$corner.spef
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $spef

# TIMING VIEW
# The slices reach the SoC only inside the top's views.
if {$design eq "petrel_mrc"} {
  read_spef $spef

  # The timing model would count the driving cell into every arc, so the
  # functional SDC is read without its set_driving_cell.
  rename set_driving_cell pnr_set_driving_cell
  proc set_driving_cell {args} {
    puts "PNR: left out for the views: set_driving_cell on [llength [lindex $args end]] ports"
  }
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/work/${design}_tool.lef
  }
}
