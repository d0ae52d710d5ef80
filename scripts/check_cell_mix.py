#!/usr/bin/env python3
"""Cell mix of one level"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from netlist import Unreadable

SLVT_LIMIT = 35.0
HOLD_LIMIT = 8.0
SPECIAL = ("TAPCELL", "FILLER", "DECAP")
DELAY_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")


def kit_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(folder, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    return files


def read_sizes(paths):
    """Macro and site sizes in microns from LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"no LEF {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--level", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    arguments = parser.parse_args()
    failures = 0

    print(f"Cell mix: reading {arguments.layout}")
    sizes = read_sizes(kit_lefs() + arguments.lef)
    units = None
    with open(arguments.layout) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if not units:
        raise Unreadable(f"{arguments.layout} gives no distance units")

    # Count cells by threshold and area by kind
    cells = slvt = 0
    cell_area = hold_area = block_area = special_area = 0.0
    hold_count = spare_count = 0
    spare_area = 0.0
    for words in netlist.def_statements(arguments.layout, "COMPONENTS"):
        if not words or words[0] != "-":
            continue
        name, master = netlist.unescape(words[1]), words[2]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        area = width * height
        if master.startswith(SPECIAL):
            special_area += area if master.startswith("TAPCELL") else 0.0
            continue
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            block_area += area
            continue
        cells += 1
        cell_area += area
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        # Count a cell once, whether its name or its master marks it
        if name.startswith(arguments.hold_prefix) or master.startswith(DELAY_CELLS):
            hold_count += 1
            hold_area += area
        if name.startswith("spare_"):
            spare_count += 1
            spare_area += area
    if not cells:
        raise Unreadable("no standard cells")

    # Take the rows' area and the box around them as the core
    rows = 0.0
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    with open(arguments.layout) as handle:
        for line in handle:
            if not line.startswith("ROW "):
                continue
            words = line.split()
            site = words[2]
            x, y = float(words[3]) / units, float(words[4]) / units
            count_x, count_y = int(words[7]), int(words[9])
            if site not in sizes:
                raise Unreadable(f"no LEF size for site {site}")
            width, height = count_x * sizes[site][0], count_y * sizes[site][1]
            rows += width * height
            box = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if not rows:
        raise Unreadable(f"{arguments.layout} has no rows")
    core = (box[2] - box[0]) * (box[3] - box[1])

    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / cell_area
    row_utilization = 100.0 * (cell_area + special_area) / rows
    utilization = 100.0 * (cell_area + special_area + block_area) / core
    level = arguments.level
    print(f"  {cells} cells, {cell_area:.1f} um2, taps {special_area:.1f} um2, blocks {block_area:.1f} um2, "
          f"rows {rows:.1f} um2, core {core:.1f} um2")
    ok = slvt_share <= SLVT_LIMIT
    print(f"{'PASS' if ok else 'FAIL'} {level}:slvt: {slvt} of {cells} cells SLVT, {slvt_share:.1f}%, at most {SLVT_LIMIT:.0f}%")
    failures += not ok
    ok = hold_share < HOLD_LIMIT
    print(f"{'PASS' if ok else 'FAIL'} {level}:hold: {hold_count} hold buffers ({arguments.hold_prefix}* or delay cells), "
          f"{hold_area:.1f} um2, {hold_share:.1f}% of cell area, under {HOLD_LIMIT:.0f}%")
    failures += not ok
    print(f"INFO {level}:spares: {spare_count} spare cells, {spare_area:.1f} um2, "
          f"{cells - spare_count} cells without them")
    print(f"INFO {level}:utilization: {utilization:.1f}% of the core in cells, taps and blocks, "
          f"{row_utilization:.1f}% of the rows in cells and taps, fill left out")

    if failures:
        print(f"Cell mix check of the {level}: {failures} failed")
        return 1
    print(f"Cell mix check of the {level}: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL cell mix: {error}")
        sys.exit(1)
