#!/usr/bin/env python3
"""Parasitics of one net scaled up"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="SPEF to read")
    parser.add_argument("output", help="SPEF to write, which may be the same file")
    parser.add_argument("--net", help="net name as the SPEF's name map gives it")
    parser.add_argument("--enable-of", help="clock gate instance whose enable net is scaled")
    parser.add_argument("--netlist", help="netlist that names the gate's enable net")
    parser.add_argument("--factor", type=float, default=1000.0)
    arguments = parser.parse_args()

    # Find the enable net of a clock gate in the netlist
    if arguments.enable_of:
        with open(arguments.netlist) as handle:
            text = handle.read()
        match = re.search(r"\\" + re.escape(arguments.enable_of) + r"\s*\((.*?)\);", text, re.S)
        enable = re.search(r"\.ENA\(([^)]*)\)", match.group(1)) if match else None
        if enable is None:
            print(f"Slow net: no gate {arguments.enable_of} with an enable in {arguments.netlist}")
            return 1
        arguments.net = enable.group(1).strip()
    if not arguments.net:
        print("Slow net: give --net or --enable-of")
        return 1

    with open(arguments.spef) as handle:
        lines = handle.read().split("\n")

    # Find the net's index in the name map
    index = next((words[0] for words in (line.split() for line in lines)
                  if len(words) == 2 and words[0].startswith("*") and words[1] == arguments.net), None)
    if index is None:
        print(f"Slow net: no {arguments.net} in the name map of {arguments.spef}")
        return 1

    # Scale the total, every capacitance and every resistance of the net
    start = next(number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index])
    words = lines[start].split()
    lines[start] = f"*D_NET {index} {float(words[2]) * arguments.factor:g}"
    section = None
    scaled = 0
    for number in range(start + 1, len(lines)):
        words = lines[number].split()
        if words == ["*END"]:
            break
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words and section == "*CONN":
            print(f"Slow net: {arguments.net} {' '.join(words[:3])}")
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * arguments.factor:g}"
            lines[number] = " ".join(words)
            scaled += 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Slow net: {scaled} values of {arguments.net} ({index}) scaled by {arguments.factor:g} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
