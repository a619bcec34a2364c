#!/usr/bin/env bash
# ===========================================================================
# equivalence.sh : eqcheck of a netlist against the RTL
# ===========================================================================
set -euo pipefail

top=$1
rtl_files=$2
netlist=$3
work_dir=$4
libs=$5
hints=$6
clocks=$7
threads=${8:-8}

tools_dir=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one level below.
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
rm -rf "$work_dir/in" "$work_dir/hints"
mkdir -p "$work_dir/in"
cp -rL "$hints" "$work_dir/hints"

# Libraries, unpacked
lib_list=""
for lib in $libs; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then
        gzip -dc "$lib" >"$work_dir/in/$name"
    else
        cp "$lib" "$work_dir/in/$name"
    fi
    lib_list+="'in/$name', "
done
lib_list=${lib_list%, }
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

# Reference without the scan outputs, which the RTL ties low
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_args[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$work_dir/in/ref.findings" -o "$work_dir/in/ref.v" $rtl_files \
    >"$work_dir/ref.log" 2>&1 || { tail -n 20 "$work_dir/ref.log"; exit 1; }

python3 "$tools_dir/remove_ports.py" "$netlist" "$work_dir/in/netlist.v" "$top" scan_out

clock_list=""
for clock in $clocks; do clock_list+="'$clock', "; done
clock_list=${clock_list%, }

# Job
cat >"$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [$clock_list]
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 16
ignored_cells: ['TAPCELL_*']
hints: ['hints']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof; 2 is no answer and fails too.
cd "$work_dir"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
tail -n 15 run.log
if [[ $status -ne 0 ]]; then
    echo "equivalence: eqcheck ended with $status, not proved" >&2
    exit 1
fi
