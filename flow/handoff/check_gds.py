#!/usr/bin/env python3
# ===========================================================================
# check_gds.py : cell references of a hand-off GDS
# ===========================================================================

import argparse
import hashlib
import sys

import klayout.db as db


def digest(layout, cell):
    """Hash of a cell's distinct shapes by layer and of its instances by cell name."""
    content = hashlib.sha256()
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted({shape.to_s() for shape in cell.shapes(layer).each()})
        if shapes:
            content.update(str(layout.get_info(layer)).encode())
            content.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"
                       f" {instance.a} {instance.b} {instance.na} {instance.nb}" for instance in cell.each_inst())
    content.update("\n".join(instances).encode())
    return content.hexdigest()


def same_block(layout, other, name):
    """The block's cell and every cell under it equal in both files."""
    cell = layout.cell(name)
    for index in [cell.cell_index(), *cell.called_cells()]:
        mine = layout.cell(index)
        theirs = other.cell(mine.name)
        if theirs is None or digest(layout, mine) != digest(other, theirs):
            return False, mine.name
    return True, ""


def repeated(layout, cell):
    """Whether some shape of the cell stands twice on one layer."""
    for layer in layout.layer_indexes():
        shapes = [shape.to_s() for shape in cell.shapes(layer).each()]
        if len(shapes) != len(set(shapes)):
            return True
    return False


def is_empty(layout, cell):
    if cell.child_cells():
        return False
    return all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="name of the design's cell")
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="macros with no layout in the kit, which stay empty cells")
    parser.add_argument("--block", nargs="*", default=[],
                        help="NAME=GDS: a hardened block whose cell must equal that file's")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_gds: FAIL, no cell {args.top} in {args.gds}")

    # Empty references
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted({cell.name for cell in called if is_empty(layout, cell)})
    boxes = sorted(set(empty) & set(args.black_box))
    for name in sorted(set(empty) - set(args.black_box)):
        faults.append(f"empty cell {name}")
    print(f"{args.gds}: {len(called)} cells under {args.top}, empty only the black boxes {' '.join(boxes) or '(none)'}"
          if not set(empty) - set(args.black_box) else f"{args.gds}: empty cells {' '.join(empty)}")

    # The flow's merge adds a kit cell that the block's GDS also holds into
    # one cell, so its shapes stand twice. The geometry is the same, and the
    # comparison below takes each shape once.
    doubled = [cell.name for cell in called if repeated(layout, cell)]
    if doubled:
        print(f"  {len(doubled)} cells hold repeated shapes, such as {doubled[0]}")

    # Hardened blocks against their own GDS
    for entry in args.block:
        name, path = entry.split("=", 1)
        if layout.cell(name) is None or layout.cell(name).cell_index() not in top.called_cells():
            faults.append(f"block {name} is not referenced")
            continue
        other = db.Layout()
        other.read(path)
        same, where = same_block(layout, other, name)
        print(f"  {name} {'equals' if same else 'differs from'} {path}")
        if not same:
            faults.append(f"block {name} differs from {path} in cell {where}")

    for fault in faults:
        print(f"  FAULT {fault}")
    print(f"check_gds: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
