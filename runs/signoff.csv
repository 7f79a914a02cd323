name,figure,value
mrc_slice,bench_output_cycles,8960
mrc_slice,bench_pass_cycles,1159
mrc_slice,bench_positions,4
mrc_slice,cell_area_um2,4306.73
mrc_slice,core_area_um2,13842.8
mrc_slice,die_area_um2,13842.8
mrc_slice,excepted_endpoints,0
mrc_slice,exceptions,2
mrc_slice,hold_slack_ns,0.009653
mrc_slice,period_ns,1.25
mrc_slice,power_mw,38.1785
mrc_slice,setup_slack_ns,0.036983
mrc_slice,synth_cells,26654
mrc_slice,timed_endpoints,14456
mrc_slice,wire_length_um,228895
