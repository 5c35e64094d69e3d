#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wide_space.py   TopMetal2 space beside wide lines (the kit's rule TM2.bR)
# ----------------------------------------------------------------------------

# The kit recommends at least 5.0 um of space beside a TopMetal2 line wider
# than 5.0 um where the two run side by side for more than 50 um (TM2.bR).
# Sign-off's DRC gives no marker of it. Nor does the kit's TopMetal2 table,
# run alone with its recommended rules on, for two wide lines 3 um apart
# (tests/ownchecks/wide_rails.py): its separation check is shielded. This
# check measures every pair of facing edges, unshielded.

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)   # drawing
WIDE      = 5.0        # um, a line wider than this is wide
SPACE     = 5.0        # um
RUN       = 50.0       # um, parallel run above which the space applies
LISTED    = 20


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check TopMetal2 space beside wide lines in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def markers(gds, topcell):
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS at {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CheckError(f"unreadable GDS {gds}: {error}")
    top = layout.cell(topcell)
    if top is None:
        raise CheckError(f"no cell {topcell} in {gds}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise CheckError(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {gds}")

    def to_dbu(value):
        return int(round(value / layout.dbu))

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise CheckError(f"no TopMetal2 shape in {topcell}")
    half = to_dbu(WIDE / 2)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, to_dbu(SPACE), False, db.Region.Euclidian, None,
                                   to_dbu(RUN) + 1, None, False)

    # Each gap is found once from either side; a marker is its bounding box
    boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                    for pair in pairs.each()})
    return [db.Box(*box).to_dtype(layout.dbu) for box in boxes], metal.count(), wide.count()


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    args = parse_arguments()
    try:
        found, polygons, wide = markers(args.gds, args.topcell)
    except CheckError as error:
        line = f"FAIL  wide_space  {error}"
        write_report(args.report, [line])
        print(line)
        return 1

    lines = [f"TopMetal2 space beside lines wider than {WIDE} um over runs of more than {RUN} um (TM2.bR)",
             f"GDS {args.gds}, cell {args.topcell}: {polygons} TopMetal2 polygons, {wide} wide", ""]
    for box in found[:LISTED]:
        lines.append(f"  TM2.bR  space {min(box.width(), box.height()):.2f} um at ({box.center().x:.2f}, "
                     f"{box.center().y:.2f}), run {max(box.width(), box.height()):.2f} um")
    if len(found) > LISTED:
        lines.append(f"  {len(found) - LISTED} more")
    if found:
        lines.append(f"FAIL  wide_space  {len(found)} markers of TM2.bR: less than {SPACE} um beside a wide line")
    else:
        lines.append(f"PASS  wide_space  no TopMetal2 space under {SPACE} um beside the {wide} wide polygons")
    write_report(args.report, lines)
    for line in lines[3:]:
        print(line)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
