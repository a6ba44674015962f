# Hartland-RS top level, 900 MHz speed grade (ring_stop_900):
# the specification's limits for the faster grade

kind = "block"
kit = "asap7"

# planned size of the top level's own logic is 11,000 cells; this is twice that
cells = 22000

[limits]
# the 3% drop on each rail is shared out at this grade as 2.0% here and 1.0%
# inside each partition, since the macros in the partitions draw 1.176/1.111
# times their 850 MHz power
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 900 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the port budgets are the 850 MHz part's, in the same absolute times, since
# the neighbouring stops and the tile sit where they did

# ring and throttle ports: the neighbouring stops sit a tile away
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "throttle_in_*", "throttle_out_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# tile ports
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# register port, timed on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: four full rings, one inject and one eject in every cycle
[[goal]]
figure = "bench_ring_flits_per_cycle"
min = 3.99

[[goal]]
figure = "bench_inject_flits_per_cycle"
min = 0.99

[[goal]]
figure = "bench_eject_flits_per_cycle"
min = 0.99

# die outline at the RTL freeze: 193.968 x 761.400 um bounding box, less the
# 30% x 40% notch; the partitions at 46% and 52% utilization, channels of at
# most 12 um and the notch give it
[[goal]]
figure = "die_area_um2"
max = 147700
