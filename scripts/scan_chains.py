import re
from collections import defaultdict

# Spare cells for metal-only changes, made by the layout. An ECO that takes one keeps its name
# and lists it in its taken file, so only that file tells a taken spare from a free one.
SPARE = re.compile(r"spare_([a-z0-9]+)_\d+")
SPARE_FLOP = re.compile(r"spare_flop_\d+")


def read_taken(path):
    """Instance names of a taken-spares file, one a line, with '#' comments."""
    names = []
    for line in open(path):
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name)
    return names


# LIBERTY
def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|\}', text):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cells[stack[-1][1]] = {"outputs": {}, "inputs": set(), "gate": False, "flop": False}
            continue
        if attribute is None:
            if stack:
                stack.pop()
            continue
        cell = next((name for kind, name in stack if kind == "cell"), None)
        if cell is None:
            continue
        info = cells[cell]
        value = value.strip().strip('"')
        kind, name = stack[-1]
        if attribute == "clock_gating_integrated_cell":
            info["gate"] = True
        elif kind == "ff":
            info["flop"] = True
        elif kind in ("pin", "bus") and attribute == "direction":
            if value == "output":
                info["outputs"].setdefault(name, None)
            elif value == "input":
                info["inputs"].add(name)
        elif kind == "pin" and attribute == "function":
            info["outputs"][name] = value


def follower(info):
    """Input pin and inversion of a one-input buffer or inverter, else None."""
    if len(info["outputs"]) != 1 or len(info["inputs"]) != 1 or info["flop"] or info["gate"]:
        return None
    function = next(iter(info["outputs"].values())) or ""
    pin = next(iter(info["inputs"]))
    function = function.replace(" ", "").replace("(", "").replace(")", "")
    if function == pin:
        return pin, False
    if function in (f"!{pin}", f"{pin}'"):
        return pin, True
    return None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.=:#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name to direction
        self.ranges = {}         # vector name to (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits, msb first]})
        self.assigns = []        # (lhs bit, rhs bit)


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while tokens[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    name = name_of(take())
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            else:
                master = name_of(word)
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = name_of(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, instance, pins))
        take("endmodule")
    return modules


# TRACING
class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.readers = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.problems = []
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
            self.readers[right].append(("assign", left))
        for master, name, pins in module.instances:
            if master in blocks:
                for pin, bits in pins.items():
                    if pin == "scan_out":
                        for offset, bit in enumerate(bits):
                            self.drivers[bit] = ("block", name, master, len(bits) - 1 - offset)
                    else:
                        for bit in bits:
                            self.readers[bit].append((name, pin))
                continue
            info = cells.get(master)
            if info is None:
                self.problems.append(f"{name}: cell {master} is in no Liberty file")
                continue
            for pin, bits in pins.items():
                if pin in info["outputs"]:
                    for bit in bits:
                        self.drivers[bit] = ("cell", name, master, pin)
                elif pin in info["inputs"]:
                    for bit in bits:
                        self.readers[bit].append((name, pin))
            if info["flop"]:
                self.flops[name] = (master, pins)
            elif info["gate"]:
                self.gates[name] = (master, pins)
        self.instances = {name: (master, pins) for master, name, pins in module.instances}

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit):
        """Follow buffers, inverters and assigns back to what drives the bit."""
        inverted = False
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            if bit.startswith("1'b"):
                return ("constant", bit), inverted
            driver = self.drivers.get(bit)
            if driver is None:
                name = bit.split("[")[0]
                if self.module.ports.get(name) == "input":
                    return ("port", bit), inverted
                return ("undriven", bit), inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "block":
                return driver, inverted
            _, name, master, pin = driver
            info = self.cells[master]
            if name in self.flops and pin == "Q":
                return ("flop", name), inverted
            if name in self.gates:
                return ("gate", name), inverted
            if info["outputs"].get(pin) in ("0", "1"):
                return ("constant", f"1'b{info['outputs'][pin]}"), inverted
            through = follower(info)
            if through is None:
                return ("logic", name), inverted
            inverted ^= through[1]
            bit = self.net(name, through[0])
        return ("loop", bit), inverted

    def spare_faults(self, name):
        """What keeps a spare from being free: an input not on a tie of its own, or an output with a load."""
        master, pins = self.instances[name]
        info = self.cells[master]
        faults = []
        for pin in sorted(info["inputs"]):
            bits = pins.get(pin, [])
            driver = self.drivers.get(bits[0]) if len(bits) == 1 else None
            tie = driver is not None and driver[0] == "cell" \
                and self.cells[driver[2]]["outputs"].get(driver[3]) in ("0", "1")
            if not tie:
                faults.append(f"{pin} is not on a tie cell")
            elif {reader for reader, _ in self.readers[bits[0]]} != {name}:
                faults.append(f"{pin} shares its tie with other cells")
        for pin in sorted(info["outputs"]):
            for bit in pins.get(pin, []):
                if self.readers.get(bit) or self.module.ports.get(bit.split("[")[0]) == "output":
                    faults.append(f"{pin} drives a load")
        return faults

    def clock_root(self, instance):
        bit = self.net(instance, "CLK")
        for _ in range(64):
            (kind, what), inverted = self.source(bit)
            if kind == "gate":
                bit = self.net(what, "CLK")
                continue
            return what if kind == "port" and not inverted else f"{kind} {what}"
        return "unresolved"

    def chain(self, index):
        """Flops from scan_out[index] back to its scan input, in shift order."""
        flops = []
        inverted = False
        bit = f"scan_out[{index}]"
        while True:
            (kind, *what), flip = self.source(bit)
            inverted ^= flip
            if kind == "flop":
                name = what[0]
                if name in flops:
                    return None, flops[::-1], inverted, f"loop at {name}"
                flops.append(name)
                bit = self.net(name, "SCD")
                continue
            if kind == "block":
                name, master, port = what
                inner = self.blocks[master]["table"][port]
                flops.append((name, master, port))
                inverted ^= inner["inverted"]
                if inner["source"] is None:
                    return None, flops[::-1], inverted, f"{name} chain {port} has no scan input"
                bit = self.instances[name][1]["scan_in"][self.blocks[master]["chains"] - 1 - inner["source"]]
                continue
            flops.reverse()
            match = re.fullmatch(r"scan_in\[(\d+)\]", what[0]) if kind == "port" else None
            if match:
                return int(match.group(1)), flops, inverted, None
            return None, flops, inverted, f"starts at {kind} {what[0]}"

    def length(self, flops):
        total = 0
        for item in flops:
            if isinstance(item, tuple):
                total += self.blocks[item[1]]["table"][item[2]]["length"]
            else:
                total += 1
        return total


