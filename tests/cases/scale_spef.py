#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with every capacitance and resistance scaled.")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--cap", type=float, default=1.0)
    parser.add_argument("--res", type=float, default=1.0)
    options = parser.parse_args()

    section = None
    with open(options.spef) as spef, open(options.out, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] in ("*CONN", "*CAP", "*RES", "*END", "*D_NET", "*NAME_MAP", "*PORTS"):
                section = words[0]
                if words[0] == "*D_NET":
                    words[2] = f"{float(words[2]) * options.cap:.6g}"
                    line = " ".join(words) + "\n"
            elif words and section == "*CAP":
                words[-1] = f"{float(words[-1]) * options.cap:.6g}"
                line = " ".join(words) + "\n"
            elif words and section == "*RES":
                words[3] = f"{float(words[3]) * options.res:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
