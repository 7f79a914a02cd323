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
# Each half is two facing pairs around a pin channel: columns 0 and 2 are
# mirrored so that their pins face east, columns 1 and 3 keep them west.
set column_x [list 0.0 \
  [expr {$kit(sram_width) + $floorplan(pin_channel)}] \
  [expr {$width - 2 * $kit(sram_width) - $floorplan(pin_channel)}] \
  [expr {$width - $kit(sram_width)}]]
set half_y [dict create south 0.0 north [expr {$height - $kit(sram_height)}]]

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
  lassign $slot half column
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [[dict get $banks $index] getName] \
    -location [list [lindex $column_x $column] [dict get $half_y $half]] \
    -orientation $orientation
}
check_macros

# CHANNEL BLOCKAGES
# Each bank pair's pin channel carries some 270 bank nets to the band between
# the halves. A partial blockage over it keeps the placer's density there low
# enough to leave tracks for them.
if {[info exists floorplan(channel_density)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach column {0 2} {
    set x0 [expr {[lindex $column_x $column] + $kit(sram_width)}]
    set x1 [lindex $column_x [expr {$column + 1}]]
    foreach {y0 y1} [list 0.0 [expr {$kit(sram_height) + $floorplan(channel_reach)}] \
                         [expr {$height - $kit(sram_height) - $floorplan(channel_reach)}] $height] {
      set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      $blockage setMaxDensity $floorplan(channel_density)
    }
  }
}

# ROWS AND TAPS
# Rows keep the halo clear of every macro, and slivers narrower than a pin
# channel's rows are dropped rather than left without a tap.
tapcell -tapcell_master $tech::tap_cell -endcap_master $tech::tap_cell \
  -distance $tech::tap_distance \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
  -row_min_width $floorplan(row_min_width)

# PINS
# Inputs west and outputs east, within the band between the macro halves.
set band_low [expr {$kit(sram_height) + $floorplan(halo)}]
set band_high [expr {$height - $kit(sram_height) - $floorplan(halo)}]
set_io_pin_constraint -direction input -region $floorplan(input_edge):$band_low-$band_high
set_io_pin_constraint -direction output -region $floorplan(output_edge):$band_low-$band_high
place_pins -hor_layers [lindex $floorplan(pin_layers) 0] -ver_layers [lindex $floorplan(pin_layers) 1] \
  -exclude top:* -exclude bottom:* \
  -exclude left:0-$band_low -exclude left:$band_high-$height \
  -exclude right:0-$band_low -exclude right:$band_high-$height

report_design_area
save_stage floorplan
