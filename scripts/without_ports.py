#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires.

usage: without_ports.py NETLIST COPY TOP PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    body_start = header.start()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
    text = text[:body_start] + body + text[body_end:]

    with open(copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
