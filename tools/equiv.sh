#!/bin/bash
set -euo pipefail
[ $# -eq 3 ] || { echo "EQUIV FAIL: usage: tools/equiv.sh FOLDER NETLIST HINTS"; exit 1; }
: "${RTL_FILES:?}" "${SLOW_LIB_FILES:?}" "${MACRO_LIBS:?}" "${DESIGN_NAME:?}"
budget=${EQUIV_BUDGET_S:-900}
threads=${EQUIV_THREADS:-4}

for input in "$2" "$3" $RTL_FILES $SLOW_LIB_FILES $MACRO_LIBS; do
    [ -e "$input" ] || { echo "EQUIV FAIL: $input is missing"; exit 1; }
done
for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null || { echo "EQUIV FAIL: $tool is not on PATH"; exit 1; }
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"
cp "$2" "$work/in/netlist.v"
cp -r "$3" "$work/in/hints"

# the reference: the RTL as word-level cells, without the scan outputs, which only layout drives
libraries=()
for lib in $SLOW_LIB_FILES $MACRO_LIBS; do libraries+=(--lib "$lib"); done
TMPDIR=/tmp gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" --remove-port scan_out \
    --findings "$work/reference.findings" -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
    || { grep -E '^(ERROR|Error)' "$work/reference.log" | head; echo "EQUIV FAIL: no reference, log in $work/reference.log"; exit 1; }
[ -s "$work/in/reference.v" ] || { echo "EQUIV FAIL: the reference is empty"; exit 1; }
if grep -qE '^(stop|latch|z) ' "$work/reference.findings"; then
    grep -E '^(stop|latch|z) ' "$work/reference.findings" | head
    echo "EQUIV FAIL: the reference holds logic that this job does not cover"
    exit 1
fi

# x of the reference: unique and default-free cases, which synthesis may fill as it likes
quoted=$(for lib in $SLOW_LIB_FILES $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# two clocks, so the pulse rule is off: glitches and crossings are left to timing and the crossing check
cd "$work"
start=$(date +%s)
status=0
timeout --kill-after=60 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|Found difference|diagnosis: suspect' eqcheck.out | head -n 8 || true
case $status in
    0) grep -q 'Verdict: EQUIVALENT' eqcheck.out || { echo "EQUIV FAIL: exit 0 without a verdict"; exit 1; }
       echo "EQUIV PASS: $(basename "$2") equals the RTL ($seconds s)" ;;
    1) echo "EQUIV FAIL: not equivalent ($seconds s), log in $work/eqcheck.log"; exit 1 ;;
    2) echo "EQUIV FAIL: no answer within the budget ($seconds s)"; exit 1 ;;
    124|137) echo "EQUIV FAIL: stopped after $seconds s"; exit 1 ;;
    *) tail -n 5 eqcheck.out; echo "EQUIV FAIL: exit $status, the job or its inputs were refused"; exit 1 ;;
esac
