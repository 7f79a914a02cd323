source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

open_stage scan_swap

# Ports again once the cells have places, within the floorplan's port
# constraints, then a buffer at each port for a defined drive and load.
global_placement -skip_io -density $place(density)
place_pins -hor_layers [lindex $floorplan(pin_layers) 0] -ver_layers [lindex $floorplan(pin_layers) 1]
buffer_ports

# The chains are stitched after this placement, so SI pins are still open and
# their endpoints are checked after stitching.
global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
report_design_area
save_stage global_place
