include = "signoff/vgc_4k_1200.limits.toml"
# design_4k.json with clocks of 0.833 and 1.666 ns (make grade-design LAYOUT=vgc_4k)
design = "$flow_build/design_1200.json"
# the final netlist's longest bench run takes about 14 of the 20 minutes
# that a run is given, and went past them on a loaded machine
patience = 2
related_clocks = [["core_clk", "axil_clk"]]

# the flow's build folder; -D flow_build=... judges another build
[vars]
flow_build = "build/vgc_4k"

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/final.def"
gds = "$flow_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vgc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vgc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vgc_capture.sdc"]

# the 4K derivative keeps the ports, pin shapes and places, pin order and
# outline of its release 3.2 layout, whose ports and pin order are release
# 1.1's. The start is the committed footprint of that layout, written from
# its final DEF (make footprint-4k)
[frozen]
start = "flow/footprint_4k_release_3_2.def"
keep = ["ports", "pins", "pin_order", "outline"]

# capture mode times every port against the tester clock, with the scan
# ports' budgets of shift mode
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the kit's models merge a write into the old word by OR, and the 128x64 has none
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
