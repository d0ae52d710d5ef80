#!/usr/bin/env python3
"""Spare cell list of a level from its final DEF."""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_\S+) (\S+) \+ (?:\+ \S+ )*?(FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")
NAME = re.compile(r"^spare_(.+?)_(?:(\d+)_kit(\d+)|tie_low(\d+)|tie_high)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--expect", type=int, required=True, help="spare cells that the plan gives the level")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the database units and the spare components
    units = None
    rows = []
    section = ""
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                continue
            match = re.match(r"^(COMPONENTS|END COMPONENTS)\b", line)
            if match:
                section = match.group(1)
                continue
            if section != "COMPONENTS":
                continue
            match = COMPONENT.match(line)
            if not match:
                if re.match(r"^\s*- spare_", line):
                    sys.exit(f"spares: can't read the component line: {line.strip()}")
                continue
            name, cell, status, x, y, orientation = match.groups()
            parts = NAME.match(name)
            if not parts:
                sys.exit(f"spares: {name} is not a spare cell name of the plan")
            cluster = parts.group(1)
            kit = parts.group(3) or parts.group(4) or ""
            tie = f"spare_{cluster}_low{kit}" if kit else ""
            rows.append([name, cell, cluster, kit, int(x), int(y), orientation, status, tie])
    if units is None:
        sys.exit(f"spares: {args.def_file} has no UNITS line")

    # Find the nets on each spare's pins: a gate is used once a pin leaves
    # its tie net, a tie-high cell once it drives a net
    nets = {row[0]: set() for row in rows}
    statement = []
    section = ""
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"^(NETS|END NETS)\b", line)
            if match:
                section = match.group(1)
                continue
            if section != "NETS":
                continue
            statement += line.split()
            if not statement or not statement[-1].endswith(";"):
                continue
            if statement[0] == "-":
                net = statement[1]
                for position, word in enumerate(statement[:-3]):
                    if word == "(" and statement[position + 1] in nets:
                        nets[statement[position + 1]].add(net)
            statement = []
    if len(rows) != args.expect:
        sys.exit(f"spares: {args.def_file} holds {len(rows)} spare cells, the plan {args.expect}")

    # Write the list in microns, tie cells with their own net
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "cluster", "kit", "x_um", "y_um", "orientation", "status", "input_net", "use"])
        used = 0
        for name, cell, cluster, kit, x, y, orientation, status, tie in rows:
            if "_tie_low" in name:
                use = "tie"
            elif "_tie_high" in name:
                use = "used" if nets[name] else "free"
            else:
                use = "used" if nets[name] - {tie} else "free"
            if "_tie_" in name:
                tie = ""
            used += use == "used"
            writer.writerow([name, cell, cluster, kit, f"{x / units:.3f}", f"{y / units:.3f}", orientation, status, tie, use])
    print(f"spares: {len(rows)} spare cells listed in {args.output}, {used} of them used")


if __name__ == "__main__":
    main()
