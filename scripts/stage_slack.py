#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

# Each stage is timed with the parasitics that its own script used, and its setup margin is read from
# the level's flow settings.
STAGES = [
    ("1_floorplan", "floorplan", "none"),
    ("2_scan", "scan insertion", "none"),
    ("3_grid", "power grid", "none"),
    ("4_global", "placement", "placement"),
    ("5_stitch", "placement", "placement"),
    ("6_repair", "placement", "placement"),
    ("7_detail", "placement", "placement"),
    ("8_clock", "clock tree", "placement"),
    ("9_global", "global route", "global_routing"),
    ("10_route", "detailed route", "extracted"),
    ("11_eco", "ECO", "extracted"),
    ("12_patch", "functional ECO", "extracted"),
    ("12_metal", "metal-only ECO", "extracted"),
    ("final", "final", "extracted"),
]
LIMIT_NS = 0.2
# These stages repair setup up to their margin, so a margin that reads far below sign-off buys repairs
# on paths that meet. They are held within the limit on the pessimistic side too.
REPAIR_STAGES = {"8_clock", "9_global", "11_eco", "12_patch"}


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of every stage less its margin, against sign-off's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--router", required=True, help="router command, to which the script is appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--build-dir", help="the stages' folder, build/LEVEL unless given")
    parser.add_argument("--stages", help="the stages to time, comma-separated; every stage of the level unless given")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=NS",
                        help="the setup margin of a stage that the level's settings do not hold")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    build_dir = options.build_dir or f"build/{options.level}"
    chosen = options.stages.split(",") if options.stages else [stage for stage, _, _ in STAGES if stage not in ("12_patch", "12_metal")]
    unknown = [stage for stage in chosen if stage not in [name for name, _, _ in STAGES]]
    if unknown:
        print(f"FAIL  unknown stages {unknown}")
        return 1
    margins_given = " ".join(item.replace("=", " ") for item in options.margin)

    # STAGES
    figures = os.path.join(options.work, "stages.tsv")
    if os.path.exists(figures):
        os.remove(figures)
    rows = []
    for stage, step, parasitics in STAGES:
        if stage not in chosen:
            continue
        if not os.path.exists(os.path.join(build_dir, f"{stage}.odb")):
            rows.append([stage, step, parasitics, None, None])
            continue
        environment = dict(os.environ, LEVEL=options.level, BUILD_DIR=build_dir, TECH_DIR=options.tech,
                           NETLIST=options.netlist, SDC=options.sdc, STAGE=stage, PARASITICS=parasitics, OUT=figures,
                           STAGE_MARGINS=margins_given)
        log = os.path.join(options.work, f"{stage}.log")
        with open(log, "w") as out:
            run = subprocess.run(shlex.split(options.router) + ["scripts/stage_slack.tcl"], env=environment,
                                 stdout=out, stderr=subprocess.STDOUT)
        if run.returncode:
            print(f"FAIL  {stage}: the timing session ended with {run.returncode}, see {log}")
        rows.append([stage, step, parasitics, None, None])
    if os.path.exists(figures):
        slacks = {}
        margins = {}
        for line in open(figures):
            level, stage, parasitics, slack, margin = line.rstrip("\n").split("\t")
            slacks[stage] = float(slack)
            margins[stage] = float(margin) if margin else None
        for row in rows:
            row[3] = slacks.get(row[0])
            row[4] = margins.get(row[0])

    # SIGN-OFF
    signoff = None
    if os.path.exists(options.report):
        signoff = json.load(open(options.report)).get("figures", {}).get("setup_slack_ns")
    failed = signoff is None

    # TABLE
    table = []
    for stage, step, parasitics, slack, margin in rows:
        if slack is None:
            table.append((stage, step, parasitics, "not built", "", "", "FAIL"))
            failed = True
            continue
        if margin is None:
            table.append((stage, step, parasitics, f"{slack:.3f}", "none", "", "FAIL"))
            failed = True
            continue
        if signoff is None:
            table.append((stage, step, parasitics, f"{slack:.3f}", f"{margin:.2f}", "", "no sign-off"))
            continue
        optimism = slack - margin - signoff
        verdict = "pass" if optimism <= LIMIT_NS else "FAIL"
        if stage in REPAIR_STAGES and optimism < -LIMIT_NS:
            verdict = "FAIL, pessimistic"
        failed |= verdict != "pass"
        table.append((stage, step, parasitics, f"{slack:.3f}", f"{margin:.2f}", f"{optimism:+.3f}", verdict))
    header = ("Stage", "Step", "Parasitics", "WNS (ns)", "Margin (ns)", "Less margin, over sign-off (ns)", "Verdict")
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    reference = "none" if signoff is None else f"{signoff:.3f} ns"
    lines = [f"Stage setup slack against sign-off, {options.level} (sign-off WNS {reference})", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in table]
    lines += [rule, ""]
    lines.append(f"No stage may read more than {LIMIT_NS:.1f} ns over sign-off, and the repairing stages "
                 f"({', '.join(sorted(REPAIR_STAGES))}) no more than {LIMIT_NS:.1f} ns under it.")
    if signoff is None:
        lines.append(f"{options.report} gives no setup_slack_ns, so no stage is judged.")
    if any(row[3] is not None and row[4] is None for row in rows):
        lines.append(f"A stage without a margin in flow/{options.level}.tcl (setup_margins) fails.")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.work, "table.rst"), "w") as out:
        out.write(text)
    print(text, end="")
    print(f"stage slack {options.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
