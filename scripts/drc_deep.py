#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

# The kit's full rule deck, extra rules included, run hierarchically. The
# kit's SRAMs are black boxes, as in sign-off: their cells are emptied first.
BLACK_BOX_PREFIX = "RM_IHPSG13_"


def fail(message):
    print("drc_deep: " + message, file=sys.stderr)
    sys.exit(2)


def count_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    root = ET.parse(report).getroot()
    rules = [cat.findtext("name") for cat in root.iter("category")]
    items = root.find("items")
    if not rules or items is None:
        fail(f"report {report} names no rule or has no items section")
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return len(rules), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
    if not os.path.exists(deck):
        fail(f"no kit deck {deck}")
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    checked = os.path.abspath(os.path.join(args.out, "checked.gds"))
    report = os.path.abspath(os.path.join(args.out, "drc.lyrdb"))
    log = os.path.join(args.out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)

    # BLACK BOXES
    layout = db.Layout()
    layout.read(args.gds)
    emptied = 0
    for cell in layout.each_cell():
        if cell.name.startswith(BLACK_BOX_PREFIX):
            cell.clear_shapes()
            cell.clear_insts()
            emptied += 1
    layout.write(checked)

    # RUN
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.call([args.klayout, "-b", "-r", deck,
                                  "-rd", "input=" + checked, "-rd", "topcell=" + args.top,
                                  "-rd", "report=" + report, "-rd", "run_mode=deep",
                                  "-rd", "threads=" + args.threads, "-rd", "no_recommended=false"],
                                 stdout=output, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if status != 0:
        fail(f"the deck exited {status}; see {log}")
    rules, counts = count_markers(report)
    markers = sum(counts.values())
    lines = [f"gds {args.gds} top {args.top}, {emptied} kit cells emptied as black boxes",
             f"kit's full deck, hierarchical, {args.threads} threads, {minutes:.1f} minutes"]
    lines += [f"rule {rule}: {count} markers" for rule, count in sorted(counts.items())]
    lines.append(f"rules {rules} markers {markers}")
    lines.append("DEEP DRC " + ("PASS" if markers == 0 else "FAIL"))
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if markers == 0 else 1)


if __name__ == "__main__":
    main()
