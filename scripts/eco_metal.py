#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402
from eco_patch import fail  # noqa: E402

# A metal-only change on a routed database. Each register whose next state differs between the
# frozen netlist and the patched one gets a rectification point in its routed cone: a net whose
# value, replaced by a small function of routed nets, gives the patched next state. The functions
# are made from spare cells only, so no cell is added, removed, moved or resized.

SPARE = re.compile(r"spare_(nand2|nor2|inv|buf|mux2)_\d+")
DEPTH = 5
REACH = 12
# A second gate is worth this much added wire, about its delay in a slow-corner Metal2 wire.
GATE_WIRE = 150.0

# KINDS
# The gates a spare of each kind can make, with the pins that take the gate's inputs. An input
# that the gate leaves unused stays on the spare's own tie: high on a NAND2, low on a NOR2.
MAKES = {
    "INV": {"inv": ["A"], "nand2": ["A"], "nor2": ["A"]},
    "BUF": {"buf": ["A"]},
    "NAND2": {"nand2": ["A", "B"]},
    "NOR2": {"nor2": ["A", "B"]},
    "MUX2": {"mux2": ["A0", "A1", "S"]},
}
OUTPUT = {"inv": "Y", "nand2": "Y", "nor2": "Y", "buf": "X", "mux2": "X"}


def evaluate(gate, values, mask):
    if gate == "INV":
        return ~values[0] & mask
    if gate == "BUF":
        return values[0]
    if gate == "NAND2":
        return ~(values[0] & values[1]) & mask
    if gate == "NOR2":
        return ~(values[0] | values[1]) & mask
    if gate == "MUX2":
        return (values[1] & values[2]) | (values[0] & ~values[2] & mask)
    fail(f"unknown gate {gate}")


EXTRA = []


def counterexample(edited, new, inst):
    """Leaf values under which the edited register's next state differs from the patched one."""
    writer = base.Writer()
    left = writer.net(edited, "o", edited.pins[inst]["D"])
    right = writer.net(new, "n", new.pins[inst]["D"])
    names = {name: key for key, name in writer.leaves.items()}
    text = "\n".join(["(set-logic QF_UF)"] + writer.lines + [f"(assert (not (= {left} {right})))", "(check-sat)",
                      "(get-value (" + " ".join(names) + "))"]) + "\n"
    result = base.subprocess.run(["z3", "-smt2", "-T:600", "-in"], input=text, capture_output=True, text=True)
    if not result.stdout.startswith("sat"):
        fail(f"no counterexample for {inst}: {result.stdout[:200]} {result.stderr[:200]}")
    return {names[name]: int(value == "true") for name, value in re.findall(r"\((l\d+) (true|false)\)", result.stdout)}


def biased_leaves(seed, mask):
    """Random leaf values, a third of the vectors at even odds, a third mostly 1 and a third mostly
    0, so that wide ANDs and ORs (a complete set of results, say) take both values."""
    third = base.VECTORS // 3
    even = (1 << third) - 1
    high = ((1 << (2 * third)) - 1) ^ even
    low = mask ^ even ^ high
    values = {}

    def lookup(leaf):
        if leaf not in values:
            generator = base.random.Random(f"{seed}:{leaf}")
            draws = [generator.getrandbits(base.VECTORS) for _ in range(5)]
            anyone = draws[0] | draws[1] | draws[2] | draws[3] | draws[4]
            every = draws[0] & draws[1] & draws[2] & draws[3] & draws[4]
            value = (draws[0] & even) | (anyone & high) | (every & low)
            for index, example in enumerate(EXTRA):
                value |= example.get(leaf, 0) << (base.VECTORS + index)
            values[leaf] = value & mask
        return values[leaf]
    return lookup


