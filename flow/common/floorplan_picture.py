#!/usr/bin/env python3
# ===========================================================================
# floorplan_picture.py : labelled floorplan picture of a routed DEF
# ===========================================================================
"""Draw a DEF's blocks, SRAMs and standard cells with labels, through ImageMagick."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

COLOURS = {
    "die": "#f4f4f0",
    "cell": "#3b5b8c",
    "block": "#b9d3ea",
    "sram": "#e8a33d",
    "spare": "#d62728",
    "overflow": "#c000c0",
    "edge": "#202020",
    "text": "#101010",
}


def read_lef_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    scale = 1000.0
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if die is None or not components:
        sys.exit(f"floorplan_picture.py: no die or no placed component in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's SIZE")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters drawn as hardened blocks")
    parser.add_argument("--srams", nargs="*", default=[], help="masters drawn as SRAMs")
    parser.add_argument("--label", action="append", default=[],
                        help="TEXT@X,Y in um, or TEXT@X,Y@90 to run upward (repeatable)")
    parser.add_argument("--block-labels", action="store_true", help="write each block's instance name on it")
    parser.add_argument("--spares", action="store_true", help="draw spare cells (spare_*) and outline their groups")
    parser.add_argument("--overflow", type=Path, help="router congestion report whose gcells are drawn")
    parser.add_argument("--window", help="X0,Y0,X1,Y1 in um: draw this part of the die only")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components = read_def(args.def_path)
    if args.window:
        die = tuple(float(value) for value in args.window.split(","))
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def pixel(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    draw = [f"viewbox 0 0 {args.width} {height}",
            f"fill {COLOURS['die']} stroke {COLOURS['edge']} stroke-width 1",
            f"rectangle 0,0 {args.width - 1},{height - 1}", "stroke none"]
    blocks, srams, cells = [], [], 0
    groups = {}
    for name, master, x, y, orient in components:
        if SKIP.match(master) or SKIP.match(name):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture.py: no SIZE for {master}")
        width, depth = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
            width, depth = depth, width
        box = (x, y, x + width, y + depth)
        if args.spares and name.startswith("spare_"):
            group = groups.setdefault(re.match(r"spare_\d+_\d+", name).group(0), list(box))
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
            continue
        if master in args.blocks:
            blocks.append((name, box))
        elif master in args.srams:
            srams.append((name, box))
        else:
            left, top = pixel(box[0], box[3])
            right, bottom = pixel(box[2], box[1])
            draw.append(f"fill {COLOURS['cell']} rectangle {left:.1f},{top:.1f} {max(right, left + 0.6):.1f},"
                        f"{max(bottom, top + 0.6):.1f}")
            cells += 1
    for colour, group in (("block", blocks), ("sram", srams)):
        for name, box in group:
            left, top = pixel(box[0], box[3])
            right, bottom = pixel(box[2], box[1])
            draw.append(f"fill {COLOURS[colour]} stroke {COLOURS['edge']} stroke-width 1 "
                        f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f} stroke none")
    for box in groups.values():
        left, top = pixel(box[0] - 0.5, box[3] + 0.5)
        right, bottom = pixel(box[2] + 0.5, box[1] - 0.5)
        draw.append(f"fill {COLOURS['spare']} stroke {COLOURS['edge']} stroke-width 1 "
                    f"rectangle {left:.1f},{top:.1f} {max(right, left + 4):.1f},{max(bottom, top + 4):.1f} stroke none")
    overflows = 0
    if args.overflow:
        text = args.overflow.read_text()
        for found in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            left, top = pixel(x0, y1)
            right, bottom = pixel(x1, y0)
            draw.append(f"fill none stroke {COLOURS['overflow']} stroke-width 2 "
                        f"rectangle {left - 4:.1f},{top - 4:.1f} {right + 4:.1f},{bottom + 4:.1f} stroke none")
            overflows += 1
    font = max(11, args.width // 60)
    if not Path(FONT).exists():
        sys.exit(f"floorplan_picture.py: no font {FONT}")
    draw.append(f"fill {COLOURS['text']} font '{FONT}' font-size {font}")
    if args.block_labels:
        for name, box in blocks:
            x, y = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            draw.append(f"text {x - len(name) * font * 0.3:.1f},{y:.1f} '{name}'")
    draw.append("text-undercolor '#ffffffd0'")
    for label in args.label:
        text, where, *turn = label.split("@")
        x, y = (float(value) for value in where.split(","))
        px, py = pixel(x, y)
        if turn:
            draw.append(f"push graphic-context translate {px:.1f},{py:.1f} rotate -{float(turn[0]):.0f} "
                        f"text 0,0 '{text}' pop graphic-context")
        else:
            draw.append(f"text {px:.1f},{py:.1f} '{text}'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as handle:
        handle.write("\n".join(draw) + "\n")
        mvg = handle.name
    subprocess.run(["convert", f"mvg:{mvg}", "-colors", "32", f"PNG8:{args.out}"], check=True)
    Path(mvg).unlink()
    print(f"{args.out}: {args.width} x {height} px, {len(blocks)} blocks, {len(srams)} SRAMs, {cells} cells, "
          f"{len(groups)} spare groups, {overflows} overflowing gcells")


if __name__ == "__main__":
    main()
