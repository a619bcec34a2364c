#!/usr/bin/env bash
# ============================================================================
# run_verilator.sh : slice unit testbench in Verilator, two and three columns
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/slice_unit}
seed=${SEED:-1}
jobs=${JOBS:-4}

mkdir -p "$work"
python3 "$root/tests/unit/slice/gen_slice_vectors.py" --output "$work/vectors" --seed "$seed"

cd "$root"
for columns in 2 3; do
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-INITIALDLY \
    -GGRAM_COLUMNS="$columns" --top-module tb_cfe_slice \
    -f tests/unit/slice/slice.f -Mdir "$work/verilator_c$columns" -o sim > "$work/build_c$columns.log"
  "$work/verilator_c$columns/sim" +vectors="$work/vectors" +seed="$seed" | tee "$work/run_c$columns.log"
done