class Forced(base.Simulator):
    """A simulator in which some nets hold given values."""

    def __init__(self, graph, leaf_values, mask, forced):
        super().__init__(graph, leaf_values, mask)
        self.values = dict(forced)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the frozen release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="the frozen release's routed DEF")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="the standard cells' LEF, for sizes")
    parser.add_argument("--block-lef", action="append", default=[], help="a hardened block's abstract")
    parser.add_argument("--tcl", required=True, help="the edits, as Tcl lists for the metal stage")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--taken", required=True, help="the list of taken spares")
    parser.add_argument("--frozen", required=True, help="the [frozen] table of the change's sign-off configuration")
    parser.add_argument("--sdc", required=True, help="the constraints, for the fanout limit")
    args = parser.parse_args()
    limits = re.findall(r"^\s*set_max_fanout\s+(\d+)", open(args.sdc).read(), flags=re.M)
    if len(limits) != 1:
        fail(f"{args.sdc}: {len(limits)} set_max_fanout commands, one expected")
    max_fanout = int(limits[0])

    cells = {}
    for path in args.liberty:
        base.read_liberty(path, cells)
    for path in args.block_lef:
        base.read_lef(path, cells)
    sizes = {}
    for path in args.cell_lef:
        base.read_lef(path, {})
    sizes = dict(base.block_sizes)
    old_netlist = base.read_verilog(args.old)
    new_netlist = base.read_verilog(args.new)
    routed_netlist = base.read_def(args.routed)
    old = base.Graph(old_netlist, cells)
    new = base.Graph(new_netlist, cells)
    routed = base.Graph(routed_netlist, cells, rename=base.def_plain)
    mask = (1 << base.VECTORS) - 1
    units = routed_netlist.units
    raw_name = {base.def_plain(name): name for name in routed_netlist.instances}
    raw_net = {}
    for pins in routed_netlist.pins.values():
        for net in pins.values():
            raw_net[base.def_plain(net)] = net
    for port in routed_netlist.ports:
        raw_net[base.def_plain(port)] = port

    # WHAT CHANGED
    changed, added, removed, outputs = base.changed_registers(old, new, mask, args.tcl + ".smt2")
    if added or removed:
        fail(f"registers added {added[:5]} or removed {removed[:5]}: a metal-only change has no spare flop for them")
    if outputs:
        fail(f"outputs changed outside registers are not handled: {outputs[:5]}")
    for inst, pin in changed:
        if pin != "D":
            fail(f"{inst} changed on {pin}, only next-state changes are handled")
        if inst not in routed.instances:
            fail(f"changed register {inst} is not in the routed netlist")
    if not changed:
        fail("no register changed")

    # PLACES
    def centre(inst):
        place = routed_netlist.places.get(raw_name[inst])
        if place is None:
            fail(f"{inst} has no place")
        width, height = sizes.get(routed.instances[inst], (0.0, 0.0))
        return (place[0] / units + width / 2, place[1] / units + height / 2)

    def pin_places(net):
        places = []
        driver = routed.driver.get(net)
        for inst, _ in ([driver] if driver else []) + routed.loads.get(net, []):
            if inst == "PORT":
                place = routed_netlist.places.get("PIN " + raw_net.get(net, net))
                if place is not None:
                    places.append((place[0] / units, place[1] / units))
            else:
                places.append(centre(inst))
        return places

    def length(places):
        if len(places) < 2:
            return 0.0
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # FREE SPARES
    # A spare is free when each input is on a net of its own ties and its output drives nothing.
    free = {}
    for inst, master in routed.instances.items():
        match = SPARE.fullmatch(inst)
        if not match:
            continue
        kind = match.group(1)
        pins = routed.pins[inst]
        output = OUTPUT[kind]
        inputs_tied = all(pins.get(pin, "").startswith(inst + "_") for pin in cells[master]["inputs"])
        if inputs_tied and not routed.loads.get(pins.get(output, ""), []):
            free[inst] = kind
    print(f"free spares: {len(free)} " + " ".join(
        f"{kind} {sum(1 for value in free.values() if value == kind)}" for kind in OUTPUT))

    # SUPPORTS
    def support(graph, net, seen=None):
        leaves = set()
        stack = [net]
        seen = set() if seen is None else seen
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = graph.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            inst, _ = graph.driver[current]
            master = graph.instances[inst]
            stack.extend(graph.pins[inst][name] for name in cells[master]["inputs"] if name in graph.pins[inst])
        return leaves

    def leaf_net(leaf):
        if leaf[0] == "port":
            return leaf[1]
        if leaf[0] == "cell":
            net = routed.pins.get(leaf[1], {}).get(leaf[2])
            if net is None:
                fail(f"no routed net on {leaf[1]}/{leaf[2]}")
            return net
        fail(f"unhandled leaf {leaf}")

    def cone(net):
        """Gate outputs in the fan-in cone of net, nearest first, down to DEPTH gates."""
        result = []
        level = [net]
        seen = {net}
        for _ in range(DEPTH):
            following = []
            for current in level:
                if routed.leaf(current) is not None:
                    continue
                result.append(current)
                inst, _ = routed.driver[current]
                for name in cells[routed.instances[inst]]["inputs"]:
                    child = routed.pins[inst].get(name)
                    if child is not None and child not in seen:
                        seen.add(child)
                        following.append(child)
            level = following
        return result

    def fanout(net):
        """The nets and register pins that net reaches through gates."""
        nets = set()
        sinks = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            for inst, pin in routed.loads.get(current, []):
                master = routed.instances[inst]
                if routed.is_sequential(inst):
                    sinks.add((inst, pin))
                    continue
                for out_pin in cells[master]["outputs"]:
                    out_net = routed.pins[inst].get(out_pin)
                    if out_net is not None:
                        stack.append(out_net)
            if current in routed.ports and routed.ports[current] == "output":
                sinks.add(("PORT", current))
        return nets, sinks

    def closure(leaf_nets, blocked):
        """Routed nets computed from leaf_nets alone, through at most REACH gates."""
        pool = set(leaf_nets)
        frontier = set(leaf_nets)
        for _ in range(REACH):
            following = set()
            for net in frontier:
                for inst, _ in routed.loads.get(net, []):
                    if routed.is_sequential(inst) or SPARE.fullmatch(inst):
                        continue
                    master = routed.instances[inst]
                    inputs = [routed.pins[inst].get(name) for name in cells[master]["inputs"]]
                    if any(name is None or name not in pool for name in inputs):
                        continue
                    for out_pin in cells[master]["outputs"]:
                        out_net = routed.pins[inst].get(out_pin)
                        if out_net is not None and out_net not in pool and out_net not in blocked:
                            following.add(out_net)
            pool |= following
            frontier = following
        return sorted(pool)

    # RECTIFICATION
    # For a point p in the register's cone, the next state with p held at 0 and at 1 tells where p
    # matters (care) and what it must be there (need). A function of routed nets that equals need
    # wherever p matters rectifies the register when it drives p's loads. A second gate is only ever
    # an inverter on one input of the first.
    for attempt in range(64):
        mask = (1 << (base.VECTORS + len(EXTRA))) - 1
        new_values = base.Simulator(new, biased_leaves(1, mask), mask)
        routed_values = base.Simulator(routed, biased_leaves(1, mask), mask)

        def search(point, care, need, pool, two):
            found = []
            values = [((net,), routed_values.value(net) & care) for net in pool]
            if two:
                values += [(("INV", net), ~routed_values.value(net) & care) for net in pool]
            by_value = {}
            for net, value in values:
                by_value.setdefault(value, []).append(net)
            for net in by_value.get(need, []):
                if len(net) == 1:
                    found.append((0, point, "WIRE", [net]))
                else:
                    found.append((1, point, "INV", [(net[1],)]))
            if not two:
                for net in by_value.get(~need & care, []):
                    found.append((1, point, "INV", [net]))
            for index, (first, first_value) in enumerate(values):
                for second, second_value in values[index + 1:]:
                    gates = 1 + len(first) - 1 + len(second) - 1
                    if gates != (2 if two else 1):
                        continue
                    if ~(first_value & second_value) & care == need:
                        found.append((gates, point, "NAND2", [first, second]))
                    if ~(first_value | second_value) & care == need:
                        found.append((gates, point, "NOR2", [first, second]))
            for select, select_value in values:
                ones = select_value & care
                zeros = ~select_value & care
                if not ones or not zeros:
                    continue
                lows = {}
                for net, value in values:
                    lows.setdefault(value & zeros, []).append(net)
                for high, high_value in values:
                    if (high_value ^ need) & ones:
                        continue
                    for low in lows.get(need & zeros, []):
                        gates = 1 + len(select) - 1 + len(high) - 1 + len(low) - 1
                        if gates == (2 if two else 1):
                            found.append((gates, point, "MUX2", [low, high, select]))
            return found

        solutions = {}
        unmapped = {}
        for inst, _ in sorted(changed):
            target = new_values.value(new.pins[inst]["D"])
            d_net = routed.pins[inst]["D"]
            leaves = support(new, new.pins[inst]["D"]) | support(routed, d_net)
            leaf_nets = {leaf_net(leaf) for leaf in leaves}
            points = []
            for point in cone(d_net):
                nets, sinks = fanout(point)
                if sinks != {(inst, "D")}:
                    continue
                low = Forced(routed, biased_leaves(1, mask), mask, {point: 0}).value(d_net)
                high = Forced(routed, biased_leaves(1, mask), mask, {point: mask}).value(d_net)
                care = low ^ high
                need = target ^ low
                if need & ~care & mask:
                    continue
                points.append((point, care, need & care, [net for net in closure(leaf_nets, nets) if net != point]))
            found = []
            for two in (False, True):
                for point, care, need, pool in points:
                    found += search(point, care, need, pool, two)
            if not found:
                unmapped[inst] = {"cone": cone(d_net), "support": sorted(str(leaf) for leaf in leaves),
                                  "points": [point for point, _, _, _ in points]}
                continue
            solutions[inst] = found
        if unmapped:
            with open(args.summary, "w") as handle:
                json.dump({"unmapped": unmapped}, handle, indent=1)
            fail(f"{len(unmapped)} registers have no rectification of two spare gates, see {args.summary}")

        # SPARES
        # Each gate takes the free spare of a kind that can make it which adds the least wire, judged
        # over the gate's input nets and the point's loads. The cheapest pairing is taken first. An
        # inner inverter is then taken nearest to its input net and the gate that it feeds.
        def added_wire(place, nets, point=None):
            total = 0.0
            for net in nets:
                places = pin_places(net)
                total += length(places + [place]) - length(places)
            if point is not None:
                loads = [centre(load) for load, _ in routed.loads.get(point, [])]
                driver = routed.driver[point][0]
                total += length(loads + [place]) - length(loads + [centre(driver)])
            return total

        # Solutions that the solver refutes add its counterexample to the vectors, and the search
        # starts again.
        offers = []
        for inst, found in solutions.items():
            for gates, point, gate, inputs in found:
                if gate == "WIRE":
                    offers.append((0, 0.0, inst, point, gate, tuple(inputs), None))
                    continue
                nets = [net[-1] for net in inputs]
                for spare, kind in free.items():
                    if kind in MAKES[gate]:
                        offers.append((gates, added_wire(centre(spare), nets, point), inst, point, gate, tuple(inputs), spare))
        offers = [(wire + GATE_WIRE * gates, gates, inst, point, gate, inputs, spare)
                  for gates, wire, inst, point, gate, inputs, spare in offers]
        offers.sort(key=lambda offer: (offer[0], offer[1], offer[2], offer[6] or ""))
        by_register = {}
        for offer in offers:
            by_register.setdefault(offer[2], []).append(offer)
        chosen = {}
        taken = set()
        added_loads = {}

        # An input net may not pass the constraints' fanout limit with the loads the change adds.
        def fits(item):
            counts = {}
            for net in item[5]:
                counts[net[-1]] = counts.get(net[-1], 0) + (len(routed.loads[item[3]]) if item[4] == "WIRE" else 1)
            return all(len(routed.loads.get(net, [])) + added_loads.get(net, 0) + count <= max_fanout
                       for net, count in counts.items())

        # The register that would lose most by waiting is served first: the gap between its best
        # and its next offer on another spare decides, and it takes its best free spare.
        while len(chosen) < len(by_register):
            pick = None
            for inst, items in sorted(by_register.items()):
                if inst in chosen:
                    continue
                open_items = [item for item in items if (item[6] is None or item[6] not in taken) and fits(item)]
                if not open_items:
                    fail(f"no free spare left for {inst}")
                best = open_items[0]
                others = [item for item in open_items if item[6] != best[6]]
                regret = others[0][0] - best[0] if others else 1e9
                if pick is None or regret > pick[0]:
                    pick = (regret, best)
            cost, gates, inst, point, gate, inputs, spare = pick[1]
            chosen[inst] = {"wire": cost - GATE_WIRE * gates, "point": point, "gate": gate, "inputs": inputs, "spare": spare, "inner": {}}
            if spare is not None:
                taken.add(spare)
            for net in inputs:
                added_loads[net[-1]] = added_loads.get(net[-1], 0) + 1
        missing = sorted(set(solutions) - set(chosen))
        if missing:
            fail(f"no free spare left for {missing[:5]}")
        for inst, choice in sorted(chosen.items()):
            for net in choice["inputs"]:
                if len(net) == 1:
                    continue
                place = centre(choice["spare"])
                offers = sorted((added_wire(centre(spare), [net[1]]) + length([centre(spare), place]), spare)
                                for spare, kind in free.items() if kind in MAKES["INV"] and spare not in taken)
                if not offers:
                    fail(f"no free spare left for the inverter of {inst}")
                wire, spare = offers[0]
                choice["inner"][net] = spare
                choice["wire"] += wire
                taken.add(spare)

        # EDITS
        # The spare drives the point's loads in place of the point's old driver, which then drives
        # nothing. Its inputs stay on their nets, so those nets keep their wires. An inner inverter
        # drives a new net.
        edited = base.Netlist()
        edited.ports = dict(routed.ports)
        edited.instances = dict(routed.instances)
        edited.pins = {inst: dict(pins) for inst, pins in routed.pins.items()}
        connections = []
        dead = []
        changed_nets = set()
        new_nets = []

        def take(spare, gate, inputs, output):
            kind = free[spare]
            for pin, net in zip(MAKES[gate][kind], inputs):
                changed_nets.add(edited.pins[spare][pin])
                changed_nets.add(net)
                edited.pins[spare][pin] = net
                connections.append((spare, pin, net))
            edited.pins[spare][OUTPUT[kind]] = output
            connections.append((spare, OUTPUT[kind], output))

        for inst, choice in sorted(chosen.items()):
            point = choice["point"]
            old_driver, old_pin = routed.driver[point]
            del edited.pins[old_driver][old_pin]
            dead.append(old_driver)
            changed_nets.add(point)
            if choice["spare"] is None:
                net = choice["inputs"][0][0]
                for load, pin in routed.loads.get(point, []):
                    edited.pins[load][pin] = net
                    connections.append((load, pin, net))
                changed_nets.add(net)
                continue
            inputs = []
            for net in choice["inputs"]:
                if len(net) == 1:
                    inputs.append(net[0])
                    continue
                name = f"eco_metal_net_{len(new_nets)}"
                new_nets.append(name)
                take(choice["inner"][net], "INV", [net[1]], name)
                inputs.append(name)
            take(choice["spare"], choice["gate"], inputs, point)
        edited_graph = base.Graph(edited, cells)

        # PROOF
        # Every register input and output port of the edited netlist against the routed one by
        # simulation, where only the changed registers may differ, and those against the patched netlist
        # by simulation and by the solver.
        edited_values = base.Simulator(edited_graph, biased_leaves(1, mask), mask)
        targets = {inst for inst, _ in changed}
        differ = []
        for inst, master in routed.instances.items():
            if not routed.is_sequential(inst) or master not in cells or not cells[master].get("liberty", True):
                continue
            for pin in cells[master]["inputs"]:
                if pin not in routed.pins[inst]:
                    continue
                edited_value = edited_values.value(edited_graph.pins[inst][pin])
                if inst in targets and pin == "D":
                    if edited_value != new_values.value(new.pins[inst][pin]):
                        differ.append(f"{inst}/{pin} against the patched netlist")
                elif edited_value != routed_values.value(routed.pins[inst][pin]):
                    differ.append(f"{inst}/{pin}")
        for port, direction in routed.ports.items():
            if direction == "output" and edited_values.value(port) != routed_values.value(port):
                differ.append(port)
        if differ:
            fail(f"the edited netlist differs on {len(differ)} points: {differ[:8]}")
        pairs = [(inst, edited_graph.pins[inst]["D"], new.pins[inst]["D"]) for inst, _ in changed]
        unproved = base.prove_equal(pairs, edited_graph, new, args.tcl + ".proof.smt2")
        if not unproved:
            break
        for inst in unproved:
            example = counterexample(edited_graph, new, inst)
            EXTRA.append(example)
            print(f"refuted: {inst} {chosen[inst]['gate']} at {chosen[inst]['point']}, counterexample {len(EXTRA)} added")

    else:
        fail("the solver refuted 64 rounds of rectifications")

    # OUTPUTS
    def tcl(name, table):
        return "{" + table.get(name, name) + "}"

    lines = ["set eco_metal_new_nets {"]
    lines += ["  %s" % name for name in new_nets]
    lines.append("}")
    lines.append("set eco_metal_points {")
    for inst, choice in sorted(chosen.items()):
        old_driver, old_pin = routed.driver[choice["point"]]
        lines.append("  {%s %s %s}" % (tcl(old_driver, raw_name), old_pin, tcl(choice["point"], raw_net)))
    lines.append("}")
    lines.append("set eco_metal_connect {")
    for inst, pin, net in connections:
        lines.append("  {%s %s %s}" % (tcl(inst, raw_name), pin, tcl(net, raw_net)))
    lines.append("}")
    lines.append("set eco_metal_nets {")
    for net in sorted(changed_nets | set(new_nets)):
        lines.append("  %s" % tcl(net, raw_net))
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    gates = []
    for inst, choice in sorted(chosen.items()):
        for net, spare in choice["inner"].items():
            gates.append({"register": inst, "spare": spare, "kind": free[spare], "master": routed.instances[spare],
                          "gate": "INV", "inputs": [net[1]], "place_um": [round(value, 2) for value in centre(spare)],
                          "drives": "the spare gate of the same register"})
        spare = choice["spare"]
        gates.append({"register": inst, "spare": spare, "kind": free.get(spare), "master": routed.instances.get(spare),
                      "gate": choice["gate"], "inputs": [net[-1] if len(net) == 1 else "INV " + net[1] for net in choice["inputs"]],
                      "place_um": [round(value, 2) for value in centre(spare)] if spare else None,
                      "drives": choice["point"], "unloaded": routed.driver[choice["point"]][0],
                      "added_wire_um": round(choice["wire"], 2)})
    with open(args.taken, "w") as handle:
        handle.write("# Spares taken by the metal-only change, written by scripts/eco_metal.py.\n")
        for name in sorted(taken, key=lambda name: (name.rsplit("_", 1)[0], int(name.rsplit("_", 1)[1]))):
            handle.write(f"{name}\n")

    with open(args.frozen, "w") as handle:
        handle.write("# Written by scripts/eco_metal.py from the frozen and patched netlists and release 1.2's\n"
                     "# routed top. make fails when the committed copy differs from it.\n")
        handle.write("[frozen]\n")
        handle.write('start = "build/top/final.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]\n')
        handle.write('layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]\n')

    kinds = {}
    for name in taken:
        kinds[free[name]] = kinds.get(free[name], 0) + 1
    summary = {
        "changed_registers": sorted(inst for inst, _ in changed),
        "gates": gates,
        "spares_taken_by_kind": kinds,
        "unloaded_cells": sorted(dead),
        "changed_nets": sorted(changed_nets),
        "new_nets": new_nets,
        "free_spares_before": len(free),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"changed registers {len(changed)}, spares taken {len(taken)} ("
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + f"), cells left unloaded {len(dead)}, "
          f"nets whose connections change {len(changed_nets)}, new nets {len(new_nets)}, "
          f"added wire {sum(choice['wire'] for choice in chosen.values()):.1f} um")

if __name__ == "__main__":
    main()
