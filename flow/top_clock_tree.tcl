source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage_corners place $cts(corners) 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_dir cts]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# SLICES AND CHANNELS
# Channel k lies west of slice k, channel 8 east of slice 7.
set slices {}
foreach inst [macros] {
  if {[regexp "^$floorplan(slice_pattern)\$" [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set pitch [microns [expr {[lindex [[dict get $slices 1] getLocation] 0] - [lindex [[dict get $slices 0] getLocation] 0]}]]
set columns {}
for {set k 0} {$k < $floorplan(slices)} {incr k} {
  lappend columns [expr {[microns [lindex [[dict get $slices $k] getLocation] 0]] - $floorplan(channel) / 2}]
}
lappend columns [expr {[lindex $columns end] + $pitch}]
set middle [expr {[llength $columns] / 2}]
set west_edge [expr {[lindex $columns 0] - $floorplan(channel) / 2}]
set east_edge [expr {[lindex $columns end] + $floorplan(channel) / 2}]

set slice_pins {}
dict for {k inst} $slices {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict set slice_pins $k [list $iterm [microns $x] [microns $y]]
}

# Branch buffers stand on two heights, one pitch apart and placed so that both
# are equally far from the slice clock pins.
set core [$block getCoreArea]
set pin_y [lindex [dict get $slice_pins 0] 2]
set low [expr {max($pin_y - $pitch / 2, [microns [$core yMin]] + $kit(row_height) / 2)}]
set high [expr {$low + $pitch}]

# The regions held the hops in their channels through placement. The legalizer
# keeps every other cell out of a region, so they go now, before the tree and
# the repairs need room in the channels.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# SINKS
# Registers go to the group of their channel, or to the west or east region.
set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    error "clk reaches [$inst getName], which is not a register"
  }
  set x [microns [[$inst getBBox] xCenter]]
  if {$x < $west_edge} {
    set group west
  } elseif {$x > $east_edge} {
    set group east
  } else {
    set group 0
    for {set k 1} {$k < [llength $columns]} {incr k} {
      if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $group])} {
        set group $k
      }
    }
  }
  dict lappend groups $group $iterm
}
foreach group [dict keys $groups] {
  puts "PNR: cts: group $group, [llength [dict get $groups $group]] registers"
}

# Instances take a suffix, since a netlist cannot give a cell and a wire one
# name.
proc add_buffer {name master x y input output} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# TRUNK
# Wide-rule wires from the west port to the middle channel, a repeater in each
# channel on the way.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set tree_cells {}
set tree_nets {}
set net $clock_net
for {set k 0} {$k <= $middle} {incr k} {
  set master [expr {$k == $middle ? $cts(root_buffer) : $cts(trunk_buffer)}]
  set next [new_net clock_trunk_$k]
  lappend tree_cells [add_buffer clock_trunk_$k $master [lindex $columns $k] $low $net $next]
  lappend tree_nets $net
  set net $next
}
set root_net $net
lappend tree_nets $root_net
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BRANCHES
# Every branch runs from the root through the same number of buffers, each
# driving one pitch of wire: first across to its channel, then up and down in
# it. The slices' branches end at their clock pins, the others drive the
# register groups, whose trees are built below.
proc branch {name target leaf_net} {
  global middle columns low high pitch cts tree_cells tree_nets root_net
  set column $middle
  set y $low
  set net $root_net
  for {set level 1} {$level <= $cts(branch_levels)} {incr level} {
    if {$column != $target} {
      incr column [expr {$target > $column ? 1 : -1}]
    } else {
      set y [expr {$y == $low ? $high : $low}]
    }
    if {$level == $cts(branch_levels)} {
      set next $leaf_net
    } else {
      set next [new_net ${name}_$level]
      lappend tree_nets $next
    }
    lappend tree_cells [add_buffer ${name}_$level $cts(branch_buffer) [lindex $columns $column] $y $net $next]
    set net $next
  }
  if {$column != $target} {
    error "branch $name is $cts(branch_levels) levels long and does not reach column $target"
  }
}

set slice_nets {}
dict for {k pin} $slice_pins {
  set iterm [lindex $pin 0]
  $iterm disconnect
  set net [new_net clock_slice_$k]
  $iterm connect $net
  branch clock_slice_$k $k $net
  lappend slice_nets $net
}

set leaf_nets {}
dict for {group iterms} $groups {
  set net [new_net clock_$group]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set target [expr {$group eq "west" ? 0 : $group eq "east" ? [llength $columns] - 1 : $group}]
  branch clock_$group $target $net
  dict set leaf_nets $group $net
}
foreach net [concat $tree_nets $slice_nets] {
  route_nets_on_layers $cts(layers) [get_nets [$net getName]]
}
puts "PNR: cts: trunk and branches, [llength $tree_cells] buffers, rows at [format %.2f $low] and [format %.2f $high] um"
detailed_placement -max_displacement $place(max_displacement)

# REGISTER TREES
set channel_clock_net [[$block findBTerm ch_clk] getNet]
set tree_names [lmap net [concat [dict values $leaf_nets] [list $channel_clock_net]] {$net getName}]
build_clock_tree $cts(max_skew) $cts(max_slew) -clk_nets $tree_names -buf_list $tech::clock_buffers \
  -sink_clustering_max_diameter $cts(cluster_diameter)

