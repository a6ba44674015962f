# Sign-off settings of tile_queues that both speed grades share

design = "designs/tile_queues.json"

[files]
synth = "build/tile_queues/synth/tile_queues.v"
def = "build/tile_queues/final/tile_queues.def"
gds = "build/tile_queues/final/tile_queues.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# Port budgets, as derived in the specification's section 'Timing budgets'

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["rst", "eject_write"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["ctl_inject_*"]
modes = ["func"]
input_ns = [0.0, 0.24]

[[timing.port]]
name = ["inject_head_*", "inject_popped*", "eject_freed"]
modes = ["func"]
output_ns = [0.0, 0.81]

[[timing.port]]
name = ["inject_flit*"]
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["eject_flit*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
