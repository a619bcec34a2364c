#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : flat timing of both levels, every mode and corner
# ===========================================================================
"""Time the top and its slices flat in every mode and corner, and judge the run."""

import argparse
import concurrent.futures
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE / "flat_timing.tcl"

# mode, corner and the checks of each session
SESSIONS = [
    ("func", "SS", ["max", "min"]),
    ("func", "FF", ["min"]),
    ("shift", "SS", ["max", "min"]),
    ("shift", "FF", ["min"]),
]
CHECK_NAMES = {"max": "setup", "min": "hold"}

# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held
# at 1 by case analysis while its clock arc carries this condition, and
# the shift mode then leaves every gated register unclocked. Run-time
# copies of the sequential libraries drop the condition.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def library_copies(libraries, folder):
    """Return the libraries with each one that holds the ICG condition replaced by a copy."""
    folder.mkdir(parents=True, exist_ok=True)
    result = []
    for library in libraries:
        with open_text(library) as handle:
            text = handle.read()
        if ICG_CONDITION not in text:
            result.append(library)
            continue
        copy = folder / Path(library).name.removesuffix(".gz")
        copy.write_text("\n".join(line for line in text.split("\n") if line.strip() != ICG_CONDITION))
        result.append(str(copy))
    return result


def read_summary(path):
    values = {}
    if not path.is_file():
        return values
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            values[fields[0]] = fields[1:]
    return values


def number(values, key):
    """The first field of a summary key as a float, or None."""
    try:
        return float(values[key][0])
    except (KeyError, IndexError, ValueError):
        return None


def signoff_sdc(arguments, mode, corner):
    """The SDC that the top's sign-off run applied in one mode and corner"""
    return Path(arguments.signoff_timing) / mode / corner / "effective.sdc"


