#!/usr/bin/env python3
"""huchen_vrs GDS stream"""

import argparse
import os
import sys

import klayout.db as db


def kit_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description="Stream the top's DEF to GDS with the tile and kit cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile", required=True, help="folder of the tile's vrs_tile.lef and final.gds")
    parser.add_argument("--top", default="huchen_vrs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kit = kit_dir()
    lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(args.tile, "vrs_tile.lef"))
    lefs = [os.path.abspath(path) for path in lefs]
    cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    tile_gds = os.path.join(args.tile, "final.gds")
    for path in lefs + cell_gds + [tile_gds, args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"stream: missing {path}")

    # Load the kit's cells, then the tile, whose copies of the kit's cells are
    # skipped so that the tile and the top share one of each
    print("Stream: reading the kit's cells and the tile")
    cells = db.Layout()
    for path in cell_gds:
        cells.read(path)
    kit_cells = {cell.name for cell in cells.each_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    cells.read(tile_gds, options)
    tile = cells.cell("vrs_tile")
    if tile is None or tile.is_empty():
        sys.exit(f"stream: {tile_gds} has no vrs_tile cell")
    for cell in cells.each_cell():
        if cell.name not in kit_cells and cell.name != "vrs_tile" and cell.parent_cells() == 0:
            sys.exit(f"stream: {tile_gds} has a second top cell {cell.name}")

    # Read the DEF through the platform's layer map, each component an
    # instance of its GDS cell and never the LEF's outline
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [cells]
    print(f"Stream: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Stop on any component whose cell came without a layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no top cell {args.top} in {args.def_file}")
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    if empty:
        sys.exit(f"stream: cells without a layout: {' '.join(empty[:10])}")
    extra = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if extra:
        sys.exit(f"stream: top cells besides {args.top}: {' '.join(extra[:10])}")

    # Write zero time stamps, so that two streams of one DEF are equal
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"Stream: wrote {args.output}, {top.child_cells()} cells under {args.top}, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
