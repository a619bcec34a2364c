#!/usr/bin/env python3
# ===========================================================================
# changed_cells.py : changed-cell share of an ECO layout
# ===========================================================================

import argparse
import hashlib
import re
import sys

# Fill, decap and tap cells are placed again by every round and are not
# counted; the denominator is the base's other standard cells.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_(L|R|SL)$")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"changed_cells: {path} has no COMPONENTS section")
    cells = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        cells[words[1]] = (words[2], place)
    design["cells"] = cells
    patterns = {
        "DIEAREA": r"^DIEAREA .*?;",
        "PINS": r"^PINS \d+ ;.*?^END PINS",
        "SPECIALNETS": r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS",
    }
    for section, pattern in patterns.items():
        match = re.search(pattern, text, re.S | re.M)
        design[section] = hashlib.sha256(match.group(0).encode()).hexdigest() if match else None
    return design


def function_of(master):
    return VT_SUFFIX.sub("", master)


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO changed.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--max", type=float, required=True, help="largest share, in percent")
    parser.add_argument("--macros", default="^fake|^cfe_", help="pattern of macro masters")
    options = parser.parse_args()

    base = read_def(options.base)
    eco = read_def(options.eco)
    macro = re.compile(options.macros)
    failures = []

    # Outline, pins and grid
    for section, label in (("DIEAREA", "outline"), ("PINS", "pins"), ("SPECIALNETS", "power grid")):
        if base[section] is None or base[section] != eco[section]:
            failures.append(f"{label} changed since the base")

    def counted(master):
        return not PHYSICAL_ONLY.match(master) and not macro.search(master)

    base_cells = {name: cell for name, cell in base["cells"].items() if counted(cell[0])}
    eco_cells = {name: cell for name, cell in eco["cells"].items() if counted(cell[0])}

    # Macros
    base_macros = {name: cell for name, cell in base["cells"].items() if macro.search(cell[0])}
    eco_macros = {name: cell for name, cell in eco["cells"].items() if macro.search(cell[0])}
    if base_macros != eco_macros:
        failures.append("macros changed since the base")

    # Standard cells
    kinds = {"resized": 0, "swapped": 0, "moved": 0, "added": 0, "removed": 0}
    for name, (master, place) in base_cells.items():
        if name not in eco_cells:
            kinds["removed"] += 1
            continue
        eco_master, eco_place = eco_cells[name]
        if eco_master != master:
            same_function = function_of(eco_master) == function_of(master)
            kinds["swapped" if same_function else "resized"] += 1
        elif eco_place != place:
            kinds["moved"] += 1
    kinds["added"] = sum(1 for name in eco_cells if name not in base_cells)

    changed = sum(kinds.values())
    share = 100.0 * changed / len(base_cells)
    print(f"{options.level}: {len(base_cells)} cells in the base, {len(eco_cells)} after the ECO")
    for kind, count in kinds.items():
        print(f"  {kind:<8} {count:>6}")
    print(f"  {'changed':<8} {changed:>6}  {share:.2f}% (at most {options.max:g}%)")
    if share > options.max:
        failures.append(f"changed-cell share {share:.2f}% is over {options.max:g}%")

    for failure in failures:
        print(f"FAIL {options.level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {options.level}: outline, pins, grid and macros unchanged")


if __name__ == "__main__":
    main()
