#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the shell unit testbenches with Icarus
# ---------------------------------------------------------------------------
# Usage: tb/unit/shell/run.sh [testbench ...]
# RTL selects another copy of rtl/shell, OUT the scratch folder.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/shell}
out=${OUT:-$root/build/shell/tb}
tests=${*:-tb_rx tb_tx tb_host tb_reset tb_watchdog tb_capture_notice tb_record_notice}
misses=$here/misses.txt

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run.sh: $tool not found"
        exit 1
    fi
done
mkdir -p "$out" || exit 1
if [ ! -f "$misses" ]; then
    echo "run.sh: $misses not found"
    exit 1
fi

models="$root/tb/models/DELAYG.v $root/tb/models/EHXPLLL.v $root/tb/models/IDDRX1F.v $root/tb/models/ODDRX1F.v"
benches="$here/rgmii_source.v $here/rgmii_sink.v $here/ft_bridge_model.v $here/rx_checker.v
         $here/reg_responder.v $here/record_source.v $here/tx_driver.v"

failed=0
missed=0
for test in $tests; do
    reason=$(sed -n "s/^$test[[:space:]]*|[[:space:]]*//p" "$misses")
    log="$out/$test.log"
    if ! iverilog -g2005 -s "$test" -o "$out/$test.vvp" -I "$here" $models $benches "$here/$test.v" \
            "$rtl"/*.v > "$out/$test.build.log" 2>&1; then
        echo "FAIL $test (does not build, see $out/$test.build.log)"
        failed=1
        continue
    fi
    timeout 1800 vvp -n "$out/$test.vvp" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS$' "$log" && ! grep -q 'FAIL' "$log"; then
        if [ -n "$reason" ]; then
            echo "FAIL $test (listed as a miss in $misses but passes, update the list)"
            failed=1
        else
            echo "PASS $test"
        fi
    elif [ -n "$reason" ] && [ $status -eq 0 ] && grep -q '^FAILED with' "$log"; then
        echo "MISS $test (listed miss: $reason)"
        grep 'FAIL' "$log" | head -5
        missed=$((missed + 1))
    else
        echo "FAIL $test (status $status, see $log)"
        grep 'FAIL' "$log" | head -5
        failed=1
    fi
done
echo "shell unit testbenches: $missed listed misses"
exit $failed
