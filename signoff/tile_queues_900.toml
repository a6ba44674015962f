# tile_queues, 900 MHz speed grade
include = ["signoff/tile_queues_900.limits.toml", "signoff/tile_queues.common.toml"]

# The workload runs clk at the grade's period
power.workload = "test=workload +period_ns=1.111"

[[mode]]
name = "func"
sdc = ["constraints/tile_queues_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_queues_900.shift.sdc"]
