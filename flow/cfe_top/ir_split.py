#!/usr/bin/env python3
# ===========================================================================
# ir_split.py : where a slice's static drop arises on the top grid
# ===========================================================================
"""Split the drop at a hardened slice into its M6 pins, V6 arrays and M7 straps."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------------------
# Sheet and cut resistances (ohm), as the drop analysis prints them
# ---------------------------------------------------------------------------

OHMS = {"M6": 0.38, "M7": 0.401, "V6": 8.2}
EPS = 1e-3


def read_segments(path):
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
    return segments


def read_grid(def_path, net):
    """M7 strap widths by x and V6 cut counts by place, from the layout's DEF (um)."""
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rules = {name: int(rows) * int(columns) for name, rows, columns in
             re.findall(r"-\s+(via6_7\S*)\s+\+.*?ROWCOL\s+(\d+)\s+(\d+)", text)}
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    block = special[special.index(f"- {net} "):]
    block = block[:block.index(";\n")]
    widths = {}
    for width, x in re.findall(r"M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(?:\*|\2)\s", block):
        widths[round(int(x) / scale, 3)] = int(width) / scale
    cuts = {}
    for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via6_7\S*)", block):
        if name in rules:
            cuts[(round(int(x) / scale, 3), round(int(y) / scale, 3))] = rules[name]
    if not widths or not cuts:
        sys.exit(f"ir_split.py: no M7 straps or V6 arrays of {net} in {def_path}")
    return widths, cuts


def nearest(table, key):
    return table[min(table, key=lambda other: abs(other - key))]


