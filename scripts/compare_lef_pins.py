import re
import sys

# compares the macro size and every pin (direction, use, layers and
# rectangles) of two abstract LEFs of the block; exits 1 on any difference


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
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
    return size.groups(), pins


reference_size, reference = read_lef(sys.argv[1])
size, pins = read_lef(sys.argv[2])
faults = []
if reference_size != size:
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
    print(f"FAIL {len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
    sys.exit(1)
print(f"PASS size {' x '.join(size)} um and {len(pins)} pins the same as {sys.argv[1]}")
