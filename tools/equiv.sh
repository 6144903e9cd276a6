#!/bin/bash
# Equivalence of a layout netlist with the RTL: tools/equiv.sh TOP NETLIST STAGES WORK_DIR RTL_FILES...
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4
shift 4
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with every input one folder below
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"

libs=($SS_LIB_FILES $MACRO_LIBS)
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
for box in ${EQUIV_BLACKBOX:-}; do lib_options+=(--blackbox "$box"); done

# Reference, without the scan outputs that only the layout drives
${SYNTH_EXE:-gatesyn} ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" "$@"

# Netlist copy with scan_out turned into an inner wire
sed -e "s/^\(\s*\)output\(\s*\[[0-9]*:0\]\s*\)scan_out;/\1wire\2scan_out;/" \
    -e "/^module $top/,/);/ s/,\s*scan_out\b//; /^module $top/,/);/ s/\bscan_out,\s*//" \
    "$netlist" > "$inputs/net.v"
cp -r "$stages" "$inputs/stages"

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${FLOW_THREADS:-8}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
${EQUIV_EXE:-eqcheck} --config job.yaml
