#!/usr/bin/env python3
import argparse
import os
import statistics
import sys
from collections import defaultdict

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
LIMIT = 0.10
QUANTITIES = (("cap", "wire capacitance"), ("res", "wire resistance"), ("delay", "Elmore wire delay"))
LENGTH_COLUMNS = ("net", "kind", "length_um", "layer", "layer_share")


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


def read_lengths(path, min_length):
    """Nets longer than min_length: kind, main layer and the share of the routed length on it."""
    nets = {}
    with open(path) as lengths:
        columns = next(lengths).rstrip("\n").split("\t")
        missing = [column for column in LENGTH_COLUMNS if column not in columns]
        if missing:
            sys.exit(f"rc correlation: {path} has no column {' '.join(missing)}")
        for line in lengths:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            if float(row["length_um"]) > min_length:
                nets[plain(row["net"])] = {"kind": row["kind"], "layer": row["layer"],
                                           "share": float(row["layer_share"])}
    return nets


def errors(names, estimate, extracted, metric):
    found = []
    for name in names:
        guess, truth = estimate[name][metric], extracted[name][metric]
        if guess is not None and truth:
            found.append((guess - truth) / truth)
    return found


def spread(values):
    """10th and 90th percentile."""
    if len(values) < 2:
        return values[0], values[0]
    cuts = statistics.quantiles(values, n=10, method="inclusive")
    return cuts[0], cuts[-1]


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def layer_rows(label, nets, names, estimate, extracted):
    """One row per main layer and one for all nets of the group."""
    by_layer = {}
    for name in names:
        by_layer.setdefault(nets[name]["layer"], []).append(name)
    rows = []
    for layer, members in sorted(by_layer.items()) + [("all", names)]:
        row = [label, layer, len(members), f"{statistics.median(nets[name]['share'] for name in members) * 100:.0f}%"]
        within = ""
        for metric, _ in QUANTITIES:
            found = errors(members, estimate, extracted, metric)
            if not found:
                row += ["none", ""]
                continue
            median = statistics.median(found)
            low, high = spread(found)
            row += [f"{median * 100:+.1f}%", f"{low * 100:+.1f} to {high * 100:+.1f}%"]
            if metric == "cap":
                within = "yes" if abs(median) <= LIMIT else "no"
        rows.append(row + [within])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pre-route estimate against extraction, net by net.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", required=True,
                        help="nets as net, kind, length_um, layer and layer_share, tab-separated with a header")
    parser.add_argument("--clock-estimate",
                        help="estimate with the set-up's clock capacitance per layer; by default "
                        "estimate_clock.spef beside the estimate")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    nets = read_lengths(options.lengths, options.min_length)
    signal = [name for name, net in nets.items() if net["kind"] == "signal"]
    clock = [name for name, net in nets.items() if net["kind"] == "clock"]
    estimate = read_spef(options.estimate)
    extracted = read_spef(options.extracted)
    clock_path = options.clock_estimate or os.path.join(os.path.dirname(options.estimate), "estimate_clock.spef")
    clock_estimate = read_spef(clock_path) if os.path.exists(clock_path) else None
    common = [name for name in signal if name in estimate and name in extracted]
    no_estimate = sum(name not in estimate for name in signal)
    no_extraction = sum(name not in extracted for name in signal)

    # SIGNAL NETS, JUDGED
    rows = []
    failed = not common
    for metric, label in QUANTITIES:
        found = errors(common, estimate, extracted, metric)
        if not found:
            rows.append((label, 0, "none", "none", "FAIL"))
            failed = True
            continue
        signed = statistics.median(found)
        absolute = statistics.median(abs(error) for error in found)
        verdict = "pass" if abs(signed) <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((label, len(found), f"{signed * 100:+.1f}%", f"{absolute * 100:.1f}%", verdict))

    lines = [f"RC estimate against extraction, {options.level}, signal nets over {options.min_length:g} um", ""]
    lines += rst_table(("Quantity", "Nets", "Median error", "Median abs. error", "Within 10%"), rows)
    lines.append("")
    if no_estimate:
        lines.append(f"{no_estimate} of {len(signal)} long signal nets have no estimate. The estimator leaves out "
                     "nets that case analysis holds constant, such as the scan enable tree.")
    if no_extraction:
        lines.append(f"{no_extraction} of {len(signal)} long signal nets are missing from the extraction.")

    # PER LAYER
    clock_common = [name for name in clock if name in estimate and name in extracted]
    groups = [("signal", common, estimate)]
    if clock_common:
        groups.append(("clock", clock_common, estimate))
    if clock_estimate is not None:
        clock_own = [name for name in clock if name in clock_estimate and name in extracted]
        if clock_own:
            groups.append(("clock, clock C", clock_own, clock_estimate))
    rows = []
    for label, names, source in groups:
        rows += layer_rows(label, nets, names, source, extracted)
    if clock_common:
        rows += layer_rows("signal and clock", nets, common + clock_common, estimate, extracted)[-1:]
    header = ("Nets", "Main layer", "Count", "On it", "C error", "C spread", "R error", "R spread",
              "Delay error", "Delay spread", "C within 10%")
    lines += ["", f"Per layer, {options.level}, nets over {options.min_length:g} um", ""]
    lines += rst_table(header, rows)
    lines += ["", "Each net counts under the layer that carries most of its routed length, and On it is the median "
              "share of that length. Errors are medians over the nets, and a spread runs from the 10th to the "
              "90th percentile. Only the signal nets' medians in the first table are judged."]
    if clock_estimate is not None:
        lines.append("The clock C rows price clock nets with the set-up's clock capacitance per layer, which "
                     "the router's own estimates do not apply.")
    else:
        lines.append(f"{clock_path} is missing, so there are no clock C rows.")
    missing_clock = len(clock) - len(clock_common)
    if not clock:
        lines.append("No clock net is over the length.")
    elif missing_clock:
        lines.append(f"{missing_clock} of {len(clock)} long clock nets have no estimate or extraction.")

    text = "\n".join(lines) + "\n"
    with open(options.table, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"rc correlation {options.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
