kind = "block"
kit = "asap7"
cells = 47000
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_64x64 = 3.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = "root_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_step"
max = 56

[[goal]]
figure = "bench_step_latency_cycles"
max = 75

[[goal]]
figure = "steps_per_us"
value = "1000 / (period_ns * bench_cycles_per_step)"
min = 12.5

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 12900

[[goal]]
figure = "die_width_um"
min = 140.724
max = 140.724

[[goal]]
figure = "die_height_um"
min = 89.64
max = 89.64
