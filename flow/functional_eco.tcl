source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

# The released final database, at the slow and fast corners with the built
# tree and the functional constraints, timed on extracted wires
set eco_name $::env(PNR_ECO_NAME)
set new_netlist [file normalize $::env(PNR_ECO_NETLIST)]
open_stage_corners final $cts(corners)
set db [ord::get_db]
set block [ord::get_db_block]
set reports [stage_dir $eco_name]
extract_routed

proc worst {check corner} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $check path at $corner"
  }
  sta::time_sta_ui [$path slack]
}

proc misses {} {
  set found [dict create setup [worst setup slow] hold [worst hold fast]]
  free_constants
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  hold_constants
  return $found
}

proc log_line {channel text} {
  global eco_name
  puts "PNR: $eco_name: $text"
  puts $channel $text
}

proc log_misses {channel when found} {
  log_line $channel [format "%s: setup %.1f ps (slow), hold %.1f ps (fast), %d slew, %d capacitance, %d fanout violations" \
    $when [dict get $found setup] [dict get $found hold] [dict get $found slew] [dict get $found capacitance] \
    [dict get $found fanout]]
}

set log [open $reports/changes.rpt w]
log_misses $log released [misses]
report_corner_summary $reports/timing_released.rpt

# NEW CONES
# The changed registers are found by simulating the released netlist and the
# new one side by side from random register values, and their new cones are
# copied from the new netlist down to the nets that the layout already has.
write_verilog $reports/released.v
set liberty_arguments {}
foreach lib [concat [tech_list liberty_slow.txt] [list $views/mrc_slice_slow.lib]] {
  lappend liberty_arguments --liberty $lib
}
exec python3 $root/flow/eco_cones.py --placed $reports/released.v --new $new_netlist --top $design \
  {*}$liberty_arguments --def [file join $build final $design.def] --prefix $eco_name \
  --inserted scan_out* --out $reports/edits.txt > $reports/cones.rpt
puts "PNR: $eco_name: [lindex [split [exec head -1 $reports/cones.rpt] \n] 0]"

# EDITS
# Plain fillers make way for the new cells, and the router follows every edit
# until the session ends. Decap cells are spacers too, but they stay where
# they are; the rows are filled again at the end, so a filler differs only
# where a new or moved cell now stands.
proc spacer_census {remove} {
  set fillers {}
  set decap 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      dict set fillers [list $master {*}[$inst getLocation]] 1
      if {$remove} {
        odb::dbInst_destroy $inst
      }
    } elseif {[string match DECAP* $master]} {
      incr decap
    }
  }
  list $fillers $decap
}
lassign [spacer_census 1] fillers_before decap_before
global_route -start_incremental

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set added {}
set removed_masters {}
set touched [dict create]
set channel [open $reports/edits.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lassign $line - name master source pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
      }
      lappend added $inst
      log_line $log "added   $name $master (synthesis $source)"
    }
    connect {
      lassign $line - inst_name pin old_name new_name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $old_name} {
        error "$inst_name/$pin is on [[$iterm getNet] getName], not $old_name"
      }
      $iterm disconnect
      $iterm connect [find_net $new_name]
      dict set touched $old_name 1
      dict set touched $new_name 1
      log_line $log "moved   $inst_name/$pin from $old_name to $new_name"
    }
    remove {
      lassign $line - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "no $master named $name to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          error "$name still drives [$net getName]"
        }
        dict set touched [$net getName] 1
      }
      lassign [$inst getLocation] x y
      odb::dbInst_destroy $inst
      lappend removed_masters $master
      log_line $log "removed $name $master at [format {%.3f %.3f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $channel

# Nets that the removed gates leave without pins go too.
set dropped 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
log_line $log "cells: [llength $added] added, [llength $removed_masters] removed; $dropped nets without pins removed"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to,
# taken twice so that cells between new cells find their place, and is
# legalized with every other cell locked.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach pass {1 2} {
  foreach inst $added {
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] connects to no placed cell"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $place(max_displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  log_line $log "placed  [$inst getName] at [format {%.3f %.3f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}

# ROUTE
# The nets at every edited pin lose their wires, and detailed routing takes
# them again.
dict for {name -} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_line $log "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
lassign [check_routed_layout $reports/drc_check.rpt] markers faults
log_line $log "routing: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  close $log
  error "the ECO's routing left $markers markers and $faults wiring faults"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
log_line $log "antennas: $antennas violations"
if {$antennas > 0} {
  close $log
  error "the ECO's routing left $antennas antenna violations"
}

# TIMING AFTER THE EDITS
extract_routed
set found [misses]
log_misses $log "after edits" $found
report_corner_summary $reports/timing_edits.rpt

# REPAIR
# Misses that the new cones bring are repaired as in the routed stages' own
# ECO, with every unchanged cell locked, and only the nets at new, resized
# or moved cells are routed again.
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

proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $table
}

set items [open_items $found]
if {[llength $items] > 0} {
  log_line $log "repairing: [join $items {, }]"
  set before [cell_table]
  global_route -start_incremental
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

  set nets [dict create]
  dict for {name entry} [cell_table] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
      continue
    }
    if {[dict exists $before $name]} {
      log_line $log "changed $name [lindex [dict get $before $name] 0] to [lindex $entry 0]"
    } else {
      log_line $log "added   $name [lindex $entry 0] (repair)"
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists [cell_table] $name] && ![string match FILLER* $name]} {
      log_line $log "removed $name [lindex $entry 0] (repair)"
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_line $log "repair: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_repair.rpt -verbose 1
  lassign [check_routed_layout $reports/drc_repair_check.rpt] markers faults
  log_line $log "repair routing: $markers router markers, $faults wiring faults"
  if {$markers > 0 || $faults > 0} {
    close $log
    error "the ECO's repair left $markers markers and $faults wiring faults"
  }
  set antennas [check_antennas -report_file $reports/antenna_repair.rpt]
  log_line $log "repair antennas: $antennas violations"
  if {$antennas > 0} {
    close $log
    error "the ECO's repair left $antennas antenna violations"
  }
  extract_routed
  set found [misses]
  log_misses $log "after repair" $found
}
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200

# FILL AND SUPPLIES
set fillers [lsearch -all -inline -glob $tech::fill_cells FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose
lassign [spacer_census 0] fillers_after decap_after
set replaced 0
foreach key [dict keys $fillers_before] {
  if {![dict exists $fillers_after $key]} {
    incr replaced
  }
}
log_line $log "fill: $replaced of [dict size $fillers_before] fillers replaced, decap cells $decap_before before and $decap_after after"
if {$decap_after != $decap_before} {
  close $log
  error "the ECO changed the number of decap cells from $decap_before to $decap_after"
}
check_macros
check_supplies
report_utilization
close $log
save_stage $eco_name
