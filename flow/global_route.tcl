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
# Each step's line gives the cells that it changed, and the power before and
# after the repairs is logged.
set power_before [stage_power]
set masters [cell_masters]
proc step_done {step} {
  global steps masters
  set now [cell_masters]
  report_step_slack $steps "$step" [cell_changes $masters $now]
  set masters $now
}

set_dont_use $tech::hold_cells
repair_design
step_done "repair_design"

# The setup repair takes only the ends below the margin. Before detailed
# routing the repair sizes every cell of the level together once one end
# fails (462 cells at the top in release 2.1), and its mode that changes a
# few cells at a time left det_valid 304 ps short, so every cell off the
# worst paths into those ends is held while it runs.
set free {}
set paths [find_timing_paths -path_delay max -slack_max [sta::time_ui_sta $route(setup_margin)] \
  -group_path_count 10000 -endpoint_path_count 10]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] > 0} {
      dict set free [get_full_name $cells] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "PNR: global route: setup repair on [llength $paths] paths below the margin, [dict size $free] cells free, [llength $held] held"
repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
step_done "setup repair"
unset_dont_use $tech::hold_cells
repair_timing -hold -hold_margin $route(hold_margin)
step_done "hold repair"
if {[info exists route(slew_margin)]} {
  set_dont_use $tech::hold_cells
  repair_design_free -slew_margin $route(slew_margin)
  unset_dont_use $tech::hold_cells
  step_done "slew margin repair"
}
set power_after [stage_power]
set channel [open $steps a]
puts $channel "power at SS with default activity: $power_before mW before the repairs, $power_after mW after"
close $channel
puts "PNR: global route: power $power_before mW before the repairs, $power_after mW after"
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
