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

# Faults for the own checks
[[fault]]
name = "tile_pin_moved"
build = "python3 tests/cases/faults/move_in_def.py build/vrs_tile/place.def build/vrs_tile/place.def --pin 'tbuf_wr_en[3]' --by 0 -73.14"
command = "make -B -o build/vrs_tile/place.odb vrs_tile-check"
says = "FAIL pins:sides"
needs = ["build/vrs_tile/place.def"]

[[fault]]
name = "tile_spare_moved"
build = "python3 tests/cases/faults/move_in_def.py build/vrs_tile/place.def build/vrs_tile/place.def --component spare_fetch_1_kit0 --by -40 0"
command = "make -B -o build/vrs_tile/place.odb vrs_tile-check"
says = "FAIL spares:places"
needs = ["build/vrs_tile/place.def"]

[[fault]]
name = "tile_core_held"
build = "python3 tests/cases/faults/widen_core.py build/vrs_tile/floorplan.def build/vrs_tile/floorplan.def --rows 269 --sites 1345"
command = "make -B -o build/vrs_tile/place.odb vrs_tile-check"
says = "FAIL outline:start_utilization"
needs = ["build/vrs_tile/floorplan.def"]

# Finding R-14: tags dropped while one tag entry is still free
[[fault]]
name = "review_r14_tag_drop"
patch = "tests/cases/faults/r14_tag_drop.patch"
fails = "bench:run/test=mixed"
release = true

# Survivors of release 3.0's mutants, each with the check that catches it
[[fault]]
name = "table_read_decode_stuck"
patch = "tests/cases/faults/table_read_decode_stuck.patch"
fails = "bench:run/test=reset_core"
release = true

[[fault]]
name = "write_banks_ungated"
patch = "tests/cases/faults/write_banks_ungated.patch"
fails = "bench:run/test=workload"
release = true

[[fault]]
name = "write_address_ungated"
patch = "tests/cases/faults/write_address_ungated.patch"
fails = "bench:run/test=pairs"
release = true

# Release 5.0: power no higher than release 3.0's goal
[[goal]]
figure = "power_mw"
max = 6.73

# Margin rule: 10 ps of setup at SS in the sign-off's own report
[[goal]]
figure = "setup_slack_ns"
min = 0.010
