# Petrel-MRC top level, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 1.9              # the top's share of 2.5% per rail; each slice keeps 0.6%
                               # the SRAM power (2 mW a macro) is counted in each slice's own run

[power]
workload = "test=workload"     # the whole workload run, as in release 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs within one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["clk", "ch_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["ch_sample*", "ch_valid", "ch_sector*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]            # test access from the SoC's scan controller
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "pass_time_ratio"     # adaptation pass against 4,480 cycles over POSITIONS
value = "bench_pass_cycles * bench_positions / 4480"
max = 1.05

[[goal]]
figure = "bench_output_cycles" # final pass of one sector at four samples a cycle
max = 9050

# OUTLINE
[[goal]]
figure = "die_area_um2"        # fixed at RTL freeze: 911.088 x 157.140 um
max = 143169

# POWER
[[goal]]
figure = "power_mw"            # TT on the workload, from release 3.0: 316.7 mW in release 2.1
max = 195
