#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wide_rails.py   a GDS with two wide TopMetal2 rails, for drc_table.py
# ----------------------------------------------------------------------------

# Two 10 um rails along 200 um, --space apart, in a top cell of the chip's
# name. At 3 um they break the kit's recommended rule TM2.bR; at 5 um they
# keep it.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--space", type=float, required=True, help="um between the rails")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gusty_tof")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 200.0, 10.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 10.0 + args.space, 200.0, 20.0 + args.space))
layout.write(args.out)
