#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# hold_probe.sh : show that nextpnr-ecp5 reports a hold violation
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/hold_probe}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# nextpnr prints a hold count only when it is above zero, so a release run
# that prints none is trusted only after this design, clocked on local
# routing, shows the violation that seed 2 places into it. Allow-fail keeps
# nextpnr from stopping on that violation, and the cell names must stay as
# they are, because they steer the placement.
yosys -q -l "$out/synth.log" -p "
    read_verilog tests/cases/hold_probe.v
    synth_ecp5 -top hold_probe -json $out/hold_probe.json
"

nextpnr-ecp5 --25k --package CABGA256 --no-promote-globals --freq 100 --seed 2 --timing-allow-fail \
    --json "$out/hold_probe.json" > "$out/pnr.log" 2>&1 || {
        echo "hold probe: nextpnr failed, see $out/pnr.log"
        exit 1
    }

count=$(sed -n 's/^Info: \([0-9][0-9]*\) Hold\/min time violations.*/\1/p' "$out/pnr.log" | tail -n 1)
if [ -z "$count" ] || [ "$count" -eq 0 ]; then
    echo "hold probe: FAIL, no hold violation reported (see $out/pnr.log)"
    exit 1
fi
echo "hold probe: $count hold violation reported, so hold is analysed"
