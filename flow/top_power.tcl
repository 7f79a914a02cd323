source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads(short)

open_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps take the bumps. M8 and M7 spread the supply along and across the
# die, M6 crosses the slices' M5 supply pins, and M5 straps bring it down to
# the rails of the regions and channels.
define_pdn_grid -name core -voltage_domains CORE -pins $power(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set name [string tolower $layer]
  add_pdn_stripe -grid core -layer $layer -width $power(${name}_width) \
    -spacing $power(${name}_spacing) -pitch $power(${name}_pitch) \
    -offset $power(${name}_offset) -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $power(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $power(m8_m9_cut_pitch)

# SLICES
# Each slice's supply pins are its M5 straps; the top's M6 straps land on them.
set slice_master [[lindex [macros] 0] getMaster]
define_pdn_grid -name slices -macro -cells [$slice_master getName] -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
check_supplies
save_stage power
