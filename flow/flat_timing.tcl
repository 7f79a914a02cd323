source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

set mode $::env(FLAT_MODE)
set out [file normalize $::env(FLAT_DIR)]
file mkdir $out
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
  set path $::env(FLAT_$name)
  if {![file exists [string map {%c SS} $path]]} {
    error "flat timing: $name file $path is missing"
  }
  dict set inputs $name $path
}

# BOTH LEVELS
# No LEF is read, so the top links from Liberty and the slice netlist, and
# every copy of the slice is timed through its own cells.
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib [tech_list liberty_$corner.txt] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit(sram_lib)
}
read_verilog [dict get $inputs SLICE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design $design

set slices {}
foreach inst [get_cells *] {
  if {[regexp "^$floorplan(slice_pattern)\$" [get_full_name $inst]]} {
    lappend slices [get_full_name $inst]
  }
}
if {[llength $slices] != $floorplan(slices)} {
  error "flat timing: found [llength $slices] slices, planned $floorplan(slices)"
}

# A SPEF name may hold %c for sign-off's corner, SS or FF.
foreach corner $cts(corners) {
  set tag [dict get $flat(spef_corners) $corner]
  read_spef -corner $corner [string map [list %c $tag] [dict get $inputs TOP_SPEF]]
  foreach slice $slices {
    read_spef -corner $corner -path $slice [string map [list %c $tag] [dict get $inputs SLICE_SPEF]]
  }
}

set ::clock_tree_built 1
read_constraints [dict get $inputs SDC]
set_propagated_clock [all_clocks]

# SLACK
set report [open $out/flat_$mode.rpt w]
set missed 0
proc note {line} {
  puts "FLAT: $line"
  puts $::report $line
}

foreach corner $cts(corners) {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1 -slack_max 1e30]
    set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    if {[llength $worst] == 0} {
      error "flat timing: no $check paths at $corner"
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst {sta::time_sta_ui [$path slack]}]]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    }
    set verdict [expr {$wns < 0 ? "FAIL" : "ok"}]
    if {$wns < 0} {
      incr missed
    }
    note [format "%-5s %-5s %-5s wns %8.1f ps  tns %10.1f ps  failing %6d  %s" \
      $mode $corner $check $wns $tns [llength $failing] $verdict]
    foreach path [lrange $failing 0 19] {
      puts $::report [format "  %8.1f ps  %s to %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# SKEW
# Midway between early and late arrival of the rising core clock at every
# register and bank clock pin of both levels, in functional mode.
if {$mode eq "func"} {
  set pins [all_registers -clock clk -rise_clock clk -clock_pins]
  foreach corner $cts(corners) {
    set times {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flat timing: no rising clk arrival at [get_full_name $pin]"
      }
      lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] first first_pin
    lassign [lindex $times end] last last_pin
    set skew [expr {$last - $first}]
    set verdict [expr {$skew > $flat(max_skew) ? "FAIL" : "ok"}]
    if {$skew > $flat(max_skew)} {
      incr missed
    }
    note [format "%-5s %-5s skew  %6.1f ps over %d clock pins, %.1f at %s to %.1f at %s  %s" \
      $mode $corner $skew [llength $times] $first $first_pin $last $last_pin $verdict]
  }
}
close $report

if {$missed > 0} {
  puts "FLAT: $mode misses $missed limits, see $out/flat_$mode.rpt"
  exit 1
}
puts "FLAT: $mode meets every limit"
