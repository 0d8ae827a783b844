#!/usr/bin/env python3
"""Workload power, clock tree and cell area of a routed block, by kind and by unit.

Reads sign-off's power run (power/instances.tsv and activity/activity.tcl) and the block's final
DEF and LEFs, and prints reStructuredText tables.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL = re.compile(r"^sg13g2_(fill|decap)")
IDLE_LIMIT = 0.02


def fail(message):
    print(f"power_audit: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.extend(words)
            if entry[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[unescape(entry[1])] = entry[2]
            else:
                pins = []
                index = 2
                while index < len(entry) and entry[index] == "(":
                    pins.append((unescape(entry[index + 1]), entry[index + 2]))
                    index += 4
                nets[entry[1]] = pins
            entry = []
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section read")
    return components, nets


def unescape(name):
    return name.replace("\\", "")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
            rates[unescape(match.group(1))] = float(match.group(2))
    return rates


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def unit_name(instance):
    name = re.sub(r"\[\d+\]", "", instance)
    parts = name.split(".")
    if len(parts) == 1:
        return "(layout cells)"
    if parts[0] == "g_bank":
        return "histogram banks"
    return parts[0]


def kind_of(instance, master, clock_cells, reset_cells):
    if FILL.match(master) or master == "sg13g2_antennanp":
        return None
    if master.startswith("RM_"):
        return "SRAM"
    if not master.startswith("sg13g2_"):
        return "hardened blocks"
    if instance in clock_cells or GATE.match(master):
        return "clock tree and gates"
    if instance.startswith("spare_"):
        return "spares and their ties"
    if FLOP.match(master):
        return "flops"
    if instance.startswith("reset") or instance in reset_cells:
        return "reset tree"
    for prefix, kind in (("rebuffer", "repair buffers"), ("hold", "hold cells"), ("remap", "remapped cells"),
                         ("load_slew", "slew buffers"), ("fanout", "fanout buffers"), ("port_buffer", "port buffers")):
        if instance.startswith(prefix):
            return kind
    if TIE.match(master):
        return "tie cells"
    return "other logic"


def trace_clock(components, nets, root_pin):
    """Follows the clock from its port through repeaters and gates to its sinks."""
    loads = collections.defaultdict(list)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            driven.setdefault((inst, pin), net)
    root = None
    for net, pins in nets.items():
        if ("PIN", root_pin) in pins:
            root = net
    if root is None:
        fail(f"no net on port {root_pin}")

    def output_net(inst, output):
        return driven.get((inst, output))

    clock_cells = set()
    sinks = {}
    leaves = collections.Counter()
    pending = [(root, False, None)]
    while pending:
        net, gated, driver = pending.pop()
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            master = components[inst]
            if REPEATER.match(master) and pin == "A":
                clock_cells.add(inst)
                pending.append((output_net(inst, "Y" if "_inv_" in master else "X"), gated, inst))
            elif GATE.match(master) and pin == "CLK":
                clock_cells.add(inst)
                pending.append((output_net(inst, "GCLK"), True, inst))
            elif FLOP.match(master) and pin == "CLK":
                sinks[inst] = gated
                if driver is not None and REPEATER.match(components[driver]):
                    leaves[driver] += 1
            elif master.startswith("RM_"):
                sinks[inst] = gated
    return clock_cells, sinks, leaves


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", help="clock ports, the first giving the cycle; default core_clk")
    parser.add_argument("--reset", default="core_rst_n")
    parser.add_argument("--flops", help="write each flop's unit, register, gating, change rate and power")
    args = parser.parse_args()
    args.clock = args.clock or ["core_clk"]

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    power = read_power(f"{args.run}/power/instances.tsv")
    rates = read_activity(f"{args.run}/activity/activity.tcl")
    for clock in args.clock:
        if clock not in rates:
            fail(f"no activity on {clock}")
    frequency = rates[args.clock[0]] / 2.0

    clock_cells, sinks, leaves = set(), {}, collections.Counter()
    for clock in args.clock:
        cells, clock_sinks, clock_leaves = trace_clock(components, nets, clock)
        clock_cells |= cells
        sinks.update(clock_sinks)
        leaves.update(clock_leaves)
    reset_cells = set()
    missing = [inst for inst in components if inst not in power and not FILL.match(components[inst])]
    if missing:
        fail(f"{len(missing)} placed cells have no power, such as {missing[0]}")

    # POWER AND AREA BY KIND
    kind_power = collections.Counter()
    kind_area = collections.Counter()
    kind_count = collections.Counter()
    for inst, master in components.items():
        kind = kind_of(inst, master, clock_cells, reset_cells)
        if kind is None:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kind_power[kind] += power[inst][1]
        kind_count[kind] += 1
        if kind not in ("SRAM", "hardened blocks"):
            kind_area[kind] += sizes[master]
    total_power = sum(kind_power.values())
    cell_area = sum(kind_area.values())
    order = sorted(kind_power, key=lambda kind: -kind_power[kind])
    print("Power and area by kind\n----------------------\n")
    print(table(["Kind", "Cells", "Power (mW)", "Area (um2)"],
                [[k, kind_count[k], f"{kind_power[k] * 1e3:.2f}", f"{kind_area[k]:,.0f}" if k not in ("SRAM", "hardened blocks") else "-"]
                 for k in order] +
                [["total", sum(kind_count.values()), f"{total_power * 1e3:.2f}", f"{cell_area:,.0f}"]]))

    # POWER BY UNIT
    unit_power = collections.Counter()
    for inst, master in components.items():
        if kind_of(inst, master, clock_cells, reset_cells) is not None:
            unit_power[unit_name(inst)] += power[inst][1]
    print("\nPower by unit\n-------------\n")
    print("Cells that the layout put in (tree, repair, spares) count as layout cells.\n")
    print(table(["Unit", "Power (mW)"], [[unit, f"{watts * 1e3:.2f}"]
                                         for unit, watts in sorted(unit_power.items(), key=lambda item: -item[1])]))

    # FLOPS
    flops = []
    for inst, master in components.items():
        if not FLOP.match(master) or inst.startswith("spare_"):
            continue
        if inst not in sinks:
            fail(f"flop {inst} is not reached from {', '.join(args.clock)}")
        changes = rates.get(f"{inst}.Q")
        if changes is None:
            fail(f"no activity on {inst}.Q")
        flops.append((inst, unit_name(inst), register_name(inst), sinks[inst], changes / frequency, power[inst][1]))
    if args.flops:
        with open(args.flops, "w") as handle:
            handle.write("instance\tunit\tregister\tgated\tchange_rate\tpower_w\n")
            for flop in flops:
                handle.write("\t".join(str(field) for field in flop) + "\n")

    print("\nFlops by unit\n-------------\n")
    print(f"A flop is idle when it changes state in under {IDLE_LIMIT:.0%} of the workload's cycles "
          f"of {args.clock[0]} ({frequency / 1e6:.1f} MHz).\n")
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for inst, unit, register, gated, rate, watts in flops:
        row = units[unit]
        row[0] += 1
        row[1] += watts
        if gated:
            row[2] += 1
            row[3] += watts
        elif rate < IDLE_LIMIT:
            row[4] += 1
            row[5] += watts
    rows = [[unit, row[0], f"{row[1] * 1e3:.2f}", row[2], f"{row[3] * 1e3:.2f}", row[4], f"{row[5] * 1e3:.2f}"]
            for unit, row in sorted(units.items(), key=lambda item: -item[1][5])]
    totals = [sum(row[i] for row in units.values()) for i in range(6)]
    rows.append(["total", totals[0], f"{totals[1] * 1e3:.2f}", totals[2], f"{totals[3] * 1e3:.2f}",
                 totals[4], f"{totals[5] * 1e3:.2f}"])
    print(table(["Unit", "Flops", "mW", "Gated", "Gated mW", "Idle, not gated", "Idle mW"], rows))

    print("\nIdle registers that take every clock edge\n-----------------------------------------\n")
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, unit, register, gated, rate, watts in flops:
        if gated or rate >= IDLE_LIMIT:
            continue
        registers[register][0] += 1
        registers[register][1] += watts
        registers[register][2] = max(registers[register][2], rate)
    rows = [[name, row[0], f"{row[1] * 1e3:.3f}", f"{row[2]:.4f}"]
            for name, row in sorted(registers.items(), key=lambda item: -item[1][1])[:40]]
    print(table(["Register", "Flops", "mW", "Highest change rate"], rows))

    # CLOCK TREE
    buffers = [inst for inst in clock_cells if REPEATER.match(components[inst])]
    gates = [inst for inst in clock_cells if GATE.match(components[inst])]
    histogram = collections.Counter(leaves.values())
    print("\nClock tree\n----------\n")
    print(f"{len(buffers)} buffers and inverters, {len(gates)} clock gates, {len(sinks)} sinks "
          f"({sum(1 for gated in sinks.values() if gated)} behind gates). "
          f"{len(leaves)} buffers drive flops, {sum(leaves.values()) / max(len(leaves), 1):.2f} flops each.\n")
    print(table(["Flops driven", "Leaf buffers"], [[count, histogram[count]] for count in sorted(histogram)]))

    # TIES
    tie_loads = collections.Counter()
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst != "PIN" and TIE.match(components.get(inst, ""))]
        for inst in drivers:
            tie_loads[inst] = len(pins) - 1
    ties = [inst for inst in components if TIE.match(components[inst]) and not inst.startswith("spare_")]
    print(f"\n{len(ties)} tie cells outside the spares ({sum(sizes[components[t]] for t in ties):,.0f} um2), "
          f"driving {sum(tie_loads[t] for t in ties)} pins.")


if __name__ == "__main__":
    main()
