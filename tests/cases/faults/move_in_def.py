#!/usr/bin/env python3
"""Pin or instance moved in a DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("output", help="DEF to write, which may be the same file")
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--pin", help="port whose pin moves")
    what.add_argument("--component", help="instance that moves")
    parser.add_argument("--by", nargs=2, type=float, required=True, metavar=("DX", "DY"), help="move in um")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Find the statement and its location
    name = arguments.pin or arguments.component
    section = "PINS" if arguments.pin else "COMPONENTS"
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    statement = re.compile(rf"^\s*- {re.escape(name)} [^;]*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = statement.search(text, start, end)
    if not match:
        print(f"Move: no placed {name} in the {section} of {arguments.layout}")
        return 1

    # Shift the location
    x = int(match.group(2)) + round(arguments.by[0] * units)
    y = int(match.group(3)) + round(arguments.by[1] * units)
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"Move: {name} from ( {match.group(2)} {match.group(3)} ) to ( {x} {y} ), "
          f"{arguments.by[0]:g} {arguments.by[1]:g} um, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
