# Kinglet-CAL lane partition (kcal_lane): limits from the requirements
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 16,000 cells of one lane partition
cells = 32000

[limits]
# The lane's share of the static drop. The requirement is 2% at 1.25 times
# full-load power, which is 1.6% at full-load power, and the drops of the
# two levels add: 0.3% in the lane and 1.3% at the top.
ir_drop_pct = 0.3

# Signals on Metal1 to Metal5, TopMetal1 for power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 1599.36 x 729.54 um, two 512x64 macros side
# by side on the outer edge and 54% utilization with the state macro
[[goal]]
figure = "die_area_um2"
max = 1167000
