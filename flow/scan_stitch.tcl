source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
set domain {}
dict for {clock count} $scan(chains) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
set open 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    puts "PNR: scan: [$inst getName] is on no chain's clock"
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops on no chain's clock"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER
# Flops go into one band of rows per chain, by height. Within its band a chain
# runs column by column, up one column and down the next. Where a chain enters
# and leaves on the same edge, it runs out along the lower half of its band and
# back along the upper half.
proc serpentine {flops columns_from_west} {
  global scan dbu
  set width [expr {round($scan(column_width) * $dbu)}]
  set columns {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend columns [expr {$x / $width}] [list $inst $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$columns_from_west} {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 0]
    }
    set up [expr {!$up}]
  }
  return $order
}

proc order_chain {flops in_port out_port} {
  global block
  set in_x [lindex [port_centre $in_port] 0]
  set out_x [lindex [port_centre $out_port] 0]
  set die [$block getDieArea]
  set eastward [expr {$in_x < ([$die xMin] + [$die xMax]) / 2}]
  if {abs($in_x - $out_x) > [$die dx] / 2} {
    return [serpentine $flops $eastward]
  }
  set sorted [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 1]}]]
  set half [expr {[llength $sorted] / 2}]
  set outbound [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set inbound [lmap item [lrange $sorted $half end] {lindex $item 0}]
  concat [serpentine $outbound $eastward] [serpentine $inbound [expr {!$eastward}]]
}

# STITCH
# SDFH has QN only, so each chain inverts at every stage.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low; the tie and its net go once the port is
# driven by the chain. A buffer at the port keeps the port off the last flop's
# functional net, so the views give the functional output an arc of its own.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set read 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        set read 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {!$read} {
      foreach inst $drivers {
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech::port_driver] ${label}_driver]
  set port_net [odb::dbNet_create $block ${label}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  lassign [port_centre $name] x y
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin]), [$die xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Where the settings ask for it, a buffer at each scan input keeps the port
# off the first flop's pin, since placement buffers no unloaded input and a
# chain may start far from its port.
proc buffer_input {name net} {
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech::port_driver] ${label}_buffer]
  set chain_net [odb::dbNet_create $block ${label}_chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  lassign [port_centre $name] x y
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin]), [$die xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
}

set report [open [stage_dir scan_stitch]/chains.rpt w]
set chain $scan(first_chain)
dict for {clock count} $scan(chains) {
  set flops {}
  dict for {inst clk} $domain {
    if {$clk eq $clock} {
      lappend flops [list $inst [lindex [centre $inst] 1]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  if {$total > $count * $scan(max_length)} {
    error "$total flops on $clock need more than $count chains of $scan(max_length)"
  }
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$chain + $i}]
    lappend ports [list $index [lindex [port_centre "$scan(in_port)\[$index\]" ] 1]]
  }
  set ports [lsort -real -index 1 $ports]
  for {set i 0} {$i < $count} {incr i} {
    set index [lindex $ports $i 0]
    set first [expr {$total * $i / $count}]
    set last [expr {$total * ($i + 1) / $count - 1}]
    set members [lmap item [lrange $flops $first $last] {lindex $item 0}]
    set order [order_chain $members "$scan(in_port)\[$index\]" "$scan(out_port)\[$index\]"]
    set net [port_net "$scan(in_port)\[$index\]"]
    if {[info exists scan(input_buffers)] && $scan(input_buffers)} {
      set net [buffer_input "$scan(in_port)\[$index\]" $net]
    }
    set length 0
    set previous [port_centre "$scan(in_port)\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set here [centre $inst]
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
    }
    drive_port "$scan(out_port)\[$index\]" $net
    set line [format "chain %2d  clock %-7s  flops %5d  wire %8.1f um  first %s  last %s" \
      $index $clock [llength $order] [expr {double($length) / $dbu}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts "PNR: scan: $line"
    puts $report $line
  }
  incr chain $count
}

# SLICE CHAIN PIPELINES
# The hops' RTL gives slice k's chains a plain flop in each channel from 0 to k
# on the way in and from k + 1 to 0 on the way out. They are counted here by
# tracing from each slice scan pin to its port, and they count into the chain
# lengths.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^DFF} [[$inst getMaster] getName]
}

proc stages_before {iterm} {
  set stages 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set drivers [lsearch -all -inline -not [lmap driver [$net getITerms] {
      expr {[$driver isOutputSignal] ? [$driver getInst] : ""}}] {}]
    if {[llength $drivers] != 1} {
      error "[$net getName] has [llength $drivers] drivers on the way to a scan port"
    }
    set driver [lindex $drivers 0]
    if {[is_flop $driver]} {
      incr stages
      set net [[$driver findITerm D] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "[$driver getName] ([[$driver getMaster] getName]) sits between a scan port and [[$iterm getInst] getName]"
    }
  }
  return $stages
}

proc stages_after {iterm} {
  set stages 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? [$load getInst] : ""}}] {}]
    if {[llength $loads] != 1} {
      error "[$net getName] has [llength $loads] loads on the way to a scan port"
    }
    set load [lindex $loads 0]
    if {[is_flop $load]} {
      incr stages
      set output [expr {[$load findITerm QN] ne "NULL" ? "QN" : "Q"}]
      set net [[$load findITerm $output] getNet]
    } elseif {[is_repeater $load]} {
      set net [[$load findITerm Y] getNet]
    } else {
      error "[$load getName] ([[$load getMaster] getName]) sits between [[$iterm getInst] getName] and a scan port"
    }
  }
  return $stages
}