# ARRIVALS
# The midway between early and late arrival at a clock pin, per corner, and
# the mean of a group's registers
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [iterm_pin $iterm]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [[$iterm getInst] getName]: $text"
  }
  expr {($early + $late) / 2}
}

proc group_arrival {group corner} {
  global block
  set net [$block findNet clock_$group]
  set pins {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins $iterm
      } else {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  set step [expr {max(1, [llength $pins] / 40)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [arrival [lindex $pins $i] $corner]}]
    incr count
  }
  expr {$sum / $count}
}

proc slice_arrivals {corner} {
  global slice_pins
  set times {}
  dict for {k pin} $slice_pins {
    lappend times [arrival [lindex $pin 0] $corner]
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The registers' aim: the slices' clock pins plus the slice's own insertion
# delay, so that they line up with the slices' registers.
proc aims {} {
  global cts
  set result {}
  foreach corner $cts(corners) {
    dict set result $corner [expr {[mean [slice_arrivals $corner]] + [dict get $cts(slice_insertion) $corner]}]
  }
  return $result
}

# PADS
# Each register group is delayed to the aim by buffers ahead of its branch's
# last buffer. One pad per group measures a pad's delay at each corner; the
# count then minimizes the larger miss of the two corners.

# insert_buffer adds a number to the names it is given, so the pads are kept
# by instance.
set pads {}
proc add_pad {group} {
  global block cts dbu pads
  set last [$block findInst clock_${group}_$cts(branch_levels)_buffer]
  lassign [$last getLocation] x y
  set pad [insert_buffer -buffer_cell $cts(pad_buffer) -load_pins [iterm_pin [$last findITerm A]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_pad_$group -net_name clock_pad_$group]
  dict lappend pads $group [sta::sta_to_db_inst $pad]
}

proc remove_pad {group} {
  global pads
  set pad [lindex [dict get $pads $group] end]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  dict set pads $group [lrange [dict get $pads $group] 0 end-1]
}

set before {}
set aim [aims]
foreach group [dict keys $leaf_nets] {
  foreach corner $cts(corners) {
    dict set before $group $corner [group_arrival $group $corner]
  }
  add_pad $group
}
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement

set counts {}
foreach group [dict keys $leaf_nets] {
  set best_count 0
  set best_miss 1e30
  set delays {}
  foreach corner $cts(corners) {
    dict set delays $corner [expr {[group_arrival $group $corner] - [dict get $before $group $corner]}]
  }
  for {set count 0} {$count <= $cts(max_pads)} {incr count} {
    set miss 0.0
    foreach corner $cts(corners) {
      set delay [dict get $delays $corner]
      set late [expr {[dict get $before $group $corner] + $count * $delay - [dict get $aim $corner]}]
      set miss [expr {max($miss, abs($late))}]
    }
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_count $count
    }
  }
  dict set counts $group $best_count
}
foreach group [dict keys $leaf_nets] {
  set count [dict get $counts $group]
  if {$count == 0} {
    remove_pad $group
  }
  for {set i 1} {$i < $count} {incr i} {
    add_pad $group
  }
}
detailed_placement -max_displacement $place(max_displacement)

# The hand-built part of the tree stays where it is and as it is: repairs
# would buffer its nets and later legalizing would move its cells, and either
# upsets the balance.
set hand_built {^clock_(trunk|slice|pad|west|east|[0-9])}
foreach inst [$block getInsts] {
  if {[regexp $hand_built [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    if {![dict exists $leaf_nets [string range [$net getName] 6 end]]} {
      $net setDoNotTouch 1
    }
  }
}
$clock_net setDoNotTouch 1

# CONSTRAINTS AFTER THE TREE
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open $reports/balance.rpt w]
foreach corner $cts(corners) {
  set times [slice_arrivals $corner]
  set line [format "%-5s slice pins %.1f to %.1f ps, aim for registers %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] + [dict get $cts(slice_insertion) $corner]}]]
  puts "PNR: cts: $line"
  puts $channel $line
  foreach group [dict keys $leaf_nets] {
    set line [format "%-5s group %-5s %2d pads, registers at %.1f ps" $corner $group [dict get $counts $group] [group_arrival $group $corner]]
    puts "PNR: cts: $line"
    puts $channel $line
  }
}
close $channel
report_clock_skew -digits 1 > $reports/skew_tree.rpt
report_clock_arrivals $reports/latency_tree.rpt

# REPAIR
# Hold repair pads the port inputs by up to 150 ps at SS, and a setup repair
# ahead of it would leave those paths short, so setup is repaired again after
# it with the pads kept.
if {[info exists cts(electrical_repair)] && $cts(electrical_repair)} {
  repair_electrical
}
set_dont_use $tech::hold_cells
repair_timing -setup -setup_margin $cts(setup_margin) -skip_pin_swap
unset_dont_use $tech::hold_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts(hold_margin)
puts "PNR: cts: hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"
report_corner_summary $reports/timing_after_hold.rpt
set_dont_use $tech::hold_cells
repair_timing -setup -setup_margin $cts(setup_margin) -skip_pin_swap -skip_buffer_removal
unset_dont_use $tech::hold_cells
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement -max_displacement $place(max_displacement)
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
