#!/usr/bin/env python3
# ===========================================================================
# floorplan.py : top-level outline, slots and pin spans
# ===========================================================================
"""Top-level outline from the slice abstract, for the flow and the placement scripts."""

import argparse
import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Plan values (um)
# ---------------------------------------------------------------------------

SLICE_COUNT = 4
CHANNEL = 10.0                 # between slices
CHANNEL_LIMIT = 12.0           # the specification's
NORTH_MARGIN = 6.0             # east-west top routing above the slices

# The output banks fill 28 um of the south strip's height and block M1 to
# M4 there, so the strip is 46 um high: the buses to the slices and banks
# cross the banks on M6 and run in the band between them and the slices.
SOUTH_STRIP = 46.0             # ports, distributor, drain, output banks
WEST_COLUMN = 16.0             # AXI4-Lite slave and noise RAM
EAST_MARGIN = 5.0
CORE_INSET = 1.08              # four rows, twenty sites
PLAN_SLICE = (86.0, 138.0)

BANK = ("fakeregfile_64x64", 8.36, 28.0)
BANK_COUNT = 6
NOISE_RAM = ("fakeram7_256x32", 8.36, 42.0)

# Slices snap to this grid so that every vertical layer's tracks (0.036,
# 0.048, 0.064) and every horizontal one's (0.048, 0.064) fall on the
# slice's own tracks.
SNAP_X = 0.576
SNAP_Y = 0.192
SITE_X = 0.054
ROW_Y = 0.27

# M7 straps, one VDD and one VSS a pitch
M7_WIDTH = 0.544
M7_PITCH = 2.16
M7_OFFSET = 1.0

# Pin spans
EDGE_KEEP = 2.0                # clear of the die corners
HALF_GAP = 1.0                 # between the estimator and detector halves
CONTROL_SPAN = 16.0            # clk, rst_n, scan_en and chains 32 to 38
SLICE_SCAN_SPAN = 16.0


def snap(value, grid, up=False, down=False):
    steps = value / grid + 1e-9 if down else value / grid - 1e-9
    steps = math.ceil(steps) if up else math.floor(steps) if down else round(steps)
    return round(steps * grid, 4)


def read_slice_size(lef_path, macro="cfe_slice"):
    text = Path(lef_path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not found:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def derive(slice_width, slice_height):
    slice_pitch = snap(slice_width + CHANNEL, SNAP_X)
    channel = round(slice_pitch - slice_width, 4)
    if channel > CHANNEL_LIMIT:
        sys.exit(f"floorplan.py: channel {channel:.3f} um exceeds {CHANNEL_LIMIT} um")

    slice_x0 = snap(WEST_COLUMN, SNAP_X)
    slice_y0 = snap(SOUTH_STRIP, SNAP_Y)
    row_east = slice_x0 + (SLICE_COUNT - 1) * slice_pitch + slice_width
    die_width = snap(row_east + EAST_MARGIN, SITE_X * 8, up=True)
    die_height = snap(slice_y0 + slice_height + NORTH_MARGIN, ROW_Y, up=True)

    core = (CORE_INSET, CORE_INSET,
            CORE_INSET + snap(die_width - 2 * CORE_INSET, SITE_X, down=True),
            CORE_INSET + snap(die_height - 2 * CORE_INSET, ROW_Y, down=True))
    slices = [(round(slice_x0 + index * slice_pitch, 4), slice_y0) for index in range(SLICE_COUNT)]

    # Output banks: bank w stands over the detector pins of record word w,
    # on the south core edge, pins west toward the output port's flops.
    bank_width = BANK[1]
    segment = (die_width / 2) / BANK_COUNT
    banks = [(snap(die_width / 2 + (word + 0.5) * segment - bank_width / 2, SNAP_X), core[1], "R0")
             for word in range(BANK_COUNT)]

    # Noise RAM: west core edge, under the north margin, pins toward the column
    noise = (core[0], snap(die_height - NORTH_MARGIN - NOISE_RAM[2], SNAP_Y), "MY")

    channel_mid = slices[2][0] - channel / 2
    pins = {
        "est": (EDGE_KEEP, die_width / 2 - HALF_GAP),
        "det": (die_width / 2 + HALF_GAP, die_width - EDGE_KEEP),
        "axi": (0.5, slice_x0 - 0.5),
        "control": (channel_mid - CONTROL_SPAN / 2, channel_mid + CONTROL_SPAN / 2),
        "slice_scan": [(x + slice_width / 2 - SLICE_SCAN_SPAN / 2, x + slice_width / 2 + SLICE_SCAN_SPAN / 2)
                       for x, _ in slices],
    }
    m7_spacing = M7_PITCH / 2 - M7_WIDTH

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "grid": (M7_WIDTH, m7_spacing, M7_PITCH, M7_OFFSET),
        "core": tuple(round(value, 4) for value in core),
        "slice_size": (slice_width, slice_height),
        "channel": channel,
        "slices": slices,
        "banks": banks,
        "noise": noise,
        "pins": pins,
        "aspect": die_width / die_height,
    }


