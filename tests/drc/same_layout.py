#!/usr/bin/env python3
# ===========================================================================
# same_layout.py : two GDS files that hold the same layout
# ===========================================================================
"""Fail unless two GDS files hold the same cells, instances and shapes on
the same layers, whatever their bytes. A raise that changed nothing merges
a GDS whose bytes differ from its base's (the stream carries the time it
was written), and this shows that the base's full-die DRC covers it."""

import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    return layout, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, first_shapes = read(args.first)
    second, second_shapes = read(args.second)
    for path, layout, shapes in ((args.first, first, first_shapes), (args.second, second, second_shapes)):
        print(f"{path}: top {layout.top_cell().name}, {layout.cells()} cells, "
              f"{len(layout.layer_indexes())} layers, {shapes} shapes")
    if first_shapes == 0 or second_shapes == 0:
        print("FAIL  a layout holds no shape")
        sys.exit(1)
    if db.LayoutDiff().compare(first, second):
        print("PASS  same cells, instances and shapes")
        return
    # Name the layers whose shape counts differ, as a pointer only
    layers = []
    for info in sorted({str(first.get_info(index)) for index in first.layer_indexes()} |
                       {str(second.get_info(index)) for index in second.layer_indexes()}):
        counts = []
        for layout in (first, second):
            index = layout.find_layer(db.LayerInfo.from_string(info))
            counts.append(0 if index is None else
                          sum(cell.shapes(index).size() for cell in layout.each_cell()))
        if counts[0] != counts[1]:
            layers.append(f"{info} ({counts[0]} / {counts[1]} shapes)")
    print("FAIL  the layouts differ" + (f"; shape counts differ on {', '.join(layers)}" if layers else ""))
    sys.exit(1)


if __name__ == "__main__":
    main()
