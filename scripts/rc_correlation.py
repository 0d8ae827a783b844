#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}
LIMIT = 0.10
QUANTITIES = (("cap", "wire capacitance"), ("res", "wire resistance"), ("delay", "Elmore wire delay"))
LENGTH_COLUMNS = ("net", "kind", "length_um")
MIN_NETS = 20  # with at least MIN_SHARE of their routed length on the layer
MIN_SHARE = 0.25
ALONE_SHARE = 0.90
# Fewest nets with wire on a layer for that layer to take part in the fit
FIT_MIN_NETS = 10
SHORT_LENGTH = 20.0  # shown beside a layer that is not measured, never judged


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


def read_totals(path):
    """Per net: total capacitance (F) and the sum of its resistors (ohm)."""
    names = {}
    totals = {}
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
                net = [float(words[2]) * cap_unit, 0.0]
                totals[plain(names.get(words[1], words[1]))] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "names" and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif section == "*RES" and net is not None:
                net[1] += float(words[3]) * res_unit
    return totals


def read_tech(tech_dir, level):
    """Routing layers in order, the level's signal and clock layers, each cut's resistance (ohm), and the
    set-up's capacitance per layer (fF/um) at the layer value and for the clock's own wiring."""
    with open(os.path.join(tech_dir, f"rc_summary_{level}.tsv")) as summary:
        columns = next(summary).rstrip("\n").split("\t")
        rows = [dict(zip(columns, line.rstrip("\n").split("\t"))) for line in summary]
    order = [row["layer"] for row in rows]
    setup = {row["layer"]: (float(row["cap_ff_per_um"]), float(row["clock_cap_ff_per_um"])) for row in rows}
    with open(os.path.join(tech_dir, f"layers_{level}.tcl")) as layers:
        match = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", layers.read())
    if not match:
        sys.exit(f"rc correlation: {tech_dir}/layers_{level}.tcl sets no routing layers")
    span = lambda low, high: order[order.index(low):order.index(high) + 1]
    with open(os.path.join(tech_dir, f"rc_{level}_nominal.tcl")) as nominal:
        cuts = {via: float(kohm) * 1e3 for via, kohm in
                re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)", nominal.read(), re.M)}
    return order, span(match[1], match[2]), span(match[3], match[4]), cuts, setup


def read_lengths(path, min_length, layers, cuts):
    """Nets longer than min_length: kind, clock role, routed and global-route length per layer, and via
    resistance at the set-up's values."""
    nets = {}
    with open(path) as lengths:
        columns = next(lengths).rstrip("\n").split("\t")
        wanted = LENGTH_COLUMNS + tuple(f"routed_{layer}" for layer in layers) + ("role",)
        missing = [column for column in wanted if column not in columns]
        if missing:
            sys.exit(f"rc correlation: {path} has no column {' '.join(missing)}")
        for line in lengths:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            if float(row["length_um"]) > min_length:
                via_ohms = sum(float(row.get(f"vias_{cut}", 0)) * ohms for cut, ohms in cuts.items())
                nets[plain(row["net"])] = {"kind": row["kind"], "role": row["role"], "via_ohms": via_ohms,
                                           "length": float(row["length_um"]),
                                           "routed": [float(row[f"routed_{layer}"]) for layer in layers],
                                           "global": [float(row.get(f"global_{layer}", 0)) for layer in layers]}
    return nets


