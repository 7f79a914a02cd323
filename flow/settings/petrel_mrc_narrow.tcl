# NARROW DERIVATIVE
# FLOORPLAN
# The slot is about four times as wide as it is tall. The regions keep their
# cells in a taller outline, so they narrow; the nine channels stay 12 um.
set floorplan(west) 35.0
set floorplan(east) 17.0
set floorplan(east_gap) 2.0                ;# um of the east region left out of its placement region, beside channel 8
set floorplan(aspect) 4.0                  ;# width over height, checked after placement
set floorplan(aspect_band) 0.3
set floorplan(pin_positions) flow/settings/petrel_mrc_narrow_pins.tcl

# SCAN
set scan(slice_chains) build/narrow/mrc_slice/scan_stitch/chains.rpt   ;# the derivative's slice

# PLACEMENT
# The channels are about 190 um tall, and the slice pins run their height. A
# repair buffer kept out of its channel's region stood up to 95 um away above
# or below a slice, and the broadcast paths missed by 377 ps at placement, so
# the regions are lifted for the repairs.
set place(electrical_repair) 1
set place(lift_regions) 1

# CLOCK TREE
# The slice's own registers sit 178.8 ps (SS) and 103.6 ps (FF) behind its
# clock pin when the slice is timed alone. Flat timing of release 2.0 read
# the fast figure 9 ps lower than the slice alone, so the fast aim takes
# that off.
set cts(slice_insertion) {slow 179 fast 95}   ;# ps
set cts(electrical_repair) 1
