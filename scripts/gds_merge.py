#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py   routed DEF streamed with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--seal", help="GDS whose top cell is placed at the origin")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Cell layouts
    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # Routed design, with every macro taken from the cell layouts and never
    # from its LEF abstract
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.map_file = arguments.map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    chip = db.Layout()
    chip.read(arguments.def_file, options)
    top = chip.top_cell()

    # Every instantiated cell must have come with a layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in chip.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"cells without a layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # Seal ring
    if arguments.seal:
        seal = db.Layout()
        seal.read(arguments.seal)
        seal_top = seal.top_cell()
        seal_cell = chip.create_cell(seal_top.name)
        seal_cell.copy_tree(seal_top)
        top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    chip.write(arguments.out, options)

    print(f"{arguments.out}: top {top.name}, {chip.cells()} cells, dbu {chip.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