def read_priced(priced_dir, layers):
    """Per net and layer, the length that the estimate charged for capacitance and for resistance (um), and
    the via resistance it charged (ohm), from the estimates of each layer alone."""
    baseline = read_totals(os.path.join(priced_dir, "none.spef"))
    alone = {name: read_totals(os.path.join(priced_dir, f"{name}.spef")) for name in layers + ["vias"]}
    priced = {}
    for net, (_, floor) in baseline.items():
        cap = [alone[layer][net][0] * 1e15 if net in alone[layer] else 0.0 for layer in layers]
        res = [alone[layer][net][1] - floor if net in alone[layer] else 0.0 for layer in layers]
        vias = alone["vias"][net][1] - floor if net in alone["vias"] else 0.0
        priced[net] = {"cap": cap, "res": res, "via_ohms": vias}
    return priced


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


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; None when singular."""
    size = len(vector)
    rows = [matrix[index][:] + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(rows[index][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(column + 1, size):
            factor = rows[index][column] / rows[column][column]
            for other in range(column, size + 1):
                rows[index][other] -= factor * rows[column][other]
    result = [0.0] * size
    for column in reversed(range(size)):
        known = sum(rows[column][other] * result[other] for other in range(column + 1, size))
        result[column] = (rows[column][size] - known) / rows[column][column]
    return result


def median_fit(samples):
    """Unit values b that minimize the sum of |1 - x.b / y| over (x, y), by iteratively reweighted least
    squares. Each net weighs the same and the fitted net totals err high as often as low, as a median does.
    Columns that are zero throughout come back as None."""
    used = [column for column in range(len(samples[0][0])) if any(x[column] for x, _ in samples)]
    rows = [[x[column] / y for column in used] for x, y in samples]
    weights = [1.0] * len(rows)
    coefficients = None
    for _ in range(100):
        matrix = [[sum(weight * row[first] * row[second] for row, weight in zip(rows, weights))
                   for second in range(len(used))] for first in range(len(used))]
        vector = [sum(weight * row[first] for row, weight in zip(rows, weights)) for first in range(len(used))]
        found = solve(matrix, vector)
        if found is None:
            return None
        settled = coefficients is not None and all(abs(new - old) <= 1e-7 * abs(old)
                                                   for new, old in zip(found, coefficients))
        coefficients = found
        if settled:
            break
        weights = [1.0 / max(abs(1.0 - sum(value * factor for value, factor in zip(row, coefficients))), 1e-6)
                   for row in rows]
    result = [None] * len(samples[0][0])
    for column, value in zip(used, coefficients):
        result[column] = value
    return result


def layer_fits(names, nets, priced, estimate, extracted, layers):
    """Fitted unit C (fF/um) and R (ohm/um) per layer and the via scale, on each side."""
    usable = [name for name in names if name in priced and extracted[name]["cap"] and extracted[name]["res"]
              and estimate[name]["cap"] and estimate[name]["res"]]
    # A layer that only a few of these nets touch leaves the fit singular or meaningless, so its nets
    # are left out of the fit. Such a layer is too thin to be measured in any case.
    thin = [index for index in range(len(layers))
            if min(sum(1 for name in usable if priced[name]["cap"][index]),
                   sum(1 for name in usable if nets[name]["routed"][index])) < FIT_MIN_NETS]
    usable = [name for name in usable
              if not any(priced[name]["cap"][index] or nets[name]["routed"][index] for index in thin)]
    if len(usable) <= len(layers) + 1:
        return None
    fits = {}
    fits["estimate cap"] = median_fit([(priced[name]["cap"], estimate[name]["cap"] * 1e15) for name in usable])
    fits["extracted cap"] = median_fit([(nets[name]["routed"], extracted[name]["cap"] * 1e15) for name in usable])
    fits["estimate res"] = median_fit([(priced[name]["res"] + [priced[name]["via_ohms"]], estimate[name]["res"])
                                       for name in usable])
    fits["extracted res"] = median_fit([(nets[name]["routed"] + [nets[name]["via_ohms"]], extracted[name]["res"])
                                        for name in usable])
    return fits


def percent(value):
    return f"{value * 100:+.1f}%"


def layer_rows(label, names, nets, priced, estimate, extracted, layers, listed, judged, setup=None, short=None):
    """One row per listed layer and a row for the vias, the FAIL lines, and a line for each layer that is
    not measured. Judged rows pass or fail; the others are shown. A layer with fewer than MIN_NETS nets on
    it is not measured, and its fit on the shorter nets in short (names and their lengths), if given, is
    shown beside and never judged."""
    fits = layer_fits(names, nets, priced, estimate, extracted, layers)
    rows = []
    failures = []
    notes = []
    total_routed = sum(sum(nets[name]["routed"]) for name in names)
    for index, layer in enumerate(layers):
        if layer not in listed:
            continue
        on_it = sum(1 for name in names if sum(nets[name]["routed"])
                    and nets[name]["routed"][index] >= MIN_SHARE * sum(nets[name]["routed"]))
        alone = [name for name in names if sum(nets[name]["routed"])
                 and nets[name]["routed"][index] >= ALONE_SHARE * sum(nets[name]["routed"])]
        routed = sum(nets[name]["routed"][index] for name in names)
        global_route = sum(nets[name]["global"][index] for name in names)
        charged = sum(priced[name]["cap"][index] for name in names if name in priced)
        share = routed / total_routed if total_routed else 0.0
        ratio = lambda length: f"{length / routed:.2f}" if routed else "none"
        row = [label, layer, on_it, f"{share:.1%}", ratio(global_route), ratio(charged)]
        measured = on_it >= MIN_NETS
        values = {}
        for metric in ("cap", "res"):
            guess = fits and fits[f"estimate {metric}"] and fits[f"estimate {metric}"][index]
            truth = fits and fits[f"extracted {metric}"] and fits[f"extracted {metric}"][index]
            if guess and truth and measured:
                values[metric] = guess / truth - 1
                row += [f"{guess:.4f}", f"{truth:.4f}", percent(values[metric])]
            else:
                row += [f"{guess:.4f}" if guess else "none", "", ""]
        alone_errors = []
        if fits and fits["estimate cap"]:
            for name in alone:
                guess = sum((value or 0.0) * length for value, length in zip(fits["estimate cap"], nets[name]["routed"]))
                alone_errors.append(guess / (extracted[name]["cap"] * 1e15) - 1)
        alone_judged = len(alone) >= MIN_NETS and measured
        row += [len(alone), percent(statistics.median(alone_errors)) if alone_judged else "too few"]
        if setup is not None:
            own = setup[layer][1]
            truth = fits and fits["extracted cap"] and fits["extracted cap"][index]
            row += [f"{own:.4f}", percent(own / truth - 1) if truth and measured else ""]

        if not measured:
            verdict = "not measured"
            line = (f"NOT MEASURED {label} {layer}: {on_it} nets over the length carry a quarter of their routed "
                    f"length on it, {MIN_NETS} are needed; the layer holds {share:.1%} of the group's routed length")
            if short:
                short_names, short_nets = short
                short_fits = layer_fits(short_names, short_nets, priced, estimate, extracted, layers)
                short_on = sum(1 for name in short_names if sum(short_nets[name]["routed"])
                               and short_nets[name]["routed"][index] >= MIN_SHARE * sum(short_nets[name]["routed"]))
                guess = short_fits and short_fits["estimate cap"] and short_fits["estimate cap"][index]
                truth = short_fits and short_fits["extracted cap"] and short_fits["extracted cap"][index]
                line += f"; shown only: over {SHORT_LENGTH:g} um, {short_on} nets carry a quarter on it"
                if guess and truth and short_on >= MIN_NETS:
                    line += f" and the fitted capacitance per um reads {percent(guess / truth - 1)}"
            notes.append(line)
        elif not judged:
            verdict = "shown"
        elif len(values) < 2:
            verdict = "FAIL"
            failures.append(f"FAIL {label} {layer}: no unit value fitted on one side")
        else:
            verdict = "pass"
            for metric, word in (("cap", "capacitance"), ("res", "resistance")):
                if abs(values[metric]) > LIMIT:
                    verdict = "FAIL"
                    failures.append(f"FAIL {label} {layer}: {word} per um {percent(values[metric])} "
                                    f"against extraction, over {on_it} nets")
            # Nets that lie on the layer alone measure it without the fit, and often in other
            # surroundings than the mixed nets, so they are held to the limit as well.
            if alone_judged and abs(statistics.median(alone_errors)) > LIMIT:
                verdict = "FAIL"
                failures.append(f"FAIL {label} {layer}: capacitance {percent(statistics.median(alone_errors))} "
                                f"against extraction, median of the {len(alone)} nets that lie on it alone")
        rows.append(row + [verdict])

    via_row = [label, "vias"] + [""] * (len(rows[0]) - 3 if rows else 14)
    guess = fits and fits["estimate res"] and fits["estimate res"][-1]
    truth = fits and fits["extracted res"] and fits["extracted res"][-1]
    if guess and truth:
        error = guess / truth - 1
        via_row[9:12] = [f"x{guess:.3f}", f"x{truth:.3f}", percent(error)]
        verdict = ("pass" if abs(error) <= LIMIT else "FAIL") if judged else "shown"
        if verdict == "FAIL":
            failures.append(f"FAIL {label} vias: resistance {percent(error)} against extraction")
    elif judged:
        verdict = "FAIL"
        failures.append(f"FAIL {label} vias: no fitted via resistance")
    else:
        verdict = "shown"
    rows.append(via_row + [verdict])
    return rows, failures, notes


def main():
    parser = argparse.ArgumentParser(description="Pre-route estimate against extraction, net by net and per layer.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", required=True,
                        help="nets as net, kind, length_um, routed_LAYER, vias_CUT, global_LAYER and role, "
                        "tab-separated with a header")
    parser.add_argument("--clock-estimate",
                        help="estimate with the set-up's clock capacitance per layer; by default "
                        "estimate_clock.spef beside the estimate")
    parser.add_argument("--priced", help="estimates of each layer alone; by default priced/ beside the lengths")
    parser.add_argument("--tech", default="build/tech", help="technology set-up, for the layers and via values")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    layers, signal_layers, clock_layers, cuts, setup = read_tech(options.tech, options.level)
    every_net = read_lengths(options.lengths, min(SHORT_LENGTH, options.min_length), layers, cuts)
    nets = {name: net for name, net in every_net.items() if net["length"] > options.min_length}
    priced = read_priced(options.priced or os.path.join(os.path.dirname(options.lengths), "priced"), layers)
    estimate = read_spef(options.estimate)
    extracted = read_spef(options.extracted)
    clock_path = options.clock_estimate or os.path.join(os.path.dirname(options.estimate), "estimate_clock.spef")
    clock_estimate = read_spef(clock_path) if os.path.exists(clock_path) else None
    signal = [name for name, net in nets.items() if net["kind"] == "signal"]
    clock = [name for name, net in nets.items() if net["kind"] == "clock"]
    common = [name for name in signal if name in estimate and name in extracted]
    short_signal = [name for name, net in every_net.items() if net["kind"] == "signal"
                    and name in estimate and name in extracted]
    clock_common = [name for name in clock if name in estimate and name in extracted]
    trunk = [name for name in clock_common if nets[name]["role"] == "trunk"]
    leaf = [name for name in clock_common if nets[name]["role"] == "leaf"]
    clock_own = [name for name in clock if clock_estimate and name in clock_estimate and name in extracted]
    failures = []

    # NET TOTALS
    # Clock nets are judged at the layer values, as the global-route estimate prices them. No stage prices
    # them at the set-up's clock capacitance per layer, so those rows are shown only.
    groups = [("signal", common, estimate, True),
              ("clock, layer values", clock_common, estimate, True),
              ("clock trunk, layer values", trunk, estimate, False),
              ("clock leaf, layer values", leaf, estimate, False),
              ("clock, clock C", clock_own, clock_estimate, False)]
    rows = []
    for group, names, source, judged in groups:
        for metric, label in QUANTITIES:
            found = errors(names, source, extracted, metric) if names else []
            if not found:
                rows.append((group, label, 0, "none", "none", "none", "FAIL" if judged else "shown"))
                if judged:
                    failures.append(f"FAIL {group} {label}: no net to measure")
                continue
            signed = statistics.median(found)
            absolute = statistics.median(abs(error) for error in found)
            low, high = spread(found)
            verdict = ("pass" if abs(signed) <= LIMIT else "FAIL") if judged else "shown"
            if verdict == "FAIL":
                failures.append(f"FAIL {group} {label}: median {percent(signed)} over {len(found)} nets")
            rows.append((group, label, len(found), percent(signed), f"{absolute * 100:.1f}%",
                         f"{low * 100:+.1f} to {high * 100:+.1f}%", verdict))

    lines = [f"RC estimate against extraction, {options.level}, nets over {options.min_length:g} um", ""]
    lines += rst_table(("Nets", "Quantity", "Count", "Median error", "Median abs. error", "Spread", "Verdict"),
                       rows)
    lines.append("")
    no_estimate = sum(name not in estimate for name in signal)
    no_extraction = sum(name not in extracted for name in signal)
    if no_estimate:
        lines.append(f"{no_estimate} of {len(signal)} long signal nets have no estimate. The estimator leaves out "
                     "nets that case analysis holds constant, such as the scan enable tree.")
    if no_extraction:
        lines.append(f"{no_extraction} of {len(signal)} long signal nets are missing from the extraction.")
    if clock_estimate is None:
        lines.append(f"{clock_path} is missing, so the clock C rows have no estimate.")
    missing_clock = len(clock) - len(clock_common)
    if missing_clock:
        lines.append(f"{missing_clock} of {len(clock)} long clock nets have no estimate or extraction.")

    # PER LAYER
    header = ("Nets", "Layer", "Nets on it", "Share", "Global route", "Charged", "C estimate", "C extracted",
              "C error", "R estimate", "R extracted", "R error", "Alone", "Alone C error")
    found, missed, notes = layer_rows("signal", common, nets, priced, estimate, extracted, layers, signal_layers,
                                      True, short=(short_signal, every_net)) if common else ([], [], [])
    if not common:
        missed = [f"FAIL signal {layer}: no net to measure" for layer in signal_layers]
    failures += missed
    lines += ["", f"Unit values per layer, signal nets, {options.level}, nets over {options.min_length:g} um", ""]
    lines += rst_table(header + ("Verdict",), found) if found else ["no signal net"]

    clock_rows = []
    for group, names in (("clock", clock_common), ("clock trunk", trunk), ("clock leaf", leaf)):
        if names:
            found, _, clock_notes = layer_rows(group, names, nets, priced, estimate, extracted, layers,
                                               clock_layers, False, setup=setup)
            clock_rows += found
            notes += clock_notes
    lines += ["", f"Unit values per layer, clock nets at the layer values, {options.level}, "
              f"nets over {options.min_length:g} um", ""]
    lines += rst_table(header + ("C clock wiring", "Its error", "Verdict"), clock_rows) if clock_rows \
        else ["no clock net"]

    lines += ["", "C in fF/um and R in ohm/um are fitted over all the group's nets, as the values that make the "
              "net totals err high as often as low: the estimate's on the lengths that it charged to each "
              "layer, the extraction's on each net's routed length per layer. The via row gives the via "
              "resistance as a multiple of the set-up's cut values. Share is the layer's part of the group's "
              "routed length. Global route and Charged are the length that the saved global routes lay on the "
              "layer and the length that the estimate charged to it for capacitance, over the detailed-routed "
              f"length. Nets on it counts the nets with at least {MIN_SHARE:.0%} of their routed length on the "
              f"layer, and a layer with fewer than {MIN_NETS} is not measured. Alone counts the nets with "
              f"{ALONE_SHARE:.0%} or more on it, and Alone C error is their median capacitance error with the "
              "estimate's unit values applied to the routed lengths. A signal layer passes when its fitted C "
              f"and R and, where it has {MIN_NETS} nets alone, their median are within 10%. Clock rows are "
              "shown: C clock wiring is the set-up's value for the clock's own surroundings, which the "
              "global-route estimate cannot take, and Its error is that value against the extraction."]
    lines += [""] + notes + failures

    text = "\n".join(lines) + "\n"
    with open(options.table, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"rc correlation {options.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
