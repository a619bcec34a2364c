#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py : windows that a sampled DRC run covered
# ===========================================================================
"""List the windows of sampled DRC runs by column and row of the die's window grid."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW = 10.0


def window_box(path):
    """Die and the box of the small shapes, since supply straps cross a window whole."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        sys.exit(f"drc_windows.py: no cell in {path}")
    box = db.DBox()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            bounds = shape.dbbox()
            if bounds.width() < 2.0 and bounds.height() < 2.0:
                box += bounds
    if box.empty():
        sys.exit(f"drc_windows.py: no shape in {path}")
    return top.dbbox(), box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="drc folders of sign-off runs")
    args = parser.parse_args()

    seen = {}
    for run in args.runs:
        windows = sorted(run.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not windows:
            sys.exit(f"drc_windows.py: no window in {run}")
        violations = run / "violations.txt"
        if not violations.exists():
            sys.exit(f"drc_windows.py: no violations.txt in {run}")
        cells = []
        for path in windows:
            die, box = window_box(path)

            # The die is cut into windows of about 10 um, as many as fit
            pitch_x = die.width() / math.ceil(die.width() / WINDOW - 1e-6)
            pitch_y = die.height() / math.ceil(die.height() / WINDOW - 1e-6)
            cells.append((int((box.left + box.right) / 2 // pitch_x), int((box.bottom + box.top) / 2 // pitch_y)))
        if len(set(cells)) != len(cells):
            sys.exit(f"drc_windows.py: two windows of {run} map to one cell")
        cells.sort(key=lambda cell: (cell[1], cell[0]))
        new = [cell for cell in cells if cell not in seen]
        for cell in cells:
            seen.setdefault(cell, run)
        print(f"{run}: {len(cells)} windows, {len(new)} not in an earlier run")
        print("  " + " ".join(f"({x},{y})" for x, y in cells))
    print(f"{len(seen)} windows in all")


if __name__ == "__main__":
    main()
