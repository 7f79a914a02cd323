source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage scan_stitch

detailed_placement -max_displacement $place(max_displacement)
improve_placement

# SETUP REPAIR
# Ideal clocks at the slow corner, wires estimated from the placement
model_tree_latency
estimate_parasitics -placement
if {[info exists place(electrical_repair)] && $place(electrical_repair)} {
  repair_electrical
}
repair_timing -setup -setup_margin $place(setup_margin) -skip_pin_swap
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect

check_macros
check_supplies
report_utilization
report_vt

# TIMING
set reports [stage_dir place]
estimate_parasitics -placement
report_timing_files $reports
check_targets $reports/timing.rpt

save_stage place
