include = "signoff/huchen_vrs.limits.toml"
design = "design.json"

[files]
synth = "build/huchen_vrs/synth.v"
def = "build/huchen_vrs/final.def"
gds = "build/huchen_vrs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huchen_vrs_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/huchen_vrs_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huchen_vrs_shift.sdc"]

# Scan ports in func and capture, where they are timed on the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers of the clock, reset and test ports
[[timing.port]]
name = ["clk", "rst_n", "axi_rst_n", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "vrs_tile"
lef = "build/vrs_tile/vrs_tile.lef"
gds = "build/vrs_tile/final.gds"
lib = { slow = "build/vrs_tile/vrs_tile_SS.lib", typical = "build/vrs_tile/vrs_tile_TT.lib", fast = "build/vrs_tile/vrs_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["shd*_req_data[46]", "shd*_req_data[47]"]
reason = "reserved request bits of the shader interface, tied low at the top"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]",
         "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]",
         "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
         "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
         "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]",
         "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
         "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127 to 72 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]",
         "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
         "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AWPROT, ARPROT and address bits 1 and 0 are ignored, and no writable register is wider than 3 bits"

# Resets: each reaches only its synchroniser in func
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_core_reset_sync.metastable"]
modes = ["func"]
reason = "core reset, synchronised by two flops on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_ctrl.u_axi_reset_sync.metastable"]
modes = ["func"]
reason = "AXI4-Lite reset, synchronised by two flops on the AXI clock"

# Test modes, in which the synchronisers are bypassed
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronisers, so each reset acts at the next edge as a test input"

# Shift with random scan data, at the limits of the functional workload
# Each tile counts at its own shift power, the figure of the tile's shift
# run, which make own-checks holds to that run within 1%
[power]
mode = "shift"
workload = "test=shift_power"
macro_mw.vrs_tile = 5.145

# Release 5.0: shift power no higher than release 3.0's goal, counted the
# same way with each tile at 5.22 mW
[[goal]]
figure = "power_mw"
max = 43.22

