include = "signoff/hrm_950.limits.toml"
# release 1.3's sources (the tree with eco/pfc_enable's patches) with the grade's clocks and the fixes, as make
# grade-src copies them
design = "build/grade_950/src/design.json"

# axi_clk is divided from clk outside the block with its rising edges on every second clk edge
related_clocks = [["clk", "axi_clk"]]

# the grade's own layout, from synthesis at its period
[files]
synth = "build/grade_950/synth/hrm.v"
def = "build/grade_950/results/8_route.def"
gds = "build/grade_950/results/hrm.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrm_950_func.sdc", "constraints/hrm_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrm_shift.sdc", "constraints/hrm_ports.sdc", "constraints/hrm_shift_scan.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.v"]

# reset, scan and every port in shift mode: budgets of the project's own
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.176]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan_en switches between the last shift and the capture cycle: half of the shift period is left outside the block
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole words, so address bits 1:0 are ignored, and no register is wider than 26 bits"

# the grade's own targets on what it trades for speed, from the plan in the record of run 15: the plan run's cell
# area of 9,106 um2 plus 1%, and the trial's power of 66.3 mW plus 1%, since the plan removes cells
[[goal]]
figure = "cell_area_um2"
max = 9200

[[goal]]
figure = "power_mw"
max = 67.0
