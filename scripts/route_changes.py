#!/usr/bin/env python3
import argparse
import re
import sys

# Wire and vias of every net in two routed DEFs of one design: the nets whose routing differs, and
# the wire length and via count on each layer before and after. A figure for the run record.


def fail(message):
    print(f"route_changes: {message}", file=sys.stderr)
    sys.exit(2)


def read_routes(path):
    units = None
    nets = {}
    inside = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                inside = False
                break
            if not inside:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if text.startswith("- "):
                    nets[text.split()[1]] = text
    if units is None or not nets:
        fail(f"{path}: no units or no NETS section")
    return units, nets


def layer_figures(text, units):
    """Wire length (um) and via count on each layer of one net's routing."""
    wire = {}
    vias = {}
    routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        coordinates = []
        for x, y in points:
            last = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            wire[layer] = wire.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
        via = re.search(r"\)\s+(Via\w+|TopVia\w+)", piece)
        if via and "RECT" not in piece:
            name = re.match(r"(Via\d|TopVia\d)", via.group(1))
            key = name.group(1) if name else via.group(1)
            vias[key] = vias.get(key, 0) + 1
    return wire, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="write the names of the nets whose routing differs here")
    args = parser.parse_args()

    units, before = read_routes(args.before)
    units_after, after = read_routes(args.after)
    if units != units_after:
        fail("the two DEFs differ in units")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    totals = {}
    for name in changed:
        for side, table in ((0, before), (1, after)):
            if name not in table:
                continue
            wire, vias = layer_figures(table[name], units)
            for layer, length in wire.items():
                totals.setdefault(layer, [0.0, 0.0, 0, 0])[side] += length
            for layer, count in vias.items():
                totals.setdefault(layer, [0.0, 0.0, 0, 0])[2 + side] += count
    print(f"nets whose routing differs: {len(changed)} "
          f"(added {len(set(after) - set(before))}, removed {len(set(before) - set(after))})")
    print("layer\twire before um\twire after um\tadded um\tvias before\tvias after")
    for layer in sorted(totals):
        wire_before, wire_after, vias_before, vias_after = totals[layer]
        print(f"{layer}\t{wire_before:.1f}\t{wire_after:.1f}\t{wire_after - wire_before:+.1f}\t{vias_before}\t{vias_after}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("\n".join(changed) + "\n")


if __name__ == "__main__":
    main()
