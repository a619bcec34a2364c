#!/usr/bin/env python3
# ===========================================================================
# congestion.py : global-route overflow by floorplan region
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def read_slots(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set (\w+)\s+\{?(.*?)\}?$", line.strip())
        if found:
            values[found.group(1)] = found.group(2)
    die = [float(value) for value in values["cfe_die"].split()]
    slots = [[float(value) for value in slot.split()] for slot in re.findall(r"\{([^{}]+)\}", "{" + values["cfe_slice_slots"] + "}")]
    return die, slots


def region(x, y, die, slots, slice_size):
    south = slots[0][1]
    north = south + slice_size[1]
    middle = (die[0] + die[2]) / 2
    if y >= north:
        return "north margin"
    if y < south:
        return "south strip, west half" if x < middle else "south strip, east half"
    if x < slots[0][0]:
        return "west column"
    for slot_x, _ in slots:
        if slot_x <= x < slot_x + slice_size[0]:
            return "over the slices"
    return "channels and east edge"


def main():
    parser = argparse.ArgumentParser(description="Sum global-route overflow by floorplan region.")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--slots", required=True, help="floorplan_slots.tcl")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--clear", nargs="+", default=[], metavar="REGION",
                        help="regions that must have no overflow")
    args = parser.parse_args()

    die, slots = read_slots(args.slots)
    size = re.search(r"MACRO\s+cfe_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(args.slice_lef).read_text(), re.S)
    if not size:
        sys.exit("congestion.py: no cfe_slice in the LEF")
    slice_size = (float(size.group(1)), float(size.group(2)))

    cells = defaultdict(int)
    overflow = defaultdict(int)
    worst = defaultdict(float)
    for kind, capacity, usage, excess, x0, y0, x1, y1 in ENTRY.findall(Path(args.report).read_text()):
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        key = (region(x, y, die, slots, slice_size), kind.lower())
        cells[key] += 1
        overflow[key] += int(excess)
        worst[key] = max(worst[key], int(usage) / max(int(capacity), 1))

    print(f"{'region':<26} {'direction':<11} {'gcells':>7} {'overflow':>9} {'worst use':>10}")
    for key in sorted(cells):
        print(f"{key[0]:<26} {key[1]:<11} {cells[key]:>7} {overflow[key]:>9} {100 * worst[key]:>9.0f}%")
    total = sum(overflow.values())
    print(f"total overflow {total} tracks on {sum(cells.values())} gcells")
    for name in args.clear:
        tracks = sum(value for (place, _), value in overflow.items() if place == name)
        print(f"{name}: {tracks} tracks of overflow")
        if tracks:
            sys.exit(f"congestion.py: {tracks} tracks of overflow in the {name}, which must have none")


if __name__ == "__main__":
    main()
