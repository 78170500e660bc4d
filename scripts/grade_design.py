import json
import sys

# design description of a speed grade: design.json with the core clock at
# the grade's period and the axi4-lite clock at twice it; files, bench runs
# and everything else stay as they are

source, core_period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as handle:
    design = json.load(handle)

periods = {"core_clk": core_period, "axil_clk": 2 * core_period}
clocks = [clock["port"] for clock in design["clocks"]]
if sorted(clocks) != sorted(periods):
    sys.exit(f"{source} names the clocks {clocks}, expected {sorted(periods)}")
for clock in design["clocks"]:
    period = round(periods[clock["port"]], 3)
    clock["period_ns"] = period
    clock["target_ns"] = period

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
