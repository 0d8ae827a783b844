#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

# The kit's full rule deck, extra rules included, run hierarchically. The
# kit's SRAMs are black boxes, as in sign-off: their cells are emptied first.
BLACK_BOX_PREFIX = "RM_IHPSG13_"

# KLayout 0.30.8 can crash in the deep shape store's destructor, which the
# engine's end-of-run step calls after it has saved the report (signal 11 on
# the top's merged GDS). The driver below saves the report itself, writes a
# receipt with the counts it holds in memory, and leaves with exit! so that
# step never runs. A crash anywhere before the receipt is still a failure.
DRIVER = """# %include {deck}

# REPORT AND RECEIPT
_flush
@def_output && @def_output.is_rdb? || raise("drc_deep: the deck opened no report")
@def_output.write
rules = 0
@def_output.rdb.each_category {{ rules += 1 }}
File.open({receipt!r}, "w") do |receipt|
  receipt.puts("rules #{{rules}} markers #{{@def_output.rdb.num_items}}")
  receipt.flush
  receipt.fsync
end
puts("drc_deep: report saved, rules #{{rules}} markers #{{@def_output.rdb.num_items}}")
$stdout.flush
exit!(0)
"""

LOG_LINES = [
    re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : "),
    re.compile(r"^Rule \S+: \d+ error\(s\)$"),
    re.compile(r"^Number of DRC errors for maximum rule set: \d+$"),
    re.compile(r"^drc_deep: report saved, rules \d+ markers \d+$"),
]


def fail(message):
    print("drc_deep: " + message, file=sys.stderr)
    sys.exit(2)


def count_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} is incomplete: {error}")
    rules = [cat.findtext("name") for cat in root.findall("categories/category")]
    items = root.find("items")
    if not rules or items is None:
        fail(f"report {report} names no rule or has no items section")
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return len(rules), counts


def read_log(log):
    deck_count = None
    with open(log) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if not any(pattern.match(line) for pattern in LOG_LINES):
                fail(f"{log}:{number}: unexpected line: {line}")
            found = re.match(r"^Number of DRC errors for maximum rule set: (\d+)$", line)
            if found:
                deck_count = int(found.group(1))
    if deck_count is None:
        fail(f"{log} has no error total from the deck")
    return deck_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout-minutes", type=float, default=180.0)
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
    receipt = os.path.abspath(os.path.join(args.out, "drc.receipt"))
    driver = os.path.abspath(os.path.join(args.out, "driver.drc"))
    log = os.path.join(args.out, "klayout.log")
    for stale in (report, receipt):
        if os.path.exists(stale):
            os.remove(stale)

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
    with open(driver, "w") as text:
        text.write(DRIVER.format(deck=os.path.abspath(deck), receipt=receipt))
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.call([args.klayout, "-b", "-r", driver,
                                      "-rd", "input=" + checked, "-rd", "topcell=" + args.top,
                                      "-rd", "report=" + report, "-rd", "run_mode=deep",
                                      "-rd", "threads=" + args.threads, "-rd", "no_recommended=false"],
                                     stdout=output, stderr=subprocess.STDOUT,
                                     timeout=args.timeout_minutes * 60)
        except subprocess.TimeoutExpired:
            fail(f"the deck ran past {args.timeout_minutes:g} minutes; see {log}")
    minutes = (time.time() - start) / 60
    if status != 0:
        fail(f"the deck exited {status}; see {log}")

    # CHECK THE REPORT AGAINST THE RECEIPT AND THE LOG
    if not os.path.exists(receipt):
        fail(f"no receipt {receipt}: the deck did not reach its end")
    with open(receipt) as text:
        found = re.fullmatch(r"rules (\d+) markers (\d+)\n", text.read())
    if not found:
        fail(f"receipt {receipt} is not readable")
    rules, counts = count_markers(report)
    markers = sum(counts.values())
    if (rules, markers) != (int(found.group(1)), int(found.group(2))):
        fail(f"report {report} holds rules {rules} markers {markers}, the receipt says "
             f"rules {found.group(1)} markers {found.group(2)}")
    deck_count = read_log(log)
    if deck_count != markers:
        fail(f"the deck counted {deck_count} errors, the report holds {markers} markers")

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
