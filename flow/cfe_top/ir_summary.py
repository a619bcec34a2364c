#!/usr/bin/env python3
# ===========================================================================
# ir_summary.py : verdict of the top's distributed drop check
# ===========================================================================
"""Reads the voltage files of ir_distributed.tcl and judges the drop.

For each supply net it takes the worst drop at the top's own cells and
SRAMs, and the worst at the slices' columns. A slice's own cells see the
drop at its pins plus the slice's own drop from its sign-off report, which
was computed with its pins held ideal; the two add. The worst of these
sums and of the top's own drop must stay within the limit. A missing file,
an empty one, a line that does not parse or a missing figure fails.
"""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"ir_summary.py: FAIL: {message}")
    sys.exit(1)


def read_drops(path, supply, ground):
    """Worst drop in volts at the slices' columns and at all else."""
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {"slices": (0.0, None), "top": (0.0, None)}
    rows = 0
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[-1] != "Voltage":
            fail(f"{path} has no voltage header")
        for row in reader:
            try:
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except (IndexError, ValueError):
                fail(f"{path}: line does not parse: {row}")
            drop = volts if ground else supply - volts
            part = "_part" in row[0]
            key = "slices" if part else "top"
            if drop > worst[key][0]:
                worst[key] = (drop, f"{row[0]} ({x:.3f}, {y:.3f})")
            rows += 1
    if rows == 0:
        fail(f"{path} holds no node")
    if worst["slices"][1] is None:
        fail(f"{path} holds no slice column")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True, help="prefix of NET.voltage.csv")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--slice-report", required=True, type=Path, help="the slice's sign-off report.json")
    parser.add_argument("--limit-pct", required=True, type=float)
    parser.add_argument("--parts", required=True, type=int)
    args = parser.parse_args()

    if not args.slice_report.is_file():
        fail(f"{args.slice_report} is missing: run the slice's sign-off first")
    figures = json.loads(args.slice_report.read_text()).get("figures", {})
    if "ir_drop_pct" not in figures:
        fail(f"{args.slice_report} has no ir_drop_pct figure")
    slice_own = float(figures["ir_drop_pct"])

    print(f"distributed drop check: {args.parts} column(s) a slice; slice's own drop {slice_own:.3f}% "
          f"(from {args.slice_report}); limit {args.limit_pct:.2f}%")
    verdict = True
    for net, ground in (("VDD", False), ("VSS", True)):
        worst = read_drops(Path(f"{args.prefix}.{net}.voltage.csv"), args.supply, ground)
        top_pct = 100.0 * worst["top"][0] / args.supply
        pins_pct = 100.0 * worst["slices"][0] / args.supply
        total = max(top_pct, pins_pct + slice_own)
        ok = total <= args.limit_pct
        verdict &= ok
        print(f"{net}: top cells and SRAMs {top_pct:.3f}% at {worst['top'][1]}; "
              f"slice pins {pins_pct:.3f}% at {worst['slices'][1]}, "
              f"with the slice's own {pins_pct + slice_own:.3f}%; worst {total:.3f}% "
              f"{'PASS' if ok else 'FAIL'}")
    print("PASS" if verdict else "FAIL")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
