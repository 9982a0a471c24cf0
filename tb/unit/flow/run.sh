#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : dispatcher and flow table unit tests
# ---------------------------------------------------------------------------

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/flow/tb}
# a case may name its own seeds (case:seed,seed)
cases=${CASES:-"r7 rollback generation block spill swap swaps random dense migration partial:1,3,4 clear room full rate_hit:1 rate_insert:1 line_hit:1,2 line_insert:1,2 order:1,2 order_min:1 queue_full:1 set_line:1,2 set_line3_insert:1,2 set_rate_hit:1 set_rate_insert:1 wire_order:1,2 lane_full lane_move lane_second_move:1,10 set_line3_two:1,2 set_line_two:1"}
# listed misses, run and reported but not counted as failures, unless
# cases are chosen
misses=${MISSES:-""}
[ -n "${CASES:-}" ] && misses=${MISSES:-}
seeds=${SEEDS:-"1 2"}
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

iverilog -g2005 -o "$build/tb.vvp" -s tb_flow "$here/tb_flow.v" \
    "$root/rtl/core/dispatcher.v" "$root/rtl/core/flow_table.v" "$root/rtl/core/flow_ram.v" \
    2>"$build/iverilog.log" || { cat "$build/iverilog.log"; echo "FAIL compile"; exit 1; }

# one case and seed, result line in $build/$name.result
run_one() {
    name=$1-$2
    if ! python3 "$here/gen.py" "$1" --seed "$2" -o "$build/$name.stim"; then
        echo "FAIL $name: no stimulus" > "$build/$name.result"
        return
    fi
    vvp -n "$build/tb.vvp" +stim="$build/$name.stim" +log="$build/$name.log" +seed="$2" \
        +timeout=400000 >"$build/$name.out" 2>&1
    if grep -q "ERROR" "$build/$name.out"; then
        { echo "FAIL $name"; grep -m5 "ERROR" "$build/$name.out"; } > "$build/$name.result"
    elif python3 "$here/check.py" "$build/$name.stim" "$build/$name.log" \
           --expect "$build/$name.stim.json" >"$build/$name.check"; then
        echo "PASS $name: $(tail -1 "$build/$name.check")" > "$build/$name.result"
    else
        { echo "FAIL $name"; head -20 "$build/$name.check"; } > "$build/$name.result"
    fi
}

seeds_of() {
    case $1 in
        *:*) echo "${1#*:}" | tr ',' ' ' ;;
        *)   echo "$seeds" ;;
    esac
}

# cases side by side, at most DYER_JOBS at once when it is set
jobs=${DYER_JOBS:-0}
running=0
for item in $cases $misses; do
    case=${item%%:*}
    for seed in $(seeds_of "$item"); do
        rm -f "$build/$case-$seed.result"
        if [ "$jobs" -gt 0 ] && [ "$running" -ge "$jobs" ]; then
            wait
            running=0
        fi
        run_one "$case" "$seed" &
        running=$((running + 1))
    done
done
wait

passed=0
failed=0
for item in $cases; do
    case=${item%%:*}
    for seed in $(seeds_of "$item"); do
        result="$build/$case-$seed.result"
        if [ -f "$result" ] && head -1 "$result" | grep -q "^PASS"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            [ -f "$result" ] || echo "FAIL $case-$seed: no result" > "$result"
        fi
        cat "$result"
    done
done

listed=0
for item in $misses; do
    case=${item%%:*}
    for seed in $(seeds_of "$item"); do
        result="$build/$case-$seed.result"
        [ -f "$result" ] || echo "FAIL $case-$seed: no result" > "$result"
        listed=$((listed + 1))
        echo "listed miss: $(cat "$result")"
    done
done

echo "$passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
