#!/bin/bash
# builds the top-level testbench with the macro port check and the gated clock check bound in, and runs every run of
# design.json's bench
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/ports
patch=
runs_wanted=
simulator=0
must_fail=0
while [ $# -gt 0 ]; do
    case $1 in
        --patch) patch=$2; shift 2 ;;
        --runs) runs_wanted=$2; shift 2 ;;
        --simulator) simulator=1; shift ;;
        --must-fail) must_fail=1; shift ;;
        -*) echo "PORT CHECK FAIL: unknown option $1"; exit 1 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out"

# a planted fault builds from a copy of the sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$patch" ]; then
    rm -rf "$out/src"
    mkdir -p "$out/src"
    cp -r rtl models "$out/src/"
    patch -s -p1 -d "$out/src" < "$patch" || { echo "PORT CHECK FAIL: $patch does not apply"; exit 1; }
    files=$(for file in $files; do echo "$out/src/$file"; done)
fi

sources="$files tb/doa_engine_tb.sv tests/unit/macro_port_check.sv tests/unit/gated_clock_check.sv"
start=$(date +%s)
if [ $simulator -eq 0 ]; then
    verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module doa_engine_tb -Mdir "$out/obj" -Itb \
        $sources > "$out/build.log" 2>&1 \
        || { tail -n 20 "$out/build.log"; echo "PORT CHECK FAIL: the bench with the checks did not build"; exit 1; }
fi
built=$(date +%s)

# a planted fault runs on, so that every gate it opens is reported
limit=
[ $must_fail -eq 1 ] && limit=+verilator+error+limit+100

runs=0
failed=0
caught=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/.*+test=\([a-z0-9_]*\).*/\1/')
    [ -z "$runs_wanted" ] || [[ ",$runs_wanted," == *",$name,"* ]] || continue
    runs=$((runs + 1))
    status=0
    if [ $simulator -eq 1 ]; then
        tools/sim.sh "$out/$name.log" "BENCH PASS" doa_engine_tb $sources $plusargs +period_ns=0.938 \
            > "$out/$name.sim" 2>&1 || status=$?
    else
        "$out/obj/Vdoa_engine_tb" $plusargs +period_ns=0.938 $limit > "$out/$name.log" 2>&1 || status=$?
    fi
    if [ $status -eq 0 ] && grep -q 'BENCH PASS' "$out/$name.log" \
        && ! grep -q -E 'port_check|%Error|^ERROR' "$out/$name.log"; then
        echo "$name: pass"
    else
        failed=$((failed + 1))
        if grep -q 'gated clock check: .* rose at' "$out/$name.log"; then
            caught=$((caught + 1))
            gates=$(sed -n 's/.*gated clock check: \([^ ]*\) rose at.*/\1/p' "$out/$name.log" | sed 's/^doa_engine_tb\.dut\.//' \
                | sort -u | paste -sd ' ')
            echo "$name: FAIL, gated clock check: $gates"
        else
            grep -m 3 -E 'Error|ERROR|FAIL' "$out/$name.log" || tail -n 3 "$out/$name.log"
            echo "$name: FAIL"
        fi
    fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
echo "built in $((built - start)) s, ran in $(($(date +%s) - built)) s"

[ "$runs" -gt 0 ] || { echo "PORT CHECK FAIL: no bench runs in design.json match"; exit 1; }

# a planted open gate must be caught by the gated clock check in every run
if [ $must_fail -eq 1 ]; then
    [ "$caught" -eq "$runs" ] \
        || { echo "PORT CHECK FAIL: the gated clock check caught $caught of $runs runs with $patch"; exit 1; }
    echo "PORT CHECK PASS: the gated clock check fails as it should with $patch, in $caught of $runs runs"
    exit 0
fi
[ "$failed" -eq 0 ] || { echo "PORT CHECK FAIL: $failed of $runs runs"; exit 1; }

# every gate must have been seen to open, or its check proved nothing
gates=$(cat "$out"/*.log | sed -n 's/^gated clock check: \([^,]*\), \([0-9]*\) edges.*/\1 \2/p' \
    | awk '{ edges[$1] += $2 } END { for (gate in edges) print gate, edges[gate] }' | sort)
echo "$gates" | awk '{ printf "%s: %d gated edges\n", $1, $2 }'
total=$(echo "$gates" | grep -c . || true)
idle=$(echo "$gates" | awk '$2 == 0' | wc -l)
[ "$total" -eq 14 ] && [ "$idle" -eq 0 ] \
    || { echo "PORT CHECK FAIL: $total gated clock checks reported, $idle of them without an edge, 14 expected"; exit 1; }
echo "PORT CHECK PASS: $runs runs, one access a cycle on each macro port, and each of the 14 macro and read-register clocks gated to its accesses"
