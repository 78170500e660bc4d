import re
import sys

import pya

# the DEF's cells from the kit's layouts; a memory has no layout of its own
# and stays an empty cell, which sign-off takes as a black box
views = {"technology": [], "lef": [], "gds": [], "empty": []}
with open(views_file) as listing:
    for line in listing:
        kind, path = line.split()
        views[kind].append(path)

technology = pya.Technology()
technology.load(views["technology"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = views["lef"]
config.macro_resolution_mode = 2
config.macro_layout_files = views["gds"]
allow_empty = "|".join(views["empty"])

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
print(f"top {top.name}: {len(used)} masters, empty: {' '.join(empty) or 'none'}")
if unexpected:
    print(f"masters without a layout: {' '.join(unexpected)}")
    sys.exit(1)

# no time stamps, so the same DEF gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
