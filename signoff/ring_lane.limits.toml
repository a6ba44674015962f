# Hartland-RS partition ring_lane: the specification's limits

kind = "block"
kit = "asap7"

# planned size is 20,000 cells; this is twice that
cells = 40000

[limits]
# the 3% drop on each rail is shared out: 2.25% at the top, 0.75% here
ir_drop_pct = 0.75

# partitions route signals and supplies up to M6; the top routes M7 over them
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 0.5

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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
