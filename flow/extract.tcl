source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

read_libraries slow
set stage final
if {[info exists ::env(PNR_STAGE)]} {
  set stage $::env(PNR_STAGE)
}
read_db [file join $build $stage $design.odb]
load_tech
set out [file normalize $::env(PNR_OUT)]
file mkdir $out

# Physical cells are left out of the netlist, so that it links from Liberty
# alone.
set physical [lsort -unique [concat $tech::fill_cells [list $tech::tap_cell]]]
write_verilog -remove_cells $physical $out/$design.v
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/$design.spef
