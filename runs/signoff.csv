name,figure,value
mrc_slice,bench_output_cycles,8960
mrc_slice,bench_pass_cycles,1159
mrc_slice,bench_positions,4
mrc_slice,cell_area_um2,4324.17
mrc_slice,core_area_um2,13842.8
mrc_slice,die_area_um2,13842.8
mrc_slice,excepted_endpoints,0
mrc_slice,exceptions,2
mrc_slice,hold_slack_ns,0.00974
mrc_slice,period_ns,1.25
mrc_slice,power_mw,19.3303
mrc_slice,setup_slack_ns,0.052768
mrc_slice,synth_cells,27078
mrc_slice,timed_endpoints,14550
mrc_slice,wire_length_um,231904
mrc_slice_900,bench_output_cycles,8960
mrc_slice_900,bench_pass_cycles,1159
mrc_slice_900,bench_positions,4
mrc_slice_900,cell_area_um2,4462.87
mrc_slice_900,core_area_um2,13842.8
mrc_slice_900,die_area_um2,13842.8
mrc_slice_900,excepted_endpoints,0
mrc_slice_900,exceptions,2
mrc_slice_900,hold_slack_ns,0.009146
mrc_slice_900,period_ns,1.1111
mrc_slice_900,power_mw,42.8573
mrc_slice_900,setup_slack_ns,0.028961
mrc_slice_900,synth_cells,28173
mrc_slice_900,timed_endpoints,14496
mrc_slice_900,wire_length_um,227010
mrc_slice_narrow,bench_output_cycles,8960
mrc_slice_narrow,bench_pass_cycles,1159
mrc_slice_narrow,bench_positions,4
mrc_slice_narrow,cell_area_um2,4324.98
mrc_slice_narrow,core_area_um2,7356.48
mrc_slice_narrow,die_area_um2,13880.2
mrc_slice_narrow,excepted_endpoints,0
mrc_slice_narrow,exceptions,2
mrc_slice_narrow,hold_slack_ns,0.009401
mrc_slice_narrow,period_ns,1.25
mrc_slice_narrow,power_mw,38.2105
mrc_slice_narrow,setup_slack_ns,0.05821
mrc_slice_narrow,synth_cells,26654
mrc_slice_narrow,timed_endpoints,14480
mrc_slice_narrow,wire_length_um,228984
petrel_mrc,bench_output_cycles,8960
petrel_mrc,bench_pass_cycles,1159
petrel_mrc,bench_positions,4
petrel_mrc,cell_area_um2,4506.87
petrel_mrc,core_area_um2,142676
petrel_mrc,die_area_um2,143168
petrel_mrc,excepted_endpoints,486
petrel_mrc,exceptions,13
petrel_mrc,hold_slack_ns,0.008398
petrel_mrc,max_delays_ns,1.25
petrel_mrc,pass_time_ratio,1.03482
petrel_mrc,period_ns,1.25
petrel_mrc,power_mw,165.816
petrel_mrc,setup_slack_ns,0.038847
petrel_mrc,synth_cells,16315
petrel_mrc,timed_endpoints,21688
petrel_mrc,wire_length_um,526539
petrel_mrc_900,bench_output_cycles,8960
petrel_mrc_900,bench_pass_cycles,1159
petrel_mrc_900,bench_positions,4
petrel_mrc_900,cell_area_um2,4323.77
petrel_mrc_900,core_area_um2,142676
petrel_mrc_900,die_area_um2,143168
petrel_mrc_900,excepted_endpoints,481
petrel_mrc_900,exceptions,13
petrel_mrc_900,hold_slack_ns,0.0081
petrel_mrc_900,max_delays_ns,1.1111
petrel_mrc_900,pass_time_ratio,1.03482
petrel_mrc_900,period_ns,1.1111
petrel_mrc_900,power_mw,354.57
petrel_mrc_900,setup_slack_ns,0.01282
petrel_mrc_900,synth_cells,16268
petrel_mrc_900,timed_endpoints,21668
petrel_mrc_900,wire_length_um,431210
petrel_mrc_900_eco,bench_output_cycles,8960
petrel_mrc_900_eco,bench_pass_cycles,1159
petrel_mrc_900_eco,bench_positions,4
petrel_mrc_900_eco,cell_area_um2,4178.07
petrel_mrc_900_eco,core_area_um2,142676
petrel_mrc_900_eco,die_area_um2,143168
petrel_mrc_900_eco,excepted_endpoints,481
petrel_mrc_900_eco,exceptions,13
petrel_mrc_900_eco,hold_slack_ns,0.0077
petrel_mrc_900_eco,max_delays_ns,1.1111
petrel_mrc_900_eco,pass_time_ratio,1.03482
petrel_mrc_900_eco,period_ns,1.1111
petrel_mrc_900_eco,power_mw,353.373
petrel_mrc_900_eco,setup_slack_ns,0.0205
petrel_mrc_900_eco,synth_cells,16238
petrel_mrc_900_eco,timed_endpoints,21520
petrel_mrc_900_eco,wire_length_um,430677
petrel_mrc_900_metal,bench_output_cycles,8960
petrel_mrc_900_metal,bench_pass_cycles,1159
petrel_mrc_900_metal,bench_positions,4
petrel_mrc_900_metal,cell_area_um2,4323.77
petrel_mrc_900_metal,core_area_um2,142676
petrel_mrc_900_metal,die_area_um2,143168
petrel_mrc_900_metal,excepted_endpoints,481
petrel_mrc_900_metal,exceptions,13
petrel_mrc_900_metal,hold_slack_ns,0.0081
petrel_mrc_900_metal,max_delays_ns,1.1111
petrel_mrc_900_metal,pass_time_ratio,1.03482
petrel_mrc_900_metal,period_ns,1.1111
petrel_mrc_900_metal,power_mw,354.567
petrel_mrc_900_metal,setup_slack_ns,0.012263
petrel_mrc_900_metal,synth_cells,16007
petrel_mrc_900_metal,timed_endpoints,21668
petrel_mrc_900_metal,wire_length_um,431272
petrel_mrc_eco,bench_output_cycles,8960
petrel_mrc_eco,bench_pass_cycles,1159
petrel_mrc_eco,bench_positions,4
petrel_mrc_eco,cell_area_um2,4176.76
petrel_mrc_eco,core_area_um2,142676
petrel_mrc_eco,die_area_um2,143168
petrel_mrc_eco,excepted_endpoints,480
petrel_mrc_eco,exceptions,13
petrel_mrc_eco,hold_slack_ns,0.00565
petrel_mrc_eco,max_delays_ns,1.25
petrel_mrc_eco,pass_time_ratio,1.03482
petrel_mrc_eco,period_ns,1.25
petrel_mrc_eco,power_mw,316.535
petrel_mrc_eco,setup_slack_ns,0.059925
petrel_mrc_eco,synth_cells,16268
petrel_mrc_eco,timed_endpoints,21519
petrel_mrc_eco,wire_length_um,419292
petrel_mrc_metal,bench_output_cycles,8960
petrel_mrc_metal,bench_pass_cycles,1159
petrel_mrc_metal,bench_positions,4
petrel_mrc_metal,cell_area_um2,4338.22
petrel_mrc_metal,core_area_um2,142676
petrel_mrc_metal,die_area_um2,143168
petrel_mrc_metal,excepted_endpoints,480
petrel_mrc_metal,exceptions,13
petrel_mrc_metal,hold_slack_ns,0.007314
petrel_mrc_metal,max_delays_ns,1.25
petrel_mrc_metal,pass_time_ratio,1.03482
petrel_mrc_metal,period_ns,1.25
petrel_mrc_metal,power_mw,316.686
petrel_mrc_metal,setup_slack_ns,0.09392
petrel_mrc_metal,synth_cells,16034
petrel_mrc_metal,timed_endpoints,21671
petrel_mrc_metal,wire_length_um,427504
petrel_mrc_narrow,bench_output_cycles,8960
petrel_mrc_narrow,bench_pass_cycles,1159
petrel_mrc_narrow,bench_positions,4
petrel_mrc_narrow,cell_area_um2,4403.93
petrel_mrc_narrow,core_area_um2,146210
petrel_mrc_narrow,die_area_um2,146623
petrel_mrc_narrow,excepted_endpoints,481
petrel_mrc_narrow,exceptions,13
petrel_mrc_narrow,hold_slack_ns,0.008887
petrel_mrc_narrow,max_delays_ns,1.25
petrel_mrc_narrow,pass_time_ratio,1.03482
petrel_mrc_narrow,period_ns,1.25
petrel_mrc_narrow,power_mw,316.445
petrel_mrc_narrow,setup_slack_ns,0.125954
petrel_mrc_narrow,synth_cells,16329
petrel_mrc_narrow,timed_endpoints,21700
petrel_mrc_narrow,wire_length_um,415362
