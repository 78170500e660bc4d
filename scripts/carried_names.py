import re
import sys

# a copy of an edited netlist in which each spare flop that a metal-only edit
# uses takes the name of the register that it carries in the reference
# netlist, so that the equivalence checker pairs the two by name

edit_file, netlist_file, reference_file, output_file = sys.argv[1:5]

carried = {}
with open(edit_file) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "cell":
            for word in words[2:]:
                if word.startswith("carries="):
                    carried[words[1]] = word.split("=", 1)[1]
if not carried:
    sys.exit(f"{edit_file} names no register that a spare carries")

with open(reference_file) as handle:
    reference = handle.read()
with open(netlist_file) as handle:
    netlist = handle.read()

for spare, register in carried.items():
    if f"\\{register} " not in reference:
        sys.exit(f"{register} is not a register of {reference_file}")
    pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.M)
    netlist, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", netlist)
    if count != 1:
        sys.exit(f"{spare} stands {count} times in {netlist_file}")

with open(output_file, "w") as handle:
    handle.write(netlist)
print(f"{len(carried)} spare flops named as the registers they carry")
