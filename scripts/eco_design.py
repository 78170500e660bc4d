import json
import os
import sys

# the patched copy's design description, with every file of the copy named
# from the project's root

source = sys.argv[1]
path = os.path.join(source, "design.json")
with open(path) as handle:
    design = json.load(handle)


def in_copy(name):
    copied = os.path.join(source, name)
    if not os.path.exists(copied):
        sys.exit(f"{name} is named in the design but is not in {source}")
    return copied


design["files"] = [in_copy(name) for name in design["files"]]
design["bench"]["files"] = [in_copy(name) for name in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