def fmt(values):
    return " ".join(f"{value:.4f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)
                    for value in values)


def write_make(plan, path):
    lines = [
        "# " + "=" * 75,
        f"# {path.name} : outline written by floorplan.py",
        "# " + "=" * 75,
        f"export DIE_AREA  = {fmt(plan['die'])}",
        f"export CORE_AREA = {fmt(plan['core'])}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_tcl(plan, path):
    pins = plan["pins"]
    lines = [
        "# " + "=" * 75,
        f"# {path.name} : slots and pin spans written by floorplan.py",
        "# " + "=" * 75,
        "",
        f"set cfe_die           {{{fmt(plan['die'])}}}",
        f"set cfe_core          {{{fmt(plan['core'])}}}",
        f"set cfe_channel       {plan['channel']:.4f}",
        f"set cfe_slice_slots   {{{' '.join('{' + fmt(slot) + '}' for slot in plan['slices'])}}}",
        f"set cfe_bank_slots    {{{' '.join('{' + fmt(slot) + '}' for slot in plan['banks'])}}}",
        f"set cfe_noise_slot    {{{fmt(plan['noise'])}}}",
        f"set cfe_est_span      {{{fmt(pins['est'])}}}",
        f"set cfe_det_span      {{{fmt(pins['det'])}}}",
        f"set cfe_axi_span      {{{fmt(pins['axi'])}}}",
        f"set cfe_control_span  {{{fmt(pins['control'])}}}",
        f"set cfe_scan_spans    {{{' '.join('{' + fmt(span) + '}' for span in pins['slice_scan'])}}}",
        "",
        f"set cfe_m7_width      {plan['grid'][0]}",
        f"set cfe_m7_spacing    {plan['grid'][1]:.4f}",
        f"set cfe_m7_pitch      {plan['grid'][2]}",
        f"set cfe_m7_offset     {plan['grid'][3]}",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", help="abstract of cfe_slice; the plan's size without it")
    parser.add_argument("--make", required=True, type=Path, help="make fragment to write")
    parser.add_argument("--tcl", required=True, type=Path, help="Tcl slots to write")
    args = parser.parse_args()

    size = read_slice_size(args.slice_lef) if args.slice_lef else PLAN_SLICE
    plan = derive(*size)
    args.make.parent.mkdir(parents=True, exist_ok=True)
    write_make(plan, args.make)
    write_tcl(plan, args.tcl)

    die = plan["die"]
    print(f"slice {size[0]:.3f} x {size[1]:.3f} um, channel {plan['channel']:.3f} um, "
          f"die {die[2]:.3f} x {die[3]:.3f} um, aspect {plan['aspect']:.2f}")


if __name__ == "__main__":
    main()
