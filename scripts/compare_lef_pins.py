import argparse
import re
import sys

# compares the macro size and every pin (direction, use, layers and
# rectangles) of two abstract LEFs of the block; exits 1 on any difference


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if size is None:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([^;]*);", rects):
                shapes.append((layer, tuple(round(float(value), 4) for value in rect.split())))
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"{path}: no PIN read")
    statements = len(re.findall(r"^\s*PIN\s", text, re.M))
    if statements != len(pins):
        sys.exit(f"{path}: {len(pins)} of {statements} PIN statements read")
    return size.groups(), pins


def compare_pins(reference_path, path):
    reference_size, reference = read_lef(reference_path)
    size, pins = read_lef(path)
    faults = []
    if [round(float(value), 4) for value in reference_size] != [round(float(value), 4) for value in size]:
        faults.append(f"size {' x '.join(reference_size)} is {' x '.join(size)}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"{name} is missing")
        elif name not in reference:
            faults.append(f"{name} is new")
        elif reference[name] != pins[name]:
            faults.append(f"{name} was {reference[name]}, is {pins[name]}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL {len(faults)} differences between {reference_path} and {path}")
        sys.exit(1)
    print(f"PASS size {' x '.join(size)} um and {len(pins)} pins the same as {reference_path}")


EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")


# the edge a signal pin touches and its place along that edge (y on the west
# and east, x on the north and south), or a fault
def pin_edge(name, shapes, width, height):
    if not shapes:
        return None, None, f"{name} has no rectangle"
    touched = {}
    for _, (x1, y1, x2, y2) in shapes:
        for edge, touches, low, high in (
            ("west", min(x1, x2) <= 0, y1, y2),
            ("east", max(x1, x2) >= width, y1, y2),
            ("north", max(y1, y2) >= height, x1, x2),
            ("south", min(y1, y2) <= 0, x1, x2),
        ):
            if touches:
                touched.setdefault(edge, []).extend((low, high))
    if not touched:
        return None, None, f"{name} touches no edge"
    if len(touched) > 1:
        return None, None, f"{name} touches the {' and '.join(sorted(touched))} edges"
    edge, span = touched.popitem()
    return edge, (min(span) + max(span)) / 2, None


# signal pins of each edge in order along it, supply pins apart
def edge_order(size, pins, label, faults):
    width, height = (round(float(value), 4) for value in size)
    edges = {}
    places = {edge: [] for edge in EDGES}
    for name, (_, use, shapes) in pins.items():
        if use in SUPPLY_USES:
            continue
        edge, place, fault = pin_edge(name, shapes, width, height)
        if fault:
            faults.append(f"{label}{fault}")
            continue
        edges[name] = edge
        places[edge].append((place, name))
    for edge in EDGES:
        places[edge].sort()
        for (place, name), (next_place, next_name) in zip(places[edge], places[edge][1:]):
            if place == next_place:
                faults.append(f"{label}{name} and {next_name} at the same place on the {edge} edge")
    return edges, {edge: [name for _, name in places[edge]] for edge in EDGES}


def compare_order(reference_path, path):
    reference_size, reference = read_lef(reference_path)
    size, pins = read_lef(path)
    faults = []
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"{name} is missing")
        elif name not in reference:
            faults.append(f"{name} is new")
        elif reference[name][:2] != pins[name][:2]:
            faults.append(f"{name} was {' '.join(map(str, reference[name][:2]))}, is {' '.join(map(str, pins[name][:2]))}")
    reference_edges, reference_order = edge_order(reference_size, reference, "reference ", faults)
    edges, order = edge_order(size, pins, "", faults)
    for name in sorted(set(reference_edges) & set(edges)):
        if reference_edges[name] != edges[name]:
            faults.append(f"{name} is on the {edges[name]} edge, was on the {reference_edges[name]}")

    # order of the pins that stay on the edge
    for edge in EDGES:
        kept = [name for name in reference_order[edge] if edges.get(name) == edge]
        now = [name for name in order[edge] if reference_edges.get(name) == edge]
        for place, (was, is_now) in enumerate(zip(kept, now), 1):
            if was != is_now:
                faults.append(f"{edge} edge place {place} holds {is_now}, was {was}")

    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL {len(faults)} difference{'s' * (len(faults) != 1)} in pin names, edges or order between "
              f"{reference_path} and {path}")
        sys.exit(1)
    supplies = sum(use in SUPPLY_USES for _, use, _ in pins.values())
    counts = ", ".join(f"{edge} {len(order[edge])}" for edge in EDGES)
    print(f"PASS {len(pins)} pins as in {reference_path}: signal pins on the same edges in the same order "
          f"({counts}) and {supplies} supply pins; size {' x '.join(size)} um, reference {' x '.join(reference_size)} um")


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("lef")
parser.add_argument("--order", action="store_true",
                    help="names, direction, use, edge and order along the edge; size and rectangles may differ")
arguments = parser.parse_args()
if arguments.order:
    compare_order(arguments.reference, arguments.lef)
else:
    compare_pins(arguments.reference, arguments.lef)
