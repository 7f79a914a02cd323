source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails under every row, M3 straps in the cell area, M5 straps over the
# whole slice. The M5 straps are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M3 -width $power(m3_width) \
  -pitch $power(m3_pitch) -offset $power(m3_offset)
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
  -pitch $power(m5_pitch) -offset $power(m5_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# Gap straps. Where no row crosses between the banks, M4 straps in the gaps
# join the straps over the banks to the rest of the grid.
if {[info exists power(m4_pitch)]} {
  add_pdn_stripe -grid core -layer M4 -width $power(m4_width) -spacing $power(m4_spacing) \
    -pitch $power(m4_pitch) -offset $power(m4_offset)
  add_pdn_connect -grid core -layers {M4 M5}
}

# BANKS
# The banks' supply pins are M4 bars across the macro; the M5 straps land on
# them.
define_pdn_grid -name banks -macro -cells $kit(sram) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# The gap straps end at the die edges, where the grid makes pins of them too.
# Only the shapes on the pin layer are kept as supply pins.
if {[info exists power(m4_pitch)]} {
  foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
      set kept {}
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $power(pin_layer)} {
          lappend kept [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set bterm [$bpin getBTerm]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach item $kept {
        odb::dbBox_create $pin {*}$item
      }
      $pin setPlacementStatus $status
    }
  }
}

check_supplies
save_stage power
