#!/usr/bin/env python3
# Tile-buffer pin order of the top

import argparse
import csv
import re
import sys

# Offset of a shape's centre under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
TILES = range(8)


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"tbuf_pin_order: {path} has no PINS section")
    pins = {}
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if not name.startswith("tbuf"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not (direction and layer and place):
            sys.exit(f"tbuf_pin_order: pin {name} has no direction, layer shape or placement")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        dx, dy = ORIENT[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
        pins[name] = {"direction": direction.group(1).lower(), "layer": layer.group(1),
                      "x": (int(place.group(1)) + dx) / units, "y": (int(place.group(2)) + dy) / units}
    return pins, [value / units for value in die]


def edge_of(pin, die):
    left, bottom, right, top = die
    gaps = {"north": top - pin["y"], "south": pin["y"] - bottom, "west": pin["x"] - left, "east": right - pin["x"]}
    return min(gaps, key=gaps.get)


def read_tile_order(path):
    order = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            position, port, layer, _ = line.split("\t")
            order[port] = (int(position), layer)
    return order


def main():
    parser = argparse.ArgumentParser(description="List the top's tile-buffer pins, tile by tile, from its DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--tile-order", required=True, help="the tile's own tile-buffer pin order")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pins, die = read_def(args.def_file)
    tile_order = read_tile_order(args.tile_order)
    print(f"tbuf_pin_order: {len(pins)} tile-buffer pins in {args.def_file}, {len(tile_order)} in the tile's order")

    rows = []
    failures = 0
    print("tile  edge   pins  from_um  to_um    layers  tile order west to east")
    for tile in TILES:
        prefix = f"tbuf{tile}_"
        names = [name for name in pins if name.startswith(prefix)]
        if len(names) != len(tile_order):
            print(f"FAIL tile {tile}: {len(names)} pins, the tile has {len(tile_order)}")
            failures += 1
            continue
        edges = {edge_of(pins[name], die) for name in names}
        if len(edges) != 1:
            print(f"FAIL tile {tile}: pins on edges {sorted(edges)}")
            failures += 1
            continue
        edge = edges.pop()
        along = "x" if edge in ("north", "south") else "y"
        names.sort(key=lambda name: pins[name][along])
        positions = [tile_order["tbuf_" + name[len(prefix):]][0] for name in names]
        if positions == sorted(positions):
            sense = "as the tile"
        elif positions == sorted(positions, reverse=True):
            sense = "reversed"
        else:
            print(f"FAIL tile {tile}: the order along the edge is neither the tile's nor its reverse")
            failures += 1
            sense = "mixed"
        layer_changes = [name for name in names if pins[name]["layer"] != tile_order["tbuf_" + name[len(prefix):]][1]]
        if layer_changes:
            print(f"FAIL tile {tile}: {len(layer_changes)} pins on another layer than the tile's, {layer_changes[0]} first")
            failures += 1
        layers = "/".join(sorted({pins[name]["layer"] for name in names}))
        start, end = pins[names[0]][along], pins[names[-1]][along]
        print(f"{tile:<5} {edge:<6} {len(names):<5} {start:<8.3f} {end:<8.3f} {layers:<7} {sense}")
        for index, name in enumerate(names):
            pin = pins[name]
            rows.append([tile, name, "tbuf_" + name[len(prefix):], pin["direction"], edge, pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", index, tile_order["tbuf_" + name[len(prefix):]][0]])

    with open(args.output, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["tile", "port", "tile_port", "direction", "edge", "layer", "x_um", "y_um", "position", "tile_position"])
        writer.writerows(rows)
    if failures:
        sys.exit(f"tbuf_pin_order: {failures} tiles break the pin order rule")
    print(f"tbuf_pin_order: {len(rows)} pins written to {args.output}")


if __name__ == "__main__":
    main()
