# sgdma_slice: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells, ceiling at twice that
cells = 34000

[limits]
# 2% per rail at 1.25 times peak power, shared equally with the top:
# 1.0% each at 1.25 times, so 0.8% at the workload's own power
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz from the test pin through the top's clock multiplexer
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# outline at 50% utilization, fixed at RTL freeze: 1,013.28 x 2,022.30 um
[[goal]]
figure = "die_area_um2"
min = 2039000
max = 2049200
