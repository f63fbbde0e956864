#!/bin/bash
# builds the reciprocal unit testbench and runs it once for each seed
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/reciprocal
seeds=1,2
random=
patch=
sweep=0
simulator=0
must_fail=0
while [ $# -gt 0 ]; do
    case $1 in
        --seeds) seeds=$2; shift 2 ;;
        --random) random=$2; shift 2 ;;
        --patch) patch=$2; shift 2 ;;
        --sweep) sweep=1; shift ;;
        --simulator) simulator=1; shift ;;
        --must-fail) must_fail=1; shift ;;
        -*) echo "RECIPROCAL CHECK FAIL: unknown option $1"; exit 1 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out"

# a planted fault builds from a copy of the sources
files="rtl/core_tables.sv rtl/reciprocal_unit.sv"
if [ -n "$patch" ]; then
    rm -rf "$out/src"
    mkdir -p "$out/src"
    cp -r rtl "$out/src/"
    patch -s -p1 -d "$out/src" < "$patch" || { echo "RECIPROCAL CHECK FAIL: $patch does not apply"; exit 1; }
    files=$(for file in $files; do echo "$out/src/$file"; done)
fi
sources="$files tests/unit/reciprocal_tb.sv"

# one run a seed, and with --sweep one more over every divisor
runs=()
for seed in ${seeds//,/ }; do
    runs+=("seed$seed:+seed=$seed${random:+ +random=$random}")
done
[ $sweep -eq 1 ] && runs+=("sweep:+seed=${seeds%%,*} +random=0 +sweep")

start=$(date +%s)
for run in "${runs[@]}"; do
    rm -f "$out/${run%%:*}.log"
done
if [ $simulator -eq 1 ]; then
    for run in "${runs[@]}"; do
        # shellcheck disable=SC2086
        tools/sim.sh "$out/${run%%:*}.log" "BENCH PASS" reciprocal_tb $sources ${run#*:} > "$out/${run%%:*}.sim" 2>&1 || true
    done
else
    verilator --binary --timing -Wno-fatal -j 4 --top-module reciprocal_tb -Mdir "$out/obj" \
        $sources > "$out/build.log" 2>&1 \
        || { tail -n 20 "$out/build.log"; echo "RECIPROCAL CHECK FAIL: the testbench did not build"; exit 1; }
    echo "built in $(($(date +%s) - start)) s"
    start=$(date +%s)
    for run in "${runs[@]}"; do
        # shellcheck disable=SC2086
        "$out/obj/Vreciprocal_tb" ${run#*:} > "$out/${run%%:*}.log" 2>&1 &
    done
    wait || true
fi

# a run passes on BENCH PASS alone; with --must-fail it has to fail on wrong results
failed=0
caught=0
for run in "${runs[@]}"; do
    name=${run%%:*}
    log=$out/$name.log
    errors=$(sed -n 's/^errors \([0-9]*\):.*/\1/p' "$log" 2> /dev/null | head -n 1 || true)
    if grep -qx 'BENCH PASS' "$log" && ! grep -q -E '^%Error|BENCH FAIL' "$log"; then
        echo "$name: $(grep '^results' "$log" | cut -d ';' -f 1), pass"
    else
        failed=$((failed + 1))
        [ "${errors:-0}" -gt 0 ] && caught=$((caught + 1))
        [ $must_fail -eq 1 ] || grep -m 6 -E '^cycle|coverage|never|%Error' "$log" || tail -n 3 "$log"
        echo "$name: $(grep '^errors' "$log" || echo 'no error count'), FAIL"
    fi
done
echo "ran in $(($(date +%s) - start)) s"

if [ $must_fail -eq 1 ]; then
    [ "$caught" -eq ${#runs[@]} ] \
        || { echo "RECIPROCAL CHECK FAIL: errors found in $caught of ${#runs[@]} runs with $patch"; exit 1; }
    echo "RECIPROCAL CHECK PASS: every run finds errors with $patch"
    exit 0
fi
[ "$failed" -eq 0 ] || { echo "RECIPROCAL CHECK FAIL: $failed of ${#runs[@]} runs"; exit 1; }
echo "RECIPROCAL CHECK PASS: runs ${runs[*]%%:*}$([ $simulator -eq 1 ] && echo ' in four states')"
