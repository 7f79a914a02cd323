# 900 MHZ GRADE
# FLOORPLAN
set floorplan(pin_positions) flow/settings/petrel_mrc_900_pins.tcl   ;# release 1.1's pins

# SCAN
set scan(slice_chains) build/900/mrc_slice/scan_stitch/chains.rpt   ;# the slice of this grade

# CLOCK TREE
set cts(slice_insertion) {slow 196 fast 104} ;# ps, this grade's slice as flat timing sees it

# HOLD IN SCAN SHIFT
# Its delay cells on the controller inputs' D pins took 14.7 ps of the top's
# sign-off setup slack at 900 MHz, where the functional stages repair the
# same checks.
set hold(scan_data_pins) 0
