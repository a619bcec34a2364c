#!/usr/bin/env python3
# ===========================================================================
# unit_cells.py : cells and area per unit of a flat netlist
# ===========================================================================

import re
import sys


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unit_cells.py NETLIST LEF...")
    areas = lef_areas(sys.argv[2:])
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|\S+)\s*\(\s*$")
    units = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell not in areas:
                sys.exit(f"unit_cells: no LEF size for {cell}")
            unit = name.split(".")[0] if "." in name else "(top)"
            kind = "macro" if cell.startswith("fake") else "cell"
            entry = units.setdefault(unit, {"cell": 0, "cell_area": 0.0, "flop": 0, "macro": 0})
            if kind == "macro":
                entry["macro"] += 1
            else:
                entry["cell"] += 1
                entry["cell_area"] += areas[cell]
                if cell.startswith(("DFF", "SDF")):
                    entry["flop"] += 1
    print(f"{'unit':<24} {'cells':>7} {'flops':>7} {'area_um2':>10} {'macros':>6}")
    total = {"cell": 0, "cell_area": 0.0, "flop": 0, "macro": 0}
    for unit in sorted(units):
        entry = units[unit]
        print(f"{unit:<24} {entry['cell']:>7} {entry['flop']:>7} {entry['cell_area']:>10.1f} {entry['macro']:>6}")
        for key in total:
            total[key] += entry[key]
    print(f"{'total':<24} {total['cell']:>7} {total['flop']:>7} {total['cell_area']:>10.1f} {total['macro']:>6}")


if __name__ == "__main__":
    main()
