#!/bin/bash
# writes runs/signoff_excerpt.txt from a sign-off run: its verdict lines, figures and the five worst paths of each
# mode, setup at SS and hold at FF; usage: runs/excerpt.sh SIGNOFF_LOG SIGNOFF_FOLDER COMMIT [OUTPUT]
set -euo pipefail
log=$1
folder=$2
commit=$3
output=${4:-runs/signoff_excerpt.txt}

worst() {
    local report=$1
    [ -s "$report" ] || { echo "EXCERPT FAIL: no report $report" >&2; exit 1; }
    grep -E '^(Startpoint|Endpoint)|slack \(' "$report" | paste - - - \
        | sed -E 's/Startpoint: ([^ ]*).*Endpoint: ([^ ]*).* (-?[0-9.]+) +slack.*/\3 \1 -> \2/' \
        | sort -g | head -n 5 | awk '{ printf "  %+8.1f ps  %s %s %s\n", $1 * 1000, $2, $3, $4 }'
}

{
    echo "sign-off run on commit $commit: verdict lines"
    grep -E '^(PASS|FAIL|N/A|OPEN) ' "$log"
    grep -E '^figures:' "$log"
    grep -E '^SIGNOFF ' "$log"
    for mode in func shift; do
        echo
        echo "five worst setup paths, $mode mode, SS"
        worst "$folder/timing/$mode/SS/setup.rpt"
        echo "five worst hold paths, $mode mode, FF"
        worst "$folder/timing/$mode/FF/hold.rpt"
    done
} > "$output"
grep -q '^SIGNOFF ' "$output" || { echo "EXCERPT FAIL: no verdict in $log" >&2; exit 1; }
