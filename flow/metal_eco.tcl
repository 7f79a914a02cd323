source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(long)

# A metal-only change on the top's final database: pins of existing cells
# (spares, revision tie cells or any other) move between nets, and only the
# touched nets are routed again. No cell is added, removed, moved or
# resized, and fillers and decap stay, so base layers, placement and clock
# tree are those of the base.
set eco_name $::env(PNR_METAL_NAME)
set edits_file [file normalize $::env(PNR_METAL_EDITS)]
open_stage_corners final $cts(corners)
set block [ord::get_db_block]
set reports [stage_dir $eco_name]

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

# Spare gates and tie cells are dont_touch, which also bars their pins from
# changing nets, so an edited cell is freed for the edit and marked again
# after it.
set held {}
proc find_pin {name pin} {
  global by_name held
  if {![dict exists $by_name $name]} {
    error "metal ECO: no instance $name"
  }
  set inst [dict get $by_name $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held $name $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: $name has no pin $pin"
  }
  return $iterm
}

# EDITS
# move A P B Q: the net on A/P goes to B/Q instead.
# join A P B Q: A/P joins the net on B/Q.
# open A P: A/P leaves its net.
set log [open $reports/changes.rpt w]
set touched {}
global_route -start_incremental
set channel [open $edits_file]
set count 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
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
      if {[$pin getNet] ne "NULL"} {
        lappend touched [$pin getNet]
        $pin disconnect
      }
    }
    default {
      error "metal ECO: cannot read '$line'"
    }
  }
  puts $log "edit    $line"
  incr count
}
close $channel
dict for {name inst} $held {
  $inst setDoNotTouch 1
}
if {$count == 0} {
  error "metal ECO: $edits_file holds no edit"
}

# A net left with no pin goes; every other touched net loses its wires.
set routed 0
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts $log "$count edits, $routed nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
lassign [check_routed_layout $reports/drc_check.rpt] markers faults
puts $log "routing: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  close $log
  error "the metal ECO left $markers markers and $faults wiring faults"
}

# CELLS UNCHANGED
if {[cell_table] ne $before} {
  close $log
  error "the metal ECO changed a cell"
}
puts $log "cells: none added, removed, moved or resized"

check_macros
check_supplies
close $log

# Extraction drops the router's patches, so the stage is saved before it.
save_stage $eco_name
extract_routed
report_corner_summary $reports/timing.rpt
