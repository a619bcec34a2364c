#!/usr/bin/env python3
# ===========================================================================
# ir_parts.py : a slice's supply straps cut into columns, for the drop check
# ===========================================================================
"""Writes a LEF macro that is one column of the slice's M6 supply straps.

The top's distributed drop check (ir_distributed.tcl) puts N of these side
by side in place of each slice, so that the slice's current enters the
top's grid across the slice's whole width instead of at one place. The
column keeps the slice's height and the y of every strap; its width is the
straps' common x span divided by N, and the columns start at the straps'
left end.
"""

import argparse
import re
import sys
from pathlib import Path

DBU = 1000


def read_macro(lef_path, macro):
    """Size and the supply pins' rectangles of MACRO, in dbu."""
    text = Path(lef_path).read_text()
    found = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (macro, macro), text, re.S | re.M)
    if not found:
        sys.exit(f"ir_parts.py: no MACRO {macro} in {lef_path}")
    body = found.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        sys.exit(f"ir_parts.py: MACRO {macro} has no SIZE")
    width, height = (round(float(value) * DBU) for value in size.groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"USE\s+(\w+)", pin_body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * DBU) for value in words[1:5])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        pins[name] = (use.group(1), rects)
    return width, height, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the slice's LEF view")
    parser.add_argument("--macro", default="cfe_slice")
    parser.add_argument("--parts", required=True, type=int, help="columns a slice is cut into")
    parser.add_argument("--out", required=True, type=Path, help="LEF to write")
    parser.add_argument("--layout", required=True, type=Path, help="Tcl file with the columns' offsets")
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.macro)
    if not pins:
        sys.exit(f"ir_parts.py: {args.macro} has no supply pins")
    spans = {(rect[1], rect[3]) for _, rects in pins.values() for rect in rects}
    if len(spans) != 1:
        sys.exit(f"ir_parts.py: the supply straps of {args.macro} do not share one x span: {sorted(spans)}")
    left, right = spans.pop()
    if args.parts < 1 or (right - left) % args.parts:
        sys.exit(f"ir_parts.py: {right - left} dbu of straps do not split into {args.parts} whole columns")
    column = (right - left) // args.parts

    name = f"{args.macro}_part{args.parts}"
    lines = [
        f"# Written by flow/cfe_top/ir_parts.py from {args.lef}: one of {args.parts} columns",
        f"# of the supply straps of {args.macro}, for the top's distributed drop check.",
        "VERSION 5.8 ;",
        "BUSBITCHARS \"[]\" ;",
        "DIVIDERCHAR \"/\" ;",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {column / DBU:.3f} BY {height / DBU:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for pin, (use, rects) in sorted(pins.items()):
        lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, _, y1, _, y2 in rects:
            lines += [f"      LAYER {layer} ;", f"        RECT 0.000 {y1 / DBU:.3f} {column / DBU:.3f} {y2 / DBU:.3f} ;"]
        lines += ["    END", f"  END {pin}"]
    lines += [f"END {name}", "END LIBRARY", ""]
    args.out.write_text("\n".join(lines))
    args.layout.write_text(
        f"# Written by flow/cfe_top/ir_parts.py\n"
        f"set ir_part_master {name}\nset ir_part_count {args.parts}\n"
        f"set ir_part_left {left}\nset ir_part_width {column}\nset ir_part_slice_width {width}\n")
    print(f"ir_parts.py: {args.parts} columns of {column / DBU:.3f} um from x = {left / DBU:.3f} um, "
          f"{sum(len(rects) for _, rects in pins.values())} straps")


if __name__ == "__main__":
    main()
