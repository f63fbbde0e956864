#!/bin/bash
# builds the lane testbench and runs it with two seeds
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/lane
simulator=0
while [ $# -gt 0 ]; do
    case $1 in
        --simulator) simulator=1; shift ;;
        -*) echo "LANE CHECK FAIL: unknown option $1"; exit 1 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out"

# all of the design's sources but its top, so that the lane's clock gates come with it
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] if f != "rtl/%s.sv" % d["top"]))')
seeds="1 2"

start=$(date +%s)
failed=0
if [ $simulator -eq 1 ]; then
    for seed in $seeds; do
        tools/sim.sh "$out/seed$seed.log" "BENCH PASS" lane_tb $files tests/unit/lane_tb.sv +seed=$seed \
            > "$out/seed$seed.sim" 2>&1 || failed=$((failed + 1))
        echo "seed $seed: $(tail -n 1 "$out/seed$seed.sim")"
    done
    [ "$failed" -eq 0 ] || { echo "LANE CHECK FAIL: $failed seeds in four states"; exit 1; }
    echo "LANE CHECK PASS: seeds ${seeds// /, } in four states, in $(($(date +%s) - start)) s"
    exit 0
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module lane_tb -Mdir "$out/obj" \
    $files tests/unit/lane_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "LANE CHECK FAIL: the testbench did not build"; exit 1; }
built=$(date +%s)

for seed in $seeds; do
    if "$out/obj/Vlane_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 && grep -qx 'BENCH PASS' "$out/seed$seed.log"; then
        echo "seed $seed: $(grep '^results' "$out/seed$seed.log")"
    else
        failed=$((failed + 1))
        grep -m 6 -E 'ERROR|FAIL|%Error' "$out/seed$seed.log" || tail -n 3 "$out/seed$seed.log"
        echo "seed $seed: FAIL"
    fi
done
echo "built in $((built - start)) s, ran in $(($(date +%s) - built)) s"
[ "$failed" -eq 0 ] || { echo "LANE CHECK FAIL: $failed of 2 seeds"; exit 1; }
echo "LANE CHECK PASS: seeds ${seeds// /, }"
