#!/usr/bin/env python3
"""Square core of a floorplan DEF widened"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("output", help="DEF to write, which may be the same file")
    parser.add_argument("--rows", type=int, required=True, help="rows of the widened core")
    parser.add_argument("--sites", type=int, required=True, help="sites in each row")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        lines = handle.read().split("\n")

    # Find the rows and their pitch
    rows = [index for index, line in enumerate(lines) if line.startswith("ROW ")]
    if len(rows) < 2 or rows != list(range(rows[0], rows[-1] + 1)):
        print(f"Widen: no block of rows in {arguments.layout}")
        return 1
    first = lines[rows[0]].split()
    last = lines[rows[-1]].split()
    pitch = int(lines[rows[1]].split()[4]) - int(first[4])
    step = int(first[11])
    if len(rows) > arguments.rows:
        print(f"Widen: {arguments.layout} already has {len(rows)} rows")
        return 1

    # Give every row the new width and add rows above the last
    widened = []
    for index in rows:
        words = lines[index].split()
        words[7] = str(arguments.sites)
        widened.append(" ".join(words))
    orientation = last[5]
    y = int(last[4])
    for number in range(len(rows), arguments.rows):
        y += pitch
        orientation = "FS" if orientation == "N" else "N"
        widened.append(f"ROW ROW_{number} {first[2]} {first[3]} {y} {orientation} DO {arguments.sites} BY 1 STEP {step} 0 ;")
    lines[rows[0]:rows[-1] + 1] = widened

    # Grow the die by the same amount
    margin = int(first[3])
    side = 2 * margin + arguments.sites * step
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            lines[index] = f"DIEAREA ( 0 0 ) ( {side} {side} ) ;"
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Widen: {len(rows)} rows of {first[7]} sites became {arguments.rows} rows of {arguments.sites}, "
          f"die {side} units square, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