def trace(module, cells, count, clocks, blocks, taken=None):
    """Chain table of a netlist: each scan_out bit traced back to its scan input."""
    design = Design(module, cells, blocks)
    problems = list(design.problems)
    spares = sorted(name for _, name, _ in module.instances if SPARE.fullmatch(name))
    free = set(spares) - set(taken or [])

    # CHAINS
    table = []
    on_chain = {}
    for index in range(count):
        source, flops, inverted, problem = design.chain(index)
        if problem:
            problems.append(f"scan_out[{index}]: {problem}")
        elif source != index:
            problems.append(f"scan_out[{index}] is fed from scan_in[{source}]")
        roots = {design.clock_root(flop) for flop in flops if isinstance(flop, str)}
        roots |= {blocks[flop[1]]["table"][flop[2]]["clock"] for flop in flops if isinstance(flop, tuple)}
        roots = sorted(str(root) for root in roots)
        for flop in flops:
            if isinstance(flop, str):
                if flop in on_chain:
                    problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clocks {', '.join(roots)}")
        if index in clocks and roots != [clocks[index]]:
            problems.append(f"chain {index} is clocked by {', '.join(roots) or 'nothing'}, not {clocks[index]}")
        names = [flop if isinstance(flop, str) else f"{flop[0]}/scan_out[{flop[2]}]" for flop in flops]
        table.append({"index": index, "source": source, "length": design.length(flops), "inverted": inverted,
                      "clock": roots[0] if len(roots) == 1 else None,
                      "first": names[0] if names else None, "last": names[-1] if names else None})

    # SPARES
    # Only the spares off the taken list are exempt, and a taken one is judged as a functional
    # cell. A used spare missing from the list fails as a free one, and a listed spare that is
    # still free fails too, so the list cannot drift from the netlist.
    unlisted = " (not on the taken list)" if taken is not None else ""
    for name in sorted(free):
        if name in on_chain:
            problems.append(f"spare {name} is on chain {on_chain[name]}{unlisted}")
        for fault in design.spare_faults(name):
            problems.append(f"spare {name}: {fault}{unlisted}")
    for name in taken or []:
        if name not in spares:
            problems.append(f"taken spare {name} is not a spare of {module.name}")
        elif not design.spare_faults(name):
            problems.append(f"taken spare {name} is still free, with no load and every input on its own tie")
    spare_flops = {name for name in free if SPARE_FLOP.fullmatch(name) and name in design.flops}

    # FLOPS OFF THE CHAINS
    for flop in sorted(set(design.flops) - set(on_chain) - spare_flops):
        master, pins = design.flops[flop]
        kind = "scan flop" if "SCD" in pins else f"flop ({master}) without scan"
        problems.append(f"{kind} {flop} is on no chain")

    # TEST ENABLES
    for name in list(design.flops) + list(design.gates):
        master, pins = design.instances[name]
        if "SCE" not in pins or name in spare_flops:
            continue
        (kind, what), inverted = design.source(design.net(name, "SCE"))
        if (kind, what, inverted) != ("port", "scan_en", False):
            problems.append(f"{name}: SCE comes from {kind} {what}, not scan_en")

    block_flops = sum(blocks[master]["flops"] for master, _, _ in module.instances if master in blocks)
    return {"top": module.name, "chains": table, "flops": len(design.flops) - len(spare_flops) + block_flops,
            "spares": len(spares), "taken": None if taken is None else len(set(spares) - free), "spare_flops": len(spare_flops),
            "problems": problems}


def block_entry(result):
    return {"chains": len(result["chains"]), "table": {chain["index"]: chain for chain in result["chains"]},
            "flops": result["flops"]}
