# ring_lane, 900 MHz speed grade
include = ["signoff/ring_lane_900.limits.toml", "signoff/ring_lane.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/ring_lane_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_lane_900.shift.sdc"]
