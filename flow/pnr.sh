#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr.sh : place, route and pack one synthesized image
# ---------------------------------------------------------------------------
# usage: pnr.sh IMAGE SYNTH_DIR OUT_DIR SEED [ci]
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?image}
synth=${2:?synthesis folder}
out=${3:?output folder}
seed=${4:?seed}
mode=${5:-release}
mkdir -p "$out"

# CI packs whatever timing it gets and reports it; the release run must meet every clock.
allow=""
[ "$mode" = ci ] && allow="--timing-allow-fail"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/$image.json" --lpf constraints/dyer.lpf \
    --placer static --seed "$seed" $allow \
    --report "$out/$image-s$seed-report.json" \
    --textcfg "$out/$image-s$seed.config" \
    --write "$out/$image-s$seed-routed.json" \
    > "$out/$image-s$seed-pnr.log" 2>&1 || {
        echo "pnr $image seed $seed: nextpnr failed, last lines:"
        tail -n 30 "$out/$image-s$seed-pnr.log"
        exit 1
    }

ecppack --compress "$out/$image-s$seed.config" "$out/$image-s$seed.bit"
python3 flow/place_picture.py "$out/$image-s$seed-routed.json" "$out/$image-s$seed-placed.png"
python3 flow/pnr_report.py "$out/$image-s$seed-report.json" "$out/$image-s$seed-pnr.log" \
    > "$out/$image-s$seed-summary.txt"
cat "$out/$image-s$seed-summary.txt"
