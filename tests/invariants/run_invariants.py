#!/usr/bin/env python3
# ===========================================================================
# run_invariants.py : testbench runs with the invariant checkers bound in
# ===========================================================================
"""Build a testbench with tests/invariants/cfe_invariants.sv bound into the
RTL, run it once for each plusargs entry, and judge every run.

A run passes when its simulation exits 0, its last line is BENCH PASS,
no line starts with INVARIANT FAIL or carries an error, and every check
listed in REQUIRED was evaluated at least once in it (summed over the
instances it is bound into). Anything else, a build that fails included,
fails the whole command.

--patch FILE OLD NEW copies the RTL into the build folder and replaces one
exact occurrence of OLD by NEW in FILE there, so that a bad input can be
shown to fail. --expect-fail TEXT inverts the verdict: the command then
passes only if every run failed on an invariant whose message holds TEXT
(not on the build, nor on another check); given more than once, every run
must fail on each of them.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKERS = ROOT / "tests/invariants/cfe_invariants.sv"

# Each check and the counter that its summary line prints.
REQUIRED = {
    "cfe_cholesky_invariants": ["stage_valid", "pivot_sign", "scaled_pivot"],
    "cfe_block_scale_invariants": ["full_together", "working_full_cycles", "load_valid_cycles"],
    "cfe_landing_invariants": ["beats", "after_commit"],
}

COUNT_LINE = re.compile(r"^INVARIANT COUNT (\S+) (.*)$")


def bench_setup(design_path, bench_top):
    """Files, top and plusargs of the design's bench, or of a named extra bench."""
    design = json.loads((ROOT / design_path).read_text())
    # The macros' simulation models stand under sram/, as the sign-off
    # configurations name them.
    rtl = list(design["files"])
    rtl += [path for path in sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sram").glob("*.sv")) if path not in rtl]
    bench = design["bench"]
    if bench_top and bench_top != bench["top"]:
        return rtl, None, bench_top
    return rtl, bench, bench["top"]


def build(args, rtl_files, bench_files, top, timescale):
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sources = [ROOT / path for path in rtl_files]
    if args.patch:
        file, old, new = args.patch
        target = ROOT / file
        if target not in sources:
            sys.exit(f"run_invariants: {file} is not among the RTL files")
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"run_invariants: the patch text occurs {text.count(old)} times in {file}, not once")
        patched = out / "patched" / file
        patched.parent.mkdir(parents=True)
        patched.write_text(text.replace(old, new))
        sources[sources.index(target)] = patched
        print(f"patched {file}: {old!r} -> {new!r}")
    files = sources + [ROOT / path for path in bench_files] + [CHECKERS]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", timescale, "--top-module", top, "-j", str(args.jobs),
               "--Mdir", str(out / "obj")] + [str(path) for path in files]
    log = out / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        sys.exit(f"run_invariants: the build failed (exit {result.returncode}), see {log}")
    return out / "obj" / f"V{top}"


def judge(name, text, returncode):
    """Return a list of faults of one run; empty when it passed."""
    faults = []
    lines = text.splitlines()
    if returncode != 0:
        faults.append(f"exit {returncode}")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        faults.append("no BENCH PASS as the bench's last verdict")
    invariant_fails = [line for line in lines if line.startswith("INVARIANT FAIL")]
    if invariant_fails:
        faults.append(f"{len(invariant_fails)} invariant failures, first: {invariant_fails[0]}")
    if any("%Error" in line or "BENCH FAIL" in line for line in lines):
        faults.append("an error line")
    counts = {}
    for line in lines:
        found = COUNT_LINE.match(line)
        if not found:
            continue
        fields = found.group(2).split()
        if len(fields) % 2:
            faults.append(f"unparsed count line: {line}")
            continue
        values = dict(zip(fields[0::2], fields[1::2]))
        for key, value in values.items():
            if not value.isdigit():
                faults.append(f"unparsed count {key}={value}")
                continue
            counts.setdefault(key, 0)
            if key.startswith("largest"):
                counts[key] = max(counts[key], int(value))
            else:
                counts[key] += int(value)
    for module, keys in REQUIRED.items():
        for key in keys:
            if counts.get(key, 0) == 0:
                faults.append(f"check {module}.{key} was never evaluated")
    return faults, counts, invariant_fails


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="designs/cfe_top.json")
    parser.add_argument("--bench-top", help="a bench other than the design's (give --bench-file and --plusargs)")
    parser.add_argument("--bench-file", action="append", default=[])
    parser.add_argument("--plusargs", action="append", help="runs to make (default: the design's bench's)")
    parser.add_argument("--period-ns", required=True, help="the first clock's period, added last to each run")
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--patch", nargs=3, metavar=("FILE", "OLD", "NEW"))
    parser.add_argument("--expect-fail", metavar="TEXT", action="append",
                        help="pass only if every run fails on an invariant whose message holds TEXT; "
                             "given more than once, on each of them")
    args = parser.parse_args()

    rtl, bench, top = bench_setup(args.design, args.bench_top)
    if bench is not None:
        bench_files = bench["files"]
        plusargs = args.plusargs or bench["plusargs"]
    else:
        if not args.bench_file or not args.plusargs:
            sys.exit("run_invariants: a bench of its own needs --bench-file and --plusargs")
        bench_files = args.bench_file
        plusargs = args.plusargs
    binary = build(args, rtl, bench_files, top, args.timescale)

    failed_on_invariant = 0
    results = []
    for entry in plusargs:
        name = re.sub(r"[^A-Za-z0-9=,_-]+", ",", entry.replace("+", " ").strip()).strip(",")
        # Errors do not end the run, so that every check that fails shows.
        command = [str(binary), "+verilator+error+limit+1000"] + entry.split() + [f"+period_ns={args.period_ns}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            text, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            text, code = "", "time-out"
        (Path(args.out) / f"{name}.log").write_text(text)
        faults, counts, invariant_fails = judge(name, text, code if isinstance(code, int) else 1)
        if code == "time-out":
            faults.insert(0, f"time-out after {args.timeout} s")
        if args.expect_fail and all(any(text in line for line in invariant_fails) for text in args.expect_fail):
            failed_on_invariant += 1
        results.append((name, faults, counts))
        state = "pass" if not faults else "FAIL"
        summary = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
        print(f"{state}  {name}: {summary}")
        for fault in faults:
            print(f"      {fault}")

    if args.expect_fail:
        if failed_on_invariant == len(results):
            print(f"INVARIANTS FAIL AS EXPECTED: {failed_on_invariant} of {len(results)} runs failed on {' and '.join(repr(t) for t in args.expect_fail)}")
            return 0
        print(f"INVARIANTS NOT SEEN TO FAIL: {failed_on_invariant} of {len(results)} runs failed on {' and '.join(repr(t) for t in args.expect_fail)}")
        return 1
    failed = [name for name, faults, _ in results if faults]
    if failed:
        print(f"INVARIANTS FAIL: {len(failed)} of {len(results)} runs: {' '.join(failed)}")
        return 1
    print(f"INVARIANTS PASS: {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
