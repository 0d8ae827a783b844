#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Tables for the integration notes: the spares that a metal-only change took, with place and new
# function, and the free spares left by kind, in all and in the box round the results unit and
# control where the layout set part of them.

KINDS = ("nand2", "nor2", "inv", "buf", "mux2", "flop")
SPARE = re.compile(r"spare_(" + "|".join(KINDS) + r")_\d+")


def fail(message):
    print(f"spare_report: {message}", file=sys.stderr)
    sys.exit(2)


def read_components(path):
    places = {}
    units = None
    inside = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        if stripped.startswith("COMPONENTS "):
            inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        if inside and stripped.startswith("- "):
            words = stripped.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if SPARE.fullmatch(words[1]) and place:
                places[words[1]] = (int(place.group(1)), int(place.group(2)))
    if units is None:
        fail(f"{path}: no units")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="the metal patch's summary (patch.json)")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO top's final DEF")
    parser.add_argument("--stitch-log", required=True, help="the base top's stitch log, with the box of the near spares")
    args = parser.parse_args()

    summary = json.load(open(args.summary))
    if "gates" not in summary:
        fail(f"{args.summary} holds no gates")
    places = read_components(args.def_path)
    box = None
    for line in open(args.stitch_log):
        match = re.search(r"spares round .*\(([\d.]+) ([\d.]+)\) to \(([\d.]+) ([\d.]+)\) um", line)
        if match:
            box = [float(value) for value in match.groups()]
    if box is None:
        fail(f"{args.stitch_log}: no box of the near spares")
    taken = {gate["spare"] for gate in summary["gates"] if gate["spare"]}
    missing = sorted(taken - set(places))
    if missing:
        fail(f"taken spares missing from the DEF: {missing}")

    print("Taken spares")
    print()
    rows = []
    for gate in summary["gates"]:
        if not gate["spare"]:
            continue
        register = re.sub(r"\$_\w+$", "", gate["register"])
        output = f"net {gate['drives']}" if gate.get("unloaded") else "the next gate"
        rows.append((gate["spare"], "%.2f, %.2f" % places[gate["spare"]], f"{gate['gate']} of {', '.join(gate['inputs'])}",
                     output, register))
    widths = [max(len(row[index]) for row in rows + [("Spare", "Origin (um)", "Function", "Drives", "Register")])
              for index in range(5)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(title.ljust(width) for title, width in zip(("Spare", "Origin (um)", "Function", "Drives", "Register"), widths)))
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)
    print()

    print("Free spares")
    print()
    x0, y0, x1, y1 = box
    counts = {kind: [0, 0] for kind in KINDS}
    for name, (x, y) in places.items():
        if name in taken:
            continue
        kind = SPARE.fullmatch(name).group(1)
        counts[kind][0] += 1
        if x0 <= x <= x1 and y0 <= y <= y1:
            counts[kind][1] += 1
    print("====== ====== =============================================")
    print("Kind   In all Near the results unit and control")
    print("====== ====== =============================================")
    for kind in KINDS:
        print(f"{kind:<6} {counts[kind][0]:>6} {counts[kind][1]:>6}")
    print("====== ====== =============================================")
    print()
    print(f"Near box: ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")


if __name__ == "__main__":
    main()
