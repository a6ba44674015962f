include = "signoff/ring_lane.limits.toml"
design = "designs/ring_lane.json"

[files]
synth = "build/ring_lane/synth/ring_lane.v"
def = "build/ring_lane/final/ring_lane.def"
gds = "build/ring_lane/final/ring_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_lane.shift.sdc"]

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
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst", "stop_id*", "loop_threshold*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.22]

[[timing.port]]
name = ["arrival_*"]
modes = ["func"]
output_ns = [0.0, 0.99]

[[timing.port]]
name = ["flit_out_*"]
modes = ["func"]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["swap_in_*"]
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = ["inject_flit*"]
modes = ["func"]
input_ns = [0.0, 0.8]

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

# Directed runs of the top: swap buffers, queues, thresholds and resets
[[extra_bench]]
top = "ring_stop_directed_tb"
files = [
  "rtl/tie_low.sv",
  "rtl/keep_buffer.sv",
  "rtl/sync_level.sv",
  "rtl/reset_sync.sv",
  "rtl/tile_queue.sv",
  "rtl/tile_queues.sv",
  "rtl/buffer_occupancy.sv",
  "rtl/reservation_slot.sv",
  "rtl/starvation_counter.sv",
  "rtl/ring_allocator.sv",
  "rtl/throttle_control.sv",
  "rtl/register_bridge.sv",
  "rtl/register_file.sv",
  "rtl/eject_chain.sv",
  "rtl/ring_stop.sv",
  "tb/ring_stop_directed_tb.sv",
]
plusargs = [
  "+test=buffer_fill",
  "+test=buffer_mix +seed=1",
  "+test=buffer_mix +seed=2",
  "+test=threshold",
  "+test=inject_fill",
  "+test=inject_banks",
  "+test=eject_fill",
  "+test=core_reset",
]
