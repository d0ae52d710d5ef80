include = "signoff/vrs_tile.limits.toml"
design = "designs/vrs_tile.json"

[files]
synth = "build/vrs_tile/synth.v"
def = "build/vrs_tile/final.def"
gds = "build/vrs_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrs_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vrs_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrs_tile_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the tile needs test_mode: its reset comes through registers and its clock gates take scan_en, so the port is kept unread beside the other test controls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Port budgets: the top's budget outside the block plus its port buffers
# and wires to the die edge
[[timing.port]]
name = ["tbuf*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["shd*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["blk_*", "evt_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk", "tbuf*", "shd*", "blk_*", "evt_*", "rst_n", "scan_*", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift power: random scan data through every chain at the shift clock
[power]
mode = "shift"
workload = "test=shift_power"

# Release 5.0: shift power no higher than release 3.0's goal
[[goal]]
figure = "power_mw"
max = 5.22
