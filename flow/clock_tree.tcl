source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage_corners place $cts(corners) 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_dir cts]

# BANKS OFF THE TREE
# The tree builder would give the banks a macro tree of their own, clocked
# well before the registers. Their clock pins go back onto the register
# tree's leaves once it is built.
set banks {}
foreach inst [macros] {
  set iterm [$inst findITerm $cts(sram_clock_pin)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set banks $inst [$iterm getNet]
  $iterm disconnect
}
puts "PNR: cts: [dict size $banks] bank clock pins taken off the tree"

# TREE
build_clock_tree $cts(max_skew) $cts(max_slew) -buf_list $tech::clock_buffers \
  -sink_clustering_max_diameter $cts(cluster_diameter)

# BANKS ON THE LEAVES
# Each bank gets a buffer of its own beside its clock pin, a copy of the leaf
# buffer whose input is driven nearest the bank, on that input's net. Only
# leaves that no clock gate feeds are taken. The bank is then clocked at the
# level of the registers, without a long wire on a register leaf.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Leaf buffers, each by the place where its input net is driven
proc leaf_buffers {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] || ![ungated $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || [dict exists $leaves [$driver getInst]]} {
        continue
      }
      foreach source [[[[$driver getInst] findITerm A] getNet] getITerms] {
        if {[$source isOutputSignal]} {
          lassign [$source getAvgXY] found x y
          dict set leaves [$driver getInst] [list $x $y]
        }
      }
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
set index 0
dict for {inst net} $banks {
  set iterm [$inst findITerm $cts(sram_clock_pin)]
  lassign [$iterm getAvgXY] found x y
  set best_distance 1e30
  dict for {leaf spot} $leaves {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$distance < $best_distance} {
      set leaf_buffer $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [iterm_pin $iterm] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name bank_clock_$index -net_name bank_clock_$index
  puts [format "PNR: cts: %s beside a copy of %s, whose input is driven %.1f um away" [$inst getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement -max_displacement $place(max_displacement)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew_tree.rpt
report_clock_arrivals $reports/latency_tree.rpt

# REPAIR
repair_timing -setup -setup_margin $cts(setup_margin) -skip_pin_swap
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement -max_displacement $place(max_displacement)

# Hold cells in the two pin channels, between the facing banks
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set channels [list $kit(sram_width) [expr {$kit(sram_width) + $floorplan(pin_channel)}] \
  [expr {$width - $kit(sram_width) - $floorplan(pin_channel)}] [expr {$width - $kit(sram_width)}]]
set added 0
set in_channels 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  set x [expr {double([[$inst getBBox] xCenter]) / $dbu}]
  foreach {left right} $channels {
    if {$x >= $left && $x <= $right} {
      incr in_channels
    }
  }
}
puts "PNR: cts: hold repair added $added cells, $in_channels of them in the pin channels"
check_placement -verbose
global_connect

check_macros
check_supplies 0
report_utilization
report_vt

# TIMING
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_arrivals $reports/latency.rpt
report_corner_summary $reports/timing.rpt
report_failing_endpoints $reports/failing.tsv 200

save_stage cts
