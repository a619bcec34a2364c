#!/usr/bin/env python3
# ===========================================================================
# wrapper.py : netlist that instantiates a hand-off block
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def block_ports(netlist, design):
    text = Path(netlist).read_text()
    found = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"wrapper: no module {design} in {netlist}")
    order = [name.strip() for name in found.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              found.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit(f"wrapper: ports without a direction: {' '.join(missing)}")
    return [(name, *declared[name]) for name in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's own netlist, for its ports")
    parser.add_argument("--design", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the module that instantiates the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.design)
    lines = [f"module {args.wrapper} ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in ports]
    lines.append(f"  {args.design} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
