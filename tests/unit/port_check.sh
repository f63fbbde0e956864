#!/bin/bash
# builds the top-level testbench with the macro port check bound in, and runs every run of design.json's bench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/ports}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module doa_engine_tb -Mdir "$out/obj" \
    $files tb/doa_engine_tb.sv tests/unit/macro_port_check.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "PORT CHECK FAIL: the bench with the port check did not build"; exit 1; }

runs=0
failed=0
while read -r plusargs; do
    runs=$((runs + 1))
    name=$(echo "$plusargs" | sed 's/.*+test=\([a-z0-9_]*\).*/\1/')
    if "$out/obj/Vdoa_engine_tb" $plusargs +period_ns=0.938 > "$out/$name.log" 2>&1 \
        && grep -q 'BENCH PASS' "$out/$name.log" && ! grep -q 'port_check' "$out/$name.log"; then
        echo "$name: pass"
    else
        failed=$((failed + 1))
        grep -m 3 -E 'Error|ERROR|FAIL' "$out/$name.log" || tail -n 3 "$out/$name.log"
        echo "$name: FAIL"
    fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

[ "$runs" -gt 0 ] || { echo "PORT CHECK FAIL: no bench runs in design.json"; exit 1; }
[ "$failed" -eq 0 ] || { echo "PORT CHECK FAIL: $failed of $runs runs"; exit 1; }
echo "PORT CHECK PASS: $runs runs, one access a cycle on each macro port"
