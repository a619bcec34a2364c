#!/usr/bin/env python3
# ===========================================================================
# compare_ports.py : hand-off port slack against sign-off's
# ===========================================================================

import argparse
import csv
import hashlib
import json
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ports[row["pin"]] = (row["direction"], float(row["setup_ps"]), float(row["hold_ps"]))
    return ports


def worst(ports, direction, column):
    found = [(values[column], name) for name, values in ports.items()
             if values[0] == direction and math.isfinite(values[column])]
    return min(found) if found else (math.inf, "(none)")


def read_means(path):
    with open(path) as handle:
        return {row["clock"]: float(row["mean_ps"]) for row in csv.DictReader(handle, delimiter="\t")}


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="folder of ports_MODE_CORNER.tsv")
    parser.add_argument("--arrivals", required=True, help="folder of arrivals_MODE_CORNER.tsv")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="DEF that the sign-off run must have judged")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--crpr-band", type=float, required=True,
                        help="ps by which an output may read worse, for sign-off's path pessimism credit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if report.get("inputs", {}).get(args.layout) != sha256(args.layout):
        sys.exit(f"compare_ports: FAIL, {args.report} did not judge {args.layout} as it stands")
    items = {item["name"]: item for check in report["checks"].values() for item in check.get("items", [])}
    figures = report.get("figures", {})

    rows = []
    misses = []

    def compare(name, handoff_ps, handoff_at, signoff_ps, signoff_at, low, high, kind):
        difference = handoff_ps - signoff_ps
        held = low <= difference <= high
        rows.append((name, signoff_at, f"{signoff_ps:.1f}", handoff_at, f"{handoff_ps:.1f}",
                     f"{difference:+.1f}", kind, "ok" if held else "MISS"))
        if not held:
            misses.append(name)

    for mode in MODES:
        for corner, label in CORNERS.items():
            ports = read_ports(Path(args.ports) / f"ports_{mode}_{corner}.tsv")
            names = set(ports)

            # Outputs: sign-off's item is the worst output path.
            for check, column in (("output_setup", 1), ("output_hold", 2)):
                key = f"{check}/{mode}/{label}"
                if key not in items:
                    sys.exit(f"compare_ports: FAIL, no item {key} in {args.report}")
                signoff_ps = 1000 * float(items[key]["text"].split()[0])
                signoff_at = items[key]["text"].split(" to ")[-1].split()[0]
                handoff_ps, handoff_at = worst(ports, "output", column)
                compare(key, handoff_ps, handoff_at, signoff_ps, signoff_at,
                        -args.crpr_band, args.tolerance, "output")

            # Inputs: where sign-off's worst path starts at a port, that port
            # is compared, and otherwise every input must read no worse.
            for check, column in (("setup", 1), ("hold", 2)):
                key = f"{check}/{mode}/{label}"
                if key not in items:
                    sys.exit(f"compare_ports: FAIL, no item {key} in {args.report}")
                text = items[key]["text"]
                signoff_ps = 1000 * float(text.split()[0])
                start = text.split("), ", 1)[1].split(" to ")[0]
                if start in names:
                    compare(key, ports[start][column], start, signoff_ps, start,
                            -args.tolerance, args.tolerance, "input")
                else:
                    handoff_ps, handoff_at = worst(ports, "input", column)
                    compare(key, handoff_ps, handoff_at, signoff_ps, f"{start} (inner)",
                            -args.tolerance, math.inf, "input bound")

            # The helper's mean clock arrival, measured on the same layout
            means = read_means(Path(args.arrivals) / f"arrivals_{mode}_{corner}.tsv")
            for clock, mean_ps in sorted(means.items()):
                key = f"clock_arrival_{clock}_{mode}_{label}_ns"
                if key not in figures:
                    sys.exit(f"compare_ports: FAIL, no figure {key} in {args.report}")
                compare(key, mean_ps, "mean", 1000 * figures[key], "mean",
                        -args.tolerance, args.tolerance, "arrival")

    header = ("item", "sign-off at", "sign-off ps", "hand-off at", "hand-off ps", "difference", "kind", "")
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.append("")
    lines.append(f"tolerance {args.tolerance:g} ps; outputs may read up to {args.crpr_band:g} ps worse")
    lines.append(f"compare_ports: {'FAIL, ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
