#!/bin/bash
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v $tool > /dev/null 2>&1; then
        echo "$($tool --version 2>&1 | head -n 1)"
    else
        echo "CI FAIL: $tool is not on PATH"
        missing=1
    fi
done
for tool in openroad yosys signoff; do
    command -v $tool > /dev/null 2>&1 || { echo "CI FAIL: $tool is not on PATH"; missing=1; }
done
exit $missing
