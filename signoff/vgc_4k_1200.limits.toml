# 4K derivative of vgc: the same block for frames up to 3840 x 2160, with each
# 2048x39 store replaced by two 256x64 banks

kind = "block"
kit = "asap7"

# 1.2 GHz grade of the 4K derivative: the same outline and function as its
# 1.1 GHz grade, with core_clk at 0.833 ns and axil_clk at 1.666 ns

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop uses these macro powers
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0
# no figure in the specification; between the 128x64 and the 256x128
macro_mw.fakeram_256x64 = 3.0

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

# blanking work on a full 30 x 17 grid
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

# all twelve macros
[[goal]]
figure = "macro_area_um2"
min = 10553.0

# outline at 52% starting utilization and 1.6 : 1, about 240.6 x 150.4 um
[[goal]]
figure = "die_area_um2"
max = 36400.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# power at the workload run, with each memory clocked only when it is accessed
[[goal]]
figure = "power_mw"
max = 55.0
