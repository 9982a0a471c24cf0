#!/bin/sh
# ---------------------------------------------------------------------------
# ooc.sh : out-of-context timing of a lane pair
# ---------------------------------------------------------------------------
# Usage: ooc.sh TOP [SEEDS] [pin|window]  (TOP is ooc_loop_pair, lane_pair or ooc_pair_io),
# environment: WORK (run folder), RTL (source folder), NEED (seeds that must pass, all
# by default)
set -e

top=${1:-ooc_pair_io}
seeds=${2:-"1 2 3"}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/lane}/ooc-$top
mkdir -p "$work"

place=""
if [ "${3:-}" = "pin" ]; then
    place="--pre-place $here/ooc_pin.py"
elif [ "${3:-}" = "window" ]; then
    place="--pre-place $here/ooc_window.py"
    export DYER_ROOT="$root"
    work=$work-window
    mkdir -p "$work"
fi

for tool in yosys nextpnr-ecp5; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

sources="$(ls "${RTL:-$root/rtl/core}"/lane*.v | tr '\n' ' ') $here/ooc_loop_pair.v $here/ooc_pair_io.v"
yosys -q -l "$work/synth.log" -p "
    read_verilog $sources
    synth_ecp5 -nowidelut -top $top -json $work/$top.json
    tee -o $work/stat.txt stat
" > /dev/null

passed=0
count=0
for seed in $seeds; do
    count=$((count + 1))
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq 120 --seed "$seed" --json "$work/$top.json" $place \
        --report "$work/report-$seed.json" > "$work/pnr-$seed.log" 2>&1 || true
    fmax=$(grep "Max frequency for clock" "$work/pnr-$seed.log" | tail -1 |
           sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
    if [ -z "$fmax" ]; then
        echo "seed $seed: no timing report FAIL (see $work/pnr-$seed.log)"
    elif grep "Max frequency for clock" "$work/pnr-$seed.log" | tail -1 | grep -q PASS; then
        echo "seed $seed: $fmax MHz PASS"
        passed=$((passed + 1))
    else
        echo "seed $seed: $fmax MHz FAIL"
    fi
done
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$work/stat.txt" | sort -u
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$work/pnr-${seeds%% *}.log" | sed "s/Info: *//"
echo "$passed of $count seeds at 120 MHz"
[ "$passed" -ge "${NEED:-$count}" ]
