source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

# HOLD IN A SECOND MODE
# The stages repair against the functional constraints. Paths that only
# another mode times, such as a reset through the test-mode bypass in scan
# shift, get their hold repair here, from that mode's SDC in a session of its
# own.
open_stage_corners cts $cts(corners)
set block [ord::get_db_block]
set reports [stage_dir $hold(stage)]

estimate_parasitics -placement
report_corner_summary $reports/timing_before.rpt
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The functional mode bounds the reset's path to det_valid, which shares its
# first nets with the reset's paths to the registers. Those nets are kept out
# of this repair, so that its delay cells go onto the registers' branches.
set shared [upper_layer_path_nets]
if {[llength $shared] > 0} {
  set_dont_touch [get_nets $shared]
}

# Scan shift never captures a scan flop's D pin, but the kit's scan flop keeps
# a hold check on D that no condition turns off. The functional stages repair
# the same paths against the same port budgets, so where the settings leave
# these checks to them, this repair stays off the functional paths.
if {!$hold(scan_data_pins)} {
  set scan_masters [dict values $tech::scan_twins]
  set data_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend data_pins [iterm_pin [$inst findITerm D]]
    }
  }
  set_false_path -hold -to $data_pins
  puts "PNR: $hold(stage): [llength $data_pins] scan flop D pins left to the functional stages"
}
repair_timing -hold -hold_margin $hold(margin)
if {[llength $shared] > 0} {
  unset_dont_touch [get_nets $shared]
}

# ENDS THAT REPAIR LEAVES
# Hold repair can leave a few ends short, the reset's among them. Each gets a
# delay cell ahead of its pin, a round at a time, off the shared nets.
# Removal checks at the reset synchronizers lost up to 10 ps from this
# estimate to the routed layout, so they keep a margin of their own.
set added 0
for {set round 0} {$round < $hold(max_rounds)} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $hold(margin)]] {
    dict set short [get_full_name [$path pin]] [$path pin]
  }
  foreach path [find_timing_paths -path_delay min -path_group asynchronous -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $hold(removal_margin)]] {
    dict set short [get_full_name [$path pin]] [$path pin]
  }
  if {[dict size $short] == 0} {
    break
  }
  foreach pin [dict values $short] {
    insert_buffer -buffer_cell $hold(delay_cell) -load_pins $pin -buffer_name hold_end -net_name hold_end
    incr added
  }
  detailed_placement -max_displacement $place(max_displacement)
  estimate_parasitics -placement
}
puts "PNR: $hold(stage): [dict size $short] ends short after $added delay cells at single pins"

# The later stages repair the functional mode alone, which may find these
# cells needless and size them down, so they are kept as they are.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "PNR: $hold(stage): hold repair added $kept cells, kept under dont_touch"
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect
check_supplies 0

estimate_parasitics -placement
report_corner_summary $reports/timing.rpt
save_stage $hold(stage)
