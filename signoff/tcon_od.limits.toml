# Specification limits of the overdrive reference path
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 instances; this ceiling is twice that
cells = 64000

[limits]
# 2% of the supply at 1.25 times full-load power. Static drop scales with
# the load current, so the bar at full-load power is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Power and the bench figures come from the full-load workload
[power]
workload = "test=full_load"

[timing]
# Gray pointers and synchronized signals settle within one mem period
max_delay_ns = 6.0

# Functional clocks
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 6.024
uncertainty_ns = [0.05, 0.18]

# Scan shift, both clock ports driven by the tester
[[timing.clock]]
name = ["pix_clk", "mem_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Video in, from the adjacent receiver
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"

# Video out, to the adjacent panel formatter
[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 2.7]
load_ff = 10

# AXI, to the memory controller across the die
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained rate and six-cycle latency of the full-load workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 6

# Outline fixed at RTL freeze: 3:2, 52% utilization at the start of
# global placement, 2,544 x 1,696 um
[[goal]]
figure = "die_area_um2"
max = 4314624
