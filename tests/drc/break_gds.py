#!/usr/bin/env python3
# ===========================================================================
# break_gds.py : a copy of a GDS with one shape too narrow
# ===========================================================================
"""Write a copy of a GDS with a metal bar narrower than its rule in the
middle of one window, for the full-die DRC check to fail on."""

import argparse
import math

import klayout.db as db

WINDOW = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", required=True, help="COLUMN,ROW")
    parser.add_argument("--layer", default="30/0", help="GDS layer/datatype (M3 by default)")
    parser.add_argument("--width", type=float, default=0.010, help="bar width in um; M3's rule is 0.018")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x = die.width() / math.ceil(die.width() / WINDOW - 1e-6)
    pitch_y = die.height() / math.ceil(die.height() / WINDOW - 1e-6)
    column, row = (int(value) for value in args.window.split(","))
    x = die.left + (column + 0.5) * pitch_x
    y = die.bottom + (row + 0.5) * pitch_y

    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    top.shapes(layer).insert(db.DBox(x - args.width / 2, y - 0.5, x + args.width / 2, y + 0.5))
    layout.write(args.out)
    print(f"{args.out}: a {args.width * 1000:g} nm bar on {args.layer} at ({x:.3f}, {y:.3f}), window {column},{row}")


if __name__ == "__main__":
    main()
