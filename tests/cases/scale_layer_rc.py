#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a technology set-up with one layer's nominal capacitance scaled in every nominal file.")
    parser.add_argument("tech")
    parser.add_argument("out")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--cap", type=float, required=True)
    options = parser.parse_args()

    source = Path(options.tech)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        if path.is_file():
            shutil.copy(path, out / path.name)

    # The shared file and each level's own file, which is the one that the RC check prices with
    pattern = re.compile(rf"^(set_layer_rc -layer {re.escape(options.layer)} -resistance \S+ -capacitance )(\S+)$", re.M)
    nominal = sorted(source.glob("rc_*nominal.tcl"))
    if not any(path.name != "rc_nominal.tcl" for path in nominal):
        sys.exit(f"scale_layer_rc: {source} holds no level's nominal RC file")
    for path in nominal:
        text, count = pattern.subn(lambda match: f"{match[1]}{float(match[2]) * options.cap:.4e}", path.read_text())
        if count != 1:
            sys.exit(f"scale_layer_rc: {path} sets {options.layer} {count} times")
        (out / path.name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
