source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

# The touched nets' wiring from the scratch session goes into the final DEF,
# whose text is otherwise kept, and the result is read back, checked against
# the base and timed.
set eco_name $::env(PNR_METAL_NAME)
set scratch [file join $build ${eco_name}_scratch]
set reports [stage_dir $eco_name]
set base_def [file join $build final $design.def]
set touched_file [file join $scratch touched.txt]

# SPLICE
exec python3 $root/flow/metal_splice.py splice --base $base_def --routed [file join $scratch $design.def] \
  --touched $touched_file --out $reports/spliced.def

define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib [tech_list liberty_$corner.txt] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit(sram_lib)
  read_liberty -corner $corner $views/mrc_slice_$corner.lib
}
read_lefs
read_def $reports/spliced.def
load_tech
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# CHECKS
lassign [check_routed_layout $reports/drc_check.rpt] markers faults
puts "PNR: $eco_name: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  error "the metal ECO left $markers markers and $faults wiring faults"
}
check_macros
check_supplies

save_stage $eco_name
file delete $reports/spliced.def
exec python3 $root/flow/metal_splice.py compare --base $base_def --final $reports/$design.def \
  --touched $touched_file --report $reports/changes.rpt
puts "PNR: $eco_name: [lindex [split [exec tail -2 $reports/changes.rpt] \n] 0]"

# CONES
# Only the registers that the edit list names may have another fan-in.
write_verilog $reports/$design.v
set arguments {}
foreach lib [concat [tech_list liberty_slow.txt] [list $kit(sram_lib) $views/mrc_slice_slow.lib]] {
  lappend arguments --liberty $lib
}
foreach pattern [split [string trim [exec cat $scratch/cones.txt]] \n] {
  lappend arguments --allow $pattern
}
exec python3 $root/flow/metal_cones.py --base $scratch/base.v --eco $reports/$design.v --top $design \
  {*}$arguments > $reports/cones.rpt
puts "PNR: $eco_name: [exec head -1 $reports/cones.rpt]"

# TIMING
extract_routed
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200

# The worst path through each touched net, over both corners
set channel [open $reports/touched_paths.rpt w]
foreach name [split [string trim [exec cat $touched_file]] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel [format "%-28s %-5s no path" $name $label]
      continue
    }
    set path [lindex $paths 0]
    puts $channel [format "%-28s %-5s %8.1f ps  %s" $name $label [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
