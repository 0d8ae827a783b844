#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import SPARE_FLOP, Design, read_liberty, read_netlist  # noqa: E402


def instance_span(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    return match.start(), text.index(";", match.start())


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with a functional flop named as a spare.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--flop", nargs=2, type=int, required=True, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--off-chain", action="store_true",
                        help="also join its neighbours on the chain, so that it sits on none")
    options = parser.parse_args()
    text = open(options.netlist).read()
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    module = read_netlist(options.netlist)[options.top]
    design = Design(module, cells, {})
    chain, position = options.flop
    _, flops, _, problem = design.chain(chain)
    if problem:
        sys.exit(f"spare_name: chain {chain} is broken already: {problem}")
    flop = flops[position]
    numbers = [int(name.rsplit("_", 1)[1]) for _, name, _ in module.instances if SPARE_FLOP.fullmatch(name)]
    spare = f"spare_flop_{max(numbers, default=-1) + 1}"

    # BYPASS
    # The next flop takes this one's scan input, so the chain still shifts.
    if options.off_chain:
        scan_pin = re.compile(r"\.SCD\((?:[^()]|\([^()]*\))*\)")
        start, end = instance_span(text, flop)
        scan_input = scan_pin.search(text[start:end])[0]
        start, end = instance_span(text, flops[position + 1])
        body = scan_pin.sub(lambda _: scan_input, text[start:end], count=1)
        text = text[:start] + body + text[end:]

    # RENAME
    start, end = instance_span(text, flop)
    body = re.sub(rf"\\?{re.escape(flop)}(?=\s+\()", spare, text[start:end], count=1)
    text = text[:start] + body + text[end:]
    print(f"spare_name: {flop}, flop {position} of chain {chain}, named {spare}"
          + (", and left off the chain" if options.off_chain else ""))

    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
