source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage_corners global_route $cts(corners)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_dir decap]
estimate_parasitics -placement

# POWER BY BIN
# Cell power at the slow corner with the default activity ranks the bins; the
# amount of decap is set by the free sites, see the plan.
set bin [expr {round($decap(bin) * $dbu)}]
set core [$block getCoreArea]
set bin_power {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xCenter] - [$core xMin]) / $bin}] [expr {([$box yCenter] - [$core yMin]) / $bin}]]
  set watts [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 3]
  dict set bin_power $key [expr {([dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0) + $watts}]
  set total [expr {$total + $watts}]
}
set mean [expr {$total / [dict size $bin_power]}]

# FREE SITES
# Each row's gaps between placed cells, cut at the bin edges
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($kit(row_height) * $dbu)}]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set site [expr {round($kit(site_width) * $dbu)}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set edge [$box xMin]
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span from to
    set from [expr {min($from, [$box xMax])}]
    while {$from - $edge >= $site} {
      set cut [expr {[$core xMin] + (($edge - [$core xMin]) / $bin + 1) * $bin}]
      set cut [expr {$cut - ($cut - [$box xMin]) % $site}]
      set end [expr {min($from, max($cut, $edge + $site))}]
      set key [list [expr {($edge - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
      dict lappend segments $key [list $edge $end $y [$row getOrient]]
      set edge $end
    }
    set edge [expr {max($edge, $to)}]
  }
}

# PLACEMENT
# In every bin above the mean power, decap takes at most the share of each gap
# that the settings allow, from the gap's west end, so that the rest stays free
# for later changes.
set masters {}
foreach name $decap(cells) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
set placed 0
set width 0
set hot 0
set free_sites 0
set used_sites 0
dict for {key watts} $bin_power {
  if {![dict exists $segments $key]} {
    continue
  }
  foreach segment [dict get $segments $key] {
    incr free_sites [expr {([lindex $segment 1] - [lindex $segment 0]) / $site}]
  }
  if {$watts < $mean * $decap(threshold)} {
    continue
  }
  incr hot
  foreach segment [dict get $segments $key] {
    lassign $segment from to y orient
    set room [expr {int(($to - $from) / $site * $decap(share)) * $site}]
    set x $from
    foreach master $masters {
      while {[$master getWidth] <= $room} {
        set inst [odb::dbInst_create $block $master decap_$placed]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr room -[$master getWidth]
        incr width [$master getWidth]
        incr used_sites [expr {[$master getWidth] / $site}]
        incr placed
      }
    }
  }
}
global_connect
check_placement -verbose

set line [format "%d decap cells, %.1f um of row, in %d of %d bins at %.0f %% of the mean power or more; %d of %d free sites (%.1f %%)" \
  $placed [expr {double($width) / $dbu}] $hot [dict size $bin_power] [expr {100 * $decap(threshold)}] \
  $used_sites $free_sites [expr {100.0 * $used_sites / max(1, $free_sites)}]]
puts "PNR: decap: $line"
set channel [open $reports/decap.rpt w]
puts $channel $line
close $channel

check_supplies 0
report_utilization
save_stage decap
