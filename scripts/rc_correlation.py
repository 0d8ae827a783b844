#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
LIMIT = 0.10


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: wire capacitance (F), wire resistance (ohm) and the largest Elmore delay (s) to a load."""
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = plain(names.get(words[1], words[1]))
                net = {"id": words[1], "cap": float(words[2]) * cap_unit, "driver": None, "loads": [],
                       "node_cap": defaultdict(float), "edges": []}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                node = words[1]
                output = (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I")
                if output:
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif net is not None and section == "*CAP":
                if len(words) == 3:
                    net["node_cap"][words[1]] += float(words[2]) * cap_unit
                else:
                    # A coupling capacitor is written once for each of its nets, with either node first.
                    node = words[1] if own_node(net, words[1]) else words[2]
                    net["node_cap"][node] += float(words[3]) * cap_unit
            elif net is not None and section == "*RES":
                net["edges"].append((words[1], words[2], float(words[3]) * res_unit))
    return {name: summary(net) for name, net in nets.items()}


def own_node(net, node):
    return node.split(":")[0] == net["id"] or node == net["driver"] or node in net["loads"]


def summary(net):
    resistance = sum(edge[2] for edge in net["edges"])
    delay = None
    if net["driver"] and net["loads"]:
        neighbours = defaultdict(list)
        for first, second, ohms in net["edges"]:
            neighbours[first].append((second, ohms))
            neighbours[second].append((first, ohms))
        # Tree from the driver; a loop in the extracted network is cut where the search meets it again.
        parent = {net["driver"]: (None, 0.0)}
        order = [net["driver"]]
        for node in order:
            for other, ohms in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        downstream = defaultdict(float)
        for node in reversed(order):
            downstream[node] += net["node_cap"].get(node, 0.0)
            up = parent[node][0]
            if up is not None:
                downstream[up] += downstream[node]
        arrival = {}
        for node in order:
            up, ohms = parent[node]
            arrival[node] = 0.0 if up is None else arrival[up] + ohms * downstream[node]
        reached = [arrival[load] for load in net["loads"] if load in arrival]
        delay = max(reached) if reached else None
    return {"cap": net["cap"], "res": resistance, "delay": delay}


def main():
    parser = argparse.ArgumentParser(description="Placement estimate against extraction, net by net.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", required=True, help="routed length of each net, as net<TAB>length_um")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    long_nets = {}
    with open(options.lengths) as lengths:
        next(lengths)
        for line in lengths:
            name, length = line.rstrip("\n").split("\t")
            if float(length) > options.min_length:
                long_nets[plain(name)] = float(length)
    estimate = read_spef(options.estimate)
    extracted = read_spef(options.extracted)
    common = [name for name in long_nets if name in estimate and name in extracted]
    no_estimate = sum(name not in estimate for name in long_nets)
    no_extraction = sum(name not in extracted for name in long_nets)

    # ERRORS
    rows = []
    failed = not common
    for metric, label in (("cap", "wire capacitance"), ("res", "wire resistance"), ("delay", "Elmore wire delay")):
        errors = []
        for name in common:
            guess, truth = estimate[name][metric], extracted[name][metric]
            if guess is not None and truth:
                errors.append((guess - truth) / truth)
        if not errors:
            rows.append((label, 0, "none", "none", "FAIL"))
            failed = True
            continue
        signed = statistics.median(errors)
        absolute = statistics.median(abs(error) for error in errors)
        verdict = "pass" if abs(signed) <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((label, len(errors), f"{signed * 100:+.1f}%", f"{absolute * 100:.1f}%", verdict))

    # TABLE
    header = ("Quantity", "Nets", "Median error", "Median abs. error", "Within 10%")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"RC estimate against extraction, {options.level}, nets over {options.min_length:g} um", "", rule,
             "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    if no_estimate:
        lines.append(f"{no_estimate} of {len(long_nets)} long nets have no estimate. The estimator leaves out nets "
                     "that case analysis holds constant, such as the scan enable tree.")
    if no_extraction:
        lines.append(f"{no_extraction} of {len(long_nets)} long nets are missing from the extraction.")
    text = "\n".join(lines) + "\n"
    with open(options.table, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"rc correlation {options.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
