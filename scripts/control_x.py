#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

BENCH = "tests/cases/control_x_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state run of sst_top: no control output unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json whose files are the RTL")
    source.add_argument("--netlist", action="append", help="netlists of the top and of the lane")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the file list is appended")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)

    # SOURCES
    if options.design:
        files = json.load(open(options.design))["files"]
        if options.patch:
            copy = os.path.join(options.work, "src")
            for path in files:
                os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
                shutil.copy(path, os.path.join(copy, path))
            result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(options.patch)],
                                    capture_output=True, text=True)
            print(result.stdout.strip())
            if result.returncode:
                print(result.stderr.strip())
                sys.exit(f"control_x: {options.patch} does not apply")
            files = [os.path.join(copy, path) for path in files]
    else:
        files = []
        for index, path in enumerate(options.netlist):
            files.append(os.path.join(options.work, f"netlist{index}.v"))
            shutil.copy(path, files[-1])
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(options.model + files + [BENCH]) + "\n")

    # RUN
    log = os.path.join(options.work, "sim.log")
    with open(log, "w") as out:
        run = subprocess.run(shlex.split(options.simulate) + [file_list], stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("unknown ", "seq_ready rose")) or "CONTROL X" in line:
            print(line.strip())
    passed = run.returncode == 0 and any(line.startswith("CONTROL X PASS") for line in lines)
    if not passed:
        print(f"FAIL  four-state run (exit {run.returncode}), see {log}")
    print(f"control x: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