def run_session(arguments, mode, corner, checks, libraries, out):
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        if stale.is_file():
            stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "FLAT_OUT": str(out),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_CHECKS": " ".join(checks),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_SLICE_NETLIST": arguments.slice_netlist,
        "FLAT_TOP_SPEF": getattr(arguments, f"top_spef_{corner.lower()}") or "",
        "FLAT_SLICE_SPEF": getattr(arguments, f"slice_spef_{corner.lower()}"),
        "FLAT_SDC": getattr(arguments, f"sdc_{mode}"),
        "FLAT_PERIOD_PS": arguments.period,
        "FLAT_SIGNOFF_SDC": str(signoff_sdc(arguments, mode, corner)) if arguments.signoff_timing else "",
    })
    command = [arguments.sta, "-no_splash", "-no_init", "-threads", str(arguments.session_threads),
               "-exit", str(SCRIPT)]
    start = time.time()
    with open(out / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def judge_session(arguments, mode, corner, checks, status, out):
    """Return the failures of one session and its summary values."""
    failures = []
    values = read_summary(out / "summary.txt")
    session = f"{mode}/{corner}"

    if status != 0:
        failures.append(f"{session}: the timer ended with {status} (see {out / 'sta.log'})")
    if values.get("complete") != ["yes"]:
        failures.append(f"{session}: the session did not finish its reports")
        return failures, values

    # Parasitics
    log = (out / "sta.log").read_text(errors="replace")
    block = re.search(r"flat_timing: parasitics begin\n(.*?)flat_timing: parasitics end", log, re.S)
    if not block:
        failures.append(f"{session}: no parasitics section in the log")
    elif block.group(1).strip():
        messages = block.group(1).strip().splitlines()
        failures.append(f"{session}: {len(messages)} messages while the parasitics were read, first: {messages[0]}")
    if values.get("top_parasitics") != ["read"]:
        failures.append(f"{session}: the top's parasitics were not read")
    annotation = (out / "annotation.txt").read_text() if (out / "annotation.txt").is_file() else ""
    found = dict((kind, int(count)) for count, kind in
                 re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", annotation))
    unannotated = number(values, "annotation_unannotated")
    partial = number(values, "annotation_partial")
    floating = number(values, "annotation_floating")
    if len(found) != 2 or None in (unannotated, partial, floating) \
            or found["unannotated"] != unannotated + floating or found["partially unannotated"] != partial:
        failures.append(f"{session}: annotation report not understood")
    elif unannotated or partial:
        failures.append(f"{session}: {unannotated:.0f} loaded drivers unannotated and {partial:.0f} partially "
                        f"unannotated, first: {' '.join(values['annotation_partial'][1:2] or values['annotation_unannotated'][1:2])}")

    # Constraints
    if (out / "check_setup.txt").is_file():
        for line in (out / "check_setup.txt").read_text().splitlines():
            if line.startswith(("Warning", "Error")):
                failures.append(f"{session}: {line}")
    else:
        failures.append(f"{session}: no constraint check report")
    unclocked = number(values, "registers_without_one_clock")
    if unclocked is None:
        failures.append(f"{session}: no register clock count")
    elif unclocked:
        failures.append(f"{session}: {unclocked:.0f} registers without exactly one clock")

    # Slack
    for check in checks:
        name = CHECK_NAMES[check]
        keys = [f"{name}_{key}" for key in ("wns_ps", "tns_ps", "failing", "ports_wns_ps", "ports_failing",
                                            "all_wns_ps", "into_slices_ps", "out_of_slices_ps")]
        keys += [f"{name}_inside_{region}" for region in ["top"] + values.get("slices", [])]
        missing = [key for key in keys if key not in values]
        if missing:
            failures.append(f"{session}: no {', '.join(missing)} in the summary")
            continue
        wns = number(values, f"{name}_wns_ps")
        count = number(values, f"{name}_failing")
        if wns is None or count is None:
            failures.append(f"{session}: {name} slack between registers not understood")
        elif wns < 0.0 or count:
            failures.append(f"{session}: {name} between registers, WNS {wns:.2f} ps, {count:.0f} failing endpoints")
        if arguments.judge_ports:
            wns = number(values, f"{name}_ports_wns_ps")
            count = number(values, f"{name}_ports_failing")
            if wns is not None and (wns < 0.0 or count):
                failures.append(f"{session}: {name} at the ports, WNS {wns:.2f} ps, {count:.0f} failing endpoints")
    return failures, values


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    lines += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def field(values, key, index=0):
    try:
        return values[key][index]
    except (KeyError, IndexError):
        return "--"


def section(lines, title, header, rows):
    if rows:
        lines += ["", title, "", table(rows, header)]


def report(results, inputs, failures):
    lines = []
    section(lines, "Inputs", ["Input", "File", "SHA-256 (first 16)"], inputs)

    rows = []
    for (mode, corner, checks), values in results:
        slices = values.get("slices", [])
        for check in checks:
            name = CHECK_NAMES[check]
            rows.append([mode, corner, name] +
                        [field(values, f"{name}_{key}") for key in ("wns_ps", "tns_ps", "failing",
                                                                    "into_slices_ps", "out_of_slices_ps",
                                                                    "inside_top")] +
                        [" ".join(field(values, f"{name}_inside_{slice}") for slice in slices)])
    section(lines, "Slack between registers (ps), judged",
            ["Mode", "Corner", "Check", "WNS", "TNS", "Failing", "Into slices", "Out of slices", "Inside top",
             "Inside u_slice0 to 3"], rows)

    rows = []
    for (mode, corner, checks), values in results:
        for check in checks:
            name = CHECK_NAMES[check]
            rows.append([mode, corner, name] + [field(values, f"{name}_{key}") for key in
                                                ("ports_wns_ps", "ports_failing", "all_wns_ps", "all_failing")])
    section(lines, "Slack of paths from or to a port (ps), judged at the top by sign-off",
            ["Mode", "Corner", "Check", "Port WNS", "Port failing", "All WNS", "All failing"], rows)

    rows = []
    for (mode, corner, checks), values in results:
        for key in sorted(values):
            match = re.match(r"latency_(.+?)_(top|u_slice\d+)$", key)
            if match:
                rows.append([mode, corner, *match.groups()] + values[key])
    section(lines, "Clock latency at the registers (ps)",
            ["Mode", "Corner", "Clock", "Level", "Registers", "Mean", "Earliest", "Latest", "Mean against top"],
            rows)

    rows = []
    for (mode, corner, checks), values in results:
        for key in sorted(values):
            if key.startswith("reference_"):
                rows.append([mode, corner, key.removeprefix("reference_")] + values[key])
    section(lines, "Reference pins of the port budgets", ["Mode", "Corner", "Clock", "Level", "Latency", "Pin"],
            rows)

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return "\n".join(lines).lstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef-ss", default="", help="empty: the run goes on without the top's parasitics and fails")
    parser.add_argument("--top-spef-ff", default="")
    parser.add_argument("--slice-spef-ss", required=True)
    parser.add_argument("--slice-spef-ff", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-ff", nargs="+", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--period", default="1017.25", help="CLK_PERIOD_PS for the functional SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--judge-ports", action="store_true", help="fail on paths from or to a port as well")
    parser.add_argument("--signoff-timing", default="",
                        help="timing folder of the top's sign-off run, whose applied SDC of each mode and corner "
                             "replaces --sdc-func and --sdc-shift; paths at the ports are then judged")
    arguments = parser.parse_args()
    if arguments.signoff_timing:
        arguments.judge_ports = True

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)

    # Inputs
    named = [("top netlist", arguments.top_netlist), ("slice netlist", arguments.slice_netlist),
             ("top SPEF, SS", arguments.top_spef_ss), ("top SPEF, FF", arguments.top_spef_ff),
             ("slice SPEF, SS", arguments.slice_spef_ss), ("slice SPEF, FF", arguments.slice_spef_ff),
             ("SDC, func", arguments.sdc_func), ("SDC, shift", arguments.sdc_shift)]
    if arguments.signoff_timing:
        named += [(f"sign-off SDC, {mode} {corner}", str(signoff_sdc(arguments, mode, corner)))
                  for mode, corner, _ in SESSIONS]
    named += [("library, SS", path) for path in arguments.libs_ss]
    named += [("library, FF", path) for path in arguments.libs_ff]
    failures = []
    inputs = []
    for label, path in named:
        if not path:
            failures.append(f"{label}: none given, so the top is timed without its parasitics")
            inputs.append([label, "none", "--"])
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{label}: no file {path}")
    if any("no file" in failure for failure in failures):
        text = report([], inputs, failures)
        (out / "summary.txt").write_text(text)
        sys.stdout.write(text)
        return 1

    # The netlists and parasitics are copied first, so that every session
    # reads the same files while the flows may be writing new ones.
    copies = out / "inputs"
    shutil.rmtree(copies, ignore_errors=True)
    copies.mkdir()
    copied = {}
    for option in ("top_netlist", "slice_netlist", "top_spef_ss", "top_spef_ff", "slice_spef_ss", "slice_spef_ff"):
        path = getattr(arguments, option)
        if not path:
            continue
        if path not in copied:
            copied[path] = copies / f"{option}{''.join(Path(path).suffixes)}"
            shutil.copyfile(path, copied[path])
        setattr(arguments, option, str(copied[path]))
    for label, path in named:
        if path and not label.startswith("library"):
            inputs.append([label, path, digest(copied.get(path, path))])

    libraries = {"SS": library_copies(arguments.libs_ss, out / "liberty" / "SS"),
                 "FF": library_copies(arguments.libs_ff, out / "liberty" / "FF")}

    # Sessions, one corner each, side by side within the thread budget
    jobs = max(1, min(len(SESSIONS), arguments.threads))
    arguments.session_threads = max(1, arguments.threads // jobs)
    print(f"flat timing: {len(SESSIONS)} sessions, {jobs} at a time, {arguments.session_threads} thread each",
          flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for mode, corner, checks in SESSIONS:
            folder = out / f"{mode}_{corner}"
            futures[(mode, corner)] = (folder, pool.submit(run_session, arguments, mode, corner, checks,
                                                           libraries[corner], folder))
        results = []
        for mode, corner, checks in SESSIONS:
            folder, future = futures[(mode, corner)]
            status, seconds = future.result()
            print(f"flat timing: {mode}/{corner} ended with {status} after {seconds:.0f} s", flush=True)
            session_failures, values = judge_session(arguments, mode, corner, checks, status, folder)
            failures += session_failures
            results.append(((mode, corner, checks), values))

    text = report(results, inputs, failures)
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
