source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage_corners place $cts(corners) 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_dir cts]

# BANK GATES OFF THE TREE
# Each bank is clocked through a gate of its own. The tree builder would give
# the gates a branch of their own, clocked well before the registers, so their
# clock inputs leave the tree and go back onto a leaf's input net once it is
# built.
check_bank_gates
set gates {}
foreach inst [macros] {
  set gate [bank_gate $inst]
  set clock_iterm [$gate findITerm $cts(gate_clock_pin)]
  dict set gates $inst $gate
  $clock_iterm disconnect
}
puts "PNR: cts: [dict size $gates] bank gates taken off the tree"

# TREE
build_clock_tree $cts(max_skew) $cts(max_slew) -buf_list $tech::clock_buffers \
  -sink_clustering_max_diameter $cts(cluster_diameter)

# BANK GATES ON THE LEAVES
# Each gate goes beside its bank's clock pin, on the input net of a register
# leaf, and is sized to the leaf buffer's own delay, so that the bank is
# clocked at the level of the registers. The leaf is the one at which the
# gate's output arrives nearest the mean leaf arrival, each um from the leaf to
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

# Rising arrival at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Arrivals with the tree's wires estimated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [leaf_buffers]
set arrivals {}
set inputs {}
dict for {leaf spot} $leaves {
  dict set arrivals $leaf [clock_arrival [iterm_pin [$leaf findITerm Y]]]
  dict set inputs $leaf [clock_arrival [iterm_pin [$leaf findITerm A]]]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "PNR: cts: %d leaves, mean arrival %.1f ps at SS" [dict size $leaves] $mean]

# Each gate size's delay into its bank is measured once on the leaf that the
# leaf's own delay would choose, then the leaf is chosen again with the delay
# of the size that matches it.
proc leaf_cost {leaf x y gate_delay} {
  global arrivals inputs leaves mean cts dbu
  set spot [dict get $leaves $leaf]
  set distance [expr {double(abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)) / $dbu}]
  set cost [expr {abs([dict get $inputs $leaf] + $gate_delay - $mean) + $cts(bank_wire_weight) * $distance}]
  return [list $cost $distance]
}

proc nearest_size {delays target} {
  set best ""
  dict for {cell delay} $delays {
    if {$best eq "" || abs($delay - $target) < abs([dict get $delays $best] - $target)} {
      set best $cell
    }
  }
  return $best
}

dict for {inst gate} $gates {
  set bank_iterm [$inst findITerm $cts(sram_clock_pin)]
  set clock_iterm [$gate findITerm $cts(gate_clock_pin)]
  set output_pin [iterm_pin [$gate findITerm $cts(gate_output_pin)]]
  lassign [$bank_iterm getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set best_cost 1e30
  dict for {leaf spot} $leaves {
    set leaf_delay [expr {[dict get $arrivals $leaf] - [dict get $inputs $leaf]}]
    set cost [lindex [leaf_cost $leaf $x $y $leaf_delay] 0]
    if {$cost < $best_cost} {
      set first_leaf $leaf
      set best_cost $cost
    }
  }
  $clock_iterm connect [[$first_leaf findITerm A] getNet]
  set delays {}
  foreach cell $cts(bank_gate_cells) {
    replace_cell [get_cells [$gate getName]] [get_lib_cells */$cell]
    estimate_parasitics -placement
    dict set delays $cell [expr {[clock_arrival $output_pin] - [clock_arrival [iterm_pin $clock_iterm]]}]
  }

  set best_cost 1e30
  dict for {leaf spot} $leaves {
    set leaf_delay [expr {[dict get $arrivals $leaf] - [dict get $inputs $leaf]}]
    set cell [nearest_size $delays $leaf_delay]
    lassign [leaf_cost $leaf $x $y [dict get $delays $cell]] cost distance
    if {$cost < $best_cost} {
      set leaf_buffer $leaf
      set gate_cell $cell
      set best_cost $cost
      set best_distance $distance
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect [[$leaf_buffer findITerm A] getNet]
  replace_cell [get_cells [$gate getName]] [get_lib_cells */$gate_cell]
  puts [format "PNR: cts: %s behind %s (%s, %.1f ps), on the input of %s (%.1f ps), %.1f um away, bank at %.1f ps" \
    [$inst getName] [$gate getName] $gate_cell [dict get $delays $gate_cell] [$leaf_buffer getName] \
    [expr {[dict get $arrivals $leaf_buffer] - [dict get $inputs $leaf_buffer]}] $best_distance \
    [expr {[dict get $inputs $leaf_buffer] + [dict get $delays $gate_cell]}]]
}
detailed_placement -max_displacement $place(max_displacement)
check_bank_gates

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
