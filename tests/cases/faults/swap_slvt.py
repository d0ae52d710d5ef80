#!/usr/bin/env python3
"""Cells swapped to SLVT"""

import argparse
import re
import sys

SPECIAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L|SL)( .*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("output", help="DEF to write, which may be the same file")
    parser.add_argument("--share", type=float, default=36.0, help="SLVT share to reach, percent of cells")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        lines = handle.read().split("\n")

    # Find the logic cells of the COMPONENTS section
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    logic = []
    slvt = 0
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if not match or match.group(2).startswith(SPECIAL):
            continue
        logic.append(index)
        slvt += match.group(3) == "SL"
    print(f"Swap: {slvt} of {len(logic)} cells SLVT in {arguments.layout}")

    # Swap RVT and LVT cells in order until the share is reached
    swapped = 0
    for index in logic:
        if 100.0 * slvt / len(logic) >= arguments.share:
            break
        match = COMPONENT.match(lines[index])
        if match.group(3) == "SL":
            continue
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        slvt += 1
        swapped += 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Swap: {swapped} cells swapped, {slvt} of {len(logic)} SLVT ({100.0 * slvt / len(logic):.1f}%) in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
