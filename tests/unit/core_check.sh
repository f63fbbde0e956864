#!/bin/bash
# builds the engine core testbench and runs it on every case folder
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/core
lanes=3
simulator=0
while [ $# -gt 0 ]; do
    case $1 in
        --lanes) lanes=$2; shift 2 ;;
        --simulator) simulator=1; shift ;;
        -*) echo "CORE CHECK FAIL: unknown option $1"; exit 1 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out"

# the design's sources without its top, whose shell the testbench replaces
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] if f != "rtl/%s.sv" % d["top"]))')
cases=$(ls -d tests/cases/*/ | xargs -n 1 basename | while read -r name; do
    [ -f "tests/cases/$name/expect_lanes$lanes.hex" ] && echo "$name"
done)
[ -n "$cases" ] || { echo "CORE CHECK FAIL: no case has results for $lanes lanes"; exit 1; }

start=$(date +%s)
if [ $simulator -eq 1 ]; then
    # the testbench's default lane count is the only one the simulator script can run
    grep -q "parameter int LANES = $lanes\$" tests/unit/core_tb.sv \
        || { echo "CORE CHECK FAIL: the simulator runs core_tb at its default lane count only"; exit 1; }
    failed=0
    for name in $cases; do
        tools/sim.sh "$out/$name.log" "PASS tests/cases/$name" core_tb $files tests/unit/core_tb.sv \
            +case=tests/cases/$name > "$out/$name.sim" 2>&1 || failed=$((failed + 1))
        echo "$name: $(tail -n 1 "$out/$name.sim")"
    done
    [ "$failed" -eq 0 ] || { echo "CORE CHECK FAIL: $failed cases in four states"; exit 1; }
    echo "CORE CHECK PASS: $(echo $cases | wc -w) cases bit-exact at $lanes lanes in four states, in $(($(date +%s) - start)) s"
    exit 0
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module core_tb -GLANES=$lanes -Mdir "$out/obj" \
    $files tests/unit/core_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "CORE CHECK FAIL: the testbench did not build"; exit 1; }
built=$(date +%s)

# four runs at a time, one case each
for name in $cases; do
    [ "$(jobs -r | wc -l)" -lt 4 ] || wait -n || true
    "$out/obj/Vcore_tb" +case=tests/cases/$name > "$out/$name.log" 2>&1 &
done
wait

runs=0
failed=0
for name in $cases; do
    runs=$((runs + 1))
    if grep -qx "PASS tests/cases/$name" "$out/$name.log" && ! grep -q '%Error' "$out/$name.log"; then
        echo "$name: $(grep '^bins bit-exact' "$out/$name.log")"
    else
        failed=$((failed + 1))
        grep -m 6 -E 'ERROR|FAIL|%Error' "$out/$name.log" || tail -n 3 "$out/$name.log"
        echo "$name: FAIL"
    fi
done
echo "built in $((built - start)) s, ran in $(($(date +%s) - built)) s"
[ "$failed" -eq 0 ] || { echo "CORE CHECK FAIL: $failed of $runs cases at $lanes lanes"; exit 1; }
echo "CORE CHECK PASS: $runs cases bit-exact at $lanes lanes"
