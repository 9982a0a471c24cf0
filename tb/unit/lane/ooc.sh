#!/bin/sh
# ---------------------------------------------------------------------------
# ooc.sh : out-of-context timing of a lane pair
# ---------------------------------------------------------------------------
# Usage: ooc.sh TOP [SEEDS] [pin]  (TOP is ooc_loop_pair or lane_pair)
set -e

top=${1:-lane_pair}
seeds=${2:-"1 2 3 4"}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/lane/ooc-$top
mkdir -p "$work"

place=""
if [ "${3:-}" = "pin" ]; then
    place="--pre-place $here/ooc_pin.py"
fi

sources="$(ls "$root"/rtl/core/lane*.v | tr '\n' ' ') $here/ooc_loop_pair.v"
yosys -q -l "$work/synth.log" -p "
    read_verilog $sources
    synth_ecp5 -nowidelut -top $top -json $work/$top.json
    tee -o $work/stat.txt stat
" > /dev/null

status=0
for seed in $seeds; do
    if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
            --freq 120 --seed "$seed" --json "$work/$top.json" $place \
            --report "$work/report-$seed.json" > "$work/pnr-$seed.log" 2>&1; then
        result=PASS
    else
        result=FAIL
        status=1
    fi
    fmax=$(grep "Max frequency for clock" "$work/pnr-$seed.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    echo "seed $seed: $fmax MHz $result"
done
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$work/stat.txt" | sort -u
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$work/pnr-${seeds%% *}.log" | sed "s/Info: *//"
exit $status
