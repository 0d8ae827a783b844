#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turns output ports of a flat netlist into plain wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
for port in args.port:
    # HEADER
    before = re.compile(r",\s*" + re.escape(port) + r"\s*(?=\))")
    after = re.compile(r"(?<=\()\s*" + re.escape(port) + r"\s*,\s*")
    text, count = before.subn("", text, count=1)
    if count == 0:
        text, count = after.subn("", text, count=1)
    if count == 0:
        middle = re.compile(r",\s*" + re.escape(port) + r"\s*(?=,)")
        text, count = middle.subn("", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no port {port} in the header of {args.netlist}")

    # DECLARATION
    declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")

open(args.output, "w").write(text)
