# tile_queues, 850 MHz part
include = ["signoff/tile_queues.limits.toml", "signoff/tile_queues.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/tile_queues.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_queues.shift.sdc"]
