#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import Design, read_liberty, read_netlist  # noqa: E402


def instance_span(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    return match.start(), text.index(";", match.start())


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN", help="swap the scan inputs of two chains")
    parser.add_argument("--cut", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="tie the scan input of one flop of a chain low")
    options = parser.parse_args()
    text = open(options.netlist).read()

    # SWAPPED SCAN INPUTS
    if options.swap:
        first, second = options.swap
        marks = {f".SCD(scan_in[{first}])": "@FIRST@", f".SCD(scan_in[{second}])": "@SECOND@"}
        for old, mark in marks.items():
            if text.count(old) != 1:
                sys.exit(f"break_chain: {old} is not on exactly one flop")
            text = text.replace(old, mark)
        text = text.replace("@FIRST@", f".SCD(scan_in[{second}])").replace("@SECOND@", f".SCD(scan_in[{first}])")
        print(f"break_chain: scan_in[{first}] and scan_in[{second}] swapped")

    # CUT LINK
    if options.cut:
        chain, position = options.cut
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        design = Design(read_netlist(options.netlist)[options.top], cells, {})
        _, flops, _, problem = design.chain(chain)
        if problem:
            sys.exit(f"break_chain: chain {chain} is broken already: {problem}")
        flop = flops[position]
        start, end = instance_span(text, flop)
        body = re.sub(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", text[start:end], count=1)
        text = text[:start] + body + text[end:]
        print(f"break_chain: scan input of {flop}, flop {position} of chain {chain}, tied low")

    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
