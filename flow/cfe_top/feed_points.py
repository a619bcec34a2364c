#!/usr/bin/env python3
# ===========================================================================
# feed_points.py : sign-off feed points on the top's M7 straps
# ===========================================================================
"""Feed points where the SoC grid's rows cross the top's M7 straps."""

import argparse
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
LAYER = "M7"
FEED_PITCH = 45.0              # the SoC grid's row pitch, 50 um at most

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)" % LAYER)


def read_straps(def_path):
    """Vertical M7 stripes of each supply net, as (x, y_low, y_high) in um."""
    scale = 1000.0
    die_height = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die_height = (max(numbers[1::2]) - min(numbers[1::2])) / scale
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1] if words[1] in NETS else None
            if in_special and net:
                for found in STRIPE.finditer(line):
                    x = int(found.group(2))
                    ends = [int(found.group(3)), int(found.group(5).replace("*", found.group(3)))]
                    if found.group(4) not in ("*", found.group(2)):
                        continue
                    straps[net].append((x / scale, min(ends) / scale, max(ends) / scale))
    if die_height is None:
        sys.exit(f"feed_points.py: no DIEAREA in {def_path}")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"feed_points.py: no {LAYER} stripes of {net} in {def_path}")
    return die_height, straps


def feed_rows(die_height):
    rows = math.ceil(die_height / FEED_PITCH)
    return [round(die_height / rows * (row + 0.5), 3) for row in range(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with the grid")
    parser.add_argument("--out", required=True, type=Path, help="TOML fragment to write")
    parser.add_argument("--vsrc", type=Path, help="prefix of the drop estimate's source files, one a net")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD of the drop estimate (V)")
    args = parser.parse_args()

    die_height, straps = read_straps(args.def_path)
    rows = feed_rows(die_height)
    lines = [
        "# " + "=" * 75,
        f"# {args.out.name} : feed points written by flow/cfe_top/feed_points.py",
        "# " + "=" * 75,
        "",
        "[power]",
    ]
    counts = {}
    for net in NETS:
        points = sorted({(x, y) for y in rows for x, low, high in straps[net] if low <= y <= high},
                        key=lambda point: (point[1], point[0]))
        counts[net] = len(points)
        if args.vsrc:
            volts = args.supply if net == "VDD" else 0.0
            Path(f"{args.vsrc}.{net}.csv").write_text("".join(f"{x},{y},0.5,{volts}\n" for x, y in points))
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            chunk = points[start:start + 4]
            lines.append("    " + " ".join(f'["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in chunk))
        lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"feed rows at {rows} um: " + ", ".join(f"{net} {count} points" for net, count in counts.items()))


if __name__ == "__main__":
    main()
