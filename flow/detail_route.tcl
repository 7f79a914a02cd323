source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

open_stage_corners decap $cts(corners)
set reports [stage_dir route]

# The guides come from the global route stage's own file, so the routes are
# the ones that were timed there.
read_guides [file join $build global_route $design.guide]

# ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1
lassign [check_routed_layout $reports/drc_check.rpt] markers faults
puts "PNR: route: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  error "routing left $markers markers and $faults wiring faults"
}

check_macros
check_supplies 0
report_wire_length -summary -detailed_route

# Extraction drops the router's patches, so the stage is saved before it.
save_stage route

# TIMING
extract_routed
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_arrivals $reports/latency.rpt
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200
