#!/usr/bin/env python3
# Layer-by-layer difference of two GDS files

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose drawn shapes differ between two layouts")
    parser.add_argument("base", help="GDS of the earlier release")
    parser.add_argument("changed", help="GDS to compare with it")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        print(f"masks: reading {path}", flush=True)
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"masks: {path} has no cell {args.top}")
        layouts.append(layout)

    # Compare each layer of the flattened top by XOR
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    for layer, datatype in keys:
        store = db.DeepShapeStore()
        store.threads = args.threads
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store).merged())
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6
        state = "differs" if not difference.is_empty() else "same"
        print(f"masks: layer {layer}/{datatype}: {state}" + (f", {difference.count()} shapes of {area:.3f} um2" if area or not difference.is_empty() else ""), flush=True)
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype}")
    print(f"masks: {len(changed)} of {len(keys)} layers differ: {' '.join(changed)}")


if __name__ == "__main__":
    main()