# Feed points: every M9 strap of a rail under one of its 20 um bump pads,
# VDD from 25 25 um and VSS 25 um off it, each on a 50 um grid
[power.sources]
VDD = [
  ["M9", 34.300, 25.000],
  ["M9", 27.200, 25.000],
  ["M9", 20.000, 25.000],
  ["M9", 34.300, 75.000],
  ["M9", 27.200, 75.000],
  ["M9", 20.000, 75.000],
  ["M9", 34.300, 125.000],
  ["M9", 27.200, 125.000],
  ["M9", 20.000, 125.000],
  ["M9", 84.500, 25.000],
  ["M9", 77.600, 25.000],
  ["M9", 70.400, 25.000],
  ["M9", 84.500, 75.000],
  ["M9", 77.600, 75.000],
  ["M9", 70.400, 75.000],
  ["M9", 84.500, 125.000],
  ["M9", 77.600, 125.000],
  ["M9", 70.400, 125.000],
  ["M9", 134.700, 25.000],
  ["M9", 128.000, 25.000],
  ["M9", 120.800, 25.000],
  ["M9", 134.700, 75.000],
  ["M9", 128.000, 75.000],
  ["M9", 120.800, 75.000],
  ["M9", 134.700, 125.000],
  ["M9", 128.000, 125.000],
  ["M9", 120.800, 125.000],
  ["M9", 184.900, 25.000],
  ["M9", 178.400, 25.000],
  ["M9", 171.200, 25.000],
  ["M9", 184.900, 75.000],
  ["M9", 178.400, 75.000],
  ["M9", 171.200, 75.000],
  ["M9", 184.900, 125.000],
  ["M9", 178.400, 125.000],
  ["M9", 171.200, 125.000],
  ["M9", 228.800, 25.000],
  ["M9", 221.600, 25.000],
  ["M9", 215.100, 25.000],
  ["M9", 228.800, 75.000],
  ["M9", 221.600, 75.000],
  ["M9", 215.100, 75.000],
  ["M9", 228.800, 125.000],
  ["M9", 221.600, 125.000],
  ["M9", 215.100, 125.000],
  ["M9", 279.200, 25.000],
  ["M9", 272.000, 25.000],
  ["M9", 265.300, 25.000],
  ["M9", 279.200, 75.000],
  ["M9", 272.000, 75.000],
  ["M9", 265.300, 75.000],
  ["M9", 279.200, 125.000],
  ["M9", 272.000, 125.000],
  ["M9", 265.300, 125.000],
]
VSS = [
  ["M9", 59.400, 50.000],
  ["M9", 52.400, 50.000],
  ["M9", 45.200, 50.000],
  ["M9", 59.400, 100.000],
  ["M9", 52.400, 100.000],
  ["M9", 45.200, 100.000],
  ["M9", 59.400, 150.000],
  ["M9", 52.400, 150.000],
  ["M9", 45.200, 150.000],
  ["M9", 109.600, 50.000],
  ["M9", 102.800, 50.000],
  ["M9", 95.600, 50.000],
  ["M9", 109.600, 100.000],
  ["M9", 102.800, 100.000],
  ["M9", 95.600, 100.000],
  ["M9", 109.600, 150.000],
  ["M9", 102.800, 150.000],
  ["M9", 95.600, 150.000],
  ["M9", 159.800, 50.000],
  ["M9", 153.200, 50.000],
  ["M9", 146.000, 50.000],
  ["M9", 159.800, 100.000],
  ["M9", 153.200, 100.000],
  ["M9", 146.000, 100.000],
  ["M9", 159.800, 150.000],
  ["M9", 153.200, 150.000],
  ["M9", 146.000, 150.000],
  ["M9", 203.600, 50.000],
  ["M9", 196.400, 50.000],
  ["M9", 203.600, 100.000],
  ["M9", 196.400, 100.000],
  ["M9", 203.600, 150.000],
  ["M9", 196.400, 150.000],
  ["M9", 254.000, 50.000],
  ["M9", 246.800, 50.000],
  ["M9", 240.200, 50.000],
  ["M9", 254.000, 100.000],
  ["M9", 246.800, 100.000],
  ["M9", 240.200, 100.000],
  ["M9", 254.000, 150.000],
  ["M9", 246.800, 150.000],
  ["M9", 240.200, 150.000],
  ["M9", 304.400, 50.000],
  ["M9", 297.200, 50.000],
  ["M9", 290.400, 50.000],
  ["M9", 304.400, 100.000],
  ["M9", 297.200, 100.000],
  ["M9", 290.400, 100.000],
  ["M9", 304.400, 150.000],
  ["M9", 297.200, 150.000],
  ["M9", 290.400, 150.000],
]

# Faults for the IR split, planted in this run because the top's own run
# empties the folder of its report first
[[fault]]
name = "tile_drop_raised"
build = "python3 tests/cases/faults/raise_ir_drop.py build/signoff/vrs_tile/report.json build/signoff/vrs_tile/report.json --drop 0.61"
command = "make own-ir OWN_IR_MODES=func:vrs_tile:huchen_vrs"
says = "IR split check: 1 failed"
needs = ["build/signoff/vrs_tile/report.json", "build/signoff/huchen_vrs/report.json"]

[[fault]]
name = "tile_drop_raised_in_ir_check"
build = "python3 tests/cases/faults/raise_ir_drop.py build/signoff/vrs_tile/report.json build/signoff/vrs_tile/report.json --drop 0.61 --where check"
command = "make own-ir OWN_IR_MODES=func:vrs_tile:huchen_vrs"
says = "IR split check: 1 failed"
needs = ["build/signoff/vrs_tile/report.json", "build/signoff/huchen_vrs/report.json"]
