# Port plan of the narrow derivative, by edge. Each row gives a layer, the
# first port's centre along its edge (from the south or west corner, or from
# the far corner as end-N) and the step to the next. The floorplan moves a
# port to the first free track of its layer at or after its centre, clear of
# the supply straps.

# NORTH EDGE
# Channel samples over the capture logic of the west region
pin_row north M7 14.0 0.256 {ch_clk ch_rst_n ch_valid ch_sector[0:3] ch_sample[0:23]}

# SOUTH EDGE
# Detector stream over the east region
pin_row south M7 end-16.0 0.256 {det_data[0:31] det_valid det_ready}

# WEST EDGE
# Release 1.0.1's order from south to north: slice chain inputs low, then the
# test controls, the response stream, the clock, the command stream, and the
# slice chain outputs high.
pin_row west M4 1.2 0.192 {scan_in[0:35]}
pin_row west M4 9.0 0.192 {rst_n}
pin_row west M4 66.0 0.192 {test_mode scan_out[32:35]}
pin_row west M4 75.0 0.384 {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[0:63]}
pin_row west M4 102.0 0.192 {clk}
pin_row west M4 106.0 0.192 {scan_en}
pin_row west M4 117.0 0.288 {s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tdata[0:63]}
pin_row west M4 end-8.0 0.192 {scan_out[0:31]}
