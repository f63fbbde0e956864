#!/bin/bash
# The ECO's logic: eqcheck names the registers of the patched netlist that the base lacks or computes otherwise,
# delta.py takes their cones into the base netlist, and eqcheck then has to prove that candidate equal to the
# patched netlist, register by register. A register that still differs joins the list, at most three times.
set -euo pipefail
[ $# -eq 4 ] || { echo "DELTA FAIL: usage: tools/eco_delta.sh FOLDER BASE.v PATCHED.v DELTA.py"; exit 1; }
: "${SLOW_LIB_FILES:?}" "${MACRO_LIBS:?}" "${SC_LEF:?}" "${MACRO_LEFS:?}" "${DESIGN_NAME:?}"
for input in "$2" "$3" "$4" $SLOW_LIB_FILES $MACRO_LIBS $SC_LEF $MACRO_LEFS; do
    [ -e "$input" ] || { echo "DELTA FAIL: $input is missing"; exit 1; }
done
command -v eqcheck > /dev/null || { echo "DELTA FAIL: eqcheck is not on PATH"; exit 1; }

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work"/compare_* "$work/delta.tsv" "$work/candidate.v" "$work/summary.txt"
mkdir -p "$work/in"
cp "$3" "$work/in/patched.v"
libraries=()
for lib in $SLOW_LIB_FILES $MACRO_LIBS; do libraries+=(--lib "$(realpath "$lib")"); done

# one comparison, register by register; prints the registers whose data differ or rest on a register without partner
compare() {
    local name=$1 candidate=$2 status=0
    cp "$candidate" "$work/in/$name.v"
    (cd "$work" && timeout --kill-after=30 900 eqcheck in/patched.v "in/$name.v" --top "$DESIGN_NAME" "${libraries[@]}" \
        --paired --clock clk --clock reg_clk --threads "${EQUIV_THREADS:-4}" --wall 800 --report "compare_$name.json" \
        > "compare_$name.log" 2>&1) || status=$?
    echo "$status"
}
differing() {
    python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
names = {point["golden"].rsplit(":", 1)[0] for point in diagnosis.get("failing", [])}
names |= {point["golden"].rsplit(":", 1)[0] for point in report.get("comparison", {}).get("differences", []) if "golden" in point}
print(" ".join(sorted(names)))
' "$1"
}

status=$(compare base "$2")
case $status in
    0) echo "DELTA FAIL: the patched netlist equals the base"; exit 1 ;;
    1|2) ;;
    *) tail -n 5 "$work/compare_base.log"; echo "DELTA FAIL: eqcheck exit $status on the base"; exit 1 ;;
esac
differs=($(differing "$work/compare_base.json"))
for round in 1 2 3; do
    python3 "$4" --base "$2" --patched "$3" --lef $SC_LEF $MACRO_LEFS --out "$work" --differs "${differs[@]}" \
        > "$work/delta_$round.log" 2>&1 || { cat "$work/delta_$round.log"; exit 1; }
    status=$(compare "candidate_$round" "$work/candidate.v")
    grep -m 1 -E '^[A-Z][A-Z-]+( |$)' "$work/compare_candidate_$round.log" || true
    case $status in
        0) cat "$work/summary.txt"
           echo "registers that differ from the base by eqcheck: ${differs[*]:-none}" >> "$work/summary.txt"
           echo "DELTA PASS: the base with the delta equals the patched netlist (round $round)"
           exit 0 ;;
        1) more=($(differing "$work/compare_candidate_$round.json"))
           [ ${#more[@]} -gt 0 ] || { echo "DELTA FAIL: not equivalent, with no register named"; exit 1; }
           differs+=("${more[@]}") ;;
        *) tail -n 5 "$work/compare_candidate_$round.log"; echo "DELTA FAIL: eqcheck exit $status on the candidate"; exit 1 ;;
    esac
done
echo "DELTA FAIL: the candidate still differs after three rounds"
exit 1
