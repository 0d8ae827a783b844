#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a written SDC with the input delay of one port raised.")
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    parser.add_argument("--side", choices=("min", "max"), default="max")
    parser.add_argument("--by", type=float, required=True, help="ns added to the port's delay")
    options = parser.parse_args()

    bus = re.sub(r"\[\d+\]$", "[*]", options.port)
    pattern = re.compile(rf"^set_input_delay (\S+) (-clock \S+ \S+) -{options.side} -add_delay \[get_ports \{{(.*)\}}\]$")
    lines = open(options.sdc).read().splitlines()
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match and {options.port, bus} & set(match.group(3).split()):
            delay = float(match.group(1)) + options.by
            # A later delay of the same clock edge and side replaces the earlier one for this port alone.
            lines.insert(number + 1, f"set_input_delay {delay:.6f} {match.group(2)} -{options.side} -add_delay "
                                     f"[get_ports {{{options.port}}}]")
            print(f"raise_port_delay: {options.port} -{options.side} {match.group(1)} -> {delay:.6f} ns")
            break
    else:
        sys.exit(f"raise_port_delay: no -{options.side} input delay covers {options.port}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
