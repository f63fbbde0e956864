#!/bin/bash
# The metal-only ECO's logic before routing: eqcheck has to prove the base's final netlist with the change, as the
# layout stage writes it, equal to the patched netlist, register by register, with scan_en held at 0 and without
# the scan outputs. Only exit 0 passes. The registers are free, as in tools/equiv.sh: paired one to one, eqcheck
# stops at the lock-up latches and the unused spare flops, which have no partner (unmatched-registers, exit 2).
set -euo pipefail
[ $# -eq 3 ] || { echo "PROOF FAIL: usage: tools/eco_proof.sh FOLDER PATCHED.v CHANGED.v"; exit 1; }
: "${SLOW_LIB_FILES:?}" "${MACRO_LIBS:?}" "${DESIGN_NAME:?}"
budget=${EQUIV_BUDGET_S:-900}
threads=${EQUIV_THREADS:-4}
for input in "$2" "$3" $SLOW_LIB_FILES $MACRO_LIBS; do
    [ -e "$input" ] || { echo "PROOF FAIL: $input is missing"; exit 1; }
done
command -v eqcheck > /dev/null || { echo "PROOF FAIL: eqcheck is not on PATH"; exit 1; }

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/eqcheck.out" "$work/report.json"
mkdir -p "$work/in"
cp "$3" "$work/in/changed.v"

# the patched netlist ties the scan outputs low, and the layout drives them from the chains: both lose them
python3 - "$2" "$work/in/patched.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", body, count=1)
if count != 1:
    sys.exit("PROOF FAIL: no scan_out port in the patched netlist")
open(sys.argv[2], "w").write(header + ");" + body)
EOF
if grep -qE '^\s*output .*scan_out' "$work/in/changed.v"; then
    echo "PROOF FAIL: the changed netlist still has its scan outputs"
    exit 1
fi

quoted=$(for lib in $SLOW_LIB_FILES $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths: ['in/patched.v', 'in/changed.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted%, }]
mode: replace
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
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
grep -E 'Verdict|Found difference|diagnosis|unmatched|differ' eqcheck.out | head -n 12 || true
case $status in
    0) grep -q 'Verdict: EQUIVALENT' eqcheck.out || { echo "PROOF FAIL: exit 0 without a verdict"; exit 1; }
       python3 -c 'import json, sys; c = json.load(open(sys.argv[1]))["comparison"]; print("compare points %s of %s compared" % (c["compare_points_compared"], c["compare_points_comparable"]))' report.json
       echo "PROOF PASS: $(basename "$3") equals $(basename "$2") register by register ($seconds s)" ;;
    1) echo "PROOF FAIL: not equivalent ($seconds s), log in $work/eqcheck.log"; exit 1 ;;
    2) echo "PROOF FAIL: no answer within the budget ($seconds s)"; exit 1 ;;
    124|137) echo "PROOF FAIL: stopped after $seconds s"; exit 1 ;;
    *) tail -n 5 eqcheck.out; echo "PROOF FAIL: exit $status, the job or its inputs were refused"; exit 1 ;;
esac
