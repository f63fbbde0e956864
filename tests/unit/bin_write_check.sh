#!/bin/bash
# builds the unit bench with the bin write check bound in, and runs it on the cases
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bin_writes
lanes=
patch=
cases=
simulator=0
must_fail=0
while [ $# -gt 0 ]; do
    case $1 in
        --lanes) lanes=$2; shift 2 ;;
        --patch) patch=$2; shift 2 ;;
        --cases) cases=$2; shift 2 ;;
        --simulator) simulator=1; shift ;;
        --must-fail) must_fail=1; shift ;;
        -*) echo "BIN WRITE CHECK FAIL: unknown option $1"; exit 1 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out"

# every case folder with results, the bin 0 case first
if [ -z "$cases" ]; then
    cases=$(ls -d tests/cases/*/ | xargs -n 1 basename | while read -r name; do
        [ -f "tests/cases/$name/regs.hex" ] && [ "$name" != bin0_dominant ] && echo "$name"
    done | paste -sd, -)
    cases=bin0_dominant,$cases
fi

# another lane count or a planted fault builds from a copy of the sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$lanes$patch" ]; then
    rm -rf "$out/src"
    mkdir -p "$out/src"
    cp -r rtl models "$out/src/"
    if [ -n "$patch" ]; then
        patch -s -p1 -d "$out/src" < "$patch" || { echo "BIN WRITE CHECK FAIL: $patch does not apply"; exit 1; }
    fi
    if [ -n "$lanes" ]; then
        sed -i "s/^\( *localparam int LANES = \)[0-9]*;/\1$lanes;/" "$out/src/rtl/doa_engine.sv"
        grep -q "^ *localparam int LANES = $lanes;" "$out/src/rtl/doa_engine.sv" \
            || { echo "BIN WRITE CHECK FAIL: no LANES localparam in rtl/doa_engine.sv"; exit 1; }
    fi
    files=$(for file in $files; do echo "$out/src/$file"; done)
fi
sources="$files tests/unit/bin_write_check.sv tests/unit/bin_write_tb.sv"

if [ $simulator -eq 1 ]; then
    tools/sim.sh "$out/simulator.log" "BENCH PASS" bin_write_tb $sources +cases=$cases +watchdog_us=20000 \
        || { echo "BIN WRITE CHECK FAIL: in four states"; exit 1; }
    echo "BIN WRITE CHECK PASS: cases $cases in four states"
    exit 0
fi

start=$(date +%s)
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module bin_write_tb -Mdir "$out/obj" \
    $sources > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "BIN WRITE CHECK FAIL: the bench did not build"; exit 1; }
built=$(date +%s)

# four runs at a time, one case each
seed=1
for name in ${cases//,/ }; do
    seed=$((seed + 1))
    [ "$(jobs -r | wc -l)" -lt 4 ] || wait -n || true
    "$out/obj/Vbin_write_tb" +cases=$name +seed=$seed +period_ns=0.938 > "$out/$name.log" 2>&1 &
done
wait

runs=0
failed=0
caught=0
solving=0
for name in ${cases//,/ }; do
    runs=$((runs + 1))
    iterations=$(grep -v '^//' "tests/cases/$name/regs.hex" | head -n 1)
    [ $((16#$iterations)) -gt 0 ] && solving=$((solving + 1))
    if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q -E '^%Error|ERROR' "$out/$name.log"; then
        grep "^case $name: [0-9]* results" "$out/$name.log" || true
        [ $must_fail -eq 1 ] && echo "$name: passes"
    else
        failed=$((failed + 1))
        grep -q 'ERROR bin writes:' "$out/$name.log" && caught=$((caught + 1))
        grep -m 6 -E 'ERROR|^case .* results|%Error' "$out/$name.log" || tail -n 3 "$out/$name.log"
        echo "$name: FAIL"
    fi
done
echo "built in $((built - start)) s, ran in $(($(date +%s) - built)) s"

# a planted double write must be caught by the check itself in every case, not only by the RTL's assertions
if [ $must_fail -eq 1 ]; then
    [ "$caught" -eq "$solving" ] \
        || { echo "BIN WRITE CHECK FAIL: the check caught $caught of the $solving cases with a solve pass with $patch"; exit 1; }
    echo "BIN WRITE CHECK PASS: the check fails as it should with $patch, in $caught of $runs cases, which are all those with a solve pass"
    exit 0
fi
[ "$failed" -eq 0 ] || { echo "BIN WRITE CHECK FAIL: $failed of $runs cases"; exit 1; }
echo "BIN WRITE CHECK PASS: $runs cases, every power and solve pass wrote bins 0 to 127 exactly once"
