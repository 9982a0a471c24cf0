#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : dispatcher and flow table unit tests
# ---------------------------------------------------------------------------

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/flow/tb}
cases=${CASES:-"r7 rollback generation block swap random dense migration"}
seeds=${SEEDS:-"1 2"}
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

iverilog -g2005 -o "$build/tb.vvp" -s tb_flow "$here/tb_flow.v" \
    "$root/rtl/core/dispatcher.v" "$root/rtl/core/flow_table.v" "$root/rtl/core/flow_ram.v" \
    2>"$build/iverilog.log" || { cat "$build/iverilog.log"; echo "FAIL compile"; exit 1; }

passed=0
failed=0
for case in $cases; do
    for seed in $seeds; do
        name=$case-$seed
        python3 "$here/gen.py" "$case" --seed "$seed" -o "$build/$name.stim" || { failed=$((failed + 1)); continue; }
        vvp -n "$build/tb.vvp" +stim="$build/$name.stim" +log="$build/$name.log" +seed="$seed" \
            +timeout=400000 >"$build/$name.out" 2>&1
        if grep -q "ERROR" "$build/$name.out"; then
            echo "FAIL $name"
            grep -m5 "ERROR" "$build/$name.out"
            failed=$((failed + 1))
        elif python3 "$here/check.py" "$build/$name.stim" "$build/$name.log" \
               --expect "$build/$name.stim.json" >"$build/$name.check"; then
            echo "PASS $name: $(tail -1 "$build/$name.check")"
            passed=$((passed + 1))
        else
            echo "FAIL $name"
            head -20 "$build/$name.check"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
