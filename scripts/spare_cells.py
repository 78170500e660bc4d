import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# spare cells of a final layout: each one's master, place, cluster, clock and
# use, the count by kind, the distance from every logic cell to its nearest
# cluster, the free spares near the logic that late changes reach, and for
# a metal-only edit the distance of each spare it uses

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--reach", type=float, default=25.0)
parser.add_argument("--near", action="append", default=[],
                    help="NAME=PATTERN,...: the free spares of each kind within reach of these cells")
parser.add_argument("--prefix", default="",
                    help="the design's instance prefix in the layout, put before every --near pattern")
parser.add_argument("--edit", help="a metal-only edit whose spares are measured")
parser.add_argument("--choose", help="writes the edit again here, each spare the nearest free one")
arguments = parser.parse_args()

SPARE = re.compile(r"^(spare_c\d+)_([a-z]+[0-9]*?)(?:_\d+)?$")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# placed cells from the DEF
with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = {}
master_of = {}
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    name = name.replace("\\", "")
    place[name] = (int(x) / units, int(y) / units)
    master_of[name] = master
if not place:
    sys.exit(f"no placed cell in {arguments.def_file}")


def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    pins = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", source, re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins[name.lstrip("\\")] = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    return pins


pins = read_netlist(arguments.netlist)
loads = defaultdict(list)
driver = {}
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin in ("Y", "QN", "H", "L", "GCLK"):
            driver[net] = name
        else:
            loads[net].append((name, pin))


def root_clock(net):
    seen = 0
    while net in driver and seen < 100:
        cell = driver[net]
        connections = pins[cell]
        net = connections.get("A", connections.get("CLK"))
        seen += 1
    return net


# spares by cluster, and whether each is still free
spares = {}
for name in pins:
    match = SPARE.match(name)
    if not match:
        continue
    cluster, kind = match.groups()
    if name not in place:
        sys.exit(f"spare {name} is not placed in {arguments.def_file}")
    connections = pins[name]
    tie = f"{cluster}_low"
    if kind in ("tiehi", "tielo"):
        free = True
        clock = ""
    elif kind == "flop":
        free = connections.get("D") == tie
        clock = root_clock(connections.get("CLK"))
    else:
        inputs = [net for pin, net in connections.items() if pin != "Y"]
        output = connections.get("Y")
        free = all(net == tie for net in inputs) and (output is None or not loads.get(output))
        clock = ""
    spares[name] = {"cluster": cluster, "kind": kind, "free": free, "clock": clock}
if not spares:
    sys.exit(f"no spare cell in {arguments.netlist}")

clusters = defaultdict(list)
for name, spare in spares.items():
    clusters[spare["cluster"]].append(place[name])
centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for cluster, points in clusters.items()}


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


lines = []
lines.append(f"spare cells of {arguments.def_file}")
lines.append("")
lines.append(f"{'instance':<22} {'master':<22} {'x':>8} {'y':>8} {'cluster':<10} {'clock':<9} use")
for name in sorted(spares, key=lambda item: (spares[item]["cluster"], item)):
    spare = spares[name]
    x, y = place[name]
    lines.append(f"{name:<22} {master_of[name]:<22} {x:8.3f} {y:8.3f} {spare['cluster']:<10} "
                 f"{spare['clock'] or '-':<9} {'free' if spare['free'] else 'used'}")

lines.append("")
lines.append("count by kind (free of all)")
kinds = Counter(spare["kind"] for spare in spares.values())
free_kinds = Counter(spare["kind"] for spare in spares.values() if spare["free"])
for kind in sorted(kinds):
    lines.append(f"  {kind:<6} {free_kinds[kind]:5d} of {kinds[kind]:5d}")
clock_count = Counter(spare["clock"] for spare in spares.values() if spare["kind"] == "flop")
lines.append(f"  flops by clock: {', '.join(f'{clock} {count}' for clock, count in sorted(clock_count.items()))}")
logic_count = sum(1 for name in place if name not in spares and not FILL.match(master_of[name])
                  and not master_of[name].startswith("fakeram"))
lines.append(f"  {len(spares)} spare cells in {len(clusters)} clusters, "
             f"{len(spares) / (logic_count + len(spares)) * 100:.2f}% of {logic_count + len(spares)} placed cells, "
             "taps and fill aside")

# distance from every logic cell to its nearest cluster
logic = [name for name in place if name not in spares and not FILL.match(master_of[name])
         and not master_of[name].startswith("fakeram")]
