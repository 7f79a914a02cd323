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
# Each bank gets a buffer of its own beside its clock pin, a copy of a leaf
# buffer on that leaf's input net, so that the bank is clocked at the level
# of the registers and its 25 fF pin loads no register leaf. The leaf is the
# one whose arrival is nearest the mean leaf arrival, each um from the leaf to
# the bank counting as the setting's weight in ps. Only leaves that no clock
# gate feeds are taken. Measured from the place where the leaf's input is
# driven, as before, the choice put up to 75 um of wire on the upper tree
# ahead of the north banks once the spare flops had changed the tree, and
# clocked them 100 ps after the registers.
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

# Leaf buffers, each by its output pin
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
      lassign [$driver getAvgXY] found x y
      dict set leaves [$driver getInst] [list $x $y]
    }
  }
  return $leaves
}

# Arrivals at the slow corner, midway between early and late, with the
# tree's wires estimated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [leaf_buffers]
set arrivals {}
dict for {leaf spot} $leaves {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [iterm_pin [$leaf findITerm Y]]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [$leaf getName]: $text"
  }
  dict set arrivals $leaf [expr {($early + $late) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set index 0
puts [format "PNR: cts: %d leaves, mean arrival %.1f ps at SS" [dict size $leaves] $mean]

dict for {inst net} $banks {
  set iterm [$inst findITerm $cts(sram_clock_pin)]
  lassign [$iterm getAvgXY] found x y
  set best_cost 1e30
  dict for {leaf spot} $leaves {
    set distance [expr {double(abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)) / $dbu}]
    set cost [expr {abs([dict get $arrivals $leaf] - $mean) + $cts(bank_wire_weight) * $distance}]
    if {$cost < $best_cost} {
      set leaf_buffer $leaf
      set best_cost $cost
      set best_distance $distance
    }
  }
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [iterm_pin $iterm] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name bank_clock_$index -net_name bank_clock_$index
  puts [format "PNR: cts: %s behind a copy of %s, %.1f um away, leaf arrival %.1f ps" [$inst getName] \
    [$leaf_buffer getName] $best_distance [dict get $arrivals $leaf_buffer]]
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
if {[info exists cts(electrical_repair)] && $cts(electrical_repair)} {
  repair_electrical
}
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
