#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fourstate.sh : Icarus run for unknown outputs after reset
# ---------------------------------------------------------------------------
# usage: flow/fourstate.sh [CASE]
set -uo pipefail
cd "$(dirname "$0")/.."

case=${1:-non_ip}
work=build/fourstate
status=0

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "fourstate: FAIL ($tool not found)"; exit 1; }
done

# status line of a run folder, or nothing
field() {
    awk -v key="$2" '$1 == key && NF == 2 { print $2 }' "$1/tb_status.txt" 2> /dev/null
}

# ---------------------------------------------------------------------------
# Design as committed, both images
# ---------------------------------------------------------------------------
for image in inline sensor; do
    run=$work/runs/$image
    started=$(date +%s)
    tb/top/run.sh "$case" --image-mode "$image" --simulator icarus --xcheck-reset \
        --build-dir "$work" --output "$run" > "$work-$image.log" 2>&1
    code=$?
    tail -n 3 "$work-$image.log"
    unknown=$(field "$run" unknown_outputs)
    reset_end=$(field "$run" reset_end_ps)
    echo "fourstate: $case $image, reset ends at ${reset_end:-?} ps, ${unknown:-?} unknown" \
         "outputs after it, $(( $(date +%s) - started )) s"
    if [ "$code" -ne 0 ] || [ "${unknown:-x}" != 0 ] || [ "${reset_end:-0}" -le 0 ]; then
        echo "fourstate: FAIL ($image run, see $run/sim.log)"
        status=1
    fi
done

# ---------------------------------------------------------------------------
# Planted X: the LED blink counter loses its reset
# ---------------------------------------------------------------------------
# The counter then holds X for the whole run, which only a four-state simulator shows.
planted=$work/planted
rm -rf "$planted"
mkdir -p "$planted"
cp -r rtl/shell rtl/core rtl/top tb/models "$planted/"
target=$planted/shell/supervisor.v
before=$(grep -c "blink     <= 24'd0;" "$target")
sed -i "/blink     <= 24'd0;/d" "$target"
if [ "$before" -ne 1 ] || grep -q "blink     <= 24'd0;" "$target"; then
    echo "fourstate: FAIL (the planted line of supervisor.v is gone, $before matches)"
    exit 1
fi

run=$work/runs/planted
tb/top/run.sh "$case" --simulator icarus --xcheck-reset --build-dir "$planted" --output "$run" \
    --design "$planted/shell" "$planted/core" "$planted/top" "$planted/models" \
    --image-mode inline > "$planted.log" 2>&1
code=$?
unknown=$(field "$run" unknown_outputs)
grep -m 1 "unknown control output" "$run/sim.log"
echo "fourstate: planted X, exit $code, ${unknown:-?} unknown outputs"
if [ "$code" -eq 0 ] || [ "${unknown:-0}" -eq 0 ]; then
    echo "fourstate: FAIL (the planted X was not caught, see $run/sim.log)"
    status=1
fi

if [ "$status" -eq 0 ]; then echo "fourstate: PASS"; else echo "fourstate: FAIL"; fi
exit $status
