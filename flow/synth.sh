#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# synth.sh : synthesize one image with yosys
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?usage: synth.sh inline|sensor [outdir]}
out=${2:-build/synth}
case "$image" in
    inline) inline=1 ;;
    sensor) inline=0 ;;
    *) echo "unknown image $image"; exit 1 ;;
esac
mkdir -p "$out"

sources="rtl/top/dyer_top.v $(ls rtl/shell/*.v rtl/core/*.v | sort | tr '\n' ' ')"

yosys -q -l "$out/$image-synth.log" -p "
    read_verilog -DSYNTHESIS $sources
    chparam -set INLINE $inline dyer_top
    synth_ecp5 -nowidelut -top dyer_top -json $out/$image.json
    tee -o $out/$image-stat.txt stat
"

python3 flow/synth_log_check.py "$out/$image-synth.log"
python3 flow/synth_report.py "$out/$image-stat.txt" > "$out/$image-util.txt"
cat "$out/$image-util.txt"
