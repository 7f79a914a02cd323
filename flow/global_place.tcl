source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

open_stage scan_swap

# Ports again once the cells have places, within the floorplan's port
# constraints, unless the settings fix them, then a buffer at each port for a
# defined drive and load.
global_placement -skip_io -density $place(density)
if {![info exists floorplan(pin_positions)]} {
  place_pins -hor_layers [lindex $floorplan(pin_layers) 0] -ver_layers [lindex $floorplan(pin_layers) 1]
}
buffer_ports

# UPPER LAYERS
route_upper_layer_paths

# The chains are stitched after this placement, so SI pins are still open and
# their endpoints are checked after stitching.
model_tree_latency
global_placement -timing_driven -density $place(density)

# Detailed placement takes a partial blockage as a hard one, so the floorplan's
# go once they have steered the global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_design_area
save_stage global_place
