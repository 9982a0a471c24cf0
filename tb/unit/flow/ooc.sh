#!/bin/sh
# ---------------------------------------------------------------------------
# ooc.sh : out-of-context timing of the dispatcher and flow table
# ---------------------------------------------------------------------------
# Usage: ooc.sh [SEEDS]   (RTL=dir takes the three sources from another dir)
set -eu

seeds=${1:-"1 2 3"}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/core}
work=${OOC:-$root/build/flow/ooc}
mkdir -p "$work"

for tool in yosys nextpnr-ecp5; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

yosys -q -l "$work/synth.log" -p "
    read_verilog -DSYNTHESIS $rtl/dispatcher.v $rtl/flow_table.v $rtl/flow_ram.v $here/ooc_flow_io.v
    synth_ecp5 -nowidelut -top ooc_flow_io -json $work/ooc_flow_io.json
    tee -o $work/stat.txt stat
" > /dev/null
python3 "$root/flow/synth_log_check.py" "$work/synth.log" || exit 1
if grep -q "Drivers conflicting" "$work/synth.log"; then
    echo "FAIL conflicting drivers in $work/synth.log"
    exit 1
fi

# seeds side by side, one process each
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq 120 --seed "$seed" --json "$work/ooc_flow_io.json" \
        --report "$work/report-$seed.json" > "$work/pnr-$seed.log" 2>&1 &
done
wait

status=0
for seed in $seeds; do
    # the last report is the routed one
    line=$(grep "Max frequency for clock" "$work/pnr-$seed.log" | tail -1)
    fmax=$(echo "$line" | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    if [ -z "$fmax" ]; then
        echo "seed $seed: FAIL no timing report (log $work/pnr-$seed.log)"
        status=1
    elif echo "$line" | grep -q "FAIL"; then
        echo "seed $seed: $fmax MHz FAIL"
        status=1
    else
        echo "seed $seed: $fmax MHz PASS"
    fi
done
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$work/stat.txt" | sort -u
exit $status
