source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

read_lefs
read_libraries slow
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# OUTLINE
set width [expr {$floorplan(sites) * $kit(site_width)}]
set height [expr {$floorplan(rows) * $kit(row_height)}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $kit(tracks)
load_tech

# BANKS
# Two columns of four with a gap below, between and above the banks. The west
# column is mirrored so that its pins face east; the east one keeps them west.
set column_x [dict create west 0.0 east [expr {$width - $kit(sram_width)}]]
set row_y $floorplan(bank_y)
set gaps {}
set edge 0.0
foreach y [concat $row_y $height] {
  if {$y - $edge < 0} {
    error "bank rows $row_y overlap or leave the outline"
  }
  lappend gaps [list $edge $y]
  set edge [expr {$y + $kit(sram_height)}]
}

set banks {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ne $kit(sram)} {
    continue
  }
  if {![regexp $floorplan(bank_pattern) [$inst getName] -> index]} {
    error "macro [$inst getName] is not a bank"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != [dict size $floorplan(bank_slots)]} {
  error "found [dict size $banks] banks, planned [dict size $floorplan(bank_slots)]"
}

dict for {index slot} $floorplan(bank_slots) {
  lassign $slot column row
  set orientation [expr {$column eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [[dict get $banks $index] getName] \
    -location [list [dict get $column_x $column] [lindex $row_y $row]] \
    -orientation $orientation
}
check_macros

# PIN CHANNELS
# The bank pins enter the band all along each column. A partial blockage over
# a strip of band beside each column keeps the placer's density there low
# enough to leave tracks for the bank nets.
set channel_west [expr {$kit(sram_width) + $floorplan(pin_channel) + $floorplan(channel_reach)}]
set channel_east [expr {$width - $channel_west}]
create_blockage -region [list $kit(sram_width) 0 $channel_west $height] \
  -max_density $floorplan(channel_density)
create_blockage -region [list $channel_east 0 [expr {$width - $kit(sram_width)}] $height] \
  -max_density $floorplan(channel_density)

# ROWS AND TAPS
# Rows keep the halo clear of every bank on the band side. Above and below a
# bank they are cut by the widest gap, so the gaps over the columns hold no
# row and stay free for the wires to the ports.
set widest_gap [tcl::mathfunc::max {*}[lmap span $gaps {expr {[lindex $span 1] - [lindex $span 0]}}]]
tapcell -tapcell_master $tech::tap_cell -endcap_master $tech::tap_cell \
  -distance $tech::tap_distance \
  -halo_width_x $floorplan(halo) -halo_width_y $widest_gap \
  -row_min_width $floorplan(row_min_width)

# PINS
# Ports take every second M4 track in the gaps, clear of the bank and die
# edges and of the gap straps, inputs on the west edge and outputs on the east
# one. Each gap gets a share in name order by its room, and the clock goes to
# the middle gap, nearest the centre of the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [lindex $floorplan(pin_layers) 0]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set pitch [expr {double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu}]
set pin_length 0.084

set straps {}
if {[info exists power(m4_pitch)]} {
  for {set y $power(m4_offset)} {$y < $height} {set y [expr {$y + $power(m4_pitch)}]} {
    lappend straps $y [expr {$y + $power(m4_width) + $power(m4_spacing)}]
  }
}

set slots {}
foreach span $gaps {
  lassign $span bottom top
  set tracks {}
  foreach y [$grid getGridY] {
    if {$y > round($bottom * $dbu) && $y < round($top * $dbu)} {
      lappend tracks [expr {double($y) / $dbu}]
    }
  }
  set free {}
  for {set i $floorplan(pin_clearance)} {$i < [llength $tracks] - $floorplan(pin_clearance)} {incr i $floorplan(pin_pitch)} {
    set y [lindex $tracks $i]
    set clear 1
    foreach strap $straps {
      if {abs($strap - $y) < 1.5 * $pitch} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $y
    }
  }
  lappend slots $free
}
set middle [expr {[llength $gaps] / 2}]

set sides [dict create input [list $floorplan(input_edge) [expr {$pin_length / 2}]] \
  output [list $floorplan(output_edge) [expr {$width - $pin_length / 2}]]]
dict for {direction side} $sides {
  lassign $side edge x
  set ports {}
  foreach port [all_${direction}s] {
    if {[get_name $port] ne "clk"} {
      lappend ports [get_name $port]
    }
  }
  set ports [lsort -dictionary $ports]
  set room [tcl::mathop::+ {*}[lmap free $slots {llength $free}]]
  set taken 0
  set first 0
  for {set k 0} {$k < [llength $gaps]} {incr k} {
    incr taken [llength [lindex $slots $k]]
    set last [expr {[llength $ports] * $taken / $room}]
    set share [lrange $ports $first [expr {$last - 1}]]
    set first $last
    if {$direction eq "input" && $k == $middle} {
      set share [linsert $share [expr {[llength $share] / 2}] clk]
    }
    set free [lindex $slots $k]
    if {[llength $share] > [llength $free]} {
      error "gap $k holds [llength $free] ports on the $edge edge, [llength $share] planned"
    }
    set index [expr {([llength $free] - [llength $share]) / 2}]
    foreach port $share {
      place_pin -pin_name $port -layer $layer -location [list $x [lindex $free $index]] \
        -pin_size [list $pin_length [expr {$pitch / 2}]] -force_to_die_boundary
      incr index
    }
    lassign [lindex $gaps $k] bottom top
    puts [format "PNR: pins: %d %ss in gap %d on the %s edge, room for %d, y %.3f to %.3f um" \
      [llength $share] $direction $k $edge [llength $free] $bottom $top]
  }
}

report_design_area
save_stage floorplan
