#!/usr/bin/env python3
# Cell hierarchy of a level's GDS

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Check the top cell of a GDS and the block cells it places")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL:COUNT",
                        help="a cell that the top must place COUNT times, with shapes of its own")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"check_gds: {args.gds} has top cells {tops}, {args.top} expected")
    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"check_gds: {args.gds}: top {args.top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    for entry in args.block:
        name, count = entry.split(":")
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"check_gds: {args.gds} holds no cell {name}")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if placed != int(count) or shapes == 0 or cell.child_cells() == 0:
            sys.exit(f"check_gds: {name} is placed {placed} times with {shapes} shapes and "
                     f"{cell.child_cells()} child cells; {count} placements of a laid-out cell expected")
        block = cell.dbbox()
        print(f"check_gds: {name} placed {placed} times, {block.width():.3f} x {block.height():.3f} um, "
              f"{shapes} shapes and {cell.child_cells()} child cells of its own")


if __name__ == "__main__":
    main()
