#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lock.sh : place the shell once and write constraints/shell_lock.txt
# ---------------------------------------------------------------------------
# usage: lock.sh [build folder] [lock file]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/lock}
lock=${2:-constraints/shell_lock.txt}
rm -rf "$out"
mkdir -p "$out"
seed=$(cat flow/seed)
placer=${DYER_PLACER:-static}

flow/synth.sh shell "$out"
flow/synth.sh inline "$out"

# The shell is placed in its areas beside the variant region, and every run
# that follows routes it from the recorded placement.
DYER_PLACER=$placer flow/pnr.sh inline "$out" "$out" "$seed" lock

python3 flow/placement.py lock "$out/inline-s$seed-placed.json" constraints/floorplan.txt "$out/shell.json" \
    "$lock" "image=inline seed=$seed placer=$placer"