def read_slices(path, supply, ground):
    slices = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Instance"].startswith("u_slice"):
                volts = float(row["Voltage"])
                slices[row["Instance"]] = (float(row["X location"]), float(row["Y location"]),
                                           volts if ground else supply - volts)
    return slices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=Path, help="ir folder of a sign-off run")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--m6-width", type=float, default=0.288, help="slice supply pin width (um)")
    parser.add_argument("--def", dest="def_path", required=True, type=Path,
                        help="routed DEF, for each M7 strap's width and each V6 array's cuts")
    parser.add_argument("--feed-rows", required=True, help="y of the feed rows (um), comma separated")
    parser.add_argument("--slice-rows", required=True, help="lowest and highest y of the slices (um), comma separated")
    parser.add_argument("--slice-width", type=float, default=103.464, help="width of a slice (um)")
    args = parser.parse_args()

    ground = args.net != "VDD"
    widths, cuts = read_grid(args.def_path, args.net)
    segments = read_segments(args.ir / f"{args.net}.current.csv")
    slices = read_slices(args.ir / f"{args.net}.voltage.csv", args.supply, ground)
    if not slices:
        sys.exit("ir_split.py: no slice in the voltage file")
    rows = [float(value) for value in args.feed_rows.split(",")]
    bottom, top = (float(value) for value in args.slice_rows.split(","))
    name = max(slices, key=lambda key: slices[key][2])
    centre_x, _, drop = slices[name]

    # Pins: the solver takes each pin's current at the M6 node nearest the
    # pin's middle, which is the slice's centre column
    nodes = defaultdict(set)
    for segment in segments:
        if segment[0] == "M6" and segment[3] == "M6" and abs(segment[2] - segment[5]) < EPS \
                and bottom < segment[2] < top \
                and min(segment[1], segment[4]) - 3.0 < centre_x < max(segment[1], segment[4]) + 3.0:
            nodes[segment[2]].update((segment[1], segment[4]))
    pins = defaultdict(list)
    for pin_y, xs in nodes.items():
        node_x = min(xs, key=lambda x: abs(x - centre_x))
        if abs(node_x - centre_x) > 1.5:
            continue
        for segment in segments:
            if segment[0] != "M6" or abs(segment[2] - pin_y) > EPS:
                continue
            if segment[3] == "M6" and (abs(segment[1] - node_x) < EPS or abs(segment[4] - node_x) < EPS):
                pins[pin_y].append(segment)
            elif segment[3] == "M7" and abs(segment[1] - node_x) < EPS:
                pins[pin_y].append(segment)
    if not pins:
        sys.exit(f"ir_split.py: no M6 pin node near x = {centre_x} of {name}")

    m6_ohm_um = OHMS["M6"] / args.m6_width

    def m7_ohm_um(x):
        return OHMS["M7"] / nearest(widths, x)

    def via_ohm(x, y):
        place = min(cuts, key=lambda other: abs(other[0] - x) + abs(other[1] - y))
        return OHMS["V6"] / cuts[place]
    print(f"{name}: drop {drop * 1e3:.2f} mV ({drop / args.supply * 100:.3f}%), node at x = {centre_x}")
    print(f"{'pin y':>9} {'mA':>6} {'M6 mV':>7} {'V6 mV':>7} {'M7 mV':>7} {'sum mV':>7} {'feed dy':>8}")
    totals = defaultdict(float)
    for pin_y in sorted(pins):
        current = sum(abs(segment[6]) for segment in pins[pin_y])

        # Strongest branch: M6 to the first via, the via, then its strap to a feed row
        branch = max(pins[pin_y], key=lambda segment: abs(segment[6]))
        node_x = min(nodes[pin_y], key=lambda x: abs(x - centre_x))
        if branch[3] == "M7":
            far_x, m6_mv = node_x, 0.0
        else:
            far_x = branch[4] if abs(branch[1] - node_x) < EPS else branch[1]
            m6_mv = abs(branch[6]) * m6_ohm_um * abs(far_x - node_x) * 1e3
        x = far_x
        vias = [s for s in segments if s[0] == "M6" and s[3] == "M7" and abs(s[1] - x) < EPS
                and abs(s[2] - pin_y) < EPS]
        if not vias:
            sys.exit(f"ir_split.py: no V6 at ({x}, {pin_y})")
        via = vias[0]
        v6_mv = abs(via[6]) * via_ohm(x, pin_y) * 1e3
        feed = min(rows, key=lambda row: abs(row - via[5]))
        low, high = sorted((via[5], feed))
        strap = [s for s in segments if s[0] == "M7" and s[3] == "M7" and abs(s[1] - x) < EPS
                 and abs(s[4] - x) < EPS]
        m7_mv = 0.0
        for segment in strap:
            overlap = min(high, max(segment[2], segment[5])) - max(low, min(segment[2], segment[5]))
            if overlap > 0:
                m7_mv += abs(segment[6]) * m7_ohm_um(x) * overlap * 1e3
        total = m6_mv + v6_mv + m7_mv
        print(f"{pin_y:9.3f} {current * 1e3:6.2f} {m6_mv:7.2f} {v6_mv:7.2f} {m7_mv:7.2f} {total:7.2f} "
              f"{feed - pin_y:8.3f}")
        if current > totals["current"]:
            totals.update(current=current, m6=m6_mv, v6=v6_mv, m7=m7_mv, total=total, pin=pin_y)

    # Loss split: I^2 R of every M6, V6 and M7 segment over the slice, which
    # sums to the node's drop times the slice's current where that current
    # alone flows. M7 beyond the slice's rows mostly carries the top's own
    # cells' current, so it is left out.
    left, right = centre_x - args.slice_width / 2, centre_x + args.slice_width / 2
    loss = defaultdict(float)
    for segment in segments:
        if not (left <= segment[1] <= right and left <= segment[4] <= right):
            continue
        amps = abs(segment[6])
        if segment[0] == segment[3] == "M6" and bottom < segment[2] < top:
            loss["m6"] += amps ** 2 * m6_ohm_um * abs(segment[4] - segment[1])
        elif segment[0] == "M6" and segment[3] == "M7" and bottom < segment[2] < top:
            loss["v6"] += amps ** 2 * via_ohm(segment[1], segment[2])
        elif segment[0] == segment[3] == "M7" and bottom <= min(segment[2], segment[5]) \
                and max(segment[2], segment[5]) <= top:
            loss["m7"] += amps ** 2 * m7_ohm_um(segment[1]) * abs(segment[5] - segment[2])
    whole = sum(loss.values())
    slice_amps = sum(sum(abs(segment[6]) for segment in pins[pin_y]) for pin_y in pins)
    print(f"loss over the slice {whole * 1e3:.3f} mW against the node's {drop * slice_amps * 1e3:.3f} mW "
          f"({slice_amps * 1e3:.1f} mA at {drop * 1e3:.2f} mV)")
    print(f"loss split: M6 {loss['m6'] / whole * 100:.0f}%, V6 {loss['v6'] / whole * 100:.0f}%, "
          f"M7 {loss['m7'] / whole * 100:.0f}%, or {loss['m6'] / whole * drop * 1e3:.2f}, "
          f"{loss['v6'] / whole * drop * 1e3:.2f} and {loss['m7'] / whole * drop * 1e3:.2f} mV of the node's drop")

    # The strongest pin's branch follows one path, which carries the pin's
    # current alone only where the pins are sparse, so it is shown and not
    # held to the node's drop. The losses must account for that drop.
    print(f"pin {totals['pin']:.3f}: M6 {totals['m6'] / totals['total'] * 100:.0f}%, "
          f"V6 {totals['v6'] / totals['total'] * 100:.0f}%, M7 {totals['m7'] / totals['total'] * 100:.0f}% "
          f"of {totals['total']:.2f} mV along its strongest branch, against the node's {drop * 1e3:.2f} mV")
    if abs(whole - drop * slice_amps) > 0.10 * drop * slice_amps:
        sys.exit("ir_split.py: the losses do not account for the node's drop; check the widths")


if __name__ == "__main__":
    main()
