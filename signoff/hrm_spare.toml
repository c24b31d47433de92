include = "signoff/hrm_spare.limits.toml"
# release 1.5's sources with the fixes, as make spare-src copies them, laid out again with groups of spare cells
design = "build/spare/src/design.json"

# axi_clk is divided from clk outside the block with its rising edges on every second clk edge
related_clocks = [["clk", "axi_clk"]]

# the spare build's own layout
[files]
synth = "build/spare/synth/hrm.v"
def = "build/spare/results/8_route.def"
gds = "build/spare/results/hrm.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrm_func.sdc", "constraints/hrm_ports.sdc"]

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


# the build's own targets on what the spare cells cost, from the plan in the record of run 19: the trial's cell area
# of 9,091 um2 (release 1.5's 8,983 and 108 um2 of spares) and leakage of 1.114 mW, each plus about 1%
[[goal]]
figure = "cell_area_um2"
max = 9180

[[goal]]
figure = "leakage_power_mw"
max = 1.13
