# FLOORPLAN
# Four banks, two 12 um pin channels and the keep-outs of the two backs that
# meet in the middle give the width (92.88 um). The height is set by the
# utilization target from the placed cell area.
set floorplan(sites) 1720
set floorplan(rows) 552                   ;# 149.04 um, a multiple of 2.16 um so that the north banks' pins sit on M4 tracks
set floorplan(pin_channel) 12.0
set floorplan(halo) 1.0
set floorplan(row_min_width) 5.0
set floorplan(utilization) 52.0
set floorplan(utilization_band) 3.0
set floorplan(channel_density) 35.0        ;# percent, the placer's ceiling in the bank pin channels
set floorplan(channel_reach) 4.0           ;# um, how far that ceiling reaches into the band

# Bank to slot: half, then column from the west. Even columns are mirrored
# (pins east), odd ones are not (pins west), so each pair faces its channel.
set floorplan(bank_slots) {
  0 {north 0}  1 {north 1}  2 {north 2}  3 {north 3}
  4 {south 0}  5 {south 1}  6 {south 2}  7 {south 3}
}
set floorplan(bank_pattern) {u_bank_([0-9]+)}

# Ports on M4 along the band between the macro halves
set floorplan(pin_layers) {M4 M5}          ;# across the west and east edges, and along the others
set floorplan(input_edge) left
set floorplan(output_edge) right
set floorplan(top_layer) M5

# POWER
set power(pin_layer) M5
set power(rail_width) 0.018
set power(m3_width) 0.09
set power(m3_pitch) 10.8
set power(m3_offset) 2.7
set power(m5_width) 0.12
set power(m5_spacing) 0.072
set power(m5_pitch) 5.4
set power(m5_offset) 3.08           ;# keeps every strap 0.8 um clear of the bank edges

# SCAN
set scan(chains) {clk 4}
set scan(first_chain) 0
set scan(max_length) 1500
set scan(column_width) 8.0
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(non_scan_modules) {mrc_sync mrc_reset_sync}
set constant_ports {scan_en 0}   ;# held by the functional SDC, free in design repair

# PLACEMENT
set place(density) 0.65
set place(max_displacement) 20
set place(max_fanout) 24
set place(setup_margin) 0
set place(wns_target,clk) -62               ;# trial targets after placement, ps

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
set spare(reach) 40.0                    ;# um, Manhattan
set spare(allowance) 4.0                 ;# um, half a cluster's width once legalized
set spare(min_strip) 8.0                 ;# um, narrower gaps between macros hold no cluster

# CLOCK TREE
set cts(corners) {slow fast}
set cts(sram_clock_pin) clk
set cts(gate_clock_pin) CLK
set cts(gate_output_pin) GCLK
set cts(bank_gate_pattern) {^ICGx}          ;# any clock gate of the kit, after repairs may have sized it
# The gates of the DC kind are the fast ones: only ICGx8DC comes near a leaf
# buffer's 46 ps into a bank pin at SS, where ICGx5 takes 72 to 83 ps.
set cts(bank_gate_cells) {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx2p67DC_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
}
set cts(bank_wire_weight) 0.5                ;# ps per um to a bank clock pin, against a leaf's arrival
set cts(max_skew) 40
set cts(max_slew) 50
set cts(cluster_diameter) 30
set cts(setup_margin) 15                     ;# ps kept for routing
set cts(hold_margin) 10                      ;# ps, covers the top's flat timing

# DECAP
# Before detailed routing, in the bins of the highest cell power, on at most
# half of each gap's sites, so that later changes find room beside them
set decap(cells) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap(bin) 10.8                      ;# um, two M5 strap pitches
set decap(threshold) 1.0                 ;# of the mean cell power of a bin
set decap(share) 0.5                     ;# of each gap's free sites

# ROUTING
set route(setup_margin) 10                   ;# ps kept for detailed routing
set route(hold_margin) 10

# ECO
set eco(setup_margin) 0                      ;# ps, sign-off's own bar
set eco(hold_margin) 5                       ;# ps, hold inside a slice reads up to 5 ps worse in flat timing
# The recovery gives back all setup slack above this margin: the largest
# difference measured between the routed stage and sign-off (10.2 ps, top)
# and between a level alone and flat timing (6 ps), rounded up.
set eco(recovery_margin) 17
