# sgdma_top: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned 14,000 cells of the top's own, ceiling at twice that
cells = 28000

[limits]
# 2% per rail at 1.25 times peak power, shared equally with the slice:
# 1.0% each at 1.25 times, so 0.8% at the workload's own power
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# register port, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# test pin: TAP in every mode, scan shift clock in shift
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# AXI4 manager, memory fabric adjacent
[[timing.port]]
name = "m_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# drive-port streams, link layers across a channel
[[timing.port]]
name = "dp*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# register port, 11 ns of its 20 ns period
[[timing.port]]
name = "rp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# one slice alone, 1 KB frames, a new tag on every frame
[[goal]]
figure = "bench_inbound_rate_pct"
min = 91.0

[[goal]]
figure = "bench_outbound_rate_pct"
min = 91.0

[[goal]]
figure = "bench_header_latency_cycles"
max = 12

# column of four slices beside the spine, fixed at RTL freeze: 1,893.12 x 8,161.02 um
[[goal]]
figure = "die_area_um2"
max = 15450000
