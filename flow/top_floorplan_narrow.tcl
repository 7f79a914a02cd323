source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

read_lefs
read_libraries slow
read_verilog $netlist
link_design $design
read_constraints $sdc_file

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# SLICES
set slices {}
foreach inst [macros] {
  if {[regexp "^$floorplan(slice_pattern)\$" [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != $floorplan(slices)} {
  error "found [dict size $slices] slices, planned $floorplan(slices)"
}
set master [[dict get $slices 0] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# OUTLINE
# Slices sit on the M4/M5 track grid so that their pins and supply straps meet
# the top's tracks. A slice and a channel together are a whole number of grid
# steps, so every channel is exactly as wide as planned.
set grid $floorplan(pin_grid)
set first_x [snap [expr {$floorplan(west) + $floorplan(channel)}] $grid]
set pitch [expr {$slice_width + $floorplan(channel)}]
if {abs($pitch / $grid - round($pitch / $grid)) > 1e-6} {
  error "slice pitch $pitch um is off the $grid um grid"
}
set last_x [expr {$first_x + ($floorplan(slices) - 1) * $pitch}]
set width [snap [expr {$last_x + $slice_width + $floorplan(channel) + $floorplan(east)}] $kit(site_width)]
set height [snap [expr {$slice_height + 2 * $floorplan(margin)}] $kit(row_height)]
set slice_y [expr {floor(($height - $slice_height) / 2 / $grid) * $grid}]

# The core leaves one row free at the bottom and top edges: rails on the die
# edge get no vias to the straps.
initialize_floorplan -site $kit(site) -die_area [list 0 0 $width $height] \
  -core_area [list 0 $kit(row_height) $width [expr {$height - $kit(row_height)}]]
source $kit(tracks)
load_tech

dict for {index inst} $slices {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$first_x + $index * $pitch}] $slice_y] -orientation R0
}
check_macros

# REGIONS
# Synthesis keeps the instance path in register names only, so a region takes
# the registers of the named instances and then the logic of their fan-in
# cones. Logic that feeds two regions joins neither.
set block [ord::get_db_block]
set claimed {}

proc fan_in {registers} {
  set cone {}
  set stack $registers
  while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $cone $cell]} {
          continue
        }
        dict set cone $cell 1
        lappend stack $cell
      }
    }
  }
  dict keys $cone
}

proc hold_cells {name left right prefixes {ports {}}} {
  global block dbu height claimed
  set registers {}
  foreach pattern $ports {
    foreach port [get_ports $pattern] {
      set net [[sta::sta_to_db_port $port] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend registers [$iterm getInst]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix/ $cell] == 0 || [string first $prefix. $cell] == 0} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no cells of $prefixes"
  }
  foreach inst [concat $registers [fan_in $registers]] {
    dict lappend claimed $inst $name
  }
  dict set ::regions $name [list $left $right]
}

proc make_regions {} {
  global block dbu height claimed
  set members {}
  dict for {inst names} $claimed {
    if {[llength [lsort -unique $names]] == 1} {
      dict lappend members [lindex $names 0] $inst
    }
  }
  dict for {name box} $::regions {
    lassign $box left right
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] 0 \
      [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
      $group addInst $inst
    }
    puts [format "PNR: %s: %d cells, x %.3f to %.3f um" $name \
      [llength [dict get $members $name]] $left $right]
  }
}

# Channel 0 lies between the west region and slice 0, channel k+1 east of
# slice k, and each hop stays in its channel.
for {set channel 0} {$channel <= $floorplan(slices)} {incr channel} {
  set right [expr {$first_x + $channel * $pitch}]
  set hop [format $floorplan(hop_pattern) $channel]
  hold_cells $hop [expr {$right - $floorplan(channel)}] $right [list $hop]
}

# The output FIFO, width converter and the detector port's own reset
# synchronizer stand in the east region, with the logic that drives the
# detector ports. The region's box leaves a strip free beside channel 8 for
# the logic and repair buffers between hop 8 and the FIFO, which belong to
# neither region: with the boxes abutting they went to the rows above and
# below slice 7, up to 95 um from their loads.
hold_cells east [expr {$last_x + $slice_width + $floorplan(channel) + $floorplan(east_gap)}] $width \
  $floorplan(east_instances) [lsearch -all -inline -not $floorplan(south_ports) det_ready]
