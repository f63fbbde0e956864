#!/bin/bash
set -euo pipefail
[ $# -ge 4 ] || { echo "SIM FAIL: usage: tools/sim.sh LOG PASS_LINE TOP SOURCES_AND_PLUSARGS.."; exit 1; }
log=$1
pass=$2
top=$3
shift 3
command -v poppy > /dev/null || { echo "SIM FAIL: poppy is not on PATH"; exit 1; }
for word in "$@"; do
    case $word in
        +*) ;;
        *) [ -f "$word" ] || { echo "SIM FAIL: $word is missing"; exit 1; } ;;
    esac
done

# four states, from x; cell models without delays
mkdir -p "$(dirname "$log")"
start=$(date +%s)
status=0
timeout --kill-after=30 "${SIM_TIMEOUT_S:-600}" poppy sim --top "$top" -nospecify --threads "${SIM_THREADS:-4}" "$@" \
    > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -vE '^(ERROR|Warning|Note|       Time:)' "$log" | tail -n 20
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "SIM FAIL: $top stopped after $seconds s"
    exit 1
fi
if [ $status -ne 0 ] || grep -q '^ERROR' "$log" || ! grep -qx "$pass" "$log"; then
    grep -m 5 '^ERROR' "$log" || true
    echo "SIM FAIL: $top (exit $status, $seconds s), log in $log"
    exit 1
fi
echo "SIM PASS: $top ($seconds s)"
