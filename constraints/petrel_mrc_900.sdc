# CLOCKS
create_clock -name clk -period 1111.1 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ch_clk -period 1333.3 [get_ports ch_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set channel [at_mean_arrival ch_clk]

# CHANNEL SAMPLES
set samples [get_ports {ch_sample* ch_valid ch_sector*}]
set_input_delay {*}$channel -max 600 $samples
set_input_delay {*}$channel -min 0 $samples

# CONTROLLER STREAMS
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core -max 680 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 680 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# DETECTOR
set_input_delay {*}$core -max 500 [get_ports det_ready]
set_input_delay {*}$core -min 0 [get_ports det_ready]
set_output_delay {*}$core -max 500 [get_ports {det_data* det_valid}]
set_output_delay {*}$core -min 0 [get_ports {det_data* det_valid}]

# SCAN
# Chain 32 runs on ch_clk, every other chain on clk.
set channel_scan_input [get_ports {scan_in[32]}]
set channel_scan_output [get_ports {scan_out[32]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_in[*]}] $channel_scan_input]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $channel_scan_output]
set_input_delay {*}$core -max 444.4 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 444.4 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$channel -max 533.3 $channel_scan_input
set_input_delay {*}$channel -min 0 $channel_scan_input
set_output_delay {*}$channel -max 533.3 $channel_scan_output
set_output_delay {*}$channel -min 0 $channel_scan_output

# RESETS
# rst_n and ch_rst_n are asserted asynchronously and released through their reset synchronizers,
# so they are bounded to one core period with no hold check.
set_max_delay 1111.1 -ignore_clock_latency -from [get_ports {rst_n ch_rst_n}]

# CROSSINGS
# clk and ch_clk are asynchronous and meet only at synchronizers (FIFO pointers, their reset
# handshake and the capture controls). Each crossing is bounded to one core period, which keeps
# the Gray pointer bits within a period of each other, and has no hold check.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ch_clk]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks clk]
