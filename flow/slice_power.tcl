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

# BANKS
# The banks' supply pins are M4 bars across the macro; the M5 straps land on
# them.
define_pdn_grid -name banks -macro -cells $kit(sram) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies
save_stage power
