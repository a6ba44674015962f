# Sign-off settings of ring_lane that both speed grades share

design = "designs/ring_lane.json"

[files]
synth = "build/ring_lane/synth/ring_lane.v"
def = "build/ring_lane/final/ring_lane.def"
gds = "build/ring_lane/final/ring_lane.gds"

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

# The ring input's valid and header bits may change before the lane's mean
# clock, and the lane holds them on its own flop branches
[[timing.port]]
name = ["ring_in_valid", "ring_in_flit[0]", "ring_in_flit[1]", "ring_in_flit[2]", "ring_in_flit[3]", "ring_in_flit[4]", "ring_in_flit[5]", "ring_in_flit[6]", "ring_in_flit[7]", "ring_in_flit[8]", "ring_in_flit[9]", "ring_in_flit[10]", "ring_in_flit[11]", "ring_in_flit[12]", "ring_in_flit[13]", "ring_in_flit[14]", "ring_in_flit[15]", "ring_in_flit[16]", "ring_in_flit[17]", "ring_in_flit[18]", "ring_in_flit[19]", "ring_in_flit[20]", "ring_in_flit[21]", "ring_in_flit[22]", "ring_in_flit[23]", "ring_in_flit[24]", "ring_in_flit[25]", "ring_in_flit[26]", "ring_in_flit[27]"]
modes = ["func"]
input_ns = [-0.03, 0.65]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# The loop increment and the loop count bits of the outgoing flit share a
# through path, whose window the flat paths set
[[timing.port]]
name = ["ctl_loop_increment"]
modes = ["func"]
input_ns = [0.0, 0.19]

[[timing.port]]
name = ["rst", "stop_id*", "loop_threshold*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.22]

[[timing.port]]
name = ["arrival_*"]
modes = ["func"]
output_ns = [0.0, 0.94]

[[timing.port]]
name = ["flit_out_north[8]", "flit_out_north[9]", "flit_out_north[10]", "flit_out_north[11]", "flit_out_south[8]", "flit_out_south[9]", "flit_out_south[10]", "flit_out_south[11]"]
modes = ["func"]
output_ns = [0.0, 0.728]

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
