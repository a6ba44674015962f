include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop_a1.json"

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
sdc = ["constraints/ring_stop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop.shift.sdc"]

# Supply bumps
# The bumps stand 50 um apart on each rail, VDD's over the M9 straps at
# x = 6.6 + 50i um and VSS's over those at x = 29.0 + 50i um, the two grids
# 25 um apart in y, so that every bump has a strap of its rail under it.
# None stands over the notch.
[power]
sources.VDD = [
  ["M9", 6.6, 12.5], ["M9", 6.6, 62.5], ["M9", 6.6, 112.5], ["M9", 6.6, 162.5],
  ["M9", 6.6, 212.5], ["M9", 6.6, 262.5], ["M9", 6.6, 312.5], ["M9", 6.6, 362.5],
  ["M9", 6.6, 412.5], ["M9", 6.6, 462.5], ["M9", 6.6, 512.5], ["M9", 6.6, 562.5],
  ["M9", 6.6, 612.5], ["M9", 6.6, 662.5], ["M9", 6.6, 712.5], ["M9", 56.6, 12.5],
  ["M9", 56.6, 62.5], ["M9", 56.6, 112.5], ["M9", 56.6, 162.5], ["M9", 56.6, 212.5],
  ["M9", 56.6, 262.5], ["M9", 56.6, 312.5], ["M9", 56.6, 362.5], ["M9", 56.6, 412.5],
  ["M9", 56.6, 462.5], ["M9", 56.6, 512.5], ["M9", 56.6, 562.5], ["M9", 56.6, 612.5],
  ["M9", 56.6, 662.5], ["M9", 56.6, 712.5], ["M9", 106.6, 12.5], ["M9", 106.6, 62.5],
  ["M9", 106.6, 112.5], ["M9", 106.6, 162.5], ["M9", 106.6, 212.5], ["M9", 106.6, 262.5],
  ["M9", 106.6, 312.5], ["M9", 106.6, 362.5], ["M9", 106.6, 412.5], ["M9", 156.6, 12.5],
  ["M9", 156.6, 62.5], ["M9", 156.6, 112.5], ["M9", 156.6, 162.5], ["M9", 156.6, 212.5],
  ["M9", 156.6, 262.5], ["M9", 156.6, 312.5], ["M9", 156.6, 362.5], ["M9", 156.6, 412.5],
  ["M9", 156.6, 462.5], ["M9", 156.6, 512.5], ["M9", 156.6, 562.5], ["M9", 156.6, 612.5],
  ["M9", 156.6, 662.5], ["M9", 156.6, 712.5],
]
sources.VSS = [
  ["M9", 29.0, 37.5], ["M9", 29.0, 87.5], ["M9", 29.0, 137.5], ["M9", 29.0, 187.5],
  ["M9", 29.0, 237.5], ["M9", 29.0, 287.5], ["M9", 29.0, 337.5], ["M9", 29.0, 387.5],
  ["M9", 29.0, 437.5], ["M9", 29.0, 487.5], ["M9", 29.0, 537.5], ["M9", 29.0, 587.5],
  ["M9", 29.0, 637.5], ["M9", 29.0, 687.5], ["M9", 29.0, 737.5], ["M9", 79.0, 37.5],
  ["M9", 79.0, 87.5], ["M9", 79.0, 137.5], ["M9", 79.0, 187.5], ["M9", 79.0, 237.5],
  ["M9", 79.0, 287.5], ["M9", 79.0, 337.5], ["M9", 79.0, 387.5], ["M9", 79.0, 437.5],
  ["M9", 129.0, 37.5], ["M9", 129.0, 87.5], ["M9", 129.0, 137.5], ["M9", 129.0, 187.5],
  ["M9", 129.0, 237.5], ["M9", 129.0, 287.5], ["M9", 129.0, 337.5], ["M9", 129.0, 387.5],
  ["M9", 129.0, 437.5], ["M9", 129.0, 487.5], ["M9", 129.0, 537.5], ["M9", 129.0, 587.5],
  ["M9", 129.0, 637.5], ["M9", 129.0, 687.5], ["M9", 129.0, 737.5], ["M9", 179.0, 37.5],
  ["M9", 179.0, 87.5], ["M9", 179.0, 137.5], ["M9", 179.0, 187.5], ["M9", 179.0, 237.5],
  ["M9", 179.0, 287.5], ["M9", 179.0, 337.5], ["M9", 179.0, 387.5], ["M9", 179.0, 437.5],
  ["M9", 179.0, 487.5], ["M9", 179.0, 537.5], ["M9", 179.0, 587.5], ["M9", 179.0, 637.5],
  ["M9", 179.0, 687.5], ["M9", 179.0, 737.5],
]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "ring_lane"
lef = "$lane/ring_lane.lef"
gds = "$lane/ring_lane.gds"
lib = { slow = "$lane/ring_lane_slow.lib", typical = "$lane/ring_lane_typical.lib", fast = "$lane/ring_lane_fast.lib" }

[[macro]]
name = "tile_queues"
lef = "$queues/tile_queues.lef"
gds = "$queues/tile_queues.gds"
lib = { slow = "$queues/tile_queues_slow.lib", typical = "$queues/tile_queues_typical.lib", fast = "$queues/tile_queues_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into its own domain's synchronizer, which releases it through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the synchronizers' clearing flops have no scan twin and stay off the chains, so shift keeps the functional reset path"

# Register port

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level"]
reason = "the request level is held until the acknowledge is seen and enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_level", "u_register_file.core_ready"]
reason = "the acknowledge and core-ready levels enter reg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_*"]
reason = "access kind, address and data are held from before the request level rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data*"]
reason = "the read data is held from the access until the next one and is captured only after the acknowledge is seen"

# Scan chain ends in functional mode take the budget of their domain's ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# No register field lies above bit 15, so the upper write data bits are read
# by nothing; the port keeps its 32-bit width for the host.
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 15"
