import argparse
import gzip
import hashlib
import os
import random
import subprocess
import re
import sys
import threading
from collections import Counter

# changed register inputs are found by simulation over random values of the
# register outputs, memory outputs and input ports, drawn by name, and where
# a new register reaches them; simulation can miss a rare difference, so the
# equivalence of the patched layout with the patched synthesis is the proof.
# a copied cone stops at every database net that z3 proves equal to its net.

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
parser.add_argument("--release", required=True, help="netlist of the release RTL")
parser.add_argument("--database", required=True, help="netlist of the routed release database")
parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells")
parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
parser.add_argument("--edits", required=True, help="Tcl list of edits to write")
parser.add_argument("--report", required=True, help="report to write")
arguments = parser.parse_args()

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
MEMBER = re.compile(r"\\\S+\s|[^,\s{}]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        starts = [match for match in INSTANCE.finditer(text) if match.group(1) not in ("module", "input", "output", "wire")]
        for match in starts:
            master, name = match.group(1), clean(match.group(2))
            end = text.index(");", match.end())
            pins = {}
            for pin, net in CONNECTION.findall(text[match.end() - 1:end + 1]):
                if net.startswith("{"):
                    # a bus, most significant bit first
                    members = [clean(member) for member in MEMBER.findall(net[1:-1])]
                    for bit, member in enumerate(reversed(members)):
                        pins[f"{pin}[{bit}]"] = member
                    continue
                net = clean(net)
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            sys.exit(f"{path}: no cells read")
        self.nets = set(self.driver) | set(self.loads) | set(self.ports)


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def function(master):
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f)?_ASAP7_75t_(L|R|SL)$", "", master)


def kind(master):
    base = function(master)
    if master.startswith("fakeram"):
        return "memory"
    if base.startswith(("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC")):
        return "register"
    if base.startswith("TIE"):
        return "tie"
    if base == "BUF" or base.startswith("BUFx") or base.startswith("HB"):
        return "buffer"
    return "logic"


def read_functions(paths):
    # output functions of every combinational cell, from its Liberty
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"value['\1']", match.group(1))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = eval("lambda value: " + expression)
    if not functions:
        sys.exit("no cell functions read")
    return functions


