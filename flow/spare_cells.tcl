source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# STANDARD-CELL STRIPS
# The gaps between the macros' columns run the core's full height, and the
# gaps between their rows its full width. A column gap is cut where it crosses
# a row gap, so that no area is counted twice.
proc gaps {low high spans} {
  global spare
  set result {}
  set edge $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    if {$from - $edge >= $spare(min_strip)} {
      lappend result [list $edge $from]
    }
    set edge [expr {max($edge, $to)}]
  }
  if {$high - $edge >= $spare(min_strip)} {
    lappend result [list $edge $high]
  }
  return $result
}

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set columns {}
set rows {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend columns [list [expr {[microns [$box xMin]] - $floorplan(halo)}] [expr {[microns [$box xMax]] + $floorplan(halo)}]]
  lappend rows [list [expr {[microns [$box yMin]] - $floorplan(halo)}] [expr {[microns [$box yMax]] + $floorplan(halo)}]]
}
set row_gaps [gaps $core_bottom $core_top $rows]
set strips {}
foreach gap $row_gaps {
  lappend strips [list $core_left [lindex $gap 0] $core_right [lindex $gap 1]]
}
foreach gap [gaps $core_left $core_right $columns] {
  set spans {}
  foreach row_gap $row_gaps {
    lappend spans $row_gap
  }
  foreach piece [gaps $core_bottom $core_top $spans] {
    lappend strips [list [lindex $gap 0] [lindex $piece 0] [lindex $gap 1] [lindex $piece 1]]
  }
}

# GRID
# Each strip gets the fewest clusters on a regular grid for which the corner
# of a grid cell lies within reach of its centre, less the cluster's own
# half-width.
set clusters {}
foreach strip $strips {
  lassign $strip left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set reach [expr {$spare(reach) - $spare(allowance)}]
  set best {}
  for {set across 1} {$across <= 20} {incr across} {
    set free [expr {$reach - $width / (2.0 * $across)}]
    if {$free <= 0} {
      continue
    }
    set up [expr {max(1, int(ceil($height / (2.0 * $free))))}]
    if {$best eq "" || $across * $up < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $up]
    }
  }
  lassign $best across up
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
      lappend clusters [list [expr {$left + ($i + 0.5) * $width / $across}] [expr {$bottom + ($j + 0.5) * $height / $up}]]
    }
  }
  puts [format "PNR: spares: strip x %.1f to %.1f, y %.1f to %.1f um, %d by %d clusters" $left $right $bottom $top $across $up]
}

# REGISTERS BY CLOCK
proc register_places {clock} {
  set places {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend places [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
  return $places
}

proc nearest {spot points} {
  set best 1e30
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $spot 0]) + abs([lindex $point 1] - [lindex $spot 1])}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Clusters within reach of a register of an extra clock hold that clock's
# extra flops too.
set extra {}
if {[info exists spare(extra_flops)]} {
  dict for {clock count} $spare(extra_flops) {
    set places [register_places $clock]
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      if {[nearest [lindex $clusters $k] $places] <= $spare(reach)} {
        dict lappend extra $k [list $clock $count]
      }
    }
  }
}

# CELLS
proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  $bterm getNet
}

proc new_cell {master name} {
  global block db
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "no cell $master"
  }
  odb::dbInst_create $block $found $name
}

proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# The cluster's cells are laid side by side in two rows at its centre, and
# the legalizer then takes them to free sites.
set row_height [expr {round($kit(row_height) * $dbu)}]
set enable_net [net_of_port $scan(enable_port)]
set created {}
set flop_count 0
for {set k 0} {$k < [llength $clusters]} {incr k} {
  lassign [lindex $clusters $k] x y
  set high [odb::dbNet_create $block spare_${k}_high]
  set low [odb::dbNet_create $block spare_${k}_low]
  set cells {}
  foreach {master net} [list $spare(tie_high) $high $spare(tie_low) $low] {
    set tie [new_cell $master [$net getName]_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $tie
  }

  # Gates: NAND inputs high, all others low, outputs open
  foreach {master count} $spare(gates) {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set i 0} {$i < $count} {incr i} {
      set gate [new_cell $master spare_${k}_${kind}_$i]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[string match nand* $kind] ? $high : $low}]
        }
      }
      lappend cells $gate
    }
  }

  # Scan flops on the core clock, and on the extra clocks near their registers
  set flops [list [list $spare(clock) $spare(flops) flop]]
  if {[dict exists $extra $k]} {
    foreach item [dict get $extra $k] {
      lappend flops [list {*}$item [lindex $item 0]_flop]
    }
  }
  foreach item $flops {
    lassign $item clock count label
    for {set i 0} {$i < $count} {incr i} {
      set flop [new_cell $spare(flop) spare_${k}_${label}_$i]
      [$flop findITerm CLK] connect [net_of_port $clock]
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $enable_net
      lappend cells $flop
      incr flop_count
    }
  }

  # A cluster inside a placement region joins its group, since the legalizer
  # keeps every other cell out of a region.
  set inside [region_group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$inside ne "NULL"} {
    foreach cell $cells {
      $inside addInst $cell
    }
  }

  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set row [expr {int((round($y * $dbu) - [$core yMin]) / $row_height)}]
  set start [expr {round($x * $dbu) - $width / 4}]
  set offsets [list $start $start]
  set index 0
  foreach cell $cells {
    set half [expr {$index % 2}]
    $cell setLocation [lindex $offsets $half] [expr {[$core yMin] + ($row + $half) * $row_height}]
    $cell setPlacementStatus PLACED
    lset offsets $half [expr {[lindex $offsets $half] + [[$cell getMaster] getWidth]}]
    incr index
  }
  lappend created {*}$cells
}
puts "PNR: spares: [llength $clusters] clusters, [llength $created] cells, $flop_count flops"

# REVISION CELLS
# The revision's tie cells stand beside the logic that reads them, fixed.
set revision_cells {}
if {[info exists revision(pattern)]} {
  foreach inst [$block getInsts] {
    if {[regexp $revision(pattern) [$inst getName]]} {
      lappend revision_cells $inst
    }
  }
  if {[llength $revision_cells] != $revision(cells)} {
    error "[llength $revision_cells] revision cells found, $revision(cells) expected"
  }
  set sum_x 0.0
  set sum_y 0.0
  set readers 0
  foreach inst [$block getInsts] {
    if {[regexp $revision(near) [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr readers
    }
  }
  if {$readers == 0} {
    error "no cell matches $revision(near)"
  }
  set x [expr {round($sum_x / $readers)}]
  set row [expr {int((round($sum_y / $readers) - [$core yMin]) / $row_height)}]
  set offsets [list $x $x]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_cells] {
    set half [expr {$index % 2}]
    $inst setLocation [lindex $offsets $half] [expr {[$core yMin] + ($row + $half) * $row_height}]
    $inst setPlacementStatus PLACED
    lset offsets $half [expr {[lindex $offsets $half] + [[$inst getMaster] getWidth]}]
    incr index
  }
  puts [format "PNR: revision: %d cells at %.1f, %.1f um, beside %d cells of %s" [llength $revision_cells] \
    [microns $x] [microns [expr {[$core yMin] + $row * $row_height}]] $readers $revision(near)]
}

# LEGALIZE AND FIX
detailed_placement -max_displacement $place(max_displacement)
foreach inst [concat $created $revision_cells] {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
global_connect
check_placement -verbose

# COVERAGE
# Every register lies within reach of a spare flop of its clock.
set spare_flops {}
foreach inst $created {
  if {[[$inst getMaster] isSequential]} {
    set net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    dict lappend spare_flops [$net getName] [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}
set far 0
foreach clock [concat $spare(clock) [dict keys [expr {[info exists spare(extra_flops)] ? $spare(extra_flops) : {}}]]] {
  set flops [dict get $spare_flops [[net_of_port $clock] getName]]
  set worst 0.0
  foreach spot [register_places $clock] {
    set distance [nearest $spot $flops]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spare(reach)} {
      incr far
    }
  }
  puts [format "PNR: spares: %s, %d spare flops, farthest register %.1f um from one" $clock [llength $flops] $worst]
}
if {$far > 0} {
  error "$far registers farther than $spare(reach) um from a spare flop of their clock"
}

report_utilization
save_stage spares
