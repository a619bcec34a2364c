#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc.py : stand-alone SDC with clock arrivals as numbers
# ===========================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(.*)$")

# An input's delay counts from the reference register's clock, so its
# arrival is added: the late one to -max and the early one to -min. An
# output's required time moves with the capturing register's clock, so its
# arrival is taken off: the early one from -max and the late one from -min.
SIDE = {("input", "max"): ("+", "late"), ("input", "min"): ("+", "early"),
        ("output", "max"): ("-", "early"), ("output", "min"): ("-", "late")}


def read_arrivals(paths):
    arrivals = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                arrivals.setdefault(row["variable"], {"clock": row["clock"], "corners": {}})
                arrivals[row["variable"]]["corners"][row["corner"]] = row
    for variable, entry in arrivals.items():
        missing = [corner for corner in CORNERS if corner not in entry["corners"]]
        if missing:
            sys.exit(f"handoff_sdc: no arrival of {variable} at {', '.join(missing)}")
    return arrivals


def split_value(rest):
    """The delay value and what follows it, for a value that is one word or one [expr {...}]."""
    if rest.startswith("[expr {"):
        end = rest.find("}]")
        if end < 0:
            sys.exit(f"handoff_sdc: unbalanced value in '{rest}'")
        return rest[len("[expr {"):end].strip(), rest[end + 2:]
    found = re.match(r"(\S+)(.*)$", rest)
    return found.group(1), found.group(2)


def arrival_block(indent, variable, entry, made_by):
    lines = [
        f"{indent}# Mean arrival of {entry['clock']} in ps, early and late by corner. Each is the arrival",
        f"{indent}# at the register that the sign-off helper's at_mean_arrival picks in the",
        f"{indent}# routed database, measured by flow/handoff/clock_arrivals.tcl:",
        f"{indent}#   {'database':<11} {made_by[0]}",
        f"{indent}#   {'parasitics':<11} {made_by[1]}",
    ]
    lines += [f"{indent}#   {corner:<11} {entry['corners'][corner]['pin']}" for corner in CORNERS]
    for side in ("early", "late"):
        table = " ".join(f"{corner} {float(entry['corners'][corner][side + '_ps']):.3f}" for corner in CORNERS)
        lines.append(f"{indent}set {variable}_{side:<5} [dict get {{{table}}} $handoff_corner]")
    return lines


def convert(text, arrivals, variables, made_by, source_name):
    out = []
    banner_done = False
    used = set()
    for number, line in enumerate(text.splitlines(), 1):
        if not banner_done and number > 1 and line.startswith("# ====="):
            out.append(line)
            out.extend([
                f"# Hand-off copy of {source_name}, written by flow/handoff/handoff_sdc.py",
                "# with the sign-off helper's clock arrivals as numbers.",
                "",
                "# Corner of the session (slow, typical or fast), which picks the arrivals",
                "if {![info exists ::env(CFE_CORNER)]} { error \"set CFE_CORNER to slow, typical or fast\" }",
                "set handoff_corner $::env(CFE_CORNER)",
            ])
            for name, value in variables:
                out.append("")
                out.append(f"# {name} of this revision, which the constraints read")
                out.append(f"set ::env({name}) {value}")
            banner_done = True
            continue
        if HELPER.match(line):
            continue
        found = ARRIVAL.match(line)
        if found:
            indent, variable, clock = found.groups()
            if variable not in arrivals or arrivals[variable]["clock"] != clock:
                sys.exit(f"handoff_sdc: no measured arrival for '{line.strip()}'")
            out.extend(arrival_block(indent, variable, arrivals[variable], made_by))
            used.add(variable)
            continue
        found = DELAY.match(line)
        if found:
            head, direction, variable, gap, side, gap2, rest = found.groups()
            if variable not in used:
                sys.exit(f"handoff_sdc: line {number} uses ${variable} before its arrival")
            value, tail = split_value(rest)
            if not re.fullmatch(r"[\w\s.*/+$()-]+", value):
                sys.exit(f"handoff_sdc: line {number}: value '{value}' is not a plain sum or product")
            clock = arrivals[variable]["clock"]
            sign, time = SIDE[(direction, side)]
            out.append((f"{head}-clock {clock}{gap}-{side}{gap2}[expr {{{value} {sign} ${variable}_{time}}}]",
                        tail.lstrip()))
            continue
        if "at_mean_arrival" in line or "{*}$" in line:
            sys.exit(f"handoff_sdc: line {number} is not understood: '{line.strip()}'")
        out.append(line)
    if not banner_done:
        sys.exit("handoff_sdc: the SDC has no ruled banner")
    unused = set(arrivals) - used
    if unused:
        sys.exit(f"handoff_sdc: measured arrivals not in the SDC: {', '.join(sorted(unused))}")
    return "\n".join(align(out)) + "\n"


def align(lines):
    """Pads the delays of each run of converted lines, so that their ports stand in one column."""
    result = []
    run = []
    for line in lines + [""]:
        if isinstance(line, tuple):
            run.append(line)
            continue
        width = max((len(head) for head, tail in run), default=0)
        result.extend(f"{head:<{width}} {tail}".rstrip() for head, tail in run)
        run = []
        result.append(line)
    return result[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints of the mode")
    parser.add_argument("--arrivals", nargs="+", required=True, help="tables of clock_arrivals.tcl, one a corner")
    parser.add_argument("--variable", action="append", default=[], help="NAME=VALUE of the mode")
    parser.add_argument("--database", required=True, help="routed database of the arrivals, for the comment")
    parser.add_argument("--parasitics", required=True, help="its parasitics, for the comment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    variables = [entry.split("=", 1) for entry in args.variable]
    arrivals = read_arrivals(args.arrivals)
    text = convert(Path(args.sdc).read_text(), arrivals, variables, (args.database, args.parasitics), args.sdc)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
