#!/usr/bin/env python3
# ===========================================================================
# break_spares.py : DEF copy with one spare cell broken
# ===========================================================================
"""Write a copy of a DEF in which one spare cell is removed, resized,
moved, or has one pin moved to or added on another net."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
    end = re.search(rf"^END {name}$", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"break_spares: no {name} section")
    return start.start(), end.end()


def component(text, cell):
    start, end = section(text, "COMPONENTS")
    match = re.compile(rf"^ *- {re.escape(cell)} .*?;\n", re.MULTILINE | re.DOTALL).search(text, start, end)
    if not match:
        sys.exit(f"break_spares: no component {cell}")
    return match


def pin_token(cell, pin):
    return f"( {cell} {pin} )"


def take_pin(text, cell, pin):
    start, end = section(text, "NETS")
    token = pin_token(cell, pin)
    place = text.find(" " + token, start, end)
    if place < 0:
        sys.exit(f"break_spares: {cell} {pin} is on no net")
    return text[:place] + text[place + len(token) + 1:]


def first_other_net(text):
    start, end = section(text, "NETS")
    for match in re.compile(r"^ *- (\S+) \( (\S+) ", re.MULTILINE).finditer(text, start, end):
        if not match.group(1).startswith("spare_") and match.group(2) != "PIN":
            return match.group(1)
    sys.exit("break_spares: no net outside the spare groups")


def put_pin(text, cell, pin, net):
    start, end = section(text, "NETS")
    match = re.compile(rf"^ *- {re.escape(net)} ", re.MULTILINE).search(text, start, end)
    if not match:
        sys.exit(f"break_spares: no net {net}")
    return text[:match.end()] + pin_token(cell, pin) + " " + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove", action="store_true", help="the cell and its pins")
    fault.add_argument("--master", help="new master of the cell")
    fault.add_argument("--shift", type=int, help="move the cell east by this many database units")
    fault.add_argument("--move-pin", help="pin taken off its net and put on --net")
    fault.add_argument("--add-pin", help="open pin put on --net")
    parser.add_argument("--net", help="net for a moved or added pin (the first net outside the groups)")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    cell = arguments.cell
    match = component(text, cell)

    if arguments.remove:
        text = text[:match.start()] + text[match.end():]
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
        text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
        start, end = section(text, "NETS")
        pins = re.compile(rf" \( {re.escape(cell)} \S+ \)")
        text = text[:start] + pins.sub("", text[start:end]) + text[end:]
        change = f"{cell} removed with its pins"
    elif arguments.master:
        old = match.group(0).split()[2]
        line = match.group(0).replace(f" {old} ", f" {arguments.master} ", 1)
        text = text[:match.start()] + line + text[match.end():]
        change = f"{cell} is {arguments.master}, was {old}"
    elif arguments.shift is not None:
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
        if not place:
            sys.exit(f"break_spares: {cell} is not placed")
        x = int(place.group(2))
        line = (match.group(0)[:place.start(2)] + str(x + arguments.shift)
                + match.group(0)[place.end(2):])
        text = text[:match.start()] + line + text[match.end():]
        change = f"{cell} moved from x {x} to {x + arguments.shift}"
    else:
        pin = arguments.move_pin or arguments.add_pin
        net = arguments.net or first_other_net(text)
        if arguments.move_pin:
            text = take_pin(text, cell, pin)
        elif pin_token(cell, pin) in text[slice(*section(text, "NETS"))]:
            sys.exit(f"break_spares: {cell} {pin} is on a net already")
        text = put_pin(text, cell, pin, net)
        change = f"{cell} {pin} {'moved to' if arguments.move_pin else 'put on'} {net}"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(change)


if __name__ == "__main__":
    main()
