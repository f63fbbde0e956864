#!/bin/bash
# compares a routed DEF with the layout of the release that an ECO starts from
set -euo pipefail
[ $# -eq 2 ] || { echo "BASE LAYOUT FAIL: usage: checks/base_layout.sh ROUTED.def EXPECTED.sha256"; exit 1; }
[ -s "$1" ] || { echo "BASE LAYOUT FAIL: $1 is missing or empty"; exit 1; }
[ -s "$2" ] || { echo "BASE LAYOUT FAIL: $2 is missing or empty"; exit 1; }
expected=$(awk 'NF && $1 !~ /^#/ { print $1; exit }' "$2")
[[ $expected =~ ^[0-9a-f]{64}$ ]] || { echo "BASE LAYOUT FAIL: no sha256 in $2"; exit 1; }
actual=$(sha256sum "$1" | cut -d ' ' -f 1)
if [ "$actual" != "$expected" ]; then
    echo "BASE LAYOUT FAIL: $1 has sha256 $actual, not $expected ($2)"
    exit 1
fi
echo "BASE LAYOUT PASS: $1 has sha256 $actual, the release layout of $2"
