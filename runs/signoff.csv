name,figure,value
mrc_slice,bench_output_cycles,8960
mrc_slice,bench_pass_cycles,1159
mrc_slice,bench_positions,4
mrc_slice,cell_area_um2,4284.74
mrc_slice,core_area_um2,13842.8
mrc_slice,die_area_um2,13842.8
mrc_slice,excepted_endpoints,0
mrc_slice,exceptions,2
mrc_slice,hold_slack_ns,0.008612
mrc_slice,period_ns,1.25
mrc_slice,power_mw,38.2056
mrc_slice,setup_slack_ns,0.048582
mrc_slice,synth_cells,26654
mrc_slice,timed_endpoints,14456
mrc_slice,wire_length_um,224788
petrel_mrc,bench_output_cycles,8960
petrel_mrc,bench_pass_cycles,1159
petrel_mrc,bench_positions,4
petrel_mrc,cell_area_um2,4174.15
petrel_mrc,core_area_um2,142676
petrel_mrc,die_area_um2,143168
petrel_mrc,excepted_endpoints,480
petrel_mrc,exceptions,13
petrel_mrc,hold_slack_ns,0.00565
petrel_mrc,max_delays_ns,1.25
petrel_mrc,pass_time_ratio,1.03482
petrel_mrc,period_ns,1.25
petrel_mrc,power_mw,316.534
petrel_mrc,setup_slack_ns,0.059449
petrel_mrc,synth_cells,15899
petrel_mrc,timed_endpoints,21519
petrel_mrc,wire_length_um,418696
