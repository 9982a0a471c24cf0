#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : lane unit tests, self-checking
# ---------------------------------------------------------------------------
# Usage: run.sh [SEEDS]   environment: RTL (source folder), JOBS (parallel runs), WORK
# (run folder)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/core}
seeds=${1:-24}
jobs=${JOBS:-8}
work=${WORK:-$root/build/lane/unit}
image=$root/tests/cases/rules/tiny.tbl.json

for tool in iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

note() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "pass: $2"
    else
        failed=$((failed + 1))
        echo "FAIL: $2"
    fi
}

# Two-port loop schedule against delta, in Python
python3 "$here/loop_scheme.py" 300 > "$work/scheme.log" 2>&1
note $? "loop schedule equals delta ($(tail -1 "$work/scheme.log"))"

# Transition loop RTL against delta, with stalls, drains and restarts
if iverilog -g2005 -o "$work/tb_loop.vvp" "$here/tb_loop.v" "$rtl/lane_loop.v" "$rtl/lane_step_bit.v" \
        "$rtl/lane_ram.v" > "$work/loop_build.log" 2>&1; then
    for seed in 1 2; do
        vvp -n "$work/tb_loop.vvp" +seed=$seed > "$work/loop_$seed.log" 2>&1
        grep -q "^PASS" "$work/loop_$seed.log"
        note $? "tb_loop seed $seed ($(grep "^tb_loop" "$work/loop_$seed.log"))"
    done
else
    note 1 "tb_loop build (see $work/loop_build.log)"
fi

# Frame-end table against a model, with eight lanes asking at once
if iverilog -g2005 -o "$work/tb_frame_end.vvp" "$here/tb_frame_end.v" "$rtl/lane_frame_end.v" \
        "$rtl/lane_ram.v" > "$work/frame_end_build.log" 2>&1; then
    for seed in 1 2; do
        timeout 600 vvp -n "$work/tb_frame_end.vvp" +seed=$seed > "$work/frame_end_$seed.log" 2>&1
        grep -q "^PASS" "$work/frame_end_$seed.log" && ! grep -q "FAIL" "$work/frame_end_$seed.log"
        note $? "tb_frame_end seed $seed ($(grep "^tb_frame_end" "$work/frame_end_$seed.log"))"
    done
else
    note 1 "tb_frame_end build (see $work/frame_end_build.log)"
fi

# Lane pair jobs against the walk reference
if ! iverilog -g2005 -o "$work/tb_lane.vvp" "$here/tb_lane.v" "$rtl"/lane*.v \
        "$rtl/abandon_horizon.v" > "$work/lane_build.log" 2>&1; then
    note 1 "tb_lane build (see $work/lane_build.log)"
    echo "$passed passed, $failed failed"
    exit 1
fi

cases=""
for seed in $(seq 1 "$seeds"); do
    cases="$cases random:$seed"
done
for seed in 101 102 103 104; do
    cases="$cases long:$seed"
done
for seed in 301 302 303 304; do
    cases="$cases reset:$seed"
done
for seed in 401 402 403 404 405 406; do
    cases="$cases abandon:$seed"
done
# The same lanes against a store whose grant is registered
for seed in 501 502 503 504; do
    cases="$cases regstore:$seed"
done
for seed in 511 512; do
    cases="$cases regabandon:$seed"
done
cases="$cases regreset:521"
# Groups that skip, against hit records served as the variant core does
for seed in $(seq 601 616); do
    cases="$cases skip:$seed"
done
for seed in 611 612; do
    cases="$cases skiplong:$seed"
done
if [ -f "$image" ]; then
    for seed in 201 202 203 204; do
        cases="$cases image:$seed"
    done
else
    note 1 "table image $image not present"
fi

run_case() {
    kind=${1%%:*}
    seed=${1##*:}
    dir=$work/$kind-$seed
    mkdir -p "$dir"
    plus=""
    case $kind in
        long)  extra="--long --frames 12" ;;
        image) extra="--image $image" ;;
        reset) extra=""; plus="+reset_at=$((150 + seed * 37 % 900))" ;;
        abandon) extra="--abandon --frames 10" ;;
        regstore) extra=""; plus="+store_reg" ;;
        regabandon) extra="--abandon --frames 10"; plus="+store_reg" ;;
        regreset) extra=""; plus="+store_reg +reset_at=$((150 + seed * 37 % 900))" ;;
        skip)  extra="--skip"; plus="+walk_log" ;;
        skiplong) extra="--skip --long --frames 12"; plus="+walk_log +store_reg" ;;
        *)     extra="" ;;
    esac
    if ! python3 "$here/gen_case.py" --seed "$seed" --out "$dir/case" $extra \
            > "$dir/gen.log" 2>&1; then
        echo "FAIL $kind $seed: case generation (see $dir/gen.log)" > "$dir/result"
        return
    fi
    (cd "$dir" && timeout 600 vvp -n "$work/tb_lane.vvp" +stim=case.stim +seed="$seed" $plus \
        > sim.log 2>&1)
    if python3 "$here/check.py" "$dir/case.expect" "$dir/lane.log" > "$dir/check.log" 2>&1; then
        echo "pass $kind $seed: $(tail -1 "$dir/check.log"), $(grep "^tb_lane" "$dir/sim.log")" \
            > "$dir/result"
    else
        echo "FAIL $kind $seed: $(head -2 "$dir/check.log" | tr '\n' ' ')" > "$dir/result"
    fi
}

export work here image
export -f run_case
for item in $cases; do
    echo "$item"
done | xargs -P "$jobs" -I{} bash -c 'run_case "$1"' _ {}

for item in $cases; do
    kind=${item%%:*}
    seed=${item##*:}
    result="$work/$kind-$seed/result"
    if [ ! -f "$result" ]; then
        note 1 "$kind $seed: no result"
    else
        case $(cat "$result") in
            pass*) note 0 "$(cut -c6- "$result")" ;;
            *)     note 1 "$(cut -c6- "$result")" ;;
        esac
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
