#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance scaled by one factor."""

import argparse
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if arguments.scale <= 0.0:
        sys.exit("the factor must be positive")

    nets = 0
    capacitors = 0
    section = None
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        for line in source:
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                sys.exit(f"{arguments.spef}: capacitance unit {' '.join(fields[1:])}, not 1 PF")
            if "*L" in fields:
                sys.exit(f"{arguments.spef}: a pin load (*L) is not scaled by this script")
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"{arguments.spef}: unparsed net line: {line.strip()}")
                line = f"*D_NET {fields[1]} {scale_value(fields[2], arguments.scale)}\n"
                nets += 1
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = keyword
            elif section == "*CAP" and not keyword.startswith("*"):
                if len(fields) not in (3, 4):
                    sys.exit(f"{arguments.spef}: unparsed capacitor line: {line.strip()}")
                line = " ".join(fields[:-1] + [scale_value(fields[-1], arguments.scale)]) + "\n"
                capacitors += 1
            target.write(line)

    if nets == 0 or capacitors == 0:
        sys.exit(f"{arguments.spef}: no net or capacitor found")
    print(f"{nets} nets and {capacitors} capacitors scaled by {arguments.scale}")


if __name__ == "__main__":
    main()
