source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage_corners cts $cts(corners)
set block [ord::get_db_block]
set reports [stage_dir global_route]

# ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_corner_summary $reports/timing_before_repair.rpt
repair_design
repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect

# The repairs moved and added cells, so the nets are routed again in full.
global_route -verbose -congestion_report_file $reports/congestion.rpt
write_guides $reports/$design.guide

check_macros
check_supplies 0
report_utilization

# REPORTS
estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_arrivals $reports/latency.rpt
report_corner_summary $reports/timing.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv

save_stage global_route
