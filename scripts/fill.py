#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py   density fill of a chip GDS inside its seal ring
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# Sizes in um. Each pattern keeps its space from the drawn shapes of the
# listed layers and from the outlines of every cell, of the blocks (macros
# and pads) or of the pads alone. It is laid in passes of boxes packed with
# the given gap, each pass on what the ones before it left.
#
# Activ and GatPoly fill share their places, with GatPoly enclosing Activ by
# 0.18 um on every side, so that no fill edge ends on the other layer. Narrow
# bars along each metal's own direction fill the gaps between signal wires.
# Metal2 has the fewest wires of its own and so the least density, which
# short bars between the pin vias over the rows make up.
PATTERNS = {
    "Activ": {
        "space": 1.50, "cells": "all", "drawn": [(1, 0), (5, 0), (6, 0), (31, 0), (26, 0)],
        "passes": [([((1, 22), 4.60, 4.60), ((5, 22), 4.96, 4.96)], 0.84)],
    },
    "Metal1": {
        "space": 1.00, "cells": "all", "drawn": [(8, 0)],
        "passes": [([((8, 22), 3.60, 3.60)], 0.80)],
    },
    "Metal2": {
        "space": 0.50, "cells": "blocks", "drawn": [(10, 0)],
        "passes": [([((10, 22), 3.00, 3.00)], 1.00), ([((10, 22), 1.00, 4.00)], 0.42),
                   ([((10, 22), 1.00, 1.60)], 0.42)],
    },
    "Metal3": {
        "space": 0.60, "cells": "blocks", "drawn": [(30, 0)],
        "passes": [([((30, 22), 3.00, 3.00)], 1.00), ([((30, 22), 4.00, 1.00)], 0.42)],
    },
    "Metal4": {
        "space": 0.60, "cells": "blocks", "drawn": [(50, 0)],
        "passes": [([((50, 22), 3.00, 3.00)], 1.00), ([((50, 22), 1.00, 4.00)], 0.42)],
    },
    "Metal5": {
        "space": 0.60, "cells": "blocks", "drawn": [(67, 0)],
        "passes": [([((67, 22), 3.00, 3.00)], 1.00), ([((67, 22), 4.00, 1.00)], 0.42)],
    },
    "TopMetal1": {
        "space": 3.00, "cells": "pads", "drawn": [(126, 0)],
        "passes": [([((126, 22), 8.00, 8.00)], 3.00)],
    },
    "TopMetal2": {
        "space": 3.00, "cells": "pads", "drawn": [(134, 0)],
        "passes": [([((134, 22), 8.00, 8.00)], 3.00)],
    },
}

# Patterns kept out of the reserved area, which holds nothing below TopMetal1
BELOW_TOP_METAL = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

EDGE_SEAL = (39, 0)
SEAL_MARGIN = 5.0

DENSITY_LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
    "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Add density fill to a chip GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose placement blockages are kept free")
    parser.add_argument("--blocks", required=True, help="pattern of macro cell names")
    parser.add_argument("--pads", required=True, help="pattern of pad and bond pad cell names")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def placement_blockages(def_file):
    """Placement blockage boxes of a DEF, in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    boxes = []
    if section:
        for match in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            boxes.append(db.DBox(x0, y0, x1, y1))
    return boxes


def drawn(layout, top, layer, skip):
    """Drawn shapes of one layer, without descending into the skipped cells."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(skip)
    return db.Region(shapes)


def fill_pattern(job):
    """Lays one pattern on the chip of job's GDS and writes its fill alone to a GDS of its own."""
    name, gds, def_file, blocks, pads, out = job
    pattern = PATTERNS[name]

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    # Fill area: inside the seal ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    inside = seal.holes().merged()
    if inside.is_empty():
        raise RuntimeError("no seal ring: the fill area is unknown")
    inside = inside.sized(-to_dbu(SEAL_MARGIN))

    # Outlines of the cells that the pattern keeps clear of. Drawn shapes
    # inside them need not be read.
    kinds = {"pads": pads, "blocks": f"{blocks}|{pads}", "all": ".*"}
    matcher = re.compile(kinds[pattern["cells"]])
    skipped = [cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.name != "sealring_top"
               and not cell.name.startswith("VIA") and matcher.fullmatch(cell.name)]
    blocked = db.Region()
    skipped_set = set(skipped)
    for instance in top.each_inst():
        if instance.cell_index in skipped_set:
            blocked.insert(instance.bbox())

    space = to_dbu(pattern["space"])
    for layer in pattern["drawn"]:
        blocked += drawn(layout, top, layer, skipped)
    if name in BELOW_TOP_METAL:
        for box in placement_blockages(def_file):
            blocked += db.Region(box.to_itype(dbu)).sized(space)
    blocked.merge()

    # Passes, each on what the ones before it left
    fill = db.Layout()
    fill.dbu = dbu
    holder = fill.create_cell("fill")
    left = None
    for number, (boxes, gap) in enumerate(pattern["passes"]):
        margin = to_dbu(gap) // 2
        area = inside - blocked.sized(space - margin)
        if left is not None:
            area &= left
        width = max(to_dbu(box_width) for _, box_width, _ in boxes) + 2 * margin
        height = max(to_dbu(box_height) for _, _, box_height in boxes) + 2 * margin
        fill_cell = fill.create_cell(f"fill_{name}_{number}")
        for (layer, datatype), box_width, box_height in boxes:
            x = (width - to_dbu(box_width)) // 2
            y = (height - to_dbu(box_height)) // 2
            fill_cell.shapes(fill.layer(layer, datatype)).insert(
                db.Box(x, y, x + to_dbu(box_width), y + to_dbu(box_height)))
        left = db.Region()
        holder.fill_region(area, fill_cell.cell_index(), db.Box(0, 0, width, height),
                           db.Vector(width, 0), db.Vector(0, height), None, left, db.Vector(0, 0))
    holder.flatten(True)
    fill.write(out)
    return name, out


def main():
    arguments = parse_arguments()
    stem = arguments.out.removesuffix(".gds")

    # Each pattern is laid in a process of its own
    jobs = [(name, arguments.gds, arguments.def_file, arguments.blocks, arguments.pads, f"{stem}.{name}.gds")
            for name in PATTERNS]
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        parts = list(pool.map(fill_pattern, jobs))

    # The fill goes into the top cell as plain shapes
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    for name, path in parts:
        part = db.Layout()
        part.read(path)
        for index in part.layer_indexes():
            info = part.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(part.top_cell().shapes(index))
        os.remove(path)
        print(f"{name}: filled", flush=True)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.out, options)

    # Global density, drawn and fill together. Each cell's merged area is
    # counted once per instance, so the overlaps where cells abut are counted
    # twice and the figures are a little high.
    die = top.bbox().area()
    for name, (layer, datatype) in DENSITY_LAYERS.items():
        total = 0
        for index in (layout.find_layer(layer, datatype), layout.find_layer(layer, 22)):
            if index is None:
                continue
            cell_area = {}
            for instance in top.each_inst():
                cell = instance.cell_index
                if cell not in cell_area:
                    cell_area[cell] = db.Region(layout.cell(cell).begin_shapes_rec(index)).merged().area()
                total += cell_area[cell] * instance.size()
            total += db.Region(top.shapes(index)).merged().area()
        print(f"density {name:10s} {100.0 * total / die:6.2f} %", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
