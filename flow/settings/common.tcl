# KIT
set kit(platform) [file join $::env(FLOW_HOME) platforms asap7]
set kit(tracks) $kit(platform)/openRoad/make_tracks.tcl
set kit(site) asap7sc7p5t
set kit(site_width) 0.054
set kit(row_height) 0.27
set kit(manufacturing_grid) 0.001

# SRAM
set kit(sram) fakeram_256x64
set kit(sram_lef) $kit(platform)/lef/fakeram_256x64.lef
set kit(sram_lib) $kit(platform)/lib/NLDM/fakeram_256x64.lib
set kit(sram_width) 16.72
set kit(sram_height) 42.0

# THREADS
set threads(long) 8
set threads(short) 4
