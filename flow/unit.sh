#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# unit.sh : run every unit testbench
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

expected="shell front lane flow store hram"
passed=0
failed=0
failed_names=""

for unit in $expected; do
    script="tb/unit/$unit/run.sh"
    if [ ! -x "$script" ]; then
        echo "unit $unit: FAIL (no $script)"
        failed=$((failed + 1)); failed_names="$failed_names $unit"
        continue
    fi
    log="build/ci/unit-$unit.log"
    mkdir -p build/ci
    if "$script" > "$log" 2>&1; then
        echo "unit $unit: pass"
        passed=$((passed + 1))
    else
        echo "unit $unit: FAIL (log $log, last lines follow)"
        tail -n 20 "$log"
        failed=$((failed + 1)); failed_names="$failed_names $unit"
    fi
done

echo "unit testbenches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
