#!/usr/bin/env python3
"""GDS with fixed time stamps"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS again with zero library and cell time stamps")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"gds time: {args.input} has {len(tops)} top cells ({' '.join(tops[:5])}), one expected")

    # Write zeros in BGNLIB and BGNSTR, so that two streams of one DEF are
    # equal byte for byte
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"GDS time: wrote {args.output}, top cell {tops[0]}, {layout.cells()} cells, fixed time stamps")


if __name__ == "__main__":
    main()