nearest = sorted((min(distance(place[name], centre) for centre in centres.values()), name) for name in logic)
share = sum(1 for value, _ in nearest if value <= arguments.reach) / len(nearest) * 100
lines.append("")
lines.append(f"distance from each of {len(nearest)} logic cells to its nearest cluster")
for percentile in (50, 90, 99, 100):
    value, name = nearest[min(len(nearest) - 1, int(len(nearest) * percentile / 100))]
    lines.append(f"  {percentile:3d}th percentile {value:6.1f} um ({name})")
lines.append(f"  {share:.2f}% within {arguments.reach:.0f} um")
far = [(value, name) for value, name in nearest if value > arguments.reach]
for value, name in far[-10:]:
    x, y = place[name]
    lines.append(f"  beyond reach: {name} at {x:.1f} {y:.1f}, {value:.1f} um")

# free spares within reach of named logic
for entry in arguments.near:
    label, patterns = entry.split("=", 1)
    patterns = ",".join(arguments.prefix + pattern for pattern in patterns.split(","))
    regexes = [re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$") for pattern in patterns.split(",")]
    cells = [name for name in place if name not in spares and any(regex.match(name) for regex in regexes)]
    if not cells:
        sys.exit(f"no cell matches {patterns} for {label}")
    count = Counter()
    for name, spare in spares.items():
        if spare["free"] and min(distance(place[name], place[cell]) for cell in cells) <= arguments.reach:
            count[spare["kind"] + (f" {spare['clock']}" if spare["clock"] else "")] += 1
    lines.append("")
    lines.append(f"free spares within {arguments.reach:.0f} um of {label} ({len(cells)} cells: {patterns})")
    lines.append("  " + ", ".join(f"{kind} {number}" for kind, number in sorted(count.items())))

# the spares that an edit uses, taken in the edit's order: each against the
# nearest spare of its kind (and clock) that is free in the base and not
# taken by an earlier line, measured from the centre of the cells that it
# joins so far: base cells on its nets, the spares placed before it, and the
# cells named by near=; with --choose the edit is written with those spares
if arguments.edit:
    with open(arguments.edit) as handle:
        edit = [line.rstrip("\n") for line in handle]
    endpoints = defaultdict(list)
    for line in edit:
        words = line.split()
        if words and words[0] == "connect":
            endpoints[words[2]].append(words[1].rsplit("/", 1)[0])
    chosen = {}
    taken = set()
    rows = []
    output = []
    for line in edit:
        words = line.split()
        if not words or words[0] != "cell":
            output.append(line)
            continue
        name = words[1]
        if name not in spares:
            sys.exit(f"the edit uses {name}, which is not a spare cell")
        points = []
        nets = []
        for assignment in words[2:]:
            key, reference = assignment.split("=", 1)
            if key == "near":
                points += [place[cell] for cell in reference.split(",")]
                continue
            if key == "carries":
                continue
            if "/" in reference:
                cell = reference.rsplit("/", 1)[0]
                cell = chosen.get(cell, cell)
                if cell in place and (cell not in spares or cell in taken):
                    points.append(place[cell])
            else:
                nets.append(reference)
        for net in nets:
            points += [place[cell] for cell in endpoints[net] if cell in place]
        kind = spares[name]["kind"]
        clock = spares[name]["clock"]
        free = [other for other, spare in spares.items() if spare["kind"] == kind and spare["clock"] == clock
                and (spare["free"] or other == name) and other not in taken]
        if not points:
            sys.exit(f"{name} joins nothing placed so far: give it near=")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        best = min(free, key=lambda other: distance(place[other], centre))
        pick = best if arguments.choose else name
        chosen[name] = pick
        taken.add(pick)
        for net in nets:
            endpoints[net].append(pick)
        rows.append(f"  {pick:<22} {distance(place[pick], centre):6.1f} um {distance(place[best], centre):6.1f} um  {best}")
        output.append(line.replace(f"cell {name} ", f"cell {pick} ", 1))
    if arguments.choose:
        text = "\n".join(output) + "\n"
        for old, new in chosen.items():
            text = re.sub(rf"(?<![\w.]){re.escape(old)}(?=/)", new, text)
        with open(arguments.choose, "w") as handle:
            handle.write(text)
    lines.append("")
    lines.append(f"spares used by {arguments.edit}, in its order: distance from the centre of what each joins")
    lines.append(f"  {'spare':<22} {'used':>9} {'nearest':>9}  nearest free spare of its kind")
    lines += rows

with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("spare_c")))
