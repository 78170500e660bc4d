include = "signoff/vgc.limits.toml"
design = "$eco_build/source/design.json"
related_clocks = [["core_clk", "axil_clk"]]

# the ECO's build folder beside the release's; -D flow_build=... judges
# another pair
[vars]
flow_build = "build/vgc"
eco_build = "$flow_build-bypass"

[files]
synth = "$eco_build/synth.v"
def = "$eco_build/final.def"
gds = "$eco_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vgc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vgc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vgc_capture.sdc"]

# capture mode times every port against the tester clock, with the scan
# ports' budgets of shift mode
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the kit's models merge a write into the old word by OR, and the 128x64 has none
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
stages = 2
reason = "each reset is asserted and released through a two-stage synchronizer of its own clock"

# the tester drives both resets as timed inputs of the tester clock in capture mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["capture"]
reason = "scan_mode takes each reset port past its synchronizer to the domain's two reset registers, and the tester changes it only with the other inputs, one tester period ahead of the capture edge, so the path is timed as a synchronous input of the tester clock and not resynchronized"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a 32-bit word, so the byte offset within it is never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

# the release's routed layout; the ECO removes five cells of the old read
# data and adds one register
[frozen]
start = "$flow_build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_049649_", "_049650_", "_049652_", "_049653_", "_081033_",
  "u_axil.config_bypass$_DFFE_PP_",
]
reason = "the five cells formed bits 0 and 1 of the old register read data, which revision 2 changes and the ECO's own logic now drives; u_axil.config_bypass is the BYPASS register, a scan flop on the clock leaf and chain of its nearest axil_clk register"

# the ECO's size as its edits predict it before the layout is touched, with
# a quarter more for repair buffers and for nets that the router moves aside
[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 185
