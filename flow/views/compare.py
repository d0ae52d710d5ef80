#!/usr/bin/env python3
# Pins and tile-buffer pin order of two views folders

import argparse
import hashlib
import re
import sys
from pathlib import Path

SHOWN = 10


# Direction, use and shapes of each pin, a shape being its layer, kind and
# coordinates in um
def lef_pins(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare: {path} has no macro {design}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", macro.group(1), re.M)
    if not size:
        sys.exit(f"compare: {path}: macro {design} has no size")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    sys.exit(f"compare: {path}: pin {name} has a shape before any layer")
                shapes.append((layer, words[0], tuple(float(value) for value in words[1:] if value != "MASK")))
        if not shapes:
            sys.exit(f"compare: {path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else "none",
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes),
                      "layers": sorted((layer, kind, edge(values, width, height)) for layer, kind, values in shapes)}
    if not pins:
        sys.exit(f"compare: {path} has no pins")
    return pins


# Edge of the macro that a rectangle touches, or inside
def edge(values, width, height):
    if len(values) != 4:
        return "inside"
    left, bottom, right, top = values
    if abs(top - height) < 1e-3 and abs(bottom) < 1e-3:
        return "across"
    if abs(top - height) < 1e-3:
        return "north"
    if abs(bottom) < 1e-3:
        return "south"
    if abs(left) < 1e-3:
        return "west"
    if abs(right - width) < 1e-3:
        return "east"
    return "inside"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(shapes):
    text = "; ".join(f"{layer} {kind} {' '.join(f'{value:g}' for value in values)}" for layer, kind, values in shapes[:3])
    return text + (f"; and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def compare_lef(base, views, design, differences, moved):
    paths = [folder / design / "lef" / f"{design}.lef" for folder in (base, views)]
    old, new = (lef_pins(path, design) for path in paths)
    what = "layers and edges" if moved else "layers and shapes"
    print(f"compare: {design} LEF pins, names, directions, {what}: {len(old)} in {paths[0]}, "
          f"{len(new)} in {paths[1]}")
    found = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            found.append(f"{design} LEF: pin {name} only in {base}")
        elif name not in old:
            found.append(f"{design} LEF: pin {name} only in {views}")
        else:
            for key in ("direction", "use"):
                if old[name][key] != new[name][key]:
                    found.append(f"{design} LEF: pin {name} {key} {old[name][key]} against {new[name][key]}")
            # A supply pin's straps follow the outline, so only their layers count
            supply = old[name]["use"] in ("POWER", "GROUND")
            if moved and supply and sorted(set(old[name]["layers"])) != sorted(set(new[name]["layers"])):
                found.append(f"{design} LEF: supply pin {name} layers {sorted(set(old[name]['layers']))} against "
                             f"{sorted(set(new[name]['layers']))}")
            elif moved and supply:
                print(f"compare: {design} LEF: supply pin {name}, {len(old[name]['layers'])} shapes against "
                      f"{len(new[name]['layers'])} on {', '.join(sorted(set(layer for layer, _, _ in new[name]['layers'])))}")
            elif moved and old[name]["layers"] != new[name]["layers"]:
                found.append(f"{design} LEF: pin {name} layers and edges {old[name]['layers'][:3]} against "
                             f"{new[name]['layers'][:3]}")
            elif not moved and old[name]["shapes"] != new[name]["shapes"]:
                found.append(f"{design} LEF: pin {name} shapes {describe(old[name]['shapes'])} against "
                             f"{describe(new[name]['shapes'])}")
    print(f"compare: {design} LEF pins: {count(len(found), 'pin')} {'differs' if len(found) == 1 else 'differ'}")
    differences += found


# Drop the named columns from lines split by the separator, the header
# included, so that a moved outline leaves the order to compare
def without_columns(lines, separator, names):
    header = lines[0].lstrip("# ").split(separator)
    missing = [name for name in names if name not in header]
    if missing:
        sys.exit(f"compare: no column {', '.join(missing)} in the header {lines[0]!r}")
    keep = [index for index, name in enumerate(header) if name not in names]
    return [separator.join(words[index] for index in keep if index < len(words))
            for words in (line.lstrip("# ").split(separator) for line in lines)]


def compare_lines(base, views, relative, differences, moved=None):
    paths = [folder / relative for folder in (base, views)]
    for path in paths:
        if not path.is_file():
            sys.exit(f"compare: {path} is missing")
    old, new = (path.read_text().splitlines() for path in paths)
    if moved:
        separator, names = moved
        old, new = (without_columns(lines, separator, names) for lines in (old, new))
        relative = f"{relative} without {', '.join(names)}"
    print(f"compare: {relative}, line by line: {len(old)} lines in {paths[0]}, {len(new)} in {paths[1]}")
    found = []
    for number in range(max(len(old), len(new))):
        before = old[number] if number < len(old) else "(none)"
        after = new[number] if number < len(new) else "(none)"
        if before != after:
            found.append(f"{relative} line {number + 1}: {before} against {after}")
    print(f"compare: {relative}: {count(len(found), 'line')} {'differs' if len(found) == 1 else 'differ'}")
    differences += found


def compare_files(base, views, level, differences):
    folders = [folder / level for folder in (base, views)]
    for folder in folders:
        if not folder.is_dir():
            sys.exit(f"compare: no folder {folder}")
    files = [{path.relative_to(folder): hashlib.sha256(path.read_bytes()).hexdigest()
              for path in folder.rglob("*") if path.is_file()} for folder in folders]
    print(f"compare: {level} views, file by file: {len(files[0])} in {folders[0]}, {len(files[1])} in {folders[1]}")
    found = []
    for name in sorted(set(files[0]) | set(files[1])):
        if name not in files[1]:
            found.append(f"{level}/{name} only in {base}")
        elif name not in files[0]:
            found.append(f"{level}/{name} only in {views}")
        elif files[0][name] != files[1][name]:
            found.append(f"{level}/{name} differs")
    print(f"compare: {level} views: {count(len(found), 'file')} {'differs' if len(found) == 1 else 'differ'}")
    differences += found


def main():
    parser = argparse.ArgumentParser(description="Compare both levels' LEF pins and the tile-buffer pin order of two views folders")
    parser.add_argument("--base", required=True, help="views folder of the earlier release")
    parser.add_argument("--views", required=True, help="views folder to compare with it")
    parser.add_argument("--design", default="huchen_vrs")
    parser.add_argument("--tile", default="vrs_tile")
    parser.add_argument("--unchanged", action="append", default=[], help="a level whose views must be equal file by file")
    parser.add_argument("--outline-changed", action="store_true",
                        help="compare the pins' layers and edges and the pin orders without their places")
    args = parser.parse_args()

    base, views = Path(args.base), Path(args.views)
    for folder in (base, views):
        if not folder.is_dir():
            sys.exit(f"compare: no views folder {folder}")
    differences = []
    moved = args.outline_changed
    compare_lef(base, views, args.design, differences, moved)
    compare_lef(base, views, args.tile, differences, moved)
    compare_lines(base, views, Path(args.design) / f"{args.design}_tbuf_pins.csv", differences,
                  (",", ["x_um", "y_um"]) if moved else None)
    compare_lines(base, views, Path(args.tile) / f"{args.tile}_tbuf_pins.txt", differences,
                  ("\t", ["centre_um"]) if moved else None)
    for level in args.unchanged:
        compare_files(base, views, level, differences)

    for difference in differences[:SHOWN]:
        print(f"FAIL {difference}")
    if len(differences) > SHOWN:
        print(f"... and {len(differences) - SHOWN} more")
    if differences:
        sys.exit(f"compare: FAIL, {count(len(differences), 'difference')} between {base} and {views}")
    same = "".join(f", and the same {level} views" for level in args.unchanged)
    places = " but for their places" if moved else ""
    print(f"compare: PASS, {base} and {views} have the same pins at both levels and tile-buffer pin order{places}{same}")


if __name__ == "__main__":
    main()
