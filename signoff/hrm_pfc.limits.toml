kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "upd*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "adm*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "pause*"
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[goal]]
figure = "bench_updates_per_ns"
min = 3.4

[[goal]]
figure = "bench_admit_latency_cycles"
min = 7
max = 7

# outline at RTL freeze: 112.320 x 168.480 um, 1.5:1, sized for 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 18900
max = 18950
