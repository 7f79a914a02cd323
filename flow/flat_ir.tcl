# Static IR drop of both levels flat, from the bumps to every cell. Each
# slice's cells draw their own power where they stand, so the drop along the
# slices' M5 straps comes out as the grid gives it.
set dir $::env(FLAT_IR_DIR)
set supply_volts $::env(FLAT_IR_VOLTS)
source [file join [file dirname [info script]] settings petrel_mrc.tcl]

# DESIGN
foreach lef $::env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_def $dir/flat.def
source $dir/flat_power.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The technology set-up's values per micron of a minimum-width wire, and per
# cut, in kilo-ohms, become ohms a square and ohms a cut.
set channel [open $::env(FLAT_IR_RC)]
set rc_lines [split [read $channel] \n]
close $channel
set rated {}
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
    set object [$tech findLayer $layer]
    $object setResistance [expr {$value * 1000.0 * [$object getWidth] / double($dbu)}]
    lappend rated $layer
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
    [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
    lappend rated $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $rated} {
    error "the RC set-up gives no resistance for $layer"
  }
}

# SUPPLIES AND LOADS
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
# Power lists name instances without the DEF's escapes. The seen-to-fail case
# scales every power.
set power_scale [expr {[info exists ::env(FLAT_IR_SCALE)] ? $::env(FLAT_IR_SCALE) : 1.0}]
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $flat_power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$power_scale * [dict get $flat_power $name]}]
    incr matched
  }
}
if {$matched != [dict size $flat_power]} {
  error "[expr {[dict size $flat_power] - $matched}] instances with power are not in the flat design"
}

# BUMPS
# Each feed point becomes a pin of its rail, a strap's width square on M9.
proc add_sources {net points} {
  global block tech dbu
  set port [odb::dbBTerm_create [$block findNet $net] ${net}_bumps]
  $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer x y
    set half [expr {round(0.8 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
}

# DROP
set results {}
foreach net {VDD VSS} {
  add_sources $net $flat_sources($net)
  analyze_power_grid -net $net -voltage_file $dir/$net.voltage.csv
  set channel [open $dir/$net.voltage.csv]
  gets $channel
  set worst_all {0 {}}
  set worst_top {0 {}}
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    incr count
    if {$drop > [lindex $worst_all 0]} {
      set worst_all [list $drop $name]
    }
    if {![string match u_slice_*/* $name] && $drop > [lindex $worst_top 0]} {
      set worst_top [list $drop $name]
    }
  }
  close $channel
  if {$count == 0} {
    error "no instance pin in $dir/$net.voltage.csv"
  }
  foreach {what worst} [list all $worst_all top $worst_top] {
    set percent [expr {100.0 * [lindex $worst 0] / $supply_volts}]
    puts [format "FLAT IR: %s %-3s worst %.3f %% (%.2f mV) at %s" $net $what $percent \
      [expr {1000.0 * [lindex $worst 0]}] [lindex $worst 1]]
    dict set results $net $what $percent
  }
}

# VERDICT
# Every cell against the specification's drop per rail, and the top's own
# cells against the top's share of it.
set failed 0
set channel [open $dir/flat_ir.txt w]
dict for {net found} $results {
  foreach {what limit} [list all $flat(ir_limit) top $flat(ir_top_limit)] {
    set verdict [expr {[dict get $found $what] <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    set line [format "FLAT IR: %s %-3s %.3f %% against %.1f %% %s" $net $what [dict get $found $what] $limit $verdict]
    puts $line
    puts $channel $line
  }
}
close $channel
if {$failed > 0} {
  puts "FLAT IR: FAIL"
  exit 1
}
puts "FLAT IR: PASS"
