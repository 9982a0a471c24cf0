#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release.sh : full-size runs from a clean checkout, four seeds per image
# ---------------------------------------------------------------------------
# usage: release.sh [--worktree]
# --worktree copies the checked-out files instead of HEAD, for trying
# uncommitted flow changes. Its result is not a release result.
set -euo pipefail
cd "$(dirname "$0")/.."

commit=$(git rev-parse HEAD)
if [ "${1:-}" = --worktree ]; then
    root=build/release/worktree
    rm -rf "$root"
    mkdir -p "$root"
    git ls-files --cached --others --exclude-standard | while read -r file; do
        [ -e "$file" ] && printf '%s\0' "$file"
    done | tar --null -T - -cf - | tar -x -C "$root"
    source_text="work tree on $commit (not a release result)"
else
    [ -z "$(git status --porcelain --untracked-files=no)" ] || echo "note: work tree differs from $commit; the release run uses $commit"
    root=build/release/$commit
    rm -rf "$root"
    mkdir -p "$root"
    git archive "$commit" | tar -x -C "$root"
    source_text="clean checkout of $commit"
fi
mkdir -p "$root/build"
cd "$root"
start=$(date +%s)

seed=$(cat flow/seed)
seeds="$seed $((seed + 1)) $((seed + 2)) $((seed + 3))"
jobs=${DYER_JOBS:-3}
out=build/images

# ===========================================================================
# Hold analysis and global clock probes
# ===========================================================================
flow/hold_probe.sh build/hold_probe
flow/globals_probe.sh build/globals_probe

# ===========================================================================
# Synthesis
# ===========================================================================
flow/synth.sh shell $out > build/shell-synth.out 2>&1 || { echo "shell synthesis failed"; tail -n 20 build/shell-synth.out; exit 1; }
flow/synth.sh inline $out > build/inline-synth.out 2>&1 &
first=$!
flow/synth.sh sensor $out > build/sensor-synth.out 2>&1 &
second=$!
wait $first && wait $second || { echo "synthesis failed"; tail -n 20 build/*-synth.out; exit 1; }
python3 flow/netlist.py shell-identity $out/shell.json $out/inline.json $out/sensor.json

# ===========================================================================
# Place and route, at most $jobs at a time
# ===========================================================================
running=0
for s in $seeds; do
    for image in inline sensor; do
        if [ $running -ge "$jobs" ]; then
            wait -n || true
            running=$((running - 1))
        fi
        flow/pnr.sh $image $out $out $s release > build/$image-s$s.out 2>&1 &
        running=$((running + 1))
    done
done
wait || true

# ===========================================================================
# Host bridge I/O budget
# ===========================================================================
for s in $seeds; do
    for image in inline sensor; do
        run=$out/$image-s$s
        [ -s "$run-routed.json" ] || continue
        python3 flow/host_timing.py "$run" > "$run-host-timing.txt" 2>&1 || true
    done
done

# ===========================================================================
# Report
# ===========================================================================
# The placement written before routing stands in for a run that failed timing.
status=0
for image in inline sensor; do
    placed=$out/$image-s$seed-routed.json
    [ -s "$placed" ] || placed=$out/$image-s$seed-placement.txt
    eval "placed_$image=$placed"
done
python3 flow/placement.py compare "$placed_inline" "$placed_sensor" constraints/floorplan.txt $out/shell.json \
    > build/shell-compare.txt 2>&1 || status=1
python3 flow/release_report.py $out "$seed" $seeds > build/release-summary.txt 2>&1 || status=1
: > build/host-timing.txt
for image in inline sensor; do
    result=$out/$image-s$seed-host-timing.txt
    [ -f "$result" ] || echo "Host bridge timing: FAIL ($image seed $seed has no routed design)" > "$result"
    cat "$result" >> build/host-timing.txt
    grep -q "^Host bridge timing: PASS" "$result" || status=1
done
cat build/shell-compare.txt build/release-summary.txt build/host-timing.txt
echo "release run: $source_text, $(( $(date +%s) - start )) s, results in $root/build"
exit $status
