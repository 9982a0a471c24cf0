#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# layout.sh : synthesize, place, route and pack both images
# ---------------------------------------------------------------------------
# usage: layout.sh [OUT_DIR [SEED]]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/layout}
mkdir -p "$out"
seed=${2:-$(cat flow/seed)}
start=$(date +%s)

flow/synth.sh shell "$out" > "$out/shell-synth.out" 2>&1 || { echo "synthesis shell: FAIL"; tail -n 30 "$out/shell-synth.out"; exit 1; }
cat "$out/shell-synth.out"

flow/synth.sh inline "$out" > "$out/inline-synth.out" 2>&1 &
synth_inline=$!
flow/synth.sh sensor "$out" > "$out/sensor-synth.out" 2>&1 &
synth_sensor=$!
status=0
wait $synth_inline || { echo "synthesis inline: FAIL"; tail -n 30 "$out/inline-synth.out"; status=1; }
wait $synth_sensor || { echo "synthesis sensor: FAIL"; tail -n 30 "$out/sensor-synth.out"; status=1; }
[ $status -eq 0 ] || exit 1
cat "$out/inline-synth.out" "$out/sensor-synth.out"
python3 flow/netlist.py shell-identity "$out/shell.json" "$out/inline.json" "$out/sensor.json"
echo "synthesis: $(( $(date +%s) - start )) s"

# The locked flow does not route the sensor image yet, so this run places
# both images freely and make release runs the floorplan.
flow/pnr.sh inline "$out" "$out" "$seed" free > "$out/inline-pnr.out" 2>&1 &
pnr_inline=$!
flow/pnr.sh sensor "$out" "$out" "$seed" free > "$out/sensor-pnr.out" 2>&1 &
pnr_sensor=$!
wait $pnr_inline || { echo "pnr inline: FAIL"; status=1; }
wait $pnr_sensor || { echo "pnr sensor: FAIL"; status=1; }
cat "$out/inline-pnr.out" "$out/sensor-pnr.out"
[ $status -eq 0 ] || exit 1

# Input hold of the host bridge rests on the delay lines and the global
# clock, not on placement, so the run fails on it. Its setup margins depend
# on placement and are reported, like the clocks.
for image in inline sensor; do
    python3 flow/host_timing.py "$out/$image-s$seed" --hold-only > "$out/$image-host-timing.txt" 2>&1 || status=1
    cat "$out/$image-host-timing.txt"
done
[ $status -eq 0 ] || exit 1

for image in inline sensor; do
    [ -s "$out/$image-s$seed.bit" ] || { echo "no bitstream for $image"; exit 1; }
    echo "bitstream $image: $(stat -c %s "$out/$image-s$seed.bit") bytes"
done
echo "image build: $(( $(date +%s) - start )) s"
