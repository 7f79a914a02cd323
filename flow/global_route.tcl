source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# A level may put a stage between the tree and global routing.
open_stage_corners [expr {[info exists route(from)] ? $route(from) : "cts"}] $cts(corners)
set block [ord::get_db_block]
set reports [stage_dir global_route]

# ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_corner_summary $reports/timing_before_repair.rpt
set steps $reports/steps.txt
file delete $steps
report_step_slack $steps "global route"

# Delay cells are kept for hold. Taken as buffers for slew or setup they leave
# slow edges, on the scan enable above all, whose net is constant in the
# functional mode and so never timed here. The slew pass after hold repair
# keeps a margin for extraction.
set_dont_use $tech::hold_cells
repair_design
report_step_slack $steps "repair_design"
repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap
report_step_slack $steps "setup repair"
unset_dont_use $tech::hold_cells
repair_timing -hold -hold_margin $route(hold_margin)
report_step_slack $steps "hold repair"
if {[info exists route(slew_margin)]} {
  set_dont_use $tech::hold_cells
  repair_design_free -slew_margin $route(slew_margin)
  unset_dont_use $tech::hold_cells
  report_step_slack $steps "slew margin repair"
}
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
report_step_slack $steps "second global route"
report_wire_length -summary -global_route
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_arrivals $reports/latency.rpt
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200

save_stage global_route
