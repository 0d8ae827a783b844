#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import SPARE, read_liberty, read_netlist  # noqa: E402


def instance_span(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    if match is None:
        sys.exit(f"spare_take: no instance {name}")
    return match.start(), text.index(";", match.start())


def connection(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"spare_take: no connection on pin {pin}")
    return match


# NETLIST
def edit_netlist(text, cells, masters, plan):
    for spare, reader, pin in plan["load"]:
        net = f"{spare}_load"
        output = next(iter(cells[masters[spare]]["outputs"]))
        start, end = instance_span(text, reader)
        body = text[start:end]
        found = connection(body, pin)
        text = text[:start] + body[:found.start()] + f".{pin}({net})" + body[found.end():] + text[end:]
        start, end = instance_span(text, spare)
        close = text.rindex(")", start, end)
        text = text[:close] + f",\n    .{output}({net})" + text[close:]
        first = text.rindex("\n", 0, min(instance_span(text, spare)[0], instance_span(text, reader)[0])) + 1
        text = text[:first] + f" wire {net};\n" + text[first:]
    for spare, source, pin in plan["untie"]:
        start, end = instance_span(text, source)
        net = connection(text[start:end], "Q").group(1).strip()
        net += " " if net.startswith("\\") else ""
        start, end = instance_span(text, spare)
        body = text[start:end]
        found = connection(body, pin)
        text = text[:start] + body[:found.start()] + f".{pin}({net})" + body[found.end():] + text[end:]
    return text


# DEF
def edit_def(text, cells, masters, plan):
    raw = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) ", text.split("\nNETS ")[0], flags=re.M):
        raw[match[1].replace("\\", "")] = match[1]
    nets_at = text.index("\nNETS ")
    head, body = text[:nets_at], text[nets_at:]
    added = []
    for spare, reader, pin in plan["load"]:
        output = next(iter(cells[masters[spare]]["outputs"]))
        old = f"( {raw[reader]} {pin} )"
        if body.count(old) != 1:
            sys.exit(f"spare_take: {old} is not on exactly one net")
        body = body.replace(old, "")
        added.append(f"    - {spare}_load ( {spare} {output} ) ( {raw[reader]} {pin} ) + USE SIGNAL ;\n")
    for spare, source, pin in plan["untie"]:
        old = f"( {spare} {pin} )"
        if body.count(old) != 1:
            sys.exit(f"spare_take: {old} is not on exactly one net")
        body = body.replace(old, "")
        anchor = f"( {raw[source]} Q )"
        body = body.replace(anchor, f"{anchor} {old}", 1)
    count = int(re.match(r"\nNETS (\d+)", body)[1])
    body = re.sub(r"\nNETS \d+", f"\nNETS {count + len(added)}", body, count=1)
    end = body.index("END NETS")
    return head + body[:end] + "".join(added) + body[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist or DEF with spares used as an ECO would.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--load", action="append", default=[], metavar="SPARE",
                        help="drive the D pin of a functional flop from the spare's output")
    parser.add_argument("--untie", action="append", default=[], metavar="SPARE",
                        help="move the spare's first input off its tie onto a functional flop's output")
    parser.add_argument("--netlist", help="the design's netlist when the input is a DEF")
    options = parser.parse_args()
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)

    # Functional flops in name order, so that a netlist and its DEF get the same edits.
    is_def = options.design.endswith(".def")
    if is_def and not options.netlist:
        parser.error("a DEF needs --netlist")
    module = read_netlist(options.netlist if is_def else options.design)[options.top]
    flops = sorted(name for master, name, pins in module.instances
                   if cells.get(master, {}).get("flop") and not SPARE.fullmatch(name) and "D" in pins)
    masters = {name: master for master, name, _ in module.instances}
    plan = {"load": [], "untie": []}
    for index, spare in enumerate(options.load):
        plan["load"].append((spare, flops[index], "D"))
    for index, spare in enumerate(options.untie):
        pin = sorted(cells[masters[spare]]["inputs"])[0]
        plan["untie"].append((spare, flops[len(options.load) + index], pin))

    text = open(options.design).read()
    if is_def:
        text = edit_def(text, cells, masters, plan)
    else:
        text = edit_netlist(text, cells, masters, plan)
    for spare, reader, pin in plan["load"]:
        print(f"spare_take: {spare} drives {reader} {pin}")
    for spare, source, pin in plan["untie"]:
        print(f"spare_take: {spare} {pin} moved off its tie onto the output of {source}")
    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
