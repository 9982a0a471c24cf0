#!/bin/sh
# ---------------------------------------------------------------------------
# ooc.sh : out-of-context timing of the capture path
# ---------------------------------------------------------------------------
# Usage: ooc.sh [SEEDS]   (RTL=dir takes the sources from another rtl/shell)
set -eu

seeds=${1:-"1 2 3"}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/shell}
work=${OOC:-$root/build/hram/ooc}
mkdir -p "$work"

for tool in yosys nextpnr-ecp5; do
    command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

yosys -q -l "$work/synth.log" -p "
    read_verilog -DSYNTHESIS $here/ooc_capture.v $rtl/capture_port.v $rtl/capture_dma.v
    read_verilog -DSYNTHESIS $rtl/hram_controller.v $rtl/gray_fifo.v $rtl/sync_level.v
    synth_ecp5 -nowidelut -top ooc_capture -json $work/capture.json
    tee -o $work/stat.txt stat
" > /dev/null
python3 "$root/flow/synth_log_check.py" "$work/synth.log" || exit 1

# Every clock of the harness is timed at 133 MHz, a third above the hram clock.
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq 133 --seed "$seed" --json "$work/capture.json" \
        --report "$work/report-$seed.json" > "$work/pnr-$seed.log" 2>&1 &
done
wait

status=0
for seed in $seeds; do
    for clock in core_clk hram_clk host_clk; do
        line=$(grep "Max frequency for clock '$clock'" "$work/pnr-$seed.log" | tail -1)
        fmax=$(echo "$line" | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
        if [ -z "$fmax" ]; then
            echo "seed $seed $clock: FAIL no timing report (log $work/pnr-$seed.log)"
            status=1
        elif echo "$line" | grep -q "FAIL"; then
            echo "seed $seed $clock: $fmax MHz FAIL"
            status=1
        else
            echo "seed $seed $clock: $fmax MHz PASS"
        fi
    done
done
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$work/stat.txt" | sort -u
exit $status
