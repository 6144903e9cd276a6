#!/bin/bash
# Mutant against design from reset: tools/mutant_proof.sh WORK TOP CLOCK RESET MUTANT_GATES DESIGN_FILES...
# With PROOF_COUPLED=1 both designs power up alike in their paired registers.
# Exit 0 when the two are equivalent at TOP's ports, 1 when they differ, 2 or
# more for no answer or a refused input.
set -uo pipefail
work=$1 top=$2 clock=$3 reset=$4 gates=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
cp "$gates" "$inputs/mutant.v"

libs=($SS_LIB_FILES $MACRO_LIBS)
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done

# Design as the reference, with the macros' models where given
${SYNTH_EXE:-gatesyn} ref --top "$top" "${lib_options[@]}" \
    --findings "$inputs/findings.txt" -o "$inputs/design.v" "$@" > "$work/reference.log" 2>&1 \
    || { tail -5 "$work/reference.log"; exit 4; }

quoted_libs=$(printf "'%s', " "${libs[@]}")
# An unknown of the design, such as a macro's output after a cycle without a
# read, must leave the ports alike whatever its value
power_up=""
[ "${PROOF_COUPLED:-0}" = 1 ] && power_up="unset_registers: coupled"
constants="constants: {scan_en: 0}"
grep -q 'input .*\bscan_en\b' "$inputs/design.v" || constants=""
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/design.v', 'in/design.v.boxes']
  - ['in/mutant.v', 'in/design.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: reset
registers: free
reset: {$reset: 0}
reset_cycles: ${PROOF_RESET_CYCLES:-4}
$power_up
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['$clock']
$constants
budget_wall_s: ${PROOF_WALL:-1800}
threads: ${FLOW_THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
${EQUIV_EXE:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
grep 'Verdict:' run.log | tail -1
exit $status
