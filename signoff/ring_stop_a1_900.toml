# Hartland-RS top level, revision A1, 900 MHz speed grade
include = ["signoff/ring_stop_900.limits.toml", "signoff/ring_stop.common.toml"]
design = "designs/ring_stop_a1.json"

# The workload runs clk at the grade's period
power.workload = "test=workload +period_ns=1.111"

# A0's final top and the partitions' hand-off, which a run can name
# elsewhere (-D lane=...)
[vars]
a0 = "build/ring_stop/final"
lane = "build/ring_lane/final"
queues = "build/tile_queues/final"

[files]
synth = "build/ring_stop_a1/synth/ring_stop.v"
def = "build/ring_stop_a1/final/ring_stop.def"
gds = "build/ring_stop_a1/final/ring_stop.gds"

# Revision A1 is a metal-only change on the routed A0 top
[frozen]
start = "$a0/ring_stop.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "revision A1 rewires spare cells on A0's routed top and changes only metal and via layers"

[[mode]]
name = "func"
sdc = ["constraints/ring_stop_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop_900.shift.sdc"]

# The partitions, timed by the partitions' views at the grade's constraints
[[macro]]
name = "ring_lane"
lef = "$lane/ring_lane.lef"
gds = "$lane/ring_lane.gds"
lib = { slow = "$lane/ring_lane_900_slow.lib", typical = "$lane/ring_lane_900_typical.lib", fast = "$lane/ring_lane_900_fast.lib" }

[[macro]]
name = "tile_queues"
lef = "$queues/tile_queues.lef"
gds = "$queues/tile_queues.gds"
lib = { slow = "$queues/tile_queues_900_slow.lib", typical = "$queues/tile_queues_900_typical.lib", fast = "$queues/tile_queues_900_fast.lib" }
