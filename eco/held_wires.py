#!/usr/bin/env python3
# ===========================================================================
# held_wires.py : wiring and cells of a metal change against its start
# ===========================================================================
"""Compare two DEFs: only the listed nets may change their wiring, and
every component keeps its master, place and orientation."""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit(f"held_wires.py: no {name} section")
    return found.group(1)


def entries(body):
    result = {}
    for entry in re.split(r";\s*\n", body):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s+(.*)", entry, re.S)
        if not found:
            sys.exit(f"held_wires.py: unparsed entry {entry[:60]!r}")
        result[found.group(1)] = " ".join(found.group(2).split())
    return result


def wiring(entry):
    at = entry.find("+ ROUTED")
    return entry[at:] if at >= 0 else ""


def placement(entry):
    found = re.match(r"(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
    if not found:
        sys.exit(f"held_wires.py: unparsed component {entry[:60]!r}")
    return found.group(1), found.group(3), found.group(4), found.group(5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True, help="file listing the changed nets")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    start = Path(args.start).read_text()
    final = Path(args.def_file).read_text()
    changed = set(Path(args.changed).read_text().split())
    if not changed:
        sys.exit("held_wires.py: no changed nets listed")

    failures = 0
    start_nets = entries(section(start, "NETS"))
    final_nets = entries(section(final, "NETS"))
    moved = [name for name, entry in start_nets.items()
             if name not in changed and wiring(entry) != wiring(final_nets.get(name, ""))]
    new = [name for name in final_nets if name not in start_nets and name not in changed]
    print(f"nets {len(start_nets)} at the start, {len(final_nets)} now, {len(changed)} listed as changed")
    if moved or new:
        failures += 1
        print(f"FAIL {len(moved)} held nets rewired, {len(new)} unlisted new nets: {(moved + new)[:10]}")
    else:
        print("PASS every net not listed keeps its wiring")

    special_start = section(start, "SPECIALNETS")
    special_final = section(final, "SPECIALNETS")
    if " ".join(special_start.split()) != " ".join(special_final.split()):
        failures += 1
        print("FAIL the supply wiring differs")
    else:
        print("PASS the supply wiring is unchanged")

    start_cells = {name: placement(entry) for name, entry in entries(section(start, "COMPONENTS")).items()}
    final_cells = {name: placement(entry) for name, entry in entries(section(final, "COMPONENTS")).items()}
    differ = [name for name in start_cells if start_cells[name] != final_cells.get(name)]
    added = [name for name in final_cells if name not in start_cells]
    print(f"components {len(start_cells)} at the start, {len(final_cells)} now")
    if differ or added:
        failures += 1
        print(f"FAIL {len(differ)} cells changed, moved or removed, {len(added)} added: {(differ + added)[:10]}")
    else:
        print("PASS every cell, fill and taps included, keeps its master, place and orientation")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
