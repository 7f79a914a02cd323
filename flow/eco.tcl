source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

# The routed database is read at the slow and fast corners with the built tree
# and the functional constraints, and timed on extracted wires.
open_stage_corners route $cts(corners)
set block [ord::get_db_block]
set reports [stage_dir eco]
set route_dir [file join $build route]
extract_routed

# MISSES LEFT BY ROUTING
proc worst {check corner} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $check path at $corner"
  }
  sta::time_sta_ui [$path slack]
}

# The limits are counted, and repaired, with the constraints' constant ports
# set free.
proc misses {} {
  set found [dict create setup [worst setup slow] hold [worst hold fast]]
  free_constants
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  hold_constants
  return $found
}

proc open_items {found} {
  global eco
  set items {}
  if {[dict get $found setup] < $eco(setup_margin)} {
    lappend items setup
  }
  if {[dict get $found hold] < $eco(hold_margin)} {
    lappend items hold
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $found $limit] > 0} {
      lappend items $limit
    }
  }
  return $items
}

proc log_line {channel text} {
  puts "PNR: eco: $text"
  puts $channel $text
}

set log [open $reports/changes.rpt w]
set found [misses]
log_line $log [format "before: setup %.1f ps (slow), hold %.1f ps (fast), %d slew, %d capacitance, %d fanout violations" \
  [dict get $found setup] [dict get $found hold] [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
set items [open_items $found]

# Where the level sets a recovery margin, the slack above it is given back for
# power on every run, so the stage never passes the database on unchanged.
if {[info exists eco(recovery_margin)]} {
  set items [linsert $items 0 power]
}

# NOTHING LEFT
# The routed database is passed on as it is, byte for byte, so the later
# stages see unchanged inputs. The copies take the time of writing to the
# nanosecond, since make compares it with the stage's input record.
if {[llength $items] == 0} {
  log_line $log "nothing to repair; database unchanged"
  close $log
  foreach suffix {odb def} {
    set copy [file join $reports $design.$suffix]
    file copy -force [file join $route_dir $design.$suffix] $copy
    exec touch $copy
  }
  report_corner_summary $reports/timing.rpt
  exit
}
log_line $log "repairing: [join $items {, }]"

# CELLS BEFORE
proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict set table [$inst getName] [list [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  }
  return $table
}
set before [cell_table]

# REPAIR
# Repairs run on the extracted wires.
global_route -start_incremental

# POWER RECOVERY
# The recovery sizes cells down and out of SLVT where slack stays above its
# own margin, and repairs nothing, so the hold and limit repairs below follow
# it on what it leaves.
if {"power" in $items} {
  set power_before [stage_power]
  repair_timing -recover_power 100 -setup_margin $eco(recovery_margin)
  set power_after [stage_power]
  log_line $log [format "power recovery to %.1f ps: %s of SS power with default activity, %s mW before" \
    $eco(recovery_margin) "$power_after mW" $power_before]
  set found [misses]
  log_line $log [format "after recovery: setup %.1f ps (slow), hold %.1f ps (fast), %d slew, %d capacitance, %d fanout violations" \
    [dict get $found setup] [dict get $found hold] [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
  set items [linsert [open_items $found] 0 power]
  log_line $log "repairing after recovery: [join $items {, }]"
}
if {"slew" in $items || "capacitance" in $items || "fanout" in $items} {
  set_dont_use $tech::hold_cells
  free_constants
  repair_design
  hold_constants
  unset_dont_use $tech::hold_cells
}
if {"setup" in $items} {
  set_dont_use $tech::hold_cells
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap
  unset_dont_use $tech::hold_cells
}
if {"hold" in $items || "setup" in $items} {
  repair_timing -hold -hold_margin $eco(hold_margin)
}

# Cells that did not change are locked while the new and resized ones are
# legalized, so that only the nets at those are routed again.
set repaired [cell_table]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [lindex [dict get $repaired $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $place(max_displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGES
# Each added, removed, resized or moved cell is logged, and the nets at its
# pins lose their wires so that detailed routing takes them again.
set after [cell_table]
set touched {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    log_line $log "added   $name [lindex $entry 0] at [lrange $entry 1 2] um"
    dict incr counts added
    lappend touched $name
  } elseif {[dict get $before $name] ne $entry} {
    lassign [dict get $before $name] old_master old_x old_y
    lassign $entry new_master new_x new_y
    if {$old_master ne $new_master} {
      log_line $log "resized $name $old_master to $new_master"
      dict incr counts resized
    } else {
      log_line $log "moved   $name from $old_x $old_y to $new_x $new_y"
      dict incr counts moved
    }
    lappend touched $name
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    log_line $log "removed $name [lindex $entry 0]"
    dict incr counts removed
  }
}
log_line $log "cells: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved"

set nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_line $log "[dict size $nets] nets routed again"

# ROUTE AGAIN
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
lassign [check_routed_layout $reports/drc_check.rpt] markers faults
log_line $log "routing: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  close $log
  error "the ECO's routing left $markers markers and $faults wiring faults"
}
check_macros
check_supplies 0
save_stage eco

# TIMING AFTER
extract_routed
set found [misses]
log_line $log [format "after: setup %.1f ps (slow), hold %.1f ps (fast), %d slew, %d capacitance, %d fanout violations" \
  [dict get $found setup] [dict get $found hold] [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]]
close $log
report_clock_skew -digits 1 > $reports/skew.rpt
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200
