# Kinglet-CAL top level (kinglet_cal): limits from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 11,000 cells of the top level's own logic
cells = 22000

[limits]
# The top's share of the static drop. The requirement is 2% at 1.25 times
# full-load power, which is 1.6% at full-load power, and the drops of the
# two levels add: 1.3% at the top and 0.3% in the lane.
ir_drop_pct = 1.3

# Signals on Metal1 to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Register-port clock, 20 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Sample input, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]

# Output stream, east edge, ready included
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Pass-through bus, west in
[[timing.port]]
name = ["pt_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]

# Pass-through bus, east out
[[timing.port]]
name = ["pt_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]

# Register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: a 2,048-sample full-load burst leaves in 512 cycles, counted
# from the first to the last output handshake with the stream ready.
# 2,048 results fill exactly 512 words, so fewer means a wrong count.
[[goal]]
figure = "bench_burst_cycles"
min = 512
max = 512

# Input to output at most 14 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 3479.52 x 1750.14 um, two rows of two lanes
# on either side of the spine, 40 um channel, ring margins
[[goal]]
figure = "die_area_um2"
max = 6090000
