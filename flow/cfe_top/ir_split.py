#!/usr/bin/env python3
# ===========================================================================
# ir_split.py : where a slice's static drop arises on the top grid
# ===========================================================================
"""Split the drop at a hardened slice into its M6 pins, V6 arrays and M7 straps."""

import argparse
import csv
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
    parser.add_argument("--m7-width", type=float, default=0.544, help="top M7 strap width (um)")
    parser.add_argument("--v6-cuts", type=int, default=28, help="cuts of one M6-M7 array")
    parser.add_argument("--feed-rows", required=True, help="y of the feed rows (um), comma separated")
    args = parser.parse_args()

    ground = args.net != "VDD"
    segments = read_segments(args.ir / f"{args.net}.current.csv")
    slices = read_slices(args.ir / f"{args.net}.voltage.csv", args.supply, ground)
    if not slices:
        sys.exit("ir_split.py: no slice in the voltage file")
    rows = [float(value) for value in args.feed_rows.split(",")]
    name = max(slices, key=lambda key: slices[key][2])
    centre_x, _, drop = slices[name]

    # Pins: M6 segments that leave the slice's node column
    pins = defaultdict(list)
    for segment in segments:
        if segment[0] == "M6" and segment[3] == "M6" and abs(segment[2] - segment[5]) < EPS:
            if abs(segment[1] - centre_x) < EPS or abs(segment[4] - centre_x) < EPS:
                pins[segment[2]].append(segment)
    if not pins:
        sys.exit(f"ir_split.py: no M6 pin segment at x = {centre_x} of {name}")

    m6_ohm_um = OHMS["M6"] / args.m6_width
    m7_ohm_um = OHMS["M7"] / args.m7_width
    via_ohm = OHMS["V6"] / args.v6_cuts
    print(f"{name}: drop {drop * 1e3:.2f} mV ({drop / args.supply * 100:.3f}%), node at x = {centre_x}")
    print(f"{'pin y':>9} {'mA':>6} {'M6 mV':>7} {'V6 mV':>7} {'M7 mV':>7} {'sum mV':>7} {'feed dy':>8}")
    totals = defaultdict(float)
    for pin_y in sorted(pins):
        current = sum(abs(segment[6]) for segment in pins[pin_y])

        # Strongest branch: M6 to the first via, the via, then its strap to a feed row
        branch = max(pins[pin_y], key=lambda segment: abs(segment[6]))
        far_x = branch[4] if abs(branch[1] - centre_x) < EPS else branch[1]
        m6_mv = abs(branch[6]) * m6_ohm_um * abs(far_x - centre_x) * 1e3
        x = far_x
        vias = [s for s in segments if s[0] == "M6" and s[3] == "M7" and abs(s[1] - x) < EPS
                and abs(s[2] - pin_y) < EPS]
        if not vias:
            sys.exit(f"ir_split.py: no V6 at ({x}, {pin_y})")
        via = vias[0]
        v6_mv = abs(via[6]) * via_ohm * 1e3
        feed = min(rows, key=lambda row: abs(row - via[5]))
        low, high = sorted((via[5], feed))
        strap = [s for s in segments if s[0] == "M7" and s[3] == "M7" and abs(s[1] - x) < EPS
                 and abs(s[4] - x) < EPS]
        m7_mv = 0.0
        for segment in strap:
            overlap = min(high, max(segment[2], segment[5])) - max(low, min(segment[2], segment[5]))
            if overlap > 0:
                m7_mv += abs(segment[6]) * m7_ohm_um * overlap * 1e3
        total = m6_mv + v6_mv + m7_mv
        print(f"{pin_y:9.3f} {current * 1e3:6.2f} {m6_mv:7.2f} {v6_mv:7.2f} {m7_mv:7.2f} {total:7.2f} "
              f"{feed - pin_y:8.3f}")
        for key, value in (("w_m6", m6_mv), ("w_v6", v6_mv), ("w_m7", m7_mv), ("w_sum", total)):
            totals[key] += current * value
        if current > totals["current"]:
            totals.update(current=current, m6=m6_mv, v6=v6_mv, m7=m7_mv, total=total, pin=pin_y)

    # The strongest pin's branch must account for the node's drop, or the widths are wrong
    share = {key: totals[key] / totals["total"] * 100 for key in ("m6", "v6", "m7")}
    print(f"pin {totals['pin']:.3f}: M6 {share['m6']:.0f}%, V6 {share['v6']:.0f}%, M7 {share['m7']:.0f}% "
          f"of {totals['total']:.2f} mV, against the node's {drop * 1e3:.2f} mV")
    weighted = {key: totals["w_" + key] / totals["w_sum"] * 100 for key in ("m6", "v6", "m7")}
    print(f"weighted by pin current: M6 {weighted['m6']:.0f}%, V6 {weighted['v6']:.0f}%, M7 {weighted['m7']:.0f}%, "
          f"or {weighted['m6'] * drop * 10:.2f}, {weighted['v6'] * drop * 10:.2f} and {weighted['m7'] * drop * 10:.2f} mV")
    if abs(totals["total"] - drop * 1e3) > 0.03 * drop * 1e3:
        sys.exit("ir_split.py: the branch does not account for the node's drop; check the widths")


if __name__ == "__main__":
    main()
