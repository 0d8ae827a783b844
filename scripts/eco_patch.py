#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

# A functional ECO on a routed database. The registers whose next state differs between the frozen
# netlist and the patched one are found by simulation, their fan-in cones are rebuilt in the routed
# netlist from the patched one, reusing every routed gate that computes the same gate of the same
# inputs, and the gates that no longer drive anything are swept.

VECTORS = 1 << 15
BUFFER_FUNCTIONS = {"A"}


def fail(message):
    print("eco_patch: " + message, file=sys.stderr)
    sys.exit(2)


# LIBERTY
def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r'\b(ff|latch|ff_bank)\s*\(', body))}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            pin_end = pin_start
            while depth and pin_end < len(body):
                if body[pin_end] == "{":
                    depth += 1
                elif body[pin_end] == "}":
                    depth -= 1
                pin_end += 1
            pin_body = body[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            direction = direction.group(1) if direction else ""
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction == "input":
                cell["inputs"].append(pin.group(1))
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', body):
            cell.setdefault("buses", []).append(bus.group(1))
        cells[name] = cell


block_sizes = {}


def read_lef(path, cells):
    macro = None
    pin = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name and pin is None:
            block_sizes[name] = (float(words[1]), float(words[3]))
        if words[0] == "MACRO":
            name = words[1]
            macro = {"inputs": [], "outputs": {}, "sequential": True, "liberty": False}
            cells[words[1]] = macro
        elif macro is not None and words[0] == "PIN":
            pin = words[1]
        elif macro is not None and pin and words[0] == "DIRECTION":
            if words[1] == "OUTPUT":
                macro["outputs"][pin] = None
            elif words[1] == "INPUT":
                macro["inputs"].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    while "'" in expression:
        expression = re.sub(r"(\w+|\([^()]*\))'", r"(~\1)", expression, count=1)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


class Function:
    def __init__(self, function, inputs):
        self.text = function
        self.inputs = inputs
        self.code = compile(python_expression(function), function, "eval")

    def __call__(self, values, mask):
        scope = dict(values)
        scope["ONES"] = mask
        return eval(self.code, {}, scope) & mask


# NETLISTS
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    def __init__(self):
        self.ports = {}           # name -> direction
        self.instances = {}       # name -> master
        self.pins = {}            # instance -> {pin: net}
        self.places = {}          # instance -> (x, y)
        self.escaped = set()      # instance and net names written with a backslash
        self.units = 1000
        self.halos = {}


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = [int(x) for x in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            else:
                netlist.ports[name] = direction
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "module")):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if name.startswith("\\"):
            netlist.escaped.add(plain(name))
        name = plain(name)
        netlist.instances[name] = master
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s*)|[^(){}]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("\\"):
                        netlist.escaped.add(plain(bit))
                    pins[f"{pin}[{index}]"] = plain(bit)
                continue
            if net.startswith("\\"):
                netlist.escaped.add(plain(net))
            pins[pin] = plain(net)
        netlist.pins[name] = pins
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                netlist.units = int(stripped.split()[3])
            if section is None:
                for key in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(key + " "):
                        section = key
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            if section == "COMPONENTS":
                parts = text.split()
                name, master = parts[1], parts[2]
                netlist.instances[name] = master
                netlist.pins.setdefault(name, {})
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    netlist.places[name] = (int(place.group(1)), int(place.group(2)))
                halo = re.search(r"\+ HALO (\d+)", text)
                if halo:
                    netlist.halos[name] = int(halo.group(1))
            elif section == "PINS":
                parts = text.split()
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                netlist.ports[parts[1]] = direction.group(1).lower() if direction else "input"
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    netlist.places["PIN " + parts[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                head = text.split(" + ")[0]
                name = head.split()[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst == "PIN":
                        continue
                    netlist.pins.setdefault(inst, {})[pin] = name
    return netlist


def def_plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def db_name(name, escaped):
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


# GRAPH
class Graph:
    """Drivers, loads and evaluation of one netlist, keyed by plain names."""

    def __init__(self, netlist, cells, rename=lambda name: name):
        self.netlist = netlist
        self.cells = cells
        self.rename = rename
        self.instances = {rename(name): master for name, master in netlist.instances.items()}
        self.pins = {rename(name): {pin: rename(net) for pin, net in pins.items()}
                     for name, pins in netlist.pins.items()}
        self.driver = {}
        self.loads = {}
        for inst, pins in self.pins.items():
            master = self.instances[inst]
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    fail(f"no Liberty cell {master} for {inst}")
                if pin in cell["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.ports = {rename(name): direction for name, direction in netlist.ports.items()}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)

    def is_sequential(self, inst):
        cell = self.cells[self.instances[inst]]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def leaf(self, net):
        """The identity of a cone's leaf, or None for a gate's output."""
        if net not in self.driver:
            return ("undriven", net)
        inst, pin = self.driver[net]
        if inst == "PORT":
            return ("port", net)
        if self.is_sequential(inst):
            return ("cell", inst, pin)
        return None


def function_of(cells, master, pin, cache={}):
    key = (master, pin)
    if key not in cache:
        cell = cells[master]
        cache[key] = Function(cell["outputs"][pin], cell["inputs"])
    return cache[key]


class Simulator:
    def __init__(self, graph, leaf_values, mask):
        self.graph = graph
        self.leaf_values = leaf_values
        self.mask = mask
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.graph.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_values(leaf)
                stack.pop()
                continue
            inst, pin = self.graph.driver[current]
            master = self.graph.instances[inst]
            function = function_of(self.graph.cells, master, pin)
            inputs = self.graph.pins[inst]
            missing = [inputs[name] for name in function.inputs
                       if name in inputs and inputs[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.values[inputs[name]] if name in inputs else 0 for name in function.inputs}
            self.values[current] = function(values, self.mask)
            stack.pop()
        return self.values[net]


def random_leaves(seed, mask):
    values = {}

    def lookup(leaf):
        if leaf not in values:
            generator = random.Random(f"{seed}:{leaf}")
            values[leaf] = generator.getrandbits(VECTORS) & mask
        return values[leaf]
    return lookup


# PROOF
# Each register whose inputs agree over the random vectors is proved unchanged by an SMT solver.
class Term:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        if isinstance(other, int):
            return self
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")

    def __rand__(self, other):
        return self.__and__(other)


class Writer:
    def __init__(self):
        self.lines = []
        self.leaves = {}
        self.names = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = f"l{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.leaves[key]

    def net(self, graph, tag, net):
        key = (tag, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            leaf = graph.leaf(current)
            if leaf is not None:
                self.names[(tag, current)] = self.leaf(leaf)
                stack.pop()
                continue
            inst, pin = graph.driver[current]
            master = graph.instances[inst]
            function = function_of(graph.cells, master, pin)
            inputs = graph.pins[inst]
            missing = [inputs[name] for name in function.inputs
                       if name in inputs and (tag, inputs[name]) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            values = {name: Term(self.names[(tag, inputs[name])]) if name in inputs else Term("false")
                      for name in function.inputs}
            scope = dict(values)
            scope["ONES"] = Term("true")
            term = eval(function.code, {}, scope)
            if isinstance(term, int):
                term = Term("true" if term else "false")
            name = f"{tag}{len(self.names)}"
            self.lines.append(f"(define-fun {name} () Bool {term.text})")
            self.names[(tag, current)] = name
            stack.pop()
        return self.names[key]


def prove_equal(pairs, old, new, work):
    """pairs: (label, old net, new net). Returns the labels that differ; fails on an undecided one."""
    writer = Writer()
    queries = []
    for label, old_net, new_net in pairs:
        queries.append((label, writer.net(old, "o", old_net), writer.net(new, "n", new_net)))
    lines = ["(set-logic QF_UF)"] + writer.lines
    for label, left, right in queries:
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    with open(work, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", "-T:600", work], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(queries)} queries: {result.stdout[:200]} {result.stderr[:200]}")
    return [label for (label, _, _), answer in zip(queries, answers) if answer == "sat"]


def prove_equal_complement(queries, routed, new, work):
    """queries: (label, routed net, patched net, ) with label[2] True for a complement. Returns the labels
    whose nets are not proved equal (or complementary)."""
    writer = Writer()
    items = []
    for label, routed_net, new_net in queries:
        items.append((label, writer.net(routed, "o", routed_net), writer.net(new, "n", new_net)))
    lines = ["(set-logic QF_UF)"] + writer.lines
    for label, left, right in items:
        right = f"(not {right})" if label[2] else right
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    with open(work, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not items:
        return []
    result = subprocess.run(["z3", "-smt2", "-T:1200", work], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(items) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(items)} queries: {result.stdout[:200]} {result.stderr[:200]}")
    return [label for (label, _, _), answer in zip(items, answers) if answer == "sat"]


# CHANGED REGISTERS
def changed_registers(old, new, mask, work):
    old_sim = Simulator(old, random_leaves(1, mask), mask)
    new_sim = Simulator(new, random_leaves(1, mask), mask)
    undecided = []
    changed = []
    added = []
    for inst, master in sorted(new.instances.items()):
        if not new.is_sequential(inst):
            continue
        if inst not in old.instances:
            added.append(inst)
            continue
        for pin in sorted(new.cells[master]["inputs"]):
            new_net = new.pins[inst].get(pin)
            old_net = old.pins[inst].get(pin)
            if (new_net is None) != (old_net is None):
                changed.append((inst, pin))
                continue
            if new_net is None:
                continue
            if new_sim.value(new_net) != old_sim.value(old_net):
                changed.append((inst, pin))
            else:
                undecided.append(((inst, pin), old_net, new_net))
    changed += prove_equal(undecided, old, new, work)
    removed = [inst for inst in old.instances if old.is_sequential(inst) and inst not in new.instances]
    outputs = []
    undecided = []
    for port, direction in new.ports.items():
        if direction == "output" and port in old.ports:
            if new_sim.value(port) != old_sim.value(port):
                outputs.append(port)
            else:
                undecided.append((port, port, port))
    for inst, master in new.instances.items():
        if master in new.cells and not new.cells[master].get("outputs") is None and inst in old.instances \
                and new.is_sequential(inst) and not new.cells[master].get("liberty", True):
            for pin in new.cells[master]["inputs"]:
                if pin in new.pins[inst] and pin in old.pins.get(inst, {}):
                    undecided.append(((inst, pin), old.pins[inst][pin], new.pins[inst][pin]))
    outputs += prove_equal(undecided, old, new, work + ".outputs")
    return changed, added, removed, outputs


# ROUTED NETLIST
def base_master(master):
    return re.sub(r"_\d+$", "", master)


def symmetric_orders(cells, master, pin):
    """Input orders under which the cell's output function is unchanged."""
    function = function_of(cells, master, pin)
    inputs = function.inputs
    if len(inputs) > 6:
        return [tuple(inputs)]
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    columns = {}
    for index, name in enumerate(inputs):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        columns[name] = column
    reference = function(columns, mask)
    orders = []
    for order in itertools.permutations(inputs):
        values = {name: columns[other] for name, other in zip(inputs, order)}
        if function(values, mask) == reference:
            orders.append(order)
    return orders


class Routed:
    def __init__(self, graph, cells):
        self.graph = graph
        self.cells = cells
        self.orders = {}
        self.index = {}
        self.root_cache = {}
        for inst, master in graph.instances.items():
            if graph.is_sequential(inst) or master not in cells:
                continue
            for pin in cells[master]["outputs"]:
                net = graph.pins[inst].get(pin)
                if net is None or self.is_buffer(master, pin):
                    continue
                key = self.key(master, pin, {name: self.root(graph.pins[inst].get(name)) for name in cells[master]["inputs"]})
                self.index.setdefault(key, net)

    def is_buffer(self, master, pin):
        return self.cells[master]["outputs"].get(pin) in BUFFER_FUNCTIONS

    def is_inverter(self, master, pin):
        function = self.cells[master]["outputs"].get(pin) or ""
        return function.replace(" ", "") in ("!A", "A'", "!(A)")

    def through_buffers(self, net):
        while True:
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return net
            inst, pin = driver
            master = self.graph.instances[inst]
            if not self.is_buffer(master, pin):
                return net
            net = self.graph.pins[inst]["A"]

    def root(self, net):
        if net is None:
            return None
        if net in self.root_cache:
            return self.root_cache[net]
        result = self.through_buffers(net)
        driver = self.graph.driver.get(result)
        if driver is not None and driver[0] != "PORT":
            inst, pin = driver
            master = self.graph.instances[inst]
            if self.is_inverter(master, pin):
                inner = self.through_buffers(self.graph.pins[inst]["A"])
                inner_driver = self.graph.driver.get(inner)
                if inner_driver is not None and inner_driver[0] != "PORT":
                    inner_inst, inner_pin = inner_driver
                    if self.is_inverter(self.graph.instances[inner_inst], inner_pin):
                        result = self.root(self.graph.pins[inner_inst]["A"])
        self.root_cache[net] = result
        return result

    def key(self, master, pin, inputs):
        base = base_master(master)
        orders = self.orders.get((base, pin))
        if orders is None:
            orders = symmetric_orders(self.cells, master, pin)
            self.orders[(base, pin)] = orders
        names = self.cells[master]["inputs"]
        candidates = []
        for order in orders:
            candidates.append(tuple((name, inputs.get(other)) for name, other in zip(names, order)))
        return (base, pin, min(candidates, key=lambda item: repr(item)))

    def family(self, net):
        """Nets equal to net through buffers and inverter pairs, net first. Delay cells are left out."""
        result = [net]
        index = 0

        def follow(net, inverters):
            outputs = []
            for inst, pin in self.graph.loads.get(net, []):
                master = self.graph.instances[inst]
                if pin != "A" or master.startswith("sg13g2_dlygate"):
                    continue
                for out_pin in self.cells[master]["outputs"]:
                    out_net = self.graph.pins[inst].get(out_pin)
                    if out_net is None:
                        continue
                    if self.is_buffer(master, out_pin):
                        outputs.append((out_net, inverters))
                    elif self.is_inverter(master, out_pin):
                        outputs.append((out_net, inverters + 1))
            return outputs

        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inverters = pending.pop(0)
            for out_net, count in follow(current, inverters):
                if out_net in seen or count > 2:
                    continue
                seen.add(out_net)
                pending.append((out_net, count % 2))
                if count % 2 == 0:
                    result.append(out_net)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the frozen release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="the frozen release's routed DEF")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block-lef", action="append", default=[], help="a hardened block's abstract")
    parser.add_argument("--tcl", required=True, help="the edits, as Tcl lists for the ECO stage")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", required=True, help="the [frozen] table of the ECO's sign-off configuration")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for path in args.block_lef:
        read_lef(path, cells)
    old_netlist = read_verilog(args.old)
    new_netlist = read_verilog(args.new)
    routed_netlist = read_def(args.routed)
    old = Graph(old_netlist, cells)
    new = Graph(new_netlist, cells)
    routed = Graph(routed_netlist, cells, rename=def_plain)
    mask = (1 << VECTORS) - 1
    units = routed_netlist.units

    # WHAT CHANGED
    changed, added, removed, outputs = changed_registers(old, new, mask, args.tcl + ".smt2")
    if removed:
        fail(f"registers removed by the patch are not handled: {removed[:5]}")
    if outputs:
        fail(f"outputs changed outside registers are not handled: {outputs[:5]}")
    for inst, pin in changed:
        if pin != "D":
            fail(f"{inst} changed on {pin}, only next-state changes are handled")
    for inst in added:
        if new.instances[inst] not in ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1"):
            fail(f"added register {inst} is a {new.instances[inst]}")
    missing = [inst for inst, _ in changed if inst not in routed.instances]
    if missing:
        fail(f"changed registers missing from the routed netlist: {missing[:5]}")

    # CONES
    view = Routed(routed, cells)
    made = {}          # patched net -> routed root net
    new_cells = []     # (name, master, {pin: patched net}, output pin, output net)
    reused = set()

    def leaf_in_routed(leaf):
        kind = leaf[0]
        if kind == "port":
            if leaf[1] not in routed.ports:
                fail(f"port {leaf[1]} is not in the routed netlist")
            return view.root(leaf[1])
        if kind == "cell":
            inst, pin = leaf[1], leaf[2]
            if inst in added:
                return f"{inst}/{pin}"
            net = routed.pins.get(inst, {}).get(pin)
            if net is None:
                fail(f"no routed net on {inst}/{pin}")
            return view.root(net)
        fail(f"unhandled leaf {leaf}")

    # FUNCTIONAL MATCHES
    # A net of the patched cones that some routed net computes too, by equal simulation and then
    # proof, is taken from the routed netlist, and so is its complement through one new inverter.
    # Only what has no match is built anew.
    cone_nets = []
    seen_nets = set()
    starts = [new.pins[inst]["D"] for inst, _ in changed]
    for inst in added:
        starts += [net for name, net in new.pins[inst].items() if name in cells[new.instances[inst]]["inputs"] and name != "CLK"]
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if new.leaf(net) is not None:
            continue
        cone_nets.append(net)
        inst, _ = new.driver[net]
        stack.extend(new.pins[inst][name] for name in cells[new.instances[inst]]["inputs"] if name in new.pins[inst])
    new_values = Simulator(new, random_leaves(1, mask), mask)
    routed_values = Simulator(routed, random_leaves(1, mask), mask)
    signatures = {}
    for net in routed.driver:
        value = routed_values.value(net)
        signatures.setdefault(value, [])
        root = view.root(net)
        if root not in signatures[value]:
            signatures[value].append(root)
    queries = []
    for net in cone_nets:
        value = new_values.value(net)
        ones = bin(value).count("1")
        if ones < 16 or ones > VECTORS - 16:
            continue
        for candidate in signatures.get(value, [])[:3]:
            queries.append(((net, candidate, False), candidate, net))
        for candidate in signatures.get(value ^ mask, [])[:3]:
            queries.append(((net, candidate, True), candidate, net))
    differ = set(prove_equal_complement(queries, routed, new, args.tcl + ".matches.smt2"))
    functional = {}
    for label, _, _ in queries:
        net, candidate, inverted = label
        if label in differ:
            continue
        if net not in functional or (functional[net][1] and not inverted):
            functional[net] = (candidate, inverted)

    def build(net):
        if net in made:
            return made[net]
        leaf = new.leaf(net)
        if leaf is not None:
            made[net] = leaf_in_routed(leaf)
            return made[net]
        inst, pin = new.driver[net]
        master = new.instances[inst]
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            made[net] = ("tie", master)
            return made[net]
        if net in functional:
            candidate, inverted = functional[net]
            if not inverted:
                made[net] = candidate
                reused.add(candidate)
                return candidate
            name = "eco_" + inst.strip("_")
            output = "eco_net_" + inst.strip("_")
            new_cells.append({"name": name, "master": "sg13g2_inv_1", "inputs": {"A": candidate}, "pin": "Y", "net": output})
            reused.add(candidate)
            made[net] = output
            return output
        inputs = {name: build(new.pins[inst][name]) for name in cells[master]["inputs"] if name in new.pins[inst]}
        # Synthesis's buffers come along, since they carry the fanout that it planned.
        key = view.key(master, pin, inputs)
        if key in view.index and not view.is_buffer(master, pin):
            made[net] = view.root(view.index[key])
            reused.add(made[net])
            return made[net]
        name = "eco_" + inst.strip("_")
        output = "eco_net_" + inst.strip("_")
        new_cells.append({"name": name, "master": master, "inputs": inputs, "pin": pin, "net": output})
        view.index[key] = output
        made[net] = output
        return output

    targets = {}
    for inst, pin in changed:
        targets[inst] = build(new.pins[inst]["D"])
    added_cells = []
    for inst in added:
        connections = {}
        for name in cells[new.instances[inst]]["inputs"]:
            if name in new.pins[inst] and name != "CLK":
                connections[name] = build(new.pins[inst][name])
        added_cells.append({"name": inst, "master": new.instances[inst], "inputs": connections,
                            "outputs": {pin: net for pin, net in new.pins[inst].items()
                                        if pin in cells[new.instances[inst]]["outputs"]}})

    # SWEEP
    # Loads that are left once the changed registers take their new inputs; a diode is no load.
    loads = {net: [(inst, pin) for inst, pin in items if not routed.instances[inst].startswith("sg13g2_antennanp")]
             for net, items in routed.loads.items()}
    for inst in targets:
        old_net = routed.pins[inst]["D"]
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (inst, "D")]
    used = set()
    for cell in new_cells:
        used.update(net for net in cell["inputs"].values() if isinstance(net, str))
    for cell in added_cells:
        used.update(net for net in cell["inputs"].values() if isinstance(net, str))
    used.update(targets.values())
    dead = []
    dead_set = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for inst, master in routed.instances.items():
            if inst in dead_set or master not in cells or routed.is_sequential(inst):
                continue
            outputs_of = [routed.pins[inst].get(pin) for pin in cells[master]["outputs"]]
            outputs_of = [net for net in outputs_of if net is not None]
            if not outputs_of:
                continue
            if any(loads.get(net) or net in routed.ports or net in used for net in outputs_of):
                continue
            if any(routed.netlist.ports.get(net) for net in outputs_of):
                continue
            dead.append(inst)
            dead_set.add(inst)
            changed_any = True
            for pin, net in routed.pins[inst].items():
                if pin in cells[master]["outputs"]:
                    continue
                loads[net] = [item for item in loads.get(net, []) if item[0] != inst]
    dead_nets = set()
    for inst in dead:
        master = routed.instances[inst]
        for pin in cells[master]["outputs"]:
            net = routed.pins[inst].get(pin)
            if net is not None:
                dead_nets.add(net)
    diodes = sorted(inst for inst, master in routed.instances.items()
                    if master.startswith("sg13g2_antennanp")
                    and any(net in dead_nets for net in routed.pins[inst].values()))

    # WRITE
    def physical(net, near):
        """A routed net for a new load: the member of the net's buffer family nearest the load."""
        if isinstance(net, tuple):
            return net
        if net.startswith("eco_net_") or "/" in net:
            return net
        members = [member for member in view.family(net) if member not in dead_nets]
        if not members:
            fail(f"net {net} has no live member")
        if near is None or len(members) == 1:
            return members[0]

        def distance(member):
            place = source_place(member)
            if place is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(members, key=distance)

    def source_place(net):
        """Where a routed net starts: its driver, its port, or for a block's pin the mean of its loads."""
        driver = routed.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return routed_netlist.places.get("PIN " + raw_net.get(net, net))
        if routed.instances[driver[0]] in block_sizes:
            points = [routed_netlist.places.get(raw_name[inst]) for inst, _ in routed.loads.get(net, [])
                      if routed.instances[inst] not in block_sizes]
            points = [point for point in points if point is not None]
            if not points:
                return None
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return routed_netlist.places.get(raw_name[driver[0]])

    raw_name = {def_plain(name): name for name in routed_netlist.instances}
    raw_net = {}
    for inst, pins in routed_netlist.pins.items():
        for pin, net in pins.items():
            raw_net[def_plain(net)] = net
    for port in routed_netlist.ports:
        raw_net[def_plain(port)] = port

    def tcl_net(net):
        if isinstance(net, tuple):
            return "TIE:" + ("1" if net[1] == "sg13g2_tiehi" else "0")
        if net.startswith("eco_net_"):
            return net
        if "/" in net:
            inst, pin = net.rsplit("/", 1)
            return "Q:" + db_name(inst, inst in new_netlist.escaped) + "/" + pin
        return raw_net[net]

    def place_of(name):
        return routed_netlist.places.get(raw_name.get(name, ""))

    anchors = {}
    for inst, net in targets.items():
        anchors.setdefault(net, []).append(raw_name[inst])
    # New gates sit near the changed registers that they feed, directly or through other new gates.
    consumers = {}
    for cell in new_cells:
        for net in cell["inputs"].values():
            if isinstance(net, str):
                consumers.setdefault(net, []).append(cell["net"])
    for cell in added_cells:
        for net in cell["inputs"].values():
            if isinstance(net, str):
                consumers.setdefault(net, []).append(cell["name"])
    # ANCHORS
    # Each new cell is put at the mean place of the changed registers that it feeds through other
    # new cells. A new register and the cells that feed only it take the places of those its output
    # feeds.
    def registers_fed(net, seen):
        result = set()
        for inst, target in targets.items():
            if target == net:
                result.add(raw_name[inst])
        for consumer in consumers.get(net, []):
            if consumer in seen:
                continue
            seen.add(consumer)
            if consumer.startswith("eco_net_"):
                result |= registers_fed(consumer, seen)
            else:
                result |= registers_fed(consumer + "/Q", seen)
        return result

    def mean_place(names):
        places = [routed_netlist.places.get(name) for name in names]
        places = [place for place in places if place is not None]
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    near_cell = {cell["name"]: mean_place(registers_fed(cell["net"], set())) for cell in new_cells}
    near_register = {cell["name"]: mean_place(registers_fed(cell["name"] + "/Q", set())) for cell in added_cells}

    # PLACES
    # A new cell stands at the mean place of the changed registers that it feeds, so that a cone sits
    # beside its register and the long wires stay on the routed drivers that reach it.
    places = dict(near_cell)
    places.update(near_register)

    lines = []
    lines.append("set eco_changed {")
    for inst, net in sorted(targets.items()):
        near = place_of(inst)
        lines.append("  {%s {%s}}" % ("{" + raw_name[inst] + "}", tcl_net(physical(net, near))))
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in new_cells:
        pins = " ".join("%s {%s}" % (pin, tcl_net(physical(net, near_cell[cell["name"]])))
                        for pin, net in sorted(cell["inputs"].items()))
        lines.append("  {%s %s %s %s {%s}}" % (cell["name"], cell["master"], cell["pin"], cell["net"], pins))
    lines.append("}")
    lines.append("set eco_registers {")
    for cell in added_cells:
        name = db_name(cell["name"], cell["name"] in new_netlist.escaped)
        pins = " ".join("%s {%s}" % (pin, tcl_net(physical(net, near_register[cell["name"]])))
                        for pin, net in sorted(cell["inputs"].items()))
        lines.append("  {{%s} %s {%s}}" % (name, cell["master"], pins))
    lines.append("}")
    lines.append("set eco_dead {")
    for inst in dead + diodes:
        lines.append("  {%s}" % raw_name[inst])
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.tcl, "a") as handle:
        handle.write("set eco_anchors {\n")
        for cell in new_cells:
            names = sorted(registers_fed(cell["net"], set()))
            if not names:
                fail(f"{cell['name']} feeds no changed register")
            handle.write("  {%s {%s}}\n" % (cell["name"], " ".join("{%s}" % name for name in names)))
        for cell in added_cells:
            names = sorted(registers_fed(cell["name"] + "/Q", set()))
            if not names:
                fail(f"{cell['name']} feeds no changed register")
            name = db_name(cell["name"], cell["name"] in new_netlist.escaped)
            handle.write("  {{%s} {%s}}\n" % (name, " ".join("{%s}" % name for name in names)))
        handle.write("}\n")
        handle.write("set eco_places {\n")
        for cell in new_cells:
            x, y = places[cell["name"]]
            handle.write("  {%s %.3f %.3f}\n" % (cell["name"], x / units, y / units))
        for cell in added_cells:
            x, y = places[cell["name"]]
            name = db_name(cell["name"], cell["name"] in new_netlist.escaped)
            handle.write("  {{%s} %.3f %.3f}\n" % (name, x / units, y / units))
        handle.write("}\n")
        handle.write("set eco_register_outputs {\n")
        for cell in added_cells:
            name = db_name(cell["name"], cell["name"] in new_netlist.escaped)
            for pin, net in sorted(cell["outputs"].items()):
                handle.write("  {{%s} %s {%s}}\n" % (name, pin, db_name(net, net in new_netlist.escaped)))
        handle.write("}\n")

    # FROZEN TABLE
    with open(args.frozen, "w") as handle:
        handle.write("# Written by scripts/eco_patch.py (make build/top_eco/patch.tcl) from the frozen and patched\n"
                     "# netlists and release 1.0's routed top. make fails when this copy differs from it.\n")
        handle.write("[frozen]\n")
        handle.write('start = "build/top/final.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write("except = [\n")
        handle.write('  "u_results.pin_mask*",\n')
        handle.write('  "eco_clock_leaf_*",\n')
        for inst in dead + diodes:
            handle.write('  "%s",\n' % inst)
        handle.write("]\n")
        handle.write('reason = "the pin mask registers and their leaf buffers are added to the clock tree, and the '
                     'listed gates of the frozen netlist drive nothing once the changed registers take their new cones"\n')

    summary = {
        "changed_registers": sorted(inst for inst, _ in changed),
        "added_registers": added,
        "new_gates": len(new_cells),
        "reused_nets": len(reused),
        "dead_cells": dead,
        "dead_diodes": diodes,
        "new_gate_masters": sorted({cell["master"] for cell in new_cells}),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"functional matches {len(functional)} of {len(cone_nets)} cone nets ({len(queries)} queries)")
    print(f"changed registers {len(changed)}, added registers {len(added)}, new gates {len(new_cells)}, "
          f"reused routed nets {len(reused)}, dead cells {len(dead)}, dead diodes {len(diodes)}")


if __name__ == "__main__":
    main()
