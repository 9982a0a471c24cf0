#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : route one placed layout again after an ECO script
# ---------------------------------------------------------------------------
# usage: run.sh ROUTED_JSON ECO_SCRIPT OUT_PREFIX
# Not part of the build or CI. ROUTED_JSON is a routed image of flow/pnr.sh;
# its routing is removed and its placement kept. The clock frequencies of the
# constraint file are attached during packing, which this run skips, so the
# router here works to the default target and not to the design's clocks.
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${1:?routed json}
eco=${2:?eco script}
out=${3:?output prefix}
mkdir -p "$(dirname "$out")"

python3 - "$routed" "$out-placed.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
top = design["modules"]["top"]
top["settings"].pop("route", None)
for net in top["netnames"].values():
    net.get("attributes", {}).pop("ROUTING", None)
json.dump(design, open(sys.argv[2], "w"))
PY

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out-placed.json" --lpf constraints/dyer.lpf \
    --no-pack --no-place --pre-route "$eco" --timing-allow-fail \
    --report "$out-report.json" --textcfg "$out.config" --write "$out-routed.json" \
    > "$out-pnr.log" 2>&1 || { grep -E "^ERROR|eco:" "$out-pnr.log" | head -n 5; exit 1; }
grep "eco:" "$out-pnr.log"
python3 flow/pnr_report.py "$out-report.json" "$out-pnr.log" > "$out-summary.txt"
ecppack --compress "$out.config" "$out.bit"
cat "$out-summary.txt"
