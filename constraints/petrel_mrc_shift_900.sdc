# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ch_clk -period 10000 [get_ports ch_clk]
set_clock_uncertainty -setup 300 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

# MODE
# Scan shift holds the scan enable and the test mode high. Test mode bypasses the reset
# synchronizers, so both resets are plain inputs here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# The tester's scan controller gets 40% of the shift period on each side of every port. Channel
# samples, ch_rst_n and chain 32 belong to ch_clk, the rest to clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set channel [at_mean_arrival ch_clk]
set channel_inputs [get_ports {ch_sample* ch_valid ch_sector* ch_rst_n scan_in[32]}]
set channel_outputs [get_ports {scan_out[32]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $channel_inputs]
set core_outputs [delete_from_list [all_outputs] $channel_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$channel -max 4000 $channel_inputs
set_input_delay {*}$channel -min 0 $channel_inputs
set_output_delay {*}$channel -max 4000 $channel_outputs
set_output_delay {*}$channel -min 0 $channel_outputs

# CROSSINGS
# clk and ch_clk stay asynchronous in shift and still meet only at synchronizers, so each crossing
# keeps its one-core-period bound and has no hold check.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ch_clk]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks clk]
