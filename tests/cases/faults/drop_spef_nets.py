#!/usr/bin/env python3
"""SPEF with nets left out"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="SPEF to read")
    parser.add_argument("output", help="SPEF to write, which may be the same file")
    parser.add_argument("--every", type=int, default=2, help="leave out every n-th net")
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        lines = handle.read().split("\n")

    # Copy the header and name map, and every net but the n-th
    kept = []
    nets = dropped = 0
    skipping = False
    for line in lines:
        if line.startswith("*D_NET"):
            nets += 1
            skipping = nets % arguments.every == 0
            dropped += skipping
        if not skipping:
            kept.append(line)
        elif line.strip() == "*END":
            skipping = False

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(kept))
    print(f"Drop nets: {dropped} of {nets} nets left out of {arguments.spef}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
