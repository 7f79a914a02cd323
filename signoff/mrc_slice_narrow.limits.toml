# Petrel-MRC narrow derivative, slice, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the slice estimate of 26,000 cells

[limits]
ir_drop_pct = 0.6              # the slice's share of 2.5% per rail; the top keeps 1.9%

[power]
macro_mw.fakeram_256x64 = 2.0  # estimated power of each SRAM macro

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
figure = "die_area_um2"        # at 52% utilization; at most about 5% above release 2.0's 13,843 um2
max = 14500
