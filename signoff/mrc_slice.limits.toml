# Petrel-MRC slice, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the slice estimate of 26,000 cells

[limits]
ir_drop_pct = 0.6              # the slice's share of 2.5% per rail; the top keeps 1.9%

[power]
macro_mw.fakeram_256x64 = 2.0  # estimated power of each SRAM macro
workload = "test=workload"     # the whole workload run, as in release 2.1

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
[[goal]]
figure = "die_area_um2"        # fixed at RTL freeze with the block outline
max = 13843

# POWER
[[goal]]
figure = "power_mw"            # TT on the workload, from release 3.0: 38.2 mW in release 2.1
max = 23.0
