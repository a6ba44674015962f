# ring_lane, 900 MHz speed grade
include = ["signoff/ring_lane_900.limits.toml", "signoff/ring_lane.common.toml"]

# The workload runs clk at the grade's period
power.workload = "test=workload +period_ns=1.111"

[[mode]]
name = "func"
sdc = ["constraints/ring_lane_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_lane_900.shift.sdc"]
