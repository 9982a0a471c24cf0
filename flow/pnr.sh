#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr.sh : place, route and pack one image in the floorplan
# ---------------------------------------------------------------------------
# usage: pnr.sh IMAGE SYNTH_DIR OUT_DIR SEED [ci|free|release|lock]
set -euo pipefail
cd "$(dirname "$0")/.."

image=${1:?image}
synth=${2:?synthesis folder}
out=${3:?output folder}
seed=${4:?seed}
mode=${5:-release}
mkdir -p "$out"
run=$out/$image-s$seed

# The lock run places the shell freely in the shell areas and stops after
# placement, so it needs no order of the global clocks (flow/globals.py).
# Every other run binds the shell to constraints/shell_lock.txt.
export DYER_FLOORPLAN=constraints/floorplan.txt
export DYER_LOCK=${DYER_LOCK:-constraints/shell_lock.txt}
export DYER_SHELL_NETLIST=$synth/shell.json
export DYER_FLOORPLAN_LOG=$run-floorplan.txt
export DYER_PLACEMENT_DUMP=$run-placement.txt
export DYER_LOCK_MODE=apply
[ "$mode" = lock ] && DYER_LOCK_MODE=generate

# CI packs whatever timing it gets and reports it; the release run must meet every clock.
allow=""
case "$mode" in
    ci|free) allow="--timing-allow-fail" ;;
esac

placer=${DYER_PLACER:-static}

start=$(date +%s)

# ===========================================================================
# Lock run: placement only
# ===========================================================================
if [ "$mode" = lock ]; then
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$synth/$image.json" --lpf constraints/dyer.lpf \
        --pre-place flow/floorplan.py \
        --placer "$placer" --seed "$seed" --no-route \
        --write "$run-placed.json" \
        > "$run-pnr.log" 2>&1 || {
            echo "lock placement $image seed $seed: nextpnr failed, last lines:"
            grep -E "^ERROR" "$run-pnr.log" | head -n 5
            exit 1
        }
    echo "lock placement $image seed $seed: placer $placer, $(( $(date +%s) - start )) s"
    # only the shell is recorded, so only the shell is checked here
    python3 flow/placement.py check "$run-placed.json" "$DYER_FLOORPLAN" - "$DYER_SHELL_NETLIST" shell
    exit 0
fi

# ===========================================================================
# Free placement, no shell lock and no areas
# ===========================================================================
if [ "$mode" = free ]; then
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$synth/$image.json" --lpf constraints/dyer.lpf \
        --pre-pack flow/globals.py \
        --placer "$placer" --seed "$seed" $allow \
        --report "$run-report.json" \
        --textcfg "$run.config" \
        --write "$run-routed.json" \
        > "$run-pnr.log" 2>&1 || {
            echo "pnr $image seed $seed: nextpnr failed after $(( $(date +%s) - start )) s, last lines:"
            grep -E "^ERROR" "$run-pnr.log" | head -n 5
            exit 1
        }
    echo "pnr $image seed $seed: free placement, placer $placer, $(( $(date +%s) - start )) s"
    python3 flow/pnr_report.py "$run-report.json" "$run-pnr.log" > "$run-summary.txt"
    ecppack --compress "$run.config" "$run.bit"
    python3 flow/place_picture.py "$run-routed.json" "$run-placed.png"
    cat "$run-summary.txt"
    exit 0
fi

# ===========================================================================
# Place, route and pack in the floorplan
# ===========================================================================
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$synth/$image.json" --lpf constraints/dyer.lpf \
    --pre-pack flow/globals.py \
    --pre-place flow/floorplan.py --pre-route flow/floorplan.py \
    --placer "$placer" --seed "$seed" $allow \
    --report "$run-report.json" \
    --textcfg "$run.config" \
    --write "$run-routed.json" \
    > "$run-pnr.log" 2>&1 || {
        echo "pnr $image seed $seed: nextpnr failed after $(( $(date +%s) - start )) s, last lines:"
        grep -E "^ERROR" "$run-pnr.log" | head -n 5
        [ -f "$DYER_FLOORPLAN_LOG" ] && grep ERROR "$DYER_FLOORPLAN_LOG"
        python3 flow/pnr_report.py "$run-report.json" "$run-pnr.log" > "$run-summary.txt" 2>&1 || true
        if [ -s "$DYER_PLACEMENT_DUMP" ]; then
            python3 flow/placement.py check "$DYER_PLACEMENT_DUMP" "$DYER_FLOORPLAN" "$DYER_LOCK" \
                "$DYER_SHELL_NETLIST" >> "$run-summary.txt" 2>&1 || true
            python3 flow/place_picture.py "$DYER_PLACEMENT_DUMP" "$run-placed.png" "$DYER_FLOORPLAN" || true
        fi
        cat "$run-summary.txt"
        exit 1
    }
echo "pnr $image seed $seed: placer $placer, $(( $(date +%s) - start )) s"

python3 flow/pnr_report.py "$run-report.json" "$run-pnr.log" > "$run-summary.txt"
python3 flow/placement.py check "$run-routed.json" "$DYER_FLOORPLAN" "$DYER_LOCK" "$DYER_SHELL_NETLIST" \
    >> "$run-summary.txt" 2>&1 || { cat "$run-summary.txt"; exit 1; }

ecppack --compress "$run.config" "$run.bit"
python3 flow/place_picture.py "$run-routed.json" "$run-placed.png" "$DYER_FLOORPLAN"
cat "$run-summary.txt"
