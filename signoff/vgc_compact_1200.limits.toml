# compact derivative of vgc at 1.2 GHz: the same block, function, ports and pin
# edges in an outline at most 248.0 x 173.070 um

kind = "block"
kit = "asap7"

# 1.2 GHz grade of the compact derivative: the same outline and function as
# its 1.1 GHz grade, with core_clk at 0.833 ns and axil_clk at 1.666 ns

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop uses these macro powers
[power]
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# reset ports to their synchronizers
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

# tester clock on both clock ports, shifting and capturing
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "axil_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# blanking work on a full 60 x 34 grid
[[goal]]
figure = "bench_estimate_cycles"
max = 400000

# the latency of the 1.1 GHz grade, so the sideband delay is the same in both
[[goal]]
figure = "bench_max_latency_cycles"
max = 7

[[goal]]
figure = "bench_stall_cycles"
max = 0

# all nine macros
[[goal]]
figure = "macro_area_um2"
min = 16501.0

# compact outline: at most 248.0 um wide at the 173.070 um height of the full outline
[[goal]]
figure = "die_area_um2"
max = 42922.0

[[goal]]
figure = "die_width_um"
max = 248.0

[[goal]]
figure = "die_height_um"
max = 173.07

# power at the workload run, with each memory clocked only when it is accessed
[[goal]]
figure = "power_mw"
max = 55.0
