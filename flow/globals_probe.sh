#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# globals_probe.sh : check that the clock hook keeps ten clocks global
# ---------------------------------------------------------------------------
# usage: globals_probe.sh [OUT_DIR] [HOOK]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/globals_probe}
hook=${2:-flow/globals.py}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# Eight clocks reach block RAMs and two reach flip-flops only, as in the
# images. Without the hook's buffers nextpnr-ecp5 leaves one of the eight on
# general routing in this design.
yosys -q -l "$out/synth.log" -p "
    read_verilog tests/cases/globals_probe.v
    synth_ecp5 -top globals_probe -json $out/globals_probe.json
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf-allow-unconstrained --freq 100 --seed 1 \
    --timing-allow-fail --pre-pack "$hook" \
    --json "$out/globals_probe.json" > "$out/pnr.log" 2>&1 || {
        echo "globals probe: nextpnr failed, see $out/pnr.log"
        exit 1
    }

promoted=$(grep -c "promoting clock net" "$out/pnr.log" || true)
routed=$(grep -c "routing clock net .* using global" "$out/pnr.log" || true)
if [ "$promoted" -ne 10 ] || [ "$routed" -ne 10 ]; then
    echo "globals probe: FAIL, $routed of $promoted promoted clocks on a global (see $out/pnr.log)"
    exit 1
fi
echo "globals probe: all 10 clocks on a global"
