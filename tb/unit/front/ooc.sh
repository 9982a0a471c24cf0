#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc.sh : port_front out-of-context synthesis and timing
# ---------------------------------------------------------------------------
# Usage: ooc.sh [SEED] [TOP]   (TOP is port_front or pf_hits)
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
top=${2:-port_front}
out=${FRONT_OOC:-build/front/ooc}
[ "$top" = port_front ] || out=$out-$top
mkdir -p "$out"

sources="rtl/core/port_front.v rtl/core/parse_header.v rtl/core/parse_class.v"
sources="$sources rtl/core/crc32_step16.v rtl/core/pf_scan.v rtl/core/pf_table.v"
sources="$sources rtl/core/pf_hits.v"

yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $sources
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -o $out/stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --placer static --seed "$seed" --freq 120 \
    --report "$out/report-s$seed.json" > "$out/pnr-s$seed.log" 2>&1 || {
        tail -n 30 "$out/pnr-s$seed.log"
        echo "ooc: nextpnr failed"
        exit 1
    }

python3 - "$out/stat.txt" "$out/report-s$seed.json" <<'PY'
import json, re, sys
stat = open(sys.argv[1]).read()
cells = {}
for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
    found = re.findall(r"^\s+(\d+)\s+\S*\s*%s\s*$" % name, stat, re.M) or \
            re.findall(r"^\s+%s\s+(\d+)\s*$" % name, stat, re.M)
    cells[name] = int(found[-1]) if found else 0
report = json.load(open(sys.argv[2]))
fmax = report["fmax"]
if not fmax:
    sys.exit("ooc: no clock in the timing report")
clock, figures = next(iter(fmax.items()))
print("clock %s: achieved %.1f MHz, constraint %.1f MHz" %
      (clock, figures["achieved"], figures["constraint"]))
lut = cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"]
print("LUT4 %d, CCU2C %d, DPR16X4 %d, LUT equivalent %d, FF %d, DP16KD %d" %
      (cells["LUT4"], cells["CCU2C"], cells["TRELLIS_DPR16X4"], lut,
       cells["TRELLIS_FF"], cells["DP16KD"]))
util = report.get("utilization", {})
for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    if kind in util:
        print("placed %s %d" % (kind, util[kind]["used"]))
if figures["achieved"] < figures["constraint"]:
    sys.exit("ooc: timing not met")
PY
