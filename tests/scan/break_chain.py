#!/usr/bin/env python3
# ===========================================================================
# break_chain.py : netlist copy with one scan flop bypassed
# ===========================================================================
"""Write a copy of a netlist in which one chain skips one scan flop.

The SI pin of the flop after the chosen one is connected to the SI net of
the chosen one, so the chain is one flop shorter than its report says.
"""

import argparse
import re
import sys

import scan_chains


def statement(text, instance):
    match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"break_chain: no instance {instance}")
    return match.start(), text.index(";", match.end()) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to skip, counted from scan_in")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = scan_chains.read_netlist(arguments.netlist)
    _, chains = scan_chains.trace_module(modules[arguments.top], {}, {})
    flops = chains[arguments.chain].flops
    if not 0 <= arguments.position < len(flops) - 1:
        sys.exit(f"break_chain: chain {arguments.chain} has {len(flops)} flops")
    skipped, following = flops[arguments.position], flops[arguments.position + 1]

    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end = statement(text, skipped)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = statement(text, following)
    changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({source})", text[start:end], count=1)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"chain {arguments.chain}: {following} now takes SI from {source.strip()}, skipping {skipped}")


if __name__ == "__main__":
    main()
