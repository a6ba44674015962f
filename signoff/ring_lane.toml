# ring_lane, 850 MHz part
include = ["signoff/ring_lane.limits.toml", "signoff/ring_lane.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/ring_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_lane.shift.sdc"]
