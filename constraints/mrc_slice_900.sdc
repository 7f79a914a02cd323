# CLOCK
create_clock -name clk -period 1111.1 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The sample and decision banks have a typical view alone, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
# The slice's abstract views are written without drivers (writing_views set), because the top
# drives every slice pin itself.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# HOP BUSES
# Inputs come from the hop registers in the channel west of the slice, and outputs go to the hop
# registers in the channel east of it, so both budgets are a hop register's own timing.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set hop_inputs [get_ports {bc_* rt_* rst_n slice_id*}]
set_input_delay {*}$core -max 140 $hop_inputs
set_input_delay {*}$core -min 0 $hop_inputs
set hop_outputs [get_ports {res_* tap_*}]
set_output_delay {*}$core -max 90 $hop_outputs
set_output_delay {*}$core -min -25 $hop_outputs

# SCAN
set_input_delay {*}$core -max 444.4 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 444.4 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
