# FLOORPLAN
# West region, nine 12 um channels around eight slices in one row, east region.
# The outline follows from the slice's LEF and these widths.
set floorplan(west) 40.0
set floorplan(channel) 12.0
set floorplan(east) 20.0
set floorplan(margin) 4.0                  ;# above and below the slice row
set floorplan(halo) 1.0
set floorplan(row_min_width) 5.0
set floorplan(slice_pattern) {u_slice_([0-9]+)}
set floorplan(hop_pattern) {u_hop_%d}
set floorplan(east_instances) {u_east u_output_reset_sync}
set floorplan(slices) 8
set floorplan(pin_grid) 0.048              ;# M4 and M5 pitch, so slice pins and straps meet the top's tracks

# Ports by edge: channel on the west third of the north edge, detector on the
# east third of the south edge, the rest on the west edge
set floorplan(north_ports) {ch_clk ch_rst_n ch_sample* ch_valid ch_sector*}
set floorplan(south_ports) {det_data* det_valid det_ready}
set floorplan(west_ports) {clk rst_n s_axis_* m_axis_* scan_en test_mode scan_in* scan_out*}
set floorplan(pin_layers) {M4 M7}          ;# west edge, north and south edges
set floorplan(pin_positions) flow/settings/petrel_mrc_pins.tcl   ;# the 1.x releases' pins, kept for the SoC
set floorplan(top_layer) M7

# POWER
# M1/M2 rails and M5 straps where cells stand, M6 and M7 across the die, M8
# and M9 from the bumps. M9 straps of each rail are 50 um apart.
set power(pin_layer) M9
set power(rail_width) 0.018
set power(m5_width) 0.12
set power(m5_spacing) 0.072
set power(m5_pitch) 5.4
set power(m5_offset) 0.3
set power(m6_width) 0.288
set power(m6_spacing) 0.096
set power(m6_pitch) 2.7                     ;# meets each slice M5 pin strap every 2.7 um, to spread the slices' current
set power(m6_offset) 3.0            ;# keeps the straps off the slices' top and bottom edges
set power(m7_width) 0.544
set power(m7_spacing) 0.128
set power(m7_pitch) 5.4                     ;# the IR check loads each slice along one row of its M5 straps
set power(m7_offset) 4.0
set power(m8_width) 2.0                     ;# the widest M8 the rules allow
set power(m8_spacing) 2.0
set power(m8_pitch) 8.0                     ;# spreads the bumps' current between the M9 straps
set power(m8_offset) 6.0
set power(m9_width) 1.6
set power(m9_spacing) 23.4                 ;# VSS half a pitch after VDD
set power(m9_pitch) 50.0
set power(m9_offset) 10.0
set power(m6_m7_cut_pitch) 0.078
set power(m8_m9_cut_pitch) 0.114

# SCAN
# Chains 32 to 35 are the top's own, 32 on the channel clock alone.
set scan(chains) {ch_clk 1 clk 3}
set scan(first_chain) 32
set scan(max_length) 1500
set scan(column_width) 12.0
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(non_scan_modules) {mrc_sync mrc_reset_sync}
set scan(non_scan_registers) {scan_(east|west)_stage}   ;# the slice chains' channel flops
set scan(slice_chains) build/mrc_slice/scan_stitch/chains.rpt
set constant_ports {scan_en 0 test_mode 0}   ;# held by the functional SDC, free in design repair

# PLACEMENT
set place(density) 0.60
set place(max_displacement) 20
set place(max_fanout) 24
set place(upper_layers) M6-M7
set place(upper_layer_paths) {{rst_n det_valid}}   ;# about 900 um under a 750 ps bound
set place(setup_margin) 0
set place(wns_target,clk) -62               ;# trial targets after placement, ps
set place(wns_target,ch_clk) -67

# SPARE CELLS
# Clusters on a grid over the standard-cell strips, after the first global
# placement. Every register lies within reach of a spare flop of its clock.
set spare(gates) {
  INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1
}
set spare(tie_high) TIEHIx1_ASAP7_75t_R
set spare(tie_low) TIELOx1_ASAP7_75t_R
set spare(flop) SDFHx1_ASAP7_75t_R
set spare(clock) clk
set spare(flops) 2
set spare(extra_flops) {ch_clk 2}           ;# near the capture registers, on chain 32
set spare(reach) 40.0                    ;# um, Manhattan
set spare(allowance) 4.0                 ;# um, half a cluster's width once legalized
set spare(min_strip) 8.0                 ;# um, narrower gaps between macros hold no cluster

# REVISION CELLS
set revision(pattern) {^u_revision[./]}
set revision(cells) 16
set revision(near) {^u_response_queue[./]}

# CLOCK TREE
# The trunk, its branches and the pads are placed by the script, the register
# groups' trees by the tree builder.
set cts(corners) {slow fast}
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(branch_buffer) BUFx8_ASAP7_75t_L
set cts(branch_levels) 4                     ;# the middle channel to channel 0 or 8
set cts(layers) M6-M7
set cts(pad_buffer) BUFx4_ASAP7_75t_L
set cts(max_pads) 16
set cts(slice_insertion) {slow 191 fast 95} ;# ps, slice clock pin to the mean of its registers, flat timing
set cts(max_skew) 30
set cts(max_slew) 50
set cts(cluster_diameter) 30
set cts(setup_margin) 15                     ;# ps kept for routing
set cts(hold_margin) 5                       ;# ps. Port inputs pay it three times over in setup at SS.

# HOLD IN SCAN SHIFT
set hold(stage) hold_shift
set hold(margin) 5                           ;# ps
set hold(removal_margin) 15                  ;# ps, reset synchronizers' removal checks
set hold(delay_cell) HB4xp67_ASAP7_75t_R
set hold(max_rounds) 6
set hold(scan_data_pins) 1                   ;# the scan flops' D pins are repaired here too

# DECAP
# Before detailed routing, in the bins of the highest cell power, on at most
# half of each gap's sites, so that later changes find room beside them
set decap(cells) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap(bin) 10.8                      ;# um, two M5 strap pitches
set decap(threshold) 1.0                 ;# of the mean cell power of a bin
set decap(share) 0.5                     ;# of each gap's free sites

# ROUTING
set route(from) hold_shift
set route(setup_margin) 10                   ;# ps kept for detailed routing
set route(hold_margin) 5
set route(slew_margin) 10                    ;# percent of the slew limits

# ECO
set eco(setup_margin) 10                     ;# ps over sign-off's bar, for the stream inputs that hold repair has padded
set eco(hold_margin) 0
# No power recovery at the top. Where the routed slack stood under its margin
# the recovery sized 8,522 cells over the level, and sign-off then read
# rst_n to det_valid 37.8 ps below the stage (-19.4 ps); the top's own cells
# draw 10.8 of the block's 180.8 mW.

# METAL-ONLY ECO
# Spare gates lie at most about 15 um from the logic that they join, so the
# changed nets stay below M5. The nets that they join reach M4 already, and
# their old wiring goes, so M4 changes in any case.
set metal(layers) M2-M4

# FLAT TIMING
set flat(max_skew) 100                       ;# ps, core clock over the registers and banks of both levels
set flat(spef_corners) {slow SS fast FF}
set flat(ir_limit) 2.5                       ;# percent of the supply, bumps to any cell, each rail
set flat(ir_top_limit) 1.9                   ;# percent, the top's share, at its own cells
