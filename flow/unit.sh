#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# unit.sh : run every unit testbench
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

expected="shell front lane flow store hram"
mkdir -p build/ci

# units side by side
declare -A pids
for unit in $expected; do
    script="tb/unit/$unit/run.sh"
    [ -x "$script" ] || continue
    "$script" > "build/ci/unit-$unit.log" 2>&1 &
    pids[$unit]=$!
done

passed=0
failed=0
for unit in $expected; do
    log="build/ci/unit-$unit.log"
    if [ -z "${pids[$unit]:-}" ]; then
        echo "unit $unit: FAIL (no tb/unit/$unit/run.sh)"
        failed=$((failed + 1))
    elif wait "${pids[$unit]}"; then
        echo "unit $unit: pass"
        passed=$((passed + 1))
    else
        echo "unit $unit: FAIL (log $log, last lines follow)"
        tail -n 20 "$log"
        failed=$((failed + 1))
    fi
done

echo "unit testbenches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
