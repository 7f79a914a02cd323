source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage scan_stitch

detailed_placement -max_displacement $place(max_displacement)
improve_placement

# REGIONS DURING REPAIR
# The legalizer keeps every cell that is not a member out of a region, so a
# buffer that the repairs add on a channel's net is placed above or below the
# slices. Where the settings ask for it, the regions are lifted for the
# repairs and put back before legalizing, and a new cell that then stands in a
# region's box joins that region.
set lift_regions [expr {[info exists place(lift_regions)] && $place(lift_regions)}]
set lifted {}
if {$lift_regions} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend lifted [list [$group getName] [$region getRegionType] $boxes [lmap inst [$group getInsts] {$inst getName}]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# SETUP REPAIR
# Ideal clocks at the slow corner, wires estimated from the placement
model_tree_latency
estimate_parasitics -placement
if {[info exists place(electrical_repair)] && $place(electrical_repair)} {
  repair_electrical
}
repair_timing -setup -setup_margin $place(setup_margin) -skip_pin_swap

if {$lift_regions} {
  set block [ord::get_db_block]
  set groups {}
  foreach entry $lifted {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
    lappend groups $group $boxes
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach {group boxes} $groups {
      foreach region_box $boxes {
        lassign $region_box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "PNR: regions put back, $joined new cells joined them"
}
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect

check_macros
check_supplies
report_utilization
report_vt

# TIMING
set reports [stage_dir place]
estimate_parasitics -placement
report_timing_files $reports
check_targets $reports/timing.rpt

save_stage place