make_regions

# ROWS AND TAPS
tapcell -tapcell_master $tech::tap_cell -endcap_master $tech::tap_cell \
  -distance $tech::tap_distance \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
  -row_min_width $floorplan(row_min_width)

# PINS
# The derivative's ports follow its own plan by edge, each box reaching in
# from the die edge as the released grades' pins do.
set pin_depth {M4 0.084 M7 0.069}

proc bus_names {item} {
  if {![regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $item -> name first last]} {
    return [list $item]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Tracks of a layer across the edge, in DBU
proc layer_tracks {layer vertical} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
}

# The power stage's straps run to the die edge, so a port keeps two track
# pitches from the edge of each. The straps of a pair are centred at the
# offset and one width and spacing further on, every strap pitch.
proc clear_of_straps {layer centre pitch} {
  global power
  set name [string tolower $layer]
  if {![info exists power(${name}_offset)]} {
    return 1
  }
  set width $power(${name}_width)
  set clearance [expr {$width / 2 + 2 * $pitch}]
  foreach first [list $power(${name}_offset) [expr {$power(${name}_offset) + $width + $power(${name}_spacing)}]] {
    set phase [expr {fmod($centre - $first, $power(${name}_pitch))}]
    if {$phase < 0} {
      set phase [expr {$phase + $power(${name}_pitch)}]
    }
    if {$phase < $clearance || $power(${name}_pitch) - $phase < $clearance} {
      return 0
    }
  }
  return 1
}

# Each port takes the first free track at or after its planned centre, and the
# next port's centre is one step further on.
set pins_placed {}
proc pin_row {side layer first step items} {
  global width height dbu pin_depth pins_placed
  set vertical [expr {$side in {north south}}]
  set length [expr {$vertical ? $width : $height}]
  if {[regexp {^end-([0-9.]+)$} $first -> back]} {
    set first [expr {$length - $back}]
  }
  set layer_width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set depth [dict get $pin_depth $layer]
  set tracks [layer_tracks $layer $vertical]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set along $first
  foreach item $items {
    foreach name [bus_names $item] {
      if {$name in [dict values $pins_placed]} {
        error "port $name is planned twice"
      }
      set index [lsearch -integer -sorted -bisect $tracks [expr {round($along * $dbu)}]]
      while {true} {
        if {$index < 0 || $index >= [llength $tracks]} {
          error "port $name runs off the $side edge"
        }
        set centre [expr {double([lindex $tracks $index]) / $dbu}]
        if {$centre >= $along - $pitch / 2 && ![dict exists $pins_placed [list $side $layer $centre]] &&
            [clear_of_straps $layer $centre $pitch]} {
          break
        }
        incr index
      }
      if {$centre < 1.0 || $centre > $length - 1.0} {
        error "port $name at $centre um lies off the $side edge"
      }
      set low [expr {$centre - $layer_width / 2}]
      set high [expr {$centre + $layer_width / 2}]
      switch $side {
        north { pin_shape $name $layer $low [expr {$height - $depth}] $high $height }
        south { pin_shape $name $layer $low 0 $high $depth }
        west { pin_shape $name $layer 0 $low $depth $high }
      }
      dict set pins_placed [list $side $layer $centre] $name
      set along [expr {$centre + $step}]
    }
  }
}

# A port's box in um on a layer, as the released grades' pin files give it
proc pin_shape {name layer left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($left * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $bpin setPlacementStatus PLACED
}

source [file join $root $floorplan(pin_positions)]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports missing from $floorplan(pin_positions), such as [lindex $unplaced 0]"
}
set sides {}
foreach track [dict keys $pins_placed] {
  dict incr sides [lindex $track 0]
}
puts "PNR: ports by edge from $floorplan(pin_positions): $sides"

puts [format "PNR: outline %.3f x %.3f um (%.0f um2, %.2f to 1), slices at x %.3f + k %.3f, y %.3f" \
  $width $height [expr {$width * $height}] [expr {$width / $height}] $first_x $pitch $slice_y]
report_design_area
save_stage floorplan
