#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ooc_units.sh : out-of-context timing of the release and register units
# ---------------------------------------------------------------------------
# usage: ooc_units.sh [UNIT ...]  (release, sensor, alert, regs, counters, capture)
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${OOC_RTL:-rtl/core}
harness=${OOC_HARNESS:-tb/unit/store}
out=${OOC_OUT:-build/ooc}
seeds=${OOC_SEEDS:-1 2 3}
need=${OOC_NEED:-2}
freq=120
units=${*:-release sensor alert regs counters capture}

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# The release harness carries a copy of the abandonment block of variant_core,
# so the copy is compared with the original before it is timed.
block() {
    awk '/^ *\/\/ Abandonment/ { on = 1 }
         on && /\/\/ =====/ { rules++; if (rules == 2) exit }
         on' "$1" | sed 's/^ *//'
}

status=0
for unit in $units; do
    param=""
    case "$unit" in
        release|sensor)
            top=ooc_release
            files="frame_store release_queue release_tx release_results"
            [ "$unit" = sensor ] && param="chparam -set INLINE 0 ooc_release"
            original=$(block "$rtl/variant_core.v")
            copy=$(block "$harness/ooc_release.v")
            if [ -z "$original" ] || [ "$original" != "$copy" ]; then
                echo "$unit: FAIL (abandonment block of $harness/ooc_release.v differs from variant_core)"
                status=1
                continue
            fi ;;
        alert)    top=ooc_alert;    files="alert_collector alert_fifo" ;;
        regs)     top=ooc_regs;     files="regs" ;;
        counters) top=ooc_counters; files="counters" ;;
        capture)  top=ooc_capture;  files="capture_writer" ;;
        *) echo "unknown unit $unit"; exit 1 ;;
    esac

    work=$out/$unit
    rm -rf "$work"
    mkdir -p "$work"
    sources="$harness/$top.v"
    for file in $files; do
        sources="$sources $rtl/$file.v"
    done

    if ! yosys -q -l "$work/synth.log" -p "
            read_verilog -DSYNTHESIS $sources
            $param
            synth_ecp5 -nowidelut -top $top -json $work/$unit.json
            tee -q -o $work/stat.txt stat
        " > /dev/null 2>&1; then
        echo "$unit: FAIL (synthesis, see $work/synth.log)"
        status=1
        continue
    fi

    # the design uses no multiplier, so one inferred from an index is an error
    if grep -q MULT18X18D "$work/stat.txt"; then
        echo "$unit: FAIL (a MULT18X18D was inferred, see $work/stat.txt)"
        status=1
        continue
    fi

    # one core per seed
    for seed in $seeds; do
        (
            nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
                --placer static --freq $freq --seed "$seed" \
                --json "$work/$unit.json" --report "$work/report-s$seed.json" \
                > "$work/pnr-s$seed.log" 2>&1
            echo $? > "$work/rc-s$seed"
        ) &
    done
    wait

    python3 - "$unit" "$work" "$freq" "$need" $seeds <<'PY' || status=1
import json
import re
import sys
from pathlib import Path

unit, work, freq, need = sys.argv[1], Path(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
seeds = sys.argv[5:]

passed = 0
for seed in seeds:
    report = work / f"report-s{seed}.json"
    code = (work / f"rc-s{seed}").read_text().strip()
    if not report.exists():
        print(f"{unit} seed {seed}: FAIL (no report, nextpnr exit {code})")
        continue
    data = json.loads(report.read_text())
    if not data.get("fmax"):
        print(f"{unit} seed {seed}: FAIL (no clock in the report)")
        continue
    achieved = min(clock["achieved"] for clock in data["fmax"].values())
    if code != "0" and achieved >= freq:
        print(f"{unit} seed {seed}: FAIL (nextpnr exit {code} at {achieved:.2f} MHz)")
        continue
    path = max(data["critical_paths"], key=lambda p: sum(s["delay"] for s in p["path"]))
    steps = path["path"]
    logic = sum(1 for s in steps if s["type"] == "logic")
    routing = sum(s["delay"] for s in steps if s["type"] == "routing")
    verdict = "pass" if achieved >= freq else "FAIL"
    passed += achieved >= freq
    print(f"{unit} seed {seed}: {achieved:7.2f} MHz {verdict}  {logic} logic, "
          f"{routing:.2f} ns route: {steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}")

util = json.loads((work / f"report-s{seeds[0]}.json").read_text()).get("utilization", {})
used = ", ".join(f"{kind} {util[kind]['used']}" for kind in
                 ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD") if kind in util)
print(f"{unit} placed: {used}")
if passed < need:
    print(f"{unit}: FAIL ({passed} of {len(seeds)} seeds at {freq:.0f} MHz, {need} needed)")
    sys.exit(1)
print(f"{unit}: pass ({passed} of {len(seeds)} seeds at {freq:.0f} MHz)")
PY
done
exit $status