# random stimulus in batches of different densities of ones, so that wide
# decodes and their complements are seen too
BATCH_BITS = 1 << 16
DENSITIES = [(1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
WIDTH = BATCH_BITS * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def stimulus(key):
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    value = 0
    for index, (depth, dense) in enumerate(DENSITIES):
        bits = generator.getrandbits(BATCH_BITS)
        for _ in range(depth - 1):
            other = generator.getrandbits(BATCH_BITS)
            bits = bits | other if dense else bits & other
        value |= bits << (index * BATCH_BITS)
    return value


def active(value):
    # a net whose value is rare in some batch is not matched by simulation
    for index in range(len(DENSITIES)):
        ones = bin((value >> (index * BATCH_BITS)) & ((1 << BATCH_BITS) - 1)).count("1")
        if ones < 64 or ones > BATCH_BITS - 64:
            return False
    return True


class Term:
    # a formula of SMT-LIB, built by the same cell functions as the simulation
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


class Formula:
    # definitions of a netlist's nets as formulas of the boundary values
    def __init__(self, netlist, functions, tag):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.lines = []
        self.defined = {}
        self.boundary = set()

    def net(self, net):
        if net in self.defined:
            return self.defined[net]
        netlist = self.netlist
        constant = re.fullmatch(r"\d+'[bh]([0-9a-fA-F]+)", net)
        if constant:
            return "true" if int(constant.group(1), 16) else "false"
        if net in netlist.ports and netlist.ports[net] == "input":
            symbol = "|port " + net + "|"
            self.boundary.add(symbol)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if kind(master) in ("register", "memory"):
                symbol = f"|state {name} {pin}|"
                self.boundary.add(symbol)
            else:
                inputs = {key: Term(self.net(other)) for key, other in pins.items() if not is_output(master, key)}
                text = self.functions[master][pin](inputs).text
                symbol = f"|{self.tag} {net}|"
                self.lines.append(f"(define-fun {symbol} () Bool {text})")
        self.defined[net] = symbol
        return symbol


def proved_equal(patched, release, functions, patched_net, release_net, folder):
    # the two nets are equal for every value of the registers, memories and
    # ports that they read; z3 decides it, and an undecided case is unequal
    left = Formula(patched, functions, "patched")
    right = Formula(release, functions, "release")
    a = left.net(patched_net)
    b = right.net(release_net)
    text = ["(set-logic QF_UF)"]
    text += [f"(declare-const {symbol} Bool)" for symbol in sorted(left.boundary | right.boundary)]
    text += left.lines + right.lines
    text += [f"(assert (distinct {a} {b}))", "(check-sat)"]
    path = os.path.join(folder, "miter.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    result = subprocess.run(["z3", "-T:120", "-smt2", path], capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()
    verdict = answer[0] if answer else "none"
    proofs.append((patched_net, release_net, verdict))
    return verdict == "unsat"


proofs = []


class Simulation:
    # value of every net over the random stimulus of register outputs, memory
    # outputs and input ports, which are drawn by name and so agree between netlists
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        constant = re.fullmatch(r"\d+'[bh]([0-9a-fA-F]+)", net)
        if constant:
            value = MASK if int(constant.group(1), 16) else 0
        elif net in netlist.ports and netlist.ports[net] == "input":
            value = stimulus("port " + net)
        elif net not in netlist.driver:
            sys.exit(f"undriven net {net}")
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            sort = kind(master)
            if sort in ("register", "memory"):
                value = stimulus(f"state {name} {pin}")
            else:
                if master not in self.functions or pin not in self.functions[master]:
                    sys.exit(f"no function for {master} pin {pin}")
                inputs = {key: self.net(other) for key, other in pins.items() if not is_output(master, key)}
                value = self.functions[master][pin](inputs) & MASK
        self.memo[net] = value
        return value

    def endpoints(self):
        # every register and memory input but clocks, and every output port
        result = {}
        netlist = self.netlist
        for name, (master, pins) in netlist.cells.items():
            if kind(master) in ("register", "memory"):
                for pin, net in pins.items():
                    if not is_output(master, pin) and pin != "CLK" and not pin.startswith("clk"):
                        result[(name, pin)] = self.net(net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                result[("port", port)] = self.net(port)
        return result


def analyse():
    patched = Netlist(arguments.patched)
    release = Netlist(arguments.release)
    database = Netlist(arguments.database)
    functions = read_functions(arguments.liberty)
    patched_values = Simulation(patched, functions)
    release_values = Simulation(release, functions)
    patched_ends = patched_values.endpoints()
    release_ends = release_values.endpoints()

    # registers of the patched netlist that the release lacks, and the reverse
    patched_registers = {name for name, (master, _) in patched.cells.items() if kind(master) == "register"}
    release_registers = {name for name, (master, _) in release.cells.items() if kind(master) == "register"}
    added_registers = sorted(patched_registers - release_registers)
    removed_registers = sorted(release_registers - patched_registers)
    if removed_registers:
        sys.exit("the patched netlist drops registers, which this script does not remove: " + " ".join(removed_registers))

    # an input changes where simulation tells the two apart, or where a new
    # register reaches it, since random values can miss a rare difference
    tainted = set()
    front = [patched.cells[name][1][pin] for name in added_registers
             for pin in patched.cells[name][1] if is_output(patched.cells[name][0], pin)]
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in patched.loads.get(net, []):
            master, pins = patched.cells[name]
            if kind(master) in ("logic", "buffer"):
                front.extend(value for key, value in pins.items() if is_output(master, key))
    reached = {key for key in patched_ends
               if key[0] != "port" and patched.cells[key[0]][1][key[1]] in tainted}
    reached |= {key for key in patched_ends if key[0] == "port" and key[1] in tainted}
    simulated = {key for key, value in patched_ends.items() if release_ends.get(key) != value}
    folder = os.path.dirname(os.path.abspath(arguments.report))
    unproved = set()
    for key in sorted(reached - simulated):
        if key[0] in added_registers or key not in release_ends:
            continue
        if key[0] == "port":
            nets = (key[1], key[1])
        else:
            nets = (patched.cells[key[0]][1][key[1]], release.cells[key[0]][1][key[1]])
        if not proved_equal(patched, release, functions, nets[0], nets[1], folder):
            unproved.add(key)
    changed = sorted(key for key in simulated | unproved if key[0] not in added_registers)

    # release nets by signature, where the routed database still has the name
    database_values = Simulation(database, functions)
    known = {}
    for net in sorted(database.driver):
        if kind(database.cells[database.driver[net][0]][0]) in ("logic", "buffer"):
            value = database_values.net(net)
            if active(value):
                known.setdefault(value, net)

    # the cones: walk back from each changed input and each new register's
    # inputs until a boundary or a net that the database has
    new_cells = []
    new_nets = []
    seen_cells = set()
    net_reference = {}

    def reference(net):
        if net in net_reference:
            return net_reference[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            sys.exit(f"constant {net} on a copied pin")
        if net in patched.ports and patched.ports[net] == "input":
            result = ["port", net]
        elif net not in patched.driver:
            sys.exit(f"undriven net {net} in a copied cone")
        else:
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            sort = kind(master)
            signature = patched_values.net(net)
            if sort in ("register", "memory") and name not in added_registers:
                if name not in database.cells:
                    sys.exit(f"register {name} is not in the routed database")
                result = ["pin", name, pin]
            elif sort != "register" and signature in known and proved_equal(
                    patched, database, functions, net, known[signature], os.path.dirname(os.path.abspath(arguments.report))):
                result = ["net", known[signature]]
            else:
                result = ["new", f"{arguments.prefix}_net_{len(new_nets)}"]
                new_nets.append(net)
                net_reference[net] = result
                if sort != "register":
                    copy(name)
                return result
        net_reference[net] = result
        return result

    copied_pins = []

    def copy(name):
        if name in seen_cells:
            return
        seen_cells.add(name)
        master, pins = patched.cells[name]
        cell = f"{arguments.prefix}_cell_{len(new_cells)}"
        new_cells.append((cell, master, name))
        for pin, net in sorted(pins.items()):
            copied_pins.append((cell, pin, reference(net)))

    endpoint_edits = []
    for name, pin in changed:
        if name == "port":
            sys.exit(f"output port {pin} changed, which this script does not patch")
        net = patched.cells[name][1][pin]
        endpoint_edits.append((name, pin, reference(net)))

    flop_edits = []
    for name in added_registers:
        master, pins = patched.cells[name]
        if kind(master) != "register" or not function(master).startswith("DFF"):
            sys.exit(f"new register {name} is a {master}, which this script does not place")
        clock = patched_values.net(pins["CLK"])
        mates = sorted(other for other in patched_registers
                       if other not in added_registers and "CLK" in patched.cells[other][1]
                       and patched_values.net(patched.cells[other][1]["CLK"]) == clock
                       and function(patched.cells[other][0]).startswith("DFF"))
        if not mates:
            sys.exit(f"new register {name} has no clock mate")
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if is_output(master, pin):
                if net not in net_reference:
                    net_reference[net] = ["new", f"{arguments.prefix}_net_{len(new_nets)}"]
                    new_nets.append(net)
                connections.append((pin, net_reference[net]))
            else:
                connections.append((pin, reference(net)))
        flop_edits.append((name, master, connections, mates))

    # release cells that only fed the changed inputs, which the edits leave
    # without a load
    kept = {reference[1] for _, _, reference in copied_pins + endpoint_edits if reference[0] == "net"}
    cut = {(name, pin) for name, pin, _ in endpoint_edits}
    loads = {net: [load for load in found if load not in cut] for net, found in database.loads.items()}
    dead = set()
    front = sorted({database.cells[name][1][pin] for name, pin in cut})
    while front:
        net = front.pop()
        if net in kept or loads.get(net) or net in database.ports or net not in database.driver:
            continue
        name, _ = database.driver[net]
        master, pins = database.cells[name]
        if name in dead or kind(master) not in ("logic", "buffer", "tie"):
            continue
        outputs = [value for key, value in pins.items() if is_output(master, key)]
        if any(loads.get(value) or value in database.ports or value in kept for value in outputs):
            continue
        dead.add(name)
        for key, value in pins.items():
            if not is_output(master, key):
                loads[value] = [load for load in loads.get(value, []) if load[0] != name]
                front.append(value)

    return (patched, release, changed, simulated, unproved, sorted(dead), added_registers, new_cells, new_nets,
            copied_pins, endpoint_edits, flop_edits, database)


def tcl(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    text = str(item)
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    return "{" + text + "}"


def main():
    patched, release, changed, simulated, unproved, dead, added, cells, nets, pins, endpoints, flops, database = analyse()
    with open(arguments.edits, "w") as edits:
        edits.write("set eco_cells {\n")
        for cell, master, source in cells:
            edits.write(f"  {tcl([cell, master, source])}\n")
        edits.write("}\nset eco_nets {\n")
        for index, net in enumerate(nets):
            edits.write(f"  {tcl([f'{arguments.prefix}_net_{index}', net])}\n")
        edits.write("}\nset eco_pins {\n")
        for cell, pin, reference in pins:
            edits.write(f"  {tcl([cell, pin, reference])}\n")
        edits.write("}\nset eco_endpoints {\n")
        for name, pin, reference in endpoints:
            edits.write(f"  {tcl([name, pin, reference])}\n")
        edits.write("}\nset eco_dead {\n")
        for name in dead:
            edits.write(f"  {tcl(name)}\n")
        edits.write("}\nset eco_flops {\n")
        for name, master, connections, mates in flops:
            edits.write(f"  {tcl([name, master, connections, mates])}\n")
        edits.write("}\n")

    masters = Counter(master for _, master, _ in cells)
    with open(arguments.report, "w") as report:
        report.write(f"patched netlist  {len(patched.cells)} cells\n")
        report.write(f"release netlist  {len(release.cells)} cells\n")
        report.write(f"changed inputs   {len(changed)}\n")
        for name, pin in changed:
            how = "simulation" if (name, pin) in simulated else "new register, not proved equal"
            report.write(f"  {name} {pin} ({how})\n")
        report.write(f"new registers    {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        verdicts = Counter(verdict for _, _, verdict in proofs)
        report.write("proofs           " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items())) + "\n")
        report.write(f"cells copied     {len(cells)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"cells removed    {len(dead)}\n")
        for name in dead:
            report.write(f"  {name} {database.cells[name][0]}\n")
        report.write(f"nets created     {len(nets)}\n")
        touched = {reference[1] for _, _, reference in pins + endpoints if reference[0] in ("net", "port")}
        touched |= {database.cells[reference[1]][1].get(reference[2], f"{reference[1]} {reference[2]}")
                    for _, _, reference in pins + endpoints if reference[0] == "pin"}
        touched |= {database.cells[name][1][pin] for name, pin, _ in endpoints}
        touched |= {net for name in dead for net in database.cells[name][1].values()}
        report.write(f"predicted cells added    {len(cells) + len(flops)}\n")
        report.write(f"predicted cells removed  {len(dead)}\n")
        report.write(f"predicted nets rerouted  {len(nets) + len(touched) + 3 * len(flops)}"
                     f" ({len(nets)} new, {len(touched)} of the release, 3 for each new register)\n")
        boundary = sorted({tuple(reference) for _, _, reference in pins + [(a, b, c) for a, b, c in endpoints]
                           if reference[0] != "new"})
        report.write(f"nets reused      {len(boundary)}\n")
        for reference in boundary:
            report.write("  " + " ".join(reference) + "\n")
    print(open(arguments.report).read())


# deep cones need a deep stack, so the work runs in a thread of its own
outcome = []


def guarded():
    try:
        main()
        outcome.append(0)
    except SystemExit as stop:
        outcome.append(stop.code)


threading.stack_size(512 * 1024 * 1024)
sys.setrecursionlimit(1000000)
worker = threading.Thread(target=guarded)
worker.start()
worker.join()
sys.exit(outcome[0] if outcome else "the analysis stopped without a result")
