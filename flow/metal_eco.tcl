source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

# A metal-only change on the top's final layout: pins of existing cells
# (spares, revision tie cells or any other) change nets, and only the touched
# nets are routed again. No cell is added, removed, moved or resized, and
# fillers and decap stay, so base layers, placement and clock tree are those
# of the base.
#
# This stage is the scratch session. It reads the final DEF, applies the
# edits, turns every other routed net into a special net with its shapes as
# special wires, so that the router can neither move nor reroute it, and
# routes the touched nets alone. The next stage splices their wiring into the
# final DEF.
set eco_name $::env(PNR_METAL_NAME)
set edits_file [file normalize $::env(PNR_METAL_EDITS)]
set reports [stage_dir ${eco_name}_scratch]
read_lefs
read_def [file join $build final $design.def]
source [tech_file layers_$design.tcl]
set block [ord::get_db_block]
write_verilog $reports/base.v

proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [cell_table]

# Names in the edit file are written without escapes.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set edited {}
proc find_pin {name pin} {
  global by_name edited
  if {![dict exists $by_name $name]} {
    error "metal ECO: no instance $name"
  }
  set inst [dict get $by_name $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: $name has no pin $pin"
  }
  dict set edited [$inst getName] $inst
  return $iterm
}

proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# EDITS
# move A P B Q: the net on A/P goes to B/Q instead, and A/P is left open.
# join A P B Q: A/P joins the net on B/Q.
# open A P: A/P leaves its net.
# new N A P B Q ...: the open pins listed make a new net N, one of them its driver.
# swap A P B Q: A/P and B/Q exchange nets.
# cones PATTERN: a regular expression of the register pins whose fan-in may change.
set log [open $reports/changes.rpt w]
set touched {}
set cones {}
set channel [open $edits_file]
set count 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set op [lindex $words 0]
  if {$op eq "cones" && [llength $words] == 2} {
    lappend cones [lindex $words 1]
    continue
  }
  switch -- $op {
    move {
      lassign $words op from from_pin to to_pin
      set source [find_pin $from $from_pin]
      set target [find_pin $to $to_pin]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "metal ECO: $from/$from_pin is on no net"
      }
      set old [$target getNet]
      $source disconnect
      if {$old ne "NULL"} {
        $target disconnect
        lappend touched $old
      }
      $target connect $net
      lappend touched $net
    }
    join {
      lassign $words op from from_pin onto onto_pin
      set pin [find_pin $from $from_pin]
      set net [[find_pin $onto $onto_pin] getNet]
      if {$net eq "NULL"} {
        error "metal ECO: $onto/$onto_pin is on no net"
      }
      if {[$pin getNet] ne "NULL"} {
        lappend touched [$pin getNet]
        $pin disconnect
      }
      $pin connect $net
      lappend touched $net
    }
    open {
      lassign $words op from from_pin
      set pin [find_pin $from $from_pin]
      if {[$pin getNet] eq "NULL"} {
        error "metal ECO: $from/$from_pin is open already"
      }
      lappend touched [$pin getNet]
      $pin disconnect
    }
    new {
      set name [lindex $words 1]
      set pins [lrange $words 2 end]
      if {[llength $pins] < 4 || [llength $pins] % 2 != 0} {
        error "metal ECO: a new net needs a driver and a load: '$line'"
      }
      if {[$block findNet $name] ne "NULL"} {
        error "metal ECO: net $name exists already"
      }
      set iterms {}
      foreach {inst pin} $pins {
        set iterm [find_pin $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
          error "metal ECO: $inst/$pin is on net [[$iterm getNet] getName], open it first"
        }
        lappend iterms $iterm
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      foreach iterm $iterms {
        $iterm connect $net
      }
      if {[drivers $net] != 1} {
        error "metal ECO: new net $name has [drivers $net] drivers"
      }
      lappend touched $net
    }
    swap {
      lassign $words op first first_pin second second_pin
      set a [find_pin $first $first_pin]
      set b [find_pin $second $second_pin]
      set net_a [$a getNet]
      set net_b [$b getNet]
      if {$net_a eq "NULL" || $net_b eq "NULL"} {
        error "metal ECO: a swap needs both pins on nets: '$line'"
      }
      $a disconnect
      $b disconnect
      $a connect $net_b
      $b connect $net_a
      lappend touched $net_a $net_b
    }
    default {
      error "metal ECO: cannot read '$line'"
    }
  }
  puts $log "edit    $line"
  incr count
}
close $channel
if {$count == 0} {
  error "metal ECO: $edits_file holds no edit"
}
if {[llength $cones] == 0} {
  error "metal ECO: $edits_file names no register whose cone may change"
}
set channel [open $reports/cones.txt w]
puts $channel [join $cones \n]
close $channel

# CONNECTIONS
# Every pin of a used spare must be driven and its output must have a load,
# and every touched net with a load has exactly one driver.
set faults {}
dict for {name inst} $edited {
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [drivers $net] == 0)} {
      lappend faults "$name/$pin is undriven"
    }
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
      lappend faults "$name/$pin drives nothing"
    }
  }
}
set names {}
foreach net [lsort -unique $touched] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {$pins > 1 && [drivers $net] != 1} {
    lappend faults "net [$net getName] has [drivers $net] drivers"
  }
  dict set names [$net getName] $net
}
foreach fault $faults {
  puts $log "fault   $fault"
}
if {[llength $faults] > 0} {
  close $log
  error "metal ECO: [llength $faults] connection faults, first: [lindex $faults 0]"
}
if {[cell_table] ne $before} {
  close $log
  error "the metal ECO changed a cell"
}

# HELD WIRING
# Every routed net that no edit touched keeps its shapes as special wires.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $names [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  hold_net $net
  incr held
}
puts $log "[dict size $names] nets routed again, $held nets held"

# ROUTE THE TOUCHED NETS
route_nets_on_layers $metal(layers) [get_nets [dict keys $names]]
global_route -allow_congestion
detailed_route -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts $log "routing: $markers router markers"
if {$markers > 0} {
  close $log
  error "the metal ECO's routing left $markers markers"
}
close $log

set channel [open $reports/touched.txt w]
puts $channel [join [dict keys $names] \n]
close $channel
save_stage ${eco_name}_scratch
