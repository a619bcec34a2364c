#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py : turns output ports of a netlist into wires
# ===========================================================================
"""Copy a structural netlist with some output ports of its top made wires.

eqcheck compares every output of the two designs, and the scan outputs
exist only in the layout, so they leave the candidate's port list.
"""

import re
import sys


def remove_ports(text, top, ports):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"remove_ports: module {top} not found")
    end = text.find("endmodule", match.end())
    header = match.group(1)
    body = text[match.end():end]

    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]

    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire \1" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: no single declaration of {port}")

    return (text[:match.start(1)] + ", ".join(kept) + text[match.end(1):match.end()]
            + body + text[end:])


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN.v OUT.v TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
