import argparse
import sys

import klayout.db as db

# masks of a metal-only change: every GDS layer of the two layouts is
# compared by XOR of its merged shapes, and a difference on any layer but a
# metal or via layer fails

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(arguments.base)
changed, changed_top = read(arguments.changed)
if base.dbu != changed.dbu:
    sys.exit(f"database units differ: {base.dbu} and {changed.dbu}")

layers = {}
for layout in (base, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

store = db.DeepShapeStore()
store.threads = arguments.threads


def region(layout, top, key):
    index = layout.find_layer(layers[key])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def texts(layout, top, key):
    index = layout.find_layer(layers[key])
    found = set()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


rows = []
failed = []
for key in sorted(layers):
    layer, datatype = key
    difference = region(base, base_top, key) ^ region(changed, changed_top, key)
    area = difference.area() * base.dbu * base.dbu
    labels = len(texts(base, base_top, key) ^ texts(changed, changed_top, key))
    if difference.is_empty() and labels == 0:
        continue
    if layer in METALS:
        kind = METALS[layer]
    elif layer in VIAS:
        kind = VIAS[layer]
    else:
        kind = "base"
        failed.append(f"{layer}/{datatype}")
    rows.append(f"{layer:>4}/{datatype:<4} {kind:<5} {difference.count():>8} shapes {area:>12.4f} um2 {labels:>6} labels")

with open(arguments.report, "w") as report:
    report.write(f"masks that differ between {arguments.base} and {arguments.changed}\n")
    report.write("\n".join(rows) + "\n" if rows else "none\n")
    report.write(f"{len(layers)} layers compared, {len(rows)} differ, {len(failed)} of them base layers\n")
print(open(arguments.report).read(), end="")
if failed:
    sys.exit(f"base layers differ: {' '.join(failed)}")
