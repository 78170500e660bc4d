import fnmatch
import re
import sys

# Fails unless the ports of a Liberty timing model that match PATTERN carry no
# timing group while the other ports carry some, so that a model whose
# exceptions the writer dropped, or a file that does not parse, is never
# handed over.

if len(sys.argv) != 3:
    sys.exit("usage: check_untimed_ports.py LIBERTY PATTERN")
path, pattern = sys.argv[1], sys.argv[2]

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable text at character {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.groups = []


def parse(text):
    items = list(tokens(text))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(items):
        token = items[index]
        if token == "}":
            if len(stack) == 1:
                raise SyntaxError("unmatched closing brace")
            stack.pop()
            index += 1
            continue
        following = items[index + 1] if index + 1 < len(items) else None
        if following == ":":
            end = items.index(";", index)
            index = end + 1
        elif following == "(":
            end = items.index(")", index)
            arguments = [item.strip('"') for item in items[index + 2:end] if item != ","]
            index = end + 1
            if index < len(items) and items[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            elif index < len(items) and items[index] == ";":
                index += 1
        else:
            raise SyntaxError(f"unexpected {following!r} after {token!r}")
    if len(stack) != 1:
        raise SyntaxError(f"{len(stack) - 1} groups left open at the end")
    return root


try:
    with open(path) as handle:
        root = parse(handle.read())
except (OSError, SyntaxError, ValueError) as error:
    sys.exit(f"FAIL {path}: cannot read the model ({error})")

libraries = [group for group in root.groups if group.kind == "library"]
cells = [group for library in libraries for group in library.groups if group.kind == "cell"]
if len(cells) != 1:
    sys.exit(f"FAIL {path}: {len(cells)} cells where the model has one")

# timing groups of each pin and bus, by name
timing = {}


def collect(group):
    for child in group.groups:
        if child.kind in ("pin", "bus", "bundle"):
            name = child.arguments[0]
            timing[name] = sum(1 for grandchild in child.groups if grandchild.kind == "timing")
            collect(child)


collect(cells[0])
matched = {name: count for name, count in timing.items() if fnmatch.fnmatchcase(name, pattern)}
others = sum(count for name, count in timing.items() if name not in matched)
timed = sorted(name for name, count in matched.items() if count)

summary = (f"{len(timing)} pins and buses, {others} timing groups on the others, "
           f"{len(matched)} match {pattern}")
if not matched:
    sys.exit(f"FAIL {path}: {summary}")
if timed:
    sys.exit(f"FAIL {path}: {summary}, {sum(matched.values())} timing groups on "
             f"{len(timed)} of them ({', '.join(timed[:4])}{', ...' if len(timed) > 4 else ''})")
if not others:
    sys.exit(f"FAIL {path}: {summary}, and no port is timed")
print(f"PASS {path}: {summary}, none timed")
