#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release.sh : full-size runs from a clean checkout, four seeds per image
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

commit=$(git rev-parse HEAD)
[ -z "$(git status --porcelain --untracked-files=no)" ] || echo "note: work tree differs from $commit; the release run uses $commit"
root=build/release/$commit
rm -rf "$root"
mkdir -p "$root"
git archive "$commit" | tar -x -C "$root"
mkdir -p "$root/build"
cd "$root"

seed=$(cat flow/seed)
seeds="$seed $((seed + 1)) $((seed + 2)) $((seed + 3))"

flow/synth.sh inline build/images > build/inline-synth.out 2>&1 &
first=$!
flow/synth.sh sensor build/images > build/sensor-synth.out 2>&1 &
second=$!
wait $first && wait $second || { echo "synthesis failed"; tail -n 20 build/*-synth.out; exit 1; }

pids=""
for image in inline sensor; do
    for s in $seeds; do
        flow/pnr.sh $image build/images build/images $s > build/$image-s$s.out 2>&1 &
        pids="$pids $!"
    done
done
failed=0
for pid in $pids; do wait $pid || failed=$((failed + 1)); done

for image in inline sensor; do
    for s in $seeds; do
        echo "=== $image seed $s"
        cat build/$image-s$s.out | tail -n 40
    done
done > build/release-summary.txt
cat build/release-summary.txt
echo "release runs failing: $failed of 8 (commit $commit, results in $root/build)"

met_committed=1
for image in inline sensor; do
    grep -q "Clocks failing: 0" build/images/$image-s$seed-summary.txt 2>/dev/null || met_committed=0
done
[ $met_committed -eq 1 ] || { echo "committed seed does not meet timing"; exit 1; }
