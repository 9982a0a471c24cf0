#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_build.sh : synthesize both images and pack them for the device
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci/images
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ===========================================================================
# Synthesis
# ===========================================================================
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
python3 flow/netlist.py host-delays "$out/inline.json" "$out/sensor.json"
echo "synthesis: $(( $(date +%s) - start )) s"

# ===========================================================================
# Packing for the device
# ===========================================================================
# Placement and routing take hours at this fill, so they are full-size runs
# (make layout, make release). CI packs both images with the global clock
# order of the layout runs and checks that the packed cells fit the device.
for image in inline sensor; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$out/$image.json" --lpf constraints/dyer.lpf \
        --pre-pack flow/globals.py --pack-only \
        --write "$out/$image-packed.json" \
        > "$out/$image-pack.log" 2>&1 &
    eval "pack_$image=\$!"
done
wait $pack_inline || { echo "pack inline: nextpnr failed"; grep -E "^ERROR" "$out/inline-pack.log" | head -n 5; status=1; }
wait $pack_sensor || { echo "pack sensor: nextpnr failed"; grep -E "^ERROR" "$out/sensor-pack.log" | head -n 5; status=1; }
[ $status -eq 0 ] || exit 1
for image in inline sensor; do
    python3 flow/pack_report.py "$out/$image-pack.log" "$image" || status=1
done
[ $status -eq 0 ] || exit 1
echo "image build: $(( $(date +%s) - start )) s"
