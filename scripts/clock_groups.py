#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

# Worst slack per launch and capture clock, read from the sign-off run's
# endpoint tables (timing/MODE/CORNER/sta.tsv). Each row there is the worst
# path into one endpoint, so a group's figure is the worst row whose two ends
# lie in it; a path hidden behind a worse one of another group is bounded by
# that worse row.


def fail(message):
    sys.exit("clock_groups: " + message)


def port_clocks(sdc_path):
    clocks = {}
    pattern = re.compile(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]")
    with open(sdc_path) as sdc:
        for line in sdc:
            match = pattern.search(line)
            if match:
                clocks.setdefault(match.group(2), match.group(1))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--block-clock", action="append", default=[],
                        help="INSTANCE=CLOCK for a hardened block's pins")
    args = parser.parse_args()

    blocks = dict(item.split("=", 1) for item in args.block_clock)
    tables = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        fail(f"no timing tables under {args.run}/timing")
    print(f"{'mode':6} {'corner':16} {'launch':9} {'capture':9} {'setup':>9} {'hold':>9}")
    for table in tables:
        corner_dir = os.path.dirname(table)
        mode = os.path.basename(os.path.dirname(corner_dir))
        corner = os.path.basename(corner_dir)
        sdc = os.path.join(corner_dir, "effective.sdc")
        if not os.path.exists(sdc):
            fail(f"no {sdc}")
        ports = port_clocks(sdc)
        registers = {}
        rows = []
        with open(table) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row and row[0] == "sink":
                    registers[row[2].rsplit("/", 1)[0]] = row[1]
                elif row and row[0] == "slack":
                    rows.append(row)
        if not rows:
            fail(f"no slack rows in {table}")

        def clock_of(pin):
            if "/" not in pin:
                return ports.get(pin, "unclocked")
            instance = pin.rsplit("/", 1)[0]
            if instance in registers:
                return registers[instance]
            return blocks.get(instance, "other")

        worst = {}
        for row in rows:
            kind, slack, endpoint, startpoint = row[1], float(row[4]), row[5], row[6]
            key = (clock_of(startpoint), clock_of(endpoint))
            entry = worst.setdefault(key, {"max": None, "min": None})
            if entry[kind] is None or slack < entry[kind]:
                entry[kind] = slack
        for (launch, capture), entry in sorted(worst.items()):
            cells = ["%9.3f" % entry[k] if entry[k] is not None else "%9s" % "-" for k in ("max", "min")]
            print(f"{mode:6} {corner:16} {launch:9} {capture:9} {cells[0]} {cells[1]}")


if __name__ == "__main__":
    main()
