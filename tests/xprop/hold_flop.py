#!/usr/bin/env python3
# ===========================================================================
# hold_flop.py : netlist copy with one flop holding its state
# ===========================================================================
"""Write a copy of a netlist in which one flop never leaves its start state.

The flop's D pin is taken from its own QN through an inverter, so neither
its reset nor its logic can change it: from an X start it stays X.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="flop name, without the escape")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = "\\" + arguments.instance + " "
    pattern = r"^\s*\S+\s+(" + re.escape(escaped) + "|" + re.escape(arguments.instance) + r"\s)\s*\("
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"hold_flop: no instance {arguments.instance}")
    start = text.rindex("\n", 0, match.start()) + 1
    end = text.index(";", match.end()) + 1
    flop = text[start:end]

    output = re.search(r"\.QN\(([^()]*)\)", flop)
    if not output or not re.search(r"\.D\([^()]*\)", flop):
        sys.exit(f"hold_flop: {arguments.instance} has no D and QN")
    held = "hold_flop_d"
    flop = re.sub(r"\.D\([^()]*\)", f".D({held})", flop, count=1)
    inverter = f" wire {held};\n {arguments.inverter} hold_flop_inverter (.A({output.group(1)}),\n    .Y({held}));\n"

    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + inverter + flop + text[end:])
    print(f"{arguments.instance}: D now takes the inverse of QN ({output.group(1).strip()})")


if __name__ == "__main__":
    main()