proc slice_chain_lengths {file} {
  if {![file exists $file]} {
    error "no slice chain report $file"
  }
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain\s+(\d+)\s+clock\s+\S+\s+flops\s+(\d+)} $line -> index flops]} {
      dict set lengths $index $flops
    }
  }
  close $channel
  return $lengths
}

if {[info exists scan(slice_chains)]} {
  set slice_lengths [slice_chain_lengths $root/$scan(slice_chains)]
  set slice_chains [dict size $slice_lengths]
  set stages {}
  foreach inst [macros] {
    if {![regexp "^$floorplan(slice_pattern)\$" [$inst getName] -> slice]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp "^($scan(in_port)|$scan(out_port))\\\[(\\d+)\\\]\$" $pin -> kind index]} {
        continue
      }
      if {$kind eq $scan(in_port)} {
        set found [stages_before $iterm]
        set planned [expr {$slice + 1}]
        dict set stages $slice $index in $found
      } else {
        set found [stages_after $iterm]
        set planned [expr {$slice + 2}]
        dict set stages $slice $index out $found
      }
      if {$found != $planned} {
        error "[$inst getName]/$pin has $found channel flops to its port, planned $planned"
      }
    }
  }

  set pipeline_flops 0
  foreach slice [lsort -integer [dict keys $stages]] {
    foreach index [lsort -integer [dict keys [dict get $stages $slice]]] {
      set in [dict get $stages $slice $index in]
      set out [dict get $stages $slice $index out]
      set flops [dict get $slice_lengths $index]
      set length [expr {$flops + $in + $out}]
      incr pipeline_flops [expr {$in + $out}]
      set line [format "chain %2d  slice %d  flops %5d  pipeline in %d out %d  length %5d" \
        [expr {$slice * $slice_chains + $index}] $slice $flops $in $out $length]
      puts "PNR: scan: $line"
      puts $report $line
      if {$length > $scan(max_length)} {
        error "chain [expr {$slice * $slice_chains + $index}] holds $length flops, more than $scan(max_length)"
      }
    }
  }
  puts "PNR: scan: $pipeline_flops pipeline flops on the slices' chains"
  puts $report "pipeline flops $pipeline_flops"
}
close $report

# SCAN ENABLE TREE
# The enable's loads are split in halves across their longer spread until each
# group is within the fanout limit. Each group gets a buffer at its centre,
# and the buffers are grouped in turn up to the port.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [centre [$iterm getInst]] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Buffers that placement put on the enable go first, so that the tree is built
# from the port's net and every load keeps the enable's polarity.
proc strip_buffers {root} {
  set leaves {}
  set nets [list [list $root 0]]
  set removed 0
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$inverted ^ [string match INV* $name]}]]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      } else {
        if {$inverted} {
          error "[$inst getName]/[[$iterm getMTerm] getName] takes the inverted scan enable"
        }
        lappend leaves $iterm
      }
    }
    if {$net ne $root && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  return $removed
}

set enable_net [[$block findBTerm $scan(enable_port)] getNet]
puts "PNR: scan enable: [strip_buffers $enable_net] buffers from placement removed"
set level 0
set added 0
while {[llength [set loads [enable_loads $enable_net]]] > 1} {
  incr level
  set index 0
  foreach group [split_groups $loads $place(max_fanout)] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $scan(enable_buffer) \
      -load_pins [lmap item $group {iterm_pin [lindex $item 0]}] \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index
    incr index
    incr added
  }
}
puts "PNR: scan enable: $added buffers built in $level levels"

# DESIGN REPAIR
estimate_parasitics -placement
repair_design_free
report_scan_enable
global_connect

check_macros
check_supplies 0
check_endpoints [stage_dir scan_stitch]/endpoints.rpt
report_design_area
report_timing_files [stage_dir scan_stitch]
save_stage scan_stitch
