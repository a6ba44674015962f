# Hartland-RS partition ring_lane, 900 MHz speed grade (ring_lane_900):
# the specification's limits for the faster grade

kind = "block"
kit = "asap7"

# planned size is 20,000 cells; this is twice that
cells = 40000

[limits]
# the 3% drop on each rail is shared out at this grade as 2.0% at the top and
# 1.0% here: the macros draw 1.176/1.111 times their 850 MHz power, and the
# top keeps more room than a partition
ir_drop_pct = 1.0

# partitions route signals and supplies up to M6; the top routes M7 over them
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis, scaled from 850 to 900 MHz
[power]
macro_mw.fakeram7_64x256 = 3.18
macro_mw.fakeram7_64x28 = 0.53

# core clock, 900 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at the RTL freeze: 105.246 x 61.020 um, 46% utilization at start
[[goal]]
figure = "die_area_um2"
max = 6430
