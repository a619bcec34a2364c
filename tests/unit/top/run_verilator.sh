#!/usr/bin/env bash
# ============================================================================
# run_verilator.sh : top-level smoke test in Verilator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/top_unit}
jobs=${JOBS:-4}
cases=${CASES:-"framing resets"}

mkdir -p "$work"
cd "$root"
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-INITIALDLY --top-module tb_cfe_top_smoke \
  -f tests/unit/top/top.f -Mdir "$work/verilator" -o sim > "$work/build.log"

status=0
for case in $cases; do
  "$work/verilator/sim" +case="tests/cases/$case" | tee "$work/run_$case.log"
  if [ "$(grep -c '^SMOKE PASS' "$work/run_$case.log")" -ne 1 ]; then
    status=1
  fi
done
exit $status
