#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py : windows that a sampled DRC run covered
# ===========================================================================
"""List the windows of sampled DRC runs as cells of a 10 um grid."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW = 10.0


def window_box(path):
    """Box of the small shapes, since supply straps cross a window whole."""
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
    return box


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
            box = window_box(path)
            cells.append((int((box.left + box.right) / 2 // WINDOW), int((box.bottom + box.top) / 2 // WINDOW)))
        cells.sort(key=lambda cell: (cell[1], cell[0]))
        new = [cell for cell in cells if cell not in seen]
        for cell in cells:
            seen.setdefault(cell, run)
        print(f"{run}: {len(cells)} windows, {len(new)} not in an earlier run")
        print("  " + " ".join(f"({x},{y})" for x, y in cells))
    print(f"{len(seen)} windows in all")


if __name__ == "__main__":
    main()
